// Reverse framer

module tas_rev_framer
  import tas_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Data container buffer
  output logic        fb_free,
  input  logic        fw_valid,
  input  logic [3:0]  fw_index,
  input  logic [31:0] fw_data,
  input  logic        fw_done,
  input  logic [31:0] fw_header,

  // Credit records
  input  logic        cred_pending,
  output logic        cred_start,
  output logic        rs_req,
  input  logic        rs_gnt,
  input  logic        rs_rsp_valid,
  input  logic [31:0] rs_record,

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

  logic [3:0]               record_count;
  logic                     record_issue;
  logic                     record_load;
  logic                     record_full;
  logic [31:0]              record_buffer;
  logic                     record_gclk;
  logic [31:0]              record_word;

  logic [31:0]              payload_word;

  // Write the data container buffer, one gate per word
  for (genvar k = 0; k < PAYLOAD_WORDS; k++) begin : gen_buffer
    tas_clock_gate u_gate (
      .clk     (clk),
      .en      (fw_valid && fw_index == 4'(k)),
      .test_en (scan_en),
      .gclk    (buffer_gclk[k])
    );

    logic [31:0] word;

    always_ff @(posedge buffer_gclk[k]) begin
      word <= fw_data;
    end

    assign buffer_words[32 * k +: 32] = word;
  end

  // Capture the header when the container is handed over
  tas_clock_gate u_header_gate (
    .clk     (clk),
    .en      (fw_done),
    .test_en (scan_en),
    .gclk    (header_gclk)
  );

  always_ff @(posedge header_gclk) begin
    header_word <= fw_header;
  end

  // Choose the next container at a boundary
  assign byte_lane = byte_count[1:0];
  assign word_index = byte_count[5:2];
  assign next_index = word_index + 4'd1;
  assign boundary = !active || byte_count == 6'd63;
  assign data_go = data_waiting && (!cred_pending || last_credit);
  assign credit_go = cred_pending && (!data_waiting || !last_credit);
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

  // Track the buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_waiting <= 1'b0;
      fb_free <= 1'b1;
    end else begin
      if (fw_done) begin
        data_waiting <= 1'b1;
      end else if (start && data_go) begin
        data_waiting <= 1'b0;
      end

      // Free the buffer once its last payload word has moved to the send register
      if (fw_done) begin
        fb_free <= 1'b0;
      end else if (active && !credit_kind && byte_count == 6'd55) begin
        fb_free <= 1'b1;
      end
    end
  end

  // Fetch credit records one word ahead of the send position
  assign record_issue = active && credit_kind && (!rs_req || rs_gnt)
                        && record_count < 4'(RECORDS_PER_CONTAINER)
                        && byte_count >= {record_count, 2'b01};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cred_start <= 1'b0;
      rs_req <= 1'b0;
      record_count <= 4'd0;
      record_full <= 1'b0;
    end else begin
      cred_start <= start && credit_go;

      if (record_issue) begin
        rs_req <= 1'b1;
      end else if (rs_gnt) begin
        rs_req <= 1'b0;
      end

      if (start) begin
        record_count <= 4'd0;
      end else if (record_issue) begin
        record_count <= record_count + 4'd1;
      end

      if (start) begin
        record_full <= 1'b0;
      end else if (active && credit_kind) begin
        if (record_load) begin
          record_full <= record_full && rs_rsp_valid;
        end else if (rs_rsp_valid) begin
          record_full <= 1'b1;
        end
      end
    end
  end

  tas_clock_gate u_record_gate (
    .clk     (clk),
    .en      (rs_rsp_valid && (record_full || !record_load)),
    .test_en (scan_en),
    .gclk    (record_gclk)
  );

  always_ff @(posedge record_gclk) begin
    record_buffer <= rs_record;
  end

  // Send an unused record if the record server missed its slot
  always_comb begin
    if (record_full) begin
      record_word = record_buffer;
    end else if (rs_rsp_valid) begin
      record_word = rs_record;
    end else begin
      record_word = 32'd0;
    end
  end

  // Load the send register one word at a time
  always_comb begin
    payload_word = 32'd0;
    for (int k = 0; k < PAYLOAD_WORDS; k++) begin
      if (next_index == 4'(k + 2)) begin
        payload_word = buffer_words[32 * k +: 32];
      end
    end
  end

  assign record_load = active && credit_kind && byte_lane == 2'd3
                       && word_index >= 4'd1 && word_index <= 4'd13;
  assign send_load = start || (active && byte_lane == 2'd3 && word_index <= 4'd13);

  always_comb begin
    if (start) begin
      send_word_next = data_go ? header_word : CREDIT_HEADER;
    end else if (next_index == 4'd1) begin
      send_word_next = 32'd0;
    end else if (credit_kind) begin
      send_word_next = record_word;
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
