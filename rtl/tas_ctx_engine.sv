// Context and credit engine

module tas_ctx_engine
  import tas_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            scan_mode,

  // Context lookup, requester 0..3 link ports, 4 downstream ingress
  input  logic [4:0]                      lk_req,
  input  logic [5*TUNNEL_W-1:0]           lk_tunnel,
  output logic [4:0]                      lk_rsp_valid,
  output logic [31:0]                     lk_rsp_word,
  output logic                            lk_rsp_enabled,
  output logic                            lk_rsp_occ_ok,
  output logic                            lk_rsp_ds_ok,
  output logic [CNT_W-1:0]                lk_rsp_ds_seq,

  // Occupancy increments from the link ports
  input  logic [NUM_LINKS-1:0]            occ_inc,
  input  logic [NUM_LINKS*TUNNEL_W-1:0]   occ_tunnel,

  // Sequence checks from the link ports
  input  logic [NUM_LINKS-1:0]            fin_valid,
  input  logic [NUM_LINKS*TUNNEL_W-1:0]   fin_tunnel,
  input  logic [NUM_LINKS*CNT_W-1:0]      fin_seq,

  // Far-end credit records from the link ports
  input  logic [NUM_LINKS-1:0]            rec_valid,
  input  logic [NUM_LINKS*32-1:0]         rec_data,
  output logic [NUM_LINKS-1:0]            rec_abort,

  // Tunnels whose far end holds credit
  output logic [NUM_TUNNELS-1:0]          holds_credit,

  // Per-tunnel statistics events, one buffer per port returned by a credit
  input  logic [NUM_LINKS-1:0]            st_valid,
  input  logic [NUM_LINKS*TUNNEL_W-1:0]   st_tunnel,
  input  logic [NUM_LINKS*2-1:0]          st_kind,
  output logic [NUM_LINKS-1:0]            st_credit,

  // Slot releases and credit returns
  input  logic                            rl_valid,
  input  logic [TUNNEL_W-1:0]             rl_tunnel,
  input  logic                            rl_occ,
  input  logic                            rl_credit,

  // Video packets opened and closed in the slot manager
  input  logic                            vp_valid,
  input  logic                            vp_open,
  input  logic [TUNNEL_W-1:0]             vp_tunnel,

  // Downstream container taken
  input  logic                            ds_take_valid,
  input  logic [TUNNEL_W-1:0]             ds_take_tunnel,

  // Credit records into each framer's queue, and the queue entries freed
  output logic [NUM_LINKS-1:0]            rs_valid,
  output logic [31:0]                     rs_record,
  input  logic [NUM_LINKS-1:0]            rs_free,
  input  logic [NUM_LINKS-1:0]            rs_sent,
  input  logic [NUM_LINKS*TUNNEL_W-1:0]   rs_sent_tunnel,

  // Downstream container gone from its framer's buffer
  input  logic [NUM_LINKS-1:0]            fb_credit,

  // Configuration
  input  logic [15:0]                     cfg_refresh,
  input  logic [31:0]                     cfg_pool,

  // Register access
  input  logic                            cx_req,
  input  logic                            cx_write,
  input  logic [11:0]                     cx_addr,
  input  logic [31:0]                     cx_wdata,
  output logic                            cx_ack,
  output logic                            cx_err,
  output logic [31:0]                     cx_rdata,

  // Configuration checks
  output logic                            cfg_sum_error,
  output logic                            cfg_limit_error
);

  // Sizes
  localparam int REQUESTERS = 5;
  localparam int PAIRS = NUM_TUNNELS / 2;
  localparam int POOL_W = LIMIT_W;
  localparam int SUM_W = LIMIT_W + 1;
  localparam int REFRESH_W = 16;
  localparam int WORD_W = TUNNEL_W + 2;

  // Credit record fields
  localparam int RECORD_VALID = 31;
  localparam int RECORD_TUNNEL = 25;
  localparam int RECORD_EPOCH = 21;
  localparam int RECORD_SENT = 10;
  localparam int RECORD_RELEASED = 0;

  // Context word 0 fields
  localparam int CONTEXT_CLASS = 0;
  localparam int CONTEXT_LINK = 2;
  localparam int CONTEXT_EPOCH = 5;
  localparam int CONTEXT_RESERVE = 9;
  localparam int CONTEXT_DS_LIMIT = 18;

  // Register map
  localparam logic [11:0] ADDR_ENABLE0 = 12'h010;
  localparam logic [11:0] ADDR_ENABLE1 = 12'h014;
  localparam logic [1:0]  WINDOW_CONTEXT = 2'b01;
  localparam logic [3:0]  WINDOW_STATUS = 4'h8;

  // Register access states
  typedef enum logic [3:0] {
    ACCESS_IDLE,
    ACCESS_STATUS,
    ACCESS_STATUS_SUM,
    ACCESS_STATUS_DATA,
    ACCESS_READ_WAIT,
    ACCESS_READ_PIPE,
    ACCESS_READ_PIPE2,
    ACCESS_READ_DATA,
    ACCESS_WRITE_WAIT,
    ACCESS_CLEAR1,
    ACCESS_CLEAR2,
    ACCESS_CLEAR3,
    ACCESS_ACK
  } access_state_t;

  // Pick the next requester after the last one granted
  function automatic logic [2:0] pick_next(input logic [7:0] request, input logic [2:0] last);
    logic [2:0] lowest;
    logic [2:0] above;
    logic       above_found;
    lowest = '0;
    above = '0;
    above_found = 1'b0;
    for (int i = 7; i >= 0; i--) begin
      if (request[i]) begin
        lowest = 3'(i);
        if (3'(i) > last) begin
          above = 3'(i);
          above_found = 1'b1;
        end
      end
    end
    return above_found ? above : lowest;
  endfunction

  // Find the lowest set bit of eight
  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    logic [2:0] index;
    index = '0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  // Find the lowest set bit of 64 as a two-level tree
  function automatic logic [TUNNEL_W-1:0] lowest_set(input logic [NUM_TUNNELS-1:0] bits);
    logic [7:0] group_any;
    logic [2:0] group_index [8];
    logic [2:0] top;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[8*g +: 8];
      group_index[g] = lowest_of_eight(bits[8*g +: 8]);
    end
    top = lowest_of_eight(group_any);
    return {top, group_index[top]};
  endfunction

  // Mark every tunnel above a tunnel number. The mask is built one bit of the number at a time,
  // so the 64 comparisons share one tree of about 128 gates.
  function automatic logic [NUM_TUNNELS-1:0] tunnels_above(input logic [TUNNEL_W-1:0] tunnel);
    logic [NUM_TUNNELS-1:0] above;
    above = '0;
    for (int k = 0; k < TUNNEL_W; k++) begin
      for (int r = 0; r < (1 << k); r++) begin
        above[(1 << k) + r] = !tunnel[k] || above[r];
        above[r] = !tunnel[k] && above[r];
      end
    end
    return above;
  endfunction

  // Step a count up or down by one. A bit toggles when every bit below it is one on the way up,
  // or zero on the way down, which maps to one AND chain a count instead of an adder.
  function automatic logic [CNT_W-1:0] count_step(input logic [CNT_W-1:0] count, input logic up, input logic down);
    logic [CNT_W-1:0] toggle;
    logic             carry;
    carry = up || down;
    for (int i = 0; i < CNT_W; i++) begin
      toggle[i] = carry;
      carry = carry && (count[i] ^ down);
    end
    return count ^ toggle;
  endfunction

  // Per-tunnel state
  logic [NUM_TUNNELS-1:0]  enable;
  logic [NUM_TUNNELS-1:0]  loaded;
  logic [NUM_TUNNELS-1:0]  pending;
  logic [NUM_TUNNELS-1:0]  fetched;
  logic [NUM_TUNNELS-1:0]  epoch_sent;
  logic [NUM_LINKS-1:0]    tunnel_member [NUM_TUNNELS];
  logic [NUM_TUNNELS-1:0]  link_high;
  logic [NUM_TUNNELS-1:0]  link_low;
  logic [1:0]              tunnel_class [NUM_TUNNELS];
  logic [EPOCH_W-1:0]      tunnel_epoch [NUM_TUNNELS];
  logic [LIMIT_W-1:0]      reserve [NUM_TUNNELS];
  logic [LIMIT_W-1:0]      occupancy [NUM_TUNNELS];
  logic [CNT_W-1:0]        released_offset [NUM_TUNNELS];
  logic [CNT_W-1:0]        expected [NUM_TUNNELS];
  logic [CNT_W-1:0]        ds_sent [NUM_TUNNELS];
  logic [CNT_W-1:0]        ds_released [NUM_TUNNELS];

  // Per-tunnel flags
  logic [NUM_TUNNELS-1:0]  video;
  logic [NUM_TUNNELS-1:0]  occupancy_ok;
  logic [NUM_TUNNELS-1:0]  pool_over;
  logic [NUM_TUNNELS-1:0]  pool_at;
  logic [NUM_TUNNELS-1:0]  fin_gap_hit;
  logic [NUM_TUNNELS-1:0]  record_lost_hit;
  logic [NUM_TUNNELS-1:0]  take;
  logic [NUM_TUNNELS-1:0]  hit;
  logic [NUM_TUNNELS-1:0]  load;
  logic [NUM_TUNNELS-1:0]  load_q;
  logic                    any_load_q;
  logic [NUM_TUNNELS-1:0]  enable_write;
  logic [NUM_TUNNELS-1:0]  enable_data;
  logic [NUM_TUNNELS-1:0]  link_member [NUM_LINKS];

  // Event decoders
  logic [NUM_TUNNELS-1:0]  event_select [NUM_LINKS];
  logic [NUM_TUNNELS-1:0]  increment_select;
  logic [NUM_TUNNELS-1:0]  release_select;
  logic [NUM_TUNNELS-1:0]  credit_select;
  logic [NUM_TUNNELS-1:0]  take_select_q;
  logic [NUM_TUNNELS-1:0]  sent_select;

  // Capture registers of the west-band interfaces
  logic [4:0]                    lk_req_in_q;
  logic [5*TUNNEL_W-1:0]         lk_tunnel_in_q;
  logic [NUM_LINKS-1:0]          occ_inc_in_q;
  logic [NUM_LINKS*TUNNEL_W-1:0] occ_tunnel_in_q;
  logic [NUM_LINKS-1:0]          fin_valid_in_q;
  logic [NUM_LINKS*TUNNEL_W-1:0] fin_tunnel_in_q;
  logic [NUM_LINKS*CNT_W-1:0]    fin_seq_in_q;
  logic [NUM_LINKS-1:0]          rec_valid_in_q;
  logic [NUM_LINKS*32-1:0]       rec_data_in_q;
  logic [NUM_LINKS-1:0]          st_valid_in_q;
  logic [NUM_LINKS*TUNNEL_W-1:0] st_tunnel_in_q;
  logic [NUM_LINKS*2-1:0]        st_kind_in_q;
  logic [NUM_LINKS-1:0]          rs_free_in_q;
  logic [NUM_LINKS-1:0]          rs_sent_in_q;
  logic [NUM_LINKS*TUNNEL_W-1:0] rs_sent_tunnel_in_q;
  logic [NUM_LINKS-1:0]          fb_credit_in_q;

  // Sending registers of the west-band interfaces
  logic [4:0]                    lk_rsp_valid_q;
  logic                          lk_rsp_enabled_q;
  logic                          lk_rsp_occ_ok_q;
  logic                          lk_rsp_ds_ready_q;
  logic [NUM_LINKS-1:0]          rec_abort_q;
  logic [NUM_TUNNELS-1:0]        holds_credit_q;
  logic [NUM_LINKS-1:0]          st_credit_q;
  logic [NUM_LINKS-1:0]          rs_valid_q;
  logic [31:0]                   rs_record_q;

  // Registered releases
  logic                    release_valid;
  logic                    credit_valid;
  logic [TUNNEL_W-1:0]     release_tunnel;

  // Sequence checks and records, one event a port from the capture registers
  logic [NUM_LINKS-1:0]    event_valid;
  logic [NUM_LINKS-1:0]    event_fin;
  logic [TUNNEL_W-1:0]     event_tunnel [NUM_LINKS];
  logic [EPOCH_W-1:0]      event_epoch [NUM_LINKS];
  logic [CNT_W-1:0]        event_value [NUM_LINKS];
  logic [NUM_LINKS-1:0]    event_repeat_differs;
  logic [CNT_W-1:0]        event_expected [NUM_LINKS];
  logic [NUM_LINKS-1:0]    event_repeat;
  logic [NUM_LINKS-1:0]    event_differs;
  logic [NUM_LINKS-1:0]    event_differs_q;
  logic [EPOCH_W-1:0]      event_tunnel_epoch [NUM_LINKS];
  logic [NUM_LINKS-1:0]    event_epoch_ok;
  logic [CNT_W-1:0]        port_expected [NUM_LINKS];
  logic [CNT_W-1:0]        port_released [NUM_LINKS];

  // Downstream containers taken and not yet out of their framer's buffer, one a link
  logic                    take_valid_q;
  logic [TUNNEL_W-1:0]     take_tunnel_q;
  logic [CNT_W-1:0]        take_sent;
  logic [CNT_W-1:0]        take_count;
  logic [1:0]              take_link;
  logic [NUM_LINKS-1:0]    ds_waiting;
  logic [TUNNEL_W-1:0]     ds_waiting_tunnel [NUM_LINKS];

  // Occupancy increments, one a cycle
  logic [NUM_LINKS-1:0]    increment_buffered;
  logic [TUNNEL_W-1:0]     increment_buffer [NUM_LINKS];
  logic                    increment_valid;
  logic [1:0]              increment_port;
  logic [TUNNEL_W-1:0]     increment_tunnel;

  // Link pools
  logic [POOL_W-1:0]       pool_used [NUM_LINKS];
  logic [NUM_LINKS-1:0]    pool_ok;
  logic                    increment_pool;
  logic [1:0]              increment_select_link;
  logic [1:0]              release_select_link;
  logic [1:0]              increment_link;
  logic                    increment_cancel;
  logic                    release_pool;
  logic [1:0]              release_link;
  logic                    pool_event_increment;
  logic [TUNNEL_W-1:0]     pool_event_increment_tunnel;
  logic                    pool_event_release;
  logic [TUNNEL_W-1:0]     pool_event_release_tunnel;
  logic [NUM_LINKS-1:0]    pool_increment;
  logic [NUM_LINKS-1:0]    pool_release;
  logic [NUM_LINKS-1:0]    pool_increment_q;
  logic [NUM_LINKS-1:0]    pool_release_q;
  logic [31:0]             pool_size;

  // Context SRAM ports
  logic                    ram_read;
  logic [WORD_W-1:0]       ram_read_address;
  logic                    ram_write;
  logic [WORD_W-1:0]       ram_write_address;
  logic [31:0]             ram_write_data;
  logic [31:0]             ram_read_data;
  logic                    ram_read_q;
  logic [WORD_W-1:0]       ram_read_address_q;
  logic                    ram_write_q;
  logic [WORD_W-1:0]       ram_write_address_q;
  logic [31:0]             ram_write_data_q;

  // Lookups
  logic [REQUESTERS-1:0]          lookup_request;
  logic [REQUESTERS-1:0]          lookup_waiting;
  logic [REQUESTERS-1:0]          lookup_grant;
  logic [2:0]                     lookup_last;
  logic [REQUESTERS-1:0]          lookup_eligible;
  logic [2:0]                     lookup_choice;
  logic [TUNNEL_W-1:0]            lookup_choice_tunnel;
  logic                           lookup_go;
  logic                           lookup_stage_valid;
  logic [2:0]                     lookup_stage_requester;
  logic [TUNNEL_W-1:0]            lookup_stage_tunnel;
  logic                           lookup_stage2_valid;
  logic [2:0]                     lookup_stage2_requester;
  logic [NUM_TUNNELS-1:0]         lookup_stage_select;
  logic [CNT_W-1:0]               lookup_sent;
  logic [CNT_W-1:0]               lookup_released;
  logic [CNT_W-1:0]               lookup_sent_q;
  logic [CNT_W-1:0]               lookup_released_q;
  logic [NUM_TUNNELS-1:0]         lookup_count_select;
  logic [REQUESTERS-1:0]          lookup_stage_onehot;
  logic                           lookup_response_clock;
  logic [CNT_W-1:0]               lookup_outstanding;

  // Statistics
  logic [NUM_LINKS-1:0]    stats_buffered;
  logic [WORD_W-1:0]       stats_word [NUM_LINKS];
  logic [NUM_LINKS-1:0]    stats_eligible;
  logic [1:0]              stats_last;
  logic [1:0]              stats_choice;
  logic                    stats_want;
  logic                    stats_go;
  logic                    stats_hold;
  logic                    stats_stage1_valid;
  logic [WORD_W-1:0]       stats_stage1_word;
  logic                    stats_stage2_valid;
  logic [WORD_W-1:0]       stats_stage2_word;
  logic                    stats_stage3_valid;
  logic [WORD_W-1:0]       stats_stage3_word;
  logic                    stats_stage4_valid;
  logic [WORD_W-1:0]       stats_stage4_word;
  logic [16:0]             stats_sum_low;
  logic [15:0]             stats_count_high;
  logic                    stats_drained;
  logic                    prefer_stats;

  // Register access
  access_state_t           access_state;
  logic                    access_context;
  logic                    access_status;
  logic                    access_enable;
  logic                    access_aligned;
  logic [TUNNEL_W-1:0]     context_tunnel;
  logic [NUM_TUNNELS-1:0]  context_select;
  logic                    context_idle;
  logic [TUNNEL_W-1:0]     status_tunnel;
  logic [TUNNEL_W-1:0]     access_tunnel;
  logic [NUM_TUNNELS-1:0]  access_select;
  logic [LIMIT_W-1:0]      access_occupancy;
  logic                    access_enabled;
  logic                    access_loaded;
  logic                    access_pending;
  logic                    access_open;
  logic [LIMIT_W-1:0]      status_occupancy;
  logic                    register_turn;
  logic                    sram_ready;
  logic                    register_read_go;
  logic                    register_write_ready;
  logic                    register_write_go;
  logic                    register_writing;
  logic [1:0]              clear_index;
  logic                    access_finish;
  logic                    access_error;
  logic [31:0]             access_data;
  logic [31:0]             enable_word;
  logic [CNT_W-1:0]        status_expected;
  logic [CNT_W-1:0]        status_released;

  // Record server
  logic [NUM_LINKS-1:0]    record_due;
  logic [NUM_LINKS-1:0]    record_due_next;
  logic [NUM_LINKS-1:0]    record_rest_next;
  logic [NUM_LINKS-1:0]    record_ready;
  logic [2:0]              record_credit [NUM_LINKS];
  logic [2:0]              stale_count [NUM_LINKS];
  logic [NUM_LINKS-1:0]    stale_reports;
  logic [2:0]              record_credit_next [NUM_LINKS];
  logic [3:0]              record_fill_next [NUM_LINKS];
  logic [3:0]              record_fill [NUM_LINKS];
  logic [NUM_LINKS-1:0]    record_rest;
  logic                    record_start;
  logic                    record_end;
  logic                    record_waiting;
  logic [CNT_W-1:0]        record_sent;
  logic [NUM_LINKS-1:0]    record_eligible;
  logic [NUM_LINKS-1:0]    record_granted;
  logic [NUM_LINKS-1:0]    record_searched;
  logic [NUM_LINKS-1:0]    record_allowed_next;
  logic                    record_next_go;
  logic [1:0]              record_next_last;
  logic [1:0]              record_next_link;
  logic [TUNNEL_W-1:0]     chosen_tunnel;
  logic                    record_go;
  logic [1:0]              record_link;
  logic [1:0]              record_last;
  logic [TUNNEL_W-1:0]     record_tunnel;
  logic                    record_allowed;
  logic [31:0]             record_word;
  logic                    record_clock;
  logic [TUNNEL_W-1:0]     walk_last [NUM_LINKS];
  logic [TUNNEL_W-1:0]     walk_end [NUM_LINKS];
  logic [NUM_LINKS-1:0]    walk_open;
  logic [TUNNEL_W-1:0]     next_tunnel [NUM_LINKS];
  logic [NUM_LINKS-1:0]    next_allowed;
  logic [1:0]              search_link;
  logic [1:0]              search_link_next;
  logic [1:0]              search_pointer;
  logic [NUM_TUNNELS-1:0]  search_members;
  logic [NUM_TUNNELS-1:0]  search_above;
  logic [NUM_TUNNELS-1:0]  search_window;
  logic [TUNNEL_W-1:0]     window_last;
  logic [TUNNEL_W-1:0]     window_end;
  logic                    window_full;
  logic [NUM_TUNNELS-1:0]  window_next;
  logic [NUM_TUNNELS-1:0]  window_above_last;
  logic [NUM_TUNNELS-1:0]  window_above_end;
  logic [TUNNEL_W-1:0]     search_last;
  logic [TUNNEL_W-1:0]     search_next;
  logic                    search_write;

  // Shared tunnel read for records and status
  logic [NUM_TUNNELS-1:0]  read_select;
  logic [CNT_W-1:0]        read_offset;
  logic [CNT_W-1:0]        read_sent;
  logic [EPOCH_W-1:0]      read_epoch;
  logic [CNT_W-1:0]        read_expected;
  logic [CNT_W-1:0]        read_released;
  logic [CNT_W-1:0]        read_offset_q;
  logic [CNT_W-1:0]        read_sent_q;
  logic [EPOCH_W-1:0]      read_epoch_q;
  logic [CNT_W-1:0]        read_expected_q;
  logic                    record_send;
  logic [1:0]              record_send_link;
  logic                    record_send_valid;
  logic [TUNNEL_W-1:0]     record_send_tunnel;
  logic                    record_send_waiting;

  // Refresh timers
  logic [REFRESH_W-1:0]    refresh_timer [NUM_LINKS];
  logic [NUM_LINKS-1:0]    refresh_due;

  // Configuration scan
  logic [PAIRS-1:0]        scan_ring;
  logic                    scan_sample_valid;
  logic                    scan_sample_last;
  logic [LIMIT_W-1:0]      scan_reserve_even;
  logic [LIMIT_W-1:0]      scan_reserve_odd;
  logic                    scan_short;
  logic [SUM_W-1:0]        scan_sum;
  logic [SUM_W+1:0]        scan_sum_next;
  logic [SUM_W-1:0]        scan_sum_saturated;
  logic                    scan_short_any;
  logic                    scan_total_valid;
  logic [SUM_W-1:0]        scan_total;
  logic                    scan_total_short;
  logic [SUM_W-1:0]        pool_total;
  logic [POOL_W-1:0]       pool_counted [NUM_LINKS];
  logic [1:0]              scan_read_enable;
  logic [NUM_TUNNELS-1:0]  reserve_counted;
  logic [1:0]              scan_read_counted;
  logic [1:0]              scan_read_class [2];
  logic [LIMIT_W-1:0]      scan_read_reserve [2];
  logic [1:0]              scan_read_short;

  // Capture every west-band interface in flops next to the engine before any logic,
  // because the wires across the buffer field take most of a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lk_req_in_q <= '0;
      occ_inc_in_q <= '0;
      fin_valid_in_q <= '0;
      rec_valid_in_q <= '0;
      st_valid_in_q <= '0;
      rs_free_in_q <= '0;
      rs_sent_in_q <= '0;
      fb_credit_in_q <= '0;
    end else begin
      lk_req_in_q <= lk_req;
      occ_inc_in_q <= occ_inc;
      fin_valid_in_q <= fin_valid;
      rec_valid_in_q <= rec_valid;
      st_valid_in_q <= st_valid;
      rs_free_in_q <= rs_free;
      rs_sent_in_q <= rs_sent;
      fb_credit_in_q <= fb_credit;
    end
  end

  always_ff @(posedge clk) begin
    lk_tunnel_in_q <= lk_tunnel;
    occ_tunnel_in_q <= occ_tunnel;
    fin_tunnel_in_q <= fin_tunnel;
    fin_seq_in_q <= fin_seq;
    rec_data_in_q <= rec_data;
    st_tunnel_in_q <= st_tunnel;
    st_kind_in_q <= st_kind;
    rs_sent_tunnel_in_q <= rs_sent_tunnel;
  end

  // Merge each port's sequence check and record into one event. A port never presents both in one cycle.
  always_comb begin
    for (int p = 0; p < NUM_LINKS; p++) begin
      event_valid[p] = fin_valid_in_q[p] || rec_valid_in_q[p];
      event_fin[p] = fin_valid_in_q[p];
      event_tunnel[p] = fin_valid_in_q[p] ? fin_tunnel_in_q[p*TUNNEL_W +: TUNNEL_W] : rec_data_in_q[32*p + RECORD_TUNNEL +: TUNNEL_W];
      event_epoch[p] = rec_data_in_q[32*p + RECORD_EPOCH +: EPOCH_W];
      event_value[p] = fin_valid_in_q[p] ? fin_seq_in_q[p*CNT_W +: CNT_W] : rec_data_in_q[32*p + RECORD_SENT +: CNT_W];
      event_repeat_differs[p] = event_value[p] != port_expected[p];
    end
  end

  // Register the counts that each port's hits write, a sequence check's already stepped past its container
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < NUM_LINKS; p++) begin
        port_expected[p] <= '0;
        port_released[p] <= '0;
      end
    end else begin
      for (int p = 0; p < NUM_LINKS; p++) begin
        port_expected[p] <= event_value[p] + CNT_W'(fin_valid_in_q[p]);
        port_released[p] <= rec_data_in_q[32*p + RECORD_RELEASED +: CNT_W];
      end
    end
  end

  // Decode the events of every source
  always_comb begin
    for (int p = 0; p < NUM_LINKS; p++) begin
      event_select[p] = decode_tunnel(event_valid[p], event_tunnel[p]);
    end
    increment_select = decode_tunnel(increment_valid, increment_tunnel);
    release_select = decode_tunnel(release_valid, release_tunnel);
    credit_select = decode_tunnel(credit_valid, release_tunnel);
    sent_select = '0;
    for (int l = 0; l < NUM_LINKS; l++) begin
      sent_select = sent_select | decode_tunnel(rs_sent_in_q[l] && !stale_reports[l], rs_sent_tunnel_in_q[l*TUNNEL_W +: TUNNEL_W]);
    end
  end

  // Compare each port's count and epoch with those of the tunnel that it names, once a port
  // and not once a tunnel. Where the port's previous event is being written to that tunnel,
  // compare with the value being written, which only that port can change.
  always_comb begin
    for (int p = 0; p < NUM_LINKS; p++) begin
      event_expected[p] = '0;
      event_tunnel_epoch[p] = '0;
      for (int t = 0; t < NUM_TUNNELS; t++) begin
        event_expected[p] = event_expected[p] | (event_select[p][t] ? expected[t] : '0);
        event_tunnel_epoch[p] = event_tunnel_epoch[p] | (event_select[p][t] ? tunnel_epoch[t] : '0);
      end
      event_repeat[p] = |(event_select[p] & hit);
      event_differs[p] = event_repeat[p] ? event_repeat_differs[p] : event_value[p] != event_expected[p];
      event_epoch_ok[p] = event_epoch[p] == event_tunnel_epoch[p];
    end
  end

  always_ff @(posedge clk) begin
    event_differs_q <= event_differs;
  end

  // Register the downstream take as a one-hot, so the sent counters' gates open from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_select_q <= '0;
      take_valid_q <= 1'b0;
      take_tunnel_q <= '0;
      load_q <= '0;
      any_load_q <= 1'b0;
    end else begin
      take_select_q <= decode_tunnel(ds_take_valid, ds_take_tunnel);
      take_valid_q <= ds_take_valid;
      take_tunnel_q <= ds_take_tunnel;
      load_q <= load;
      any_load_q <= register_write_go && context_idle;
    end
  end

  // Step the taken tunnel's sent count with one incrementer for all tunnels, and read its link
  // A context write waits for a cycle without a take, so a cleared count and a stepped one are
  // never written in the same cycle.
  always_comb begin
    take_sent = '0;
    for (int t = 0; t < NUM_TUNNELS; t++) begin
      take_sent = take_sent | (take_select_q[t] ? ds_sent[t] : '0);
    end
    take_count = |load_q ? '0 : take_sent + CNT_W'(1);
  end

  assign take_link = {|(take_select_q & link_high), |(take_select_q & link_low)};

  // Follow the one downstream container a link can have between its take and the end of its
  // payload at the framer, so that a record counts it as sent only once it is on the link.
  // A context write of the tunnel drops the container from the new epoch's count, because it
  // was counted in the old one and may still be in the framer's buffer after the write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ds_waiting <= '0;
      for (int l = 0; l < NUM_LINKS; l++) begin
        ds_waiting_tunnel[l] <= '0;
      end
    end else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        if (take_valid_q && take_link == 2'(l)) begin
          ds_waiting[l] <= 1'b1;
          ds_waiting_tunnel[l] <= take_tunnel_q;
        end else if (fb_credit_in_q[l] || load_q[ds_waiting_tunnel[l]]) begin
          ds_waiting[l] <= 1'b0;
        end
      end
    end
  end

  // Buffer each port's occupancy increment and apply one a cycle from a register, since the
  // slot manager allocates one slot a cycle and a rare collision only waits
  always_comb begin
    increment_port = '0;
    for (int p = NUM_LINKS-1; p >= 0; p--) begin
      if (increment_buffered[p]) begin
        increment_port = 2'(p);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment_buffered <= '0;
      increment_valid <= 1'b0;
      increment_tunnel <= '0;
      for (int p = 0; p < NUM_LINKS; p++) begin
        increment_buffer[p] <= '0;
      end
    end else begin
      increment_valid <= |increment_buffered;
      increment_tunnel <= increment_buffer[increment_port];
      for (int p = 0; p < NUM_LINKS; p++) begin
        if (occ_inc_in_q[p]) begin
          increment_buffered[p] <= 1'b1;
          increment_buffer[p] <= occ_tunnel_in_q[p*TUNNEL_W +: TUNNEL_W];
        end else if (increment_port == 2'(p)) begin
          increment_buffered[p] <= 1'b0;
        end
      end
    end
  end

  // Register the releases, which only feed counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      credit_valid <= 1'b0;
      release_tunnel <= '0;
    end else begin
      release_valid <= rl_valid && rl_occ;
      credit_valid <= rl_valid && rl_credit;
      release_tunnel <= rl_tunnel;
    end
  end

  // Keep which tunnels have a video packet open in the slot manager
  logic                   packet_valid;
  logic                   packet_open;
  logic [TUNNEL_W-1:0]    packet_tunnel;
  logic [NUM_TUNNELS-1:0] video_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
      packet_open <= 1'b0;
      packet_tunnel <= '0;
      video_open <= '0;
    end else begin
      packet_valid <= vp_valid;
      packet_open <= vp_open;
      packet_tunnel <= vp_tunnel;
      if (packet_valid) begin
        video_open[packet_tunnel] <= packet_open;
      end
    end
  end

  // Per-tunnel state and updates
  for (genvar t = 0; t < NUM_TUNNELS; t++) begin : g_tunnel
    logic                enable_q;
    logic                loaded_q;
    logic                pending_q;
    logic                fetched_q;
    logic                epoch_sent_q;
    logic                fin_hit_q;
    logic                record_hit_q;
    logic [NUM_LINKS-1:0] member_q;
    logic [1:0]          class_q;
    logic [EPOCH_W-1:0]  epoch_q;
    logic [LIMIT_W-1:0]  reserve_q;
    logic [LIMIT_W-1:0]  occupancy_q;
    logic [CNT_W-1:0]    offset_q;
    logic [CNT_W-1:0]    expected_q;
    logic [CNT_W-1:0]    sent_q;
    logic [CNT_W-1:0]    released_q;
    logic [NUM_LINKS-1:0] own_select;
    logic [NUM_LINKS-1:0] own_write;
    logic                own_event;
    logic [CNT_W-1:0]    own_expected;
    logic [CNT_W-1:0]    own_released;
    logic                differs;
    logic                credit_hit;
    logic                release_hit;
    logic                below;
    logic                at;
    logic                below_q;
    logic                pool_over_q;
    logic                pool_at_q;
    logic                occupancy_up;
    logic                occupancy_down;
    logic                step_up;
    logic                step_down;
    logic                enable_rise;
    logic                pending_set;
    logic                config_clock;
    logic                expected_clock;
    logic                sent_clock;
    logic                released_clock;

    // Listen to the port of the tunnel's own link only, and register the hit a cycle
    // ahead of the update, so the gate enables of the counts come from flops
    always_comb begin
      for (int p = 0; p < NUM_LINKS; p++) begin
        own_select[p] = event_select[p][t];
      end
    end

    assign own_event = enable_q && |(member_q & own_select);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fin_hit_q <= 1'b0;
        record_hit_q <= 1'b0;
      end else begin
        fin_hit_q <= own_event && |(member_q & event_fin);
        record_hit_q <= own_event && |(member_q & ~event_fin & event_epoch_ok);
      end
    end

    assign hit[t] = fin_hit_q || record_hit_q;
    assign differs = |(member_q & event_differs_q);

    // Select the link's port for the counts that a hit writes, and no port on a context write
    assign own_write = load_q[t] ? '0 : member_q;

    assign own_expected = ({CNT_W{own_write[0]}} & port_expected[0]) | ({CNT_W{own_write[1]}} & port_expected[1])
                          | ({CNT_W{own_write[2]}} & port_expected[2]) | ({CNT_W{own_write[3]}} & port_expected[3]);
    assign own_released = ({CNT_W{own_write[0]}} & port_released[0]) | ({CNT_W{own_write[1]}} & port_released[1])
                          | ({CNT_W{own_write[2]}} & port_released[2]) | ({CNT_W{own_write[3]}} & port_released[3]);

    assign credit_hit = enable_q && credit_select[t];
    assign release_hit = release_select[t];

    // Flag sequence gaps and lost containers
    assign fin_gap_hit[t] = fin_hit_q && differs;
    assign record_lost_hit[t] = record_hit_q && differs;

    // Compare occupancy with the reserve in registers, so a lookup sees the occupancy of the cycle
    // before and a pool step taken a cycle after its event sees exactly the occupancy of its cycle
    assign video[t] = class_q == CLASS_VIDEO;

    // Derive over from below and at, so each tunnel has one magnitude comparator
    assign below = occupancy_q < reserve_q;
    assign at = occupancy_q == reserve_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        below_q <= 1'b0;
        pool_over_q <= 1'b0;
        pool_at_q <= 1'b0;
      end else begin
        below_q <= below;
        pool_over_q <= video[t] && !below && !at;
        pool_at_q <= video[t] && at;
      end
    end

    assign occupancy_ok[t] = below_q || (video[t] && |(member_q & pool_ok));
    assign pool_over[t] = pool_over_q;
    assign pool_at[t] = pool_at_q;

    // Count allocations and releases
    assign occupancy_up = increment_select[t] && !release_hit;
    assign occupancy_down = release_hit && !increment_select[t];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        occupancy_q <= '0;
      end else begin
        occupancy_q <= LIMIT_W'(count_step(CNT_W'(occupancy_q), occupancy_up, occupancy_down));
      end
    end

    // Keep the released count as an offset from the expected sequence,
    // so a sequence check writes the expected count and steps the offset down by one
    assign step_down = fin_hit_q && !credit_hit;
    assign step_up = credit_hit && !fin_hit_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        offset_q <= '0;
      end else if (load_q[t]) begin
        offset_q <= '0;
      end else begin
        offset_q <= count_step(offset_q, step_up, step_down);
      end
    end

    // Enable, loaded and record pending
    assign enable_rise = enable_write[t] && enable_data[t] && loaded_q && !enable_q;
    assign pending_set = fin_gap_hit[t] || record_lost_hit[t] || credit_hit || enable_rise;

    // Clear the pending flag only when the framer reports a record sent, and only if no count change,
    // context write or enable came after the latest record was read. Reports of records read before
    // the latest context write of any tunnel are ignored, and that write clears every fetched flag.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable_q <= 1'b0;
        loaded_q <= 1'b0;
        pending_q <= 1'b0;
        fetched_q <= 1'b0;
      end else begin
        if (enable_write[t]) begin
          enable_q <= enable_data[t] && loaded_q;
        end
        if (load_q[t]) begin
          loaded_q <= 1'b1;
        end else if (enable_write[t] && !enable_data[t] && enable_q) begin
          loaded_q <= 1'b0;
        end
        if (load_q[t]) begin
          pending_q <= 1'b0;
        end else if (pending_set) begin
          pending_q <= 1'b1;
        end else if (sent_select[t] && fetched_q) begin
          pending_q <= 1'b0;
        end
        if (any_load_q || pending_set) begin
          fetched_q <= 1'b0;
        end else if (take[t]) begin
          fetched_q <= 1'b1;
        end else if (sent_select[t]) begin
          fetched_q <= 1'b0;
        end
      end
    end

    // Hold the tunnel's downstream containers until a record of its present epoch has gone out. A report
    // that counts belongs to a record read after the latest context write, so after the tunnel's own.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        epoch_sent_q <= 1'b0;
      end else if (load_q[t]) begin
        epoch_sent_q <= 1'b0;
      end else if (sent_select[t]) begin
        epoch_sent_q <= 1'b1;
      end
    end

    // Load the route, class, epoch and reserve from a context write
    tas_clock_gate u_config_gate (
      .clk     (clk),
      .en      (load_q[t]),
      .test_en (scan_en),
      .gclk    (config_clock)
    );

    always_ff @(posedge config_clock) begin
      class_q <= cx_wdata[CONTEXT_CLASS +: 2];
      member_q <= NUM_LINKS'(1) << cx_wdata[CONTEXT_LINK +: 2];
      epoch_q <= cx_wdata[CONTEXT_EPOCH +: EPOCH_W];
      reserve_q <= cx_wdata[CONTEXT_RESERVE +: LIMIT_W];
    end

    // Expected sequence, written by a data container or a far-end record
    tas_clock_gate u_expected_gate (
      .clk     (clk),
      .en      (fin_hit_q || record_hit_q || load_q[t]),
      .test_en (scan_en),
      .gclk    (expected_clock)
    );

    always_ff @(posedge expected_clock or negedge rst_n) begin
      if (!rst_n) begin
        expected_q <= '0;
      end else begin
        expected_q <= own_expected;
      end
    end

    // Downstream sent count
    tas_clock_gate u_sent_gate (
      .clk     (clk),
      .en      (take_select_q[t] || load_q[t]),
      .test_en (scan_en),
      .gclk    (sent_clock)
    );

    always_ff @(posedge sent_clock or negedge rst_n) begin
      if (!rst_n) begin
        sent_q <= '0;
      end else begin
        sent_q <= take_count;
      end
    end

    // Downstream released count from the far end's record
    tas_clock_gate u_released_gate (
      .clk     (clk),
      .en      (record_hit_q || load_q[t]),
      .test_en (scan_en),
      .gclk    (released_clock)
    );

    always_ff @(posedge released_clock or negedge rst_n) begin
      if (!rst_n) begin
        released_q <= '0;
      end else begin
        released_q <= own_released;
      end
    end

    // Export the state
    assign enable[t] = enable_q;
    assign loaded[t] = loaded_q;
    assign pending[t] = pending_q;
    assign fetched[t] = fetched_q;
    assign epoch_sent[t] = epoch_sent_q;
    assign tunnel_member[t] = member_q;
    assign link_high[t] = member_q[3] || member_q[2];
    assign link_low[t] = member_q[3] || member_q[1];
    assign tunnel_class[t] = class_q;
    assign tunnel_epoch[t] = epoch_q;
    assign reserve[t] = reserve_q;
    assign occupancy[t] = occupancy_q;
    assign released_offset[t] = offset_q;
    assign expected[t] = expected_q;
    assign ds_sent[t] = sent_q;
    assign ds_released[t] = released_q;
  end

  // Group the tunnels by link
  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      for (int t = 0; t < NUM_TUNNELS; t++) begin
        link_member[l][t] = enable[t] && tunnel_member[t][l];
      end
    end
  end

  // Answer records two cycles after their capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_abort_q <= '0;
    end else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        rec_abort_q[l] <= |(record_lost_hit & link_member[l]);
      end
    end
  end

  assign rec_abort = rec_abort_q;

  // Credit held at the far end, for the idle timers
  // A disabled tunnel counts as holding credit, so that its open packet times out and frees its entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holds_credit_q <= '0;
    end else begin
      holds_credit_q <= ~enable | (~pending & occupancy_ok);
    end
  end

  assign holds_credit = holds_credit_q;

  // Update each link's pool in use, against a copy of the pool sizes kept beside the engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pool_size <= '0;
    end else begin
      pool_size <= cfg_pool;
    end
  end

  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      pool_ok[l] = pool_used[l] < POOL_W'(pool_size[8*l +: 8]);
    end
  end

  // Read the links of the allocated and the released tunnel, which matter only with their events
  assign increment_select_link = {|(increment_select & link_high), |(increment_select & link_low)};
  assign release_select_link = {|(release_select & link_high), |(release_select & link_low)};

  // Hold the allocation and the release a cycle, with their links and whether the release
  // cancels the allocation, until the reserve comparisons of their cycle are registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pool_event_increment <= 1'b0;
      pool_event_increment_tunnel <= '0;
      pool_event_release <= 1'b0;
      pool_event_release_tunnel <= '0;
      increment_link <= '0;
      increment_cancel <= 1'b0;
      release_link <= '0;
    end else begin
      pool_event_increment <= increment_valid;
      pool_event_increment_tunnel <= increment_tunnel;
      pool_event_release <= release_valid;
      pool_event_release_tunnel <= release_tunnel;
      increment_link <= increment_select_link;
      increment_cancel <= release_valid && release_tunnel == increment_tunnel;
      release_link <= release_select_link;
    end
  end

  // An allocation draws on the pool at or over the reserve, unless a release of the tunnel cancels it
  assign increment_pool = pool_event_increment
                          && (pool_over[pool_event_increment_tunnel] || (pool_at[pool_event_increment_tunnel] && !increment_cancel));
  assign release_pool = pool_event_release && pool_over[pool_event_release_tunnel];

  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      pool_increment[l] = increment_pool && increment_link == 2'(l);
      pool_release[l] = release_pool && release_link == 2'(l);
    end
  end

  // Apply the pool steps a cycle after they are looked up, which splits the 64-way lookup from the adder.
  // A step therefore reaches the pool two cycles after its allocation or release.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pool_increment_q <= '0;
      pool_release_q <= '0;
      for (int l = 0; l < NUM_LINKS; l++) begin
        pool_used[l] <= '0;
      end
    end else begin
      pool_increment_q <= pool_increment;
      pool_release_q <= pool_release;
      for (int l = 0; l < NUM_LINKS; l++) begin
        pool_used[l] <= pool_used[l] + POOL_W'(pool_increment_q[l]) - POOL_W'(pool_release_q[l]);
      end
    end
  end

  // Hold each lookup request from its capture to its grant. A requester has one lookup at a time
  // and keeps its tunnel until the answer, so the captured tunnel stays valid while it waits.
  assign lookup_request = lookup_waiting | lk_req_in_q;
  assign lookup_eligible = lookup_request;
  assign lookup_choice = pick_next(8'(lookup_eligible), lookup_last);
  assign lookup_choice_tunnel = lk_tunnel_in_q[lookup_choice*TUNNEL_W +: TUNNEL_W];

  // Buffer one statistics event per port, which the port sends only with its credit
  assign st_credit = st_credit_q;

  always_comb begin
    for (int p = 0; p < NUM_LINKS; p++) begin
      stats_eligible[p] = stats_buffered[p]
                          && !(stats_stage1_valid && stats_word[p] == stats_stage1_word)
                          && !(stats_stage2_valid && stats_word[p] == stats_stage2_word)
                          && !(stats_stage3_valid && stats_word[p] == stats_stage3_word)
                          && !(stats_stage4_valid && stats_word[p] == stats_stage4_word);
    end
  end

  assign stats_choice = 2'(pick_next(8'(stats_eligible), {1'b0, stats_last}));
  assign stats_drained = !stats_stage1_valid && !stats_stage2_valid && !stats_stage3_valid && !stats_stage4_valid;

  // Register accesses wait for updates in flight and hold off new ones while it is their turn
  assign stats_hold = ((access_state == ACCESS_READ_WAIT || access_state == ACCESS_WRITE_WAIT) && register_turn)
                      || access_state == ACCESS_CLEAR1
                      || access_state == ACCESS_CLEAR2
                      || access_state == ACCESS_CLEAR3;
  assign stats_want = |stats_eligible && !stats_hold;

  // Share the read port: a register read first, then lookups and statistics in turn
  assign sram_ready = stats_drained && register_turn;
  assign register_read_go = access_state == ACCESS_READ_WAIT && sram_ready;
  assign register_write_ready = access_state == ACCESS_WRITE_WAIT && sram_ready;
  assign register_write_go = register_write_ready && !ds_take_valid;
  assign lookup_go = |lookup_eligible && !register_read_go && !register_write_ready && (!stats_want || !prefer_stats);
  assign stats_go = stats_want && !register_read_go && !register_write_ready && (!(|lookup_eligible) || prefer_stats);

  always_comb begin
    lookup_grant = '0;
    lookup_grant[lookup_choice] = lookup_go;
  end

  // Present reads
  always_comb begin
    if (register_read_go) begin
      ram_read = 1'b1;
      ram_read_address = cx_addr[2 +: WORD_W];
    end else if (lookup_go) begin
      ram_read = 1'b1;
      ram_read_address = {lookup_choice_tunnel, 2'd0};
    end else if (stats_go) begin
      ram_read = 1'b1;
      ram_read_address = stats_word[stats_choice];
    end else begin
      ram_read = 1'b0;
      ram_read_address = '0;
    end
  end

  // Present writes: counter updates, or a context write and the clearing of its counters
  assign register_writing = (register_write_go && context_idle)
                            || access_state == ACCESS_CLEAR1
                            || access_state == ACCESS_CLEAR2
                            || access_state == ACCESS_CLEAR3;

  always_comb begin
    case (access_state)
      ACCESS_CLEAR1: clear_index = 2'd1;
      ACCESS_CLEAR2: clear_index = 2'd2;
      ACCESS_CLEAR3: clear_index = 2'd3;
      default:       clear_index = 2'd0;
    endcase
  end

  always_comb begin
    if (register_writing) begin
      ram_write = 1'b1;
      ram_write_address = {context_tunnel, clear_index};
      ram_write_data = clear_index == 2'd0 ? cx_wdata : 32'd0;
    end else begin
      ram_write = stats_stage4_valid;
      ram_write_address = stats_stage4_word;
      ram_write_data = {stats_count_high + 16'(stats_sum_low[16]), stats_sum_low[15:0]};
    end
  end

  // Add one to a statistics count in two halves a cycle apart, the low half and its carry first
  always_ff @(posedge clk) begin
    stats_sum_low <= 17'(ram_read_data[15:0]) + 17'd1;
    stats_count_high <= ram_read_data[31:16];
  end

  // Read and write arbitration state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_last <= '0;
      stats_last <= '0;
      prefer_stats <= 1'b0;
      register_turn <= 1'b1;
      lookup_waiting <= '0;
      st_credit_q <= '0;
      stats_buffered <= '0;
      stats_stage1_valid <= 1'b0;
      stats_stage1_word <= '0;
      stats_stage2_valid <= 1'b0;
      stats_stage2_word <= '0;
      stats_stage3_valid <= 1'b0;
      stats_stage3_word <= '0;
      stats_stage4_valid <= 1'b0;
      stats_stage4_word <= '0;
      for (int p = 0; p < NUM_LINKS; p++) begin
        stats_word[p] <= '0;
      end
    end else begin
      lookup_waiting <= lookup_request & ~lookup_grant;
      if (lookup_go) begin
        lookup_last <= lookup_choice;
        prefer_stats <= 1'b1;
      end else if (stats_go) begin
        prefer_stats <= 1'b0;
      end

      if (stats_go) begin
        stats_last <= stats_choice;
      end

      // Give statistics one update between two register accesses
      if (register_read_go || register_write_go) begin
        register_turn <= 1'b0;
      end else if (stats_go || !(|stats_eligible)) begin
        register_turn <= 1'b1;
      end

      // Return the port's credit once its buffered event has been taken
      for (int p = 0; p < NUM_LINKS; p++) begin
        st_credit_q[p] <= (stats_go && stats_choice == 2'(p)) || (st_valid_in_q[p] && st_kind_in_q[2*p +: 2] == 2'd3);
        if (stats_go && stats_choice == 2'(p)) begin
          stats_buffered[p] <= 1'b0;
        end else if (st_valid_in_q[p] && st_kind_in_q[2*p +: 2] != 2'd3) begin
          stats_buffered[p] <= 1'b1;
          stats_word[p] <= {st_tunnel_in_q[p*TUNNEL_W +: TUNNEL_W], st_kind_in_q[2*p +: 2] + 2'd1};
        end
      end

      stats_stage1_valid <= stats_go;
      stats_stage1_word <= stats_word[stats_choice];
      stats_stage2_valid <= stats_stage1_valid;
      stats_stage2_word <= stats_stage1_word;
      stats_stage3_valid <= stats_stage2_valid;
      stats_stage3_word <= stats_stage2_word;
      stats_stage4_valid <= stats_stage3_valid;
      stats_stage4_word <= stats_stage3_word;
    end
  end

  // Drive the context SRAM's pins from registers placed beside it, since the arbiters that
  // choose the access sit far enough away to take most of a cycle. Every access takes one cycle more.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_read_q <= 1'b0;
      ram_write_q <= 1'b0;
    end else begin
      ram_read_q <= ram_read;
      ram_write_q <= ram_write;
    end
  end

  always_ff @(posedge clk) begin
    ram_read_address_q <= ram_read_address;
    ram_write_address_q <= ram_write_address;
    ram_write_data_q <= ram_write_data;
  end

  tas_sram_256x32 u_ram (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .w_en      (ram_write_q),
    .w_mask    (4'hF),
    .w_addr    (ram_write_address_q),
    .w_data    (ram_write_data_q),
    .r_en      (ram_read_q),
    .r_addr    (ram_read_address_q),
    .r_data    (ram_read_data)
  );

  // Lookup response, three cycles after the grant with the SRAM's word. The tunnel is
  // registered before its decode, which keeps the arbiter out of the select's path.
  always_comb begin
    lookup_stage_onehot = '0;
    lookup_stage_onehot[lookup_stage2_requester] = lookup_stage2_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_stage_valid <= 1'b0;
      lookup_stage_requester <= '0;
      lookup_stage_tunnel <= '0;
      lookup_stage2_valid <= 1'b0;
      lookup_stage2_requester <= '0;
      lookup_stage_select <= '0;
      lk_rsp_valid_q <= '0;
    end else begin
      lookup_stage_valid <= lookup_go;
      lookup_stage_requester <= lookup_choice;
      lookup_stage_tunnel <= lookup_choice_tunnel;
      lookup_stage2_valid <= lookup_stage_valid;
      lookup_stage2_requester <= lookup_stage_requester;
      lookup_stage_select <= decode_tunnel(1'b1, lookup_stage_tunnel);
      lk_rsp_valid_q <= lookup_stage_onehot;
    end
  end

  tas_clock_gate u_lookup_gate (
    .clk     (clk),
    .en      (lookup_stage2_valid),
    .test_en (scan_en),
    .gclk    (lookup_response_clock)
  );

  always_ff @(posedge lookup_response_clock or negedge rst_n) begin
    if (!rst_n) begin
      lk_rsp_enabled_q <= 1'b0;
      lk_rsp_occ_ok_q <= 1'b0;
      lk_rsp_ds_ready_q <= 1'b0;
      lk_rsp_ds_seq <= '0;
      lookup_outstanding <= '0;
    end else begin
      lk_rsp_enabled_q <= |(enable & lookup_stage_select);
      lk_rsp_occ_ok_q <= |(enable & occupancy_ok & lookup_stage_select);
      lk_rsp_ds_ready_q <= |(enable & epoch_sent & lookup_stage_select);
      lk_rsp_ds_seq <= lookup_sent_q;
      lookup_outstanding <= lookup_sent_q - lookup_released_q;
    end
  end

  // Read the tunnel's downstream counts a cycle before the answer, from the registered tunnel,
  // so the read and the subtraction take a cycle each. Only the tunnel's own assembler takes
  // its sent count, and it waits for this answer, so the sent count cannot change in that cycle.
  // A released count that rises in that cycle is seen by the next lookup.
  assign lookup_count_select = decode_tunnel(1'b1, lookup_stage_tunnel);

  always_comb begin
    lookup_sent = '0;
    lookup_released = '0;
    for (int t = 0; t < NUM_TUNNELS; t++) begin
      lookup_sent = lookup_sent | (lookup_count_select[t] ? ds_sent[t] : '0);
      lookup_released = lookup_released | (lookup_count_select[t] ? ds_released[t] : '0);
    end
  end

  always_ff @(posedge clk) begin
    lookup_sent_q <= lookup_sent;
    lookup_released_q <= lookup_released;
  end

  assign lk_rsp_valid = lk_rsp_valid_q;
  assign lk_rsp_enabled = lk_rsp_enabled_q;
  assign lk_rsp_occ_ok = lk_rsp_occ_ok_q;
  assign lk_rsp_word = ram_read_data;
  // Downstream credit: enabled, a record of the present epoch sent, and the outstanding count below the limit
  assign lk_rsp_ds_ok = lk_rsp_ds_ready_q && lookup_outstanding < CNT_W'(ram_read_data[CONTEXT_DS_LIMIT +: LIMIT_W]);

  // Decode register accesses
  assign access_aligned = cx_addr[1:0] == 2'd0;
  assign access_enable = access_aligned && (cx_addr == ADDR_ENABLE0 || cx_addr == ADDR_ENABLE1);
  assign access_context = access_aligned && cx_addr[11:10] == WINDOW_CONTEXT;
  assign access_status = access_aligned && cx_addr[11:8] == WINDOW_STATUS;
  assign context_tunnel = cx_addr[4 +: TUNNEL_W];
  assign status_tunnel = cx_addr[2 +: TUNNEL_W];

  // Read one tunnel for a status word and for the idle flag of a context write. The two accesses
  // never overlap, and the register block holds the address from the request to the acknowledge.
  assign access_tunnel = access_status ? status_tunnel : context_tunnel;
  assign access_select = decode_tunnel(1'b1, access_tunnel);

  always_comb begin
    access_occupancy = '0;
    access_enabled = 1'b0;
    access_loaded = 1'b0;
    access_pending = 1'b0;
    access_open = 1'b0;
    for (int t = 0; t < NUM_TUNNELS; t++) begin
      access_occupancy = access_occupancy | (access_select[t] ? occupancy[t] : '0);
      access_enabled = access_enabled | (access_select[t] && enable[t]);
      access_loaded = access_loaded | (access_select[t] && loaded[t]);
      access_pending = access_pending | (access_select[t] && pending[t]);
      access_open = access_open | (access_select[t] && video_open[t]);
    end
  end

  // Show a disabled tunnel whose video packet still waits for its close as holding one slot. Its
  // abort can wait hundreds of cycles behind chain aborts, and a context write before the close is
  // taken would let the new packet join the old one at the same port.
  assign status_occupancy = (!access_enabled && access_open && access_occupancy == '0) ? LIMIT_W'(1) : access_occupancy;

  assign enable_word = cx_addr[2] ? enable[2*32-1:32] : enable[31:0];

  // Apply an enable write to its half of the tunnels
  always_comb begin
    enable_write = '0;
    enable_data = {cx_wdata, cx_wdata};
    if (access_state == ACCESS_IDLE && cx_req && cx_write && access_enable) begin
      enable_write = cx_addr[2] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    end
  end

  // A context write goes ahead only while the tunnel is disabled, empty and has no video packet open
  // Register the addressed tunnel's idle flag, since the write decision shares its cycle with
  // the SRAM arbitration. The flag describes the cycle before, which only moves the outcome of a
  // write that meets the tunnel's last release or a late allocation by one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_idle <= 1'b0;
    end else begin
      context_idle <= !access_enabled && status_occupancy == '0;
    end
  end

  assign context_select = decode_tunnel(register_write_go && context_idle, context_tunnel);
  assign load = context_select;

  // Finish an access
  always_comb begin
    access_finish = 1'b0;
    access_error = 1'b0;
    access_data = 32'd0;
    case (access_state)
      ACCESS_IDLE: begin
        if (cx_req && access_enable) begin
          access_finish = 1'b1;
          access_data = cx_write ? 32'd0 : enable_word;
        end else if (cx_req && !(access_context && (!cx_write || cx_addr[3:2] == 2'd0))
                     && !(access_status && !cx_write)) begin
          access_finish = 1'b1;
          access_error = 1'b1;
        end
      end
      ACCESS_STATUS_DATA: begin
        access_finish = 1'b1;
        access_data = {status_expected, status_released, 1'b0, access_loaded, access_pending, status_occupancy};
      end
      ACCESS_READ_DATA: begin
        access_finish = 1'b1;
        access_data = ram_read_data;
      end
      ACCESS_WRITE_WAIT: begin
        if (register_write_go && !context_idle) begin
          access_finish = 1'b1;
          access_error = 1'b1;
        end
      end
      ACCESS_CLEAR3: begin
        access_finish = 1'b1;
      end
      default: begin
        access_finish = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      cx_ack <= 1'b0;
    end else begin
      cx_ack <= access_finish;
      if (access_finish) begin
        access_state <= ACCESS_ACK;
      end else begin
        case (access_state)
          ACCESS_IDLE: begin
            if (cx_req && access_status) begin
              access_state <= ACCESS_STATUS;
            end else if (cx_req && access_context && !cx_write) begin
              access_state <= ACCESS_READ_WAIT;
            end else if (cx_req && access_context) begin
              access_state <= ACCESS_WRITE_WAIT;
            end
          end
          ACCESS_STATUS: begin
            if (!record_go) begin
              access_state <= ACCESS_STATUS_SUM;
            end
          end
          ACCESS_STATUS_SUM: begin
            access_state <= ACCESS_STATUS_DATA;
          end
          ACCESS_READ_WAIT: begin
            if (register_read_go) begin
              access_state <= ACCESS_READ_PIPE;
            end
          end
          ACCESS_READ_PIPE: begin
            access_state <= ACCESS_READ_PIPE2;
          end
          ACCESS_READ_PIPE2: begin
            access_state <= ACCESS_READ_DATA;
          end
          ACCESS_WRITE_WAIT: begin
            if (register_write_go) begin
              access_state <= ACCESS_CLEAR1;
            end
          end
          ACCESS_CLEAR1: begin
            access_state <= ACCESS_CLEAR2;
          end
          ACCESS_CLEAR2: begin
            access_state <= ACCESS_CLEAR3;
          end
          default: begin
            access_state <= ACCESS_IDLE;
          end
        endcase
      end
    end
  end

  // Hold the status counts a cycle before the word is formed, which keeps the released count's
  // adder off the path into the result
  always_ff @(posedge clk) begin
    if (access_state == ACCESS_STATUS_SUM) begin
      status_expected <= read_expected_q;
      status_released <= read_released;
    end
  end

  // Load the result with a data enable, because the access finishes on a decision of the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cx_err <= 1'b0;
      cx_rdata <= '0;
    end else if (access_finish) begin
      cx_err <= access_error;
      cx_rdata <= access_data;
    end
  end

  // Fill each framer's record queue ahead of need, 13 records a credit container, while the
  // queue has free entries. A fill starts when a member's record is pending and not already
  // queued, or when the refresh interval has passed since the last fill started.
  // Compare the refresh timers in registers, a cycle behind the timers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_due <= '0;
    end else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        refresh_due[l] <= cfg_refresh != '0 && refresh_timer[l] >= cfg_refresh;
      end
    end
  end

  assign record_start = record_go && record_fill[record_link] == 4'd0;
  assign record_end = record_go && record_fill[record_link] == 4'(RECORDS_PER_CONTAINER - 1);

  // Step each framer's fill, credit and due flag. A framer rests one cycle after a fill ends,
  // since the registered due flag does not yet see its last record.
  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      record_due_next[l] = |(pending & ~fetched & link_member[l]) || refresh_due[l];
      record_rest_next[l] = record_end && record_link == 2'(l);
      record_credit_next[l] = record_credit[l] - 3'(record_go && record_link == 2'(l)) + 3'(rs_free_in_q[l]);
      record_fill_next[l] = record_fill[l];
      if (record_go && record_link == 2'(l)) begin
        record_fill_next[l] = record_end ? 4'd0 : record_fill[l] + 4'd1;
      end
    end
  end

  // Register whether each framer wants a record and holds a credit for it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_due <= '0;
      record_rest <= '0;
      record_ready <= '0;
      for (int l = 0; l < NUM_LINKS; l++) begin
        refresh_timer[l] <= '0;
        record_credit[l] <= 3'(RECORD_QUEUE_DEPTH);
        record_fill[l] <= '0;
      end
    end else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        if (record_start && record_link == 2'(l)) begin
          refresh_timer[l] <= '0;
        end else if (refresh_timer[l] != '1) begin
          refresh_timer[l] <= refresh_timer[l] + REFRESH_W'(1);
        end
        record_due[l] <= record_due_next[l];
        record_rest[l] <= record_rest_next[l];
        record_credit[l] <= record_credit_next[l];
        record_fill[l] <= record_fill_next[l];
        record_ready[l] <= (record_fill_next[l] != 4'd0 || (record_due_next[l] && !record_rest_next[l]))
                           && record_credit_next[l] != 3'd0;
      end
    end
  end

  // Count, at each context write, the records that every framer has still to report, granted up to
  // that cycle and not yet freed. A framer frees and reports its records in the order of their grants,
  // so the reports that follow on that link until the count runs out are of records read before the write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        stale_count[l] <= '0;
      end
    end else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        if (any_load_q) begin
          stale_count[l] <= 3'(RECORD_QUEUE_DEPTH) - record_credit_next[l];
        end else if (rs_free_in_q[l] && stale_reports[l]) begin
          stale_count[l] <= stale_count[l] - 3'd1;
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      stale_reports[l] = stale_count[l] != '0;
    end
  end

  // Choose the next cycle's framer now, without the one granted in this cycle and without the one
  // whose next member is being searched, so the grant and the tunnel read start from registers
  // and the search never lies on the path to the tunnel read. Both are kept as one flag a link.
  assign record_eligible = record_ready & ~record_granted & ~record_searched;

  assign record_next_go = |record_eligible;
  assign record_next_last = record_go ? record_link : record_last;
  assign record_next_link = 2'(pick_next(8'(record_eligible), {1'b0, record_next_last}));

  assign chosen_tunnel = next_tunnel[record_next_link];

  // Grant one framer a cycle and give it the next member, or an unused record once the walk is done.
  // The walk starts again with the first record of each container.

  always_comb begin
    take = '0;
    take[record_tunnel] = record_allowed;
  end

  // Read one tunnel's counts for a record, or for a status read when no record is granted,
  // and register them before the record or status word is formed
  always_comb begin
    read_expected = '0;
    read_offset = '0;
    read_sent = '0;
    read_epoch = '0;
    for (int t = 0; t < NUM_TUNNELS; t++) begin
      read_expected = read_expected | (read_select[t] ? expected[t] : '0);
      read_offset = read_offset | (read_select[t] ? released_offset[t] : '0);
      read_sent = read_sent | (read_select[t] ? ds_sent[t] : '0);
      read_epoch = read_epoch | (read_select[t] ? tunnel_epoch[t] : '0);
    end
  end

  // Leave out of the sent count a container whose payload has not yet left the framer's buffer,
  // so the far end never counts as lost a container that is still to come
  assign record_waiting = ds_waiting[record_link] && ds_waiting_tunnel[record_link] == record_tunnel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_offset_q <= '0;
      read_sent_q <= '0;
      read_epoch_q <= '0;
      read_expected_q <= '0;
      record_send <= 1'b0;
      record_send_link <= '0;
      record_send_valid <= 1'b0;
      record_send_tunnel <= '0;
      record_send_waiting <= 1'b0;
    end else begin
      read_offset_q <= read_offset;
      read_sent_q <= read_sent;
      read_epoch_q <= read_epoch;
      read_expected_q <= read_expected;
      record_send <= record_go;
      record_send_link <= record_link;
      record_send_valid <= record_allowed;
      record_send_tunnel <= record_tunnel;
      record_send_waiting <= record_waiting;
    end
  end

  assign read_released = read_offset_q + read_expected_q;
  assign record_sent = read_sent_q - CNT_W'(record_send_waiting);

  always_comb begin
    record_word = '0;
    if (record_send_valid) begin
      record_word[RECORD_VALID] = 1'b1;
      record_word[RECORD_TUNNEL +: TUNNEL_W] = record_send_tunnel;
      record_word[RECORD_EPOCH +: EPOCH_W] = read_epoch_q;
      record_word[RECORD_SENT +: CNT_W] = record_sent;
      record_word[RECORD_RELEASED +: CNT_W] = read_released;
    end
  end

  // Send the record to its framer's queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rs_valid_q <= '0;
    end else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        rs_valid_q[l] <= record_send && record_send_link == 2'(l);
      end
    end
  end

  tas_clock_gate u_record_gate (
    .clk     (clk),
    .en      (record_send),
    .test_en (scan_en),
    .gclk    (record_clock)
  );

  always_ff @(posedge record_clock or negedge rst_n) begin
    if (!rst_n) begin
      rs_record_q <= '0;
    end else begin
      rs_record_q <= record_word;
    end
  end

  assign rs_valid = rs_valid_q;
  assign rs_record = rs_record_q;

  // Find the next member after the last one given, for the link granted last cycle or in turn.
  // A set's walk covers each tunnel position once. It is open until its first member is given,
  // and then ends at the last member given before the set, so a member is allowed only inside
  // the window from the last one given to that end. The link's members, last tunnel and window
  // are registered a cycle ahead, past the grant that is updating them.
  assign search_link_next = record_go ? record_link : search_pointer;

  always_comb begin
    window_last = walk_last[search_link_next];
    window_end = walk_end[search_link_next];
    window_full = walk_open[search_link_next] || record_fill[search_link_next] == 4'd0;
    if (record_go) begin
      window_full = record_end || (!record_allowed && (record_start || walk_open[search_link_next]));
      if (record_allowed) begin
        window_last = record_tunnel;
        if (record_start || walk_open[search_link_next]) begin
          window_end = walk_last[search_link_next];
        end
      end
    end
    window_above_last = tunnels_above(window_last);
    window_above_end = tunnels_above(window_end);
    for (int t = 0; t < NUM_TUNNELS; t++) begin
      if (window_last < window_end) begin
        window_next[t] = window_above_last[t] && !window_above_end[t];
      end else begin
        window_next[t] = window_above_last[t] || !window_above_end[t];
      end
      window_next[t] = window_full || (window_last != window_end && window_next[t]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_members <= '0;
      search_last <= '1;
      search_window <= '0;
    end else begin
      search_members <= link_member[search_link_next];
      search_last <= window_last;
      search_window <= window_next;
    end
  end

  always_comb begin
    search_above = search_members & tunnels_above(search_last);
    search_next = |search_above ? lowest_set(search_above) : lowest_set(search_members);
    search_write = !(record_go && record_link == search_link);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_go <= 1'b0;
      record_link <= '0;
      record_last <= '0;
      record_granted <= '0;
      record_searched <= NUM_LINKS'(1);
      record_allowed <= 1'b0;
      record_tunnel <= '0;
      read_select <= '0;
      search_link <= '0;
      search_pointer <= '0;
      next_allowed <= '0;
      walk_open <= '0;
      for (int l = 0; l < NUM_LINKS; l++) begin
        walk_last[l] <= '1;
        walk_end[l] <= '1;
        next_tunnel[l] <= '0;
      end
    end else begin
      record_go <= record_next_go;
      record_link <= record_next_link;
      record_last <= record_next_last;
      for (int l = 0; l < NUM_LINKS; l++) begin
        record_granted[l] <= record_next_go && record_next_link == 2'(l);
        record_searched[l] <= search_link_next == 2'(l);
      end
      record_allowed <= record_next_go && next_allowed[record_next_link];
      record_tunnel <= chosen_tunnel;
      read_select <= decode_tunnel(1'b1, record_next_go ? chosen_tunnel : status_tunnel);
      search_link <= search_link_next;
      if (!record_go) begin
        search_pointer <= search_pointer + 2'd1;
      end
      if (search_write) begin
        next_allowed[search_link] <= |(search_members & search_window);
        next_tunnel[search_link] <= search_next;
      end
      for (int l = 0; l < NUM_LINKS; l++) begin
        if (record_go && record_link == 2'(l)) begin
          if (record_allowed) begin
            walk_last[l] <= record_tunnel;
            walk_open[l] <= 1'b0;
            if (record_start || walk_open[l]) begin
              walk_end[l] <= walk_last[l];
            end
          end else if (record_start) begin
            walk_open[l] <= 1'b1;
          end
        end
      end
    end
  end

  // Count the reserve of a tunnel that is enabled or still holds slots, since a disabled
  // tunnel's queued containers keep theirs until they are released
  always_comb begin
    for (int t = 0; t < NUM_TUNNELS; t++) begin
      reserve_counted[t] = enable[t] || occupancy[t] != '0;
    end
  end

  // Scan two tunnels a cycle for the configuration checks, the pair named by a one-hot ring
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      scan_read_enable[i] = 1'b0;
      scan_read_counted[i] = 1'b0;
      scan_read_class[i] = '0;
      scan_read_reserve[i] = '0;
      for (int pair = 0; pair < PAIRS; pair++) begin
        scan_read_enable[i] = scan_read_enable[i] | (scan_ring[pair] && enable[2*pair + i]);
        scan_read_counted[i] = scan_read_counted[i] | (scan_ring[pair] && reserve_counted[2*pair + i]);
        scan_read_class[i] = scan_read_class[i] | (scan_ring[pair] ? tunnel_class[2*pair + i] : '0);
        scan_read_reserve[i] = scan_read_reserve[i] | (scan_ring[pair] ? reserve[2*pair + i] : '0);
      end
      scan_read_short[i] = (scan_read_class[i] == CLASS_ETH && scan_read_reserve[i] < LIMIT_W'(ETH_MIN_LIMIT))
                           || (scan_read_class[i] == CLASS_CBUS && scan_read_reserve[i] < LIMIT_W'(CBUS_MIN_LIMIT));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_ring <= PAIRS'(1);
      scan_sample_valid <= 1'b0;
      scan_sample_last <= 1'b0;
      scan_reserve_even <= '0;
      scan_reserve_odd <= '0;
      scan_short <= 1'b0;
      scan_sum <= '0;
      scan_short_any <= 1'b0;
      scan_total_valid <= 1'b0;
      scan_total <= '0;
      scan_total_short <= 1'b0;
      pool_total <= '0;
      cfg_sum_error <= 1'b0;
      cfg_limit_error <= 1'b0;
    end else begin
      // Sample a pair of tunnels
      scan_ring <= {scan_ring[PAIRS-2:0], scan_ring[PAIRS-1]};
      scan_sample_valid <= 1'b1;
      scan_sample_last <= scan_ring[PAIRS-1];
      scan_reserve_even <= scan_read_counted[0] ? scan_read_reserve[0] : '0;
      scan_reserve_odd <= scan_read_counted[1] ? scan_read_reserve[1] : '0;
      scan_short <= |(scan_read_enable & scan_read_short);

      // Accumulate the pass
      if (scan_sample_valid) begin
        if (scan_sample_last) begin
          scan_sum <= '0;
          scan_short_any <= 1'b0;
        end else begin
          scan_sum <= scan_sum_saturated;
          scan_short_any <= scan_short_any || scan_short;
        end
      end
      scan_total_valid <= scan_sample_valid && scan_sample_last;
      if (scan_sample_valid && scan_sample_last) begin
        scan_total <= scan_sum_saturated;
        scan_total_short <= scan_short_any || scan_short;
      end

      // Compare the pass with the slots
      pool_total <= SUM_W'(pool_counted[0]) + SUM_W'(pool_counted[1]) + SUM_W'(pool_counted[2]) + SUM_W'(pool_counted[3]);
      if (scan_total_valid) begin
        cfg_sum_error <= {1'b0, scan_total} + {1'b0, pool_total} > (SUM_W+1)'(NUM_SLOTS - PREFETCH_SLOTS);
        cfg_limit_error <= scan_total_short;
      end
    end
  end

  // Count each pool at its size or at the slots it has in use, whichever is larger, since
  // a disabled tunnel's slots stay in use after software writes the pool lower
  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      pool_counted[l] = pool_used[l] > POOL_W'(pool_size[8*l +: 8]) ? pool_used[l] : POOL_W'(pool_size[8*l +: 8]);
    end
  end

  // Saturate the running sum, since any sum over the slot count is an error
  assign scan_sum_next = (SUM_W+2)'(scan_sum) + (SUM_W+2)'(scan_reserve_even) + (SUM_W+2)'(scan_reserve_odd);
  assign scan_sum_saturated = scan_sum_next > (SUM_W+2)'({SUM_W{1'b1}}) ? '1 : scan_sum_next[SUM_W-1:0];

endmodule
