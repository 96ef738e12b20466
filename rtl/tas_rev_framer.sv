// Reverse framer

module tas_rev_framer
  import tas_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Data container buffer, whose one credit the downstream ingress holds
  output logic        fb_credit,
  input  logic        fw_valid,
  input  logic [3:0]  fw_index,
  input  logic [31:0] fw_data,
  input  logic        fw_done,
  input  logic [31:0] fw_header,

  // Credit records into the queue, and the queue entries freed
  input  logic                rs_valid,
  input  logic [31:0]         rs_record,
  output logic                rs_free,
  output logic                rs_sent,
  output logic [TUNNEL_W-1:0] rs_sent_tunnel,

  // PCS transmit pins
  output logic [7:0]  tx_data,
  output logic        tx_valid,
  output logic        tx_sof
);

  localparam int PAYLOAD_WORDS = PAYLOAD_BYTES / 4;
  localparam logic [31:0] CREDIT_HEADER = {CLASS_CREDIT, 6'd0, 1'b1, 1'b1, 6'd52, 4'd0, 2'd0, 10'd0};

  logic [32*PAYLOAD_WORDS-1:0] buffer_words;
  logic [PAYLOAD_WORDS-1:0] buffer_gclk;
  logic [31:0]              header_word;
  logic                     header_gclk;

  logic                     active;
  logic                     credit_kind;
  logic                     last_credit;
  logic                     data_waiting;
  logic [5:0]               byte_count;
  logic [1:0]               byte_lane;
  logic [3:0]               word_index;
  logic [3:0]               next_index;

  logic                     boundary;
  logic                     data_go;
  logic                     credit_go;
  logic                     start;

  logic [31:0]              send_word;
  logic [31:0]              send_word_next;
  logic                     send_load;
  logic                     send_gclk;
  logic [31:0]              crc;
  logic                     crc_gclk;
  logic [31:0]              crc_word;
  logic [7:0]               byte_value;

  localparam int QUEUE_W = $clog2(RECORD_QUEUE_DEPTH);

  logic [QUEUE_W-1:0]       record_write;
  logic [QUEUE_W-1:0]       record_read;
  logic [QUEUE_W:0]         record_count;
  logic [31:0]              record_queue [RECORD_QUEUE_DEPTH];
  logic [RECORD_QUEUE_DEPTH-1:0] record_gclk;
  logic                     record_load;
  logic                     credit_ready;
  logic                     credit_coming;
  logic [31:0]              record_word;
  logic [31:0]              record_sent_word;

  logic [31:0]              payload_word;

  // Capture the east-region interfaces before any logic, since their wires cross the buffer field
  logic        fw_valid_in_q;
  logic [3:0]  fw_index_in_q;
  logic [31:0] fw_data_in_q;
  logic        fw_done_in_q;
  logic [31:0] fw_header_in_q;
  logic        rs_valid_in_q;
  logic [31:0] rs_record_in_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fw_valid_in_q <= 1'b0;
      fw_done_in_q <= 1'b0;
      rs_valid_in_q <= 1'b0;
    end else begin
      fw_valid_in_q <= fw_valid;
      fw_done_in_q <= fw_done;
      rs_valid_in_q <= rs_valid;
    end
  end

  always_ff @(posedge clk) begin
    fw_index_in_q <= fw_index;
    fw_data_in_q <= fw_data;
    fw_header_in_q <= fw_header;
    rs_record_in_q <= rs_record;
  end

  // Write the data container buffer, one gate per word
  for (genvar k = 0; k < PAYLOAD_WORDS; k++) begin : gen_buffer
    tas_clock_gate u_gate (
      .clk     (clk),
      .en      (fw_valid_in_q && fw_index_in_q == 4'(k)),
      .test_en (scan_en),
      .gclk    (buffer_gclk[k])
    );

    logic [31:0] word;

    always_ff @(posedge buffer_gclk[k]) begin
      word <= fw_data_in_q;
    end

    assign buffer_words[32 * k +: 32] = word;
  end

  // Capture the header when the container is handed over
  tas_clock_gate u_header_gate (
    .clk     (clk),
    .en      (fw_done_in_q),
    .test_en (scan_en),
    .gclk    (header_gclk)
  );

  always_ff @(posedge header_gclk) begin
    header_word <= fw_header_in_q;
  end

  // Choose the next container at a boundary
  assign byte_lane = byte_count[1:0];
  assign word_index = byte_count[5:2];
  assign next_index = word_index + 4'd1;
  assign boundary = !active || byte_count == 6'd63;
  // Hold data back while a credit container's records are still arriving and credit has its turn,
  // so that at most one data container starts between a record's read and its sending
  assign data_go = data_waiting && (!credit_coming || last_credit);
  assign credit_go = credit_ready && (!data_waiting || !last_credit);
  assign start = boundary && (data_go || credit_go);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      credit_kind <= 1'b0;
      last_credit <= 1'b0;
      byte_count <= 6'd0;
    end else begin
      if (boundary) begin
        active <= data_go || credit_go;
      end
      if (start) begin
        credit_kind <= credit_go;
        last_credit <= credit_go;
        byte_count <= 6'd0;
      end else if (active) begin
        byte_count <= byte_count + 6'd1;
      end
    end
  end

  // Track the buffer, and return its credit once its last payload word has moved to the send register
  logic fb_credit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_waiting <= 1'b0;
      fb_credit_q <= 1'b0;
    end else begin
      if (fw_done_in_q) begin
        data_waiting <= 1'b1;
      end else if (start && data_go) begin
        data_waiting <= 1'b0;
      end
      fb_credit_q <= active && !credit_kind && byte_count == 6'd55;
    end
  end

  assign fb_credit = fb_credit_q;

  // Queue the records that the context engine sends ahead of need. A credit container starts
  // only with a full queue, which covers the engine's refill time for every later record.
  assign credit_ready = record_count == (QUEUE_W+1)'(RECORD_QUEUE_DEPTH);
  assign credit_coming = record_count != '0;
  assign record_load = active && credit_kind && byte_lane == 2'd3
                       && word_index >= 4'd1 && word_index <= 4'd13;
  assign record_word = record_queue[record_read];

  for (genvar k = 0; k < RECORD_QUEUE_DEPTH; k++) begin : gen_record
    tas_clock_gate u_gate (
      .clk     (clk),
      .en      (rs_valid_in_q && record_write == QUEUE_W'(k)),
      .test_en (scan_en),
      .gclk    (record_gclk[k])
    );

    logic [31:0] entry;

    always_ff @(posedge record_gclk[k]) begin
      entry <= rs_record_in_q;
    end

    assign record_queue[k] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_write <= '0;
      record_read <= '0;
      record_count <= '0;
    end else begin
      if (rs_valid_in_q) begin
        record_write <= record_write + QUEUE_W'(1);
      end
      if (record_load) begin
        record_read <= record_read + QUEUE_W'(1);
      end
      record_count <= record_count + (QUEUE_W+1)'(rs_valid_in_q) - (QUEUE_W+1)'(record_load);
    end
  end

  // Count the last data container in a valid record of its tunnel. The engine counts a container only once
  // its payload has left the buffer, so a record read while it was on the link falls one short.
  // Every such record is queued by the container's end and goes out in the next credit container.
  // The count is dropped after that credit container, or at the data container's end with an empty
  // queue, because the tunnel's epoch comes round again after sixteen context writes.
  logic                last_valid;
  logic [TUNNEL_W-1:0] last_tunnel;
  logic [EPOCH_W-1:0]  last_epoch;
  logic [CNT_W-1:0]    last_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_tunnel <= '0;
      last_epoch <= '0;
      last_count <= '0;
    end else if (start && data_go) begin
      last_valid <= 1'b1;
      last_tunnel <= header_word[29:24];
      last_epoch <= header_word[15:12];
      last_count <= header_word[9:0] + CNT_W'(1);
    end else if (boundary && (last_credit || !credit_coming)) begin
      last_valid <= 1'b0;
    end
  end

  always_comb begin
    record_sent_word = record_word;
    if (last_valid && record_word[31] && record_word[30:25] == last_tunnel && record_word[24:21] == last_epoch) begin
      record_sent_word[19:10] = last_count;
    end
  end

  // Free the entry and report a sent record to the engine, which clears the tunnel's pending flag
  logic                rs_free_q;
  logic                rs_sent_q;
  logic [TUNNEL_W-1:0] rs_sent_tunnel_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rs_free_q <= 1'b0;
      rs_sent_q <= 1'b0;
      rs_sent_tunnel_q <= '0;
    end else begin
      rs_free_q <= record_load;
      rs_sent_q <= record_load && record_word[31];
      rs_sent_tunnel_q <= record_word[30:25];
    end
  end

  assign rs_free = rs_free_q;
  assign rs_sent = rs_sent_q;
  assign rs_sent_tunnel = rs_sent_tunnel_q;

  // Load the send register one word at a time
  always_comb begin
    payload_word = 32'd0;
    for (int k = 0; k < PAYLOAD_WORDS; k++) begin
      if (next_index == 4'(k + 2)) begin
        payload_word = buffer_words[32 * k +: 32];
      end
    end
  end

  assign send_load = start || (active && byte_lane == 2'd3 && word_index <= 4'd13);

  always_comb begin
    if (start) begin
      send_word_next = data_go ? header_word : CREDIT_HEADER;
    end else if (next_index == 4'd1) begin
      send_word_next = 32'd0;
    end else if (credit_kind) begin
      send_word_next = record_sent_word;
    end else begin
      send_word_next = payload_word;
    end
  end

  tas_clock_gate u_send_gate (
    .clk     (clk),
    .en      (send_load),
    .test_en (scan_en),
    .gclk    (send_gclk)
  );

  always_ff @(posedge send_gclk) begin
    send_word <= send_word_next;
  end

  // Select the byte and run the CRC over words 0 to 14
  assign crc_word = ~crc;

  always_comb begin
    if (word_index == 4'd15) begin
      byte_value = crc_word[8 * byte_lane +: 8];
    end else begin
      byte_value = send_word[8 * byte_lane +: 8];
    end
  end

  tas_clock_gate u_crc_gate (
    .clk     (clk),
    .en      (active && word_index != 4'd15),
    .test_en (scan_en),
    .gclk    (crc_gclk)
  );

  always_ff @(posedge crc_gclk) begin
    crc <= crc32_byte((byte_count == 6'd0) ? 32'hFFFF_FFFF : crc, byte_value);
  end

  // Drive the PCS pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_sof <= 1'b0;
      tx_data <= 8'd0;
    end else begin
      tx_valid <= active;
      tx_sof <= active && byte_count == 6'd0;
      tx_data <= active ? byte_value : 8'd0;
    end
  end

endmodule
