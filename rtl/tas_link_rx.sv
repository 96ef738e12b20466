// Link receive port

module tas_link_rx
  import tas_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // PCS receive pins
  input  logic [31:0]         rx_data,
  input  logic                rx_valid,
  input  logic                rx_sof,

  // Configuration
  input  logic [15:0]         cfg_idle_timeout,

  // Context lookup
  output logic                lk_req,
  output logic [TUNNEL_W-1:0] lk_tunnel,
  input  logic                lk_rsp_valid,
  input  logic [31:0]         lk_rsp_word,
  input  logic                lk_rsp_enabled,
  input  logic                lk_rsp_occ_ok,

  // Occupancy increment at slot allocation
  output logic                occ_inc,
  output logic [TUNNEL_W-1:0] occ_tunnel,

  // Sequence check of a good data container
  output logic                fin_valid,
  output logic [TUNNEL_W-1:0] fin_tunnel,
  output logic [CNT_W-1:0]    fin_seq,

  // Credit records of a good credit container
  output logic                rec_valid,
  output logic [31:0]         rec_data,
  input  logic                rec_abort,

  // Tunnels whose far end holds credit
  input  logic [NUM_TUNNELS-1:0] holds_credit,

  // Per-tunnel statistics events, sent on the engine's credit
  output logic                st_valid,
  output logic [TUNNEL_W-1:0] st_tunnel,
  output logic [1:0]          st_kind,
  input  logic                st_credit,

  // Prefetched slots
  input  logic                pf_valid,
  input  logic [SLOT_W-1:0]   pf_slot,
  output logic                pf_take,

  // Buffer write
  output logic                wr_req,
  output logic [1:0]          wr_bank,
  output logic [8:0]          wr_addr,
  output logic [63:0]         wr_data,
  input  logic                wr_gnt,

  // Slot manager command
  output logic                cmd_valid,
  input  logic                cmd_return,
  output logic [1:0]          cmd_op,
  output logic                cmd_urgent,
  output logic [TUNNEL_W-1:0] cmd_tunnel,
  output logic [SLOT_W-1:0]   cmd_slot,
  output logic [LEN_W-1:0]    cmd_len,
  output logic                cmd_first,
  output logic                cmd_last,
  output logic [1:0]          cmd_adapter,
  output logic                cmd_prev_valid,
  output logic [SLOT_W-1:0]   cmd_prev_slot,
  output logic [SLOT_W-1:0]   cmd_head_slot,

  // Release of an uncommitted slot, or a credit return without a slot
  output logic                rel_valid,
  input  logic                rel_return,
  output logic                rel_slot_valid,
  output logic [SLOT_W-1:0]   rel_slot,
  output logic [TUNNEL_W-1:0] rel_tunnel,
  output logic                rel_credit,

  // Tunnels that an enable write leaves disabled
  input  logic                dis_valid,
  input  logic                dis_half,
  input  logic [31:0]         dis_mask,

  // Event pulses for the link counters
  output logic                ev_crc_error,
  output logic                ev_drop,
  output logic                ev_abort,
  output logic                ev_credit
);

  // Size the staging for a credit container and one late slot
  localparam int STAGE_DEPTH = 8;
  localparam logic [1:0] LINK_ID = LINK[1:0];

  typedef enum logic [1:0] {
    LOOKUP_IDLE,
    LOOKUP_REQUEST,
    LOOKUP_RESPONSE,
    LOOKUP_ALLOCATE
  } lookup_state_t;

  // Capture the pins
  logic        pin_valid;
  logic        pin_sof;
  logic [31:0] pin_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_sof <= 1'b0;
      pin_data <= '0;
    end else begin
      pin_valid <= rx_valid;
      pin_sof <= rx_sof;
      pin_data <= rx_data;
    end
  end

  // Track the framing
  logic       in_container;
  logic [3:0] word_index;
  logic [3:0] word_position;
  logic       word_start;
  logic       word_next;
  logic       frame_cut;
  logic       crc_word;
  logic       last_payload_word;
  logic       stage_word;
  logic       credit_arriving;
  logic [1:0] idle_run;

  assign word_start = pin_valid & pin_sof;
  assign word_next = pin_valid & !pin_sof & in_container;
  assign word_position = word_index + 4'd1;
  assign frame_cut = word_start & in_container;
  assign crc_word = word_next & (word_position == 4'd15);
  assign last_payload_word = word_position == 4'd14;
  assign stage_word = word_next & ((word_position[0] & (word_position != 4'd1) & (word_position != 4'd15)) | last_payload_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_container <= 1'b0;
      word_index <= 4'd0;
      credit_arriving <= 1'b0;
    end else if (word_start) begin
      in_container <= 1'b1;
      word_index <= 4'd0;
      credit_arriving <= pin_data[31:30] == CLASS_CREDIT;
    end else if (word_next) begin
      in_container <= !crc_word;
      word_index <= word_position;
    end
  end

  // Count idle cycles at the pins, up to three
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_run <= 2'd3;
    end else if (pin_valid) begin
      idle_run <= 2'd0;
    end else if (idle_run != 2'd3) begin
      idle_run <= idle_run + 2'd1;
    end
  end

  // Run the CRC over words 0 to 14. The update is linear, and with a word as wide as the CRC it
  // depends only on the state XOR the word, so one XOR matrix over that sum gives the next state.
  // Row j, bits 32j + 31 to 32j, selects the inputs that bit j of the next state sums.
  function automatic logic [1023:0] crc_matrix();
    logic [1023:0] matrix;
    logic [31:0] column;
    matrix = '0;
    for (int i = 0; i < 32; i++) begin
      column = crc32_word(32'h1 << i, 32'h0);
      for (int j = 0; j < 32; j++) begin
        matrix[32 * j + i] = column[j];
      end
    end
    return matrix;
  endfunction

  localparam logic [1023:0] CRC_MATRIX = crc_matrix();

  logic [31:0] crc_state;
  logic [31:0] crc_sum;
  logic [31:0] crc_next;
  logic        crc_good;

  // Start a container from the initial value 0xFFFFFFFF
  assign crc_sum = (word_start ? 32'hFFFF_FFFF : crc_state) ^ pin_data;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      crc_next[j] = ^(crc_sum & CRC_MATRIX[32 * j +: 32]);
    end
  end

  assign crc_good = ~crc_state == pin_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_state <= 32'hFFFF_FFFF;
    end else if (word_start | (word_next & !crc_word)) begin
      crc_state <= crc_next;
    end
  end

  // Decode the header at the pins
  logic [1:0]          header_class;
  logic [TUNNEL_W-1:0] header_tunnel;
  logic                header_credit;
  logic                header_length_bad;

  assign header_class = pin_data[31:30];
  assign header_tunnel = pin_data[29:24];
  assign header_credit = header_class == CLASS_CREDIT;
  assign header_length_bad = pin_data[21:16] > 6'd52;

  // Track two containers, one arriving and one waiting for its outcome
  logic [1:0]          container_busy;
  logic [1:0]          container_done;
  logic [1:0]          container_bad;
  logic [1:0]          container_overrun;
  logic [1:0]          container_credit;
  logic [1:0]          container_looked_up;
  logic [1:0]          container_route_ok;
  logic [1:0]          container_class_ok;
  logic [1:0]          container_slot_valid;
  logic [1:0]          container_fin_done;
  logic [1:0]          container_disabled;
  logic [1:0]          container_cleared;
  logic [TUNNEL_W-1:0] container_tunnel [2];
  logic [1:0]          container_class [2];
  logic                container_first [2];
  logic                container_last [2];
  logic [LEN_W-1:0]    container_length [2];
  logic [EPOCH_W-1:0]  container_epoch [2];
  logic [CNT_W-1:0]    container_sequence [2];
  logic                container_video_port [2];
  logic                container_reserve_small [2];
  logic [LIMIT_W-1:0]  container_reserve_limit [2];
  logic [SLOT_W-1:0]   container_slot [2];
  logic [3:0]          container_words [2];

  logic receive_index;
  logic receive_active;
  logic allocate_index;
  logic container_allocate;
  logic container_reuse;
  logic container_ignore;
  logic ignore_pending;

  // A container that a sof cuts gives its record to the container that cuts it, in the same cycle: it is
  // counted as a framing error, its staged words are marked dead, its lookup in flight is cancelled and a
  // slot that it took waits in the cut slot register for its release. Only a container that ends with its
  // CRC word keeps its record after its end, and two such containers end at least 16 cycles apart, in which
  // the first is decided. A container that finds the other record still busy at a sof that cuts nothing is
  // ignored and counted as a drop. Only queues that the slot manager or the engine hold can delay a decision so long.
  assign container_reuse = frame_cut & receive_active;
  assign allocate_index = container_reuse ? receive_index : ~receive_index;
  assign container_allocate = word_start & (container_reuse | !container_busy[~receive_index]);
  assign container_ignore = word_start & !container_allocate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_index <= 1'b1;
      receive_active <= 1'b0;
    end else if (container_allocate) begin
      receive_index <= allocate_index;
      receive_active <= 1'b1;
    end else if (container_ignore | crc_word) begin
      receive_active <= 1'b0;
    end
  end

  // Hold prefetched slots, so that a container takes its slot with no round trip to the slot manager
  localparam int PREFETCH_W = $clog2(PREFETCH_DEPTH + 1);

  logic                  alloc_req;
  logic                  alloc_gnt;
  logic [SLOT_W-1:0]     alloc_slot;
  logic                  pf_in_valid_q;
  logic [SLOT_W-1:0]     pf_in_slot_q;
  logic                  pf_take_q;
  logic [SLOT_W-1:0]     prefetch_slot [PREFETCH_DEPTH];
  logic [PREFETCH_W-1:0] prefetch_count;
  logic [PREFETCH_W-1:0] prefetch_kept;

  // Leave a container without a slot when none is held, as with an empty free map
  assign alloc_gnt = alloc_req & (prefetch_count != '0);
  assign alloc_slot = prefetch_slot[0];
  assign prefetch_kept = prefetch_count - PREFETCH_W'(alloc_gnt);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pf_in_valid_q <= 1'b0;
      pf_in_slot_q <= '0;
      pf_take_q <= 1'b0;
      prefetch_count <= '0;
    end else begin
      pf_in_valid_q <= pf_valid;
      pf_in_slot_q <= pf_slot;
      pf_take_q <= alloc_gnt;
      prefetch_count <= prefetch_kept + PREFETCH_W'(pf_in_valid_q);
    end
  end

  assign pf_take = pf_take_q;

  for (genvar i = 0; i < PREFETCH_DEPTH; i++) begin : gen_prefetch
    localparam int NEXT = (i + 1 < PREFETCH_DEPTH) ? i + 1 : i;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        prefetch_slot[i] <= '0;
      end else if (pf_in_valid_q && (prefetch_kept == PREFETCH_W'(i))) begin
        prefetch_slot[i] <= pf_in_slot_q;
      end else if (alloc_gnt) begin
        prefetch_slot[i] <= prefetch_slot[NEXT];
      end
    end
  end

  // Capture the context engine's answers before any logic, since their wires cross the buffer field
  logic                   lk_rsp_valid_in_q;
  logic [17:0]            lk_rsp_word_in_q;
  logic                   lk_rsp_enabled_in_q;
  logic                   lk_rsp_occ_ok_in_q;
  logic                   rec_abort_in_q;
  logic                   st_credit_in_q;
  logic [NUM_TUNNELS-1:0] holds_credit_in_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lk_rsp_valid_in_q <= 1'b0;
      rec_abort_in_q <= 1'b0;
      st_credit_in_q <= 1'b0;
      holds_credit_in_q <= '0;
    end else begin
      lk_rsp_valid_in_q <= lk_rsp_valid;
      rec_abort_in_q <= rec_abort;
      st_credit_in_q <= st_credit;
      holds_credit_in_q <= holds_credit;
    end
  end

  always_ff @(posedge clk) begin
    lk_rsp_word_in_q <= lk_rsp_word[17:0];
    lk_rsp_enabled_in_q <= lk_rsp_enabled;
    lk_rsp_occ_ok_in_q <= lk_rsp_occ_ok;
  end

  // Look up the context and take a slot, in arrival order
  lookup_state_t lookup_state;
  logic          lk_req_q;
  logic [TUNNEL_W-1:0] lk_tunnel_q;
  logic          lookup_index;
  logic          lookup_pending;
  logic          lookup_dead;
  logic          lookup_idle;
  logic          lookup_skip;
  logic          lookup_start_record;
  logic          lookup_start_pin;
  logic          lookup_response;
  logic          lookup_route_ok;
  logic          lookup_class_ok;
  logic          lookup_want_slot;
  logic          lookup_slot_taken;
  logic          lookup_finish;
  logic          lookup_cancel;
  logic          lookup_dropped;
  logic          cut_slot_valid;

  assign lookup_idle = lookup_state == LOOKUP_IDLE;
  assign lookup_pending = container_busy[lookup_index] & !container_looked_up[lookup_index];
  assign lookup_dead = container_bad[lookup_index] | container_overrun[lookup_index];
  assign lookup_skip = lookup_idle & lookup_pending & (container_credit[lookup_index] | lookup_dead);
  // Start no lookup while a cut container's slot waits for its release, so that no container can be cut with a slot then
  assign lookup_start_record = lookup_idle & lookup_pending & !container_credit[lookup_index] & !lookup_dead & !cut_slot_valid;
  assign lookup_start_pin = lookup_idle & !lookup_pending & container_allocate & (allocate_index == lookup_index) & !header_credit & !header_length_bad
                            & !cut_slot_valid;
  assign lookup_response = (lookup_state == LOOKUP_RESPONSE) & lk_rsp_valid_in_q;
  assign lookup_route_ok = lk_rsp_enabled_in_q & (lk_rsp_word_in_q[3:2] == LINK_ID) & (lk_rsp_word_in_q[8:5] == container_epoch[lookup_index]);
  assign lookup_class_ok = lk_rsp_word_in_q[1:0] == container_class[lookup_index];
  assign lookup_want_slot = lookup_route_ok & lookup_class_ok & lk_rsp_occ_ok_in_q & !lookup_dead & !lookup_dropped;
  assign lookup_slot_taken = (lookup_state == LOOKUP_ALLOCATE) & alloc_gnt;
  assign lookup_finish = lookup_skip | (lookup_response & !lookup_want_slot) | (lookup_state == LOOKUP_ALLOCATE);

  // Drop the answer of a lookup whose container was cut, in the cut's cycle and later through lookup_cancel
  assign lookup_dropped = lookup_cancel | (container_reuse & (lookup_index == receive_index));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_state <= LOOKUP_IDLE;
      lookup_index <= 1'b0;
      lk_req_q <= 1'b0;
      lk_tunnel_q <= '0;
      alloc_req <= 1'b0;
      lookup_cancel <= 1'b0;
    end else begin
      case (lookup_state)
        LOOKUP_IDLE: begin
          if (lookup_start_record) begin
            lk_req_q <= 1'b1;
            lk_tunnel_q <= container_tunnel[lookup_index];
            lookup_state <= LOOKUP_REQUEST;
          end else if (lookup_start_pin) begin
            lk_req_q <= 1'b1;
            lk_tunnel_q <= header_tunnel;
            lookup_state <= LOOKUP_REQUEST;
          end
        end
        LOOKUP_REQUEST: begin
          lk_req_q <= 1'b0;
          lookup_state <= LOOKUP_RESPONSE;
        end
        LOOKUP_RESPONSE: begin
          if (lk_rsp_valid_in_q & lookup_want_slot) begin
            alloc_req <= 1'b1;
            lookup_state <= LOOKUP_ALLOCATE;
          end else if (lk_rsp_valid_in_q) begin
            lookup_state <= LOOKUP_IDLE;
          end
        end
        default: begin
          alloc_req <= 1'b0;
          lookup_state <= LOOKUP_IDLE;
        end
      endcase
      // A cut container's record holds the container that cut it, which is looked up next unless the
      // other record's container still waits for its lookup. A cancelled lookup moves no index.
      if (container_reuse & !((lookup_index != receive_index) & lookup_pending & !lookup_finish)) begin
        lookup_index <= receive_index;
      end else if (lookup_finish & !lookup_cancel) begin
        lookup_index <= ~lookup_index;
      end
      lookup_cancel <= (lookup_cancel | (container_reuse & (lookup_index == receive_index) & (!lookup_idle | lookup_start_record)))
                       & !lookup_finish;
    end
  end

  // Send one request pulse. The tunnel stays until the next request, and the engine reads it while the request waits.
  assign lk_req = lk_req_q;
  assign lk_tunnel = lk_tunnel_q;

  // Count the slot at the context engine
  logic                occ_inc_q;
  logic [TUNNEL_W-1:0] occ_tunnel_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occ_inc_q <= 1'b0;
      occ_tunnel_q <= '0;
    end else begin
      occ_inc_q <= lookup_slot_taken;
      occ_tunnel_q <= container_tunnel[lookup_index];
    end
  end

  assign occ_inc = occ_inc_q;
  assign occ_tunnel = occ_tunnel_q;

  // Pack payload words into slot words
  logic [31:0] low_word;
  logic        low_clock;
  logic [63:0] pack_data;
  logic [2:0]  pack_slot_word;

  tas_clock_gate u_low_gate (
    .clk     (clk),
    .en      (word_next & !word_position[0] & receive_active),
    .test_en (scan_en),
    .gclk    (low_clock)
  );

  always_ff @(posedge low_clock) begin
    low_word <= pin_data;
  end

  // Write zero in the upper half of slot word 6 because word 15 has no place in the slot
  assign pack_data[31:0] = last_payload_word ? pin_data : low_word;
  assign pack_data[63:32] = last_payload_word ? 32'h0 : pin_data;
  assign pack_slot_word = word_position[3:1] - 3'd1;

  // Stage slot words until their slot is known and their bank is granted
  logic [63:0]            stage_data [STAGE_DEPTH];
  logic                   stage_tag [STAGE_DEPTH];
  logic [2:0]             stage_slot_word [STAGE_DEPTH];
  logic [STAGE_DEPTH-1:0] stage_dead;
  logic [STAGE_DEPTH-1:0] stage_clock;
  logic [2:0]             stage_write_pointer;
  logic [2:0]             stage_read_pointer;
  logic [3:0]             stage_count;
  logic                   stage_empty;
  logic                   stage_full;

  assign stage_empty = stage_count == 4'd0;
  assign stage_full = stage_count == 4'(STAGE_DEPTH);

  // Route the incoming slot word
  logic receive_dead;
  logic receive_no_slot;
  logic incoming;
  logic incoming_bypass;
  logic incoming_push;
  logic incoming_overrun;
  logic write_load_ok;
  logic spare_valid;

  assign receive_dead = container_bad[receive_index] | container_overrun[receive_index];
  assign receive_no_slot = container_looked_up[receive_index] & !container_slot_valid[receive_index] & !container_credit[receive_index];
  assign incoming = stage_word & receive_active & !receive_dead & !receive_no_slot;
  assign write_load_ok = !spare_valid;
  assign incoming_bypass = incoming & stage_empty & container_slot_valid[receive_index] & write_load_ok;
  assign incoming_push = incoming & !incoming_bypass & !stage_full;

  // Drop the arriving container if the staging is full. It ends like a damaged container but is counted as a drop.
  assign incoming_overrun = incoming & !incoming_bypass & stage_full;

  // Load the free entry at the write pointer even when the word bypasses, which keeps the write grant out of the gate enables
  for (genvar i = 0; i < STAGE_DEPTH; i++) begin : gen_stage
    logic        load;
    logic [63:0] data;
    logic        tag;
    logic [2:0]  slot_word;

    assign load = incoming & !stage_full & (stage_write_pointer == i);

    tas_clock_gate u_stage_gate (
      .clk     (clk),
      .en      (load),
      .test_en (scan_en),
      .gclk    (stage_clock[i])
    );

    always_ff @(posedge stage_clock[i]) begin
      data <= pack_data;
      tag <= receive_index;
      slot_word <= pack_slot_word;
    end

    // Mark the words of a container that is cut, whose record the next container takes. A word is never
    // loaded in the cycle of a cut, which has a sof at the pins.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_dead[i] <= 1'b0;
      end else if (load) begin
        stage_dead[i] <= 1'b0;
      end else if (container_reuse & (tag == receive_index)) begin
        stage_dead[i] <= 1'b1;
      end
    end

    assign stage_data[i] = data;
    assign stage_tag[i] = tag;
    assign stage_slot_word[i] = slot_word;
  end

  // Serve the staging head
  logic [63:0] head_data;
  logic        head_tag;
  logic [2:0]  head_slot_word;
  logic        head_marked;
  logic        head_present;
  logic        head_dead;
  logic        head_discard;
  logic        head_write;
  logic        record_pop;
  logic        stage_pop;

  assign head_data = stage_data[stage_read_pointer];
  assign head_present = !stage_empty;
  assign head_dead = head_marked | container_bad[head_tag] | container_overrun[head_tag];
  assign head_discard = head_present & (head_dead | (!container_credit[head_tag] & container_looked_up[head_tag] & !container_slot_valid[head_tag]));
  assign head_write = head_present & !head_dead & container_slot_valid[head_tag] & write_load_ok;
  assign stage_pop = head_discard | head_write | record_pop;

  // Keep the head's tag and slot word in flops to take the read mux out of the control paths.
  // Both candidates come from flops, so the write grant only picks one of them.
  logic [2:0] stage_read_after;
  logic       same_written;
  logic       after_written;
  logic       after_tag;
  logic [2:0] after_slot_word;
  logic       after_marked;

  assign stage_read_after = stage_read_pointer + 3'd1;
  assign same_written = incoming & !stage_full & (stage_write_pointer == stage_read_pointer);
  assign after_written = incoming & !stage_full & (stage_write_pointer == stage_read_after);
  assign after_tag = after_written ? receive_index : stage_tag[stage_read_after];
  assign after_slot_word = after_written ? pack_slot_word : stage_slot_word[stage_read_after];
  assign after_marked = !after_written & (stage_dead[stage_read_after] | (container_reuse & (stage_tag[stage_read_after] == receive_index)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_write_pointer <= 3'd0;
      stage_read_pointer <= 3'd0;
      stage_count <= 4'd0;
      head_tag <= 1'b0;
      head_slot_word <= 3'd0;
      head_marked <= 1'b0;
    end else begin
      if (incoming_push) begin
        stage_write_pointer <= stage_write_pointer + 3'd1;
      end
      if (stage_pop) begin
        stage_read_pointer <= stage_read_after;
        head_tag <= after_tag;
        head_slot_word <= after_slot_word;
        head_marked <= after_marked;
      end else if (same_written) begin
        head_tag <= receive_index;
        head_slot_word <= pack_slot_word;
        head_marked <= 1'b0;
      end else if (container_reuse & (head_tag == receive_index)) begin
        head_marked <= 1'b1;
      end
      stage_count <= stage_count + {3'd0, incoming_push} - {3'd0, stage_pop};
    end
  end

  // Drive the buffer write through two entries. A word waits in the spare entry while the
  // output entry waits for its grant, so the staging and the container flags never see wr_gnt.
  logic              write_load;
  logic              write_advance;
  logic              write_tag;
  logic              write_source_tag;
  logic [1:0]        write_source_bank;
  logic [8:0]        write_source_addr;
  logic [63:0]       write_source_data;
  logic              spare_tag;
  logic              spare_dead;
  logic              write_dead;
  logic              source_dead;
  logic [1:0]        spare_bank;
  logic [8:0]        spare_addr;
  logic [63:0]       write_data [2];
  logic              write_head;
  logic              write_tail;

  assign write_load = head_write | incoming_bypass;
  assign write_advance = !wr_req | wr_gnt;

  // Form the address of both sources before the choice, which comes late from the container flags
  assign write_source_tag = head_write ? head_tag : receive_index;
  assign write_source_bank = head_write ? container_slot[head_tag][1:0] + head_slot_word[1:0] : container_slot[receive_index][1:0] + pack_slot_word[1:0];
  assign write_source_addr = head_write ? {container_slot[head_tag], head_slot_word[2]} : {container_slot[receive_index], pack_slot_word[2]};
  assign write_source_data = head_write ? head_data : pack_data;

  // Mark the words of a cut container in both entries, so that its slot is released only after they are written
  assign source_dead = container_reuse & (write_source_tag == receive_index);

  // Fill the spare entry's address in every cycle while it is free, since it only becomes valid with a load
  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare_tag <= write_source_tag;
      spare_bank <= write_source_bank;
      spare_addr <= write_source_addr;
    end
  end

  // Move the output entry when it is free or granted. Its bank and address are read only with wr_req, so they load on every move.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      spare_dead <= 1'b0;
      wr_req <= 1'b0;
      wr_bank <= 2'd0;
      wr_addr <= 9'd0;
      write_tag <= 1'b0;
      write_dead <= 1'b0;
    end else begin
      spare_valid <= (spare_valid | write_load) & !write_advance;
      if (!spare_valid) begin
        spare_dead <= source_dead;
      end else if (container_reuse & (spare_tag == receive_index)) begin
        spare_dead <= 1'b1;
      end
      if (write_advance) begin
        wr_req <= spare_valid | write_load;
        wr_bank <= spare_valid ? spare_bank : write_source_bank;
        wr_addr <= spare_valid ? spare_addr : write_source_addr;
        write_tag <= spare_valid ? spare_tag : write_source_tag;
        write_dead <= spare_valid ? (spare_dead | (container_reuse & (spare_tag == receive_index))) : source_dead;
      end else if (container_reuse & (write_tag == receive_index)) begin
        write_dead <= 1'b1;
      end
    end
  end

  // Keep the data of both entries in a pair of registers read through a head pointer, so that the
  // write grant moves the pointer rather than 64 data bits. The entry at the tail is free while the spare entry is.
  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      write_data[write_tail] <= write_source_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_head <= 1'b0;
      write_tail <= 1'b0;
    end else begin
      if (wr_req & wr_gnt) begin
        write_head <= !write_head;
      end
      if (write_load) begin
        write_tail <= !write_tail;
      end
    end
  end

  assign wr_data = write_data[write_head];

  // Count the words of each container not yet written
  for (genvar i = 0; i < 2; i++) begin : gen_words
    logic word_in;
    logic word_granted;
    logic word_popped;
    logic [3:0] words_kept;

    assign word_in = (incoming_push | incoming_bypass) & (receive_index == i);
    assign word_granted = wr_req & wr_gnt & (write_tag == i);
    assign word_popped = (head_discard | record_pop) & (head_tag == i);
    assign words_kept = container_words[i] + {3'd0, word_in} - {3'd0, word_popped};

    // Apply the write grant last, since it comes from the buffer's arbitration over all ports
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        container_words[i] <= 4'd0;
      end else begin
        container_words[i] <= word_granted ? words_kept - 4'd1 : words_kept;
      end
    end
  end

  // Decide the outcome
  logic decide_index;
  logic decide_busy;
  logic decide_late_ready;
  logic prepared_index;
  logic decide_dead;
  logic decide_good_credit;
  logic decide_ready;
  logic decide_fin;
  logic decide_abort;
  logic decide_retire;
  logic decide_video;
  logic decide_first;
  logic decide_last;
  logic [SLOT_W-1:0]  decide_slot;
  logic [1:0]         decide_adapter;
  logic [SLOT_W-1:0]  decide_count;
  logic               decide_reserve_reached;

  logic [2:0] command_count;
  logic       release_held;
  logic [3:0] stat_count;
  logic       command_room;
  logic       stat_room;
  logic       cut_release;
  logic       record_room;
  logic       timeout_room;

  logic        rec_valid_q;
  logic [31:0] rec_data_q;
  logic       record_stage1;
  logic       record_stage2;
  logic       record_stage3;
  logic       record_stage4;
  logic [TUNNEL_W-1:0] record_stage1_tunnel;
  logic [TUNNEL_W-1:0] record_stage2_tunnel;
  logic [TUNNEL_W-1:0] record_stage3_tunnel;
  logic [2:0] records_in_flight;
  logic [2:0] records_unanswered;
  logic       records_busy;

  assign command_room = command_count < 3'd3;
  assign stat_room = stat_count < 4'd5;

  // Load a record only if an abort from it still finds room after aborts from the records in flight.
  // The command queue holds seven and the statistics queue eight, so records pass one a cycle until
  // more than one command or two events wait. Five records in six cycles would leave the write
  // staging no spare entry behind a credit container.
  assign records_in_flight = 3'(rec_valid_q) + 3'(record_stage1) + 3'(record_stage2) + 3'(record_stage3) + 3'(record_stage4);
  assign records_busy = rec_valid_q | record_stage1 | record_stage2 | record_stage3 | record_stage4;
  assign record_room = ({1'b0, command_count} + 4'(records_in_flight) < 4'd7) & (stat_count + 4'(records_in_flight) < 4'd8);

  assign decide_busy = container_busy[decide_index] & container_done[decide_index] & container_looked_up[decide_index];
  assign decide_good_credit = container_credit[decide_index] & !container_bad[decide_index] & !container_overrun[decide_index];
  assign decide_ready = decide_late_ready & command_room & stat_room & !release_held & !cut_release;
  assign decide_video = container_class[decide_index] == CLASS_VIDEO;
  assign decide_first = container_first[decide_index];
  assign decide_last = container_last[decide_index];
  assign decide_slot = container_slot[decide_index];
  assign decide_adapter = decide_video ? {1'b0, container_video_port[decide_index]} : (container_class[decide_index] == CLASS_ETH ? ADP_ETH : ADP_CBUS);

  // Pass the credit records, one a cycle
  logic        credit_active;
  logic        record_load;
  logic        record_half;
  logic        record_last;
  logic        pulse_credit;
  logic [31:0] record_word;

  // Never pause the records for a timeout. The staging drains at five records in six cycles while a data
  // container right behind fills it, so a record that waits makes that container overrun.
  assign credit_active = decide_busy & decide_good_credit;
  assign record_load = credit_active & head_present & (head_tag == decide_index) & !head_marked & record_room;
  assign record_word = record_half ? head_data[63:32] : head_data[31:0];
  assign record_last = head_slot_word == 3'd6;
  assign record_pop = record_load & (record_half | record_last);

  // Take a timeout only if its abort and the aborts of every record in flight, and of one passed in the
  // same cycle, all find room. The record answered in the timeout's own cycle does not abort, so it is not counted.
  assign records_unanswered = 3'(rec_valid_q) + 3'(record_stage1) + 3'(record_stage2) + 3'(record_stage3);
  assign timeout_room = ({1'b0, command_count} + 4'(records_unanswered) + 4'(record_load) < 4'd7)
                        & (stat_count + 4'(records_unanswered) + 4'(record_load) < 4'd8);

  // Load the record word every cycle, since the engine reads it only with rec_valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_half <= 1'b0;
      rec_valid_q <= 1'b0;
    end else begin
      if (record_load) begin
        record_half <= !record_pop;
      end
      rec_valid_q <= record_load & record_word[31];
    end
  end

  always_ff @(posedge clk) begin
    rec_data_q <= record_word;
  end

  assign rec_valid = rec_valid_q;
  assign rec_data = rec_data_q;

  // Follow each record until the context engine's answer is captured, four cycles after rec_valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_stage1 <= 1'b0;
      record_stage2 <= 1'b0;
      record_stage3 <= 1'b0;
      record_stage4 <= 1'b0;
      record_stage1_tunnel <= '0;
      record_stage2_tunnel <= '0;
      record_stage3_tunnel <= '0;
    end else begin
      record_stage1 <= rec_valid_q;
      record_stage2 <= record_stage1;
      record_stage3 <= record_stage2;
      record_stage4 <= record_stage3;
      record_stage1_tunnel <= rec_data_q[30:25];
      record_stage2_tunnel <= record_stage1_tunnel;
      record_stage3_tunnel <= record_stage2_tunnel;
    end
  end

  // Keep the open entries
  typedef struct packed {
    logic [TUNNEL_W-1:0] tunnel;
    logic [1:0]          adapter;
    logic [SLOT_W-1:0]   count;
    logic [SLOT_W-1:0]   first_slot;
    logic [SLOT_W-1:0]   last_slot;
    logic                full;
    logic [CNT_W-1:0]    expected;
  } entry_t;

  logic [OPEN_ENTRIES-1:0] entry_valid;
  entry_t [OPEN_ENTRIES-1:0] entry_fields;
  logic [15:0]             entry_timer [OPEN_ENTRIES];
  logic [OPEN_ENTRIES-1:0] entry_expired;
  logic [OPEN_ENTRIES-1:0] entry_timed_out;
  logic [OPEN_ENTRIES-1:0] entry_disabled;
  logic                    decide_disabled;
  logic                    dis_in_valid_q;
  logic                    dis_in_half_q;
  logic [31:0]             dis_in_mask_q;
  logic [OPEN_ENTRIES-1:0] timeout_select;
  logic [OPEN_ENTRIES-1:0] timeout_next;
  logic [OPEN_ENTRIES-1:0] entry_touched;
  logic                    timeout_pending;
  logic [OPEN_ENTRIES-1:0] entry_write;
  logic [OPEN_ENTRIES-1:0] entry_free;
  logic [OPEN_ENTRIES-1:0] entry_refresh;
  logic [OPEN_ENTRIES-1:0] entry_expected_load;

  // Tell whether the captured enable write leaves a tunnel disabled
  function automatic logic cleared_by_write(input logic [TUNNEL_W-1:0] tunnel);
    return dis_in_valid_q & (tunnel[5] == dis_in_half_q) & dis_in_mask_q[tunnel[4:0]];
  endfunction

  // Compare the timer in a tree of halves, since a ripple compare sets the depth of the timeout pick
  function automatic logic timer_reached(input logic [15:0] timer, input logic [15:0] limit);
    logic [15:0] greater;
    logic [15:0] equal;
    greater = timer & ~limit;
    equal = ~(timer ^ limit);
    for (int width = 1; width < 16; width = width * 2) begin
      for (int i = 0; i < 16; i = i + 2 * width) begin
        greater[i] = greater[i + width] | (equal[i + width] & greater[i]);
        equal[i] = equal[i + width] & equal[i];
      end
    end
    return greater[0] | equal[0];
  endfunction

  // Read the fields of the selected entry
  function automatic entry_t read_entry(input logic [OPEN_ENTRIES-1:0] select, input entry_t [OPEN_ENTRIES-1:0] fields);
    entry_t result;
    result = '0;
    for (int e = 0; e < OPEN_ENTRIES; e++) begin
      if (select[e]) begin
        result = result | fields[e];
      end
    end
    return result;
  endfunction

  // Build the abort command of an open packet
  function automatic command_t abort_command(input entry_t entry);
    command_t command;
    command = '0;
    command.op = entry.adapter[1] ? CMD_ABORT_CHAIN : CMD_ABORT_VIDEO;
    command.tunnel = entry.tunnel;
    command.adapter = entry.adapter;
    command.slot = entry.last_slot;
    command.head_slot = entry.first_slot;
    return command;
  endfunction

  // An aborted video packet must be closed at its port even when no slot is queued
  function automatic logic abort_needs_command(input entry_t entry);
    return !entry.adapter[1] | (entry.count != '0);
  endfunction

  // Prepare the next entry action a cycle ahead, from registers alone. It is for the next
  // record if one follows, else for the container at decide_index.
  logic [OPEN_ENTRIES-1:0] container_match [2];
  logic [OPEN_ENTRIES-1:0] container_gap [2];
  logic [OPEN_ENTRIES-1:0] record_key_match;
  logic [OPEN_ENTRIES-1:0] prepare_match;
  logic [SLOT_W-1:0]       entry_next_count [OPEN_ENTRIES];
  logic [OPEN_ENTRIES-1:0] entry_next_full;
  logic [SLOT_W-1:0]       selected_next_count;
  logic                    prepare_match_any;
  logic                    prepare_gap;
  logic                    prepare_fin;
  logic                    prepare_drop;
  logic                    prepare_disabled;
  logic                    prepare_abort;
  logic                    prepare_free_any;
  logic [OPEN_ENTRIES-1:0] prepare_free_first;
  entry_t                  selected;
  entry_t                  prepare_new_entry;

  // Match both container records and the next record in parallel, so that the choice of key comes after the compare
  always_comb begin
    for (int e = 0; e < OPEN_ENTRIES; e++) begin
      for (int i = 0; i < 2; i++) begin
        container_match[i][e] = entry_valid[e] & (entry_fields[e].tunnel == container_tunnel[i]);
        container_gap[i][e] = entry_fields[e].expected != container_sequence[i];
      end
      record_key_match[e] = entry_valid[e] & (entry_fields[e].tunnel == record_stage3_tunnel);
    end
  end

  assign prepare_match = record_stage3 ? record_key_match : container_match[decide_index];

  // Count a continuing fragment into each entry, also in parallel with the match
  always_comb begin
    selected_next_count = '0;
    for (int e = 0; e < OPEN_ENTRIES; e++) begin
      entry_next_count[e] = entry_fields[e].count + 1'b1;
      entry_next_full[e] = {1'b0, entry_next_count[e]} >= container_reserve_limit[decide_index];
      if (prepare_match[e]) begin
        selected_next_count = selected_next_count | entry_next_count[e];
      end
    end
  end
  assign prepare_match_any = |prepare_match;
  assign prepare_gap = |(prepare_match & container_gap[decide_index]);
  assign prepare_free_any = !(&entry_valid);
  assign prepare_free_first = ~entry_valid & (entry_valid + 1'b1);
  assign selected = read_entry(prepare_match, entry_fields);

  assign decide_count = decide_first ? SLOT_W'(1) : selected_next_count;
  assign decide_reserve_reached = container_reserve_small[decide_index] | (!decide_first & selected.full);

  // The damage flags are applied in the action cycle, since the CRC word can end the container then.
  // A first fragment aborts the open packet even when it is dropped afterwards, or the packet would go on past its lost start.
  // A later fragment dropped with credit aborts it too, as a sequence gap would, or the packet would go on without it.
  // So does a last fragment of a tunnel cleared after its lookup, which must not complete the packet.
  assign prepare_fin = container_route_ok[decide_index] & !container_fin_done[decide_index];
  assign prepare_drop = !container_class_ok[decide_index] | !container_slot_valid[decide_index];
  assign prepare_disabled = container_disabled[decide_index] | container_cleared[decide_index];
  assign prepare_abort = prepare_fin & prepare_match_any & (prepare_gap | decide_first | prepare_drop | (decide_last & prepare_disabled));

  assign prepare_new_entry.tunnel = container_tunnel[decide_index];
  assign prepare_new_entry.adapter = decide_adapter;
  assign prepare_new_entry.count = decide_count;
  assign prepare_new_entry.first_slot = decide_first ? decide_slot : selected.first_slot;
  assign prepare_new_entry.last_slot = decide_slot;
  assign prepare_new_entry.full = decide_first ? (container_reserve_limit[decide_index] <= LIMIT_W'(1)) : |(prepare_match & entry_next_full);
  assign prepare_new_entry.expected = container_sequence[decide_index] + CNT_W'(1);

  // Collect the action for the next cycle
  typedef struct packed {
    logic [OPEN_ENTRIES-1:0] match;
    logic                    fin;
    logic                    abort_packet;
    logic                    disabled;
    command_t                command;
    logic                    command_push;
    logic                    stat_push;
    logic [TUNNEL_W-1:0]     stat_tunnel;
    logic [1:0]              stat_kind;
    logic                    release_load;
    logic                    release_slot_valid;
    logic                    release_credit;
    logic                    pulse_drop;
    logic                    pulse_abort;
    logic [OPEN_ENTRIES-1:0] entry_free;
    logic [OPEN_ENTRIES-1:0] entry_write;
    logic [OPEN_ENTRIES-1:0] entry_refresh;
    logic [OPEN_ENTRIES-1:0] expected_load;
    entry_t                  new_entry;
  } action_t;

  action_t prepare_action;

  always_comb begin
    prepare_action = '0;
    prepare_action.match = prepare_match;
    prepare_action.fin = prepare_fin;
    prepare_action.abort_packet = prepare_abort;
    prepare_action.disabled = prepare_disabled;
    prepare_action.new_entry = prepare_new_entry;
    prepare_action.command.tunnel = container_tunnel[decide_index];
    prepare_action.command.slot = decide_slot;
    prepare_action.command.length = container_length[decide_index];
    prepare_action.command.first = decide_first;
    prepare_action.command.last = decide_last;
    prepare_action.command.adapter = decide_adapter;
    prepare_action.stat_tunnel = container_tunnel[decide_index];

    if (record_stage3 | prepare_abort) begin
      // Abort the matching packet
      prepare_action.command = abort_command(selected);
      prepare_action.command_push = abort_needs_command(selected);
      prepare_action.stat_push = 1'b1;
      prepare_action.stat_tunnel = selected.tunnel;
      prepare_action.stat_kind = 2'd2;
      prepare_action.pulse_abort = 1'b1;
      prepare_action.entry_free = prepare_match;
    end else if (!container_route_ok[decide_index]) begin
      prepare_action.pulse_drop = 1'b1;
    end else if (prepare_drop | (decide_first ? (!decide_last & !prepare_free_any) : !prepare_match_any)) begin
      // Drop with credit, unless the tunnel was cleared after the lookup
      prepare_action.pulse_drop = 1'b1;
      prepare_action.stat_push = 1'b1;
      prepare_action.stat_kind = 2'd1;
      prepare_action.release_load = 1'b1;
      prepare_action.release_slot_valid = container_slot_valid[decide_index];
    end else if (decide_video) begin
      // Append a video container
      prepare_action.command_push = 1'b1;
      prepare_action.command.op = CMD_APPEND;
      prepare_action.command.head_slot = decide_slot;
      prepare_action.stat_push = 1'b1;
      if (decide_first & !decide_last) begin
        prepare_action.entry_write = prepare_free_first;
        prepare_action.entry_refresh = prepare_free_first;
      end
      if (!decide_first & decide_last) begin
        prepare_action.entry_free = prepare_match;
      end
      if (!decide_first & !decide_last) begin
        prepare_action.entry_refresh = prepare_match;
      end
    end else if (decide_last) begin
      // Append the whole chain
      prepare_action.command_push = 1'b1;
      prepare_action.command.op = CMD_APPEND;
      prepare_action.command.head_slot = decide_first ? decide_slot : selected.first_slot;
      prepare_action.command.prev_valid = !decide_first;
      prepare_action.command.prev_slot = selected.last_slot;
      prepare_action.stat_push = 1'b1;
      if (!decide_first) begin
        prepare_action.entry_free = prepare_match;
      end
    end else if (decide_reserve_reached) begin
      // Abort a packet that cannot fit its reserve
      prepare_action.command_push = !decide_first;
      prepare_action.command = abort_command(selected);
      prepare_action.command.op = CMD_ABORT_CHAIN;
      prepare_action.command.tunnel = container_tunnel[decide_index];
      prepare_action.command.adapter = decide_adapter;
      prepare_action.stat_push = 1'b1;
      prepare_action.stat_kind = 2'd2;
      prepare_action.pulse_abort = 1'b1;
      prepare_action.release_load = 1'b1;
      prepare_action.release_slot_valid = 1'b1;
      prepare_action.release_credit = 1'b1;
      if (!decide_first) begin
        prepare_action.entry_free = prepare_match;
      end
    end else begin
      // Link the fragment into its chain
      prepare_action.command_push = 1'b1;
      prepare_action.command.op = CMD_LINK;
      prepare_action.command.head_slot = prepare_new_entry.first_slot;
      prepare_action.command.prev_valid = !decide_first;
      prepare_action.command.prev_slot = selected.last_slot;
      prepare_action.stat_push = 1'b1;
      prepare_action.entry_write = decide_first ? prepare_free_first : prepare_match;
      prepare_action.entry_refresh = decide_first ? prepare_free_first : prepare_match;
    end

    // Mark the video commands of a container's decision, which go ahead of other links' aborts
    prepare_action.command.urgent = !record_stage3 & !prepare_action.command.adapter[1];

    // Load the expected number of a new entry, and of the matching entry after a good container
    prepare_action.expected_load = prepare_action.entry_write | (prepare_match & {OPEN_ENTRIES{prepare_fin & !prepare_abort}});
  end

  // Register the prepared action. It is fresh when no change of decide_index and no action that moved its
  // inputs came in its cycle, and the container at decide_index had finished its lookup. A timeout of
  // another entry leaves it fresh, since the decision then has the outcome it would have had ahead of the timeout.
  logic                    prepared_fresh;
  action_t                 prepared_action;
  command_t                prepared_timeout_command;
  logic                    prepared_timeout_push;
  logic                    action_record;
  logic                    action_timeout;
  logic                    timeout_hold;
  logic                    action_decide;
  logic                    timeout_moves_decision;

  assign timeout_moves_decision = action_timeout & |(timeout_select & prepare_match);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepared_fresh <= 1'b0;
    end else begin
      prepared_fresh <= container_looked_up[decide_index] & !record_stage3 & !action_record & !timeout_moves_decision & !action_decide & !pulse_credit;
    end
  end

  always_ff @(posedge clk) begin
    prepared_index <= decide_index;
    prepared_action <= prepare_action;
  end

  // Allow one entry action a cycle
  logic                    decide_go;
  logic [OPEN_ENTRIES-1:0] record_match;
  logic                    record_abort;
  logic                    prepared_act;

  // Let a ready decision go ahead of a timeout, which keeps the latency bound when another entry times out.
  // A decision that frees or refreshes the picked entry cancels the pick through entry_touched. A container
  // of a cleared tunnel still waits, so that the abort of its packet comes first.
  // Hold a timeout while the last four words of a data container are due, up to its CRC word. A video abort taken
  // then leaves a token whose pop fills the scheduler's pop register in the cycle of the container's start pop,
  // or takes the command credit that the container's own abort and append need, and the container would wait.
  // Credit containers and a link idle for three cycles release the hold, because a link that stops inside a
  // container, or credit containers back to back, would otherwise hold a timeout for good.
  // A timeout is taken while records are in flight, in any cycle whose record answer aborts nothing, because
  // the answer and the timeout would both push a command.
  assign timeout_hold = in_container & !credit_arriving & (word_index >= 4'd11) & (idle_run != 2'd3);
  assign action_record = record_stage4;
  assign action_decide = !records_busy & decide_ready & prepared_fresh & !(timeout_pending & container_disabled[prepared_index]);
  assign action_timeout = timeout_pending & command_room & stat_room & timeout_room & !timeout_hold & !action_decide & !record_abort;

  // A record sees the entries that the record or timeout before it may have freed
  assign record_match = prepared_action.match & entry_valid;
  assign record_abort = action_record & rec_abort_in_q & (|record_match);

  // Read the flags that the CRC word and the write grants set in the cycle before through prepared_index.
  // It equals decide_index whenever the prepared action is fresh, and takes this part of its fan-out.
  assign decide_late_ready = container_busy[prepared_index] & container_done[prepared_index] & container_looked_up[prepared_index]
                             & !(container_credit[prepared_index] & !decide_dead) & (container_words[prepared_index] == 4'd0);
  assign decide_dead = container_bad[prepared_index] | container_overrun[prepared_index];
  assign decide_go = action_decide & !decide_dead;
  assign decide_fin = decide_go & prepared_action.fin;
  assign decide_abort = decide_go & prepared_action.abort_packet;
  assign decide_retire = action_decide & !decide_abort;
  assign prepared_act = record_abort | decide_go;

  // Pass the sequence check on to the context engine, which needs no answer. A container whose tunnel was
  // cleared after its lookup sends none, because a new epoch may be enabled before the check arrives.
  logic                fin_valid_q;
  logic [TUNNEL_W-1:0] fin_tunnel_q;
  logic [CNT_W-1:0]    fin_seq_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fin_valid_q <= 1'b0;
      fin_tunnel_q <= '0;
      fin_seq_q <= '0;
    end else begin
      fin_valid_q <= decide_fin & !decide_disabled;
      fin_tunnel_q <= container_tunnel[decide_index];
      fin_seq_q <= container_sequence[decide_index];
    end
  end

  assign fin_valid = fin_valid_q;
  assign fin_tunnel = fin_tunnel_q;
  assign fin_seq = fin_seq_q;

  // Apply the action
  command_t            command_new;
  logic                command_push;
  logic                stat_push;
  logic [TUNNEL_W-1:0] stat_new_tunnel;
  logic [1:0]          stat_new_kind;
  logic                release_load;
  logic                release_new_slot_valid;
  logic                release_new_credit;
  logic                pulse_crc_error;
  logic                pulse_drop;
  logic                pulse_abort;

  assign command_new = action_timeout ? prepared_timeout_command : prepared_action.command;
  assign command_push = action_timeout ? prepared_timeout_push : (prepared_act & prepared_action.command_push);
  assign stat_push = action_timeout | (prepared_act & prepared_action.stat_push);
  assign stat_new_tunnel = action_timeout ? prepared_timeout_command.tunnel : prepared_action.stat_tunnel;
  assign stat_new_kind = action_timeout ? 2'd2 : prepared_action.stat_kind;
  assign pulse_abort = action_timeout | (prepared_act & prepared_action.pulse_abort);

  // Drop a damaged container without credit
  assign pulse_crc_error = action_decide & container_bad[prepared_index];
  assign pulse_drop = (action_decide & decide_dead & !container_bad[prepared_index]) | (decide_go & prepared_action.pulse_drop);
  assign release_load = (action_decide & decide_dead & container_slot_valid[prepared_index]) | (decide_go & prepared_action.release_load);
  assign release_new_slot_valid = (action_decide & decide_dead) | (decide_go & prepared_action.release_slot_valid);
  assign release_new_credit = decide_go & prepared_action.release_load & (prepared_action.release_credit | !decide_disabled);

  assign entry_free = ({OPEN_ENTRIES{action_timeout}} & timeout_select) | ({OPEN_ENTRIES{record_abort}} & record_match) | ({OPEN_ENTRIES{decide_go}} & prepared_action.entry_free);
  assign entry_write = {OPEN_ENTRIES{decide_go}} & prepared_action.entry_write;
  assign entry_refresh = {OPEN_ENTRIES{decide_go}} & prepared_action.entry_refresh;
  assign entry_expected_load = {OPEN_ENTRIES{decide_go}} & prepared_action.expected_load;

  // Retire a credit container with its last record
  assign pulse_credit = record_load & record_last;

  // Store the entries. They load on the decision of the same cycle, so they take a data enable rather than a clock gate.
  for (genvar e = 0; e < OPEN_ENTRIES; e++) begin : gen_entry
    logic [TUNNEL_W-1:0] tunnel;
    logic [1:0]          adapter;
    logic [SLOT_W-1:0]   count;
    logic [SLOT_W-1:0]   first_slot;
    logic [SLOT_W-1:0]   last_slot;
    logic                full;

    always_ff @(posedge clk) begin
      if (entry_write[e]) begin
        tunnel <= prepared_action.new_entry.tunnel;
        adapter <= prepared_action.new_entry.adapter;
        count <= prepared_action.new_entry.count;
        first_slot <= prepared_action.new_entry.first_slot;
        last_slot <= prepared_action.new_entry.last_slot;
        full <= prepared_action.new_entry.full;
      end
    end

    // Expect the next sequence number after each good container of the open packet.
    // The port checks the sequence of an open packet itself, since the context engine's
    // count for the tunnel only moves with this port's own containers while the entry is open.
    logic [CNT_W-1:0] expected;

    always_ff @(posedge clk) begin
      if (entry_expected_load[e]) begin
        expected <= prepared_action.new_entry.expected;
      end
    end

    assign entry_fields[e].tunnel = tunnel;
    assign entry_fields[e].adapter = adapter;
    assign entry_fields[e].count = count;
    assign entry_fields[e].first_slot = first_slot;
    assign entry_fields[e].last_slot = last_slot;
    assign entry_fields[e].full = full;
    assign entry_fields[e].expected = expected;

    // Count idle cycles while the far end holds credit
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_timer[e] <= 16'd0;
      end else if (entry_refresh[e]) begin
        entry_timer[e] <= 16'd0;
      end else if (entry_valid[e] & holds_credit_in_q[tunnel] & (entry_timer[e] != 16'hFFFF)) begin
        entry_timer[e] <= entry_timer[e] + 16'd1;
      end
    end

    // Register the timer compare, and clear it with a refresh so that a restarted timer never reads as expired
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_expired[e] <= 1'b0;
      end else begin
        entry_expired[e] <= (cfg_idle_timeout != 16'd0) & timer_reached(entry_timer[e], cfg_idle_timeout) & !entry_refresh[e];
      end
    end

    // Abort the entry like a timed-out one once its tunnel is disabled. A packet opened by a container
    // whose tunnel was cleared after its lookup starts marked, and a continuing fragment keeps the mark.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_disabled[e] <= 1'b0;
      end else begin
        entry_disabled[e] <= (entry_disabled[e] | (entry_valid[e] & cleared_by_write(tunnel))
                              | (entry_write[e] & (decide_disabled | container_cleared[prepared_index]))) & !entry_free[e];
      end
    end

    assign entry_timed_out[e] = entry_valid[e] & (entry_disabled[e] | entry_expired[e]);
  end

  // Capture the enable writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dis_in_valid_q <= 1'b0;
      dis_in_half_q <= 1'b0;
      dis_in_mask_q <= '0;
    end else begin
      dis_in_valid_q <= dis_valid;
      dis_in_half_q <= dis_half;
      dis_in_mask_q <= dis_mask;
    end
  end

  // Order a decision ahead of a clear that the port captures in the decision's own cycle. Its
  // sequence check and credit still go out, and a packet that it opens is marked by that clear.
  assign decide_disabled = prepared_action.disabled;

  // Pick a timed-out entry and build its abort a cycle ahead. The pick is dropped if an action changed the entry in between.
  // It is also held in the cycle after a container aborted its own tunnel's packet. That container is decided again in the
  // next cycle, and a timeout's command would take the last command credit ahead of its append.
  assign timeout_next = entry_timed_out & (~entry_timed_out + 1'b1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout_select <= '0;
      entry_touched <= '0;
    end else begin
      timeout_select <= timeout_next;
      entry_touched <= entry_free | entry_refresh | {OPEN_ENTRIES{decide_abort}};
    end
  end

  always_ff @(posedge clk) begin
    prepared_timeout_command <= abort_command(read_entry(timeout_next, entry_fields));
    prepared_timeout_push <= abort_needs_command(read_entry(timeout_next, entry_fields));
  end

  assign timeout_pending = |(timeout_select & ~entry_touched);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~entry_free) | entry_write;
    end
  end

  // Update the container records
  logic [1:0] header_clock;
  logic [1:0] slot_clock;

  for (genvar i = 0; i < 2; i++) begin : gen_container
    logic header_load;
    logic context_load;
    logic slot_load;

    assign header_load = container_allocate & (allocate_index == i);
    assign context_load = lookup_response & (lookup_index == i) & !lookup_cancel;
    assign slot_load = lookup_slot_taken & (lookup_index == i);

    tas_clock_gate u_header_gate (
      .clk     (clk),
      .en      (header_load),
      .test_en (scan_en),
      .gclk    (header_clock[i])
    );

    logic [TUNNEL_W-1:0] tunnel;
    logic [1:0]          class_field;
    logic                first;
    logic                last;
    logic [LEN_W-1:0]    length;
    logic [EPOCH_W-1:0]  epoch;
    logic [CNT_W-1:0]    sequence_number;
    logic                video_port;
    logic                reserve_small;
    logic [LIMIT_W-1:0]  reserve_limit;
    logic [SLOT_W-1:0]   slot;

    always_ff @(posedge header_clock[i] or negedge rst_n) begin
      if (!rst_n) begin
        tunnel <= '0;
        class_field <= '0;
        first <= 1'b0;
        last <= 1'b0;
        length <= '0;
        epoch <= '0;
        sequence_number <= '0;
      end else begin
        tunnel <= header_tunnel;
        class_field <= header_class;
        first <= pin_data[23];
        last <= pin_data[22];
        length <= pin_data[21:16];
        epoch <= pin_data[15:12];
        sequence_number <= pin_data[9:0];
      end
    end

    assign container_tunnel[i] = tunnel;
    assign container_class[i] = class_field;
    assign container_first[i] = first;
    assign container_last[i] = last;
    assign container_length[i] = length;
    assign container_epoch[i] = epoch;
    assign container_sequence[i] = sequence_number;
    assign container_video_port[i] = video_port;
    assign container_reserve_small[i] = reserve_small;
    assign container_reserve_limit[i] = reserve_limit;
    assign container_slot[i] = slot;
    assign container_cleared[i] = cleared_by_write(tunnel);

    // Load the context fields with a data enable, because the answer is known only in its own cycle
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        video_port <= 1'b0;
        reserve_small <= 1'b0;
        reserve_limit <= '0;
      end else if (context_load) begin
        video_port <= lk_rsp_word_in_q[4];
        reserve_small <= lk_rsp_word_in_q[17:9] <= 9'd1;
        reserve_limit <= lk_rsp_word_in_q[17:9] - 9'd1;
      end
    end

    tas_clock_gate u_slot_gate (
      .clk     (clk),
      .en      (slot_load),
      .test_en (scan_en),
      .gclk    (slot_clock[i])
    );

    always_ff @(posedge slot_clock[i] or negedge rst_n) begin
      if (!rst_n) begin
        slot <= '0;
      end else begin
        slot <= alloc_slot;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        container_busy[i] <= 1'b0;
        container_done[i] <= 1'b0;
        container_bad[i] <= 1'b0;
        container_overrun[i] <= 1'b0;
        container_credit[i] <= 1'b0;
        container_looked_up[i] <= 1'b0;
        container_route_ok[i] <= 1'b0;
        container_class_ok[i] <= 1'b0;
        container_slot_valid[i] <= 1'b0;
        container_fin_done[i] <= 1'b0;
        container_disabled[i] <= 1'b0;
      end else if (container_allocate & (allocate_index == i)) begin
        container_busy[i] <= 1'b1;
        container_done[i] <= 1'b0;
        container_bad[i] <= header_length_bad;
        container_overrun[i] <= 1'b0;
        container_credit[i] <= header_credit;
        container_looked_up[i] <= 1'b0;
        container_route_ok[i] <= 1'b0;
        container_class_ok[i] <= 1'b0;
        container_slot_valid[i] <= 1'b0;
        container_fin_done[i] <= 1'b0;
        container_disabled[i] <= 1'b0;
      end else begin
        // Keep an enable clear that may have come after the lookup answered
        if (container_busy[i] & container_cleared[i]) begin
          container_disabled[i] <= 1'b1;
        end

        // End the arriving container. A cut one has given its record to the next container.
        if (receive_active & (receive_index == i) & crc_word) begin
          container_done[i] <= 1'b1;
          container_bad[i] <= container_bad[i] | !crc_good;
        end
        if (incoming_overrun & (receive_index == i)) begin
          container_overrun[i] <= 1'b1;
        end

        // Record the lookup
        if (lookup_response & (lookup_index == i) & !lookup_cancel) begin
          container_route_ok[i] <= lookup_route_ok;
          container_class_ok[i] <= lookup_class_ok;
        end
        if (lookup_slot_taken & (lookup_index == i)) begin
          container_slot_valid[i] <= 1'b1;
        end
        if (lookup_finish & (lookup_index == i) & !lookup_cancel) begin
          container_looked_up[i] <= 1'b1;
        end

        // Retire after the outcome
        if (decide_abort & (decide_index == i)) begin
          container_fin_done[i] <= 1'b1;
        end
        if ((decide_retire | pulse_credit) & (decide_index == i)) begin
          container_busy[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_index <= 1'b0;
    end else if (decide_retire | pulse_credit) begin
      decide_index <= ~decide_index;
    end
  end

  // Queue commands behind the output register, which sends one on each credit of the slot manager's queue.
  // The six entries are local to the port and take no credit.
  localparam int CROSS_W = $clog2(CROSS_DEPTH + 1);

  command_t           cmd_out_q;
  logic               cmd_valid_q;
  logic               cmd_return_in_q;
  command_t           command_fifo [6];
  logic [2:0]         command_fifo_read;
  logic [2:0]         command_fifo_write;
  logic [2:0]         command_fifo_count;
  logic               command_held;
  logic [CROSS_W-1:0] command_credit;
  logic               command_credit_ok;
  logic               command_out_load;
  logic               command_send;
  logic               command_enqueue;
  logic               command_dequeue;

  assign command_count = {2'd0, command_held} + command_fifo_count;
  assign command_credit_ok = command_credit != '0;
  assign command_out_load = !command_held & ((command_fifo_count != 3'd0) | command_push);
  assign command_send = command_credit_ok & (command_held | command_out_load);
  assign command_dequeue = command_out_load & (command_fifo_count != 3'd0);
  assign command_enqueue = command_push & !(command_out_load & (command_fifo_count == 3'd0));

  // Write the free entry at the write pointer in every cycle, so that only the pointer waits for the push
  always_ff @(posedge clk) begin
    if (command_fifo_count != 3'd6) begin
      command_fifo[command_fifo_write] <= command_new;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_out_q <= '0;
    end else if (command_out_load) begin
      cmd_out_q <= (command_fifo_count != 3'd0) ? command_fifo[command_fifo_read] : command_new;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid_q <= 1'b0;
      cmd_return_in_q <= 1'b0;
      command_held <= 1'b0;
      command_credit <= CROSS_W'(CROSS_DEPTH);
      command_fifo_read <= 3'd0;
      command_fifo_write <= 3'd0;
      command_fifo_count <= 3'd0;
    end else begin
      cmd_valid_q <= command_send;
      cmd_return_in_q <= cmd_return;
      command_held <= (command_held | command_out_load) & !command_credit_ok;
      command_credit <= command_credit - CROSS_W'(command_send) + CROSS_W'(cmd_return_in_q);
      if (command_dequeue) begin
        command_fifo_read <= (command_fifo_read == 3'd5) ? 3'd0 : command_fifo_read + 3'd1;
      end
      if (command_enqueue) begin
        command_fifo_write <= (command_fifo_write == 3'd5) ? 3'd0 : command_fifo_write + 3'd1;
      end
      command_fifo_count <= command_fifo_count + 3'(command_enqueue) - 3'(command_dequeue);
    end
  end

  assign cmd_valid = cmd_valid_q;

  assign cmd_op = cmd_out_q.op;
  assign cmd_urgent = cmd_out_q.urgent;
  assign cmd_tunnel = cmd_out_q.tunnel;
  assign cmd_slot = cmd_out_q.slot;
  assign cmd_len = cmd_out_q.length;
  assign cmd_first = cmd_out_q.first;
  assign cmd_last = cmd_out_q.last;
  assign cmd_adapter = cmd_out_q.adapter;
  assign cmd_prev_valid = cmd_out_q.prev_valid;
  assign cmd_prev_slot = cmd_out_q.prev_slot;
  assign cmd_head_slot = cmd_out_q.head_slot;

  // Queue statistics events and send one whenever the engine's buffer for this port is free.
  // The records and a timeout reserve all eight entries, a decision at most five.
  logic [TUNNEL_W+1:0] stat_fifo [8];
  logic [2:0]          stat_fifo_read;
  logic [2:0]          stat_fifo_write;
  logic [3:0]          stat_fifo_count;
  logic                stat_credit_q;
  logic                stat_send;
  logic                stat_enqueue;
  logic                stat_dequeue;
  logic                st_valid_q;
  logic [TUNNEL_W-1:0] st_tunnel_q;
  logic [1:0]          st_kind_q;

  assign stat_count = stat_fifo_count;
  assign stat_send = stat_credit_q & ((stat_fifo_count != 4'd0) | stat_push);
  assign stat_dequeue = stat_credit_q & (stat_fifo_count != 4'd0);
  assign stat_enqueue = stat_push & !(stat_credit_q & (stat_fifo_count == 4'd0));

  always_ff @(posedge clk) begin
    if (stat_fifo_count != 4'd8) begin
      stat_fifo[stat_fifo_write] <= {stat_new_tunnel, stat_new_kind};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_valid_q <= 1'b0;
      st_tunnel_q <= '0;
      st_kind_q <= 2'd0;
      stat_credit_q <= 1'b1;
      stat_fifo_read <= 3'd0;
      stat_fifo_write <= 3'd0;
      stat_fifo_count <= 4'd0;
    end else begin
      st_valid_q <= stat_send;
      if (stat_fifo_count != 4'd0) begin
        {st_tunnel_q, st_kind_q} <= stat_fifo[stat_fifo_read];
      end else begin
        st_tunnel_q <= stat_new_tunnel;
        st_kind_q <= stat_new_kind;
      end
      stat_credit_q <= (stat_credit_q & !stat_send) | st_credit_in_q;
      if (stat_dequeue) begin
        stat_fifo_read <= stat_fifo_read + 3'd1;
      end
      if (stat_enqueue) begin
        stat_fifo_write <= stat_fifo_write + 3'd1;
      end
      stat_fifo_count <= stat_fifo_count + {3'd0, stat_enqueue} - {3'd0, stat_dequeue};
    end
  end

  assign st_valid = st_valid_q;
  assign st_tunnel = st_tunnel_q;
  assign st_kind = st_kind_q;

  // Send the release on credit of the slot manager's queue. Its fields follow the outcome stage while none is held.
  release_t           rel_out_q;
  logic               rel_valid_q;
  logic               rel_return_in_q;
  logic [CROSS_W-1:0] release_credit;
  logic               release_credit_ok;
  logic               release_send;

  assign release_credit_ok = release_credit != '0;
  assign release_send = release_credit_ok & (release_held | release_load | cut_release);

  // Keep the slot of a cut container, with its tunnel, until no word of the container waits for its write.
  // Its release goes ahead of a decision, which waits a cycle, and it is credited to no one.
  logic                cut_slot_load;
  logic [SLOT_W-1:0]   cut_slot;
  logic [TUNNEL_W-1:0] cut_tunnel;

  assign cut_slot_load = container_reuse & (container_slot_valid[receive_index] | (lookup_slot_taken & (lookup_index == receive_index)));
  assign cut_release = cut_slot_valid & !(wr_req & write_dead) & !(spare_valid & spare_dead) & !release_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_slot_valid <= 1'b0;
    end else begin
      cut_slot_valid <= (cut_slot_valid & !cut_release) | cut_slot_load;
    end
  end

  always_ff @(posedge clk) begin
    if (cut_slot_load) begin
      cut_slot <= container_slot_valid[receive_index] ? container_slot[receive_index] : alloc_slot;
      cut_tunnel <= container_tunnel[receive_index];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_out_q <= '0;
      rel_valid_q <= 1'b0;
      rel_return_in_q <= 1'b0;
      release_held <= 1'b0;
      release_credit <= CROSS_W'(CROSS_DEPTH);
    end else begin
      if (!release_held) begin
        rel_out_q.slot_valid <= cut_release | release_new_slot_valid;
        rel_out_q.slot <= cut_release ? cut_slot : decide_slot;
        rel_out_q.tunnel <= cut_release ? cut_tunnel : container_tunnel[decide_index];
        rel_out_q.credit <= !cut_release & release_new_credit;
      end
      rel_valid_q <= release_send;
      rel_return_in_q <= rel_return;
      release_held <= (release_held | release_load | cut_release) & !release_credit_ok;
      release_credit <= release_credit - CROSS_W'(release_send) + CROSS_W'(rel_return_in_q);
    end
  end

  assign rel_valid = rel_valid_q;
  assign rel_slot_valid = rel_out_q.slot_valid;
  assign rel_slot = rel_out_q.slot;
  assign rel_tunnel = rel_out_q.tunnel;
  assign rel_credit = rel_out_q.credit;

  // Pulse the link counters. A cut and a damaged container's decision can fall in one cycle, and the
  // second error then waits. A damaged container is decided after its 15 words without a sof, in which
  // a waiting error goes out, so one error waits at most.
  logic cut_error_pending;
  logic ignore_emit;

  assign ignore_emit = ignore_pending & !pulse_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_error_pending <= 1'b0;
      ignore_pending <= 1'b0;
      ev_crc_error <= 1'b0;
      ev_drop <= 1'b0;
      ev_abort <= 1'b0;
      ev_credit <= 1'b0;
    end else begin
      cut_error_pending <= (pulse_crc_error & container_reuse) | (cut_error_pending & (pulse_crc_error | container_reuse));
      ignore_pending <= container_ignore | (ignore_pending & !ignore_emit);
      ev_crc_error <= pulse_crc_error | container_reuse | cut_error_pending;
      ev_drop <= pulse_drop | ignore_emit;
      ev_abort <= pulse_abort;
      ev_credit <= pulse_credit;
    end
  end

endmodule
