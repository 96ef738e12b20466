// Tunnel adapter switch testbench

`define FAR_DO(l, call) \
  case (l) \
    0: far0.call; \
    1: far1.call; \
    2: far2.call; \
    default: far3.call; \
  endcase

`define FAR_GET(l, target, expr) \
  case (l) \
    0: target = far0.expr; \
    1: target = far1.expr; \
    2: target = far2.expr; \
    default: target = far3.expr; \
  endcase

module tas_tb;
  import tas_pkg::*;
  import tas_tb_pkg::*;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ENABLE0 = 12'h010;
  localparam logic [11:0] ADDR_ENABLE1 = 12'h014;
  localparam logic [11:0] ADDR_POOL = 12'h018;
  localparam logic [11:0] ADDR_DS_DROPS = 12'h060;
  localparam logic [31:0] CONTROL_RESET = {REFRESH_RESET, IDLE_TIMEOUT_RESET};
  localparam logic [31:0] STATUS_RESET = 32'h0100_0000;
  localparam int REG_TIMEOUT = 400;
  localparam real RESET_MIN_NS = 160.0;

  // Tunnel loops take their bound from a variable, so that Verilator keeps
  // them as loops instead of unrolling all 64 iterations into the caller
  int tunnel_count = NUM_TUNNELS;

  // Clocks and resets
  real    period_ns;
  logic   core_clk;
  logic   reg_clk;
  logic   scan_clk;
  logic   core_rst_n;
  logic   reg_rst_n;
  longint cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 13.33;
    end
    core_clk = 0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    reg_clk = 0;
    forever #20.0 reg_clk = ~reg_clk;
  end

  initial begin
    cycle = 0;
  end

  always @(negedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Link pins
  logic [3:0][31:0] rx_data;
  logic [3:0]       rx_valid;
  logic [3:0]       rx_sof;
  logic [3:0][7:0]  tx_data;
  logic [3:0]       tx_valid;
  logic [3:0]       tx_sof;

  // Egress pins
  logic [63:0] vid0_tdata;
  logic [7:0]  vid0_tkeep;
  logic        vid0_tlast;
  logic        vid0_tuser;
  logic [5:0]  vid0_tdest;
  logic        vid0_tvalid;
  logic        vid0_tready;
  logic [63:0] vid1_tdata;
  logic [7:0]  vid1_tkeep;
  logic        vid1_tlast;
  logic        vid1_tuser;
  logic [5:0]  vid1_tdest;
  logic        vid1_tvalid;
  logic        vid1_tready;
  logic [31:0] eth_out_tdata;
  logic [3:0]  eth_out_tkeep;
  logic        eth_out_tlast;
  logic [5:0]  eth_out_tdest;
  logic        eth_out_tvalid;
  logic        eth_out_tready;
  logic [15:0] cbus_out_data;
  logic [5:0]  cbus_out_tunnel;
  logic        cbus_out_last;
  logic        cbus_out_valid;
  logic        cbus_out_ready;

  // Downstream pins
  logic [31:0] eth_in_tdata;
  logic [3:0]  eth_in_tkeep;
  logic        eth_in_tlast;
  logic [5:0]  eth_in_tdest;
  logic        eth_in_tvalid;
  logic        eth_in_tready;
  logic [15:0] cbus_in_data;
  logic [5:0]  cbus_in_tunnel;
  logic        cbus_in_last;
  logic        cbus_in_valid;
  logic        cbus_in_ready;

  // Register and scan pins
  logic        reg_req;
  logic        reg_ack;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_err;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  // Results
  int    errors;
  bit    finished;
  string test_name;
  int    seed;
  longint watchdog_limit;

  // Directed case under way, named with each error
  string case_name;
  string failed_case;

  function automatic void fail(string message);
    errors++;
    if (errors == 1) begin
      failed_case = case_name;
    end
    if (errors <= 40) begin
      $display("[%0.1f ns, cycle %0d] ERROR %s%s", $realtime, cycle, case_name == "" ? "" : {"(", case_name, ") "},
               message);
    end
    if (errors == 40) begin
      $display("further errors are counted, not shown");
    end
  endfunction

  // End the run two cycles after its first error, so that a faulty block
  // fails at once instead of at its drain limit or the watchdog. The two
  // cycles let the errors of the same step print with it. What is still
  // expected then was cut off by the stop, so it is not listed.
  bit stopped;

  initial begin : stop_on_error
    #1.0;
    wait (errors > 0);
    repeat (2) @(posedge core_clk);
    note("stopping at the first error");
    stopped = 1;
    finish_run();
  end

  function automatic void note(string message);
    $display("[%0.1f ns, cycle %0d] %s", $realtime, cycle, message);
  endfunction

  function automatic void begin_case(string name);
    case_name = name;
    note($sformatf("case %s", name));
  endfunction

  function automatic void end_case();
    note($sformatf("case %s done", case_name));
    case_name = "";
  endfunction

  // Block under test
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
    .vid0_tready     (vid0_tready),
    .vid1_tdata      (vid1_tdata),
    .vid1_tkeep      (vid1_tkeep),
    .vid1_tlast      (vid1_tlast),
    .vid1_tuser      (vid1_tuser),
    .vid1_tdest      (vid1_tdest),
    .vid1_tvalid     (vid1_tvalid),
    .vid1_tready     (vid1_tready),
    .eth_out_tdata   (eth_out_tdata),
    .eth_out_tkeep   (eth_out_tkeep),
    .eth_out_tlast   (eth_out_tlast),
    .eth_out_tdest   (eth_out_tdest),
    .eth_out_tvalid  (eth_out_tvalid),
    .eth_out_tready  (eth_out_tready),
    .eth_in_tdata    (eth_in_tdata),
    .eth_in_tkeep    (eth_in_tkeep),
    .eth_in_tlast    (eth_in_tlast),
    .eth_in_tdest    (eth_in_tdest),
    .eth_in_tvalid   (eth_in_tvalid),
    .eth_in_tready   (eth_in_tready),
    .cbus_out_data   (cbus_out_data),
    .cbus_out_tunnel (cbus_out_tunnel),
    .cbus_out_last   (cbus_out_last),
    .cbus_out_valid  (cbus_out_valid),
    .cbus_out_ready  (cbus_out_ready),
    .cbus_in_data    (cbus_in_data),
    .cbus_in_tunnel  (cbus_in_tunnel),
    .cbus_in_last    (cbus_in_last),
    .cbus_in_valid   (cbus_in_valid),
    .cbus_in_ready   (cbus_in_ready),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_err         (reg_err),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Reference model, scoreboard and far ends
  tas_ref_model model (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_data        (rx_data),
    .rx_valid       (rx_valid),
    .rx_sof         (rx_sof),
    .eth_in_tdata   (eth_in_tdata),
    .eth_in_tkeep   (eth_in_tkeep),
    .eth_in_tlast   (eth_in_tlast),
    .eth_in_tdest   (eth_in_tdest),
    .eth_in_tvalid  (eth_in_tvalid),
    .eth_in_tready  (eth_in_tready),
    .cbus_in_data   (cbus_in_data),
    .cbus_in_tunnel (cbus_in_tunnel),
    .cbus_in_last   (cbus_in_last),
    .cbus_in_valid  (cbus_in_valid),
    .cbus_in_ready  (cbus_in_ready)
  );

  tas_scoreboard scoreboard ();

  tas_far_end far0 (.clk(core_clk), .core_rst_n(core_rst_n), .link(2'd0), .rx_data(rx_data[0]),
                    .rx_valid(rx_valid[0]), .rx_sof(rx_sof[0]), .tx_data(tx_data[0]), .tx_valid(tx_valid[0]),
                    .tx_sof(tx_sof[0]));
  tas_far_end far1 (.clk(core_clk), .core_rst_n(core_rst_n), .link(2'd1), .rx_data(rx_data[1]),
                    .rx_valid(rx_valid[1]), .rx_sof(rx_sof[1]), .tx_data(tx_data[1]), .tx_valid(tx_valid[1]),
                    .tx_sof(tx_sof[1]));
  tas_far_end far2 (.clk(core_clk), .core_rst_n(core_rst_n), .link(2'd2), .rx_data(rx_data[2]),
                    .rx_valid(rx_valid[2]), .rx_sof(rx_sof[2]), .tx_data(tx_data[2]), .tx_valid(tx_valid[2]),
                    .tx_sof(tx_sof[2]));
  tas_far_end far3 (.clk(core_clk), .core_rst_n(core_rst_n), .link(2'd3), .rx_data(rx_data[3]),
                    .rx_valid(rx_valid[3]), .rx_sof(rx_sof[3]), .tx_data(tx_data[3]), .tx_valid(tx_valid[3]),
                    .tx_sof(tx_sof[3]));

  // Handshake checkers on the six ports
  tas_stream_checker #(.WIDTH(80), .NAME("vid0"), .BLOCK_IS_MASTER(1)) check_vid0 (
    .clk(core_clk), .rst_n(core_rst_n), .valid(vid0_tvalid), .ready(vid0_tready),
    .payload({vid0_tdata, vid0_tkeep, vid0_tlast, vid0_tuser, vid0_tdest}));
  tas_stream_checker #(.WIDTH(80), .NAME("vid1"), .BLOCK_IS_MASTER(1)) check_vid1 (
    .clk(core_clk), .rst_n(core_rst_n), .valid(vid1_tvalid), .ready(vid1_tready),
    .payload({vid1_tdata, vid1_tkeep, vid1_tlast, vid1_tuser, vid1_tdest}));
  tas_stream_checker #(.WIDTH(43), .NAME("eth_out"), .BLOCK_IS_MASTER(1)) check_eth_out (
    .clk(core_clk), .rst_n(core_rst_n), .valid(eth_out_tvalid), .ready(eth_out_tready),
    .payload({eth_out_tdata, eth_out_tkeep, eth_out_tlast, eth_out_tdest}));
  tas_stream_checker #(.WIDTH(23), .NAME("cbus_out"), .BLOCK_IS_MASTER(1)) check_cbus_out (
    .clk(core_clk), .rst_n(core_rst_n), .valid(cbus_out_valid), .ready(cbus_out_ready),
    .payload({cbus_out_data, cbus_out_tunnel, cbus_out_last}));
  tas_stream_checker #(.WIDTH(43), .NAME("eth_in"), .BLOCK_IS_MASTER(0)) check_eth_in (
    .clk(core_clk), .rst_n(core_rst_n), .valid(eth_in_tvalid), .ready(eth_in_tready),
    .payload({eth_in_tdata, eth_in_tkeep, eth_in_tlast, eth_in_tdest}));
  tas_stream_checker #(.WIDTH(23), .NAME("cbus_in"), .BLOCK_IS_MASTER(0)) check_cbus_in (
    .clk(core_clk), .rst_n(core_rst_n), .valid(cbus_in_valid), .ready(cbus_in_ready),
    .payload({cbus_in_data, cbus_in_tunnel, cbus_in_last}));

  // Block reset: forget expectations and far-end membership
  always @(negedge core_rst_n) begin
    scoreboard.flush();
    for (int l = 0; l < NUM_LINKS; l++) begin
      `FAR_DO(l, refresh_limit = int'(REFRESH_RESET) + 200)
      `FAR_DO(l, last_block_credit = -1)
    end
    for (int t = 0; t < tunnel_count; t++) begin
      far0.set_member(t, 0);
      far1.set_member(t, 0);
      far2.set_member(t, 0);
      far3.set_member(t, 0);
    end
  end

  // Control outputs are known once the block is out of reset
  int since_core_reset;
  bit reset_seen;

  initial begin
    reset_seen = 0;
  end

  always @(posedge core_rst_n) begin
    reset_seen = 1;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      since_core_reset <= 0;
    end else begin
      since_core_reset <= since_core_reset + 1;
      if (since_core_reset > 2 && $isunknown({tx_valid, tx_sof, vid0_tvalid, vid0_tlast, vid0_tuser,
                                               vid1_tvalid, vid1_tlast, vid1_tuser, eth_out_tvalid,
                                               eth_out_tlast, cbus_out_valid, cbus_out_last, eth_in_tready,
                                               cbus_in_ready})) begin
        fail("a control output is unknown after reset");
      end
    end
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n && $isunknown({reg_ack, reg_err})) begin
      fail("reg_ack or reg_err unknown after reset");
    end
  end

  // Egress sinks
  int          ready_mode [NUM_ADAPTERS];
  int unsigned beats_of [NUM_ADAPTERS][NUM_TUNNELS];
  int unsigned closes_of [NUM_TUNNELS];
  logic [7:0]  close_keep [NUM_TUNNELS];
  int          close_port [NUM_TUNNELS];
  longint      close_cycle [NUM_TUNNELS];

  function automatic logic ready_value(int adapter);
    case (ready_mode[adapter])
      0: return 1'b1;
      1: return 1'($urandom);
      default: return 1'b0;
    endcase
  endfunction

  always @(posedge core_clk) begin
    vid0_tready <= ready_value(0);
    vid1_tready <= ready_value(1);
    eth_out_tready <= ready_value(2);
    cbus_out_ready <= ready_value(3);
  end

  // Tunnels of the packets closed at each port, in order
  bit order_record;
  int order_seen [NUM_ADAPTERS][$];

  function automatic void take_beat(int adapter, int t, logic [63:0] data, logic [7:0] keep, logic last,
                                    logic user);
    beat_t b;
    b = '0;
    b.data = data;
    b.keep = keep;
    b.last = last;
    b.user = user;
    beats_of[adapter][t]++;
    if (last && order_record) begin
      order_seen[adapter].push_back(t);
    end
    if (last && user) begin
      closes_of[t]++;
      close_cycle[t] = cycle;
      close_keep[t] = keep;
      close_port[t] = adapter;
    end
    scoreboard.observe_beat(adapter, t, b);
  endfunction

  // Latency: last word sampled at the pins to first payload beat taken at a
  // video port. A closing beat of the tunnel's previous packet has no bytes and
  // is passed over.
  int     latency_tunnel;
  int     latency_last;
  bit     latency_armed;
  longint latency_sampled;
  int     latency_max;
  int     latency_count;
  int     pin_words [NUM_LINKS];
  logic [31:0] pin_header [NUM_LINKS];

  initial begin
    latency_tunnel = -1;
    latency_armed = 0;
    latency_max = 0;
    latency_count = 0;
  end

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        if (rx_valid[l]) begin
          if (rx_sof[l]) begin
            pin_words[l] = 1;
            pin_header[l] = rx_data[l];
          end else if (pin_words[l] > 0) begin
            pin_words[l]++;
          end
          if (pin_words[l] == CONTAINER_WORDS) begin
            pin_words[l] = 0;
            if (hdr_class(pin_header[l]) == CLASS_VIDEO && int'(hdr_tunnel(pin_header[l])) == latency_tunnel) begin
              latency_sampled = cycle;
              latency_armed = 1;
            end
          end
        end
      end
      if (vid0_tvalid && vid0_tready) begin
        if (latency_armed && int'(vid0_tdest) == latency_tunnel && vid0_tkeep != 8'd0) begin
          latency_armed = 0;
          latency_count++;
          note($sformatf("latency: tunnel %0d, last word sampled at cycle %0d, first beat taken on vid0 at cycle %0d: %0d cycles",
                         latency_tunnel, latency_sampled, cycle, cycle - latency_sampled));
          latency_last = int'(cycle - latency_sampled);
          if (latency_last > latency_max) latency_max = latency_last;
        end
        take_beat(0, int'(vid0_tdest), vid0_tdata, vid0_tkeep, vid0_tlast, vid0_tuser);
      end
      if (vid1_tvalid && vid1_tready) begin
        if (latency_armed && int'(vid1_tdest) == latency_tunnel && vid1_tkeep != 8'd0) begin
          latency_armed = 0;
          latency_count++;
          note($sformatf("latency: tunnel %0d, last word sampled at cycle %0d, first beat taken on vid1 at cycle %0d: %0d cycles",
                         latency_tunnel, latency_sampled, cycle, cycle - latency_sampled));
          latency_last = int'(cycle - latency_sampled);
          if (latency_last > latency_max) latency_max = latency_last;
        end
        take_beat(1, int'(vid1_tdest), vid1_tdata, vid1_tkeep, vid1_tlast, vid1_tuser);
      end
      if (eth_out_tvalid && eth_out_tready) begin
        take_beat(2, int'(eth_out_tdest), {32'd0, eth_out_tdata}, {4'd0, eth_out_tkeep}, eth_out_tlast, 1'b0);
      end
      if (cbus_out_valid && cbus_out_ready) begin
        take_beat(3, int'(cbus_out_tunnel), {48'd0, cbus_out_data}, 8'h03, cbus_out_last, 1'b0);
      end
    end else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        pin_words[l] = 0;
      end
    end
  end

  // Downstream sources
  int         eth_queue_tunnel [$];
  int         eth_queue_length [$];
  logic [7:0] eth_current [$];
  int         eth_tunnel_now;
  bit         eth_busy;
  int         eth_position;
  int         eth_beat_bytes;
  int         eth_gap;
  int         cbus_queue_tunnel [$];
  int         cbus_queue_length [$];
  logic [7:0] cbus_current [$];
  int         cbus_tunnel_now;
  bit         cbus_busy;
  int         cbus_position;
  int         cbus_gap;
  bit          ds_pause;

  function automatic void queue_eth(int t, int bytes);
    eth_queue_tunnel.push_back(t);
    eth_queue_length.push_back(bytes);
  endfunction

  function automatic void queue_cbus(int t, int bytes);
    cbus_queue_tunnel.push_back(t);
    cbus_queue_length.push_back(bytes);
  endfunction

  function automatic bit downstream_idle();
    return (ds_pause || eth_queue_tunnel.size() == 0 && cbus_queue_tunnel.size() == 0) && !eth_busy &&
           !eth_in_tvalid && !cbus_busy && !cbus_in_valid;
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      eth_in_tvalid <= 0;
      if (eth_busy && eth_position > 0) begin
        eth_busy = 0;
        eth_position = 0;
      end
    end else begin
      if (eth_in_tvalid && eth_in_tready) begin
        eth_position += eth_beat_bytes;
        if (eth_in_tlast) begin
          eth_busy = 0;
          eth_position = 0;
        end
      end
      if (!eth_in_tvalid || eth_in_tready) begin
        if (!eth_busy && !ds_pause && eth_queue_tunnel.size() > 0) begin
          int length;
          eth_tunnel_now = eth_queue_tunnel.pop_front();
          length = eth_queue_length.pop_front();
          eth_current.delete();
          for (int j = 0; j < length; j++) begin
            eth_current.push_back(8'($urandom));
          end
          eth_busy = 1;
          eth_position = 0;
        end
        if (eth_busy && $urandom_range(99, 0) >= eth_gap) begin
          logic [31:0] data;
          logic [3:0] keep;
          int count;
          count = eth_current.size() - eth_position;
          if (count > 4) count = 4;
          data = '0;
          keep = '0;
          for (int k = 0; k < count; k++) begin
            data[8 * k +: 8] = eth_current[eth_position + k];
            keep[k] = 1'b1;
          end
          eth_beat_bytes = count;
          eth_in_tdata <= data;
          eth_in_tkeep <= keep;
          eth_in_tlast <= eth_position + count == eth_current.size();
          eth_in_tdest <= 6'(eth_tunnel_now);
          eth_in_tvalid <= 1;
        end else begin
          eth_in_tvalid <= 0;
        end
      end
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      cbus_in_valid <= 0;
      if (cbus_busy && cbus_position > 0) begin
        cbus_busy = 0;
        cbus_position = 0;
      end
    end else begin
      if (cbus_in_valid && cbus_in_ready) begin
        cbus_position += 2;
        if (cbus_in_last) begin
          cbus_busy = 0;
          cbus_position = 0;
        end
      end
      if (!cbus_in_valid || cbus_in_ready) begin
        if (!cbus_busy && !ds_pause && cbus_queue_tunnel.size() > 0) begin
          int length;
          cbus_tunnel_now = cbus_queue_tunnel.pop_front();
          length = cbus_queue_length.pop_front();
          cbus_current.delete();
          for (int j = 0; j < length; j++) begin
            cbus_current.push_back(8'($urandom));
          end
          cbus_busy = 1;
          cbus_position = 0;
        end
        if (cbus_busy && $urandom_range(99, 0) >= cbus_gap) begin
          cbus_in_data <= {cbus_current[cbus_position + 1], cbus_current[cbus_position]};
          cbus_in_last <= cbus_position + 2 == cbus_current.size();
          cbus_in_tunnel <= 6'(cbus_tunnel_now);
          cbus_in_valid <= 1;
        end else begin
          cbus_in_valid <= 0;
        end
      end
    end
  end

  // Register port master
  int     last_access_cycles;
  logic   previous_req;
  logic   previous_ack;
  logic [31:0] previous_rdata;
  logic   previous_err;

  // Register accesses run in one process, which keeps every call site small.
  // A checked access compares reg_err and the read data and keeps the model in
  // step after a write.
  bit          access_busy;
  int          access_count;
  bit          access_write;
  logic [11:0] access_address;
  logic [31:0] access_data;
  bit          access_checked;
  bit          access_expect_error;
  bit          access_compare;
  logic [31:0] access_expected;
  string       access_label;
  logic [31:0] access_rdata;
  bit          access_err;
  bit          access_done;

  task automatic register_request(input bit write, input logic [11:0] address, input logic [31:0] data,
                                  input bit checked, input bit expect_error, input bit compare,
                                  input logic [31:0] expected, input string what);
    int ticket;
    wait (!access_busy);
    access_write = write;
    access_address = address;
    access_data = data;
    access_checked = checked;
    access_expect_error = expect_error;
    access_compare = compare;
    access_expected = expected;
    access_label = what;
    ticket = access_count;
    access_busy = 1;
    // Wait on the shared count rather than on an expression of the local
    // ticket: each such expression becomes a trigger of its own, and the
    // simulator evaluates every trigger in every scheduling pass
    while (access_count == ticket) @(access_count);
  endtask

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit err, output bit done);
    register_request(write, address, data, 0, 0, 0, 32'd0, "");
    rdata = access_rdata;
    err = access_err;
    done = access_done;
  endtask

  task automatic sw_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0);
    register_request(1, address, data, 1, expect_error, 0, 32'd0, "");
  endtask

  task automatic sw_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    register_request(0, address, 32'd0, 1, expect_error, 0, 32'd0, "");
    data = access_rdata;
  endtask

  task automatic sw_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    register_request(0, address, 32'd0, 1, 0, 1, value, what);
  endtask

  initial begin : register_master
    access_busy = 0;
    access_count = 0;
    forever begin
      int waited;
      wait (access_busy);
      access_done = 0;
      access_err = 0;
      access_rdata = '0;
      @(posedge reg_clk);
      reg_req <= 1;
      reg_write <= access_write;
      reg_addr <= access_address;
      reg_wdata <= access_data;
      if (access_checked && access_write && (access_address == ADDR_ENABLE0 || access_address == ADDR_ENABLE1)) begin
        model.enable_clear_started(access_address == ADDR_ENABLE1 ? 1 : 0, access_data);
      end
      waited = 0;
      forever begin
        @(posedge reg_clk);
        waited++;
        if (!reg_rst_n) begin
          reg_req <= 0;
          break;
        end
        if (reg_ack) begin
          access_rdata = reg_rdata;
          access_err = reg_err;
          access_done = 1;
          last_access_cycles = waited;
          reg_req <= 0;
          break;
        end
        if (waited > REG_TIMEOUT) begin
          fail($sformatf("register access to %h got no reg_ack in %0d reg_clk cycles", access_address,
                         REG_TIMEOUT));
          reg_req <= 0;
          break;
        end
      end
      if (access_done) begin
        waited = 0;
        forever begin
          @(posedge reg_clk);
          if (!reg_ack || !reg_rst_n) begin
            break;
          end
          waited++;
          if (waited > REG_TIMEOUT) begin
            fail($sformatf("reg_ack stuck high after an access to %h", access_address));
            break;
          end
        end
      end
      if (access_checked) begin
        if (!access_done) begin
          fail($sformatf("%s of %h did not complete", access_write ? "write" : "read", access_address));
        end else begin
          if (access_err != access_expect_error) begin
            fail($sformatf("%s %h: reg_err %0d, expected %0d", access_write ? "write to" : "read of", access_address,
                           access_err, access_expect_error));
          end
          if (access_write && !access_err) begin
            sw_written(access_address, access_data);
          end
          if (access_compare && access_rdata != access_expected) begin
            fail($sformatf("%s (%h) reads %h, expected %h", access_label, access_address, access_rdata,
                           access_expected));
          end
        end
      end
      access_count++;
      access_busy = 0;
    end
  end

  // Record the core cycle of each reg_ack rise
  longint ack_rise_cycle;

  always @(posedge reg_ack) begin
    ack_rise_cycle = cycle;
  end

  // Record where and when each tunnel's latest data container started on the
  // reverse links, from the header's class and tunnel byte
  longint tx_data_start [NUM_LINKS][NUM_TUNNELS];
  longint tx_sof_cycle [NUM_LINKS];
  int     tx_byte [NUM_LINKS];

  initial begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      tx_byte[l] = 0;
      for (int t = 0; t < NUM_TUNNELS; t++) begin
        tx_data_start[l][t] = -1;
      end
    end
  end

  always @(posedge core_clk) begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      if (core_rst_n && tx_valid[l]) begin
        if (tx_sof[l]) begin
          tx_byte[l] = 0;
          tx_sof_cycle[l] = cycle;
        end
        if (tx_byte[l] == 3 && tx_data[l][7:6] != CLASS_CREDIT) begin
          tx_data_start[l][tx_data[l][5:0]] = tx_sof_cycle[l];
        end
        tx_byte[l]++;
      end
    end
  end

  // Four-phase rules seen from the master
  always @(posedge reg_clk) begin
    if (reg_rst_n) begin
      if (reg_ack && !previous_ack && !previous_req) begin
        fail("reg_ack rose without reg_req");
      end
      if (previous_ack && !reg_ack && previous_req) begin
        fail("reg_ack fell while reg_req was still high");
      end
      if (previous_ack && reg_ack && previous_req && (reg_rdata != previous_rdata || reg_err != previous_err)) begin
        fail("reg_rdata or reg_err changed while reg_ack was high");
      end
    end
    previous_req <= reg_req && reg_rst_n;
    previous_ack <= reg_ack && reg_rst_n;
    previous_rdata <= reg_rdata;
    previous_err <= reg_err;
  end

  function automatic void sw_written(logic [11:0] address, logic [31:0] data);
    if (address == ADDR_CONTROL) begin
      model.control_written(data);
      set_refresh_limit();
    end else if (address == ADDR_POOL) begin
      model.pool_written(data);
      for (int l = 0; l < NUM_LINKS; l++) begin
        `FAR_DO(l, pool = int'(data[8 * l +: 8]))
      end
    end else if (address == ADDR_ENABLE0 || address == ADDR_ENABLE1) begin
      enable_taken(address == ADDR_ENABLE1 ? 1 : 0, data);
    end else if (address >= 12'h020 && address <= ADDR_DS_DROPS) begin
      model.counter_cleared(address);
    end else if (address >= 12'h400 && address < 12'h800 && address[3:2] == 2'd0) begin
      model.context_written(int'((address - 12'h400) >> 4), data);
    end
  endfunction

  // Take an enable write into the model and the far ends. A case that must
  // act in the cycle in which the write's reg_ack rises, when the interface
  // says the write has taken effect, calls this itself; the call at the end
  // of the handshake then changes nothing.
  function automatic void enable_taken(int half, logic [31:0] data);
    logic [31:0] value_before;
    logic [31:0] value_after;
    value_before = model.enable_word(half);
    model.enable_written(half, data);
    value_after = model.enable_word(half);
    for (int i = 0; i < 32; i++) begin
      int t;
      t = 32 * half + i;
      if (value_before[i] != value_after[i]) begin
        `FAR_DO(model.ctx_link(t), set_member(t, value_after[i]))
        if (value_after[i]) begin
          `FAR_DO(model.ctx_link(t), epoch_enabled(t, model.ctx_epoch(t)))
        end
      end
    end
  endfunction

  function automatic void set_refresh_limit();
    int refresh;
    refresh = int'(model.control[31:16]);
    for (int l = 0; l < NUM_LINKS; l++) begin
      `FAR_DO(l, set_refresh_limit(refresh == 0 ? 0 : refresh + 200))
    end
  endfunction

  function automatic logic [11:0] context_address(int t, int word);
    return 12'(12'h400 + 16 * t + 4 * word);
  endfunction

  function automatic logic [11:0] tunnel_status_address(int t);
    return 12'(12'h800 + 4 * t);
  endfunction

  function automatic logic [11:0] counter_address(int l, int kind);
    return 12'(12'h020 + 16 * l + 4 * kind);
  endfunction

  // Write a tunnel's context with an epoch one past the stored one
  bit epoch_known [NUM_TUNNELS];

  task automatic setup_tunnel(input int t, input logic [1:0] kind, input int l, input int port, input int reserve,
                              input int ds_limit);
    logic [31:0] old_word;
    logic [3:0] epoch;
    // The context SRAM keeps its contents through a core reset, so the stored
    // epoch is read back only until the bench has written the context itself
    if (epoch_known[t]) begin
      old_word = model.ctx_word[t];
    end else begin
      sw_read(context_address(t, 0), old_word);
    end
    epoch = old_word[8:5] + 4'd1;
    setup_tunnel_epoch(t, kind, l, port, epoch, reserve, ds_limit);
  endtask

  // Write a tunnel's context with a given epoch
  task automatic setup_tunnel_epoch(input int t, input logic [1:0] kind, input int l, input int port,
                                    input logic [3:0] epoch, input int reserve, input int ds_limit);
    sw_write(context_address(t, 0), context_word(kind, l, port, epoch, reserve, ds_limit));
    epoch_known[t] = model.ctx_word[t] == context_word(kind, l, port, epoch, reserve, ds_limit);
    `FAR_DO(l, configure(t, kind, reserve, ds_limit))
  endtask

  // Set or clear enable bits, then read them back
  task automatic set_enables(input logic [63:0] mask, input bit on);
    logic [31:0] word;
    for (int half = 0; half < 2; half++) begin
      logic [31:0] bits;
      bits = mask[32 * half +: 32];
      if (bits == 0) continue;
      word = model.enable_word(half);
      word = on ? (word | bits) : (word & ~bits);
      sw_write(half == 1 ? ADDR_ENABLE1 : ADDR_ENABLE0, word);
      sw_expect(half == 1 ? ADDR_ENABLE1 : ADDR_ENABLE0, model.enable_word(half), "ENABLE");
    end
  endtask

  function automatic bit far_ends_know(logic [63:0] mask);
    for (int t = 0; t < tunnel_count; t++) begin
      if (mask[t]) begin
        bit known;
        `FAR_GET(model.ctx_link(t), known, known[t])
        if (!known) return 0;
      end
    end
    return 1;
  endfunction

  // Wait until the far ends hold records for a set of tunnels
  bit          adopt_busy;
  logic [63:0] adopt_mask;
  int          adopt_limit;

  task automatic wait_adopted(input logic [63:0] mask, input int limit = 3000);
    adopt_mask = mask;
    adopt_limit = limit;
    adopt_busy = 1;
    wait (!adopt_busy);
  endtask

  initial begin : adoption_watch
    adopt_busy = 0;
    forever begin
      int waited;
      wait (adopt_busy);
      waited = 0;
      while (!far_ends_know(adopt_mask)) begin
        @(posedge core_clk);
        waited++;
        if (waited > adopt_limit) begin
          fail($sformatf("far ends did not receive records for tunnels %h within %0d cycles", adopt_mask,
                         adopt_limit));
          break;
        end
      end
      adopt_busy = 0;
    end
  end

  // True once the far ends hold the current epoch of every tunnel in a set
  function automatic bit far_ends_current(logic [63:0] mask);
    for (int t = 0; t < tunnel_count; t++) begin
      if (mask[t]) begin
        bit known;
        logic [3:0] epoch;
        `FAR_GET(model.ctx_link(t), known, known[t])
        `FAR_GET(model.ctx_link(t), epoch, epoch[t])
        if (!known || epoch != model.ctx_epoch(t)) return 0;
      end
    end
    return 1;
  endfunction

  // Wait until the far ends take the new epochs of a set of tunnels, at most
  // a number of cycles after a given one
  task automatic wait_epochs(input logic [63:0] mask, input longint since, input int limit, input string what);
    while (!far_ends_current(mask)) begin
      if (cycle - since > limit) begin
        for (int t = 0; t < tunnel_count; t++) begin
          logic [3:0] epoch;
          `FAR_GET(model.ctx_link(t), epoch, epoch[t])
          if (mask[t] && epoch != model.ctx_epoch(t)) begin
            fail($sformatf("%s: far end %0d still holds epoch %0d of tunnel %0d, not %0d, %0d cycles after the enable",
                           what, model.ctx_link(t), epoch, t, model.ctx_epoch(t), limit));
          end
        end
        return;
      end
      @(posedge core_clk);
    end
    note($sformatf("%s: far ends took the new epochs %0d cycles after the enable", what, cycle - since));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Video packets of 1 to 8 fragments until a tunnel has a number queued
  task automatic queue_video(input int l, input int t, input int containers);
    int queued;
    `FAR_GET(l, queued, queued(t))
    while (queued < containers) begin
      int fragments;
      fragments = $urandom_range(8, 1);
      `FAR_DO(l, queue_packet(t, 52 * (fragments - 1) + $urandom_range(52, 1)))
      `FAR_GET(l, queued, queued(t))
    end
  endtask

  function automatic bit far_ends_settled();
    bit ok;
    int left;
    for (int l = 0; l < NUM_LINKS; l++) begin
      `FAR_GET(l, ok, settled())
      if (!ok) return 0;
    end
    return 1;
  endfunction

  function automatic int far_ends_queued(logic [3:0] links);
    int total;
    int count;
    bit held;
    total = 0;
    for (int l = 0; l < NUM_LINKS; l++) begin
      `FAR_GET(l, held, hold_all)
      if (!links[l] || held) continue;
      `FAR_GET(l, count, queued_all())
      total += count;
    end
    return total;
  endfunction

  // Wait until everything sent has arrived and every credit is back. Drains
  // and counter checks also run in processes of their own.
  bit    drain_busy;
  int    drain_limit;
  string drain_label;

  task automatic drain(input int limit, input string what);
    drain_limit = limit;
    drain_label = what;
    drain_busy = 1;
    wait (!drain_busy);
  endtask

  initial begin : drainer
    drain_busy = 0;
    forever begin
      int waited;
      int quiet;
      wait (drain_busy);
      waited = 0;
      quiet = 0;
      while (quiet < 32) begin
        @(posedge core_clk);
        waited++;
        if (scoreboard.pending_beats() == 0 && scoreboard.pending_downstream() == 0 && downstream_idle() &&
            far_ends_queued(4'hF) == 0 && far_ends_settled()) begin
          quiet++;
        end else begin
          quiet = 0;
        end
        if (waited > drain_limit) begin
          fail($sformatf("%s: not drained after %0d cycles (%0d beats, %0d downstream containers, %0d fragments pending)",
                         drain_label, drain_limit, scoreboard.pending_beats(), scoreboard.pending_downstream(),
                         far_ends_queued(4'hF)));
          scoreboard.final_check();
          far0.report_unsettled();
          far1.report_unsettled();
          far2.report_unsettled();
          far3.report_unsettled();
          break;
        end
      end
      if (quiet >= 32) begin
        int extra;
        note($sformatf("%s: drained in %0d cycles", drain_label, waited));
        extra = 0;
        while (!(far0.records_current() && far1.records_current() && far2.records_current() &&
                 far3.records_current()) && extra < int'(model.control[31:16]) + 400) begin
          @(posedge core_clk);
          extra++;
        end
        far0.check_downstream_counts();
        far1.check_downstream_counts();
        far2.check_downstream_counts();
        far3.check_downstream_counts();
      end
      drain_busy = 0;
    end
  end

  // Counters and tunnel state against the model
  bit    check_busy;
  int    check_list [$];
  string check_label;

  task automatic check_counters(input int tunnels [$], input string what);
    check_list = tunnels;
    check_label = what;
    check_busy = 1;
    wait (!check_busy);
  endtask

  initial begin : counter_checker
    check_busy = 0;
    forever begin
      logic [31:0] value;
      int unsigned low;
      int unsigned high;
      string what;
      wait (check_busy);
      what = check_label;
      for (int l = 0; l < NUM_LINKS; l++) begin
        sw_read(counter_address(l, 0), value);
        if (value < model.crc_errors[l] || value > model.crc_errors[l] + model.crc_slack[l]) begin
          fail($sformatf("%s: link %0d CRC_ERRORS %0d, expected %0d (+%0d)", what, l, value, model.crc_errors[l],
                         model.crc_slack[l]));
        end
        sw_read(counter_address(l, 1), value);
        if (value < model.drops[l] || value > model.drops[l] + model.drop_slack[l]) begin
          fail($sformatf("%s: link %0d DROPS %0d, expected %0d (+%0d)", what, l, value, model.drops[l],
                         model.drop_slack[l]));
        end
        sw_read(counter_address(l, 2), value);
        if (value != model.aborts[l]) begin
          fail($sformatf("%s: link %0d ABORTS %0d, expected %0d", what, l, value, model.aborts[l]));
        end
        // A credit container may have ended at the pins but not yet be counted
        low = model.credits[l] == 0 ? 0 : model.credits[l] - 1;
        sw_read(counter_address(l, 3), value);
        high = model.credits[l] + model.credit_slack[l];
        if (value < low || value > high) begin
          fail($sformatf("%s: link %0d CREDITS %0d, expected %0d to %0d", what, l, value, low, high));
        end
      end
      sw_read(ADDR_DS_DROPS, value);
      if (value != model.ds_drops) begin
        fail($sformatf("%s: DS_DROPS %0d, expected %0d", what, value, model.ds_drops));
      end
      sw_read(ADDR_STATUS, value);
      if (value[24:16] != 9'd256 || value[1:0] != model.status_flags()) begin
        fail($sformatf("%s: STATUS %h, expected free_slots 256 and flags %0d", what, value, model.status_flags()));
      end
      foreach (check_list[i]) begin
        check_tunnel_counts(check_list[i], what);
        check_tunnel_status(check_list[i], what);
      end
      note($sformatf("%s: counters of %0d tunnels and 4 links checked", what, check_list.size()));
      check_busy = 0;
    end
  end

  task automatic check_tunnel_counts(input int t, input string what);
    logic [31:0] value;
    if (model.counts_unknown[t]) begin
      note($sformatf("%s: counts of tunnel %0d not checked, a container arrived during its enable clear", what, t));
      return;
    end
    sw_read(context_address(t, 1), value);
    if (value != model.accepted[t]) begin
      fail($sformatf("%s: tunnel %0d accepted count %0d, expected %0d", what, t, value, model.accepted[t]));
    end
    sw_read(context_address(t, 2), value);
    if (value != model.dropped[t]) begin
      fail($sformatf("%s: tunnel %0d dropped count %0d, expected %0d", what, t, value, model.dropped[t]));
    end
    sw_read(context_address(t, 3), value);
    if (value != model.aborted[t]) begin
      fail($sformatf("%s: tunnel %0d aborted count %0d, expected %0d", what, t, value, model.aborted[t]));
    end
  endtask

  task automatic check_tunnel_status(input int t, input string what);
    logic [31:0] value;
    sw_read(tunnel_status_address(t), value);
    if (value[8:0] != 0 || value[10] != model.loaded[t] ||
        (!model.counts_unknown[t] && (value[21:12] != model.released[t] || value[31:22] != model.expected[t]))) begin
      fail($sformatf("%s: tunnel %0d TUNNEL_STATUS %h: occupancy %0d loaded %0d released %0d expected %0d; model: occupancy 0 loaded %0d released %0d expected %0d",
                     what, t, value, value[8:0], value[10], value[21:12], value[31:22], model.loaded[t],
                     model.released[t], model.expected[t]));
    end
  endtask

  // Read TUNNEL_STATUS until the occupancy is the one wanted (at least, when
  // more than 0 is wanted)
  task automatic poll_occupancy(input int t, input int wanted, input int tries);
    logic [31:0] value;
    for (int i = 0; i < tries; i++) begin
      sw_read(tunnel_status_address(t), value);
      if (wanted == 0 ? value[8:0] == 0 : int'(value[8:0]) >= wanted) return;
    end
    fail($sformatf("tunnel %0d occupancy never reached %0d: TUNNEL_STATUS %h", t, wanted, value));
  endtask

  function automatic void add_tunnels(ref int list [$], input logic [63:0] mask);
    logic [63:0] left;
    left = mask;
    while (left != 0) begin
      for (int t = 0; t < tunnel_count; t++) begin
        if (left[t]) begin
          list.push_back(t);
          left[t] = 1'b0;
          break;
        end
      end
    end
  endfunction

  // Resets, asserted a little after a clock edge and never on it
  task automatic pulse_core_reset(input real ns);
    #1.0;
    note($sformatf("core reset for %0.1f ns", ns));
    core_rst_n = 0;
    #(ns);
    core_rst_n = 1;
  endtask

  task automatic pulse_reg_reset(input real ns);
    #1.0;
    note($sformatf("register-port reset for %0.1f ns", ns));
    reg_rst_n = 0;
    #(ns);
    reg_rst_n = 1;
  endtask

  task automatic pulse_both_resets(input real ns);
    #1.0;
    note($sformatf("core and register-port resets for %0.1f ns", ns));
    core_rst_n = 0;
    reg_rst_n = 0;
    #(ns);
    core_rst_n = 1;
    reg_rst_n = 1;
  endtask

  // Workload configuration: OPEN_ENTRIES video tunnels a link with reserve 2
  // and a pool of 24, and one store-and-forward tunnel a link for downstream
  // traffic (Ethernet on links 0 and 2, control on links 1 and 3)
  logic [63:0] video_mask;
  logic [63:0] store_mask;

  function automatic int video_tunnel(int l, int i);
    return 16 * l + i;
  endfunction

  function automatic int store_tunnel(int l);
    return 16 * l + 15;
  endfunction

  task automatic workload_config(input int ds_limit = 16);
    video_mask = '0;
    store_mask = '0;
    // A refresh of 256 cycles keeps idle reverse links reporting often
    sw_write(ADDR_CONTROL, {16'd256, 16'd1024});
    sw_write(ADDR_POOL, 32'h1818_1818);
    for (int l = 0; l < NUM_LINKS; l++) begin
      for (int i = 0; i < OPEN_ENTRIES; i++) begin
        setup_tunnel(video_tunnel(l, i), CLASS_VIDEO, l, i % 2, 2, 0);
        video_mask[video_tunnel(l, i)] = 1;
      end
      if (l % 2 == 0) begin
        setup_tunnel(store_tunnel(l), CLASS_ETH, l, 0, ETH_MIN_LIMIT, ds_limit);
      end else begin
        setup_tunnel(store_tunnel(l), CLASS_CBUS, l, 0, CBUS_MIN_LIMIT, ds_limit);
      end
      store_mask[store_tunnel(l)] = 1;
    end
    set_enables(video_mask | store_mask, 1);
    wait_adopted(video_mask | store_mask);
    note($sformatf("workload configuration: %0d video tunnels, 4 store-and-forward tunnels", 4 * OPEN_ENTRIES));
  endtask

  function automatic void queue_workload_downstream(int frames);
    for (int i = 0; i < frames; i++) begin
      queue_eth(store_tunnel(0), $urandom_range(ETH_MAX_BYTES / 2, 64));
      queue_eth(store_tunnel(2), $urandom_range(ETH_MAX_BYTES / 2, 64));
      queue_cbus(store_tunnel(1), 2 * $urandom_range(CBUS_MAX_BYTES / 2, 1));
      queue_cbus(store_tunnel(3), 2 * $urandom_range(CBUS_MAX_BYTES / 2, 1));
    end
  endfunction

  // Mean interval between container starts over the first count starts
  function automatic real start_interval(int l, int count);
    longint first;
    longint last;
    int have;
    `FAR_GET(l, have, starts.size())
    if (have < count + 1) return 1.0e9;
    `FAR_GET(l, first, starts[0])
    `FAR_GET(l, last, starts[count])
    return real'(last - first) / real'(count);
  endfunction

  function automatic void measure_all(bit on);
    for (int l = 0; l < NUM_LINKS; l++) begin
      `FAR_DO(l, measure = on)
      if (on) begin
        `FAR_DO(l, starts.delete())
      end
    end
  endfunction

  function automatic void hold_far_ends(bit on);
    for (int l = 0; l < NUM_LINKS; l++) begin
      `FAR_DO(l, hold_all = on)
    end
  endfunction

  // Stop or resume the far ends' own credit containers
  function automatic void far_records(bit on);
    for (int l = 0; l < NUM_LINKS; l++) begin
      `FAR_DO(l, credit_period = on ? 256 : 0)
    end
  endfunction

  function automatic void finish_far_ends();
    for (int l = 0; l < NUM_LINKS; l++) begin
      `FAR_DO(l, finish_packets())
    end
  endfunction

  function automatic int min_starts();
    int lowest;
    int have;
    lowest = 1 << 30;
    for (int l = 0; l < NUM_LINKS; l++) begin
      `FAR_GET(l, have, starts.size())
      if (have < lowest) lowest = have;
    end
    return lowest;
  endfunction

  // Runs

  // Sustained workload on all four links
  task automatic test_workload();
    int tunnels [$];
    real slowest;
    int target;
    longint next_report;
    watchdog_limit = 60000;
    workload_config();
    for (int l = 0; l < NUM_LINKS; l++) begin
      for (int i = 0; i < OPEN_ENTRIES; i++) begin
        queue_video(l, video_tunnel(l, i), 2300 / OPEN_ENTRIES + 8);
      end
    end
    queue_workload_downstream(6);
    note("workload: traffic queued on all links and downstream");
    wait_cycles(100);
    measure_all(1);
    target = 2001;
    next_report = cycle + 4000;
    while (min_starts() < target) begin
      // Step at most 500 cycles, and no further than the last start needed
      wait_cycles(16 * (target - min_starts()) < 500 ? 16 * (target - min_starts()) : 500);
      if (eth_queue_tunnel.size() == 0) begin
        queue_eth(store_tunnel(0), $urandom_range(ETH_MAX_BYTES / 2, 64));
        queue_eth(store_tunnel(2), $urandom_range(ETH_MAX_BYTES / 2, 64));
      end
      if (cbus_queue_tunnel.size() == 0) begin
        queue_cbus(store_tunnel(1), 2 * $urandom_range(CBUS_MAX_BYTES / 2, 1));
        queue_cbus(store_tunnel(3), 2 * $urandom_range(CBUS_MAX_BYTES / 2, 1));
      end
      if (cycle >= next_report) begin
        note($sformatf("workload: %0d container starts on the slowest link, %0d beats taken, %0d downstream containers",
                       min_starts(), scoreboard.beats_seen[0] + scoreboard.beats_seen[1],
                       scoreboard.downstream_seen));
        next_report += 4000;
      end
    end
    finish_far_ends();
    measure_all(0);
    slowest = 0.0;
    for (int l = 0; l < NUM_LINKS; l++) begin
      real interval;
      interval = start_interval(l, target - 1);
      note($sformatf("workload: link %0d mean interval %0.3f cycles over %0d containers", l, interval, target - 1));
      if (interval > slowest) slowest = interval;
    end
    $display("FIGURE container_cycles %0.3f", slowest);
    if (slowest > 16.0) begin
      fail($sformatf("workload: mean container interval %0.3f cycles, above 16", slowest));
    end
    drain(6000, "workload");
    add_tunnels(tunnels, store_mask & 64'h0000_0000_0000_8000);
    check_counters(tunnels, "workload");
    for (int l = 0; l < NUM_LINKS; l++) begin
      if (model.crc_errors[l] != 0 || model.drops[l] != 0 || model.aborts[l] != 0) begin
        fail($sformatf("workload: link %0d lost containers (%0d CRC errors, %0d drops, %0d aborts)", l,
                       model.crc_errors[l], model.drops[l], model.aborts[l]));
      end
    end
    if (scoreboard.downstream_seen < 40) begin
      fail($sformatf("workload: only %0d downstream containers arrived", scoreboard.downstream_seen));
    end
    note($sformatf("workload: %0d containers committed, %0d downstream containers checked", model.committed_total,
                   scoreboard.downstream_seen));
  endtask

  // Uncontended latency, one container at a time on every link and port
  task automatic test_latency();
    logic [63:0] mask;
    watchdog_limit = 20000;
    mask = '0;
    // Enable the tunnels of all four links in one write, so that the four
    // framers start their credit containers together and contend for records
    for (int l = 0; l < NUM_LINKS; l++) begin
      setup_tunnel(2 * l, CLASS_VIDEO, l, 0, 2, 0);
      setup_tunnel(2 * l + 1, CLASS_VIDEO, l, 1, 2, 0);
      mask[2 * l] = 1;
      mask[2 * l + 1] = 1;
    end
    set_enables(mask, 1);
    wait_adopted(mask);
    // The far ends' own credit containers would contend with the measured
    // containers, and nothing here needs them
    far_records(0);
    wait_cycles(100);
    for (int trial = 0; trial < 16; trial++) begin
      int l;
      int t;
      int waited;
      int value_before;
      l = trial % NUM_LINKS;
      t = 2 * l + (trial / NUM_LINKS) % 2;
      latency_tunnel = t;
      value_before = latency_count;
      `FAR_DO(l, queue_packet(t, $urandom_range(52, 1)))
      waited = 0;
      while (latency_count == value_before && waited < 400) begin
        @(posedge core_clk);
        waited++;
      end
      if (latency_count == value_before) begin
        fail($sformatf("latency: container of tunnel %0d never reached its video port", t));
      end
      wait_cycles($urandom_range(40, 12));
    end
    latency_tunnel = -1;
    far_records(1);
    note($sformatf("latency: %0d containers measured, largest %0d cycles", latency_count, latency_max));
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_max > 12) begin
      fail($sformatf("latency: %0d cycles, above the bound of 12", latency_max));
    end

    // Start all four credit containers together, with each link in turn the
    // last one that the record server grants: a lone credit container on that
    // link sets the server's turn, then a short refresh makes every link due
    for (int l = 0; l < NUM_LINKS; l++) begin
      `FAR_DO(l, queue_packet(2 * l, 8))
      wait_cycles(128);
      sw_write(ADDR_CONTROL, {16'd64, IDLE_TIMEOUT_RESET});
      sw_write(ADDR_CONTROL, CONTROL_RESET);
      wait_cycles(40);
    end
    note("latency: four credit containers started together four times");
    drain(3000, "latency");
    begin
      int tunnels [$];
      add_tunnels(tunnels, mask);
      check_counters(tunnels, "latency");
    end
    reserve_two_aborts();
    latency_against_abort();
    moved_same_port_early();
    latency_against_same_port_abort();
  endtask

  // Store-and-forward packets at the workload's limits, then oversize ones
  task automatic test_store_forward();
    int tunnels [$];
    int sizes [3] = '{64, 200, ETH_MAX_BYTES};
    watchdog_limit = 60000;
    workload_config();
    for (int l = 0; l < NUM_LINKS; l++) begin
      for (int i = 0; i < OPEN_ENTRIES - 1; i++) begin
        queue_video(l, video_tunnel(l, i), 10);
      end
    end
    foreach (sizes[k]) begin
      far0.queue_packet(store_tunnel(0), sizes[k]);
      far2.queue_packet(store_tunnel(2), sizes[2 - k]);
    end
    far1.queue_packet(store_tunnel(1), CBUS_MAX_BYTES);
    far1.queue_packet(store_tunnel(1), 2);
    far3.queue_packet(store_tunnel(3), 100);
    far3.queue_packet(store_tunnel(3), CBUS_MAX_BYTES);

    // Some downstream traffic alongside
    queue_eth(store_tunnel(0), 64);
    queue_eth(store_tunnel(2), 200);
    queue_cbus(store_tunnel(1), CBUS_MAX_BYTES);
    note("store_forward: frames of 64, 200 and 1518 bytes and 256-byte messages queued with video");
    drain(40000, "store_forward at the limits");
    add_tunnels(tunnels, store_mask & 64'h8000_0000_0000_8000);
    check_counters(tunnels, "store_forward at the limits");
    for (int l = 0; l < NUM_LINKS; l++) begin
      if (model.aborts[l] != 0 || model.drops[l] != 0) begin
        fail($sformatf("store_forward: link %0d saw %0d aborts and %0d drops at the limits", l, model.aborts[l],
                       model.drops[l]));
      end
    end

    // One Ethernet frame and one message over their reserves, each followed by a good one
    far0.queue_packet(store_tunnel(0), 1600);
    far0.queue_packet(store_tunnel(0), ETH_MAX_BYTES);
    far3.queue_packet(store_tunnel(3), 300);
    far3.queue_packet(store_tunnel(3), CBUS_MAX_BYTES);
    note("store_forward: a 1600-byte frame on link 0 and a 300-byte message on link 3");
    drain(20000, "store_forward oversize");
    check_counters(tunnels, "store_forward oversize");
    if (model.aborts[0] != 1 || model.aborted[store_tunnel(0)] != 1 || model.drops[0] != 1) begin
      fail($sformatf("store_forward: the oversize frame gave %0d aborts and %0d drops, expected 1 and 1",
                     model.aborts[0], model.drops[0]));
    end
    if (model.aborts[3] != 1 || model.aborted[store_tunnel(3)] != 1 || model.drops[3] != 1) begin
      fail($sformatf("store_forward: the oversize message gave %0d aborts and %0d drops, expected 1 and 1",
                     model.aborts[3], model.drops[3]));
    end
    disable_open_frame();
    enable_clear_race();
    two_slot_chains();
    eth_short_fragments();
    unused_records_of_tunnel_zero();
  endtask

  // F4: tunnel 0 is an Ethernet tunnel of link 3 in epoch 0 (its context
  // written with epoch 15, then with epoch 0), video tunnel 1 on link 3
  // sends upstream, and eth_in sends frames for tunnel 0. The records that
  // follow tunnel 0's data containers on pcs3_tx carry tunnel 0 and epoch 0
  // like an unused record's fields, and the far ends check that every
  // unused record is 0.
  localparam int UNUSED_FRAMES = 0;
  localparam int UNUSED_VIDEO = 1;

  task automatic unused_records_of_tunnel_zero();
    begin_case("F4 unused records after downstream containers of tunnel 0 in epoch 0");
    watchdog_limit = cycle + 20000;
    clear_all_tunnels();
    sw_write(ADDR_CONTROL, {16'd64, 16'd0});
    setup_tunnel_epoch(UNUSED_FRAMES, CLASS_ETH, 3, 0, 4'd15, ETH_MIN_LIMIT, 4);
    setup_tunnel(UNUSED_FRAMES, CLASS_ETH, 3, 0, ETH_MIN_LIMIT, 4);
    setup_tunnel(UNUSED_VIDEO, CLASS_VIDEO, 3, 0, 2, 0);
    if (model.ctx_epoch(UNUSED_FRAMES) != 4'd0) begin
      fail($sformatf("tunnel %0d written in epoch %0d, not 0", UNUSED_FRAMES, model.ctx_epoch(UNUSED_FRAMES)));
    end
    set_enables((64'd1 << UNUSED_FRAMES) | (64'd1 << UNUSED_VIDEO), 1);
    wait_epochs((64'd1 << UNUSED_FRAMES) | (64'd1 << UNUSED_VIDEO), cycle, 3000, case_name);
    far3.queue_packet(UNUSED_VIDEO, 12 * PAYLOAD_BYTES);
    for (int k = 0; k < 3; k++) begin
      queue_eth(UNUSED_FRAMES, 2 * PAYLOAD_BYTES + 20 * k);
    end
    drain(4000, case_name);
    note($sformatf("F4: %0d downstream containers of tunnel %0d and %0d credit containers on pcs3_tx checked",
                   far3.ds_received[UNUSED_FRAMES], UNUSED_FRAMES, far3.block_credits_seen));
    sw_write(ADDR_CONTROL, CONTROL_RESET);
    end_case();
  endtask

  // Clear the enable of an Ethernet tunnel with one frame queued behind a held
  // eth_out and two fragments of the next frame open, with the idle timer off.
  // The open chain must be freed and credited at once, the queued frame must
  // still go out, and the context write must then succeed.
  task automatic disable_open_frame();
    int t;
    int sent_before;
    int tunnels [$];
    logic [31:0] value;
    begin_case("enable cleared with an open Ethernet frame");
    t = store_tunnel(0);
    sw_write(ADDR_CONTROL, {16'd256, 16'd0});
    ready_mode[2] = 2;
    sent_before = int'(far0.data_sent_tunnel[t]);
    far0.queue_packet(t, 40);
    far0.queue_packet(t, 3 * 52);
    hold_after(0, t, sent_before + 3);
    poll_occupancy(t, 3, 40);
    set_enables(64'd1 << t, 0);
    sw_read(tunnel_status_address(t), value);
    note($sformatf("enable of tunnel %0d cleared with one frame queued and two fragments open: occupancy %0d", t,
                   value[8:0]));
    if (value[8:0] != 9'd1) begin
      fail($sformatf("tunnel %0d occupancy %0d after its enable was cleared, expected 1 (the queued frame)", t,
                     value[8:0]));
    end
    ready_mode[2] = 0;
    poll_occupancy(t, 0, 40);
    setup_tunnel(t, CLASS_ETH, 0, 0, ETH_MIN_LIMIT, 16);
    set_enables(64'd1 << t, 1);
    wait_epochs(64'd1 << t, cycle, 3000, "enable cleared with an open Ethernet frame");
    far0.hold[t] = 0;
    far0.queue_packet(t, 200);
    drain(3000, "enable cleared with an open Ethernet frame");
    tunnels.push_back(t);
    check_counters(tunnels, "enable cleared with an open Ethernet frame");
    end_case();
  endtask

  // Read accepted counts while traffic runs, for a number of cycles. The
  // reads hold off statistics updates, so that they queue in the link ports.
  // A count never runs ahead of the model and never falls.
  task automatic read_counts_during_traffic(input int cycles, input logic [63:0] mask);
    int list [$];
    logic [31:0] value;
    logic [31:0] seen [NUM_TUNNELS];
    longint stop;
    int index;
    int reads;
    add_tunnels(list, mask);
    foreach (list[i]) seen[list[i]] = '0;
    stop = cycle + cycles;
    index = 0;
    reads = 0;
    while (cycle < stop - 40) begin
      int t;
      t = list[index];
      index = (index + 1) % list.size();
      sw_read(context_address(t, 1), value);
      reads++;
      if (value > model.accepted[t] || value < seen[t]) begin
        fail($sformatf("tunnel %0d accepted count read %0d during traffic, model at %0d, last read %0d", t, value,
                       model.accepted[t], seen[t]));
      end
      seen[t] = value;
    end
    while (cycle < stop) @(posedge core_clk);
    note($sformatf("%0d accepted counts read during traffic", reads));
  endtask

  // Lose the first of two containers on every tunnel, so that the sequence
  // check of each tunnel credits its own gap
  task automatic gap_on_every_tunnel();
    logic [63:0] mask;
    begin_case("sequence gap on every tunnel");
    set_enables(video_mask | store_mask, 0);
    mask = '1;
    for (int t = 0; t < tunnel_count; t++) begin
      setup_tunnel(t, CLASS_VIDEO, t / 16, t % 2, 2, 0);
    end
    set_enables(mask, 1);
    wait_adopted(mask);
    for (int t = 0; t < tunnel_count; t++) begin
      `FAR_DO(t / 16, corrupt_data[t] = 1)
      `FAR_DO(t / 16, queue_packet(t, 52))
      `FAR_DO(t / 16, queue_packet(t, 52))
    end
    note("errors: the first of two containers lost on each of the 64 tunnels");
    drain(4000, "sequence gap on every tunnel");
    for (int t = 0; t < tunnel_count; t++) begin
      check_tunnel_status(t, "sequence gap on every tunnel");
    end
    end_case();
  endtask

  // Cases from the review of the context engine's area change. Each runs
  // after the gap case, with every tunnel enabled as a video tunnel of link
  // t / 16, and injects its containers at the far ends, which then send
  // nothing of their own, so that the injected ones follow each other at the
  // pins without a gap.
  localparam int ROW_TUNNEL = 20;
  localparam int ROW_LENGTH = 20;

  // Build a credit container with one record at a given position
  function automatic container_t one_record(int position, logic [31:0] record);
    payload_t payload;
    payload = '0;
    for (int b = 0; b < 4; b++) begin
      payload[4 * position + b] = record[8 * b +: 8];
    end
    return build_container(header_word(CLASS_CREDIT, 6'd0, 1'b0, 1'b0, 6'd52, 4'd0, 10'd0), payload);
  endfunction

  function automatic container_t single_fragment(int t, logic [3:0] epoch, logic [9:0] sequence_number);
    return build_container(header_word(CLASS_VIDEO, 6'(t), 1'b1, 1'b1, 6'(ROW_LENGTH), epoch, sequence_number),
                           random_payload());
  endfunction

  // Two sequence checks of tunnel 20 follow each other on link 1, the second
  // with a gap, so that the second compares with the expected sequence that
  // the first is still writing. Three orders are sent for each position of
  // the record in its credit container: a record with a gap of one and a
  // data container with a gap of one right behind it, a data container and
  // a record with a gap of one, and two data containers with a gap of one.
  // The far end counts every lost container as sent, so a gap credited twice
  // shows there as surplus credit and a gap not credited as credit that
  // never comes back.
  task automatic checks_in_a_row();
    int t;
    logic [3:0] epoch;
    t = ROW_TUNNEL;
    begin_case("D2 two sequence checks in a row, the second with a gap");
    watchdog_limit = cycle + 20000;
    far1.credit_period = 0;
    wait_cycles(2 * CONTAINER_WORDS);
    epoch = far1.epoch[t];
    for (int position = 0; position < RECORDS_PER_CONTAINER; position++) begin
      logic [9:0] sent;

      // Send a record, then a data container
      sent = far1.up_sent[t];
      far1.inject(one_record(position, record_word(6'(t), epoch, sent + 10'd1, far1.ds_released[t])));
      far1.inject(single_fragment(t, epoch, sent + 10'd2));

      // Send a data container, then a record
      far1.inject(single_fragment(t, epoch, sent + 10'd3));
      far1.inject(one_record(position, record_word(6'(t), epoch, sent + 10'd5, far1.ds_released[t])));

      // Send two data containers
      far1.inject(single_fragment(t, epoch, sent + 10'd5));
      far1.inject(single_fragment(t, epoch, sent + 10'd7));
      far1.up_sent[t] = sent + 10'd8;
      wait_cycles(6 * CONTAINER_WORDS);
    end
    note($sformatf("D2: 13 rounds of three orders sent on tunnel %0d, four containers a round counted as lost", t));
    far1.credit_period = 256;
    drain(4000, case_name);
    check_tunnel_status(t, case_name);
    end_case();
  endtask

  // A credit container on link 2 whose 13 records all name tunnel 20 of link
  // 1, in its epoch, and a data container of the tunnel on link 1, started a
  // swept number of cycles apart, so that the check of the data container
  // falls in the cycle of each record. Every such record must be ignored. A
  // record taken by mistake would credit five containers that were never
  // sent, which the far end of link 1 reports as surplus credit.
  localparam int STRAY_LEAD = 6;
  localparam int STRAY_SWEEP = 24;

  task automatic record_of_another_link();
    int t;
    logic [3:0] epoch;
    begin_case("D2 record of another link beside a check");
    t = ROW_TUNNEL;
    watchdog_limit = cycle + 20000;
    far1.credit_period = 0;
    far2.credit_period = 0;
    wait_cycles(2 * CONTAINER_WORDS);
    epoch = far1.epoch[t];
    for (int offset = 0; offset < STRAY_SWEEP; offset++) begin
      payload_t payload;
      logic [31:0] record;
      logic [9:0] sent;
      sent = far1.up_sent[t];
      record = record_word(6'(t), epoch, sent + 10'd5, far1.ds_released[t]);
      payload = '0;
      for (int r = 0; r < RECORDS_PER_CONTAINER; r++) begin
        for (int b = 0; b < 4; b++) begin
          payload[4 * r + b] = record[8 * b +: 8];
        end
      end
      if (offset < STRAY_LEAD) begin
        far1.inject(single_fragment(t, epoch, sent));
        far1.up_sent[t] = sent + 10'd1;
        wait_cycles(STRAY_LEAD - offset);
        far2.inject(build_container(header_word(CLASS_CREDIT, 6'd0, 1'b0, 1'b0, 6'd52, 4'd0, 10'd0), payload));
      end else begin
        far2.inject(build_container(header_word(CLASS_CREDIT, 6'd0, 1'b0, 1'b0, 6'd52, 4'd0, 10'd0), payload));
        wait_cycles(offset - STRAY_LEAD);
        far1.inject(single_fragment(t, epoch, sent));
        far1.up_sent[t] = sent + 10'd1;
      end
      wait_cycles(3 * CONTAINER_WORDS);
    end
    note($sformatf("D2: data containers of tunnel %0d on link 1 started from %0d cycles before to %0d cycles after a credit container on link 2 that names it 13 times",
                   t, STRAY_LEAD, STRAY_SWEEP - STRAY_LEAD - 1));
    far1.credit_period = 256;
    far2.credit_period = 256;
    drain(4000, case_name);
    check_tunnel_status(t, case_name);
    end_case();
  endtask

  // Releases of link 3 that follow a release of link 0, of link 3 itself and
  // of the control adapter, with no other release between them. A container
  // with a bad CRC is dropped after it took its slot, so its link port
  // releases the slot. Tunnel 15 becomes a control tunnel for the adapter's
  // release, and every dropped container's gap is closed at the end.
  localparam int RELEASE_GAP = 200;

  task automatic link_release_after_each_source();
    int messages;
    int dropped [$];
    int tunnels [$];
    begin_case("R1 releases of link 3 after link 0, link 3 and the control adapter");
    watchdog_limit = cycle + 20000;
    messages = 15;
    dropped = '{52, 48, 50, 54};
    set_enables(64'd1 << messages, 0);
    poll_occupancy(messages, 0, 20);
    setup_tunnel(messages, CLASS_CBUS, 0, 0, CBUS_MIN_LIMIT, 16);
    set_enables(64'd1 << messages, 1);
    wait_adopted(64'd1 << messages);

    // Drop on link 0, then on link 3
    far0.corrupt_data[0] = 1;
    far0.queue_packet(0, 52);
    wait_cycles(RELEASE_GAP);
    far3.corrupt_data[dropped[0]] = 1;
    far3.queue_packet(dropped[0], 52);
    wait_cycles(RELEASE_GAP);

    // Drop twice in a row on link 3
    far3.corrupt_data[dropped[1]] = 1;
    far3.corrupt_data[dropped[2]] = 1;
    far3.queue_packet(dropped[1], 52);
    far3.queue_packet(dropped[2], 52);
    wait_cycles(RELEASE_GAP);

    // Deliver a control message, then drop on link 3
    far0.queue_packet(messages, 20);
    wait_cycles(2 * RELEASE_GAP);
    far3.corrupt_data[dropped[3]] = 1;
    far3.queue_packet(dropped[3], 52);
    wait_cycles(RELEASE_GAP);
    note("R1: link 3 dropped containers after a drop on link 0, a drop on link 3 and a message on cbus_out");

    // Close the gaps and check that every slot came back
    far0.queue_packet(0, 52);
    foreach (dropped[i]) begin
      far3.queue_packet(dropped[i], 52);
    end
    drain(4000, case_name);
    tunnels = '{0, messages};
    foreach (dropped[i]) begin
      tunnels.push_back(dropped[i]);
    end
    check_counters(tunnels, case_name);
    end_case();
  endtask

  // Cases of a container that starts while the port's container records are
  // busy. They run after the gap case, on video tunnels of link 1 that are
  // enabled with reserve 2, and far end 1 injects every container back to
  // back, sending nothing of its own. The first container's CRC word is at
  // the pins in cycle 0; a container cut short by the next sof starts in
  // cycle 1 and ends as a framing error; the good container behind it is
  // within credit and must be decided and committed: a data container
  // delivered and counted as accepted, a credit container counted in
  // CREDITS with its record applied, and neither counted in DROPS.
  localparam int CUT_OPEN = 16;
  localparam int CUT_SETTLE = 100;
  localparam int CUT_BEATS = (PAYLOAD_BYTES + 7) / 8;
  int cut_after_abort [4] = '{17, 18, 19, 21};
  int cut_after_credit [7] = '{22, 23, 24, 26, 27, 28, 25};
  int cut_words [7] = '{1, 6, 11, 1, 6, 11, 3};
  int cut_records [RECORDS_PER_CONTAINER] = '{16, 17, 18, 19, 21, 22, 23, 24, 25, 26, 27, 28, 29};

  // A full video container of a tunnel of link 1 with its next sequence number, counted as sent
  function automatic container_t next_video(int t, bit first, bit last, bit corrupt);
    container_t c;
    c = build_container(header_word(CLASS_VIDEO, 6'(t), first, last, 6'(PAYLOAD_BYTES), far1.epoch[t],
                                    far1.up_sent[t]), random_payload());
    if (corrupt) c[1][0] = ~c[1][0];
    far1.up_sent[t]++;
    return c;
  endfunction

  // Link 1's DROPS, CRC_ERRORS and CREDITS and a tunnel's accepted count
  task automatic cut_counts(input int t, output logic [31:0] counts [4]);
    sw_read(counter_address(1, 1), counts[0]);
    sw_read(counter_address(1, 0), counts[1]);
    sw_read(counter_address(1, 3), counts[2]);
    sw_read(context_address(t, 1), counts[3]);
  endtask

  // Wait until far end 1 has sent what was injected, and the block has decided it
  task automatic cut_sent();
    while (far1.inject_queue.size() != 0 || far1.tx_index < far1.tx_limit) @(posedge core_clk);
    wait_cycles(CUT_SETTLE);
  endtask

  // Compare the counts and beats of one round with the model, and add the round to the reports
  task automatic cut_report(input string label, input int t, input bit data, input logic [31:0] counts_before [4],
                            input int unsigned model_before [4], input int beats_before, ref string misses);
    logic [31:0] counts_now [4];
    logic [31:0] status;
    int beats;
    string line;
    bit miss;
    cut_counts(t, counts_now);
    beats = int'(beats_of[t % 2][t]) - beats_before;
    miss = counts_now[0] - counts_before[0] != model.drops[1] - model_before[0] ||
           counts_now[1] - counts_before[1] != model.crc_errors[1] - model_before[1] ||
           counts_now[2] - counts_before[2] != model.credits[1] - model_before[2];
    if (data) begin
      miss |= beats != CUT_BEATS || counts_now[3] - counts_before[3] != 1;
      line = $sformatf(" %s: tunnel %0d %0d of %0d beats, accepted +%0d", label, t, beats, CUT_BEATS,
                       counts_now[3] - counts_before[3]);
    end else begin
      sw_read(tunnel_status_address(t), status);
      miss |= status[21:12] != model.released[t] || status[31:22] != model.expected[t];
      line = $sformatf(" %s: CREDITS +%0d (+%0d expected), tunnel %0d released %0d expected %0d (%0d and %0d expected)",
                       label, counts_now[2] - counts_before[2], model.credits[1] - model_before[2], t, status[21:12],
                       status[31:22], model.released[t], model.expected[t]);
    end
    line = {line, $sformatf(", DROPS +%0d (+%0d expected), CRC_ERRORS +%0d (+%0d expected);",
                            counts_now[0] - counts_before[0], model.drops[1] - model_before[0],
                            counts_now[1] - counts_before[1], model.crc_errors[1] - model_before[1])};
    note($sformatf("%s:%s", case_name.substr(0, 2), line));
    if (miss) misses = {misses, line};
  endtask

  task automatic cut_model_counts(output int unsigned counts [4], input int t);
    counts[0] = model.drops[1];
    counts[1] = model.crc_errors[1];
    counts[2] = model.credits[1];
    counts[3] = model.accepted[t];
  endtask

  // F3a: video tunnel 16 has an open packet, and its next container is lost
  // with a bad CRC. Its container after that shows the sequence gap and
  // aborts the packet, and is then dropped, or opens a new packet when it is
  // a first fragment. The good container of tunnel B follows a container
  // that B's own header starts and B's sof cuts after one word, or after two,
  // or after one word that follows an idle cycle.
  task automatic cut_behind_abort();
    string misses;
    longint header_at;
    begin_case("F3a good container behind a cut container, after a container that aborts its packet");
    watchdog_limit = cycle + 20000;
    misses = "";
    far1.credit_period = 0;
    wait_cycles(4 * CONTAINER_WORDS);
    open_video_packet(1, CUT_OPEN, CUT_OPEN % 2, header_at);
    for (int v = 0; v < 4; v++) begin
      int t;
      int words;
      int gap;
      int beats_before;
      bit reopen;
      string label;
      logic [31:0] counts_before [4];
      int unsigned model_before [4];
      container_t lost;
      container_t gapped;
      container_t good;
      t = cut_after_abort[v];
      reopen = v == 0;
      words = v == 3 ? 2 : 1;
      gap = v == 2 ? 1 : 0;
      case (v)
        0: label = "first fragment after the gap, cut after 1 word";
        1: label = "cut after 1 word";
        2: label = "idle cycle, cut after 1 word";
        default: label = "cut after 2 words";
      endcase
      if (v >= 2) open_video_packet(1, CUT_OPEN, CUT_OPEN % 2, header_at);
      cut_counts(t, counts_before);
      cut_model_counts(model_before, t);
      beats_before = int'(beats_of[t % 2][t]);
      lost = next_video(CUT_OPEN, 0, 0, 1);
      gapped = next_video(CUT_OPEN, reopen, 0, 0);
      good = next_video(t, 1, 1, 0);
      @(negedge core_clk);
      far1.inject(lost);
      far1.inject(gapped);
      far1.inject_part(good, words, gap);
      far1.inject(good);
      cut_sent();
      cut_report(label, t, 1, counts_before, model_before, beats_before, misses);
    end
    far1.credit_period = 256;
    if (misses != "") begin
      fail($sformatf("good containers not committed:%s", misses));
    end
    drain(4000, case_name);
    begin
      int tunnels [$];
      tunnels = '{CUT_OPEN, cut_after_abort[0], cut_after_abort[3]};
      check_counters(tunnels, case_name);
    end
    end_case();
  endtask

  // F3b: a far-end credit container whose 13 records carry the current
  // counts of tunnels of link 1, a container cut after 1, 6 or 11 words,
  // then the good container: a data container of tunnel B, or a credit
  // container whose record of tunnel B counts one more container sent, as
  // after a lost one, which the block must credit. Last, two cut containers
  // in a row, of 3 words and then 1, ahead of B's data container.
  task automatic cut_behind_credit();
    string misses;
    begin_case("F3b good container behind a cut container, after a credit container");
    watchdog_limit = cycle + 20000;
    misses = "";
    far1.credit_period = 0;
    wait_cycles(4 * CONTAINER_WORDS);
    for (int v = 0; v < 7; v++) begin
      int t;
      int beats_before;
      bit data;
      string label;
      logic [31:0] counts_before [4];
      int unsigned model_before [4];
      container_t records;
      container_t good;
      t = cut_after_credit[v];
      data = v < 3 || v == 6;
      if (v == 6) label = "cut after 3 words and then 1, data container";
      else if (cut_words[v] == 1) label = "cut after 1 word";
      else label = $sformatf("cut after %0d words", cut_words[v]);
      if (v < 6 && data) label = {label, ", data container"};
      else if (v < 6) label = {label, ", credit container"};
      cut_counts(t, counts_before);
      cut_model_counts(model_before, t);
      beats_before = int'(beats_of[t % 2][t]);
      records = named_records_container(1, cut_records);
      if (data) begin
        good = next_video(t, 1, 1, 0);
      end else begin
        good = one_record(0, record_word(6'(t), far1.epoch[t], far1.up_sent[t] + 10'd1, far1.ds_released[t]));
        far1.up_sent[t]++;
      end
      @(negedge core_clk);
      far1.inject(records);
      far1.inject_part(good, cut_words[v], 0);
      if (v == 6) far1.inject_part(good, 1, 0);
      far1.inject(good);
      cut_sent();
      cut_report(label, t, data, counts_before, model_before, beats_before, misses);
    end
    far1.credit_period = 256;
    if (misses != "") begin
      fail($sformatf("good containers not committed:%s", misses));
    end
    drain(4000, case_name);
    begin
      int tunnels [$];
      tunnels = '{cut_after_credit[0], cut_after_credit[3], cut_after_credit[6]};
      check_counters(tunnels, case_name);
    end
    end_case();
  endtask

  // CRC errors, lost credit containers and a core reset alone
  task automatic test_errors();
    int tunnels [$];
    real interval;
    watchdog_limit = 70000;
    workload_config();
    for (int l = 0; l < NUM_LINKS; l++) begin
      `FAR_DO(l, error_rate = 200)
      `FAR_DO(l, corrupt_data[video_tunnel(l, 1)] = 1)
      `FAR_DO(l, corrupt_rx_credit_at = 6 + l)
      for (int i = 0; i < OPEN_ENTRIES; i++) begin
        queue_video(l, video_tunnel(l, i), 120 / OPEN_ENTRIES);
      end
    end
    queue_workload_downstream(1);
    note("errors: traffic with 1 in 200 containers corrupted and one lost credit container a link");
    read_counts_during_traffic(1200, video_mask | store_mask);

    // Core reset alone in mid-traffic; downstream packets wait until the
    // tunnels are enabled again, because a packet that meets an enable change
    // may be taken either way
    ds_pause = 1;
    pulse_core_reset(200.0);
    wait_cycles(20);
    begin
      logic [31:0] word;
      sw_read(context_address(video_tunnel(1, 0), 0), word);
      if (word != model.ctx_word[video_tunnel(1, 0)]) begin
        fail($sformatf("errors: context of tunnel %0d reads %h after the core reset, %h was written",
                       video_tunnel(1, 0), word, model.ctx_word[video_tunnel(1, 0)]));
      end
    end
    workload_config();
    ds_pause = 0;
    queue_workload_downstream(1);
    for (int l = 0; l < NUM_LINKS; l++) begin
      for (int i = 0; i < OPEN_ENTRIES; i++) begin
        queue_video(l, video_tunnel(l, i), 60 / OPEN_ENTRIES);
      end
    end
    // Lose one container and one credit container a link in the new epoch too,
    // so that their repair is drained and checked
    for (int l = 0; l < NUM_LINKS; l++) begin
      int received;
      `FAR_GET(l, received, rx_credit_count)
      `FAR_DO(l, corrupt_rx_credit_at = received + 4 + l)
      `FAR_DO(l, corrupt_data[video_tunnel(l, 2)] = 1)
    end
    note("errors: configuration restored with new epochs after the core reset");
    read_counts_during_traffic(800, video_mask | store_mask);
    for (int l = 0; l < NUM_LINKS; l++) begin
      `FAR_DO(l, error_rate = 0)
    end
    drain(20000, "errors");
    add_tunnels(tunnels, video_mask & 64'h0001_0000_0000_0002);
    add_tunnels(tunnels, store_mask & 64'h0000_0000_8000_0000);
    check_counters(tunnels, "errors");
    note($sformatf("errors: %0d, %0d, %0d, %0d CRC errors on the links after the reset", model.crc_errors[0],
                   model.crc_errors[1], model.crc_errors[2], model.crc_errors[3]));
    for (int l = 0; l < NUM_LINKS; l++) begin
      int received;
      int lost;
      `FAR_GET(l, received, rx_credit_count)
      `FAR_GET(l, lost, corrupt_rx_credit_at)
      if (model.crc_errors[l] == 0 || received < lost) begin
        fail($sformatf("errors: link %0d saw %0d CRC errors and %0d of %0d credit containers after the reset",
                       l, model.crc_errors[l], received, lost));
      end
    end

    // Full rate again once drained
    for (int l = 0; l < NUM_LINKS; l++) begin
      for (int i = 0; i < OPEN_ENTRIES; i++) begin
        queue_video(l, video_tunnel(l, i), 160 / OPEN_ENTRIES + 8);
      end
    end
    wait_cycles(100);
    measure_all(1);
    while (min_starts() < 97) begin
      wait_cycles(100);
    end
    measure_all(0);
    finish_far_ends();
    interval = 0.0;
    for (int l = 0; l < NUM_LINKS; l++) begin
      if (start_interval(l, 96) > interval) interval = start_interval(l, 96);
    end
    note($sformatf("errors: mean container interval after recovery %0.3f cycles", interval));
    if (interval > 16.0) begin
      fail($sformatf("errors: links run at %0.3f cycles a container after recovery, above 16", interval));
    end
    drain(6000, "errors after recovery");
    gap_on_every_tunnel();
    checks_in_a_row();
    record_of_another_link();
    link_release_after_each_source();
    cut_behind_abort();
    cut_behind_credit();
  endtask

  // Egress stalls of ten idle timeouts
  task automatic test_stall();
    int tunnels [$];
    int no_tunnels [$];
    logic [63:0] mask;
    int video_a;
    int video_b;
    int video_c;
    int frame_tunnel;
    watchdog_limit = 60000;
    video_a = 0;
    video_b = 1;
    video_c = 16;
    frame_tunnel = 15;
    sw_write(ADDR_CONTROL, {16'd24, 16'd64});
    sw_write(ADDR_POOL, 32'h0000_1818);
    setup_tunnel(video_a, CLASS_VIDEO, 0, 0, 2, 0);
    setup_tunnel(video_b, CLASS_VIDEO, 0, 0, 2, 0);
    setup_tunnel(video_c, CLASS_VIDEO, 1, 0, 2, 0);
    setup_tunnel(frame_tunnel, CLASS_ETH, 0, 0, ETH_MIN_LIMIT, 4);
    mask = '0;
    mask[video_a] = 1;
    mask[video_b] = 1;
    mask[video_c] = 1;
    mask[frame_tunnel] = 1;
    set_enables(mask, 1);
    wait_adopted(mask);

    // vid0 held low in mid-packet
    far0.queue_packet(video_a, 40 * 52);
    while (beats_of[0][video_a] < 10) @(posedge core_clk);
    note("stall: vid0_tready low for 640 cycles (ten idle timeouts) in mid-packet");
    ready_mode[0] = 2;
    wait_cycles(640);
    note($sformatf("stall: far end holds %0d containers of tunnel %0d outstanding, %0d fragments wait for credit",
                   far0.outstanding(video_a), video_a, far0.queued(video_a)));
    ready_mode[0] = 0;
    drain(4000, "stall on vid0");

    // eth_out held low in mid-frame, with frames waiting behind it
    far0.queue_packet(frame_tunnel, ETH_MAX_BYTES);
    far0.queue_packet(frame_tunnel, ETH_MAX_BYTES);
    far0.queue_packet(frame_tunnel, 1000);
    while (beats_of[2][frame_tunnel] < 50) @(posedge core_clk);
    note("stall: eth_out_tready low for 640 cycles in mid-frame, two frames behind");
    ready_mode[2] = 2;
    wait_cycles(640);
    note($sformatf("stall: far end holds %0d containers of tunnel %0d outstanding, %0d fragments wait for credit",
                   far0.outstanding(frame_tunnel), frame_tunnel, far0.queued(frame_tunnel)));
    ready_mode[2] = 0;
    drain(8000, "stall on eth_out");
    if (model.aborts[0] != 0) begin
      fail("stall: a packet was aborted by a stall");
    end
    // The tunnels' counts only grow here, so they are read after the losses below
    check_counters(no_tunnels, "stall without loss");

    // Last fragment lost during a stall, found by the far end's record
    ready_mode[0] = 2;
    far0.queue_packet(video_b, 3 * 52 + 30);
    far0.corrupt_fragment(video_b, 3);
    note("stall: last fragment of tunnel 1 lost while vid0 is stalled");
    wait_cycles(640);
    ready_mode[0] = 0;
    drain(4000, "lost fragment on link 0");
    if (closes_of[video_b] != 1) begin
      fail($sformatf("stall: tunnel %0d closed %0d packets with tuser, expected 1", video_b, closes_of[video_b]));
    end

    // The same with no far-end records, so that only the idle timer can abort
    far1.credit_period = 0;
    ready_mode[0] = 2;
    far1.queue_packet(video_c, 3 * 52 + 30);
    far1.corrupt_fragment(video_c, 3);
    note("stall: last fragment of tunnel 16 lost while vid0 is stalled, no far-end records");
    while (far1.data_sent_tunnel[video_c] < 4) @(posedge core_clk);
    wait_cycles(40);
    // Only the idle timer can close this packet; vid0 is stalled, so the
    // block cannot show the abort before the model expects it
    model.idle_expired(video_c);
    wait_cycles(640);
    ready_mode[0] = 0;
    wait_cycles(300);
    // Check the close before records resume, since a far-end record would also abort the packet
    if (closes_of[video_c] != 1) begin
      fail($sformatf("stall: tunnel %0d closed %0d packets with tuser before far-end records resumed, expected 1",
                     video_c, closes_of[video_c]));
    end
    far1.credit_period = 256;
    drain(4000, "lost fragment on link 1");
    if (closes_of[video_c] != 1) begin
      fail($sformatf("stall: tunnel %0d closed %0d packets with tuser, expected 1", video_c, closes_of[video_c]));
    end
    add_tunnels(tunnels, mask);
    check_counters(tunnels, "stall with loss");
    set_enables(mask, 0);
    fill_buffer();
    slot_bound();
    slot_bound_status();

    // Close of an aborted packet across a reconfiguration, on idle link 3
    set_enables(model.enabled_bits, 0);
    close_across_reconfiguration("P3 close waiting across a context change", 56, 57, 3, CLASS_VIDEO, 0);
    close_across_reconfiguration("P1 close of a packet moved to vid1", 58, 59, 3, CLASS_VIDEO, 1);
    slot_bound_full_rate();
    reserve_behind_disabled_tunnel();
    pool_lowered_behind_disabled_tunnel();
  endtask

  // F2: with the pools at 0, video tunnel 0 (link 0, vid0, reserve 220)
  // fills its reserve behind a held vid0 and is then disabled, so that its
  // queued containers keep their slots. Tunnel 1 (link 0, vid1, reserve 48)
  // is written and enabled, and vid1 is held too. If STATUS then shows no
  // sum_error, the configuration keeps the sum rule, and none of the 48
  // containers that tunnel 1's far end sends within its reserve may be
  // dropped. If it shows sum_error, the block flags the slots that tunnel 0
  // still holds: sum_error must clear once tunnel 0's containers have left,
  // and tunnel 1's containers are sent only then and must all be delivered.
  localparam int FULL_TUNNEL = 0;
  localparam int FULL_RESERVE = 220;
  localparam int LATE_TUNNEL = 1;
  localparam int LATE_RESERVE = 48;
  localparam int STATUS_SETTLE = 80;

  task automatic reserve_behind_disabled_tunnel();
    int sent;
    int tunnels [$];
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    begin_case("F2 containers within credit while a disabled tunnel's containers hold slots");
    watchdog_limit = cycle + 30000;
    clear_all_tunnels();
    sw_write(ADDR_POOL, 32'd0);
    sw_write(ADDR_CONTROL, {16'd256, 16'd0});
    setup_tunnel(FULL_TUNNEL, CLASS_VIDEO, 0, 0, FULL_RESERVE, 0);
    set_enables(64'd1 << FULL_TUNNEL, 1);
    wait_adopted(64'd1 << FULL_TUNNEL);

    // Fill tunnel 0's reserve behind the held video ports, then disable it
    ready_mode[0] = 2;
    ready_mode[1] = 2;
    sent = int'(far0.data_sent_tunnel[FULL_TUNNEL]);
    for (int k = 0; k < FULL_RESERVE; k++) begin
      far0.queue_packet(FULL_TUNNEL, PAYLOAD_BYTES);
    end
    wait_sent(0, FULL_TUNNEL, sent + FULL_RESERVE);
    wait_cycles(100);
    sw_read(tunnel_status_address(FULL_TUNNEL), value);
    set_enables(64'd1 << FULL_TUNNEL, 0);
    far0.forget(FULL_TUNNEL);

    // Enable tunnel 1 and read STATUS
    setup_tunnel(LATE_TUNNEL, CLASS_VIDEO, 0, 1, LATE_RESERVE, 0);
    set_enables(64'd1 << LATE_TUNNEL, 1);
    wait_cycles(STATUS_SETTLE);
    sw_read(ADDR_STATUS, status);
    note($sformatf("F2: tunnel %0d disabled with occupancy %0d, tunnel %0d enabled with reserve %0d: STATUS %h",
                   FULL_TUNNEL, value[8:0], LATE_TUNNEL, LATE_RESERVE, status));
    wait_adopted(64'd1 << LATE_TUNNEL);
    if (status[0]) begin
      // Let tunnel 0's containers leave, and wait for sum_error to clear
      ready_mode[0] = 0;
      poll_occupancy(FULL_TUNNEL, 0, 200);
      wait_cycles(STATUS_SETTLE);
      sw_read(ADDR_STATUS, status);
      if (status[0]) begin
        fail($sformatf("STATUS %h: sum_error still set once tunnel %0d holds no slot", status, FULL_TUNNEL));
      end
    end

    // Tunnel 1's containers, all within its reserve
    sw_read(counter_address(0, 1), drops_before);
    sent = int'(far0.data_sent_tunnel[LATE_TUNNEL]);
    for (int k = 0; k < LATE_RESERVE; k++) begin
      far0.queue_packet(LATE_TUNNEL, PAYLOAD_BYTES);
    end
    wait_sent(0, LATE_TUNNEL, sent + LATE_RESERVE);
    wait_cycles(100);
    sw_read(counter_address(0, 1), drops_after);
    sw_read(context_address(LATE_TUNNEL, 2), value);
    if (drops_after != drops_before || value != 0) begin
      logic [31:0] after;
      sw_read(ADDR_STATUS, after);
      fail($sformatf("%0d of tunnel %0d's %0d containers within its reserve dropped (DROPS of link 0 +%0d) with STATUS %h after its enable: sum_error %0d, free_slots %0d now",
                     value, LATE_TUNNEL, LATE_RESERVE, drops_after - drops_before, status, status[0], after[24:16]));
    end
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    drain(8000, case_name);
    tunnels = '{LATE_TUNNEL};
    check_counters(tunnels, case_name);
    end_case();
  endtask

  // F5: video tunnel 0 (link 0, vid0, reserve 0) fills a pool of 100 slots
  // on link 0 behind a held vid0 and is then disabled, so that its queued
  // containers keep their pool slots, and POOL is written to 0. Tunnel 1
  // (link 1, vid1, reserve 200) is written and enabled, and vid1 is held too.
  // If STATUS then shows no sum_error, none of the 200 containers that tunnel
  // 1's far end sends within its reserve may be dropped. If it shows
  // sum_error, the block counts the pool slots that tunnel 0 still holds:
  // sum_error must clear once they have left, and tunnel 1's containers are
  // sent only then and must all be delivered.
  localparam int POOL_TUNNEL = 0;
  localparam int POOL_SLOTS = 100;
  localparam int RESERVE_TUNNEL = 1;
  localparam int RESERVE_SLOTS = 200;

  task automatic pool_lowered_behind_disabled_tunnel();
    int sent;
    int tunnels [$];
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    begin_case("F5 containers within credit after POOL is written lower while a disabled tunnel holds pool slots");
    watchdog_limit = cycle + 30000;
    clear_all_tunnels();
    sw_write(ADDR_POOL, 32'(POOL_SLOTS));
    sw_write(ADDR_CONTROL, 32'd0);
    setup_tunnel(POOL_TUNNEL, CLASS_VIDEO, 0, 0, 0, 0);
    set_enables(64'd1 << POOL_TUNNEL, 1);
    wait_adopted(64'd1 << POOL_TUNNEL);

    // Fill link 0's pool behind the held video ports
    ready_mode[0] = 2;
    ready_mode[1] = 2;
    sent = int'(far0.data_sent_tunnel[POOL_TUNNEL]);
    for (int k = 0; k < POOL_SLOTS; k++) begin
      far0.queue_packet(POOL_TUNNEL, PAYLOAD_BYTES);
    end
    wait_sent(0, POOL_TUNNEL, sent + POOL_SLOTS);
    wait_cycles(100);
    sw_read(tunnel_status_address(POOL_TUNNEL), value);

    // Disable tunnel 0 and write link 0's pool lower
    set_enables(64'd1 << POOL_TUNNEL, 0);
    far0.forget(POOL_TUNNEL);
    sw_write(ADDR_POOL, 32'd0);

    // Enable tunnel 1 on link 1 and read STATUS
    setup_tunnel(RESERVE_TUNNEL, CLASS_VIDEO, 1, 1, RESERVE_SLOTS, 0);
    set_enables(64'd1 << RESERVE_TUNNEL, 1);
    wait_cycles(STATUS_SETTLE);
    sw_read(ADDR_STATUS, status);
    note($sformatf("F5: tunnel %0d disabled with occupancy %0d and POOL 0, tunnel %0d enabled with reserve %0d: STATUS %h",
                   POOL_TUNNEL, value[8:0], RESERVE_TUNNEL, RESERVE_SLOTS, status));
    wait_adopted(64'd1 << RESERVE_TUNNEL);
    if (status[0]) begin
      // Let tunnel 0's containers leave, and wait for sum_error to clear
      ready_mode[0] = 0;
      poll_occupancy(POOL_TUNNEL, 0, 200);
      wait_cycles(STATUS_SETTLE);
      sw_read(ADDR_STATUS, status);
      note($sformatf("F5: tunnel %0d holds no slot: STATUS %h", POOL_TUNNEL, status));
      if (status[0]) begin
        fail($sformatf("STATUS %h: sum_error still set once tunnel %0d holds no slot", status, POOL_TUNNEL));
      end
    end

    // Tunnel 1's containers, all within its reserve
    sw_read(counter_address(1, 1), drops_before);
    sent = int'(far1.data_sent_tunnel[RESERVE_TUNNEL]);
    for (int k = 0; k < RESERVE_SLOTS; k++) begin
      far1.queue_packet(RESERVE_TUNNEL, PAYLOAD_BYTES);
    end
    wait_sent(1, RESERVE_TUNNEL, sent + RESERVE_SLOTS);
    wait_cycles(100);
    sw_read(counter_address(1, 1), drops_after);
    sw_read(context_address(RESERVE_TUNNEL, 2), value);
    if (drops_after != drops_before || value != 0) begin
      logic [31:0] after;
      sw_read(ADDR_STATUS, after);
      fail($sformatf("%0d of tunnel %0d's %0d containers within its reserve dropped (DROPS of link 1 +%0d) with STATUS %h after its enable: sum_error %0d, free_slots %0d now",
                     value, RESERVE_TUNNEL, RESERVE_SLOTS, drops_after - drops_before, status, status[0],
                     after[24:16]));
    end
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    drain(8000, case_name);
    tunnels = '{RESERVE_TUNNEL};
    check_counters(tunnels, case_name);
    end_case();
  endtask

  // Wait until the far ends have run out of credit
  task automatic wait_credit_spent();
    int sent_before;
    int sent_now;
    sent_now = -1;
    do begin
      sent_before = sent_now;
      wait_cycles(96);
      sent_now = int'(far0.data_sent + far1.data_sent + far2.data_sent + far3.data_sent);
    end while (sent_now != sent_before);
  endtask

  // Fill the buffer behind held video ports: the reserves and pools add up to
  // the slot bound, and every tunnel has more to send than its link's credit
  task automatic fill_buffer();
    int tunnels [$];
    logic [63:0] mask;
    logic [31:0] value;
    int pool;
    int held;
    pool = SLOT_BOUND / NUM_LINKS - 2 * OPEN_ENTRIES;
    sw_write(ADDR_CONTROL, {16'd256, 16'd1024});
    sw_write(ADDR_POOL, {4{8'(pool)}});
    mask = '0;
    for (int l = 0; l < NUM_LINKS; l++) begin
      for (int e = 0; e < OPEN_ENTRIES; e++) begin
        setup_tunnel(16 * l + 2 + e, CLASS_VIDEO, l, e % 2, 2, 0);
        mask[16 * l + 2 + e] = 1;
      end
    end
    add_tunnels(tunnels, mask);
    set_enables(mask, 1);
    wait_adopted(mask);
    ready_mode[0] = 2;
    ready_mode[1] = 2;
    foreach (tunnels[i]) begin
      `FAR_DO(model.ctx_link(tunnels[i]), queue_packet(tunnels[i], 52 * (pool / OPEN_ENTRIES + 3)))
    end
    note($sformatf("stall: both video ports held while %0d tunnels fill the buffer (pool %0d a link)",
                   tunnels.size(), pool));

    wait_credit_spent();

    // Free slots and occupancies must account for all 256 slots
    held = 0;
    foreach (tunnels[i]) begin
      sw_read(tunnel_status_address(tunnels[i]), value);
      held += int'(value[8:0]);
    end
    sw_read(ADDR_STATUS, value);
    note($sformatf("stall: buffer full: %0d slots held by the tunnels, STATUS free_slots %0d", held, value[24:16]));
    if (int'(value[24:16]) + held != NUM_SLOTS) begin
      fail($sformatf("stall: STATUS free_slots %0d with %0d slots held, expected them to add up to %0d",
                     value[24:16], held, NUM_SLOTS));
    end
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    drain(8000, "stall after a full buffer");
    tunnels.delete();
    add_tunnels(tunnels, mask & 64'h0000_0004_0000_0004);
    check_counters(tunnels, "stall after a full buffer");
  endtask

  // Reserves and pools at the slot bound with link 3 idle and every port held,
  // eth_out among them: four video tunnels on each of links 0 to 2, four
  // Ethernet and eight control tunnels. Every container within credit must
  // find a slot, so the far ends spend all their credit and nothing is dropped.
  task automatic slot_bound();
    int tunnels [$];
    int checked [$];
    // Links of the four Ethernet tunnels, then of the eight control tunnels
    int store_links [12] = '{0, 0, 1, 2, 0, 0, 1, 1, 1, 2, 2, 2};
    int store_count [NUM_LINKS];
    int pool [NUM_LINKS];
    int video_credit [NUM_LINKS];
    logic [63:0] mask;
    logic [31:0] value;
    int spare;
    int held;
    begin_case("R13 slot bound");

    // Release the fill's tunnels and share what the reserves leave among the pools of links 0 to 2
    mask = '0;
    for (int l = 0; l < NUM_LINKS; l++) begin
      for (int e = 0; e < OPEN_ENTRIES; e++) begin
        mask[16 * l + 2 + e] = 1;
      end
    end
    set_enables(mask, 0);
    spare = SLOT_BOUND - 3 * 2 * OPEN_ENTRIES - 4 * ETH_MIN_LIMIT - 8 * CBUS_MIN_LIMIT;
    for (int l = 0; l < NUM_LINKS; l++) begin
      pool[l] = l < 3 ? spare / 3 + (l < spare % 3 ? 1 : 0) : 0;
      video_credit[l] = l < 3 ? 2 * OPEN_ENTRIES + pool[l] : 0;
      store_count[l] = 0;
    end
    sw_write(ADDR_POOL, {8'(pool[3]), 8'(pool[2]), 8'(pool[1]), 8'(pool[0])});

    // Configure the tunnels, the store-and-forward ones at IDs 12 to 15 of their link
    mask = '0;
    for (int l = 0; l < 3; l++) begin
      for (int e = 0; e < OPEN_ENTRIES; e++) begin
        setup_tunnel(16 * l + 2 + e, CLASS_VIDEO, l, e % 2, 2, 0);
        mask[16 * l + 2 + e] = 1;
      end
    end
    foreach (store_links[i]) begin
      int t;
      int l;
      l = store_links[i];
      t = 16 * l + 12 + store_count[l];
      store_count[l]++;
      if (i < 4) begin
        setup_tunnel(t, CLASS_ETH, l, 0, ETH_MIN_LIMIT, 4);
      end else begin
        setup_tunnel(t, CLASS_CBUS, l, 0, CBUS_MIN_LIMIT, 4);
      end
      mask[t] = 1;
    end
    add_tunnels(tunnels, mask);
    set_enables(mask, 1);
    wait_adopted(mask);
    sw_read(ADDR_STATUS, value);
    note($sformatf("R13: %0d tunnels with reserves and pools of %0d slots, STATUS %h", tunnels.size(), SLOT_BOUND,
                   value));

    // Queue more than its credit on every tunnel, behind four held ports
    for (int a = 0; a < NUM_ADAPTERS; a++) begin
      ready_mode[a] = 2;
    end
    foreach (tunnels[i]) begin
      int t;
      int l;
      t = tunnels[i];
      l = model.ctx_link(t);
      if (model.ctx_class(t) == CLASS_VIDEO) begin
        for (int k = 0; k < (pool[l] / OPEN_ENTRIES + 6) / 2; k++) begin
          `FAR_DO(l, queue_packet(t, 2 * 52))
        end
      end else begin
        for (int k = 0; k < model.ctx_reserve(t) + 2; k++) begin
          `FAR_DO(l, queue_packet(t, $urandom_range(52, 1)))
        end
      end
    end
    wait_credit_spent();

    // Check that the far ends spent all their credit and nothing was dropped
    for (int l = 0; l < NUM_LINKS; l++) begin
      sw_read(counter_address(l, 1), value);
      if (value != 0) begin
        fail($sformatf("link %0d DROPS %0d with the reserves and pools at the bound", l, value));
      end
    end
    held = 0;
    for (int l = 0; l < 3; l++) begin
      int outstanding;
      outstanding = 0;
      foreach (tunnels[i]) begin
        int t;
        int count;
        t = tunnels[i];
        if (model.ctx_link(t) != l) continue;
        `FAR_GET(l, count, outstanding(t))
        held += count;
        if (model.ctx_class(t) == CLASS_VIDEO) begin
          outstanding += count;
        end else if (count != model.ctx_reserve(t)) begin
          fail($sformatf("far end %0d holds %0d containers of tunnel %0d outstanding, not its reserve of %0d", l, count,
                         t, model.ctx_reserve(t)));
        end
      end
      if (outstanding != video_credit[l]) begin
        fail($sformatf("far end %0d holds %0d video containers outstanding, not its %0d of reserves and pool", l,
                       outstanding, video_credit[l]));
      end
    end
    // Count the slots that the link ports hold as free or not, as the specification decides
    sw_read(ADDR_STATUS, value);
    note($sformatf("R13: buffer full: %0d containers outstanding at the far ends, STATUS free_slots %0d", held,
                   value[24:16]));
    if (int'(value[24:16]) > NUM_SLOTS - SLOT_BOUND) begin
      fail($sformatf("STATUS free_slots %0d with %0d slots held, more than the %0d outside the bound", value[24:16],
                     held, NUM_SLOTS - SLOT_BOUND));
    end

    // Release the ports and drain
    for (int a = 0; a < NUM_ADAPTERS; a++) begin
      ready_mode[a] = 0;
    end
    finish_far_ends();
    drain(10000, "R13 slot bound");
    checked.push_back(16 * store_links[0] + 12);
    check_counters(checked, "R13 slot bound");
    end_case();
  endtask

  // STATUS flags a configuration one slot over the bound, on the idle link's pool
  task automatic slot_bound_status();
    logic [31:0] pool_before;
    begin_case("R13 STATUS bound");
    pool_before = model.pool;
    sw_write(ADDR_POOL, pool_before + 32'h0100_0000);
    if (model.status_flags() != 32'd1) begin
      fail("the configuration one slot over the bound is not flagged by the model");
    end
    wait_cycles(100);
    sw_expect(ADDR_STATUS, {7'd0, 9'(NUM_SLOTS), 16'd0} | model.status_flags(), "STATUS one slot over the bound");
    sw_write(ADDR_POOL, pool_before);
    wait_cycles(100);
    sw_expect(ADDR_STATUS, {7'd0, 9'(NUM_SLOTS), 16'd0} | model.status_flags(), "STATUS at the bound");
    end_case();
  endtask

  // Check that an adapter served its ready tunnels in round robin. Every
  // container is queued before the port is released, so the tunnels ready at
  // each later pop are exactly those with containers still to come. The
  // first pops may be taken while containers are still arriving.
  function automatic void check_round_robin(int adapter, int skip, int expected_total);
    int seen [$];
    int wrong;
    seen = order_seen[adapter];
    if (seen.size() != expected_total) begin
      fail($sformatf("order: adapter %0d closed %0d packets, expected %0d", adapter, seen.size(), expected_total));
    end
    wrong = 0;
    for (int i = skip; i < seen.size(); i++) begin
      bit ready [NUM_TUNNELS];
      int expected;
      for (int t = 0; t < NUM_TUNNELS; t++) ready[t] = 0;
      for (int k = i; k < seen.size(); k++) ready[seen[k]] = 1;
      expected = -1;
      for (int step = 1; step <= NUM_TUNNELS; step++) begin
        int t;
        t = (seen[i - 1] + step) % NUM_TUNNELS;
        if (ready[t]) begin
          expected = t;
          break;
        end
      end
      if (seen[i] != expected && wrong < 4) begin
        fail($sformatf("order: adapter %0d served tunnel %0d after tunnel %0d, round robin gives tunnel %0d",
                       adapter, seen[i], seen[i - 1], expected));
        wrong++;
      end
    end
    note($sformatf("order: adapter %0d served %0d packets, round robin checked from packet %0d", adapter,
                   seen.size(), skip));
  endfunction

  // Round robin at every port, with ready tunnels next to each other
  task automatic test_order();
    int video_port0 [$] = '{8, 10, 11, 15, 19, 37, 44, 58};
    int video_port1 [$] = '{5, 14, 22, 23, 28, 40, 52, 61};
    int frame_tunnels [$] = '{9, 21, 29, 36, 54};
    int message_tunnels [$] = '{12, 26, 33, 43, 45, 46, 62};
    int totals [NUM_ADAPTERS];
    int tunnels [$];
    int no_tunnels [$];
    logic [63:0] mask;
    int timed_tunnel;
    int sent_before;
    watchdog_limit = 60000;
    sw_write(ADDR_CONTROL, {16'd256, 16'd1024});
    sw_write(ADDR_POOL, 32'h0000_0000);
    mask = '0;
    foreach (video_port0[i]) begin
      setup_tunnel(video_port0[i], CLASS_VIDEO, video_port0[i] % 4, 0, 4, 0);
      mask[video_port0[i]] = 1;
    end
    foreach (video_port1[i]) begin
      setup_tunnel(video_port1[i], CLASS_VIDEO, video_port1[i] % 4, 1, 4, 0);
      mask[video_port1[i]] = 1;
    end
    foreach (frame_tunnels[i]) begin
      setup_tunnel(frame_tunnels[i], CLASS_ETH, frame_tunnels[i] % 4, 0, ETH_MIN_LIMIT, 4);
      mask[frame_tunnels[i]] = 1;
    end
    foreach (message_tunnels[i]) begin
      setup_tunnel(message_tunnels[i], CLASS_CBUS, message_tunnels[i] % 4, 0, CBUS_MIN_LIMIT, 4);
      mask[message_tunnels[i]] = 1;
    end
    set_enables(mask, 1);
    wait_adopted(mask);
    add_tunnels(tunnels, mask);

    for (int round = 0; round < 2; round++) begin
      // Fill every queue while all four ports are held
      for (int a = 0; a < NUM_ADAPTERS; a++) begin
        ready_mode[a] = 2;
        order_seen[a].delete();
        totals[a] = 0;
      end
      order_record = 1;
      foreach (video_port0[i]) begin
        for (int k = 0; k < 4; k++) begin
          `FAR_DO(video_port0[i] % 4, queue_packet(video_port0[i], (k + i + round) % 5 == 0 ? 0 : $urandom_range(52, 1)))
        end
        totals[0] += 4;
      end
      foreach (video_port1[i]) begin
        for (int k = 0; k < 4; k++) begin
          `FAR_DO(video_port1[i] % 4, queue_packet(video_port1[i], (k + i + round) % 5 == 0 ? 0 : $urandom_range(52, 1)))
        end
        totals[1] += 4;
      end
      foreach (frame_tunnels[i]) begin
        for (int k = 0; k < 5; k++) begin
          `FAR_DO(frame_tunnels[i] % 4, queue_packet(frame_tunnels[i], $urandom_range(52, 1)))
        end
        totals[2] += 5;
      end
      foreach (message_tunnels[i]) begin
        for (int k = 0; k < 5; k++) begin
          `FAR_DO(message_tunnels[i] % 4, queue_packet(message_tunnels[i], (k + i + round) % 4 == 0 ? 0 : 2 * $urandom_range(26, 1)))
        end
        totals[3] += 5;
      end

      // Downstream traffic on the frame and message tunnels alongside
      foreach (frame_tunnels[i]) queue_eth(frame_tunnels[i], $urandom_range(200, 1));
      foreach (message_tunnels[i]) queue_cbus(message_tunnels[i], 2 * $urandom_range(64, 1));

      note($sformatf("order: round %0d, %0d, %0d, %0d and %0d packets queued behind held ports", round, totals[0],
                     totals[1], totals[2], totals[3]));
      while (far_ends_queued(4'hF) != 0) @(posedge core_clk);
      wait_cycles(100);
      for (int a = 0; a < NUM_ADAPTERS; a++) ready_mode[a] = 0;
      drain(8000, $sformatf("order round %0d", round));
      order_record = 0;
      for (int a = 0; a < NUM_ADAPTERS; a++) check_round_robin(a, 6, totals[a]);
      check_counters(no_tunnels, $sformatf("order round %0d", round));
    end

    // Send chained frames and messages, which take open entries of links 1 and 2
    for (int k = 0; k < 2; k++) begin
      far1.queue_packet(9, 200);
      far1.queue_packet(29, 120);
      far1.queue_packet(33, 150);
      far2.queue_packet(26, 110);
    end
    note("order: frames and messages of three and four fragments on links 1 and 2");
    drain(8000, "order chained packets");
    check_counters(no_tunnels, "order chained packets");

    // Fill vid0's prefetch with other tunnels, so that the aborted packet's
    // empty tail container is still queued when its packet times out
    ready_mode[0] = 2;
    for (int k = 0; k < 4; k++) begin
      far0.queue_packet(8, 52);
      far0.queue_packet(44, 52);
    end
    while (far_ends_queued(4'h1) != 0) @(posedge core_clk);
    wait_cycles(100);

    // Time out a packet on link 2 whose tail is an empty fragment, with no far-end records
    sw_write(ADDR_CONTROL, {16'd24, 16'd64});
    timed_tunnel = 10;
    sent_before = far2.data_sent_tunnel[timed_tunnel];
    far2.credit_period = 0;
    for (int k = 0; k < 4; k++) begin
      fragment_t f;
      f = '0;
      f.tunnel = 6'(timed_tunnel);
      f.first = k == 0;
      f.last = k == 3;
      f.length = k < 2 ? 6'd52 : 6'd30;
      if (k == 2) f.length = 6'd0;
      f.corrupt = k == 3;
      f.payload = far2.random_payload();
      far2.fragments[timed_tunnel].push_back(f);
    end
    note("order: packet of tunnel 10 with an empty third fragment and its last fragment lost, vid0 stalled");
    while (far2.data_sent_tunnel[timed_tunnel] < sent_before + 4) @(posedge core_clk);
    wait_cycles(40);
    model.idle_expired(timed_tunnel);
    wait_cycles(320);
    ready_mode[0] = 0;
    wait_cycles(300);
    // Check the close before records resume, since a far-end record would also abort the packet
    if (closes_of[timed_tunnel] != 1) begin
      fail($sformatf("order: tunnel %0d closed %0d packets with tuser before far-end records resumed, expected 1",
                     timed_tunnel, closes_of[timed_tunnel]));
    end
    far2.credit_period = 256;
    drain(4000, "idle timeout on link 2");
    if (closes_of[timed_tunnel] != 1) begin
      fail($sformatf("order: tunnel %0d closed %0d packets with tuser, expected 1", timed_tunnel,
                     closes_of[timed_tunnel]));
    end
    // No count is cleared in this run, so every tunnel's counts are read once,
    // here, and the earlier steps read the link counters only
    check_counters(tunnels, "order after the idle timeout");

    // Clearing an enable clears the loaded flag, so enabling again without a
    // context write takes no effect
    set_enables(mask, 0);
    set_enables(mask, 1);
    note($sformatf("order: %0d tunnels disabled and enabled again without a context write", tunnels.size()));
    start_pop_fairness();
  endtask

  // One tunnel more than the open entries on link 0
  task automatic test_entries();
    int tunnels [$];
    logic [63:0] mask;
    int extra;
    watchdog_limit = 40000;
    sw_write(ADDR_POOL, 32'h0000_0018);
    mask = '0;
    for (int i = 0; i <= OPEN_ENTRIES; i++) begin
      setup_tunnel(i, CLASS_VIDEO, 0, i % 2, 2, 0);
      mask[i] = 1;
    end
    extra = OPEN_ENTRIES;
    set_enables(mask, 1);
    wait_adopted(mask);
    for (int i = 0; i < OPEN_ENTRIES; i++) begin
      far0.queue_packet(i, 30 * 52);
    end
    for (int i = 0; i < OPEN_ENTRIES; i++) begin
      while (far0.data_sent_tunnel[i] == 0) @(posedge core_clk);
    end
    for (int k = 0; k < 5; k++) begin
      far0.queue_packet(extra, 3 * 52);
    end
    note($sformatf("entries: %0d long packets and short packets on tunnel %0d", OPEN_ENTRIES, extra));
    drain(20000, "entries");
    if (model.dropped[extra] != 15 || model.accepted[extra] != 0) begin
      fail($sformatf("entries: tunnel %0d had %0d containers dropped and %0d accepted, expected 15 and 0", extra,
                     model.dropped[extra], model.accepted[extra]));
    end
    far0.queue_packet(extra, 3 * 52);
    drain(4000, "entries after the long packets");
    if (model.accepted[extra] != 3) begin
      fail($sformatf("entries: tunnel %0d accepted %0d containers once entries were free, expected 3", extra,
                     model.accepted[extra]));
    end
    tunnels.push_back(0);
    tunnels.push_back(extra);
    check_counters(tunnels, "entries");
    entry_timeouts();
    abort_burst();
    dropped_first_fragment();
    dropped_middle_fragment("L4 dropped middle fragment of a video packet", 6, CLASS_VIDEO);
    dropped_middle_fragment("L4 dropped middle fragment of an Ethernet frame", 7, CLASS_ETH);
    burst_behind_chain_aborts();
  endtask

  // Tunnel of open entry e of link l in the timeout cases
  function automatic int timed_tunnel(int l, int e);
    // Take the tunnels of even links from the top of the range, so that the
    // record match of their entries compares tunnels with the high bits set
    return l % 2 == 0 ? NUM_TUNNELS - 1 - OPEN_ENTRIES * l - e : OPEN_ENTRIES + 1 + OPEN_ENTRIES * l + e;
  endfunction

  // Packet of two fragments whose last fragment is lost
  function automatic void queue_lossy_packet(int l, int t);
    `FAR_DO(l, queue_packet(t, 60))
    `FAR_DO(l, corrupt_fragment(t, 1))
  endfunction

  // Time out every open entry of every link, with the adapters rotated over
  // the entries so that the entries of one link close packets of every port
  task automatic entry_timeouts();
    int timed [$];
    int no_tunnels [$];
    int adapter_of [NUM_TUNNELS];
    logic [63:0] mask;
    logic [31:0] value;
    mask = '0;
    sw_write(ADDR_CONTROL, {16'd24, 16'd320});
    for (int l = 0; l < NUM_LINKS; l++) begin
      for (int e = 0; e < OPEN_ENTRIES; e++) begin
        int t;
        t = timed_tunnel(l, e);
        adapter_of[t] = (l + e + 1) % NUM_ADAPTERS;
        case (adapter_of[t])
          0: setup_tunnel(t, CLASS_VIDEO, l, 0, 2, 0);
          1: setup_tunnel(t, CLASS_VIDEO, l, 1, 2, 0);
          2: setup_tunnel(t, CLASS_ETH, l, 0, ETH_MIN_LIMIT, 4);
          default: setup_tunnel(t, CLASS_CBUS, l, 0, CBUS_MIN_LIMIT, 4);
        endcase
        mask[t] = 1;
        timed.push_back(t);
      end
    end
    set_enables(mask, 1);
    wait_adopted(mask);

    // Stop the far-end records, so that only the idle timers can abort
    far_records(0);

    // Open the entries in order; each packet loses its last fragment
    for (int e = 0; e < OPEN_ENTRIES; e++) begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        queue_lossy_packet(l, timed_tunnel(l, e));
      end
      for (int l = 0; l < NUM_LINKS; l++) begin
        int t;
        int sent;
        t = timed_tunnel(l, e);
        `FAR_GET(l, sent, data_sent_tunnel[t])
        while (sent < 2) begin
          @(posedge core_clk);
          `FAR_GET(l, sent, data_sent_tunnel[t])
        end
      end
    end
    note($sformatf("entries: %0d packets open on every link, each with its last fragment lost", OPEN_ENTRIES));

    // Let the video fragments out, then hold the video ports so that no close
    // can come out before the model expects it
    foreach (timed[i]) begin
      int t;
      t = timed[i];
      if (adapter_of[t] <= 1) begin
        while (beats_of[adapter_of[t]][t] < 7) @(posedge core_clk);
      end
    end
    ready_mode[0] = 2;
    ready_mode[1] = 2;
    wait_cycles(640);
    foreach (timed[i]) begin
      model.idle_expired(timed[i]);
    end

    // Check the aborts before far-end records resume, since a record would also abort
    for (int l = 0; l < NUM_LINKS; l++) begin
      sw_read(counter_address(l, 2), value);
      if (value != model.aborts[l]) begin
        fail($sformatf("entries: link %0d ABORTS %0d after the idle timeouts, expected %0d", l, value,
                       model.aborts[l]));
      end
    end
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    wait_cycles(100);
    foreach (timed[i]) begin
      int t;
      t = timed[i];
      if (adapter_of[t] <= 1 && closes_of[t] != 1) begin
        fail($sformatf("entries: tunnel %0d closed %0d packets with tuser after its idle timeout, expected 1", t,
                       closes_of[t]));
      end
    end
    far_records(1);
    drain(4000, "entries after the idle timeouts");

    // Lose a last fragment on every entry again, found this time by the
    // far-end records, so that each link takes its aborts in a burst
    sw_write(ADDR_CONTROL, {16'd24, 16'd4096});
    far_records(0);
    for (int l = 0; l < NUM_LINKS; l++) begin
      for (int e = 0; e < OPEN_ENTRIES; e++) begin
        queue_lossy_packet(l, timed_tunnel(l, e));
      end
    end
    while (far_ends_queued(4'hF) != 0) @(posedge core_clk);
    wait_cycles(40);
    far_records(1);
    note($sformatf("entries: %0d packets a link aborted by one far-end credit container", OPEN_ENTRIES));
    drain(4000, "entries after aborts by records");
    check_counters(no_tunnels, "entries after aborts by records");
    foreach (timed[i]) begin
      sw_expect(context_address(timed[i], 3), model.aborted[timed[i]], "aborted count");
    end
    disable_open_video();
  endtask

  // Wait until a far end has started a number of data containers of a tunnel
  task automatic wait_sent(input int l, input int t, input int count);
    int sent;
    `FAR_GET(l, sent, data_sent_tunnel[t])
    while (sent < count) begin
      @(posedge core_clk);
      `FAR_GET(l, sent, data_sent_tunnel[t])
    end
  endtask

  // Hold a tunnel's remaining fragments once a number have started
  task automatic hold_after(input int l, input int t, input int count);
    wait_sent(l, t, count);
    `FAR_DO(l, hold[t] = 1)
  endtask

  // Clear the enable of a tunnel whose video packet has lost fragment 1. The
  // idle timer is off, so only the enable clear can close the packet, and it
  // must do so at once. The tunnel is then enabled in a new epoch, whose first
  // container is lost, so that fragment 2 comes as sequence 1, the number that
  // the old packet expects. It must be dropped and credited, not joined to it.
  task automatic disable_open_video();
    int t;
    int sent_before;
    int tunnels [$];
    fragment_t rest;
    begin_case("enable cleared with an open video packet");
    t = 40;
    sw_write(ADDR_CONTROL, {16'd256, 16'd0});
    setup_tunnel(t, CLASS_VIDEO, 0, 0, 4, 0);
    set_enables(64'd1 << t, 1);
    wait_adopted(64'd1 << t);
    sent_before = int'(far0.data_sent_tunnel[t]);
    far0.queue_packet(t, 2 * 52 + 30);
    far0.corrupt_fragment(t, 1);
    hold_after(0, t, sent_before + 2);
    rest = far0.fragments[t][0];
    while (beats_of[0][t] < 7) @(posedge core_clk);
    wait_cycles(40);

    // Hold vid0, so that the close cannot come out before the model expects it
    ready_mode[0] = 2;
    set_enables(64'd1 << t, 0);
    note($sformatf("enable of tunnel %0d cleared after fragment 0 of 3, fragment 1 lost", t));
    ready_mode[0] = 0;
    begin
      int waited;
      waited = 0;
      while (closes_of[t] == 0 && waited < 200) begin
        @(posedge core_clk);
        waited++;
      end
      if (closes_of[t] == 0) begin
        fail($sformatf("tunnel %0d's open packet not closed within %0d cycles of its enable clear", t, waited));
      end
    end
    poll_occupancy(t, 0, 20);
    setup_tunnel(t, CLASS_VIDEO, 0, 0, 4, 0);
    set_enables(64'd1 << t, 1);
    wait_epochs(64'd1 << t, cycle, 3000, "enable cleared with an open video packet");
    far0.fragments[t].push_front(rest);
    rest.first = 1;
    rest.corrupt = 1;
    far0.fragments[t].push_front(rest);
    sent_before = int'(far0.data_sent_tunnel[t]);
    far0.hold[t] = 0;
    while (int'(far0.data_sent_tunnel[t]) < sent_before + 2) @(posedge core_clk);
    note($sformatf("fragment 2 of tunnel %0d sent in the new epoch as sequence 1, after a lost container", t));
    drain(3000, "enable cleared with an open video packet");
    if (closes_of[t] != 1) begin
      fail($sformatf("tunnel %0d closed %0d packets with tuser, expected 1", t, closes_of[t]));
    end
    tunnels.push_back(t);
    check_counters(tunnels, "enable cleared with an open video packet");
    end_case();
  endtask

  // Traffic from the first cycle after reset with no configuration
  task automatic unconfigured_traffic(input int cycles);
    logic [31:0] value;
    int reads;
    reads = 0;
    for (int i = 0; i < 12; i++) begin
      queue_eth($urandom_range(63, 0), $urandom_range(200, 1));
      queue_cbus($urandom_range(63, 0), 2 * $urandom_range(60, 1));
    end
    while (since_core_reset < cycles) begin
      bit err;
      bit done;
      reg_access(0, ADDR_STATUS, 32'd0, value, err, done);
      reads++;
      if (!done) begin
        fail("unconfigured: a STATUS read did not complete");
      end else if (err) begin
        // The register port may still see the core in reset
        if (since_core_reset > 40) fail("unconfigured: STATUS read refused with reg_err");
      end else if (reads % 8 == 0) begin
        check_tunnel_status($urandom_range(63, 0), "unconfigured");
      end
      if (!err && value != STATUS_RESET) begin
        fail($sformatf("unconfigured: STATUS %h during traffic, expected %h (256 free slots)", value, STATUS_RESET));
      end
    end
    note($sformatf("unconfigured: STATUS read %0d times during traffic", reads));
  endtask

  task automatic test_unconfigured();
    int tunnels [$];
    logic [31:0] value;
    watchdog_limit = 30000;
    unconfigured_traffic(800);

    // Again after a core reset alone, traffic still running
    for (int l = 0; l < NUM_LINKS; l++) begin
      `FAR_DO(l, raw_mode = 0)
    end
    wait_cycles(20);
    check_counters(tunnels, "unconfigured");
    for (int l = 0; l < NUM_LINKS; l++) begin
      `FAR_DO(l, raw_mode = 1)
    end
    wait_cycles(50);
    pulse_core_reset(200.0);
    unconfigured_traffic(800);
    for (int l = 0; l < NUM_LINKS; l++) begin
      `FAR_DO(l, raw_mode = 0)
    end
    wait_cycles(20);
    while (!downstream_idle()) @(posedge core_clk);
    wait_cycles(100);
    check_counters(tunnels, "unconfigured after a core reset");
    for (int t = 0; t < tunnel_count; t += 9) begin
      check_tunnel_status(t, "unconfigured");
    end
    sw_expect(ADDR_ENABLE0, 32'd0, "ENABLE0");
    sw_expect(ADDR_ENABLE1, 32'd0, "ENABLE1");
    for (int l = 0; l < NUM_LINKS; l++) begin
      if (model.drops[l] + model.drop_slack[l] == 0) begin
        fail($sformatf("unconfigured: no container was dropped on link %0d", l));
      end
    end
    note($sformatf("unconfigured: %0d, %0d, %0d, %0d containers seen on the links, every one dropped",
                   model.containers_seen[0], model.containers_seen[1], model.containers_seen[2],
                   model.containers_seen[3]));
    every_tunnel_moved();
  endtask

  // Every tunnel sends one video container on the link after its home link
  // (tunnel t on link t / 16 + 1, modulo 4), while the other runs send each
  // tunnel mostly on its home link. The slot manager decodes each link's
  // command for every tunnel's queue, so this reaches the decode of a
  // further link for each of the 64 queues.
  task automatic every_tunnel_moved();
    logic [63:0] mask;
    int tunnels [$];
    begin_case("every tunnel appended from a second link");
    watchdog_limit = cycle + 20000;
    mask = '1;
    for (int t = 0; t < tunnel_count; t++) begin
      setup_tunnel(t, CLASS_VIDEO, (t / 16 + 1) % NUM_LINKS, t % 2, 2, 0);
    end
    set_enables(mask, 1);
    wait_epochs(mask, cycle, 3000, case_name);
    for (int t = 0; t < tunnel_count; t++) begin
      push_fragment((t / 16 + 1) % NUM_LINKS, t, 1, 1, $urandom_range(PAYLOAD_BYTES, 1));
    end
    drain(4000, case_name);
    for (int t = 0; t < tunnel_count; t++) begin
      if (model.accepted[t] != 1) begin
        fail($sformatf("tunnel %0d: %0d containers accepted, 1 expected", t, model.accepted[t]));
      end
    end
    add_tunnels(tunnels, 64'h8000_0000_0001_0000);
    check_counters(tunnels, case_name);
    end_case();
  endtask

  // Random ready on every handshake port
  task automatic test_random_ready();
    int tunnels [$];
    watchdog_limit = 60000;
    for (int a = 0; a < NUM_ADAPTERS; a++) begin
      ready_mode[a] = 1;
    end
    eth_gap = 30;
    cbus_gap = 30;
    workload_config();
    for (int l = 0; l < NUM_LINKS; l++) begin
      `FAR_DO(l, vary_lengths = 1)
      for (int i = 0; i < OPEN_ENTRIES - 1; i++) begin
        queue_video(l, video_tunnel(l, i), 32 / OPEN_ENTRIES);
      end
    end
    for (int k = 0; k < 2; k++) begin
      far0.queue_packet(store_tunnel(0), $urandom_range(ETH_MAX_BYTES, 1));
      far2.queue_packet(store_tunnel(2), $urandom_range(ETH_MAX_BYTES, 1));
      far1.queue_packet(store_tunnel(1), $urandom_range(CBUS_MAX_BYTES, 0));
      far3.queue_packet(store_tunnel(3), $urandom_range(CBUS_MAX_BYTES, 0));
    end
    queue_workload_downstream(1);
    note("random_ready: ready random every cycle on all six ports");
    drain(50000, "random_ready");
    add_tunnels(tunnels, video_mask & 64'h0000_0001_0000_0001);
    add_tunnels(tunnels, store_mask & 64'h8000_0000_0000_8000);
    check_counters(tunnels, "random_ready");
    note($sformatf("random_ready: ready pulses vid0 %0d vid1 %0d eth_out %0d cbus_out %0d, stalls %0d %0d %0d %0d",
                   check_vid0.ready_pulses, check_vid1.ready_pulses, check_eth_out.ready_pulses,
                   check_cbus_out.ready_pulses, check_vid0.stalls, check_vid1.stalls, check_eth_out.stalls,
                   check_cbus_out.stalls));
    if (check_eth_in.stalls == 0 || check_cbus_in.stalls == 0) begin
      note("random_ready: the block never held off a downstream beat");
    end
    append_sweep();
    abort_against_pop();
    abort_after_tail_pop();
    first_fragment_latency();
    first_fragment_against_timeout();
    abort_of_own_tail();
    first_fragment_against_token_pop();
    append_against_other_link_abort();
    container_against_two_tokens();
  endtask

  // Tunnel 33's open packet waits as its queue's tail, appended by link 2,
  // behind a plugged vid1 when the first fragment of its next packet aborts
  // it. The abort comes from the link that appended the tail, so the tail is
  // flagged and the packet must close on the tail's last beat. A tail taken
  // for another link's would leave a token and an empty closing beat instead.
  localparam int OWN_TAIL_WAIT = 40;

  task automatic abort_of_own_tail();
    int t;
    int plug;
    int closes_before;
    longint header_at;
    t = video_tunnel(2, 1);
    plug = video_tunnel(2, 3);
    begin_case("S6 video abort of a tail that its own link queued");
    watchdog_limit = cycle + 20000;
    far_records(0);
    closes_before = closes_of[t];

    // Queue the open packet's fragment behind the plug, then its abort
    far2.hold[t] = 1;
    push_fragment(2, t, 1, 0, PAYLOAD_BYTES);
    push_fragment(2, t, 1, 1, 20);
    plug_video(2, plug, 1);
    far2.hold[t] = 0;
    wait_headers(2, t, 2, header_at);
    wait_cycles(OWN_TAIL_WAIT);

    // Release vid1 and check the close
    ready_mode[1] = 0;
    wait_settled(2000);
    expect_one_close(t, closes_before, ADP_VID1, 0);
    note($sformatf("S6: tunnel %0d closed on its tail's last beat, tkeep %b", t, close_keep[t]));
    far_records(1);
    close_case(t, 4000);
  endtask

  // Single-container packets on one tunnel of each adapter, one link each, with
  // the starts on every link spaced by each interval from 16 to 40 cycles in
  // turn, first with every ready high and then at random. The commits then meet
  // the pop of each queue's last container at every offset.
  task automatic append_sweep();
    int tunnels [NUM_ADAPTERS];
    begin_case("R16 append at completion");
    tunnels[0] = video_tunnel(0, 0);
    tunnels[1] = video_tunnel(1, 1);
    tunnels[2] = store_tunnel(2);
    tunnels[3] = store_tunnel(3);
    far_records(0);
    for (int mode = 0; mode < 2; mode++) begin
      for (int a = 0; a < NUM_ADAPTERS; a++) begin
        ready_mode[a] = mode;
        `FAR_DO(a, gap_low = 16)
        `FAR_DO(a, gap_high = 40)
        `FAR_DO(a, gap_now = 16)
        for (int k = 0; k < 25; k++) begin
          `FAR_DO(a, queue_packet(tunnels[a], k % 2 == 0 ? 52 : $urandom_range(52, 1)))
        end
      end
      note($sformatf("R16: 25 containers on each of tunnels %0d, %0d, %0d and %0d, ready mode %0d", tunnels[0],
                     tunnels[1], tunnels[2], tunnels[3], mode));
      while (far_ends_queued(4'hF) != 0) @(posedge core_clk);
    end
    for (int l = 0; l < NUM_LINKS; l++) begin
      `FAR_DO(l, gap_high = 0)
    end
    far_records(1);
    drain(6000, "R16 append at completion");
    foreach (tunnels[a]) begin
      check_tunnel_status(tunnels[a], "R16 append at completion");
    end
    sw_expect(ADDR_STATUS, {7'd0, 9'(NUM_SLOTS), 16'd0} | model.status_flags(), "STATUS after the sweep");
    end_case();
  endtask

  // Cases from the credit protocol: alternation, pool, recovery, epochs, strays
  task automatic test_review();
    int tunnels [$];
    logic [63:0] mask;
    int single;
    int lossy;
    int epoch_tunnel;
    int idle_tunnel;
    int same_kind;
    longint alternation_end;
    real interval;
    watchdog_limit = 60000;
    single = 16;
    lossy = 32;
    epoch_tunnel = 48;
    idle_tunnel = 12;
    sw_write(ADDR_POOL, 32'h0000_1818);
    mask = '0;
    for (int i = 0; i < OPEN_ENTRIES; i++) begin
      setup_tunnel(i, CLASS_VIDEO, 0, i % 2, 2, 0);
      mask[i] = 1;
    end
    setup_tunnel(15, CLASS_ETH, 0, 0, ETH_MIN_LIMIT, 16);
    setup_tunnel(idle_tunnel, CLASS_VIDEO, 0, 0, 2, 0);
    setup_tunnel(single, CLASS_VIDEO, 1, 1, 2, 0);
    setup_tunnel(lossy, CLASS_VIDEO, 2, 0, 3, 0);
    setup_tunnel(epoch_tunnel, CLASS_VIDEO, 3, 1, 2, 0);
    mask[15] = 1;
    mask[idle_tunnel] = 1;
    mask[single] = 1;
    mask[lossy] = 1;
    mask[epoch_tunnel] = 1;
    set_enables(mask, 1);
    wait_adopted(mask);

    // Full-rate video and waiting downstream data on link 0, one tunnel alone on link 1
    for (int i = 0; i < OPEN_ENTRIES; i++) begin
      queue_video(0, i, 160 / OPEN_ENTRIES);
    end
    queue_video(1, single, 180);
    queue_eth(15, ETH_MAX_BYTES);
    far1.measure = 1;
    far1.starts.delete();
    wait_cycles(400);
    far0.rx_kinds.delete();
    far0.rx_kind_time.delete();

    // Tunnel on link 2 whose outstanding containers are all lost
    far2.queue_packet(lossy, 3 * 52);
    far2.corrupt_fragment(lossy, 1);
    far2.corrupt_fragment(lossy, 2);
    note("review: last two of three containers of tunnel 32 lost, nothing more to send");

    // Tunnel on link 3: old-epoch containers after a new epoch
    far3.queue_packet(epoch_tunnel, 10 * 52);
    while (far3.up_sent[epoch_tunnel] < 10) @(posedge core_clk);
    far3.hold[epoch_tunnel] = 1;
    begin
      logic [31:0] value;
      int polls;
      polls = 0;
      do begin
        sw_read(tunnel_status_address(epoch_tunnel), value);
        polls++;
      end while (value[8:0] != 0 && polls < 50);
      set_enables(64'd1 << epoch_tunnel, 0);
      do begin
        sw_read(tunnel_status_address(epoch_tunnel), value);
        polls++;
      end while (value[8:0] != 0 && polls < 100);
      setup_tunnel(epoch_tunnel, CLASS_VIDEO, 3, 1, 2, 0);
      set_enables(64'd1 << epoch_tunnel, 1);
      for (int k = 0; k < 3; k++) begin
        payload_t payload;
        payload = random_payload();
        far3.inject(build_container(header_word(CLASS_VIDEO, 6'(epoch_tunnel), 1'b1, 1'b1, 6'd20,
                                                far3.epoch[epoch_tunnel], far3.up_sent[epoch_tunnel] + 10'(k)),
                                    payload));
      end
      note("review: three containers with the old epoch sent after tunnel 48 was enabled with a new one");
    end
    begin
      int waited;
      waited = 0;
      while (far3.epoch[epoch_tunnel] != model.ctx_epoch(epoch_tunnel) && waited < 3000) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 3000) begin
        fail($sformatf("review: far end 3 never received the new epoch of tunnel %0d", epoch_tunnel));
      end
    end
    far3.hold[epoch_tunnel] = 0;
    far3.queue_packet(epoch_tunnel, 6 * 52);

    // Wait for the single tunnel's containers
    while (far1.starts.size() < 161) @(posedge core_clk);
    interval = start_interval(1, 160);
    far1.measure = 0;
    note($sformatf("review: tunnel %0d alone on link 1 ran at %0.3f cycles a container", single, interval));
    if (interval > 16.0) begin
      fail($sformatf("review: one video tunnel on a link ran at %0.3f cycles a container, above 16", interval));
    end

    // Alternation of credit and data containers on reverse link 0, while
    // video runs at full rate and downstream data waits
    while (far0.queued_all() > 16 && (eth_queue_tunnel.size() > 0 || eth_busy)) @(posedge core_clk);
    alternation_end = cycle;
    same_kind = 0;
    for (int i = 1; i < far0.rx_kinds.size(); i++) begin
      if (far0.rx_kinds[i] == far0.rx_kinds[i - 1] && far0.rx_kind_time[i] < alternation_end) begin
        same_kind++;
        if (same_kind <= 3) begin
          fail($sformatf("review: two %s containers in a row on pcs0_tx at cycle %0d",
                         far0.rx_kinds[i] == 1 ? "credit" : "data", far0.rx_kind_time[i]));
        end
      end
    end
    note($sformatf("review: %0d containers on pcs0_tx checked for alternation", far0.rx_kinds.size()));

    drain(20000, "review");
    if (far2.data_sent_tunnel[lossy] != 3) begin
      fail($sformatf("review: far end sent %0d containers on tunnel %0d, expected 3", far2.data_sent_tunnel[lossy],
                     lossy));
    end
    if (model.released[lossy] != 10'd3 || model.aborts[2] != 1) begin
      fail($sformatf("review: model has tunnel %0d released %0d and %0d aborts, expected 3 and 1", lossy,
                     model.released[lossy], model.aborts[2]));
    end
    if (model.drops[3] != 3 || model.dropped[epoch_tunnel] != 0) begin
      fail($sformatf("review: stale containers gave %0d drops on link 3, expected 3", model.drops[3]));
    end

    // A stray container and record on link 1 naming a tunnel of link 0
    begin
      logic [31:0] value_before;
      logic [31:0] value_after;
      payload_t payload;
      sw_read(tunnel_status_address(idle_tunnel), value_before);
      payload = random_payload();
      far1.inject(build_container(header_word(CLASS_VIDEO, 6'(idle_tunnel), 1'b1, 1'b1, 6'd10,
                                              far0.epoch[idle_tunnel], far0.up_sent[idle_tunnel]), payload));
      payload = '0;
      payload[3:0] = record_word(6'(idle_tunnel), far0.epoch[idle_tunnel], far0.up_sent[idle_tunnel] + 10'd5,
                                 10'd0);
      far1.inject(build_container(header_word(CLASS_CREDIT, 6'd0, 1'b0, 1'b0, 6'd52, 4'd0, 10'd0), payload));
      note("review: stray container and record for tunnel 12 sent on link 1");
      wait_cycles(300);
      sw_read(tunnel_status_address(idle_tunnel), value_after);
      if (value_after != value_before) begin
        fail($sformatf("review: TUNNEL_STATUS of tunnel %0d went from %h to %h after a stray container", idle_tunnel,
                       value_before, value_after));
      end
    end
    drain(4000, "review strays");
    add_tunnels(tunnels, mask & 64'h0001_0001_0000_1000);
    check_counters(tunnels, "review");
    full_credit_containers();
    stale_record_epoch();
    abort_behind_chain_aborts();
    moved_same_port_timed();
    dead_link_timeouts();
    timeout_among_records();
    room_setup();
    records_abort_ahead_of_data();
    clear_among_records();
  endtask

  // Thirteen more members on link 3, so that every far-end credit container
  // carries 13 records, with video at full rate right behind them
  task automatic full_credit_containers();
    int tunnels [$];
    logic [63:0] mask;
    real interval;
    mask = '0;
    for (int i = 0; i < RECORDS_PER_CONTAINER; i++) begin
      setup_tunnel(49 + i, CLASS_VIDEO, 3, i % 2, 2, 0);
      mask[49 + i] = 1;
    end
    set_enables(mask, 1);
    wait_adopted(mask);
    add_tunnels(tunnels, mask);
    // Packets of one container take no open entry
    for (int k = 0; k < 5; k++) begin
      foreach (tunnels[i]) begin
        far3.queue_packet(tunnels[i], 52);
      end
    end
    far3.measure = 1;
    far3.starts.delete();
    note("review: video on 13 more tunnels of link 3, behind credit containers of 13 records");
    drain(3000, "review with full credit containers");
    far3.measure = 0;
    interval = start_interval(3, 60);
    note($sformatf("review: link 3 ran at %0.3f cycles a container behind full credit containers", interval));
    if (interval > 16.0) begin
      fail($sformatf("review: link 3 ran at %0.3f cycles a container behind full credit containers, above 16",
                     interval));
    end
    tunnels.delete();
    tunnels.push_back(49);
    check_counters(tunnels, "review with full credit containers");
    shared_framer();
  endtask

  // Ethernet frames and control messages for link 0 at once, so that the two
  // assemblers hand containers to one framer back to back
  task automatic shared_framer();
    int frames;
    int messages;
    begin_case("R15 one framer, two assemblers");
    frames = 15;
    messages = 14;
    setup_tunnel(messages, CLASS_CBUS, 0, 0, CBUS_MIN_LIMIT, 16);
    set_enables(64'd1 << messages, 1);
    wait_adopted(64'd1 << messages);
    queue_eth(frames, 8 * 52);
    queue_cbus(messages, CBUS_MAX_BYTES);
    note($sformatf("R15: frames on tunnel %0d and messages on tunnel %0d for link 0", frames, messages));
    drain(6000, "R15 one framer, two assemblers");
    for (int i = 0; i < 2; i++) begin
      int t;
      t = i == 0 ? frames : messages;
      if (far0.ds_received[t] != int'(model.ds_sent[t]) || far0.block_ds_sent[t] != model.ds_sent[t]) begin
        fail($sformatf("tunnel %0d: %0d downstream containers sent by the model, %0d received, %0d in the block's record",
                       t, model.ds_sent[t], far0.ds_received[t], far0.block_ds_sent[t]));
      end
    end
    sw_expect(ADDR_DS_DROPS, model.ds_drops, "DS_DROPS");
    end_case();
  endtask

  // Register port: errors, refusals, counters, downstream credit and resets
  task automatic test_registers();
    int tunnels [$];
    logic [31:0] value;
    logic [31:0] value_before;
    logic [11:0] unmapped [10] = '{12'h00C, 12'h01C, 12'h064, 12'h080, 12'h1F0, 12'h3FC, 12'h900, 12'hA00,
                                   12'hFFC, 12'h070};
    logic [11:0] unaligned [5] = '{12'h001, 12'h006, 12'h007, 12'h405, 12'h802};
    logic [11:0] read_only [6] = '{ADDR_ID, ADDR_STATUS, 12'h800, 12'h404, 12'h408, 12'h40C};
    int video;
    int frames;
    int messages;
    int disabled;
    watchdog_limit = 80000;
    video = 0;
    frames = 10;
    messages = 34;
    disabled = 9;

    // Reset values
    sw_expect(ADDR_ID, ID_VALUE, "ID");
    sw_expect(ADDR_CONTROL, CONTROL_RESET, "CONTROL");
    sw_expect(ADDR_STATUS, STATUS_RESET, "STATUS");
    sw_expect(ADDR_ENABLE0, 32'd0, "ENABLE0");
    sw_expect(ADDR_ENABLE1, 32'd0, "ENABLE1");
    sw_expect(ADDR_POOL, 32'd0, "POOL");
    for (int l = 0; l < NUM_LINKS; l++) begin
      for (int k = 0; k < 4; k++) begin
        sw_expect(counter_address(l, k), 32'd0, "counter");
      end
    end
    sw_expect(ADDR_DS_DROPS, 32'd0, "DS_DROPS");
    note("registers: reset values read");

    // Accesses that must fail and change nothing
    sw_read(context_address(video, 1), value_before);
    foreach (unmapped[i]) begin
      sw_read(unmapped[i], value, 1);
      sw_write(unmapped[i], 32'hFFFF_FFFF, 1);
    end
    foreach (unaligned[i]) begin
      sw_read(unaligned[i], value, 1);
      sw_write(unaligned[i], 32'h0000_0001, 1);
    end
    foreach (read_only[i]) begin
      sw_write(read_only[i], 32'h1234_5678, 1);
    end
    sw_expect(ADDR_ID, ID_VALUE, "ID after refused writes");
    sw_expect(ADDR_STATUS, STATUS_RESET, "STATUS after refused writes");
    sw_expect(ADDR_CONTROL, CONTROL_RESET, "CONTROL after refused writes");
    sw_expect(context_address(video, 1), value_before, "context word 1 after refused writes");
    note("registers: unmapped, unaligned and read-only accesses refused");

    // Configuration, with an enable of an unloaded context
    sw_write(ADDR_POOL, 32'h0000_0004);
    setup_tunnel(video, CLASS_VIDEO, 0, 0, 4, 0);
    setup_tunnel(frames, CLASS_ETH, 1, 0, ETH_MIN_LIMIT, 2);
    setup_tunnel(messages, CLASS_CBUS, 2, 0, CBUS_MIN_LIMIT, 2);
    set_enables((64'd1 << video) | (64'd1 << frames) | (64'd1 << messages) | (64'd1 << 5), 1);
    if (model.enabled[5]) begin
      fail("registers: model enabled an unloaded tunnel");
    end
    wait_adopted((64'd1 << video) | (64'd1 << frames) | (64'd1 << messages));
    sw_write(context_address(video, 0), 32'h0, 1);
    note("registers: context write refused while enabled, unloaded enable ignored");

    // Downstream traffic with a limit of 2 and video traffic
    for (int k = 0; k < 2; k++) begin
      queue_eth(frames, $urandom_range(600, 64));
      queue_cbus(messages, 2 * $urandom_range(CBUS_MAX_BYTES / 2, 1));
    end
    queue_eth(disabled, 100);
    queue_video(0, video, 16);
    far0.corrupt_data[video] = 1;
    far3.inject(build_container(header_word(CLASS_VIDEO, 6'(disabled), 1'b1, 1'b1, 6'd8, 4'd0, 10'd0),
                                random_payload()));

    // Counter reads that meet counter updates
    for (int k = 0; k < 10; k++) begin
      int unsigned low;
      // The block counts a container a few cycles after its last word
      low = model.accepted[video] == 0 ? 0 : model.accepted[video] - 1;
      sw_read(context_address(video, 1), value);
      if (value < low || value > model.accepted[video]) begin
        fail($sformatf("registers: accepted count %0d read during traffic, model went from %0d to %0d", value, low,
                       model.accepted[video]));
      end
    end
    drain(30000, "registers downstream");
    add_tunnels(tunnels, (64'd1 << video) | (64'd1 << frames) | (64'd1 << messages));
    check_counters(tunnels, "registers");

    // Clear every counter, one while credit containers keep arriving
    for (int l = 0; l < NUM_LINKS; l++) begin
      for (int k = 0; k < 4; k++) begin
        int unsigned low;
        sw_write(counter_address(l, k), 32'hFFFF_FFFF);
        low = model.credits_total[l];
        sw_read(counter_address(l, k), value);
        if (k != 3 && value != 0) begin
          fail($sformatf("registers: counter %h reads %0d after a clear", counter_address(l, k), value));
        end
        if (k == 3 && value > model.credits_total[l] - low + 1) begin
          fail($sformatf("registers: CREDITS of link %0d reads %0d just after a clear", l, value));
        end
      end
    end
    sw_write(ADDR_DS_DROPS, 32'd0);
    sw_expect(ADDR_DS_DROPS, 32'd0, "DS_DROPS after a clear");
    note("registers: counters cleared");

    // Context write refused while slots are held, allowed once they are free
    // The video adapter frees a slot once it has read it into its prefetch
    // FIFO, so only some of these containers still hold slots
    ready_mode[0] = 2;
    for (int k = 0; k < 6; k++) begin
      far0.queue_packet(video, 40);
    end
    poll_occupancy(video, 1, 200);
    set_enables(64'd1 << video, 0);
    sw_write(context_address(video, 0), context_word(CLASS_VIDEO, 0, 0, model.ctx_epoch(video) + 4'd1, 4, 0), 1);
    set_enables(64'd1 << video, 1);
    if (model.enabled[video]) begin
      fail("registers: model re-enabled a tunnel whose loaded flag was cleared");
    end
    ready_mode[0] = 0;
    poll_occupancy(video, 0, 200);
    setup_tunnel(video, CLASS_VIDEO, 0, 0, 4, 0);
    set_enables(64'd1 << video, 1);
    wait_adopted(64'd1 << video);
    note("registers: context write refused while occupied, accepted once free");

    // Register-port reset alone in mid-traffic and mid-access
    queue_video(0, video, 16);
    queue_eth(frames, 400);
    wait_cycles(200);
    fork
      begin
        logic [31:0] rdata;
        bit err;
        bit done;
        reg_access(0, ADDR_ID, 32'd0, rdata, err, done);
      end
      begin
        repeat (2) @(posedge reg_clk);
        #7.0;
        pulse_reg_reset(RESET_MIN_NS);
      end
    join
    sw_expect(ADDR_CONTROL, model.control, "CONTROL in the first cycle after a register-port reset");
    sw_write(ADDR_CONTROL, 32'h0400_2000);
    sw_expect(ADDR_CONTROL, 32'h0400_2000, "CONTROL");
    drain(20000, "registers after a register-port reset");

    // Core reset alone in mid-traffic and mid-access
    queue_video(0, video, 16);
    queue_eth(frames, 400);
    wait_cycles(150);
    ds_pause = 1;
    fork
      begin
        logic [31:0] rdata;
        bit err;
        bit done;
        reg_access(0, tunnel_status_address(video), 32'd0, rdata, err, done);
        if (done && !err) begin
          note("registers: the access in flight finished before the core reset");
        end
      end
      begin
        @(posedge reg_clk);
        #3.0;
        pulse_core_reset(240.0);
      end
    join
    begin
      logic [31:0] rdata;
      bit err;
      bit done;
      fork
        begin
          core_rst_n = 0;
          #(400.0);
          core_rst_n = 1;
        end
        begin
          #45.0;
          reg_access(0, ADDR_ID, 32'd0, rdata, err, done);
          if (!done || !err) begin
            fail("registers: an access during core reset was not answered with reg_err");
          end else if (last_access_cycles > 4) begin
            fail($sformatf("registers: reg_err came %0d reg_clk cycles after the request during core reset",
                           last_access_cycles));
          end
          @(posedge core_rst_n);
          reg_access(0, ADDR_ID, 32'd0, rdata, err, done);
          if (!done || (!err && rdata != ID_VALUE)) begin
            fail($sformatf("registers: access in the first cycle after the core reset read %h", rdata));
          end
        end
      join
    end
    sw_expect(ADDR_CONTROL, CONTROL_RESET, "CONTROL after a core reset");
    sw_expect(ADDR_ENABLE0, 32'd0, "ENABLE0 after a core reset");
    sw_write(ADDR_POOL, 32'h0000_0004);
    setup_tunnel(video, CLASS_VIDEO, 0, 0, 4, 0);
    setup_tunnel(frames, CLASS_ETH, 1, 0, ETH_MIN_LIMIT, 2);
    setup_tunnel(messages, CLASS_CBUS, 2, 0, CBUS_MIN_LIMIT, 2);
    set_enables((64'd1 << video) | (64'd1 << frames) | (64'd1 << messages), 1);
    wait_adopted((64'd1 << video) | (64'd1 << frames) | (64'd1 << messages));
    ds_pause = 0;
    queue_video(0, video, 20);
    queue_eth(frames, 300);
    queue_cbus(messages, 200);
    drain(20000, "registers after a core reset");
    check_counters(tunnels, "registers after a core reset");
    sent_count_on_link();
    reconfigure_behind_stall();
    sent_count_against_take();
    sent_count_late_record();
    close_across_reconfiguration("P1 close of a packet moved to eth_out", 40, 41, 1, CLASS_ETH, 0);
    clear_at_last_fragment();
    take_against_context_write();
    take_past_clear();
    rewrite_behind_framer();
    epoch_wrap_behind_framer();
    packet_after_enable("F1 Ethernet frame right after an enable, behind a credit container", 44, CLASS_ETH);
  endtask

  // Frames of tunnel 60 (link 2) against context writes of tunnel 61, which
  // stays disabled. Each round pushes a frame of one container a swept number
  // of cycles after a reg_clk edge and requests the write a fixed number of
  // edges after it, so that over the sweep the frame's take falls in every
  // cycle from well before to well after the one in which the write becomes
  // ready. Neither cycle is seen at the ports. The frames must keep their
  // sequence numbers in order, every record of link 2 must count only what
  // has reached the link, and the rewritten tunnel's first container after
  // its enable must carry sequence 0.
  localparam int TAKE_SWEEP = 30;
  localparam int TAKE_WRITE_EDGES = 4;
  localparam int TAKE_ROUND = 100;

  task automatic take_against_context_write();
    int frames;
    int written;
    frames = 60;
    written = 61;
    begin_case("D2 downstream take in the cycle a context write becomes ready");
    watchdog_limit = cycle + 20000;
    setup_tunnel(frames, CLASS_ETH, 2, 0, ETH_MIN_LIMIT, 16);
    setup_tunnel(written, CLASS_ETH, 3, 0, ETH_MIN_LIMIT, 4);
    set_enables(64'd1 << frames, 1);
    wait_adopted(64'd1 << frames);
    far2.strict_sent = 1;
    for (int delay = 0; delay < TAKE_SWEEP; delay++) begin
      @(posedge reg_clk);
      fork
        begin
          wait_cycles(delay);
          queue_eth(frames, 40);
        end
        begin
          repeat (TAKE_WRITE_EDGES) @(posedge reg_clk);
          setup_tunnel(written, CLASS_ETH, 3, 0, ETH_MIN_LIMIT, 4);
        end
      join
      wait_cycles(TAKE_ROUND);
    end
    note($sformatf("D2: %0d frames of tunnel %0d pushed 0 to %0d cycles after a reg_clk edge, each against a context write of tunnel %0d",
                   TAKE_SWEEP, frames, TAKE_SWEEP - 1, written));

    // Send a frame on the rewritten tunnel
    set_enables(64'd1 << written, 1);
    wait_adopted(64'd1 << written);
    queue_eth(written, 40);
    drain(4000, case_name);
    far2.strict_sent = 0;
    if (far2.ds_received[frames] != int'(model.ds_sent[frames]) || far2.block_ds_sent[frames] != model.ds_sent[frames] ||
        far3.ds_received[written] != 1 || far3.block_ds_sent[written] != 10'd1) begin
      fail($sformatf("tunnel %0d: %0d sent, %0d received, %0d in the last record; tunnel %0d: %0d received, %0d in the last record, 1 expected",
                     frames, model.ds_sent[frames], far2.ds_received[frames], far2.block_ds_sent[frames], written,
                     far3.ds_received[written], far3.block_ds_sent[written]));
    end
    end_case();
  endtask

  // An Ethernet frame of one beat on tunnel 58 (link 0, downstream limit 1)
  // waits for framer 0 behind a control container of tunnel 59, and the
  // refresh of 16 cycles puts a credit container ahead of that container.
  // During the wait the tunnel is cleared, its status read, its context
  // rewritten to link 1 with the next epoch and its enable set again. An
  // enable write has taken effect in the core when reg_ack rises, and the
  // frame's tunnel is disabled from then on, so no container of the tunnel
  // may start on pcs0_tx after the clear's reg_ack, and the frame must be
  // counted in DS_DROPS. One that started before the reg_ack may finish, but
  // then the frame never waited and the case missed its condition. Later
  // frames must go out on link 1 one at a time, each after the credit of the
  // one before has come back.
  localparam int MOVE_STALL = 30;
  localparam int MOVE_CLEAR_DELAY = 10;
  localparam int MOVE_FRAMES = 3;

  task automatic take_past_clear();
    int t;
    int messages;
    int stalled;
    longint accepted_at;
    longint clear_ack;
    longint enable_ack;
    logic [31:0] bit_mask;
    logic [31:0] value;
    t = 58;
    messages = 59;
    bit_mask = 32'd1 << (t - 32);
    begin_case("D1 downstream frame behind an enable clear and a move to another link");
    watchdog_limit = cycle + 20000;
    sw_write(ADDR_CONTROL, {16'd16, IDLE_TIMEOUT_RESET});
    setup_tunnel(messages, CLASS_CBUS, 0, 0, CBUS_MIN_LIMIT, 16);
    setup_tunnel(t, CLASS_ETH, 0, 0, ETH_MIN_LIMIT, 1);
    set_enables((64'd1 << messages) | (64'd1 << t), 1);
    wait_adopted((64'd1 << messages) | (64'd1 << t));

    // Wait until the control assembler takes framer 0 after a long stall
    for (int i = 0; i < 4; i++) begin
      queue_cbus(messages, PAYLOAD_BYTES);
    end
    stalled = 0;
    forever begin
      @(posedge core_clk);
      if (cbus_in_valid && !cbus_in_ready) begin
        stalled++;
      end else if (cbus_in_valid && stalled >= MOVE_STALL) begin
        break;
      end else begin
        stalled = 0;
      end
    end

    // Push the frame and let its lookup pass
    queue_eth(t, 4);
    do begin
      @(posedge core_clk);
    end while (!(eth_in_tvalid && eth_in_tready && int'(eth_in_tdest) == t));
    accepted_at = cycle;
    wait_cycles(MOVE_CLEAR_DELAY);

    // Clear, read, rewrite and enable
    sw_write(ADDR_ENABLE1, model.enable_word(1) & ~bit_mask);
    clear_ack = ack_rise_cycle;
    sw_read(tunnel_status_address(t), value);
    if (value[8:0] != 0) begin
      fail($sformatf("tunnel %0d occupancy %0d after its clear", t, value[8:0]));
    end
    setup_tunnel(t, CLASS_ETH, 1, 0, ETH_MIN_LIMIT, 1);
    sw_write(ADDR_ENABLE1, model.enable_word(1) | bit_mask);
    enable_ack = ack_rise_cycle;
    note($sformatf("D1: frame taken at eth_in in cycle %0d, clear acknowledged in cycle %0d, enable on link 1 in cycle %0d",
                   accepted_at, clear_ack, enable_ack));
    far1.strict_sent = 1;
    wait_epochs(64'd1 << t, enable_ack, EPOCH_LIMIT, case_name);
    wait_cycles(4 * 4 * CONTAINER_WORDS);

    // Check where the frame went
    if (tx_data_start[0][t] >= clear_ack) begin
      fail($sformatf("a container of tunnel %0d started on pcs0_tx in cycle %0d, after the clear's reg_ack in cycle %0d",
                     t, tx_data_start[0][t], clear_ack));
    end else if (tx_data_start[0][t] >= accepted_at) begin
      fail($sformatf("the frame of tunnel %0d started on pcs0_tx in cycle %0d before the clear's reg_ack in cycle %0d, so it never waited for framer 0",
                     t, tx_data_start[0][t], clear_ack));
    end else begin
      note($sformatf("D1: nothing of tunnel %0d left on pcs0_tx after the clear", t));
      scoreboard.downstream_discarded(t);
      model.ds_drops++;
    end
    sw_expect(ADDR_DS_DROPS, model.ds_drops, "DS_DROPS");

    // Send later frames on link 1, one at a time
    for (int i = 0; i < MOVE_FRAMES; i++) begin
      queue_eth(t, 4 + 20 * i);
    end
    drain(4000, case_name);
    far1.strict_sent = 0;
    if (far1.ds_received[t] != MOVE_FRAMES || far1.block_ds_sent[t] != 10'(MOVE_FRAMES) ||
        far1.ds_released[t] != 10'(MOVE_FRAMES)) begin
      fail($sformatf("tunnel %0d on link 1: %0d of %0d frames received, %0d sent in the last record, %0d released",
                     t, far1.ds_received[t], MOVE_FRAMES, far1.block_ds_sent[t], far1.ds_released[t]));
    end
    sw_write(ADDR_CONTROL, CONTROL_RESET);
    sw_expect(ADDR_DS_DROPS, model.ds_drops, "DS_DROPS");
    end_case();
  endtask

  // A frame of tunnel 62 (Ethernet, link 0, downstream limit 1) is handed to
  // framer 0 around an enable clear while a credit container is on pcs0_tx, so
  // that it can still wait in the framer when the context is rewritten on link
  // 0 with the next epoch. The handover is not seen at the ports, so each round
  // moves the clear a few cycles later after the frame's beat, and a round meets
  // the condition when the frame starts on pcs0_tx after the context write's
  // reg_ack. The first record of every new epoch must count 0 containers sent.
  localparam int REWRITE_FIRST_DELAY = 0;
  localparam int REWRITE_STEP = 3;
  localparam int REWRITE_ROUNDS = 12;
  localparam int REWRITE_READY_LIMIT = 400;

  task automatic rewrite_behind_framer();
    int t;
    int delay;
    bit condition_met;
    longint accepted_at;
    longint clear_ack;
    longint write_ack;
    longint enable_ack;
    logic [31:0] bit_mask;
    logic [9:0] first_sent;
    t = 62;
    bit_mask = 32'd1 << (t - 32);
    begin_case("D3 downstream container in the framer across a context write on its link");
    watchdog_limit = cycle + 40000;
    sw_write(ADDR_CONTROL, {16'd16, IDLE_TIMEOUT_RESET});
    setup_tunnel(t, CLASS_ETH, 0, 0, ETH_MIN_LIMIT, 1);
    set_enables(64'd1 << t, 1);
    wait_adopted(64'd1 << t);
    condition_met = 0;
    delay = REWRITE_FIRST_DELAY;

    for (int round = 0; round < REWRITE_ROUNDS && !condition_met; round++) begin
      // Push a frame and wait until its beat is taken
      queue_eth(t, 4);
      do begin
        @(posedge core_clk);
      end while (!(eth_in_tvalid && eth_in_tready && int'(eth_in_tdest) == t));
      accepted_at = cycle;
      wait_cycles(delay);

      // Clear, rewrite and enable with no access between them
      sw_write(ADDR_ENABLE1, model.enable_word(1) & ~bit_mask);
      clear_ack = ack_rise_cycle;
      setup_tunnel(t, CLASS_ETH, 0, 0, ETH_MIN_LIMIT, 1);
      write_ack = ack_rise_cycle;
      sw_write(ADDR_ENABLE1, model.enable_word(1) | bit_mask);
      enable_ack = ack_rise_cycle;

      // Take the first record of the new epoch
      far0.strict_sent = 1;
      wait_epochs(64'd1 << t, enable_ack, EPOCH_LIMIT, case_name);
      first_sent = far0.block_ds_sent[t];
      wait_cycles(2 * CONTAINER_WORDS);

      // Sort the round by where the frame went
      if (tx_data_start[0][t] < accepted_at) begin
        note($sformatf("D3 round %0d: frame taken in cycle %0d, clear acknowledged in cycle %0d and the frame discarded",
                       round, accepted_at, clear_ack));
        scoreboard.downstream_discarded(t);
        model.ds_drops++;
      end else if (tx_data_start[0][t] < write_ack) begin
        note($sformatf("D3 round %0d: frame taken in cycle %0d, clear acknowledged in cycle %0d, frame started on pcs0_tx in cycle %0d before the context write in cycle %0d",
                       round, accepted_at, clear_ack, tx_data_start[0][t], write_ack));
      end else begin
        note($sformatf("D3 round %0d: condition met, frame taken in cycle %0d, clear acknowledged in cycle %0d, context written in cycle %0d, enable in cycle %0d, frame started on pcs0_tx in cycle %0d",
                       round, accepted_at, clear_ack, write_ack, enable_ack, tx_data_start[0][t]));
        condition_met = 1;
      end
      if (first_sent != 10'd0) begin
        fail($sformatf("first record of tunnel %0d in epoch %0d on pcs0_tx gave a sent count of %0d, 0 expected",
                       t, model.ctx_epoch(t), first_sent));
      end else begin
        note($sformatf("D3 round %0d: first record of epoch %0d gave a sent count of 0", round, model.ctx_epoch(t)));
      end
      sw_expect(ADDR_DS_DROPS, model.ds_drops, "DS_DROPS");
      drain(4000, case_name);
      delay += REWRITE_STEP;
    end

    // Send a second frame in the new epoch
    if (!condition_met) begin
      fail($sformatf("condition missed: no frame of tunnel %0d was in framer 0 at its context write in %0d rounds",
                     t, REWRITE_ROUNDS));
    end else begin
      queue_eth(t, 40);
      accepted_at = cycle;
      do begin
        @(posedge core_clk);
      end while (!(eth_in_tvalid && eth_in_tready && int'(eth_in_tdest) == t) && cycle - accepted_at < REWRITE_READY_LIMIT);
      if (cycle - accepted_at >= REWRITE_READY_LIMIT) begin
        fail($sformatf("eth_in_tready stayed low for %0d cycles with a frame of tunnel %0d waiting",
                       REWRITE_READY_LIMIT, t));
      end
      drain(4000, case_name);
      if (far0.ds_received[t] != 1 || far0.block_ds_sent[t] != 10'd1) begin
        fail($sformatf("tunnel %0d in its new epoch: %0d frames received, %0d sent in the last record, 1 expected",
                       t, far0.ds_received[t], far0.block_ds_sent[t]));
      end else begin
        note($sformatf("D3: second frame of tunnel %0d received in epoch %0d", t, model.ctx_epoch(t)));
      end
    end
    far0.strict_sent = 0;
    sw_write(ADDR_CONTROL, CONTROL_RESET);
    end_case();
  endtask

  // Tunnel 61 (Ethernet, downstream limit 4) sends one frame on link 3, so
  // that framer 3's last data container names the tunnel and its epoch, and is
  // then rewritten sixteen times with no downstream data until that epoch comes
  // round again. The first record of every new epoch must count 0 containers
  // sent, and a frame queued afterwards must reach the far end. The case runs
  // twice: on link 3 throughout with the refresh on, then with the refresh off
  // and the tunnel on link 2 for the fifteen epochs between, so that link 3
  // sends no credit container until the tunnel returns. The far ends of links
  // 2 and 3 check that every record counts exactly the containers of its epoch
  // that left the block before it. A run stops two cycles after its first
  // error, so the other checks are reported at the end of each part.
  localparam int WRAP_ROUNDS = 16;
  localparam int WRAP_FRAME_LIMIT = 1000;

  // Clear, rewrite and enable the tunnel, and take the sent count of the first record of its new epoch
  task automatic wrap_round(input int t, input int l, output logic [9:0] first_sent);
    int old_link;
    logic [11:0] address;
    logic [31:0] bit_mask;
    longint enabled_at;
    old_link = model.ctx_link(t);
    address = t < 32 ? ADDR_ENABLE0 : ADDR_ENABLE1;
    bit_mask = 32'd1 << (t % 32);
    sw_write(address, model.enable_word(t / 32) & ~bit_mask);
    poll_occupancy(t, 0, 20);
    setup_tunnel(t, CLASS_ETH, l, 0, ETH_MIN_LIMIT, 4);
    if (l != old_link) begin
      `FAR_DO(old_link, forget(t))
      `FAR_DO(l, forget(t))
    end
    sw_write(address, model.enable_word(t / 32) | bit_mask);
    enabled_at = cycle;
    wait_epochs(64'd1 << t, enabled_at, EPOCH_LIMIT, case_name);
    `FAR_GET(l, first_sent, block_ds_sent[t])
  endtask

  // Send one frame once the far end of link 3 has reported its counts, and
  // wait until the frame arrives in sequence
  task automatic wrap_frame(input int t, input string part, ref string misses [$]);
    int unsigned credits;
    int unsigned late;
    int received;
    int waited;
    credits = far3.credit_sent;
    waited = 0;
    while (far3.credit_sent == credits && waited < WRAP_FRAME_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    wait_cycles(4 * CONTAINER_WORDS);
    received = far3.ds_received[t];
    late = far3.late_downstream;
    queue_eth(t, 40);
    waited = 0;
    while (far3.ds_received[t] == received && waited < WRAP_FRAME_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (far3.ds_received[t] == received) begin
      note($sformatf("D4 %s: frame of tunnel %0d in epoch %0d not received within %0d cycles, eth_in_tready %0d",
                     part, t, model.ctx_epoch(t), WRAP_FRAME_LIMIT, eth_in_tready));
      misses.push_back($sformatf("%s: frame of tunnel %0d not received on link 3 within %0d cycles", part, t,
                                 WRAP_FRAME_LIMIT));
    end else if (far3.late_downstream != late) begin
      note($sformatf("D4 %s: frame of tunnel %0d in epoch %0d received out of sequence", part, t, model.ctx_epoch(t)));
      misses.push_back($sformatf("%s: frame of tunnel %0d received out of sequence on link 3", part, t));
    end else begin
      note($sformatf("D4 %s: frame of tunnel %0d in epoch %0d received %0d cycles after its push", part, t,
                     model.ctx_epoch(t), waited));
    end
  endtask

  task automatic epoch_wrap_behind_framer();
    int t;
    string misses [$];
    logic [3:0] start_epoch;
    logic [9:0] first_sent;
    t = 61;
    begin_case("D4 epoch wrap against framer 3's last data container");
    watchdog_limit = cycle + 40000;
    sw_write(ADDR_CONTROL, CONTROL_RESET);
    far_records(1);
    far2.strict_sent = 1;
    far3.strict_sent = 1;

    for (int part = 0; part < 2 && misses.size() == 0; part++) begin
      string label;
      label = part == 0 ? "on link 3" : "away from link 3";

      // Turn the refresh off and clear every other member of link 3
      if (part == 1) begin
        logic [63:0] others;
        sw_write(ADDR_CONTROL, {16'd0, IDLE_TIMEOUT_RESET});
        others = '0;
        for (int u = 0; u < tunnel_count; u++) begin
          others[u] = u != t && model.enabled[u] && model.ctx_link(u) == 3;
        end
        set_enables(others, 0);
      end

      // Send one frame in a fresh epoch on link 3
      wrap_round(t, 3, first_sent);
      wrap_frame(t, label, misses);
      start_epoch = model.ctx_epoch(t);

      // Rewrite the tunnel until that epoch returns on link 3
      for (int round = 0; round < WRAP_ROUNDS; round++) begin
        int link;
        link = part == 1 && round < WRAP_ROUNDS - 1 ? 2 : 3;
        wrap_round(t, link, first_sent);
        if (first_sent != 10'd0) begin
          misses.push_back($sformatf("%s: first record of tunnel %0d in epoch %0d on link %0d gave a sent count of %0d, 0 expected",
                                     label, t, model.ctx_epoch(t), link, first_sent));
        end
      end
      note($sformatf("D4 %s: epoch %0d again after %0d context writes, its first record gave a sent count of %0d",
                     label, start_epoch, WRAP_ROUNDS, first_sent));

      // Check that downstream traffic still flows
      wrap_frame(t, label, misses);
    end

    foreach (misses[i]) begin
      fail(misses[i]);
    end
    sw_write(ADDR_CONTROL, CONTROL_RESET);
    drain(4000, case_name);
    far2.strict_sent = 0;
    far3.strict_sent = 0;
    end_case();
  endtask

  // F1: tunnel t (link 0, downstream limit 4), whose far end holds the epoch
  // before, is written with the next epoch and enabled, and in the core
  // cycle in which the enable's reg_ack is seen the MAC or the bridge starts
  // a packet of 100 bytes for it. Tunnel 40 is another member of link 0, and
  // one of its upstream containers makes a credit container the last
  // container on pcs0_tx before the enable. The far end takes a new epoch
  // only from a record and discards downstream containers of another epoch,
  // so both containers of the packet must reach it in the new epoch; the far
  // ends also check on every link that no data container of an epoch goes
  // out before a record of its tunnel in that epoch. The first round starts
  // in epoch 8 and enables epoch 9. Each round requests the enable one
  // reg_clk cycle later after the start of that credit container than the
  // round before, because whether the credit container that follows the
  // enable carries the new record depends on the enable's cycle.
  localparam int NEW_EPOCH_MEMBER = 40;
  localparam int NEW_EPOCH_BYTES = 100;
  localparam int NEW_EPOCH_ROUNDS = 4;

  task automatic packet_after_enable(input string name, input int t, input logic [1:0] kind);
    logic [31:0] word;
    longint ack_at;
    int stale_before;
    int reserve;
    int half;
    string misses;
    begin_case(name);
    watchdog_limit = cycle + 20000;
    reserve = kind == CLASS_ETH ? ETH_MIN_LIMIT : CBUS_MIN_LIMIT;
    half = t / 32;
    misses = "";
    clear_all_tunnels();
    sw_write(ADDR_CONTROL, CONTROL_RESET);
    setup_tunnel(NEW_EPOCH_MEMBER, CLASS_VIDEO, 0, 0, 2, 0);
    setup_tunnel_epoch(t, kind, 0, 0, 4'd8, reserve, 4);
    set_enables((64'd1 << NEW_EPOCH_MEMBER) | (64'd1 << t), 1);
    wait_epochs((64'd1 << NEW_EPOCH_MEMBER) | (64'd1 << t), cycle, 3000, name);
    for (int round = 0; round < NEW_EPOCH_ROUNDS; round++) begin
      string line;
      // Disable the tunnel, which its far end keeps in its epoch, and write the next epoch
      set_enables(64'd1 << t, 0);
      poll_occupancy(t, 0, 20);
      setup_tunnel(t, kind, 0, 0, reserve, 4);

      // A credit container last on pcs0_tx
      far0.queue_packet(NEW_EPOCH_MEMBER, 20);
      wait_credit_start(0);
      wait_cycles(4 * CONTAINER_WORDS + 3 * round);

      // Enable, and start the packet once reg_ack is seen
      stale_before = int'(far0.stale_downstream);
      word = model.enable_word(half) | (32'd1 << (t % 32));
      fork
        sw_write(half == 1 ? ADDR_ENABLE1 : ADDR_ENABLE0, word);
        begin
          @(posedge reg_ack);
          @(posedge core_clk);
          ack_at = cycle;
          enable_taken(half, word);
          if (kind == CLASS_ETH) queue_eth(t, NEW_EPOCH_BYTES);
          else queue_cbus(t, NEW_EPOCH_BYTES);
        end
      join
      drain(4000, name);
      line = $sformatf(" round %0d, epoch %0d, reg_ack seen in cycle %0d: %0d of 2 containers received, %0d discarded as another epoch;",
                       round, model.ctx_epoch(t), ack_at, far0.epoch[t] == model.ctx_epoch(t) ? far0.ds_received[t] : 0,
                       int'(far0.stale_downstream) - stale_before);
      note($sformatf("F1:%s", line));
      if (far0.epoch[t] != model.ctx_epoch(t) || far0.ds_received[t] != 2 ||
          int'(far0.stale_downstream) != stale_before) begin
        misses = {misses, line};
      end
    end
    if (misses != "") begin
      fail($sformatf("tunnel %0d's packet after its enable lost at far end 0:%s", t, misses));
    end
    end_case();
  endtask

  // Downstream frames on link 3 with a refresh shorter than a container, so
  // that credit containers alternate with data while the next data container
  // waits in the framer. Every record's sent count must stay within the
  // containers that have reached the far end or are on the wire.
  task automatic sent_count_on_link();
    int t;
    int tunnels [$];
    begin_case("downstream sent count counts containers on the link");
    t = 47;
    sw_write(ADDR_CONTROL, {16'd64, IDLE_TIMEOUT_RESET});
    setup_tunnel(t, CLASS_ETH, 3, 0, ETH_MIN_LIMIT, 16);
    set_enables(64'd1 << t, 1);
    wait_adopted(64'd1 << t);
    far3.strict_sent = 1;
    far3.queue_packet(t, 300);
    queue_eth(t, 8 * 52);
    note($sformatf("8 downstream containers on tunnel %0d with a refresh of 64 cycles", t));
    drain(6000, "downstream sent count counts containers on the link");
    far3.strict_sent = 0;
    sw_write(ADDR_CONTROL, CONTROL_RESET);
    tunnels.push_back(t);
    check_counters(tunnels, "downstream sent count counts containers on the link");
    end_case();
  endtask

  // Take a downstream container of a tunnel while the tunnel's record is read.
  // An upstream container of the same tunnel arrives at a swept time, so that
  // the record that it makes pending is read in each cycle around the take. A
  // control container of another tunnel goes first on the link, so that the
  // framer's count of its last data container does not replace the sent count.
  task automatic sent_count_against_take();
    int frames;
    int messages;
    begin_case("downstream sent count read beside a take");
    frames = 36;
    messages = 37;
    sw_write(ADDR_CONTROL, {16'd0, IDLE_TIMEOUT_RESET});
    setup_tunnel(frames, CLASS_ETH, 3, 0, ETH_MIN_LIMIT, 16);
    setup_tunnel(messages, CLASS_CBUS, 3, 0, CBUS_MIN_LIMIT, 16);
    set_enables((64'd1 << frames) | (64'd1 << messages), 1);
    wait_adopted((64'd1 << frames) | (64'd1 << messages));
    far3.strict_sent = 1;
    for (int delay = 54; delay <= 68; delay++) begin
      queue_cbus(messages, 52);
      wait_cycles(20);
      queue_eth(frames, 52);
      wait_cycles(delay - 20);
      far3.queue_packet(frames, 4);
      wait_cycles(260 - delay);
    end
    note("upstream containers sent 54 to 68 cycles after each control container");
    sw_write(ADDR_CONTROL, {16'd64, IDLE_TIMEOUT_RESET});
    drain(4000, "downstream sent count read beside a take");
    far3.strict_sent = 0;
    sw_write(ADDR_CONTROL, CONTROL_RESET);
    end_case();
  endtask

  // The take of the case before against a record of tunnel 36 late in a
  // credit container. Tunnels 30 to 35 join link 3 without traffic, so that
  // tunnel 36's record is the seventh of every fill and is read while that
  // credit container is on the link. The upstream container starts the fill
  // behind the control container, and the frame is pushed late enough that
  // its take moves with the push, over the cycles around that read. The frame
  // then waits behind the credit container, so the framer does not correct
  // the record, and the record must not count the frame.
  localparam int LATE_UPSTREAM = 30;
  localparam int LATE_FIRST_PUSH = 92;
  localparam int LATE_LAST_PUSH = 104;

  task automatic sent_count_late_record();
    int frames;
    int messages;
    logic [63:0] members;
    begin_case("downstream sent count of a late record beside a take");
    watchdog_limit = cycle + 20000;
    frames = 36;
    messages = 37;
    members = '0;
    for (int t = 30; t < frames; t++) begin
      members[t] = 1'b1;
    end
    sw_write(ADDR_CONTROL, {16'd0, IDLE_TIMEOUT_RESET});
    set_enables(members, 0);
    for (int t = 30; t < frames; t++) begin
      setup_tunnel(t, CLASS_ETH, 3, 0, ETH_MIN_LIMIT, 4);
    end
    set_enables(members, 1);
    wait_adopted(members);
    far3.strict_sent = 1;
    for (int push = LATE_FIRST_PUSH; push <= LATE_LAST_PUSH; push++) begin
      queue_cbus(messages, 52);
      wait_cycles(LATE_UPSTREAM);
      far3.queue_packet(frames, 4);
      wait_cycles(push - LATE_UPSTREAM);
      queue_eth(frames, 52);
      wait_cycles(300 - push);
    end
    note($sformatf("frames of tunnel %0d pushed %0d to %0d cycles after each control container, with 6 more members on link 3",
                   frames, LATE_FIRST_PUSH, LATE_LAST_PUSH));
    sw_write(ADDR_CONTROL, {16'd64, IDLE_TIMEOUT_RESET});
    drain(4000, case_name);
    far3.strict_sent = 0;
    set_enables(members, 0);
    sw_write(ADDR_CONTROL, CONTROL_RESET);
    end_case();
  endtask

  // Both resets at their minimum length from random states, and each reset in
  // every cycle of a register handshake
  task automatic reset_check(input string what, input bit core_was_reset, input logic [31:0] pool_before,
                             input logic [31:0] pool_written);
    logic [31:0] value;
    bit err;
    bit done;
    // First access right after the reset
    reg_access(0, ADDR_POOL, 32'd0, value, err, done);
    if (!done) begin
      fail($sformatf("%s: first access after the reset never finished", what));
      return;
    end
    if (err && !core_was_reset) begin
      fail($sformatf("%s: first access after a register-port reset alone got reg_err", what));
    end
    if (err) begin
      sw_read(ADDR_POOL, value);
    end
    if (core_was_reset && value != 0) begin
      fail($sformatf("%s: POOL %h after a core reset", what, value));
    end
    if (!core_was_reset && value != pool_before && value != pool_written) begin
      fail($sformatf("%s: POOL %h after a register-port reset, expected %h or %h", what, value, pool_before,
                     pool_written));
    end
    model.pool_written(value);
  endtask

  // Drop the video that the far ends still hold after a reset, then configure the workload again
  task automatic restart_workload();
    hold_far_ends(1);
    wait_cycles(300);
    for (int l = 0; l < NUM_LINKS; l++) begin
      for (int i = 0; i < OPEN_ENTRIES; i++) begin
        `FAR_DO(l, drop_queued(video_tunnel(l, i)))
      end
    end
    hold_far_ends(0);
    workload_config(4);
    ds_pause = 0;
  endtask

  task automatic test_resets();
    int duration;
    logic [63:0] mask;
    watchdog_limit = 120000;

    // Length of one write handshake in core cycles
    begin
      longint start;
      start = cycle;
      sw_write(ADDR_POOL, 32'h0000_0001);
      duration = int'(cycle - start);
      note($sformatf("resets: one write takes %0d core cycles", duration));
    end

    // Random states, both resets together at the minimum length
    workload_config(4);
    for (int round = 0; round < 1; round++) begin
      int tunnels [$];
      bit stop_reads;
      for (int l = 0; l < NUM_LINKS; l++) begin
        for (int i = 0; i < OPEN_ENTRIES; i++) begin
          queue_video(l, video_tunnel(l, i), 3);
        end
      end
      queue_workload_downstream(1);
      stop_reads = 0;
      fork
        begin
          logic [31:0] value;
          bit err;
          bit done;
          while (!stop_reads) begin
            reg_access(0, 12'(32'h800 + 4 * $urandom_range(63, 0)), 32'd0, value, err, done);
          end
        end
        begin
          wait_cycles($urandom_range(600, 150));
          stop_reads = 1;
          #($urandom_range(4000, 0) / 100.0);
          ds_pause = 1;
          pulse_both_resets(RESET_MIN_NS);
        end
      join
      reset_check($sformatf("resets round %0d", round), 1, 32'd0, 32'd0);
      sw_expect(ADDR_ENABLE0, 32'd0, "ENABLE0 after both resets");
      sw_expect(ADDR_CONTROL, CONTROL_RESET, "CONTROL after both resets");
      restart_workload();
      for (int l = 0; l < NUM_LINKS; l++) begin
        queue_video(l, video_tunnel(l, 0), 10);
      end
      queue_eth(store_tunnel(0), 200);
      drain(8000, $sformatf("resets round %0d", round));
      add_tunnels(tunnels, 64'h0001_0001_0001_8001);
      check_counters(tunnels, $sformatf("resets round %0d", round));
    end
    hold_far_ends(1);

    // Each reset kind in every core cycle of a write handshake
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= duration; offset++) begin
        logic [31:0] pool_before;
        logic [31:0] pool_value;
        bit core_reset;
        bit reg_reset;
        core_reset = kind != 1;
        reg_reset = kind != 0;
        pool_before = model.pool;
        pool_value = {8'd0, 8'(offset), 8'(kind), 8'd3};
        fork
          begin
            logic [31:0] rdata;
            bit err;
            bit done;
            reg_access(1, ADDR_POOL, pool_value, rdata, err, done);
            if (done && !err && !core_reset) begin
              model.pool_written(pool_value);
            end
          end
          begin
            @(posedge reg_clk);
            repeat (offset) @(posedge core_clk);
            #1.0;
            if (core_reset && reg_reset) begin
              pulse_both_resets(RESET_MIN_NS);
            end else if (core_reset) begin
              pulse_core_reset(RESET_MIN_NS);
            end else begin
              pulse_reg_reset(RESET_MIN_NS);
            end
          end
        join
        reset_check($sformatf("reset kind %0d at handshake cycle %0d", kind, offset), core_reset, pool_before,
                    pool_value);
      end
      note($sformatf("resets: reset kind %0d swept over %0d handshake cycles", kind, duration + 1));
    end
    epochs_after_reset();
    epoch_in_traffic();
    clear_at_lookup();
    reset_during_buffer_write();
    packet_after_enable("F1 control message right after an enable, behind a credit container", 45, CLASS_CBUS);
  endtask

  // Both resets fall while link 3 writes video containers into the buffer,
  // at a few offsets from a header, and link 3's containers after each reset
  // must arrive whole. A write request kept through the reset would be
  // granted in the first cycle after it, write a stale word and move the
  // write data pointer off its entry.
  localparam int WRITE_RESET_OFFSETS = 3;

  task automatic reset_during_buffer_write();
    int t;
    t = video_tunnel(3, 0);
    begin_case("R15 resets during buffer writes of link 3");
    watchdog_limit = cycle + 60000;

    // Start from both resets, since the workload's context writes need idle tunnels
    ds_pause = 1;
    pulse_both_resets(RESET_MIN_NS);
    reset_check("R15 start", 1, 32'd0, 32'd0);
    for (int offset = 0; offset < WRITE_RESET_OFFSETS; offset++) begin
      longint header_at;

      // Send link 3 video after the last reset
      restart_workload();
      queue_video(3, t, 8);
      drain(8000, $sformatf("R15 after reset %0d", offset));

      // Reset while link 3 streams
      queue_video(3, t, 8);
      wait_headers(3, t, 2, header_at);
      wait_cycles(2 * offset + 1);
      ds_pause = 1;
      pulse_both_resets(RESET_MIN_NS);
      reset_check($sformatf("R15 offset %0d", offset), 1, 32'd0, 32'd0);
      note($sformatf("R15: resets %0d cycles after a header of tunnel %0d", 2 * offset + 1, t));
    end
    restart_workload();
    queue_video(3, t, 8);
    drain(8000, "R15 after the last reset");
    end_case();
  endtask

  // A new epoch reaches its far end within five reverse containers of the
  // enable (one under way, a data container by alternation, and the record
  // queue's lead), plus the PHY, the far end's check and the enable's write
  localparam int EPOCH_LIMIT = 480;

  // Tunnels of the epoch cases: two video tunnels and one store-and-forward
  // tunnel a link, all in ENABLE0, each on the link that it had in this run
  int epoch_video [NUM_LINKS][2] = '{'{0, 1}, '{16, 17}, '{4, 5}, '{8, 9}};
  int epoch_store [NUM_LINKS] = '{15, 31, 6, 10};

  task automatic epoch_config(output logic [63:0] mask);
    mask = '0;
    sw_write(ADDR_POOL, 32'h1818_1818);
    for (int l = 0; l < NUM_LINKS; l++) begin
      setup_tunnel(epoch_video[l][0], CLASS_VIDEO, l, 0, 2, 0);
      setup_tunnel(epoch_video[l][1], CLASS_VIDEO, l, 1, 2, 0);
      if (l % 2 == 0) begin
        setup_tunnel(epoch_store[l], CLASS_ETH, l, 0, ETH_MIN_LIMIT, 16);
      end else begin
        setup_tunnel(epoch_store[l], CLASS_CBUS, l, 0, CBUS_MIN_LIMIT, 16);
      end
      mask[epoch_video[l][0]] = 1;
      mask[epoch_video[l][1]] = 1;
      mask[epoch_store[l]] = 1;
    end
  endtask

  function automatic void epoch_traffic(int containers);
    for (int l = 0; l < NUM_LINKS; l++) begin
      for (int i = 0; i < 2; i++) begin
        `FAR_DO(l, queue_packet(epoch_video[l][i], 52 * containers))
      end
    end
    queue_eth(epoch_store[0], 8 * 52);
    queue_eth(epoch_store[2], 8 * 52);
    queue_cbus(epoch_store[1], CBUS_MAX_BYTES);
    queue_cbus(epoch_store[3], CBUS_MAX_BYTES);
  endfunction

  // Core reset while all four reverse links send, then the tunnels of all
  // four links enabled in one write with the refresh off, so that the four
  // framers start together and only pending records can carry the new epochs
  task automatic epochs_after_reset();
    logic [63:0] mask;
    longint since;
    begin_case("R14 epochs after a core reset");
    hold_far_ends(0);
    sw_write(ADDR_CONTROL, {16'd256, IDLE_TIMEOUT_RESET});
    epoch_config(mask);
    set_enables(mask, 1);
    wait_epochs(mask, cycle, 3000, "R14 epochs before the core reset");
    epoch_traffic(8);
    wait_cycles(200);
    while (tx_valid != 4'hF) @(posedge core_clk);
    ds_pause = 1;
    pulse_core_reset(RESET_MIN_NS);
    wait_cycles(20);
    sw_write(ADDR_CONTROL, {16'd0, IDLE_TIMEOUT_RESET});
    epoch_config(mask);
    since = cycle;
    set_enables(mask, 1);
    note("R14: tunnels of all four links enabled in one write after the core reset");
    wait_epochs(mask, since, EPOCH_LIMIT, "R14 epochs after a core reset");

    // Restore the refresh, so that the drain sees a record after the last data container
    sw_write(ADDR_CONTROL, {16'd256, IDLE_TIMEOUT_RESET});
    ds_pause = 0;
    epoch_traffic(6);
    drain(8000, "R14 epochs after a core reset");
    end_case();
  endtask

  // Enable one more tunnel on every link, in one write, while every link
  // carries traffic both ways
  task automatic epoch_in_traffic();
    int tunnels [$];
    int extra [NUM_LINKS] = '{2, 18, 12, 13};
    logic [63:0] mask;
    longint since;
    begin_case("R14 enable in mid-traffic");
    epoch_traffic(10);
    sw_write(ADDR_CONTROL, {16'd0, IDLE_TIMEOUT_RESET});
    wait_cycles(200);
    mask = '0;
    for (int l = 0; l < NUM_LINKS; l++) begin
      setup_tunnel(extra[l], CLASS_VIDEO, l, l % 2, 2, 0);
      mask[extra[l]] = 1;
    end
    since = cycle;
    set_enables(mask, 1);
    wait_epochs(mask, since, EPOCH_LIMIT, "R14 enable in mid-traffic");
    sw_write(ADDR_CONTROL, {16'd256, IDLE_TIMEOUT_RESET});
    for (int l = 0; l < NUM_LINKS; l++) begin
      `FAR_DO(l, queue_packet(extra[l], 4 * 52))
    end
    drain(8000, "R14 enable in mid-traffic");
    add_tunnels(tunnels, 64'h0000_0000_8000_2004);
    check_counters(tunnels, "R14 enable in mid-traffic");
    end_case();
  endtask

  // Cases from the specification reviews

  // Queue a packet's fragments at a far end directly, so that a test decides
  // which of them are ever sent
  function automatic void push_fragment(int l, int t, bit first, bit last, int length);
    fragment_t f;
    f = '0;
    f.tunnel = 6'(t);
    f.first = first;
    f.last = last;
    f.length = 6'(length);
    f.payload = random_payload();
    `FAR_DO(l, fragments[t].push_back(f))
  endfunction

  // Start a case on a tunnel of its own, enabled and known at its far end
  task automatic start_case(input string name, input int t, input logic [1:0] kind, input int l, input int port,
                            input int reserve);
    begin_case(name);
    watchdog_limit = cycle + 20000;
    setup_tunnel(t, kind, l, port, reserve, 0);
    set_enables(64'd1 << t, 1);
    wait_adopted(64'd1 << t);
  endtask

  // Drain, check STATUS and one tunnel's counts and state
  task automatic settle_case(input int t, input int limit);
    drain(limit, case_name);
    sw_expect(ADDR_STATUS, {7'd0, 9'(NUM_SLOTS), 16'd0} | model.status_flags(), "STATUS after the drain");
    check_tunnel_counts(t, case_name);
    check_tunnel_status(t, case_name);
  endtask

  task automatic close_case(input int t, input int limit);
    settle_case(t, limit);
    end_case();
  endtask

  // A tunnel with nothing to count is the first of link 0's members, and
  // downstream data keeps reverse link 0 busy, while upstream traffic on the
  // link is one video container a round, so that nothing but the enables
  // makes a record pending. That container's release starts a credit
  // container. An enable of another member during it starts the next fill,
  // so the tunnel's record is read near the end of that credit container and
  // waits in the framer's queue behind the data container that follows.
  // Each round then clears the tunnel's enable, writes the next epoch and
  // enables it again, with the first write requested a swept delay after the
  // credit container starts on pcs0_tx, so that the clear lands just after
  // the record is read and the enable before it is sent. The refresh is off,
  // so the far end learns the new epoch only if the enable's pending flag
  // outlives the sending of the old record. A round reaches that case when a
  // record of the old epoch leaves the block after the new enable has taken
  // effect, which is taken as STALE_MARGIN cycles before the write's
  // handshake ends. The next credit container, which follows at most one
  // data container later, must carry the tunnel in the new epoch.
  localparam int STALE_ROUNDS = 12;
  localparam int STALE_MARGIN = 12;
  localparam int STALE_DELAY = 19;
  localparam int STALE_STEP = 4;
  localparam int STALE_FOLLOW = 2 * 4 * CONTAINER_WORDS;

  // Wait for a credit container to start on a reverse link, seen at its class byte
  task automatic wait_credit_start(input int l);
    bit found;
    found = 0;
    while (!found) begin
      @(posedge core_clk);
      if (tx_sof[l]) begin
        wait_cycles(3);
        found = tx_data[l][7:6] == CLASS_CREDIT;
      end
    end
  endtask

  task automatic stale_record_epoch();
    int t;
    int trigger;
    int reached;
    string name;
    name = "C2 stale record and a new epoch";
    begin_case(name);
    t = 0;
    trigger = 13;
    watchdog_limit = cycle + 20000;
    sw_write(ADDR_CONTROL, {16'd0, 16'd0});
    set_enables(64'h0000_0000_0000_000D, 0);
    far0.forget(2);
    far0.forget(3);
    setup_tunnel(t, CLASS_VIDEO, 0, 1, 2, 0);
    setup_tunnel(trigger, CLASS_VIDEO, 0, 0, 2, 0);
    set_enables(64'd1 << t, 1);
    wait_epochs(64'd1 << t, cycle, EPOCH_LIMIT, name);
    reached = 0;
    for (int round = 0; round < STALE_ROUNDS && reached < 2; round++) begin
      longint since;
      longint seen;
      int stale;
      longint stale_left;
      int stale_container;
      // Keep reverse link 0 busy with downstream data
      if (eth_queue_tunnel.size() == 0 && !eth_busy) queue_eth(15, 4 * PAYLOAD_BYTES);
      if (cbus_queue_tunnel.size() == 0 && !cbus_busy) queue_cbus(14, 4 * PAYLOAD_BYTES);

      // Start a credit container with one released video container
      far0.queue_packet(1, PAYLOAD_BYTES);
      wait_credit_start(0);

      // Start the next fill, then renew the tunnel while its record waits
      wait_cycles(STALE_DELAY + STALE_STEP * (round % 5 - 2));
      sw_write(ADDR_ENABLE0, model.enable_word(0) | (32'd1 << trigger));
      sw_write(ADDR_ENABLE0, model.enable_word(0) & ~(32'd1 << t));
      setup_tunnel(t, CLASS_VIDEO, 0, 1, 2, 0);
      sw_write(ADDR_ENABLE0, model.enable_word(0) | (32'd1 << t));
      since = cycle;

      // Follow the tunnel's records until the far end holds the new epoch
      seen = far0.record_left[t];
      stale = 0;
      stale_left = -1;
      stale_container = 0;
      while (!far_ends_current(64'd1 << t) && cycle - since <= EPOCH_LIMIT) begin
        @(posedge core_clk);
        if (far0.record_left[t] != seen) begin
          seen = far0.record_left[t];
          if (stale_left >= 0) begin
            if (far0.record_left_epoch[t] != model.ctx_epoch(t) || far0.block_credits_seen != stale_container + 1
                || seen - stale_left > STALE_FOLLOW) begin
              fail($sformatf("tunnel %0d's record after the old one left %0d cycles and %0d credit containers later in epoch %0d, not in the next credit container in epoch %0d",
                             t, seen - stale_left, far0.block_credits_seen - stale_container,
                             far0.record_left_epoch[t], model.ctx_epoch(t)));
            end
            stale_left = -1;
          end else if (far0.record_left_epoch[t] != model.ctx_epoch(t) && seen > since - STALE_MARGIN) begin
            stale++;
            stale_left = seen;
            stale_container = far0.block_credits_seen;
          end
        end
      end
      if (stale > 0) reached++;
      note($sformatf("C2: tunnel %0d enabled in epoch %0d, %0d records of the epoch before left after the enable",
                     t, model.ctx_epoch(t), stale));
      wait_epochs(64'd1 << t, since, EPOCH_LIMIT, name);

      // Clear the other member and write its next epoch
      sw_write(ADDR_ENABLE0, model.enable_word(0) & ~(32'd1 << trigger));
      setup_tunnel(trigger, CLASS_VIDEO, 0, 0, 2, 0);
    end
    if (reached == 0) begin
      fail($sformatf("no record of an old epoch left after a new enable in %0d rounds", STALE_ROUNDS));
    end
    sw_write(ADDR_CONTROL, CONTROL_RESET);
    close_case(t, 6000);
  endtask

  // Clear the enables of four Ethernet tunnels, one a link, in one write
  // while the first fragment of a packet arrives on each, with the idle timer
  // off. Each link's fragment starts at its own offset from the write, and
  // the offsets move by one cycle over the rounds from well before the write
  // to well after it. Every fragment must be dropped as disabled or open an
  // entry that the clear then aborts. None may hold its slot.
  localparam int RACE_ROUNDS = 7;
  localparam int RACE_WRITE_AT = 20;
  localparam int RACE_TUNNEL = 20;

  task automatic enable_clear_race();
    int tunnels [$];
    logic [63:0] mask;
    logic [31:0] value;
    int aborts_seen [NUM_LINKS];
    int drops_base [NUM_LINKS];
    int not_aborted [NUM_LINKS];
    int dropped_fragments;
    int aborted_fragments;
    string name;
    name = "S1/C3 enable clear against a packet's open";
    begin_case(name);
    watchdog_limit = cycle + 30000;
    // No pool, so that four more Ethernet reserves stay within the bound
    sw_write(ADDR_POOL, 32'd0);
    far_records(0);
    mask = '0;
    for (int l = 0; l < NUM_LINKS; l++) begin
      mask[RACE_TUNNEL + l] = 1;
      sw_read(counter_address(l, 2), value);
      aborts_seen[l] = int'(value);
      drops_base[l] = int'(model.drops[l]);
      not_aborted[l] = 0;
    end
    dropped_fragments = 0;
    aborted_fragments = 0;
    for (int round = 0; round < RACE_ROUNDS; round++) begin
      longint start;
      int slot;
      for (int l = 0; l < NUM_LINKS; l++) begin
        setup_tunnel(RACE_TUNNEL + l, CLASS_ETH, l, 0, ETH_MIN_LIMIT, 0);
        `FAR_DO(l, hold[RACE_TUNNEL + l] = 1)
        push_fragment(l, RACE_TUNNEL + l, 1, 0, PAYLOAD_BYTES);
      end
      sw_write(ADDR_ENABLE0, model.enable_word(0) | mask[31:0]);
      wait_epochs(mask, cycle, 3000, name);

      // Release link l's fragment 4 * slot + l cycles after the start. The
      // latest offsets go first, so that both outcomes show before the race.
      slot = round == 0 ? RACE_ROUNDS - 1 : round - 1;
      @(posedge reg_clk);
      start = cycle;
      fork
        begin
          wait_cycles(RACE_WRITE_AT);
          sw_write(ADDR_ENABLE0, model.enable_word(0) & ~mask[31:0]);
        end
        begin
          for (int k = 0; k < 4 * RACE_ROUNDS; k++) begin
            for (int l = 0; l < NUM_LINKS; l++) begin
              if (4 * slot + l == k) `FAR_DO(l, hold[RACE_TUNNEL + l] = 0)
            end
            @(posedge core_clk);
          end
        end
      join
      wait_cycles(60);

      // The model takes the clear at the write's acknowledge, later than the
      // block does, so each link's outcome is read from ABORTS
      for (int l = 0; l < NUM_LINKS; l++) begin
        int offset;
        offset = 4 * slot + l - RACE_WRITE_AT;
        sw_read(counter_address(l, 2), value);
        if (int'(value) == aborts_seen[l] + 1) begin
          aborted_fragments++;
        end else if (int'(value) == aborts_seen[l]) begin
          not_aborted[l]++;
          dropped_fragments++;
        end else begin
          fail($sformatf("link %0d, first fragment %0d cycles from the ENABLE0 write: ABORTS rose by %0d", l,
                         offset, int'(value) - aborts_seen[l]));
        end
        aborts_seen[l] = int'(value);
        model.aborts[l] = value;
        model.drops[l] = drops_base[l] + not_aborted[l];
      end
      sw_read(ADDR_STATUS, value);
      note($sformatf("S1/C3: first fragments %0d to %0d cycles from the write, %0d aborted and %0d dropped so far, free_slots %0d",
                     4 * slot - RACE_WRITE_AT, 4 * slot + 3 - RACE_WRITE_AT, aborted_fragments, dropped_fragments,
                     value[24:16]));
      if (value[24:16] != 9'(NUM_SLOTS)) begin
        for (int l = 0; l < NUM_LINKS; l++) begin
          logic [31:0] status;
          sw_read(tunnel_status_address(RACE_TUNNEL + l), status);
          if (status[8:0] != 0) begin
            fail($sformatf("tunnel %0d (link %0d, first fragment %0d cycles from the ENABLE0 write) holds %0d slots after its enable was cleared",
                           RACE_TUNNEL + l, l, 4 * slot + l - RACE_WRITE_AT, status[8:0]));
          end
        end
        fail($sformatf("free_slots %0d with the block idle after the enable clear", value[24:16]));
      end
    end
    if (dropped_fragments == 0 || aborted_fragments == 0) begin
      fail($sformatf("the offsets did not cross the clear: %0d fragments dropped, %0d aborted", dropped_fragments,
                     aborted_fragments));
    end

    // The first record of a new epoch carries nothing of the old one
    for (int l = 0; l < NUM_LINKS; l++) begin
      setup_tunnel(RACE_TUNNEL + l, CLASS_ETH, l, 0, ETH_MIN_LIMIT, 0);
    end
    set_enables(mask, 1);
    wait_epochs(mask, cycle, 3000, name);
    for (int l = 0; l < NUM_LINKS; l++) begin
      logic [9:0] released;
      `FAR_GET(l, released, up_released[RACE_TUNNEL + l])
      if (released != 0) begin
        fail($sformatf("tunnel %0d's first record of epoch %0d shows %0d released", RACE_TUNNEL + l,
                       model.ctx_epoch(RACE_TUNNEL + l), released));
      end
      `FAR_DO(l, queue_packet(RACE_TUNNEL + l, 2 * PAYLOAD_BYTES))
    end
    far_records(1);
    drain(4000, name);
    sw_write(ADDR_POOL, 32'h1818_1818);
    add_tunnels(tunnels, mask);
    check_counters(tunnels, name);
    end_case();
  endtask

  // Open every entry of link 0 with an Ethernet packet of three fragments
  // while video runs at full rate on the other links, then abort them all at
  // once: first by one far-end credit container showing the lost last
  // fragments, then by one ENABLE0 write. Each chain of three slots must be
  // freed and credited, and no video container may be lost.
  localparam int BURST_TUNNEL = 24;

  task automatic abort_burst();
    int tunnels [$];
    logic [63:0] chain_mask;
    logic [63:0] mask;
    string name;
    name = "S3/C6 abort burst on one link";
    begin_case(name);
    watchdog_limit = cycle + 30000;

    // Clear the earlier tunnels, so that one far-end credit container carries every record
    clear_all_tunnels();
    sw_write(ADDR_CONTROL, {16'd256, 16'd0});
    sw_write(ADDR_POOL, 32'h1818_1818);
    chain_mask = '0;
    mask = '0;
    for (int e = 0; e < OPEN_ENTRIES; e++) begin
      setup_tunnel(BURST_TUNNEL + e, CLASS_ETH, 0, 0, ETH_MIN_LIMIT, 0);
      chain_mask[BURST_TUNNEL + e] = 1;
    end
    for (int l = 1; l < NUM_LINKS; l++) begin
      setup_tunnel(28 + l, CLASS_VIDEO, l, l % 2, 2, 0);
      mask[28 + l] = 1;
    end
    set_enables(chain_mask | mask, 1);
    wait_epochs(chain_mask | mask, cycle, 3000, name);

    // Aborts by the far end's records
    far_records(0);
    for (int l = 1; l < NUM_LINKS; l++) begin
      queue_video(l, 28 + l, 40);
    end
    for (int e = 0; e < OPEN_ENTRIES; e++) begin
      far0.queue_packet(BURST_TUNNEL + e, 4 * PAYLOAD_BYTES);
      far0.corrupt_fragment(BURST_TUNNEL + e, 3);
    end
    while (far0.queued_all() != 0) @(posedge core_clk);
    wait_cycles(40);
    far_records(1);
    note($sformatf("S3/C6: %0d Ethernet packets open on link 0, their last fragments lost, far-end records resume",
                   OPEN_ENTRIES));
    drain(6000, name);
    for (int e = 0; e < OPEN_ENTRIES; e++) begin
      if (model.aborted[BURST_TUNNEL + e] != 1) begin
        fail($sformatf("tunnel %0d: the model counts %0d aborts after its lost last fragment, 1 expected",
                       BURST_TUNNEL + e, model.aborted[BURST_TUNNEL + e]));
      end
    end
    sw_expect(ADDR_STATUS, {7'd0, 9'(NUM_SLOTS), 16'd0} | model.status_flags(), "STATUS after the aborts by records");
    for (int e = 0; e < OPEN_ENTRIES; e++) begin
      check_tunnel_status(BURST_TUNNEL + e, name);
    end

    // Aborts by one enable write
    for (int l = 1; l < NUM_LINKS; l++) begin
      queue_video(l, 28 + l, 40);
    end
    for (int e = 0; e < OPEN_ENTRIES; e++) begin
      for (int k = 0; k < 3; k++) begin
        push_fragment(0, BURST_TUNNEL + e, k == 0, 0, PAYLOAD_BYTES);
      end
    end
    while (far0.queued_all() != 0) @(posedge core_clk);
    wait_cycles(40);
    set_enables(chain_mask, 0);
    note($sformatf("S3/C6: enables of the %0d open Ethernet tunnels of link 0 cleared in one write", OPEN_ENTRIES));
    for (int e = 0; e < OPEN_ENTRIES; e++) begin
      poll_occupancy(BURST_TUNNEL + e, 0, 20);
    end
    for (int e = 0; e < OPEN_ENTRIES; e++) begin
      setup_tunnel(BURST_TUNNEL + e, CLASS_ETH, 0, 0, ETH_MIN_LIMIT, 0);
    end
    set_enables(chain_mask, 1);
    wait_epochs(chain_mask, cycle, 3000, name);
    for (int e = 0; e < OPEN_ENTRIES; e++) begin
      far0.queue_packet(BURST_TUNNEL + e, 2 * PAYLOAD_BYTES);
    end
    drain(6000, name);
    add_tunnels(tunnels, chain_mask | mask);
    check_counters(tunnels, name);
    end_case();
  endtask

  // F3c: link 0 carries four Ethernet tunnels, each with an open frame of 29
  // fragments, and a video tunnel V within credit (reserve 30, vid0). One
  // ENABLE0 write clears the four Ethernet tunnels, and from the cycle after
  // its reg_ack V's far end sends 30 packets of one container at full rate,
  // with no credit container of its own between them. Every one of them must
  // be committed while the port aborts the four chains. Three rounds, each
  // with a video tunnel of its own. V's containers carry one payload, so
  // that the count of those committed, not the scoreboard's order, shows
  // any that were lost.
  localparam int CLEARED_FRAMES = 24;
  localparam int CLEARED_VIDEO = 28;
  localparam int CLEARED_FRAGMENTS = 29;
  localparam int CLEARED_BURST = 30;
  localparam int CLEARED_ROUNDS = 3;
  localparam int CLEARED_WAIT = 1000;

  task automatic burst_behind_chain_aborts();
    logic [63:0] frames;
    logic [31:0] word;
    string misses;
    payload_t payload;
    begin_case("F3c full-rate video while one enable clear aborts four open 29-fragment frames");
    watchdog_limit = cycle + 60000;
    clear_all_tunnels();
    sw_write(ADDR_CONTROL, {16'd256, 16'd0});
    sw_write(ADDR_POOL, 32'd0);
    frames = '0;
    for (int e = 0; e < OPEN_ENTRIES; e++) begin
      frames[CLEARED_FRAMES + e] = 1;
    end
    misses = "";
    payload = random_payload();
    for (int round = 0; round < CLEARED_ROUNDS; round++) begin
      int v;
      int beats_before;
      int beats;
      int waited;
      logic [31:0] drops_before;
      logic [31:0] drops_after;
      logic [31:0] accepted;
      string line;
      v = CLEARED_VIDEO + round;

      // Open a frame of 29 fragments on each Ethernet tunnel
      for (int e = 0; e < OPEN_ENTRIES; e++) begin
        setup_tunnel(CLEARED_FRAMES + e, CLASS_ETH, 0, 0, ETH_MIN_LIMIT, 0);
      end
      setup_tunnel(v, CLASS_VIDEO, 0, 0, CLEARED_BURST, 0);
      set_enables(frames | (64'd1 << v), 1);
      wait_epochs(frames | (64'd1 << v), cycle, 3000, case_name);
      for (int e = 0; e < OPEN_ENTRIES; e++) begin
        for (int k = 0; k < CLEARED_FRAGMENTS; k++) begin
          push_fragment(0, CLEARED_FRAMES + e, k == 0, 0, PAYLOAD_BYTES);
        end
      end
      while (far0.queued_all() != 0) @(posedge core_clk);
      wait_cycles(100);

      // Hold V's packets until the clear's reg_ack
      far0.credit_period = 0;
      far0.hold[v] = 1;
      for (int k = 0; k < CLEARED_BURST; k++) begin
        fragment_t f;
        f = '0;
        f.tunnel = 6'(v);
        f.first = 1;
        f.last = 1;
        f.length = 6'(PAYLOAD_BYTES);
        f.payload = payload;
        far0.fragments[v].push_back(f);
      end
      sw_read(counter_address(0, 1), drops_before);
      beats_before = int'(beats_of[0][v]);
      word = model.enable_word(0) & ~frames[31:0];
      fork
        sw_write(ADDR_ENABLE0, word);
        begin
          @(posedge reg_ack);
          @(posedge core_clk);
          far0.hold[v] = 0;
        end
      join
      waited = 0;
      while ((far0.queued(v) != 0 || beats_of[0][v] < beats_before + CLEARED_BURST * CUT_BEATS) &&
             waited < CLEARED_WAIT) begin
        @(posedge core_clk);
        waited++;
      end
      wait_cycles(40);
      far0.credit_period = 256;
      sw_read(counter_address(0, 1), drops_after);
      sw_read(context_address(v, 1), accepted);
      beats = int'(beats_of[0][v]) - beats_before;
      line = $sformatf(" round %0d: tunnel %0d %0d of %0d committed, %0d of %0d beats, DROPS of link 0 +%0d;", round,
                       v, accepted, CLEARED_BURST, beats, CLEARED_BURST * CUT_BEATS, drops_after - drops_before);
      note($sformatf("F3c:%s", line));
      if (accepted != CLEARED_BURST || beats != CLEARED_BURST * CUT_BEATS || drops_after != drops_before) begin
        misses = {misses, line};
      end
      for (int e = 0; e < OPEN_ENTRIES; e++) begin
        poll_occupancy(CLEARED_FRAMES + e, 0, 40);
      end
    end
    if (misses != "") begin
      fail($sformatf("video containers within credit lost behind the chain aborts:%s", misses));
    end
    for (int e = 0; e < OPEN_ENTRIES; e++) begin
      far0.forget(CLEARED_FRAMES + e);
    end
    drain(6000, case_name);
    begin
      int tunnels [$];
      tunnels = '{CLEARED_VIDEO, CLEARED_VIDEO + CLEARED_ROUNDS - 1};
      check_counters(tunnels, case_name);
    end
    sw_write(ADDR_POOL, 32'h1818_1818);
    end_case();
  endtask

  // Clear every enabled tunnel and let the far ends forget them
  task automatic clear_all_tunnels();
    logic [63:0] old_mask;
    old_mask = model.enabled_bits;
    set_enables(old_mask, 0);
    for (int t = 0; t < tunnel_count; t++) begin
      if (old_mask[t]) `FAR_DO(model.ctx_link(t), forget(t))
    end
  endtask

  // Control packets of three fragments on a tunnel with a reserve of 2, while
  // video runs on the other links. The second fragment of each reaches the
  // reserve, so its link command and the abort of the two-slot chain reach
  // the slot manager back to back. STATUS is read throughout: a slot freed
  // twice would raise free_slots above 256, and a slot freed in place of
  // another would leave the count short at the end.
  localparam int WALK_PACKETS = 10;

  task automatic reserve_two_aborts();
    int t;
    int reads;
    bit done;
    t = 12;
    start_case("S4 walker against a link write", t, CLASS_CBUS, 0, 0, 2);
    sw_write(ADDR_POOL, 32'h1818_1818);
    for (int l = 1; l < NUM_LINKS; l++) begin
      queue_video(l, 2 * l, 3 * WALK_PACKETS);
    end
    for (int k = 0; k < WALK_PACKETS; k++) begin
      far0.queue_packet(t, 3 * PAYLOAD_BYTES - k);
    end
    note($sformatf("S4: %0d packets of three fragments on control tunnel %0d, reserve 2", WALK_PACKETS, t));
    reads = 0;
    done = 0;
    fork
      begin
        while (far0.queued(t) != 0) @(posedge core_clk);
        done = 1;
      end
      begin
        logic [31:0] value;
        while (!done) begin
          sw_read(ADDR_STATUS, value);
          reads++;
          if (value[24:16] > 9'(NUM_SLOTS)) begin
            fail($sformatf("STATUS free_slots %0d, above the buffer's %0d slots", value[24:16], NUM_SLOTS));
          end
        end
      end
    join
    note($sformatf("S4: STATUS read %0d times during the aborts", reads));
    drain(6000, case_name);
    if (model.aborted[t] != WALK_PACKETS) begin
      fail($sformatf("tunnel %0d: %0d packets aborted at the reserve, %0d expected", t, model.aborted[t],
                     WALK_PACKETS));
    end
    close_case(t, 2000);
  endtask

  // A video packet whose first six fragments wait behind a held vid1, cut
  // off by the first fragment of the next packet. vid1 is released at an
  // offset from that fragment's start that falls by one cycle a round, so the
  // pop of the queued tail moves from after the abort to before it. The close
  // is on the tail's last beat while the abort comes first and an empty beat
  // after that; there must be exactly one close in every round. The sweep
  // stops three rounds after the close first comes as an empty beat.
  localparam int POP_OFFSET_FIRST = 14;
  localparam int POP_FRAGMENTS = 6;

  task automatic abort_against_pop();
    int t;
    int tail_closes;
    int empty_closes;
    int after_flip;
    begin_case("S5 video abort against a pop");
    t = video_tunnel(1, 1);
    watchdog_limit = cycle + 30000;
    far_records(0);
    ready_mode[1] = 0;
    tail_closes = 0;
    empty_closes = 0;
    after_flip = 0;
    for (int offset = POP_OFFSET_FIRST; offset >= 0 && after_flip < 3; offset--) begin
      int closes_before;
      int sent;
      int waited;
      closes_before = closes_of[t];
      ready_mode[1] = 2;
      push_fragment(1, t, 1, 0, PAYLOAD_BYTES);
      for (int k = 1; k < POP_FRAGMENTS; k++) begin
        push_fragment(1, t, 0, 0, PAYLOAD_BYTES);
      end
      push_fragment(1, t, 1, 1, 20);
      sent = far1.data_sent_tunnel[t];
      while (far1.data_sent_tunnel[t] < sent + POP_FRAGMENTS + 1) @(posedge core_clk);
      wait_cycles(offset);
      ready_mode[1] = 0;
      waited = 0;
      while ((scoreboard.pending_beats() != 0 || far1.queued(t) != 0) && waited < 400) begin
        @(posedge core_clk);
        waited++;
      end
      wait_cycles(8);
      if (closes_of[t] != closes_before + 1) begin
        fail($sformatf("vid1 released %0d cycles after the next packet's start: %0d closes of tunnel %0d's packet, 1 expected",
                       offset, closes_of[t] - closes_before, t));
      end else if (close_keep[t] == 8'd0) begin
        empty_closes++;
      end else begin
        tail_closes++;
      end
      if (empty_closes > 0) after_flip++;
    end
    note($sformatf("S5: %0d closes on the tail's last beat, %0d as an empty beat", tail_closes, empty_closes));
    if (tail_closes == 0 || empty_closes == 0) begin
      fail($sformatf("the offsets did not cross the pop: %0d closes on the tail, %0d empty", tail_closes,
                     empty_closes));
    end
    far_records(1);
    close_case(t, 4000);
  endtask

  // Reconfigure a video tunnel by the interface's rule while eight containers
  // wait behind a held vid1: the context write is refused until the
  // occupancy is 0, and the first record of the new epoch counts nothing
  // released.
  task automatic reconfigure_behind_stall();
    int t;
    int headers;
    logic [31:0] value;
    t = 46;
    start_case("S2/C4 reconfiguration with containers queued", t, CLASS_VIDEO, 2, 1, 8);
    ready_mode[1] = 2;
    far2.queue_packet(t, 8 * PAYLOAD_BYTES);

    // Request the clear as the seventh header arrives. The clear can then meet
    // that container after its lookup, and either outcome is allowed.
    headers = 0;
    while (headers < 7) begin
      @(posedge core_clk);
      if (rx_valid[2] && rx_sof[2] && rx_data[2][29:24] == 6'(t)) headers++;
    end
    set_enables(64'd1 << t, 0);
    sw_write(context_address(t, 0), context_word(CLASS_VIDEO, 2, 1, model.ctx_epoch(t) + 4'd1, 8, 0), 1);
    sw_read(tunnel_status_address(t), value);
    note($sformatf("S2/C4: tunnel %0d disabled with occupancy %0d, context write refused", t, value[8:0]));
    ready_mode[1] = 0;
    poll_occupancy(t, 0, 40);
    setup_tunnel(t, CLASS_VIDEO, 2, 1, 8, 0);
    set_enables(64'd1 << t, 1);
    wait_epochs(64'd1 << t, cycle, EPOCH_LIMIT, case_name);
    sw_read(tunnel_status_address(t), value);
    if (far2.up_released[t] != 0 || value[21:12] != 0) begin
      fail($sformatf("tunnel %0d in epoch %0d: first record shows %0d released, TUNNEL_STATUS %0d", t,
                     model.ctx_epoch(t), far2.up_released[t], value[21:12]));
    end
    far2.queue_packet(t, 4 * PAYLOAD_BYTES);
    close_case(t, 4000);
  endtask

  // Cases from the review of the start pop

  // Hold a video port and queue single-container packets of a plug tunnel,
  // so that the port's prefetch fills and later containers of the port wait
  // in their queues. Five plugs fill this design's prefetch, and one that is left
  // over waits in the plug tunnel's queue, which each case puts ahead of its
  // own tunnels in round-robin order.
  localparam int PLUG_CONTAINERS = 5;
  localparam int PLUG_SETTLE = 40;

  task automatic plug_video(input int l, input int plug, input int port = 0);
    int sent;
    ready_mode[port] = 2;
    `FAR_GET(l, sent, data_sent_tunnel[plug])
    for (int k = 0; k < PLUG_CONTAINERS; k++) begin
      push_fragment(l, plug, 1, 1, PAYLOAD_BYTES);
    end
    wait_sent(l, plug, sent + PLUG_CONTAINERS);
    wait_cycles(PLUG_SETTLE);
  endtask

  // Wait for a number of headers of a tunnel at a link's pins, and give the cycle of the last
  task automatic wait_headers(input int l, input int t, input int count, output longint at);
    int seen;
    seen = 0;
    while (seen < count) begin
      @(posedge core_clk);
      if (rx_valid[l] && rx_sof[l] && rx_data[l][29:24] == 6'(t)) seen++;
    end
    at = cycle;
  endtask

  // Wait until every expected beat has been taken and every credit is back
  task automatic wait_settled(input int limit);
    int waited;
    waited = 0;
    while ((scoreboard.pending_beats() != 0 || !far_ends_settled()) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("not settled after %0d cycles: %0d beats pending", limit, scoreboard.pending_beats()));
    end
  endtask

  // The enable clear of a video packet whose only container has already left
  // its slot for a held vid0 finds the tunnel's queue empty, and a plug
  // tunnel fills the port, so the packet's close waits. The tunnel is then
  // reconfigured by the interface's rule, with the class and port given, and
  // its next packet is queued before vid0 is released. The aborted packet
  // must be closed on vid0 exactly once, by a beat of its own, and the next
  // packet must arrive whole on its own port.
  localparam int TOKEN_CLOSE_LIMIT = 400;

  // Check that an aborted packet closed once on a port, by an empty beat or on its tail's last beat
  function automatic void expect_one_close(int t, int closes_before, logic [1:0] port, bit empty);
    if (closes_of[t] != closes_before + 1 || close_port[t] != int'(port) || (close_keep[t] == 8'd0) != empty) begin
      fail($sformatf("tunnel %0d's aborted packet closed %0d times, the last on %s with tkeep %b; expected one %s on %s",
                     t, closes_of[t] - closes_before, close_port[t] < 0 ? "no port" : scoreboard.adapter_name[close_port[t]],
                     close_keep[t], empty ? "empty beat" : "close on the tail's last beat", scoreboard.adapter_name[port]));
    end
  endfunction

  task automatic close_across_reconfiguration(input string name, input int t, input int plug, input int l,
                                               input logic [1:0] kind, input int port);
    logic [31:0] control_before;
    logic [31:0] value;
    int closes_before;
    int sent;
    int waited;
    start_case(name, t, CLASS_VIDEO, l, 0, 2);
    setup_tunnel(plug, CLASS_VIDEO, l, 0, PLUG_CONTAINERS + 1, 0);
    set_enables(64'd1 << plug, 1);
    wait_adopted(64'd1 << plug);

    // Turn the idle timer off, so that only the enable clear aborts the packet
    control_before = model.control;
    sw_write(ADDR_CONTROL, {control_before[31:16], 16'd0});
    closes_before = closes_of[t];

    // Let the packet's first fragment leave its slot for vid0's prefetch, then plug the port
    ready_mode[0] = 2;
    `FAR_GET(l, sent, data_sent_tunnel[t])
    push_fragment(l, t, 1, 0, 24);
    wait_sent(l, t, sent + 1);
    wait_cycles(PLUG_SETTLE);
    poll_occupancy(t, 0, 20);
    plug_video(l, plug);

    // Abort the packet and reconfigure the tunnel while vid0 is held. A block
    // that counts the waiting close in the occupancy makes the rule wait for
    // it, and the port is then released first.
    set_enables(64'd1 << t, 0);
    sw_read(tunnel_status_address(t), value);
    if (value[8:0] != 0) begin
      note($sformatf("tunnel %0d occupancy %0d after the enable clear, vid0 released before the context write", t,
                     value[8:0]));
      ready_mode[0] = 0;
      poll_occupancy(t, 0, 40);
    end
    setup_tunnel(t, kind, l, port, kind == CLASS_VIDEO ? 2 : ETH_MIN_LIMIT, 0);
    set_enables(64'd1 << t, 1);
    wait_epochs(64'd1 << t, cycle, EPOCH_LIMIT, name);
    `FAR_GET(l, sent, data_sent_tunnel[t])
    `FAR_DO(l, queue_packet(t, 30))
    wait_sent(l, t, sent + 1);
    wait_cycles(PLUG_SETTLE);
    note($sformatf("tunnel %0d aborted and its next packet queued for %s with vid0 held", t,
                   scoreboard.adapter_name[ctx_adapter(model.ctx_word[t])]));

    // Release vid0 and wait for the close
    ready_mode[0] = 0;
    waited = 0;
    while (closes_of[t] == closes_before && waited < TOKEN_CLOSE_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (closes_of[t] == closes_before) begin
      fail($sformatf("tunnel %0d's aborted packet not closed within %0d cycles of the release of vid0", t,
                     TOKEN_CLOSE_LIMIT));
    end
    wait_settled(2000);
    expect_one_close(t, closes_before, ADP_VID0, 1);
    sw_write(ADDR_CONTROL, control_before);
    close_case(t, 4000);
  endtask

  // Two tunnels of vid0 become ready around the cycle in which the held port
  // frees up. FAIR_FIRST follows the plug tunnel in round-robin order and
  // FAIR_SECOND follows FAIR_FIRST. The first tunnel's container is queued
  // either well ahead of the second's on the same link, or FAIR_LEAD cycles
  // ahead of it on another link, and the second's starts an empty queue.
  // vid0 is released at an offset from the second container's header that
  // rises by one cycle a round, so that the port frees up before, in and
  // after the cycle in which the second queue could be popped at its start.
  // The round robin serves the first tunnel ahead of the second in every
  // round.
  //
  // Note that the lead is taken at the pins. Two links can take their
  // commands a cycle or two apart for containers that reach the pins in the
  // same order, so a lead of one cycle does not fix the order of the appends.
  localparam int FAIR_PLUG = 16;
  localparam int FAIR_FIRST = 17;
  localparam int FAIR_SECOND = 18;
  localparam int FAIR_LEAD = 4;
  localparam int FAIR_OFFSET_LOW = 8;
  localparam int FAIR_OFFSET_HIGH = 12;

  task automatic start_pop_fairness();
    logic [63:0] mask;
    int ahead_rounds;
    begin_case("P2 start pop against the round robin");
    watchdog_limit = cycle + 60000;
    sw_write(ADDR_CONTROL, {16'd256, 16'd0});
    setup_tunnel(FAIR_PLUG, CLASS_VIDEO, 0, 0, PLUG_CONTAINERS + 1, 0);
    setup_tunnel(FAIR_FIRST, CLASS_VIDEO, 0, 0, 2, 0);
    setup_tunnel(FAIR_SECOND, CLASS_VIDEO, 1, 0, 2, 0);
    mask = (64'd1 << FAIR_PLUG) | (64'd1 << FAIR_FIRST) | (64'd1 << FAIR_SECOND);
    set_enables(mask, 1);
    wait_adopted(mask);
    far_records(0);
    order_record = 1;
    for (int ahead = 0; ahead < 2; ahead++) begin
      for (int offset = FAIR_OFFSET_LOW; offset <= FAIR_OFFSET_HIGH; offset++) begin
        int first_at;
        int second_at;
        longint first_header;
        longint second_header;
        order_seen[0].delete();
        plug_video(0, FAIR_PLUG);

        // Queue the containers between clock edges, so that each far end starts at the next edge
        @(negedge core_clk);
        push_fragment(0, FAIR_FIRST, 1, 1, PAYLOAD_BYTES);
        if (ahead == 0) begin
          wait_headers(0, FAIR_FIRST, 1, first_header);
          wait_cycles(PLUG_SETTLE);
          @(negedge core_clk);
          push_fragment(1, FAIR_SECOND, 1, 1, PAYLOAD_BYTES);
          wait_headers(1, FAIR_SECOND, 1, second_header);
        end else begin
          repeat (FAIR_LEAD) @(negedge core_clk);
          push_fragment(1, FAIR_SECOND, 1, 1, PAYLOAD_BYTES);
          fork
            wait_headers(0, FAIR_FIRST, 1, first_header);
            wait_headers(1, FAIR_SECOND, 1, second_header);
          join
          if (second_header != first_header + FAIR_LEAD) begin
            fail($sformatf("tunnel %0d's header came %0d cycles after tunnel %0d's, not %0d", FAIR_SECOND,
                           second_header - first_header, FAIR_FIRST, FAIR_LEAD));
          end
        end
        wait_cycles(offset);
        ready_mode[0] = 0;
        wait_settled(2000);
        first_at = -1;
        second_at = -1;
        foreach (order_seen[0][i]) begin
          if (order_seen[0][i] == FAIR_FIRST) first_at = i;
          if (order_seen[0][i] == FAIR_SECOND) second_at = i;
        end
        if (first_at < 0 || second_at < 0 || second_at < first_at) begin
          fail($sformatf("vid0 released %0d cycles after tunnel %0d's header (tunnel %0d queued %s): tunnel %0d served at %0d and tunnel %0d at %0d, the round robin gives tunnel %0d first",
                         offset, FAIR_SECOND, FAIR_FIRST, ahead == 0 ? "well ahead" : "on another link", FAIR_FIRST,
                         first_at, FAIR_SECOND, second_at, FAIR_FIRST));
        end
      end
    end
    note($sformatf("P2: tunnel %0d served ahead of tunnel %0d in %0d rounds", FAIR_FIRST, FAIR_SECOND,
                   2 * (FAIR_OFFSET_HIGH - FAIR_OFFSET_LOW + 1)));
    order_record = 0;
    far_records(1);
    close_case(FAIR_SECOND, 4000);
  endtask

  // The first fragment of a video packet waits as its tunnel's only queued
  // container behind a plugged vid0, and the first fragment of the tunnel's
  // next packet aborts it. vid0 is released at an offset from the next
  // packet's header that rises by one cycle a round, so that the pop of the
  // waiting tail moves from after the abort to before it, through the cycle
  // two after the pop in which the abort is held back. The packet must be
  // closed exactly once in every round, on the tail's last beat while the
  // abort comes first and by an empty beat after that.
  localparam int HOLD_OFFSET_LOW = 4;
  localparam int HOLD_OFFSET_HIGH = 8;

  task automatic abort_after_tail_pop();
    int plug;
    int t;
    int tail_closes;
    int empty_closes;
    int last_empty;
    begin_case("P3 abort two cycles after the tail's pop");
    plug = video_tunnel(2, 0);
    t = video_tunnel(2, 2);
    watchdog_limit = cycle + 40000;
    far_records(0);
    tail_closes = 0;
    empty_closes = 0;
    last_empty = -1;
    for (int offset = HOLD_OFFSET_LOW; offset <= HOLD_OFFSET_HIGH; offset++) begin
      int closes_before;
      longint header_at;
      closes_before = closes_of[t];
      far2.hold[t] = 1;
      push_fragment(2, t, 1, 0, PAYLOAD_BYTES);
      push_fragment(2, t, 1, 1, 20);
      plug_video(2, plug);
      far2.hold[t] = 0;
      wait_headers(2, t, 2, header_at);
      wait_cycles(offset);
      ready_mode[0] = 0;
      wait_settled(2000);
      if (closes_of[t] != closes_before + 1) begin
        fail($sformatf("vid0 released %0d cycles after the next packet's header: %0d closes of tunnel %0d's packet, 1 expected",
                       offset, closes_of[t] - closes_before, t));
      end else if (close_keep[t] == 8'd0) begin
        empty_closes++;
        last_empty = offset;
      end else begin
        tail_closes++;
      end
    end
    note($sformatf("P3: %0d closes on the tail's last beat, %0d as an empty beat, the last empty one at offset %0d",
                   tail_closes, empty_closes, last_empty));
    if (tail_closes == 0 || empty_closes == 0) begin
      fail($sformatf("the offsets did not cross the pop: %0d closes on the tail, %0d empty", tail_closes,
                     empty_closes));
    end
    far_records(1);
    close_case(t, 4000);
  endtask

  // Frames and control messages of two fragments, each to an idle port. The
  // append that starts such a queue comes while the link from the chain's
  // first slot, the queue's head, to its second is still to be written, so
  // the start pop must wait and the queue be served by the choice instead.
  localparam int CHAIN_ROUNDS = 6;
  localparam int CHAIN_LIMIT = 400;

  task automatic two_slot_chains();
    int frames;
    int messages;
    begin_case("P3 start pop against a link write");
    frames = store_tunnel(0);
    messages = store_tunnel(1);
    for (int k = 0; k < CHAIN_ROUNDS; k++) begin
      int waited;
      far0.queue_packet(frames, PAYLOAD_BYTES + 1 + 9 * k);
      wait_cycles(k);
      far1.queue_packet(messages, PAYLOAD_BYTES + 2 + 8 * k);
      while (far0.queued(frames) != 0 || far1.queued(messages) != 0) @(posedge core_clk);
      wait_cycles(40);
      waited = 0;
      while (scoreboard.pending_beats() != 0 && waited < CHAIN_LIMIT) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= CHAIN_LIMIT) begin
        fail($sformatf("two-fragment packets of tunnels %0d and %0d not delivered within %0d cycles", frames,
                       messages, CHAIN_LIMIT));
      end
    end
    note($sformatf("P3: %0d frames and %0d messages of two fragments delivered", CHAIN_ROUNDS, CHAIN_ROUNDS));
    drain(4000, case_name);
    check_tunnel_status(messages, case_name);
    close_case(frames, 1000);
  endtask

  // Cases from the review of the link port's prepared decision

  // Push a packet of one full container between clock edges, so that the far
  // end starts it at the next edge, and wait for its latency
  task automatic measure_pushed(input int l, input int t, output longint pushed, output int latency,
                                output longint last_word);
    int count_before;
    int waited;
    latency_tunnel = t;
    @(negedge core_clk);
    pushed = cycle;
    count_before = latency_count;
    push_fragment(l, t, 1, 1, PAYLOAD_BYTES);
    waited = 0;
    while (latency_count == count_before && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    if (latency_count == count_before) begin
      fail($sformatf("container of tunnel %0d never reached its video port", t));
    end
    latency = latency_last;
    last_word = latency_sampled;
    latency_tunnel = -1;
  endtask

  // Request an enable write that clears a set of tunnels after a number of
  // reg_clk edges, and give the cycle of its request
  task automatic clear_after_edges(input int edges, input logic [63:0] mask, output longint request_at);
    repeat (edges) @(posedge reg_clk);
    fork
      set_enables(mask, 0);
      begin
        wait (reg_req);
        request_at = cycle;
      end
    join
  endtask

  // Push a container a number of core cycles after a reg_clk edge, and
  // request the clearing write at a later reg_clk edge
  task automatic measure_against_clear(input int l, input int t, input int push, input int edges,
                                       input logic [63:0] mask, output int latency, output longint last_word,
                                       output longint request_at);
    longint pushed;
    @(posedge reg_clk);
    fork
      begin
        wait_cycles(push);
        measure_pushed(l, t, pushed, latency, last_word);
      end
      clear_after_edges(edges, mask, request_at);
    join
  endtask

  // Send a first fragment, also the packet's last when asked, and wait until it has left for its port
  task automatic send_first_fragment(input int l, input int t, input int port, input bit last,
                                     output longint header_at);
    int beats_before;
    beats_before = beats_of[port][t];
    push_fragment(l, t, 1, last, PAYLOAD_BYTES);
    wait_headers(l, t, 1, header_at);
    while (beats_of[port][t] < beats_before + PAYLOAD_BYTES / 8 + 1) @(posedge core_clk);
  endtask

  // Open a video packet of one fragment and wait until it has left for its port
  task automatic open_video_packet(input int l, input int t, input int port, output longint header_at);
    send_first_fragment(l, t, port, 0, header_at);
  endtask

  // Wait for the close of a tunnel's aborted packet
  task automatic wait_close(input int t, input int closes_before, input int limit);
    int waited;
    waited = 0;
    while (closes_of[t] == closes_before && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (closes_of[t] == closes_before) begin
      fail($sformatf("tunnel %0d's aborted packet not closed within %0d cycles", t, limit));
    end
  endtask

  // Calibrate the close of a timed-out packet and the far end's delay
  task automatic calibrate_timeout(input int l, input int other, input int port, input int measured,
                                   output int span, output int lead);
    int closes_before;
    int latency;
    longint header_at;
    longint pushed;
    longint last_word;
    closes_before = closes_of[other];
    open_video_packet(l, other, port, header_at);
    model.idle_expired(other);
    wait_close(other, closes_before, 1000);
    span = int'(close_cycle[other] - header_at);
    wait_cycles(ROUND_GAP);
    measure_pushed(l, measured, pushed, latency, last_word);
    lead = int'(last_word - pushed);
    note($sformatf("%s: timed-out packet closed %0d cycles after its header, last word %0d cycles after the push, latency alone %0d",
                   case_name.substr(0, 1), span, lead, latency));
    wait_cycles(ROUND_GAP);
  endtask

  // A packet of one container on tunnel 0 (vid0) is measured as in the
  // latency run while tunnel 20 of the same link holds an open video packet
  // on vid1 whose abort falls around the container's decision. The block
  // holds no other container and the link carries nothing else in the 32
  // cycles before, so the bound of 12 cycles applies. The abort comes first
  // from the idle timer: a round without the container gives the cycle of
  // the close, and the container's last word is then placed at an offset
  // from it that rises by one cycle a round. It then comes from an enable
  // write that clears tunnel 20, with the container pushed at an offset from
  // the reg_clk edge before the write that rises by one cycle a round. vid1
  // is held during the write, so that the close cannot come before the model
  // expects it.
  localparam int ABORT_TIMEOUT = 64;
  localparam int TIMER_OFFSET_LOW = -13;
  localparam int TIMER_OFFSET_HIGH = -7;
  localparam int CLEAR_PUSH_LOW = 8;
  localparam int CLEAR_PUSH_HIGH = 14;
  localparam int CLEAR_EDGES = 8;
  localparam int ROUND_GAP = 120;

  task automatic latency_against_abort();
    int measured;
    int other;
    int span;
    int lead;
    int latency;
    int worst;
    longint header_at;
    longint pushed;
    longint last_word;
    string misses;
    measured = 0;
    other = 20;
    start_case("L1 latency against another tunnel's abort", other, CLASS_VIDEO, 0, 1, 2);
    watchdog_limit = cycle + 60000;
    sw_write(ADDR_CONTROL, {16'd0, 16'(ABORT_TIMEOUT)});
    far_records(0);
    worst = 0;
    misses = "";

    calibrate_timeout(0, other, 1, measured, span, lead);

    // Idle-timer abort
    for (int offset = TIMER_OFFSET_LOW; offset <= TIMER_OFFSET_HIGH; offset++) begin
      int closes_before;
      closes_before = closes_of[other];
      open_video_packet(0, other, 1, header_at);
      model.idle_expired(other);
      while (cycle < header_at + span + offset - lead - 1) @(posedge core_clk);
      measure_pushed(0, measured, pushed, latency, last_word);
      wait_close(other, closes_before, 1000);
      note($sformatf("L1: timeout close %0d cycles after the last word, latency %0d", close_cycle[other] - last_word,
                     latency));
      if (latency > worst) worst = latency;
      if (latency > 12) begin
        misses = {misses, $sformatf(" %0d (timeout close %0d after the last word)", latency,
                                    close_cycle[other] - last_word)};
      end
      wait_cycles(ROUND_GAP);
    end

    // Enable-clear abort
    for (int push = CLEAR_PUSH_LOW; push <= CLEAR_PUSH_HIGH; push++) begin
      longint request_at;
      open_video_packet(0, other, 1, header_at);
      wait_cycles(ROUND_GAP / 4);
      ready_mode[1] = 2;
      measure_against_clear(0, measured, push, CLEAR_EDGES, 64'd1 << other, latency, last_word, request_at);
      note($sformatf("L1: last word %0d cycles after the clearing write's request, latency %0d",
                     last_word - request_at, latency));
      if (latency > worst) worst = latency;
      if (latency > 12) begin
        misses = {misses, $sformatf(" %0d (last word %0d after the clear's request)", latency,
                                    last_word - request_at)};
      end
      ready_mode[1] = 0;
      poll_occupancy(other, 0, 20);
      setup_tunnel(other, CLASS_VIDEO, 0, 1, 2, 0);
      set_enables(64'd1 << other, 1);
      wait_epochs(64'd1 << other, cycle, EPOCH_LIMIT, case_name);
    end
    far_records(1);
    settle_case(other, 4000);
    note($sformatf("L1: largest latency %0d cycles", worst));
    if (worst > 12) begin
      fail($sformatf("latency above the bound of 12 cycles:%s", misses));
    end
    end_case();
  endtask

  // Tunnel 5 (video, vid0) sends fragment 0 of a packet (sequence 0, first,
  // not last). Fragment 1 (sequence 1, first, not last) carries the Ethernet
  // class, so it is dropped, but as a first fragment of the tunnel it aborts
  // the open packet. Fragment 2 (sequence 2, last) then finds no open packet
  // and is dropped and credited. vid0 must show fragment 0's beats and one
  // empty closing beat, and link 0 one abort. The far end counts fragment 1
  // as sent, so that the credit it is given comes back.
  task automatic dropped_first_fragment();
    int t;
    int sent;
    int closes_before;
    container_t wrong_class;
    t = 5;
    start_case("L2 dropped first fragment against an open packet", t, CLASS_VIDEO, 0, 0, 4);
    closes_before = closes_of[t];
    sw_write(ADDR_CONTROL, {16'd256, 16'd0});
    sent = far0.data_sent_tunnel[t];
    push_fragment(0, t, 1, 0, PAYLOAD_BYTES);
    wait_sent(0, t, sent + 1);
    wrong_class = build_container(header_word(CLASS_ETH, 6'(t), 1'b1, 1'b0, 6'(PAYLOAD_BYTES), far0.epoch[t],
                                              far0.up_sent[t]), random_payload());
    far0.inject(wrong_class);
    far0.up_sent[t]++;
    push_fragment(0, t, 0, 1, 30);
    wait_sent(0, t, sent + 2);
    note($sformatf("L2: tunnel %0d sent fragment 0, fragment 1 with the Ethernet class and fragment 2 as sequence 2",
                   t));
    settle_case(t, 4000);
    if (closes_of[t] != closes_before + 1 || close_keep[t] != 8'd0 || close_port[t] != int'(ADP_VID0)) begin
      fail($sformatf("tunnel %0d closed %0d packets, the last with tkeep %b; one empty closing beat on vid0 expected",
                     t, closes_of[t] - closes_before, close_keep[t]));
    end
    sw_expect(counter_address(0, 2), model.aborts[0], "ABORTS of link 0");
    end_case();
  endtask

  // Cases from the review of the slot manager's timing change

  // The first fragment of a video packet leaves for vid0, and 40 cycles
  // later the first fragment of the tunnel's next packet, a packet of one
  // container, aborts it. The old packet takes one closing beat and the new
  // container's latency is measured to its first payload beat. In the second
  // round a container between the two is lost on the link, so the new one
  // also shows a sequence gap. Nothing else is in the block and the link
  // carries nothing else in the 32 cycles before, so the bound of 12 cycles
  // applies.
  localparam int ABORT_IDLE = 40;

  function automatic void expect_close_ahead(int t, int closes_before, longint first_beat);
    if (closes_of[t] != closes_before + 1 || close_keep[t] != 8'd0 || close_port[t] != int'(ADP_VID0) ||
        close_cycle[t] > first_beat) begin
      fail($sformatf("the open packet was not closed by one empty beat on vid0 ahead of the new container (%0d closes)",
                     closes_of[t] - closes_before));
    end
  endfunction

  task automatic first_fragment_latency();
    int t;
    int worst;
    string results;
    t = 56;
    for (int a = 0; a < NUM_ADAPTERS; a++) begin
      ready_mode[a] = 0;
    end
    start_case("T1 latency of a first fragment that aborts its packet", t, CLASS_VIDEO, 3, 0, 2);
    sw_write(ADDR_CONTROL, {16'd256, 16'd0});
    far_records(0);
    worst = 0;
    results = "";
    for (int gap = 0; gap < 2; gap++) begin
      int closes_before;
      int latency;
      longint header_at;
      longint pushed;
      longint last_word;
      string kind;
      closes_before = closes_of[t];
      open_video_packet(3, t, 0, header_at);
      wait_cycles(ABORT_IDLE);
      if (gap == 1) begin
        far3.up_sent[t]++;
      end
      measure_pushed(3, t, pushed, latency, last_word);
      expect_close_ahead(t, closes_before, last_word + latency);
      kind = gap == 1 ? "after a sequence gap" : "with the next sequence number";
      note($sformatf("T1: first fragment %s: latency %0d cycles, closing beat %0d cycles after its last word", kind,
                     latency, close_cycle[t] - last_word));
      results = {results, $sformatf(" %0d (%s)", latency, kind)};
      if (latency > worst) worst = latency;
      wait_cycles(ROUND_GAP);
    end
    far_records(1);
    settle_case(t, 4000);
    if (worst > 12) begin
      fail($sformatf("latency above the bound of 12 cycles:%s", results));
    end
    end_case();
  endtask

  // T1's container while another open entry of link 3 times out. Tunnel 57
  // opens a packet for vid1 and tunnel 56 one for vid0 TIMEOUT_SPACING cycles
  // later, so that 57's idle timer expires well before 56's. A round without
  // the container gives the cycle of 57's close, and in each round 56's
  // first fragment of a packet of one container is then placed so that
  // 57's abort, taken alone, falls in cycle -2 to 4 of the container's
  // pipeline (its closing beat comes nine cycles after the abort). The
  // container aborts 56's open packet as in T1 and must meet the bound of
  // 12 cycles at every offset.
  localparam int TIMEOUT_IDLE = 200;
  localparam int TIMEOUT_SPACING = 64;
  localparam int TIMEOUT_CLOSE_AFTER_ACTION = 9;
  localparam int TIMEOUT_CYCLE_LOW = -2;
  localparam int TIMEOUT_CYCLE_HIGH = 4;

  task automatic first_fragment_against_timeout();
    int t;
    int other;
    string results;
    int worst;
    int span;
    int lead;
    longint header_at;
    longint pushed;
    longint last_word;
    int latency;
    t = 56;
    other = 57;
    begin_case("T6 latency of a first fragment against another entry's timeout");
    watchdog_limit = cycle + 20000;
    setup_tunnel(other, CLASS_VIDEO, 3, 1, 2, 0);
    set_enables(64'd1 << other, 1);
    wait_adopted(64'd1 << other);
    sw_write(ADDR_CONTROL, {16'd0, 16'(TIMEOUT_IDLE)});
    far_records(0);
    calibrate_timeout(3, other, 1, t, span, lead);

    // Place the container against the other tunnel's timeout
    worst = 0;
    results = "";
    for (int action = TIMEOUT_CYCLE_LOW; action <= TIMEOUT_CYCLE_HIGH; action++) begin
      int closes_before;
      int other_closes;
      longint other_header;
      closes_before = closes_of[t];
      other_closes = closes_of[other];
      open_video_packet(3, other, 1, other_header);
      model.idle_expired(other);
      wait_cycles(TIMEOUT_SPACING);
      open_video_packet(3, t, 0, header_at);
      while (cycle < other_header + span - TIMEOUT_CLOSE_AFTER_ACTION - action - lead - 1) @(posedge core_clk);
      measure_pushed(3, t, pushed, latency, last_word);
      expect_close_ahead(t, closes_before, last_word + latency);
      wait_close(other, other_closes, 1000);
      note($sformatf("T6: timeout close %0d cycles after the last word, latency %0d",
                     close_cycle[other] - last_word, latency));
      results = {results, $sformatf(" %0d (timeout close %0d after the last word)", latency,
                                    close_cycle[other] - last_word)};
      if (latency > worst) worst = latency;
      wait_cycles(ROUND_GAP);
    end
    far_records(1);
    settle_case(t, 4000);
    check_tunnel_status(other, case_name);
    if (worst > 12) begin
      fail($sformatf("latency above the bound of 12 cycles:%s", results));
    end
    end_case();
  endtask

  // Link 0 holds open packets of three Ethernet tunnels, each a chain of
  // CHAIN_SLOTS slots, and an open video packet of tunnel 36 whose only
  // container has left for vid0 (occupancy 0). Link 2 holds one more such
  // chain. One enable write clears all five, so the video abort waits behind
  // link 0's three chain aborts, which share the slot manager's walker with
  // link 2's. Meanwhile the tunnel is reconfigured by the
  // interface's rule (occupancy 0 read, context moved to link 1 and vid1,
  // enable), and its next packet is sent while vid1 is held and plugged, so
  // that it waits in the tunnel's queue until well after the old abort. The old packet must be closed by one
  // empty beat on vid0, the new packet must arrive whole on vid1, and the
  // new context must count no abort.
  localparam int CHAIN_SLOTS = 29;
  localparam int MOVED_HOLD = 600;
  localparam int MOVED_PLUG = 38;

  // Cycles from the clear to the old packet's close in the T2 case
  longint moved_close_after;

  // Open the chains of links 0 and 2 and tunnel t's video packet on vid0,
  // with a plug tunnel on link 1 and vid1 if one is given
  task automatic open_behind_chains(input int t, input int plug);
    logic [63:0] mask;
    longint header_at;

    // Clear the earlier tunnels, so that the links carry nothing else
    clear_all_tunnels();
    sw_write(ADDR_CONTROL, {16'd256, 16'd0});
    sw_write(ADDR_POOL, 32'h1818_1818);
    mask = 64'd1 << t;
    for (int e = 1; e <= 4; e++) begin
      setup_tunnel(t - e, CLASS_ETH, e == 4 ? 2 : 0, 0, ETH_MIN_LIMIT, 0);
      mask[t - e] = 1;
    end
    setup_tunnel(t, CLASS_VIDEO, 0, 0, 2, 0);
    if (plug >= 0) begin
      setup_tunnel(plug, CLASS_VIDEO, 1, 1, PLUG_CONTAINERS + 1, 0);
      mask[plug] = 1;
    end
    set_enables(mask, 1);
    wait_epochs(mask, cycle, 3000, case_name);

    // Open the chains, then the video packet
    for (int e = 1; e <= 4; e++) begin
      for (int k = 0; k < CHAIN_SLOTS; k++) begin
        push_fragment(e == 4 ? 2 : 0, t - e, k == 0, 0, PAYLOAD_BYTES);
      end
    end
    while (far0.queued_all() != 0 || far2.queued_all() != 0) @(posedge core_clk);
    open_video_packet(0, t, 0, header_at);
  endtask

  // Clear the chains and tunnel t in one write, then move t to link 1 and a
  // video port by the interface's rule. The Ethernet tunnels stay disabled,
  // so their far ends forget them.
  task automatic move_behind_chains(input int t, input int port, output longint clear_at);
    logic [31:0] enables;
    enables = model.enable_word(1) & ~(32'h1F << (t - 36));
    clear_at = cycle;
    sw_write(ADDR_ENABLE1, enables);
    for (int e = 1; e <= 4; e++) begin
      `FAR_DO(e == 4 ? 2 : 0, forget(t - e))
    end
    poll_occupancy(t, 0, 20);
    setup_tunnel(t, CLASS_VIDEO, 1, port, 2, 0);
    sw_write(ADDR_ENABLE1, enables | (32'd1 << (t - 32)));
    wait_epochs(64'd1 << t, cycle, EPOCH_LIMIT, case_name);
  endtask

  task automatic abort_behind_chain_aborts();
    int t;
    int closes_before;
    longint clear_at;
    longint header_at;
    t = 36;
    begin_case("T2 delayed enable-clear abort against a moved tunnel");
    watchdog_limit = cycle + 20000;
    open_behind_chains(t, MOVED_PLUG);
    closes_before = closes_of[t];
    plug_video(1, MOVED_PLUG, 1);

    // Clear all five in one write and reconfigure the video tunnel at once
    move_behind_chains(t, 1, clear_at);
    push_fragment(1, t, 1, 0, PAYLOAD_BYTES);
    push_fragment(1, t, 0, 1, 30);
    wait_headers(1, t, 1, header_at);
    note($sformatf("T2: tunnel %0d's new packet starts on link 1 %0d cycles after the clear, vid1 held", t,
                   header_at - clear_at));
    while (cycle < clear_at + MOVED_HOLD) @(posedge core_clk);
    ready_mode[1] = 0;
    wait_close(t, closes_before, 400);
    moved_close_after = close_cycle[t] - clear_at;
    note($sformatf("T2: old packet closed %0d cycles after the clear", moved_close_after));
    settle_case(t, 6000);
    expect_one_close(t, closes_before, ADP_VID0, 1);
    end_case();
  endtask

  // The T2 case with tunnel 36 moved to link 1 but kept on vid0, which is
  // not held. The new packet is sent a given number of cycles after the
  // clear, or as soon as the far end knows the new epoch, and is followed to
  // its first payload beat on vid0. The old packet must be closed by one
  // empty beat on vid0 ahead of that beat, and the new packet must arrive
  // whole, with one tlast and no tuser. The cycles of the new packet's first
  // last word and of the close, both counted from the clear, and the far
  // end's delay from the push to that last word come back for the report.
  task automatic moved_on_same_port(input string name, input longint send_after, output longint last_word,
                                    output longint closed_at, output int lead);
    int t;
    int closes_before;
    int count_before;
    longint clear_at;
    longint header_at;
    longint pushed;
    longint first_beat;
    t = 36;
    begin_case(name);
    watchdog_limit = cycle + 20000;
    open_behind_chains(t, -1);
    closes_before = closes_of[t];
    move_behind_chains(t, 0, clear_at);

    // Let far end 0 forget the tunnel. The clear can come before a credit
    // container has carried the old packet's release, and the new context
    // clears the count that it would have returned.
    `FAR_DO(0, forget(t))

    // Send the new packet and wait for its first payload beat
    while (cycle < clear_at + send_after) @(posedge core_clk);
    latency_tunnel = t;
    count_before = latency_count;
    pushed = cycle;
    push_fragment(1, t, 1, 0, PAYLOAD_BYTES);
    push_fragment(1, t, 0, 1, 30);
    wait_container_end(1, t, header_at, last_word);
    while (latency_count == count_before && cycle < last_word + 400) @(posedge core_clk);
    latency_tunnel = -1;
    if (latency_count == count_before) begin
      fail($sformatf("tunnel %0d's new packet never reached vid0", t));
    end
    first_beat = latency_sampled + latency_last;
    lead = int'(last_word - pushed);
    last_word -= clear_at;
    note($sformatf("%s: new packet's first last word %0d cycles after the clear, its first payload beat %0d cycles later",
                   name.substr(0, 1), last_word, first_beat - clear_at - last_word));
    if (closes_of[t] == closes_before || close_cycle[t] > first_beat) begin
      fail($sformatf("tunnel %0d's new packet reached vid0 before the close of its old packet", t));
    end

    // Wait for everything else, then count the closes
    settle_case(t, 6000);
    closed_at = close_cycle[t] - clear_at;
    note($sformatf("%s: old packet closed %0d cycles after the clear", name.substr(0, 1), closed_at));
    expect_one_close(t, closes_before, ADP_VID0, 1);
    end_case();
  endtask

  // Send the new packet as soon as the far end knows the new epoch
  task automatic moved_same_port_early();
    longint last_word;
    longint closed_at;
    int lead;
    moved_on_same_port("T3 delayed enable-clear abort against a tunnel moved on vid0", 0, last_word, closed_at, lead);
  endtask

  // Send the new packet so that its first container's start pop, four
  // cycles after its last word, falls at offsets around the cycle in which
  // link 0's abort is taken. That cycle is taken as seven cycles before the
  // close that the T2 case measured. The far end's delay for the first round
  // is an estimate, and each later round uses the one measured before it.
  localparam int MOVED_START_POP = 4;
  localparam int MOVED_CLOSE_AFTER_TAKE = 7;
  localparam int MOVED_LEAD = 24;
  localparam int MOVED_OFFSETS[3] = '{-1, 0, 1};

  task automatic moved_same_port_timed();
    int lead;
    string results;
    lead = MOVED_LEAD;
    results = "";
    foreach (MOVED_OFFSETS[i]) begin
      longint take_at;
      longint send_after;
      longint last_word;
      longint closed_at;
      take_at = moved_close_after - MOVED_CLOSE_AFTER_TAKE;
      send_after = take_at + MOVED_OFFSETS[i] - MOVED_START_POP - lead;
      moved_on_same_port($sformatf("T3 start pop at the abort's take, offset %0d", MOVED_OFFSETS[i]), send_after,
                         last_word, closed_at, lead);
      results = {results, $sformatf(" %0d", last_word + MOVED_START_POP - take_at)};
    end
    note($sformatf("T3: start pops at%s cycles from the abort's take", results));
  endtask

  // Cases from the review of the timeout hold

  // A video packet leaves its first fragment on vid0 and then waits for its
  // idle timeout, with the refresh and the far ends' own credit containers
  // off. In H1 tunnel 44's link then carries words 0 to 12 of a container of
  // a disabled tunnel and stops. In H2 far end 2 sends credit containers back
  // to back, each with tunnel 45's record as its one valid record, first as
  // the first record and then as the last. The timer runs from the block's
  // sending of the tunnel's record, which comes before the far end holds the
  // credit, so it reaches the timeout at most 65 cycles after that (the
  // credit flags are captured a cycle late). The abort follows within 10
  // cycles, 3 more while records are in flight, and the closing beat is
  // taken 9 cycles after the abort. A miss is listed, the link is then
  // released and the close awaited, so that every round runs and the run
  // drains.
  localparam int HOLD_TIMEOUT = 64;
  localparam int HOLD_CUT_WORD = 13;
  localparam int HOLD_BOUND_DATA = HOLD_TIMEOUT + 1 + 10 + 9;
  localparam int HOLD_BOUND_CREDIT = HOLD_BOUND_DATA + 3;
  localparam int HOLD_WAIT = 3000;

  string hold_misses;

  // Wait for the close of a tunnel's timed-out packet and check it against a bound
  // from the far end's credit. A close that comes before that credit is within it.
  task automatic held_timeout_close(input string label, input int l, input int t, input int closes_before,
                                    input longint start, input int bound);
    longint credit_at;
    int outstanding;
    int waited;
    credit_at = -1;
    waited = 0;
    while (closes_of[t] == closes_before && waited < HOLD_WAIT) begin
      `FAR_GET(l, outstanding, outstanding(t))
      if (credit_at < 0 && outstanding == 0) credit_at = cycle;
      @(posedge core_clk);
      waited++;
    end
    if (closes_of[t] == closes_before) begin
      note($sformatf("%s: no close of tunnel %0d within %0d cycles of the start, far end credit %0d cycles after it",
                     label, t, HOLD_WAIT, credit_at - start));
      hold_misses = {hold_misses, $sformatf(" %s no close in %0d cycles;", label, HOLD_WAIT)};
      return;
    end
    if (credit_at < 0) begin
      note($sformatf("%s: tunnel %0d closed %0d cycles after the start, before the far end held the credit",
                     label, t, close_cycle[t] - start));
      return;
    end
    note($sformatf("%s: tunnel %0d closed %0d cycles after the start, %0d after the far end's credit (bound %0d)",
                   label, t, close_cycle[t] - start, close_cycle[t] - credit_at, bound));
    if (close_cycle[t] - credit_at > bound) begin
      hold_misses = {hold_misses, $sformatf(" %s close %0d cycles after the credit against %0d;", label,
                                            close_cycle[t] - credit_at, bound)};
    end
  endtask

  // A far end's credit container with the tunnel's own record in the chosen places and no other valid record
  function automatic container_t own_record_container(int l, int t, logic [RECORDS_PER_CONTAINER-1:0] places);
    int tunnels [RECORDS_PER_CONTAINER];
    foreach (tunnels[r]) tunnels[r] = places[r] ? t : -1;
    return named_records_container(l, tunnels);
  endfunction

  // A far end's credit container whose record in each place is its current one of the tunnel named there,
  // and 0 where the place names none
  function automatic container_t named_records_container(int l, int tunnels [RECORDS_PER_CONTAINER]);
    payload_t payload;
    logic [31:0] record;
    logic [3:0] epoch;
    logic [9:0] sent;
    logic [9:0] released;
    payload = '0;
    for (int r = 0; r < RECORDS_PER_CONTAINER; r++) begin
      if (tunnels[r] < 0) continue;
      `FAR_GET(l, epoch, epoch[tunnels[r]])
      `FAR_GET(l, sent, up_sent[tunnels[r]])
      `FAR_GET(l, released, ds_released[tunnels[r]])
      record = record_word(6'(tunnels[r]), epoch, sent, released);
      for (int b = 0; b < 4; b++) begin
        payload[4 * r + b] = record[8 * b +: 8];
      end
    end
    return build_container(header_word(CLASS_CREDIT, 6'd0, 1'b0, 1'b0, 6'd52, 4'd0, 10'd0), payload);
  endfunction

  task automatic dead_link_timeouts();
    int t;
    int closes_before;
    int words;
    longint header_at;
    longint cut_at;
    longint stream_at;
    int unsigned credits_before;
    hold_misses = "";

    // H1: a link that stops inside a container's last four words
    t = 44;
    clear_all_tunnels();
    start_case("H1 link stops after word 12 of a container", t, CLASS_VIDEO, 1, 0, 4);
    sw_write(ADDR_CONTROL, {16'd0, 16'(HOLD_TIMEOUT)});
    far_records(0);
    closes_before = closes_of[t];
    open_video_packet(1, t, 0, header_at);
    model.idle_expired(t);
    @(negedge core_clk);
    far1.pause_at_word = HOLD_CUT_WORD;
    far1.inject(build_container(header_word(CLASS_VIDEO, 6'd62, 1'b1, 1'b1, 6'(PAYLOAD_BYTES), 4'd0, 10'd0),
                                random_payload()));
    wait_headers(1, 62, 1, header_at);
    words = 1;
    while (words < HOLD_CUT_WORD) begin
      @(posedge core_clk);
      if (rx_valid[1]) words++;
    end
    cut_at = cycle;
    note($sformatf("H1: link 1 stopped after word %0d at cycle %0d", HOLD_CUT_WORD - 1, cut_at));
    held_timeout_close("H1", 1, t, closes_before, cut_at, HOLD_BOUND_DATA);
    far1.pause_at_word = -1;
    wait_close(t, closes_before, HOLD_WAIT);
    far_records(1);
    close_case(t, 4000);

    // H2: credit containers back to back, one valid record each
    t = 45;
    start_case("H2 credit containers back to back", t, CLASS_VIDEO, 2, 0, 4);
    far_records(0);
    closes_before = closes_of[t];
    open_video_packet(2, t, 0, header_at);
    model.idle_expired(t);
    @(negedge core_clk);
    credits_before = far2.credit_sent;
    far2.credit_period = 1;
    far2.next_credit = cycle;
    stream_at = cycle;
    held_timeout_close("H2", 2, t, closes_before, stream_at, HOLD_BOUND_CREDIT);
    note($sformatf("H2: %0d credit containers sent back to back by far end 2", far2.credit_sent - credits_before));
    far2.credit_period = 0;
    wait_close(t, closes_before, HOLD_WAIT);

    // The same with the valid record last, so that it is still in flight when the next container's records start
    wait_cycles(ROUND_GAP);
    closes_before = closes_of[t];
    open_video_packet(2, t, 0, header_at);
    model.idle_expired(t);
    @(negedge core_clk);
    stream_at = cycle;
    fork
      held_timeout_close("H2 last record", 2, t, closes_before, stream_at, HOLD_BOUND_CREDIT);
      while (closes_of[t] == closes_before && cycle < stream_at + HOLD_WAIT) begin
        if (far2.inject_queue.size() < 2) far2.inject(own_record_container(2, t, RECORDS_PER_CONTAINER'(1) << (RECORDS_PER_CONTAINER - 1)));
        @(posedge core_clk);
      end
    join
    wait_close(t, closes_before, HOLD_WAIT);
    far_records(1);
    close_case(t, 4000);

    begin_case("H1 and H2 closes within their bounds");
    if (hold_misses != "") begin
      fail($sformatf("timed-out packet not closed within its bound:%s", hold_misses));
    end
    end_case();
  endtask

  // Tunnels 40 (vid0) and 41 (vid1) carry video on link 2. A first fragment
  // of 40 opens a packet that then times out, and a calibration round gives
  // the cycle of its close. In each later round far end 2 sends three
  // containers back to back at an offset before that close: a credit
  // container whose 13 records all carry 41's current counts, then two
  // packets of one container on 41. The offsets place 40's timeout among the
  // records, while the second container's words fill the write staging
  // behind them. Every beat of 41 must arrive and link 2 must drop nothing.
  localparam int STAGING_OFFSET_LOW = 35;
  localparam int STAGING_OFFSET_HIGH = 44;
  localparam int STAGING_WAIT = 400;

  task automatic timeout_among_records();
    int timed;
    int other;
    int span;
    int closes_before;
    int beats_before;
    int beats_seen;
    int waited;
    longint header_at;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    string misses;
    string results;
    timed = 40;
    other = 41;
    misses = "";
    results = "";
    clear_all_tunnels();
    start_case("H3 timeout among the records of a credit container with data behind it", timed, CLASS_VIDEO, 2, 0, 4);
    setup_tunnel(other, CLASS_VIDEO, 2, 1, 4, 0);
    set_enables(64'd1 << other, 1);
    wait_adopted(64'd1 << other);
    sw_write(ADDR_POOL, 32'h1818_1818);
    sw_write(ADDR_CONTROL, {16'd0, 16'(HOLD_TIMEOUT)});
    far_records(0);

    // Calibrate the close of tunnel 40's timed-out packet
    closes_before = closes_of[timed];
    open_video_packet(2, timed, 0, header_at);
    model.idle_expired(timed);
    wait_close(timed, closes_before, HOLD_WAIT);
    span = int'(close_cycle[timed] - header_at);
    note($sformatf("H3: timed-out packet of tunnel %0d closed %0d cycles after its header", timed, span));
    wait_cycles(ROUND_GAP);

    // Sweep the three containers over the timeout
    for (int offset = STAGING_OFFSET_LOW; offset <= STAGING_OFFSET_HIGH; offset++) begin
      closes_before = closes_of[timed];
      beats_before = beats_of[1][other];
      sw_read(counter_address(2, 1), drops_before);
      open_video_packet(2, timed, 0, header_at);
      model.idle_expired(timed);
      while (cycle < header_at + span - offset) @(posedge core_clk);
      @(negedge core_clk);
      far2.inject(own_record_container(2, other, '1));
      push_fragment(2, other, 1, 1, PAYLOAD_BYTES);
      push_fragment(2, other, 1, 1, PAYLOAD_BYTES);
      wait_close(timed, closes_before, HOLD_WAIT);
      waited = 0;
      while (beats_of[1][other] < beats_before + 2 * (PAYLOAD_BYTES / 8 + 1) && waited < STAGING_WAIT) begin
        @(posedge core_clk);
        waited++;
      end
      sw_read(counter_address(2, 1), drops_after);
      beats_seen = int'(beats_of[1][other] - beats_before);
      note($sformatf("H3: offset %0d, tunnel %0d closed %0d cycles after its header, DROPS of link 2 +%0d, %0d of %0d beats of tunnel %0d",
                     offset, timed, close_cycle[timed] - header_at, drops_after - drops_before, beats_seen,
                     2 * (PAYLOAD_BYTES / 8 + 1), other));
      results = {results, $sformatf(" %0d/%0d", drops_after - drops_before, beats_seen)};
      if (drops_after != drops_before || beats_seen != 2 * (PAYLOAD_BYTES / 8 + 1)) begin
        misses = {misses, $sformatf(" offset %0d: %0d dropped, %0d beats;", offset, drops_after - drops_before,
                                    beats_seen)};
      end
      wait_cycles(ROUND_GAP);
    end
    note($sformatf("H3: drops and beats of tunnel %0d at offsets %0d to %0d:%s", other, STAGING_OFFSET_LOW,
                   STAGING_OFFSET_HIGH, results));
    if (misses != "") begin
      fail($sformatf("H3: tunnel %0d lost data behind a credit container:%s", other, misses));
    end
    far_records(1);
    close_case(timed, 4000);
  endtask

  // Tunnels 40, 42, 43 and 44 (vid0) each hold an open video packet on
  // link 2, and tunnel 41 (vid1) is idle. Far end 2 then sends back to back
  // a credit container of 13 records and two packets of one container on 41,
  // while the open packets are aborted among the records. In H5 the aborts
  // come from the container's own records of the four tunnels, each of which
  // lost a fragment with a bad CRC. In H6 one ENABLE1 write clears the four
  // tunnels, at a swept delay from the push. Every beat of 41 must arrive and
  // link 2 must drop nothing.
  int room_tunnels [4] = '{40, 42, 43, 44};
  localparam int ROOM_OTHER = 41;
  localparam int ROOM_PUSH_LAST = 24;

  string room_misses;

  // Push one fragment that the far end sends with a bad CRC
  function automatic void push_corrupt_fragment(int l, int t);
    fragment_t f;
    f = '0;
    f.tunnel = 6'(t);
    f.length = 6'(PAYLOAD_BYTES);
    f.corrupt = 1'b1;
    f.payload = random_payload();
    `FAR_DO(l, fragments[t].push_back(f))
  endfunction

  // Enable the five tunnels with the idle timeout off
  task automatic room_setup();
    logic [63:0] mask;
    clear_all_tunnels();
    mask = 64'd1 << ROOM_OTHER;
    foreach (room_tunnels[i]) begin
      setup_tunnel(room_tunnels[i], CLASS_VIDEO, 2, 0, 4, 0);
      mask[room_tunnels[i]] = 1;
    end
    setup_tunnel(ROOM_OTHER, CLASS_VIDEO, 2, 1, 4, 0);
    sw_write(ADDR_POOL, 32'h1818_1818);
    sw_write(ADDR_CONTROL, 32'd0);
    set_enables(mask, 1);
    wait_adopted(mask);
    far_records(0);
    wait_cycles(400);
  endtask

  // Push the credit container and the two data containers
  task automatic room_push(input int places [RECORDS_PER_CONTAINER]);
    @(negedge core_clk);
    far2.inject(named_records_container(2, places));
    push_fragment(2, ROOM_OTHER, 1, 1, PAYLOAD_BYTES);
    push_fragment(2, ROOM_OTHER, 1, 1, PAYLOAD_BYTES);
  endtask

  // Count the drops and the beats of tunnel 41 since the push
  task automatic room_count(input string label, input logic [31:0] drops_before, input int beats_before);
    logic [31:0] drops_after;
    int beats_seen;
    int waited;
    waited = 0;
    while (beats_of[1][ROOM_OTHER] < beats_before + 2 * (PAYLOAD_BYTES / 8 + 1) && waited < STAGING_WAIT) begin
      @(posedge core_clk);
      waited++;
    end
    wait_cycles(50);
    sw_read(counter_address(2, 1), drops_after);
    beats_seen = int'(beats_of[1][ROOM_OTHER] - beats_before);
    note($sformatf("%s: DROPS of link 2 +%0d, %0d of %0d beats of tunnel %0d", label, drops_after - drops_before,
                   beats_seen, 2 * (PAYLOAD_BYTES / 8 + 1), ROOM_OTHER));
    if (drops_after != drops_before || beats_seen != 2 * (PAYLOAD_BYTES / 8 + 1)) begin
      room_misses = {room_misses, $sformatf(" %s: %0d dropped, %0d beats;", label, drops_after - drops_before,
                                            beats_seen)};
    end
  endtask

  // H5: records 0 to 3, then every third record, report the four lost fragments
  task automatic records_abort_ahead_of_data();
    int places [RECORDS_PER_CONTAINER];
    logic [31:0] drops_before;
    int beats_before;
    longint header_at;
    room_misses = "";
    begin_case("H5 records that abort four packets ahead of two data containers");
    watchdog_limit = cycle + 40000;
    for (int spread = 0; spread < 2; spread++) begin
      foreach (room_tunnels[i]) open_video_packet(2, room_tunnels[i], 0, header_at);
      foreach (room_tunnels[i]) push_corrupt_fragment(2, room_tunnels[i]);
      while (far2.queued_all() != 0) @(posedge core_clk);
      wait_cycles(100);
      foreach (places[r]) places[r] = ROOM_OTHER;
      foreach (room_tunnels[i]) places[spread == 0 ? i : 3 * i] = room_tunnels[i];
      beats_before = beats_of[1][ROOM_OTHER];
      sw_read(counter_address(2, 1), drops_before);
      room_push(places);
      room_count($sformatf("H5 spread %0d", spread), drops_before, beats_before);
      wait_cycles(ROUND_GAP);
    end
    if (room_misses != "") begin
      fail($sformatf("H5: tunnel %0d lost data behind a credit container:%s", ROOM_OTHER, room_misses));
    end
    end_case();
  endtask

  // H6: the clear write's request 10 reg_clk edges after the edge that the push counts from
  task automatic clear_among_records();
    int places [RECORDS_PER_CONTAINER];
    logic [63:0] cleared;
    logic [31:0] drops_before;
    int beats_before;
    longint header_at;
    longint request_at;
    room_misses = "";
    begin_case("H6 enable clear of four open packets among 13 records ahead of two data containers");
    cleared = '0;
    foreach (room_tunnels[i]) cleared[room_tunnels[i]] = 1;
    foreach (places[r]) places[r] = ROOM_OTHER;
    for (int push = 0; push <= ROOM_PUSH_LAST; push++) begin
      watchdog_limit = cycle + 20000;
      foreach (room_tunnels[i]) open_video_packet(2, room_tunnels[i], 0, header_at);
      while (far2.queued_all() != 0) @(posedge core_clk);
      wait_cycles(100);
      foreach (room_tunnels[i]) model.idle_expired(room_tunnels[i]);
      beats_before = beats_of[1][ROOM_OTHER];
      sw_read(counter_address(2, 1), drops_before);
      @(posedge reg_clk);
      fork
        clear_after_edges(10, cleared, request_at);
        begin
          wait_cycles(push);
          room_push(places);
        end
      join
      room_count($sformatf("H6 push %0d", push), drops_before, beats_before);

      // Enable the next epochs
      foreach (room_tunnels[i]) setup_tunnel(room_tunnels[i], CLASS_VIDEO, 2, 0, 4, 0);
      far_records(1);
      set_enables(cleared, 1);
      wait_epochs(cleared, cycle, 3000, case_name);
      far_records(0);
      wait_cycles(ROUND_GAP);
    end
    if (room_misses != "") begin
      fail($sformatf("H6: tunnel %0d lost data behind a credit container:%s", ROOM_OTHER, room_misses));
    end
    far_records(1);
    settle_case(ROOM_OTHER, 4000);
    end_case();
  endtask

  // Cases of the decisions on dropped and late fragments, the Ethernet
  // adapter's pace, the slot map and a late allocation

  // Tunnel t sends fragment C0 of a packet (first, not last), then C1 (not
  // first, the next sequence number) with the wrong class, which is dropped
  // with credit, then C2 (not first, last). The drop ends the open packet as
  // a sequence gap would, so C2 finds no open packet and is dropped too. A
  // video packet takes C0's beats and one empty closing beat, an Ethernet
  // frame is freed and sends nothing, link 0 counts one abort, and every
  // credit comes back once.
  task automatic dropped_middle_fragment(input string name, input int t, input logic [1:0] kind);
    int sent;
    int closes_before;
    int adapter;
    int beats_before;
    logic [1:0] wrong;
    container_t middle;
    adapter = kind == CLASS_VIDEO ? int'(ADP_VID0) : int'(ADP_ETH);
    start_case(name, t, kind, 0, 0, kind == CLASS_VIDEO ? 4 : ETH_MIN_LIMIT);
    sw_write(ADDR_CONTROL, {16'd256, 16'd0});
    closes_before = closes_of[t];
    beats_before = beats_of[adapter][t];
    sent = far0.data_sent_tunnel[t];
    push_fragment(0, t, 1, 0, PAYLOAD_BYTES);
    wait_sent(0, t, sent + 1);
    wrong = kind == CLASS_VIDEO ? CLASS_ETH : CLASS_VIDEO;
    middle = build_container(header_word(wrong, 6'(t), 1'b0, 1'b0, 6'(PAYLOAD_BYTES), far0.epoch[t], far0.up_sent[t]),
                             random_payload());
    far0.inject(middle);
    far0.up_sent[t]++;
    push_fragment(0, t, 0, 1, 30);
    wait_sent(0, t, sent + 2);
    note($sformatf("L4: tunnel %0d sent C0, C1 with the wrong class and C2 as the last fragment", t));
    settle_case(t, 4000);
    if (kind == CLASS_VIDEO) begin
      if (closes_of[t] != closes_before + 1 || close_keep[t] != 8'd0 || close_port[t] != adapter) begin
        fail($sformatf("tunnel %0d closed %0d packets, the last with tkeep %b; one empty closing beat on vid0 expected",
                       t, closes_of[t] - closes_before, close_keep[t]));
      end
    end else if (beats_of[adapter][t] != beats_before) begin
      fail($sformatf("tunnel %0d sent %0d beats on eth_out, none expected", t, beats_of[adapter][t] - beats_before));
    end
    sw_expect(counter_address(0, 1), model.drops[0], "DROPS of link 0");
    sw_expect(counter_address(0, 2), model.aborts[0], "ABORTS of link 0");
    end_case();
  endtask

  // Wait for the header and the last word of a tunnel's next container at a link's pins
  task automatic wait_container_end(input int l, input int t, output longint header_at, output longint last_word);
    int words;
    wait_headers(l, t, 1, header_at);
    words = 1;
    while (words < CONTAINER_WORDS) begin
      @(posedge core_clk);
      if (rx_valid[l]) words++;
    end
    last_word = cycle;
  endtask

  // Push one fragment a number of core cycles after a reg_clk edge, and
  // request an enable write that clears the tunnel at a fixed reg_clk edge
  // after it. The two cycles come back for the round's report.
  localparam int CLEAR_EDGES_AFTER = 8;

  task automatic push_against_clear(input int l, input int t, input int push, input bit first, input bit last,
                                    output longint header_at, output longint last_word, output longint request_at);
    @(posedge reg_clk);
    fork
      begin
        wait_cycles(push);
        @(negedge core_clk);
        push_fragment(l, t, first, last, PAYLOAD_BYTES);
        wait_container_end(l, t, header_at, last_word);
      end
      clear_after_edges(CLEAR_EDGES_AFTER, 64'd1 << t, request_at);
    join
  endtask

  // The last fragment of a video packet on tunnel 44 (link 2, vid1) meets an
  // enable write that clears the tunnel, with its last word one cycle later
  // in each round. A fragment decided ahead of the clear completes its
  // packet, and one decided after it leaves the packet aborted with one
  // closing beat, never both. Later fragments can only be decided later, so
  // the sweep must go from whole packets to aborted ones exactly once, and
  // it must reach both. The cycle in which the clear reaches the port is not
  // seen at the ports, and the engine ignores a sequence check once its own
  // enable is clear, so the round in which the change must come is not known
  // to the cycle.
  localparam int LATE_CLEAR_PUSH_LOW = 7;
  localparam int LATE_CLEAR_PUSH_HIGH = 14;

  task automatic clear_at_last_fragment();
    int t;
    int whole;
    int aborted;
    string results;
    string misses;
    t = 44;
    start_case("L5 enable clear at a last fragment's decision", t, CLASS_VIDEO, 2, 1, 4);
    watchdog_limit = cycle + 20000;
    sw_write(ADDR_CONTROL, {16'd256, 16'd0});
    far_records(0);
    whole = 0;
    aborted = 0;
    results = "";
    misses = "";
    for (int push = LATE_CLEAR_PUSH_LOW; push <= LATE_CLEAR_PUSH_HIGH; push++) begin
      int closes_before;
      int closes;
      int offset;
      longint header_at;
      longint last_word;
      longint request_at;
      string outcome;
      open_video_packet(2, t, 1, header_at);
      closes_before = closes_of[t];
      push_against_clear(2, t, push, 0, 1, header_at, last_word, request_at);
      wait_cycles(60);
      poll_occupancy(t, 0, 20);
      closes = closes_of[t] - closes_before;
      offset = int'(last_word - request_at);
      if (closes == 0) outcome = "whole";
      else if (closes == 1) outcome = "aborted";
      else outcome = "closed more than once";
      note($sformatf("L5: last word %0d cycles after the clearing write's request: packet %s", offset, outcome));
      results = {results, $sformatf(" %0d:%s", offset, outcome)};
      if (closes > 1 || closes == 0 && aborted > 0) begin
        misses = {misses, $sformatf(" %0d (%s)", offset, outcome)};
      end
      if (closes == 0) whole++;
      else aborted++;
      setup_tunnel(t, CLASS_VIDEO, 2, 1, 4, 0);
      set_enables(64'd1 << t, 1);
      wait_epochs(64'd1 << t, cycle, EPOCH_LIMIT, case_name);
    end
    far_records(1);
    note($sformatf("L5: outcome by last word after the request:%s", results));
    if (whole == 0 || aborted == 0) begin
      fail($sformatf("the sweep gave %0d whole and %0d aborted packets; it must reach both sides of the decision", whole,
                     aborted));
    end
    if (misses != "") begin
      fail($sformatf("after the first aborted packet every later one must be aborted, each once:%s", misses));
    end
    close_case(t, 4000);
  endtask

  // Hold eth_out while a tunnel's frames are queued, then release it and
  // count the beats and idle cycles from the first beat to the last tlast
  task automatic eth_back_to_back(input int t, input int sizes [$], input string what, output string miss);
    int sent;
    int containers;
    int expected;
    int beats;
    int lasts;
    int idle;
    longint first;
    containers = 0;
    expected = 0;
    foreach (sizes[i]) begin
      int left;
      left = sizes[i];
      while (left > 0) begin
        int length;
        length = left > PAYLOAD_BYTES ? PAYLOAD_BYTES : left;
        expected += (length + 3) / 4;
        left -= length;
        containers++;
      end
    end
    ready_mode[2] = 2;
    sent = far1.data_sent_tunnel[t];
    foreach (sizes[i]) begin
      far1.queue_packet(t, sizes[i]);
    end
    wait_sent(1, t, sent + containers);
    wait_cycles(80);
    ready_mode[2] = 0;
    do @(posedge core_clk); while (!(eth_out_tvalid && eth_out_tready));
    first = cycle;
    beats = 0;
    lasts = 0;
    idle = 0;
    forever begin
      if (eth_out_tvalid && eth_out_tready) begin
        beats++;
        if (eth_out_tlast) lasts++;
      end else begin
        idle++;
      end
      if (lasts == sizes.size() || cycle - first > 4 * expected) break;
      @(posedge core_clk);
    end
    note($sformatf("N1: %s: %0d beats and %0d idle cycles from the first beat to the last tlast, %0d beats expected",
                   what, beats, idle, expected));
    miss = "";
    if (lasts != sizes.size() || beats != expected || idle != 0) begin
      miss = $sformatf(" %s: %0d of %0d frames in %0d beats and %0d idle cycles;", what, lasts, sizes.size(), beats,
                       idle);
    end
  endtask

  // Frames queued behind a held eth_out leave back to back once it is
  // released: six 105-byte frames in 162 beats, then 44-byte and 3-byte
  // frames in turn. A beat is expected in every cycle.
  task automatic eth_short_fragments();
    int t;
    int long_frames [$];
    int mixed_frames [$];
    string long_miss;
    string mixed_miss;
    t = 37;
    start_case("N1 frames back to back on eth_out", t, CLASS_ETH, 1, 0, ETH_MIN_LIMIT);
    for (int i = 0; i < 6; i++) begin
      long_frames.push_back(105);
      mixed_frames.push_back(44);
      mixed_frames.push_back(3);
    end
    eth_back_to_back(t, long_frames, "six 105-byte frames", long_miss);
    eth_back_to_back(t, mixed_frames, "44-byte and 3-byte frames in turn", mixed_miss);
    if (long_miss != "" || mixed_miss != "") begin
      fail($sformatf("eth_out idled between queued frames:%s%s", long_miss, mixed_miss));
    end
    close_case(t, 4000);
  endtask

  // Reserves and pools at the slot bound on all four links, with OPEN_ENTRIES
  // video tunnels a link, and both video ports held until the far ends have
  // spent their credit, so that only the slots outside the bound are free.
  // The ports are then released with every tunnel still queued, so all four
  // links run at full rate within credit while each freed slot is taken
  // again at once. No container may be dropped for want of a slot.
  localparam int BOUND_PACKETS = 6;

  task automatic slot_bound_full_rate();
    int tunnels [$];
    int checked [$];
    int drops_before [NUM_LINKS];
    int pool;
    int one_group_before;
    int sends_before;
    logic [63:0] mask;
    logic [31:0] value;
    begin_case("G3 full rate at the slot bound");
    watchdog_limit = cycle + 20000;
    clear_all_tunnels();
    pool = SLOT_BOUND / NUM_LINKS - 2 * OPEN_ENTRIES;
    sw_write(ADDR_CONTROL, {16'd256, 16'd0});
    sw_write(ADDR_POOL, {4{8'(pool)}});
    mask = '0;
    for (int l = 0; l < NUM_LINKS; l++) begin
      for (int e = 0; e < OPEN_ENTRIES; e++) begin
        setup_tunnel(16 * l + 2 + e, CLASS_VIDEO, l, e % 2, 2, 0);
        mask[16 * l + 2 + e] = 1;
      end
    end
    add_tunnels(tunnels, mask);
    set_enables(mask, 1);
    wait_adopted(mask);
    for (int l = 0; l < NUM_LINKS; l++) begin
      sw_read(counter_address(l, 1), value);
      drops_before[l] = int'(value);
    end
    one_group_before = int'(slot_monitor_one_group);
    sends_before = int'(slot_monitor_sends);

    // Fill the buffer to the bound behind the held video ports
    ready_mode[0] = 2;
    ready_mode[1] = 2;
    foreach (tunnels[i]) begin
      for (int k = 0; k < BOUND_PACKETS; k++) begin
        `FAR_DO(model.ctx_link(tunnels[i]), queue_packet(tunnels[i], 4 * PAYLOAD_BYTES))
      end
    end
    wait_credit_spent();
    sw_read(ADDR_STATUS, value);
    note($sformatf("G3: credit spent with reserves and pools of %0d slots, STATUS free_slots %0d", SLOT_BOUND,
                   value[24:16]));
    if (int'(value[24:16]) > NUM_SLOTS - SLOT_BOUND) begin
      fail($sformatf("STATUS free_slots %0d, more than the %0d outside the bound", value[24:16],
                     NUM_SLOTS - SLOT_BOUND));
    end

    // Run all four links at full rate from the full buffer
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    drain(12000, case_name);
    for (int l = 0; l < NUM_LINKS; l++) begin
      sw_read(counter_address(l, 1), value);
      if (int'(value) != drops_before[l]) begin
        fail($sformatf("link %0d DROPS rose from %0d to %0d at the slot bound", l, drops_before[l], value));
      end
    end
    if (slot_monitor_bound) begin
      note($sformatf("G3: slot map monitor: %0d of %0d slots sent while every free slot lay in one group",
                     int'(slot_monitor_one_group) - one_group_before, int'(slot_monitor_sends) - sends_before));
    end
    checked.push_back(tunnels[0]);
    check_counters(checked, case_name);
    end_case();
  endtask

  // A video packet of one container on tunnel 11 (link 3, vid0) meets an
  // enable write that clears the tunnel, with its header one cycle later in
  // each round, so that the clear reaches the port around the cycle in which
  // the lookup answer leaves. vid0 is held and plugged by tunnel 14, so a
  // container that is taken keeps its slot in its queue. Software then reads
  // TUNNEL_STATUS and writes the next epoch's context at once. A container
  // that is delivered later must have shown in the occupancy read or had the
  // write refused, and the new epoch's released count must stay 0. The sweep
  // must reach both a dropped and a delivered container.
  localparam int LOOKUP_CLEAR_PUSH_LOW = 18;
  localparam int LOOKUP_CLEAR_PUSH_HIGH = 23;

  task automatic clear_at_lookup();
    int t;
    int plug;
    int l;
    int delivered_rounds;
    int dropped_rounds;
    string results;
    string misses;
    t = 11;
    plug = 14;
    l = 3;
    start_case("E1 enable clear against a lookup answer", t, CLASS_VIDEO, l, 0, 2);
    watchdog_limit = cycle + 20000;
    setup_tunnel(plug, CLASS_VIDEO, l, 0, PLUG_CONTAINERS + 1, 0);
    set_enables(64'd1 << plug, 1);
    wait_adopted(64'd1 << plug);
    far_records(0);
    delivered_rounds = 0;
    dropped_rounds = 0;
    results = "";
    misses = "";
    for (int push = LOOKUP_CLEAR_PUSH_LOW; push <= LOOKUP_CLEAR_PUSH_HIGH; push++) begin
      int beats_before;
      int occupancy;
      int offset;
      bit refused;
      bit delivered;
      bit done;
      logic [31:0] status;
      logic [31:0] rdata;
      logic [31:0] word;
      longint header_at;
      longint last_word;
      longint request_at;
      string outcome;
      string write;
      beats_before = beats_of[0][t];
      model.maybe_dropped[t] = 1;
      plug_video(l, plug, 0);
      push_against_clear(l, t, push, 1, 1, header_at, last_word, request_at);
      sw_read(tunnel_status_address(t), status);
      occupancy = int'(status[8:0]);
      word = context_word(CLASS_VIDEO, l, 0, model.ctx_epoch(t) + 4'd1, 2, 0);
      reg_access(1, context_address(t, 0), word, rdata, refused, done);
      if (!done) begin
        fail("the context write after the clear did not complete");
      end else if (!refused) begin
        sw_written(context_address(t, 0), word);
      end
      ready_mode[0] = 0;
      wait_cycles(120);
      delivered = beats_of[0][t] != beats_before;
      if (!delivered) begin
        scoreboard.forget_optional(0, t);
      end
      model.maybe_dropped[t] = 0;
      offset = int'(header_at - request_at);
      outcome = delivered ? "delivered" : "dropped";
      write = refused ? "refused" : "taken";
      note($sformatf("E1: header %0d cycles after the clearing write's request: %s, occupancy read %0d, context write %s",
                     offset, outcome, occupancy, write));
      results = {results, $sformatf(" %0d:%s", offset, outcome)};
      if (delivered && occupancy == 0 && !refused) begin
        misses = {misses, $sformatf(" %0d", offset)};
      end
      if (delivered) delivered_rounds++;
      else dropped_rounds++;
      if (refused) begin
        poll_occupancy(t, 0, 20);
        setup_tunnel(t, CLASS_VIDEO, l, 0, 2, 0);
      end
      set_enables(64'd1 << t, 1);
      wait_epochs(64'd1 << t, cycle, EPOCH_LIMIT, case_name);
      wait_cycles(100);
      check_tunnel_status(t, case_name);
    end
    far_records(1);
    note($sformatf("E1: outcome by header after the request:%s", results));
    if (delivered_rounds == 0 || dropped_rounds == 0) begin
      fail($sformatf("the sweep gave %0d delivered and %0d dropped containers; it must reach both sides of the lookup",
                     delivered_rounds, dropped_rounds));
    end
    if (misses != "") begin
      fail($sformatf("old containers delivered after a context write that the block took with occupancy 0, header after the request:%s",
                     misses));
    end
    close_case(t, 4000);
  endtask

  // Cases from the review of the start pop against a token in flight

  // Another tunnel on vid0 holds an open video packet whose one container
  // has left, and its idle timeout aborts the packet near the decision of a
  // measured container on vid0. The abort leaves a token, whose pop takes
  // the port's one pop in flight. A calibration round without the measured
  // container gives the close of the timed-out packet after its header, and
  // the measured container's last word is then placed at an offset from it.
  // Cycles are counted from the container's last word. The timer's cycle is
  // where the calibration puts the timeout, 9 cycles before its close. The
  // take cycle is the close less those 9 cycles. On vid0 it is seen only
  // while the token's pop goes first. A timeout due in cycle 0 or 1 is held
  // to cycle 2 and closes behind the container, so it is listed at the
  // timer's cycle. The timer stops while the tunnel's record waits for its
  // reverse framer, and that wait is a cycle longer in some rounds than in
  // others. Each round therefore moves the push by the difference between
  // its record's start on the reverse link and the calibration's.
  localparam int TOKEN_CLOSE_DELAY = 9;
  localparam int TOKEN_OPEN_LEAD = 64;
  localparam int TOKEN_HIDDEN = 99;

  int token_span;
  int token_lead;
  int token_record;

  // Wait for the first container start on a reverse link after a given cycle
  task automatic wait_reverse_start(input int l, input longint after, input longint limit, output longint start);
    while (tx_sof_cycle[l] <= after && cycle < limit) @(posedge core_clk);
    start = tx_sof_cycle[l];
    if (start <= after) begin
      fail($sformatf("no container started on pcs%0d_tx between cycles %0d and %0d", l, after, limit));
    end
  endtask

  // Calibrate the timed-out close of one tunnel and the push lead of another
  task automatic calibrate_token_close(input int other_link, input int other, input int other_port, input int link,
                                       input int measured);
    int closes_before;
    int latency;
    longint header_at;
    longint record_at;
    longint pushed;
    longint last_word;
    closes_before = closes_of[other];
    open_video_packet(other_link, other, other_port, header_at);
    model.idle_expired(other);
    wait_reverse_start(other_link, header_at, header_at + 1000, record_at);
    token_record = int'(record_at - header_at);
    wait_close(other, closes_before, 1000);
    token_span = int'(close_cycle[other] - header_at);
    wait_cycles(ROUND_GAP);
    measure_pushed(link, measured, pushed, latency, last_word);
    token_lead = int'(last_word - pushed);
    note($sformatf("%s: timed-out packet closed %0d cycles after its header, its record sent after %0d, last word %0d cycles after the push, latency alone %0d",
                   case_name, token_span, token_record, token_lead, latency));
    wait_cycles(ROUND_GAP);
  endtask

  // Measure one container against another tunnel's timeout at an offset.
  // With own_packet 1 the measured tunnel's own packet is opened first, so
  // that the container aborts it. With own_packet 2 a whole packet of the
  // measured tunnel goes first instead, so that the measured link's command
  // is the slot manager's last before the container.
  localparam int OWN_NONE = 0;
  localparam int OWN_OPEN = 1;
  localparam int OWN_WHOLE = 2;

  // Check that a container which aborted its tunnel's open packet came after one empty closing beat
  function automatic void check_own_close(int t, int closes_before, longint last_word, int latency);
    if (closes_of[t] != closes_before + 1 || close_keep[t] != 8'd0 || close_cycle[t] > last_word + latency) begin
      fail($sformatf("tunnel %0d's open packet was not closed by one empty beat ahead of its new container", t));
    end
  endfunction

  task automatic token_round(input int other_link, input int other, input int other_port, input int link,
                             input int measured, input int offset, input int own_packet, output int latency,
                             output int timer, output int take);
    int closes_before;
    int own_closes;
    longint header_at;
    longint own_header;
    longint pushed;
    longint last_word;
    longint push_at;
    longint record_at;
    int shift;
    closes_before = closes_of[other];
    own_closes = closes_of[measured];
    open_video_packet(other_link, other, other_port, header_at);
    model.idle_expired(other);
    push_at = header_at + token_span + offset - token_lead - 1;
    if (own_packet != OWN_NONE) begin
      while (cycle < push_at - TOKEN_OPEN_LEAD) @(posedge core_clk);
      send_first_fragment(link, measured, 0, own_packet == OWN_WHOLE, own_header);
    end

    // Move the push by the record's wait against the calibration
    wait_reverse_start(other_link, header_at, push_at - 1, record_at);
    shift = int'(record_at - header_at) - token_record;
    push_at += shift;
    while (cycle < push_at) @(posedge core_clk);
    measure_pushed(link, measured, pushed, latency, last_word);
    wait_close(other, closes_before, 1000);

    // Place the timeout from the calibration and, ahead of the container or on vid1, from the close
    timer = int'(header_at + token_span + shift - last_word) - TOKEN_CLOSE_DELAY;
    take = TOKEN_HIDDEN;
    if (other_port != 0 || close_cycle[other] < last_word + latency) begin
      take = int'(close_cycle[other] - last_word) - TOKEN_CLOSE_DELAY;
    end
    note($sformatf("%s: offset %0d, record %0d cycles off, timer cycle %0d, timeout close %0d cycles after the last word, %s, latency %0d",
                   case_name, offset, shift, timer, close_cycle[other] - last_word,
                   take == TOKEN_HIDDEN ? "closed behind the container" : $sformatf("take cycle %0d", take), latency));
    if (own_packet == OWN_OPEN) check_own_close(measured, own_closes, last_word, latency);
    wait_cycles(ROUND_GAP);
  endtask

  // Move a tunnel to a link and video port, with its new epoch known
  task automatic move_tunnel(input int t, input int l, input int port);
    set_enables(64'd1 << t, 0);
    poll_occupancy(t, 0, 20);
    setup_tunnel(t, CLASS_VIDEO, l, port, 2, 0);
    set_enables(64'd1 << t, 1);
    wait_epochs(64'd1 << t, cycle, EPOCH_LIMIT, case_name);
  endtask

  // The L1 case with tunnel 20 on vid0. The sweep must place the timer in
  // every cycle from -3 to 2. A timeout waits while the container's last four
  // words are due (specification, "Entry actions"), so no take may fall in
  // cycles -3 to 0, and the sweep must show the last take before that hold,
  // in cycle -4, whose token is popped just ahead of the container.
  localparam int SAME_PORT_LOW = -12;
  localparam int SAME_PORT_HIGH = -4;
  localparam int TIMER_FIRST = -3;
  localparam int TIMER_LAST = 2;
  localparam int TAKE_BEFORE_HOLD = -4;
  localparam int HOLD_FIRST = -3;
  localparam int HOLD_LAST = 0;

  task automatic latency_against_same_port_abort();
    int measured;
    int other;
    int worst;
    bit placed [TIMER_LAST - TIMER_FIRST + 1];
    bit taken_before_hold;
    string held_takes;
    string misses;
    string missing;
    measured = 0;
    other = 20;
    begin_case("T4 latency against another tunnel's abort on the same video port");
    watchdog_limit = cycle + 60000;
    // The case before may have cleared every tunnel, so both are set up here
    move_tunnel(measured, 0, 0);
    move_tunnel(other, 0, 0);
    sw_write(ADDR_CONTROL, {16'd0, 16'(ABORT_TIMEOUT)});
    far_records(0);
    calibrate_token_close(0, other, 0, 0, measured);
    worst = 0;
    misses = "";
    foreach (placed[i]) placed[i] = 0;
    taken_before_hold = 0;
    held_takes = "";

    // Sweep the container's last word against the timeout
    for (int offset = SAME_PORT_LOW; offset <= SAME_PORT_HIGH; offset++) begin
      int latency;
      int timer;
      int take;
      token_round(0, other, 0, 0, measured, offset, OWN_NONE, latency, timer, take);
      if (timer >= TIMER_FIRST && timer <= TIMER_LAST) placed[timer - TIMER_FIRST] = 1;
      if (take == TAKE_BEFORE_HOLD) taken_before_hold = 1;
      if (take >= HOLD_FIRST && take <= HOLD_LAST) held_takes = {held_takes, $sformatf(" %0d", take)};
      if (latency > worst) worst = latency;
      if (latency > 12) begin
        misses = {misses, $sformatf(" %0d (timer cycle %0d)", latency, timer)};
      end
    end
    far_records(1);
    settle_case(other, 4000);

    // Check the sweep's reach and the bound
    missing = "";
    foreach (placed[i]) begin
      if (!placed[i]) missing = {missing, $sformatf(" timer %0d", i + TIMER_FIRST)};
    end
    if (!taken_before_hold) missing = {missing, $sformatf(" take %0d", TAKE_BEFORE_HOLD)};
    note($sformatf("T4: largest latency %0d cycles, cycles not reached:%s", worst, missing == "" ? " none" : missing));
    if (held_takes != "") begin
      fail($sformatf("timeouts taken while the container's last four words were due, in cycles:%s", held_takes));
    end
    end_sweep(worst, missing, misses);
  endtask

  // Fail a sweep that missed some of its cycles or the bound, and end its case
  function automatic void end_sweep(int worst, string missing, string results);
    if (missing != "") begin
      fail($sformatf("the sweep missed cycles:%s", missing));
    end
    if (worst > 12) begin
      fail($sformatf("latency above the bound of 12 cycles:%s", results));
    end
    end_case();
  endfunction

  // Start a case with tunnel 40 on link 2 and the measured tunnel 56 on link 3 and vid0, every port
  // ready, the short idle timeout and the timed-out close calibrated
  localparam int LINK2_OTHER = 40;
  localparam int LINK3_MEASURED = 56;

  task automatic start_token_case(input string name, input int other_port);
    for (int a = 0; a < NUM_ADAPTERS; a++) begin
      ready_mode[a] = 0;
    end
    begin_case(name);
    watchdog_limit = cycle + 60000;
    move_tunnel(LINK2_OTHER, 2, other_port);
    move_tunnel(LINK3_MEASURED, 3, 0);
    sw_write(ADDR_CONTROL, {16'd0, 16'(ABORT_TIMEOUT)});
    far_records(0);
    calibrate_token_close(2, LINK2_OTHER, other_port, 3, LINK3_MEASURED);
  endtask

  // The T1 case on link 3 and vid0 while tunnel 40 of link 2, also on vid0,
  // times out so that its token's pop is in flight in the measured
  // container's cycle 4. That pop is taken in cycle 2 or 3 when the timeout
  // is taken in cycle -1 or 0, which needs no decision on link 2 and so no
  // contention. The bound is checked at every offset.
  localparam int POP_LOW = -10;
  localparam int POP_HIGH = -6;

  task automatic first_fragment_against_token_pop();
    int worst;
    int in_flight;
    string results;
    start_token_case("T4 first fragment that aborts its packet against a token pop on its port", 0);
    worst = 0;
    in_flight = 0;
    results = "";

    // Sweep the aborting fragment against the other tunnel's timeout
    for (int offset = POP_LOW; offset <= POP_HIGH; offset++) begin
      int latency;
      int timer;
      int take;
      token_round(2, LINK2_OTHER, 0, 3, LINK3_MEASURED, offset, OWN_OPEN, latency, timer, take);
      if (take == -1 || take == 0) in_flight++;
      results = {results, $sformatf(" %0d (%s)", latency,
                                    take == TOKEN_HIDDEN ? "closed behind" : $sformatf("take cycle %0d", take))};
      if (latency > worst) worst = latency;
    end
    far_records(1);
    settle_case(LINK3_MEASURED, 4000);
    note($sformatf("T4: %0d rounds with the token pop in flight in cycle 4, latency%s", in_flight, results));
    if (in_flight == 0) begin
      fail("the sweep never put the token's pop in flight in the measured container's cycle 4");
    end
    if (worst > 12) begin
      fail($sformatf("latency above the bound of 12 cycles:%s", results));
    end
    end_case();
  endtask

  // Tunnel 40 of link 2 times out on vid1 while tunnel 56 of link 3 sends a
  // container for vid0, so the two share only the slot manager's choice of
  // command. Link 2 takes the timeout in about the timer's cycle and its
  // abort reaches the slot manager two cycles later. On the normal path the
  // append arrives there in cycle 3, and on the path of T1 the container's
  // own abort arrives in cycle 3 and its append in cycle 5. A packet of
  // tunnel 56 goes first in each round, so that link 3 holds the round
  // robin's last grant and link 2 would win a tie. The calibrated timer can
  // be a cycle off, so the sweep must reach from one cycle before the first
  // meeting to one cycle after the last. Another tunnel's abort is no
  // contention, so the bound is checked at every offset.
  localparam int MEET_LOW = -14;
  localparam int MEET_HIGH = -6;
  localparam int MEET_FIRST = 1;
  localparam int MEET_SECOND = 3;
  localparam int T5_PATHS [2] = '{OWN_WHOLE, OWN_OPEN};

  task automatic append_against_other_link_abort();
    int worst;
    string results;
    string missing;
    start_token_case("T5 append against another link's abort in the slot manager", 1);
    worst = 0;
    results = "";
    missing = "";

    // Sweep the normal path, then the path of a first fragment that aborts its packet
    foreach (T5_PATHS[p]) begin
      bit reached [MEET_SECOND - MEET_FIRST + 3];
      int last_timer;
      string path;
      path = T5_PATHS[p] == OWN_OPEN ? "T1 path" : "normal path";
      last_timer = T5_PATHS[p] == OWN_OPEN ? MEET_SECOND + 1 : MEET_FIRST + 1;
      foreach (reached[i]) reached[i] = 0;
      for (int offset = MEET_LOW; offset <= MEET_HIGH; offset++) begin
        int latency;
        int timer;
        int take;
        token_round(2, LINK2_OTHER, 1, 3, LINK3_MEASURED, offset, T5_PATHS[p], latency, timer, take);
        if (timer >= MEET_FIRST - 1 && timer <= MEET_SECOND + 1) reached[timer - MEET_FIRST + 1] = 1;
        results = {results, $sformatf(" %0d (%s, timer %0d, take %0d)", latency, path, timer, take)};
        if (latency > worst) worst = latency;
      end
      for (int timer = MEET_FIRST - 1; timer <= last_timer; timer++) begin
        if (!reached[timer - MEET_FIRST + 1]) missing = {missing, $sformatf(" %s timer %0d", path, timer)};
      end
    end
    far_records(1);
    settle_case(LINK3_MEASURED, 4000);
    note($sformatf("T5: largest latency %0d cycles, latency%s", worst, results));
    end_sweep(worst, missing, results);
  endtask

  // Tunnels 24 (link 1) and 25 (link 2) each hold an open video packet on
  // vid0 whose one container has left, and one ENABLE0 write clears both
  // while tunnel 56 (link 3, vid0) sends a packet of one container. The
  // slot manager takes the two aborts in consecutive cycles, and where it
  // takes them in cycles 1 and 2 of 56's pipeline, both tokens' pops are
  // in flight when 56's start pop, or the start pop of its own token on the
  // path of T1, is due in cycle 4. The closes then come on vid0 at edges 8
  // and 9 after 56's last word, and the sweep must reach that on both paths.
  // The idle timeout is off, so the clear is the only source of aborts. The
  // model is told of the two aborts before the write, because the closes can
  // come before the write is acknowledged.
  //
  // The last rounds hold vid0 with a packet of three containers of tunnel 0
  // (link 0) in the video adapter, two of whose descriptors are still held.
  // In the round whose token pops are both in flight, the start pop's
  // descriptor then finds two held and two tokens and takes the queue's
  // fifth entry. These rounds check only that every beat arrives intact once
  // vid0 is released, and their latency carries no bound.
  localparam int CLEAR_FIRST = 24;
  localparam int CLEAR_SECOND = 25;
  localparam int TWO_POPS_CLOSE = 8;
  localparam int TWO_POPS_PUSH_LOW = 11;
  localparam int TWO_POPS_PUSH_HIGH = 19;
  localparam int HELD_TUNNEL = 0;
  localparam int HELD_CONTAINERS = 3;
  localparam int HELD_PUSH_LOW = 13;
  localparam int HELD_PUSH_HIGH = 17;
  localparam int HELD_RELEASE = 100;

  task automatic two_clears_round(input int push, input int own_packet, input bit held, output int latency,
                                  output bit two_pops);
    int first_closes;
    int second_closes;
    int own_closes;
    int first_close;
    int second_close;
    longint first_header;
    longint second_header;
    longint own_header;
    longint last_word;
    longint request_at;
    string path;
    first_closes = closes_of[CLEAR_FIRST];
    second_closes = closes_of[CLEAR_SECOND];
    own_closes = closes_of[LINK3_MEASURED];

    // Open both packets and, on the path of T1, the measured tunnel's own
    fork
      open_video_packet(1, CLEAR_FIRST, 0, first_header);
      open_video_packet(2, CLEAR_SECOND, 0, second_header);
    join
    model.idle_expired(CLEAR_FIRST);
    model.idle_expired(CLEAR_SECOND);
    if (own_packet != OWN_NONE) begin
      send_first_fragment(3, LINK3_MEASURED, 0, own_packet == OWN_WHOLE, own_header);
    end
    wait_cycles(ROUND_GAP / 4);

    // Fill the video adapter behind a held vid0
    if (held) begin
      longint held_header;
      ready_mode[0] = 2;
      for (int k = 0; k < HELD_CONTAINERS; k++) begin
        push_fragment(0, HELD_TUNNEL, k == 0, k == HELD_CONTAINERS - 1, PAYLOAD_BYTES);
      end
      wait_headers(0, HELD_TUNNEL, HELD_CONTAINERS, held_header);
      wait_cycles(ROUND_GAP / 4);
    end

    // Push the container at an offset from the reg_clk edge ahead of the clearing write
    fork
      measure_against_clear(3, LINK3_MEASURED, push, CLEAR_EDGES, (64'd1 << CLEAR_FIRST) | (64'd1 << CLEAR_SECOND),
                            latency, last_word, request_at);
      if (held) begin
        wait_cycles(HELD_RELEASE);
        ready_mode[0] = 0;
      end
    join
    wait_close(CLEAR_FIRST, first_closes, 1000);
    wait_close(CLEAR_SECOND, second_closes, 1000);

    // Report the round and check the close of the measured tunnel's own packet
    first_close = int'(close_cycle[CLEAR_FIRST] - last_word);
    second_close = int'(close_cycle[CLEAR_SECOND] - last_word);
    two_pops = (first_close == TWO_POPS_CLOSE && second_close == TWO_POPS_CLOSE + 1) ||
               (second_close == TWO_POPS_CLOSE && first_close == TWO_POPS_CLOSE + 1);
    path = own_packet == OWN_OPEN ? "T1 path" : "normal path";
    if (held) path = "held vid0";
    note($sformatf("%s: push %0d, %s, last word %0d cycles after the write's request, closes %0d and %0d cycles after it, latency %0d",
                   case_name.substr(0, 1), push, path, last_word - request_at, first_close, second_close, latency));
    if (own_packet == OWN_OPEN) check_own_close(LINK3_MEASURED, own_closes, last_word, latency);

    // Enable both tunnels again in their next epochs
    move_tunnel(CLEAR_FIRST, 1, 0);
    move_tunnel(CLEAR_SECOND, 2, 0);
    wait_cycles(ROUND_GAP);
  endtask

  task automatic container_against_two_tokens();
    int worst;
    string results;
    string missing;
    string held_results;
    for (int a = 0; a < NUM_ADAPTERS; a++) begin
      ready_mode[a] = 0;
    end
    begin_case("T7 container against two other links' token pops on its port");
    watchdog_limit = cycle + 400000;
    move_tunnel(HELD_TUNNEL, 0, 0);
    move_tunnel(CLEAR_FIRST, 1, 0);
    move_tunnel(CLEAR_SECOND, 2, 0);
    move_tunnel(LINK3_MEASURED, 3, 0);
    sw_write(ADDR_CONTROL, 32'd0);
    far_records(0);
    worst = 0;
    results = "";
    missing = "";
    held_results = "";

    // Sweep the normal path, then the path of a first fragment that aborts its packet
    foreach (T5_PATHS[p]) begin
      bit reached;
      string path;
      path = T5_PATHS[p] == OWN_OPEN ? "T1 path" : "normal path";
      reached = 0;
      for (int push = TWO_POPS_PUSH_LOW; push <= TWO_POPS_PUSH_HIGH; push++) begin
        int latency;
        bit two_pops;
        string reach;
        two_clears_round(push, T5_PATHS[p], 0, latency, two_pops);
        if (two_pops) reached = 1;
        reach = two_pops ? ", two pops" : "";
        results = {results, $sformatf(" %0d (%s, push %0d%s)", latency, path, push, reach)};
        if (latency > worst) worst = latency;
      end
      if (!reached) missing = {missing, $sformatf(" %s with both closes %0d and %0d cycles after the last word", path,
                                                  TWO_POPS_CLOSE, TWO_POPS_CLOSE + 1)};
    end

    // Fill the fifth descriptor entry behind a held vid0
    for (int push = HELD_PUSH_LOW; push <= HELD_PUSH_HIGH; push++) begin
      int latency;
      bit two_pops;
      two_clears_round(push, OWN_WHOLE, 1, latency, two_pops);
      held_results = {held_results, $sformatf(" %0d", latency)};
    end
    far_records(1);
    settle_case(LINK3_MEASURED, 4000);
    note($sformatf("T7: largest latency %0d cycles, latency%s; behind the held vid0%s", worst, results, held_results));
    end_sweep(worst, missing, results);
  endtask

  // Run control

  initial begin
    errors = 0;
    finished = 0;
    stopped = 0;
    core_rst_n = 0;
    reg_rst_n = 0;
    scan_clk = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    rx_data = '0;
    eth_in_tvalid = 0;
    eth_in_tdata = '0;
    eth_in_tkeep = '0;
    eth_in_tlast = 0;
    eth_in_tdest = '0;
    cbus_in_valid = 0;
    cbus_in_data = '0;
    cbus_in_tunnel = '0;
    cbus_in_last = 0;
    eth_busy = 0;
    cbus_busy = 0;
    eth_gap = 0;
    cbus_gap = 0;
    ds_pause = 0;
    previous_req = 0;
    previous_ack = 0;
    for (int a = 0; a < NUM_ADAPTERS; a++) begin
      ready_mode[a] = 0;
      for (int t = 0; t < tunnel_count; t++) begin
        beats_of[a][t] = 0;
      end
    end
    for (int t = 0; t < tunnel_count; t++) begin
      closes_of[t] = 0;
      close_port[t] = -1;
      close_cycle[t] = 0;
      epoch_known[t] = 0;
    end
    order_record = 0;
    case_name = "";
    failed_case = "";
    watchdog_limit = 200000;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("tas_tb: test %s, seed %0d, core clock %0.3f ns, OPEN_ENTRIES %0d", test_name, seed, period_ns,
             OPEN_ENTRIES);
    if (test_name == "unconfigured") begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        `FAR_DO(l, raw_mode = 1)
        `FAR_DO(l, phy_delay = 0)
      end
    end

    // Resets for a little over their minimum length
    #(RESET_MIN_NS + 45.0);
    core_rst_n = 1;
    reg_rst_n = 1;
    wait_cycles(4);
    set_refresh_limit();

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "store_forward": test_store_forward();
      "errors": test_errors();
      "stall": test_stall();
      "entries": test_entries();
      "unconfigured": test_unconfigured();
      "random_ready": test_random_ready();
      "review": test_review();
      "registers": test_registers();
      "resets": test_resets();
      "order": test_order();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    if (!stopped) begin
      scoreboard.final_check();
    end
    $display("tas_tb: %0d beats checked (vid0 %0d, vid1 %0d, eth_out %0d, cbus_out %0d), %0d downstream containers, %0d aborted packets closed",
             scoreboard.beats_seen[0] + scoreboard.beats_seen[1] + scoreboard.beats_seen[2] + scoreboard.beats_seen[3],
             scoreboard.beats_seen[0], scoreboard.beats_seen[1], scoreboard.beats_seen[2], scoreboard.beats_seen[3],
             scoreboard.downstream_seen, scoreboard.aborted_closes[0] + scoreboard.aborted_closes[1]);
    far0.summary();
    far1.summary();
    far2.summary();
    far3.summary();
    if (slot_monitor_bound) begin
      $display("tas_tb: slot map monitor: %0d slots sent and %0d freed, %0d sent while every free slot lay in one group",
               slot_monitor_sends, slot_monitor_releases, slot_monitor_one_group);
    end
    $display("tas_tb: test %s ended at cycle %0d with %0d errors", test_name, cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      if (failed_case != "") begin
        $display("tas_tb: first error in case %s", failed_case);
      end
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog
  always @(posedge core_clk) begin
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_limit));
      finish_run();
    end
  end

endmodule
