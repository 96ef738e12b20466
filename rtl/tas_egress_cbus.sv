// Control-bus adapter

module tas_egress_cbus
  import tas_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Container descriptors
  output logic                want,
  input  logic                pr_valid,
  input  logic [TUNNEL_W-1:0] pr_tunnel,
  input  logic [SLOT_W-1:0]   pr_slot,
  input  logic [LEN_W-1:0]    pr_len,
  input  logic                pr_first,
  input  logic                pr_last,
  input  logic                pr_abort,
  input  logic                pr_token,

  // Buffer read
  output logic                rd_req,
  output logic [1:0]          rd_bank,
  output logic [8:0]          rd_addr,
  input  logic                rd_gnt,
  input  logic                rd_valid,
  input  logic [63:0]         rd_data,

  // Slot release
  output logic                arel_valid,
  input  logic                arel_ready,
  output logic [SLOT_W-1:0]   arel_slot,
  output logic [TUNNEL_W-1:0] arel_tunnel,

  // Control-bus stream
  output logic [15:0]         data,
  output logic [TUNNEL_W-1:0] tunnel,
  output logic                last,
  output logic                valid,
  input  logic                ready
);

  // One descriptor is read and one waits while the pop of a third is in flight.
  localparam int DESC_DEPTH = 3;
  localparam int DESC_INDEX_W = 2;
  localparam int DESC_COUNT_W = 2;

  // A full slot word gives four beats, so two entries cover the eight cycles from
  // a read request to the last beat of its word. A shorter last word of a container
  // leaves the port idle for the beats that it lacks.
  localparam int FIFO_DEPTH = 2;
  localparam int FIFO_INDEX_W = 1;
  localparam int FIFO_COUNT_W = 2;

  localparam int RELEASE_DEPTH = 2;

  typedef struct packed {
    logic [SLOT_W-1:0]   slot;
    logic [TUNNEL_W-1:0] tunnel;
    logic [LEN_W-1:0]    len;
    logic                last;
    logic                token;
  } descriptor_t;

  typedef struct packed {
    logic [3:0]          count;
    logic                last;
    logic [TUNNEL_W-1:0] tunnel;
  } beat_t;

  // Descriptor queue
  descriptor_t                    incoming;
  descriptor_t [DESC_DEPTH-1:0]   desc_mem;
  logic [DESC_DEPTH-1:0]          desc_clk;
  logic [DESC_INDEX_W-1:0]        desc_write;
  logic [DESC_INDEX_W-1:0]        desc_read;
  logic [DESC_COUNT_W-1:0]        desc_count;
  logic [DESC_COUNT_W-1:0]        desc_count_next;
  logic                           desc_pop;
  descriptor_t                    head;
  logic                           head_valid;

  // Read sequencing
  logic [2:0]                     load_word;
  logic [LEN_W-1:0]               remaining;
  logic                           has_reads;
  logic                           final_read;
  logic                           item_read;
  logic                           item_final;
  logic                           item_beat;
  logic                           item_release;
  beat_t                          item;
  logic                           fifo_room;
  logic                           release_room;
  logic                           load;

  // Request register
  logic                           req_valid;
  logic                           req_beat;
  logic                           req_release;
  beat_t                          req_item;
  logic [SLOT_W-1:0]              req_slot;
  logic                           req_done;

  // Prefetch FIFO
  logic [FIFO_COUNT_W-1:0]        fifo_reserved;
  logic [FIFO_INDEX_W-1:0]        fifo_fill;
  logic [FIFO_INDEX_W-1:0]        fifo_drain;
  logic [FIFO_DEPTH-1:0]          fifo_ready;
  beat_t [FIFO_DEPTH-1:0]         fifo_info;
  logic [FIFO_DEPTH-1:0][63:0]    fifo_data;
  logic [FIFO_DEPTH-1:0]          fifo_clk;
  logic                           fifo_push;
  logic [FIFO_INDEX_W-1:0]        arrival_stage1;
  logic [FIFO_INDEX_W-1:0]        arrival_stage2;
  logic [FIFO_INDEX_W-1:0]        arrival_index;

  // Output selection
  logic                           head_ready;
  logic                           head_arriving;
  logic                           beat_available;
  logic [63:0]                    beat_word;
  beat_t                          beat;
  logic [1:0]                     out_quarter;
  logic [15:0]                    beat_data;
  logic [3:0]                     beat_count;
  logic                           beat_final;
  logic [15:0]                    beat_masked;
  logic                           out_load;
  logic                           beat_load;
  logic                           beat_pop;

  // Release queue
  logic [1:0]                     release_reserved;
  logic [RELEASE_DEPTH-1:0]       release_valid;
  logic [RELEASE_DEPTH-1:0][SLOT_W-1:0]   release_slot;
  logic [RELEASE_DEPTH-1:0][TUNNEL_W-1:0] release_tunnel;
  logic                           release_push;
  logic                           release_pop;

  // Take the descriptor straight from the inputs when the queue is empty
  always_comb begin
    incoming.slot = pr_slot;
    incoming.tunnel = pr_tunnel;
    incoming.len = pr_len;
    incoming.last = pr_last;
    incoming.token = pr_token;
  end

  assign head = (desc_count == '0) ? incoming : desc_mem[desc_read];
  assign head_valid = (desc_count != '0) || pr_valid;

  // Decode the next item of the head descriptor
  always_comb begin
    remaining = head.len - {load_word, 3'b000};
    has_reads = (head.len != '0) && !head.token;
    final_read = (remaining <= LEN_W'(8));
    item_read = has_reads;
    item_final = !has_reads || final_read;
    item_beat = has_reads || (head.last && !head.token);
    item_release = item_final && !head.token;
    item.count = 4'd0;
    if (has_reads) begin
      item.count = final_read ? remaining[3:0] : 4'd8;
    end
    item.last = item_final && head.last;
    item.tunnel = head.tunnel;
  end

  // Load the next item when the request register frees up
  assign fifo_room = (fifo_reserved < FIFO_COUNT_W'(FIFO_DEPTH));
  assign release_room = (release_reserved < 2'(RELEASE_DEPTH));
  assign req_done = req_valid && (!rd_req || rd_gnt);
  assign load = (!req_valid || req_done) && head_valid && (!item_beat || fifo_room) && (!item_release || release_room);
  assign desc_pop = load && item_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_word <= 3'd0;
    end else if (load) begin
      if (item_final) begin
        load_word <= 3'd0;
      end else begin
        load_word <= load_word + 3'd1;
      end
    end
  end

  // Store descriptors
  assign desc_count_next = desc_count + DESC_COUNT_W'(pr_valid) - DESC_COUNT_W'(desc_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_write <= '0;
      desc_read <= '0;
      desc_count <= '0;
      want <= 1'b0;
    end else begin
      if (pr_valid) begin
        if (desc_write == DESC_INDEX_W'(DESC_DEPTH - 1)) begin
          desc_write <= '0;
        end else begin
          desc_write <= desc_write + DESC_INDEX_W'(1);
        end
      end
      if (desc_pop) begin
        if (desc_read == DESC_INDEX_W'(DESC_DEPTH - 1)) begin
          desc_read <= '0;
        end else begin
          desc_read <= desc_read + DESC_INDEX_W'(1);
        end
      end
      desc_count <= desc_count_next;

      // Ask for a descriptor while two at most are held. The scheduler chooses no pop while one
      // is in flight, nor in the cycle in which it arrives, so the popped descriptor always finds
      // a free entry. A descriptor leaving in this cycle is counted a cycle late to keep
      // the decode of a descriptor taken straight from the slot manager off this path.
      want <= (desc_count + DESC_COUNT_W'(pr_valid) <= DESC_COUNT_W'(DESC_DEPTH - 1));
    end
  end

  for (genvar i = 0; i < DESC_DEPTH; i++) begin : gen_desc

    descriptor_t entry;

    tas_clock_gate u_gate (
      .clk     (clk),
      .en      (pr_valid && (desc_write == DESC_INDEX_W'(i))),
      .test_en (scan_en),
      .gclk    (desc_clk[i])
    );

    always_ff @(posedge desc_clk[i]) begin
      entry <= incoming;
    end

    assign desc_mem[i] = entry;

  end

  // Hold the item until the buffer grants its read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      rd_req <= 1'b0;
      rd_bank <= 2'd0;
      rd_addr <= 9'd0;
      req_beat <= 1'b0;
      req_release <= 1'b0;
      req_item <= '0;
      req_slot <= '0;
    end else if (load) begin
      req_valid <= 1'b1;
      rd_req <= item_read;
      rd_bank <= head.slot[1:0] + load_word[1:0];
      rd_addr <= {head.slot, load_word[2]};
      req_beat <= item_beat;
      req_release <= item_release;
      req_item <= item;
      req_slot <= head.slot;
    end else if (req_done) begin
      req_valid <= 1'b0;
      rd_req <= 1'b0;
    end
  end

  // Count FIFO entries from the load of their item to the output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_reserved <= '0;
    end else begin
      fifo_reserved <= fifo_reserved + FIFO_COUNT_W'(load && item_beat) - FIFO_COUNT_W'(beat_pop);
    end
  end

  // Queue the beat when its item completes
  assign fifo_push = req_done && req_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_fill <= '0;
      fifo_drain <= '0;
      fifo_ready <= '0;
      arrival_stage1 <= '0;
      arrival_stage2 <= '0;
      arrival_index <= '0;
    end else begin
      if (fifo_push) begin
        fifo_ready[fifo_fill] <= !rd_req;
        if (fifo_fill == FIFO_INDEX_W'(FIFO_DEPTH - 1)) begin
          fifo_fill <= '0;
        end else begin
          fifo_fill <= fifo_fill + FIFO_INDEX_W'(1);
        end
      end
      if (rd_valid) begin
        fifo_ready[arrival_index] <= 1'b1;
      end
      if (beat_pop) begin
        fifo_ready[fifo_drain] <= 1'b0;
        if (fifo_drain == FIFO_INDEX_W'(FIFO_DEPTH - 1)) begin
          fifo_drain <= '0;
        end else begin
          fifo_drain <= fifo_drain + FIFO_INDEX_W'(1);
        end
      end
      arrival_stage1 <= fifo_fill;
      arrival_stage2 <= arrival_stage1;
      arrival_index <= arrival_stage2;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_info[fifo_fill] <= req_item;
    end
  end

  // Store read data three cycles after the grant
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : gen_fifo

    logic [63:0] entry;

    tas_clock_gate u_gate (
      .clk     (clk),
      .en      (rd_valid && (arrival_index == FIFO_INDEX_W'(i))),
      .test_en (scan_en),
      .gclk    (fifo_clk[i])
    );

    always_ff @(posedge fifo_clk[i]) begin
      entry <= rd_data;
    end

    assign fifo_data[i] = entry;

  end

  // Pick the head beat, bypassing the FIFO for data arriving now
  always_comb begin
    head_ready = fifo_ready[fifo_drain];
    head_arriving = rd_valid && (arrival_index == fifo_drain);
    beat_available = head_ready || head_arriving;
    beat_word = head_ready ? fifo_data[fifo_drain] : rd_data;
    beat = fifo_info[fifo_drain];
    beat_data = beat_word[out_quarter*16 +: 16];
    beat_count = beat.count - {out_quarter, 1'b0};
    beat_final = (beat_count <= 4'd2);
    beat_masked[7:0] = (beat_count != 4'd0) ? beat_data[7:0] : 8'h00;
    beat_masked[15:8] = (beat_count >= 4'd2) ? beat_data[15:8] : 8'h00;
  end

  // Load the output register when it is empty or taken
  assign out_load = !valid || ready;
  assign beat_load = out_load && beat_available;
  assign beat_pop = beat_load && beat_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_quarter <= 2'd0;
    end else if (beat_load) begin
      if (beat_final) begin
        out_quarter <= 2'd0;
      end else begin
        out_quarter <= out_quarter + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      data <= '0;
      last <= 1'b0;
      tunnel <= '0;
    end else if (out_load) begin
      valid <= beat_available;
      if (beat_available) begin
        data <= beat_masked;
        last <= beat.last && beat_final;
        tunnel <= beat.tunnel;
      end
    end
  end

  // Release the slot once its last read is granted
  assign release_push = req_done && req_release;
  assign release_pop = arel_valid && arel_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_reserved <= '0;
    end else begin
      release_reserved <= release_reserved + 2'(load && item_release) - 2'(release_pop);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= '0;
      release_slot <= '0;
      release_tunnel <= '0;
    end else begin
      if (release_pop) begin
        release_valid[0] <= release_valid[1];
        release_valid[1] <= 1'b0;
        release_slot[0] <= release_slot[1];
        release_tunnel[0] <= release_tunnel[1];
      end
      if (release_push) begin
        if (release_pop ? !release_valid[1] : !release_valid[0]) begin
          release_valid[0] <= 1'b1;
          release_slot[0] <= req_slot;
          release_tunnel[0] <= req_item.tunnel;
        end else begin
          release_valid[1] <= 1'b1;
          release_slot[1] <= req_slot;
          release_tunnel[1] <= req_item.tunnel;
        end
      end
    end
  end

  assign arel_valid = release_valid[0];
  assign arel_slot = release_slot[0];
  assign arel_tunnel = release_tunnel[0];

endmodule
