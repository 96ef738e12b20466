// Downstream ingress

module tas_ds_ingress
  import tas_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Ethernet MAC to block
  input  logic [31:0]                   eth_in_tdata,
  input  logic [3:0]                    eth_in_tkeep,
  input  logic                          eth_in_tlast,
  input  logic [TUNNEL_W-1:0]           eth_in_tdest,
  input  logic                          eth_in_tvalid,
  output logic                          eth_in_tready,

  // Control-bus bridge to block
  input  logic [15:0]                   cbus_in_data,
  input  logic [TUNNEL_W-1:0]           cbus_in_tunnel,
  input  logic                          cbus_in_last,
  input  logic                          cbus_in_valid,
  output logic                          cbus_in_ready,

  // Context lookup
  output logic                          lk_req,
  output logic [TUNNEL_W-1:0]           lk_tunnel,
  input  logic                          lk_rsp_valid,
  input  logic [31:0]                   lk_rsp_word,
  input  logic                          lk_rsp_enabled,
  input  logic                          lk_rsp_ds_ok,
  input  logic [CNT_W-1:0]              lk_rsp_ds_seq,

  // Downstream container handed to its framer
  output logic                          ds_take_valid,
  output logic [TUNNEL_W-1:0]           ds_take_tunnel,

  // Enable clears from the register block
  input  logic                          dis_valid,
  input  logic                          dis_half,
  input  logic [31:0]                   dis_mask,

  // Framer buffers, one credit each
  input  logic [NUM_LINKS-1:0]          fb_credit,
  output logic [NUM_LINKS-1:0]          fw_valid,
  output logic [NUM_LINKS*4-1:0]        fw_index,
  output logic [NUM_LINKS*32-1:0]       fw_data,
  output logic [NUM_LINKS-1:0]          fw_done,
  output logic [NUM_LINKS*32-1:0]       fw_header,

  // Dropped packet event
  output logic                          ev_ds_drop
);

  localparam int PORTS = 2;
  localparam int ETH = 0;
  localparam int CBUS = 1;
  localparam int LAST_WORD = PAYLOAD_BYTES / 4 - 1;
  localparam int BEAT_W = 32 + 4 + 1 + TUNNEL_W;
  localparam logic [2:0] POLL_WAIT = 3'd7;

  typedef enum logic [2:0] {
    ASM_IDLE,
    ASM_LOOKUP,
    ASM_LOOKUP_WAIT,
    ASM_POLL,
    ASM_FRAMER_WAIT,
    ASM_FILL,
    ASM_PAD,
    ASM_DISCARD
  } asm_state_t;

  // Pin registers
  logic                  eth_valid_pin;
  logic                  eth_ready_pin;
  logic [31:0]           eth_data_pin;
  logic [3:0]            eth_keep_pin;
  logic                  eth_last_pin;
  logic [TUNNEL_W-1:0]   eth_dest_pin;
  logic                  cbus_valid_pin;
  logic                  cbus_ready_pin;
  logic [15:0]           cbus_data_pin;
  logic                  cbus_last_pin;
  logic [TUNNEL_W-1:0]   cbus_tunnel_pin;

  // Skid buffers
  logic [PORTS-1:0]      port_ready;
  logic [PORTS-1:0]      pin_beat_valid;
  logic [BEAT_W-1:0]     pin_beat [PORTS];
  logic [PORTS-1:0]      head_valid;
  logic [BEAT_W-1:0]     head_beat [PORTS];
  logic [PORTS-1:0]      pop;

  // Assemblers
  asm_state_t            state [PORTS];
  logic [TUNNEL_W-1:0]   tunnel [PORTS];
  logic [1:0]            link [PORTS];
  logic [EPOCH_W-1:0]    epoch [PORTS];
  logic [CNT_W-1:0]      sequence_number [PORTS];
  logic [3:0]            word_index [PORTS];
  logic [LEN_W-1:0]      length [PORTS];
  logic [PORTS-1:0]      in_packet;
  logic [PORTS-1:0]      last_flag;
  logic [2:0]            poll_count [PORTS];
  logic [PORTS-1:0]      write_valid;
  logic [31:0]           write_data [PORTS];
  logic [PORTS-1:0]      pad_done;
  logic [PORTS-1:0]      done_valid;
  logic [31:0]           header [PORTS];
  logic [PORTS-1:0]      stale;
  logic [PORTS-1:0]      abandon;
  logic [PORTS-1:0]      stop;
  logic [PORTS-1:0]      drop_now;
  logic [PORTS-1:0]      drop_pending;

  // Enable clears
  logic                  dis_valid_in_q;
  logic                  dis_half_in_q;
  logic [31:0]           dis_mask_in_q;
  logic [PORTS-1:0]      clear_hit;

  // Lookup port
  logic                  lk_wait;
  logic                  lk_owner;
  logic                  lk_last;
  logic [PORTS-1:0]      lk_want;
  logic                  lk_pick;
  logic [PORTS-1:0]      lk_start;
  logic [PORTS-1:0]      lk_answer;
  logic                  answer_valid;
  logic [1:0]            answer_class;
  logic [1:0]            answer_link;
  logic [EPOCH_W-1:0]    answer_epoch;
  logic                  answer_enabled;
  logic                  answer_ds_ok;
  logic [CNT_W-1:0]      answer_ds_seq;

  // Framer claims
  logic [NUM_LINKS-1:0]  claimed;
  logic [NUM_LINKS-1:0]  claim_owner;
  logic [NUM_LINKS-1:0]  fb_credit_in_q;
  logic [NUM_LINKS-1:0]  framer_credit;
  logic [PORTS-1:0]      claim_eligible;
  logic                  claim_last;
  logic                  claim_pick;
  logic [PORTS-1:0]      claim_grant;

  // Framer outputs
  logic [NUM_LINKS-1:0]  fw_valid_next;
  logic [NUM_LINKS-1:0]  fw_done_next;

  // Capture the slave pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eth_valid_pin <= 1'b0;
      eth_ready_pin <= 1'b0;
      cbus_valid_pin <= 1'b0;
      cbus_ready_pin <= 1'b0;
    end else begin
      eth_valid_pin <= eth_in_tvalid;
      eth_ready_pin <= eth_in_tready;
      cbus_valid_pin <= cbus_in_valid;
      cbus_ready_pin <= cbus_in_ready;
    end
  end

  always_ff @(posedge clk) begin
    eth_data_pin <= eth_in_tdata;
    eth_keep_pin <= eth_in_tkeep;
    eth_last_pin <= eth_in_tlast;
    eth_dest_pin <= eth_in_tdest;
    cbus_data_pin <= cbus_in_data;
    cbus_last_pin <= cbus_in_last;
    cbus_tunnel_pin <= cbus_in_tunnel;
  end

  // Form beats, padding control words to the Ethernet layout
  assign pin_beat_valid[ETH] = eth_valid_pin && eth_ready_pin;
  assign pin_beat_valid[CBUS] = cbus_valid_pin && cbus_ready_pin;
  assign pin_beat[ETH] = {eth_dest_pin, eth_last_pin, eth_keep_pin, eth_data_pin};
  assign pin_beat[CBUS] = {cbus_tunnel_pin, cbus_last_pin, 4'b0011, 16'd0, cbus_data_pin};

  assign eth_in_tready = port_ready[ETH];
  assign cbus_in_ready = port_ready[CBUS];

  // Buffer each port in two entries that fall through when empty
  for (genvar p = 0; p < PORTS; p++) begin : gen_skid
    logic [1:0]        count;
    logic [1:0]        count_next;
    logic              write_pointer;
    logic              read_pointer;
    logic              push;
    logic              pop_entry;
    logic [BEAT_W-1:0] entry [2];
    logic [1:0]        entry_gclk;

    assign head_valid[p] = count != 2'd0 || pin_beat_valid[p];
    assign head_beat[p] = (count != 2'd0) ? entry[read_pointer] : pin_beat[p];
    assign push = pin_beat_valid[p] && !(count == 2'd0 && pop[p]);
    assign pop_entry = pop[p] && count != 2'd0;
    assign count_next = count + {1'b0, push} - {1'b0, pop_entry};

      // Keep ready high only while every beat already on its way still fits
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= 2'd0;
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
        port_ready[p] <= 1'b0;
      end else begin
        count <= count_next;
        if (push) begin
          write_pointer <= !write_pointer;
        end
        if (pop_entry) begin
          read_pointer <= !read_pointer;
        end
        port_ready[p] <= count_next == 2'd0 || (count_next == 2'd1 && !port_ready[p]);
      end
    end

    for (genvar e = 0; e < 2; e++) begin : gen_entry
      tas_clock_gate u_gate (
        .clk     (clk),
        .en      (push && write_pointer == 1'(e)),
        .test_en (scan_en),
        .gclk    (entry_gclk[e])
      );

      logic [BEAT_W-1:0] beat;

      always_ff @(posedge entry_gclk[e]) begin
        beat <= pin_beat[p];
      end

      assign entry[e] = beat;
    end
  end

  // Capture the lookup answer before any decision, because the engine forms the credit flag
  // from its SRAM word in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= lk_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    answer_class <= lk_rsp_word[1:0];
    answer_link <= lk_rsp_word[3:2];
    answer_epoch <= lk_rsp_word[8:5];
    answer_enabled <= lk_rsp_enabled;
    answer_ds_ok <= lk_rsp_ds_ok;
    answer_ds_seq <= lk_rsp_ds_seq;
  end

  // Share the lookup port between the assemblers
  for (genvar p = 0; p < PORTS; p++) begin : gen_lookup_want
    assign lk_want[p] = state[p] == ASM_LOOKUP && !stale[p];
    assign lk_start[p] = !lk_wait && lk_pick == 1'(p) && lk_want[p];
    assign lk_answer[p] = lk_wait && answer_valid && lk_owner == 1'(p);
  end

  assign lk_pick = (lk_want[ETH] && lk_want[CBUS]) ? !lk_last : lk_want[CBUS];

  // Send a request for one cycle and hold its tunnel until the answer, which the engine needs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lk_req <= 1'b0;
      lk_tunnel <= '0;
      lk_wait <= 1'b0;
      lk_owner <= 1'b0;
      lk_last <= 1'b0;
    end else begin
      lk_req <= |lk_start;
      if (|lk_start) begin
        lk_tunnel <= tunnel[lk_pick];
        lk_owner <= lk_pick;
        lk_last <= lk_pick;
        lk_wait <= 1'b1;
      end else if (answer_valid) begin
        lk_wait <= 1'b0;
      end
    end
  end

  // Hold one credit for each framer's buffer, taken with the buffer and returned by the
  // framer's pulse once the container has left it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_credit_in_q <= '0;
    end else begin
      fb_credit_in_q <= fb_credit;
    end
  end

  // Capture the enable clears
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dis_valid_in_q <= 1'b0;
    end else begin
      dis_valid_in_q <= dis_valid;
    end
  end

  always_ff @(posedge clk) begin
    dis_half_in_q <= dis_half;
    dis_mask_in_q <= dis_mask;
  end

  // Mark a packet whose tunnel is cleared between its first lookup and its last handover. An
  // answer can predate the clear by a few cycles, so the mark overrides it, and the rest of the
  // packet is discarded even if the tunnel is enabled again in a new epoch meanwhile.
  for (genvar p = 0; p < PORTS; p++) begin : gen_stale
    assign clear_hit[p] = dis_valid_in_q
                          && dis_half_in_q == tunnel[p][TUNNEL_W-1]
                          && dis_mask_in_q[tunnel[p][TUNNEL_W-2:0]];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stale[p] <= 1'b0;
      end else if (clear_hit[p] && (state[p] != ASM_IDLE || in_packet[p])) begin
        stale[p] <= 1'b1;
      end else if (state[p] == ASM_IDLE && !in_packet[p]) begin
        stale[p] <= 1'b0;
      end
    end

    assign abandon[p] = stale[p] && (state[p] == ASM_FILL || state[p] == ASM_PAD);
    assign stop[p] = stale[p] && (state[p] == ASM_LOOKUP || state[p] == ASM_POLL
                                  || state[p] == ASM_FRAMER_WAIT || abandon[p]);
  end

  // Claim a framer and its buffer credit, one assembler a cycle
  for (genvar p = 0; p < PORTS; p++) begin : gen_claim
    assign claim_eligible[p] = state[p] == ASM_FRAMER_WAIT && framer_credit[link[p]] && !stale[p];
    assign claim_grant[p] = claim_eligible[p] && claim_pick == 1'(p);
  end

  assign claim_pick = (claim_eligible[ETH] && claim_eligible[CBUS]) ? !claim_last : claim_eligible[CBUS];

  // Free the framer of an abandoned container here, because the framer never saw it and
  // returns no credit for it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claimed <= '0;
      claim_owner <= '0;
      framer_credit <= '1;
      claim_last <= 1'b0;
    end else begin
      if (|claim_grant) begin
        claim_last <= claim_pick;
      end
      for (int l = 0; l < NUM_LINKS; l++) begin
        if (|claim_grant && link[claim_pick] == 2'(l)) begin
          claimed[l] <= 1'b1;
          claim_owner[l] <= claim_pick;
          framer_credit[l] <= 1'b0;
        end else if (claimed[l] && abandon[claim_owner[l]]) begin
          claimed[l] <= 1'b0;
          framer_credit[l] <= 1'b1;
        end else begin
          if (fw_done_next[l]) begin
            claimed[l] <= 1'b0;
          end
          if (fb_credit_in_q[l]) begin
            framer_credit[l] <= 1'b1;
          end
        end
      end
    end
  end

  // Take the credit at the handover, one container a cycle, so that the sent count never holds
  // a container that a clear discards after its claim
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ds_take_valid <= 1'b0;
      ds_take_tunnel <= '0;
    end else begin
      ds_take_valid <= |done_valid;
      ds_take_tunnel <= tunnel[done_valid[CBUS]];
    end
  end

  // Count dropped packets, one event a cycle
  for (genvar p = 0; p < PORTS; p++) begin : gen_drop
    localparam logic [1:0] CLASS = (p == ETH) ? CLASS_ETH : CLASS_CBUS;

    assign drop_now[p] = (lk_answer[p] && (!answer_enabled || answer_class != CLASS || stale[p])) || stop[p];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_pending <= '0;
      ev_ds_drop <= 1'b0;
    end else begin
      drop_pending[ETH] <= drop_now[ETH];
      drop_pending[CBUS] <= drop_now[CBUS] || (drop_pending[CBUS] && drop_pending[ETH]);
      ev_ds_drop <= |drop_pending;
    end
  end

  // Cut packets into containers
  for (genvar p = 0; p < PORTS; p++) begin : gen_assembler
    localparam logic [1:0] CLASS = (p == ETH) ? CLASS_ETH : CLASS_CBUS;

    logic [31:0]         beat_data;
    logic [3:0]          beat_keep;
    logic                beat_last;
    logic [TUNNEL_W-1:0] beat_tunnel;
    logic [2:0]          beat_bytes;
    logic                beat_write;
    logic [31:0]         beat_word;
    logic                container_end;

    assign {beat_tunnel, beat_last, beat_keep, beat_data} = head_beat[p];
    assign beat_bytes = 3'(beat_keep[0]) + 3'(beat_keep[1]) + 3'(beat_keep[2]) + 3'(beat_keep[3]);

    // Pack beats into payload words
    if (p == ETH) begin : gen_eth_pack
      logic [31:0] kept_data;

      // Clear the bytes that tkeep leaves out
      for (genvar b = 0; b < 4; b++) begin : gen_keep
        assign kept_data[8 * b +: 8] = beat_keep[b] ? beat_data[8 * b +: 8] : 8'd0;
      end

      assign beat_write = 1'b1;
      assign beat_word = kept_data;
      assign container_end = beat_last || word_index[p] == 4'(LAST_WORD);
    end else begin : gen_cbus_pack
      logic        half_full;
      logic [15:0] low_half;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          half_full <= 1'b0;
        end else if (state[p] == ASM_FRAMER_WAIT) begin
          half_full <= 1'b0;
        end else if (pop[p] && state[p] == ASM_FILL) begin
          half_full <= !half_full && !beat_last;
        end
      end

      always_ff @(posedge clk) begin
        if (pop[p] && state[p] == ASM_FILL && !half_full) begin
          low_half <= beat_data[15:0];
        end
      end

      assign beat_write = half_full || beat_last;
      assign beat_word = half_full ? {beat_data[15:0], low_half} : {16'd0, beat_data[15:0]};
      assign container_end = beat_last || (half_full && word_index[p] == 4'(LAST_WORD));
    end

    assign pop[p] = head_valid[p] && ((state[p] == ASM_FILL && !stale[p]) || state[p] == ASM_DISCARD);

    // Write payload words, pad with zeros up to word 12, then hand over
    always_comb begin
      write_valid[p] = 1'b0;
      write_data[p] = 32'd0;
      pad_done[p] = 1'b0;
      if (state[p] == ASM_FILL) begin
        write_valid[p] = pop[p] && beat_write;
        write_data[p] = beat_word;
      end else if (state[p] == ASM_PAD) begin
        write_valid[p] = word_index[p] <= 4'(LAST_WORD);
        pad_done[p] = word_index[p] > 4'(LAST_WORD) && !stale[p];
      end
    end

    assign header[p] = {CLASS, tunnel[p], !in_packet[p], last_flag[p], length[p], epoch[p], 2'd0, sequence_number[p]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[p] <= ASM_IDLE;
        tunnel[p] <= '0;
        link[p] <= 2'd0;
        epoch[p] <= '0;
        sequence_number[p] <= '0;
        word_index[p] <= 4'd0;
        length[p] <= '0;
        in_packet[p] <= 1'b0;
        last_flag[p] <= 1'b0;
        poll_count[p] <= 3'd0;
      end else begin
        case (state[p])
          ASM_IDLE: begin
            if (head_valid[p]) begin
              tunnel[p] <= beat_tunnel;
              state[p] <= ASM_LOOKUP;
            end
          end

          ASM_LOOKUP: begin
            if (stale[p]) begin
              state[p] <= ASM_DISCARD;
            end else if (lk_start[p]) begin
              state[p] <= ASM_LOOKUP_WAIT;
            end
          end

          ASM_LOOKUP_WAIT: begin
            if (lk_answer[p]) begin
              link[p] <= answer_link;
              epoch[p] <= answer_epoch;
              sequence_number[p] <= answer_ds_seq;
              if (!answer_enabled || answer_class != CLASS || stale[p]) begin
                state[p] <= ASM_DISCARD;
              end else if (!answer_ds_ok) begin
                poll_count[p] <= POLL_WAIT;
                state[p] <= ASM_POLL;
              end else begin
                state[p] <= ASM_FRAMER_WAIT;
              end
            end
          end

          ASM_POLL: begin
            poll_count[p] <= poll_count[p] - 3'd1;
            if (stale[p]) begin
              state[p] <= ASM_DISCARD;
            end else if (poll_count[p] == 3'd0) begin
              state[p] <= ASM_LOOKUP;
            end
          end

          ASM_FRAMER_WAIT: begin
            word_index[p] <= 4'd0;
            length[p] <= '0;
            if (stale[p]) begin
              state[p] <= ASM_DISCARD;
            end else if (claim_grant[p]) begin
              state[p] <= ASM_FILL;
            end
          end

          ASM_FILL: begin
            if (stale[p]) begin
              state[p] <= ASM_DISCARD;
            end else if (pop[p]) begin
              length[p] <= length[p] + LEN_W'(beat_bytes);
              if (beat_write) begin
                word_index[p] <= word_index[p] + 4'd1;
              end
              if (container_end) begin
                last_flag[p] <= beat_last;
                state[p] <= ASM_PAD;
              end
            end
          end

          ASM_PAD: begin
            if (write_valid[p]) begin
              word_index[p] <= word_index[p] + 4'd1;
            end
            if (stale[p] && last_flag[p]) begin
              in_packet[p] <= 1'b0;
              state[p] <= ASM_IDLE;
            end else if (stale[p]) begin
              state[p] <= ASM_DISCARD;
            end else if (done_valid[p]) begin
              in_packet[p] <= !last_flag[p];
              state[p] <= ASM_IDLE;
            end
          end

          ASM_DISCARD: begin
            if (pop[p] && beat_last) begin
              in_packet[p] <= 1'b0;
              state[p] <= ASM_IDLE;
            end
          end

          default: begin
            state[p] <= ASM_IDLE;
          end
        endcase
      end
    end
  end

  // Hand over one container a cycle, because the engine takes one a cycle
  assign done_valid[ETH] = pad_done[ETH];
  assign done_valid[CBUS] = pad_done[CBUS] && !pad_done[ETH];

  // Route the assemblers to the framer buses
  for (genvar l = 0; l < NUM_LINKS; l++) begin : gen_framer_bus
    assign fw_valid_next[l] = claimed[l] && write_valid[claim_owner[l]];
    assign fw_done_next[l] = claimed[l] && done_valid[claim_owner[l]];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fw_valid[l] <= 1'b0;
        fw_done[l] <= 1'b0;
        fw_index[4 * l +: 4] <= 4'd0;
      end else begin
        fw_valid[l] <= fw_valid_next[l];
        fw_done[l] <= fw_done_next[l];
        fw_index[4 * l +: 4] <= word_index[claim_owner[l]];
      end
    end

    // Load the data and header every cycle, since the framer reads them only with a valid or done
    logic [31:0] data_word;
    logic [31:0] header_word;

    always_ff @(posedge clk) begin
      data_word <= write_data[claim_owner[l]];
      header_word <= header[claim_owner[l]];
    end

    assign fw_data[32 * l +: 32] = data_word;
    assign fw_header[32 * l +: 32] = header_word;
  end

endmodule
