// Four-state reset check

module tas_fourstate_tb;
  import tas_pkg::*;

  localparam int CYCLES_AFTER_RESET = 600;

  logic        core_clk;
  logic        reg_clk;
  logic        core_rst_n;
  logic        reg_rst_n;

  logic [31:0] rx_data [4];
  logic        rx_valid [4];
  logic        rx_sof [4];
  wire  [7:0]  tx_data [4];
  wire         tx_valid [4];
  wire         tx_sof [4];

  wire  [63:0] vid0_tdata;
  wire  [7:0]  vid0_tkeep;
  wire         vid0_tlast;
  wire         vid0_tuser;
  wire  [5:0]  vid0_tdest;
  wire         vid0_tvalid;
  wire  [63:0] vid1_tdata;
  wire  [7:0]  vid1_tkeep;
  wire         vid1_tlast;
  wire         vid1_tuser;
  wire  [5:0]  vid1_tdest;
  wire         vid1_tvalid;
  wire  [31:0] eth_out_tdata;
  wire  [3:0]  eth_out_tkeep;
  wire         eth_out_tlast;
  wire  [5:0]  eth_out_tdest;
  wire         eth_out_tvalid;
  wire         eth_in_tready;
  wire  [15:0] cbus_out_data;
  wire  [5:0]  cbus_out_tunnel;
  wire         cbus_out_last;
  wire         cbus_out_valid;
  wire         cbus_in_ready;
  logic        reg_req;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         reg_err;
  wire  [7:0]  scan_out;

  int          failures;
  int          cycles_out;
  int          containers;
  int          word_index [4];
  logic [31:0] words [4][16];

  // Clocks
  initial begin
    core_clk = 0;
    forever #6.665 core_clk = ~core_clk;
  end

  initial begin
    reg_clk = 0;
    forever #20.0 reg_clk = ~reg_clk;
  end

  tas dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .pcs0_rx_data    (rx_data[0]),
    .pcs0_rx_valid   (rx_valid[0]),
    .pcs0_rx_sof     (rx_sof[0]),
    .pcs0_tx_data    (tx_data[0]),
    .pcs0_tx_valid   (tx_valid[0]),
    .pcs0_tx_sof     (tx_sof[0]),
    .pcs1_rx_data    (rx_data[1]),
    .pcs1_rx_valid   (rx_valid[1]),
    .pcs1_rx_sof     (rx_sof[1]),
    .pcs1_tx_data    (tx_data[1]),
    .pcs1_tx_valid   (tx_valid[1]),
    .pcs1_tx_sof     (tx_sof[1]),
    .pcs2_rx_data    (rx_data[2]),
    .pcs2_rx_valid   (rx_valid[2]),
    .pcs2_rx_sof     (rx_sof[2]),
    .pcs2_tx_data    (tx_data[2]),
    .pcs2_tx_valid   (tx_valid[2]),
    .pcs2_tx_sof     (tx_sof[2]),
    .pcs3_rx_data    (rx_data[3]),
    .pcs3_rx_valid   (rx_valid[3]),
    .pcs3_rx_sof     (rx_sof[3]),
    .pcs3_tx_data    (tx_data[3]),
    .pcs3_tx_valid   (tx_valid[3]),
    .pcs3_tx_sof     (tx_sof[3]),
    .vid0_tdata      (vid0_tdata),
    .vid0_tkeep      (vid0_tkeep),
    .vid0_tlast      (vid0_tlast),
    .vid0_tuser      (vid0_tuser),
    .vid0_tdest      (vid0_tdest),
    .vid0_tvalid     (vid0_tvalid),
    .vid0_tready     (1'b1),
    .vid1_tdata      (vid1_tdata),
    .vid1_tkeep      (vid1_tkeep),
    .vid1_tlast      (vid1_tlast),
    .vid1_tuser      (vid1_tuser),
    .vid1_tdest      (vid1_tdest),
    .vid1_tvalid     (vid1_tvalid),
    .vid1_tready     (1'b1),
    .eth_out_tdata   (eth_out_tdata),
    .eth_out_tkeep   (eth_out_tkeep),
    .eth_out_tlast   (eth_out_tlast),
    .eth_out_tdest   (eth_out_tdest),
    .eth_out_tvalid  (eth_out_tvalid),
    .eth_out_tready  (1'b1),
    .eth_in_tdata    (32'd0),
    .eth_in_tkeep    (4'd0),
    .eth_in_tlast    (1'b0),
    .eth_in_tdest    (6'd0),
    .eth_in_tvalid   (1'b0),
    .eth_in_tready   (eth_in_tready),
    .cbus_out_data   (cbus_out_data),
    .cbus_out_tunnel (cbus_out_tunnel),
    .cbus_out_last   (cbus_out_last),
    .cbus_out_valid  (cbus_out_valid),
    .cbus_out_ready  (1'b1),
    .cbus_in_data    (16'd0),
    .cbus_in_tunnel  (6'd0),
    .cbus_in_last    (1'b0),
    .cbus_in_valid   (1'b0),
    .cbus_in_ready   (cbus_in_ready),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_write       (1'b0),
    .reg_addr        (12'h008),
    .reg_wdata       (32'd0),
    .reg_rdata       (reg_rdata),
    .reg_err         (reg_err),
    .scan_clk        (1'b0),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // Build a container with a good CRC for any tunnel, class and epoch
  task automatic make_container(input int link);
    logic [31:0] crc;
    logic [1:0] kind;
    kind = 2'($urandom);
    words[link][0] = {kind, 6'($urandom), 2'($urandom), 6'($urandom_range(52, 0)), 4'($urandom), 2'b00,
                      10'($urandom)};
    if (kind == CLASS_CREDIT) begin
      words[link][0] = {CLASS_CREDIT, 6'd0, 2'b00, 6'd52, 4'd0, 2'b00, 10'd0};
    end
    words[link][1] = 32'd0;
    for (int w = 2; w < 15; w++) begin
      words[link][w] = $urandom;
    end
    crc = 32'hFFFF_FFFF;
    for (int w = 0; w < 15; w++) begin
      crc = crc32_word(crc, words[link][w]);
    end
    words[link][15] = ~crc;
  endtask

  // Drive back-to-back containers on every link once the reset pin is high
  always @(posedge core_clk) begin
    for (int l = 0; l < 4; l++) begin
      if (!core_rst_n) begin
        rx_valid[l] <= 1'b0;
        rx_sof[l] <= 1'b0;
        rx_data[l] <= 32'd0;
        word_index[l] = 0;
      end else begin
        if (word_index[l] == 0) begin
          make_container(l);
          containers++;
        end
        rx_valid[l] <= 1'b1;
        rx_sof[l] <= word_index[l] == 0;
        rx_data[l] <= words[l][word_index[l]];
        word_index[l] = (word_index[l] + 1) % 16;
      end
    end
  end

  // Every control output is 0 or 1 from the first cycle after reset
  task automatic check_known(input string name, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      failures++;
      if (failures <= 20) begin
        $display("[%0t] %s is %b after reset", $time, name, value);
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      cycles_out++;
      for (int l = 0; l < 4; l++) begin
        check_known($sformatf("pcs%0d_tx_valid", l), tx_valid[l]);
        check_known($sformatf("pcs%0d_tx_sof", l), tx_sof[l]);
      end
      check_known("vid0_tvalid", vid0_tvalid);
      check_known("vid0_tlast", vid0_tlast);
      check_known("vid0_tuser", vid0_tuser);
      check_known("vid1_tvalid", vid1_tvalid);
      check_known("vid1_tlast", vid1_tlast);
      check_known("vid1_tuser", vid1_tuser);
      check_known("eth_out_tvalid", eth_out_tvalid);
      check_known("eth_out_tlast", eth_out_tlast);
      check_known("cbus_out_valid", cbus_out_valid);
      check_known("cbus_out_last", cbus_out_last);
      check_known("eth_in_tready", eth_in_tready);
      check_known("cbus_in_ready", cbus_in_ready);
    end
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n) begin
      check_known("reg_ack", reg_ack);
      check_known("reg_err", reg_err);
    end
  end

  // A STATUS read after reset, so that the acknowledge path is exercised
  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_req <= 1'b0;
    end else if (reg_ack === 1'b1) begin
      reg_req <= 1'b0;
    end else if (core_rst_n && cycles_out > 100 && reg_ack === 1'b0) begin
      reg_req <= 1'b1;
    end
  end

  initial begin
    failures = 0;
    cycles_out = 0;
    containers = 0;
    reg_req = 1'b0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    for (int l = 0; l < 4; l++) begin
      rx_valid[l] = 1'b0;
      rx_sof[l] = 1'b0;
      rx_data[l] = 32'd0;
      word_index[l] = 0;
    end
    $display("fourstate: resets low, SRAMs and registers start unknown");
    #200.0;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    $display("fourstate: resets released at %0t, containers on all four links from the next cycle", $time);
    repeat (CYCLES_AFTER_RESET / 2) @(posedge core_clk);
    $display("fourstate: %0d cycles after reset, %0d containers sent, %0d unknown values so far", cycles_out,
             containers, failures);
    repeat (CYCLES_AFTER_RESET / 2) @(posedge core_clk);
    $display("fourstate: %0d cycles after reset, %0d containers sent, %0d unknown values", cycles_out, containers,
             failures);
    if (failures == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

endmodule
