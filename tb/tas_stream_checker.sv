// Valid/ready handshake checker

module tas_stream_checker #(
  parameter int WIDTH = 8,
  parameter string NAME = "port",
  // 1 when the block drives valid, 0 when it drives ready
  parameter bit BLOCK_IS_MASTER = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic             valid,
  input logic             ready,
  input logic [WIDTH-1:0] payload
);

  logic             held;
  logic [WIDTH-1:0] held_payload;
  int unsigned      transfers;
  int unsigned      stalls;
  int unsigned      ready_pulses;
  logic             ready_before;

  initial begin
    held = 0;
    transfers = 0;
    stalls = 0;
    ready_pulses = 0;
    ready_before = 0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 0;
    end else begin
      // Valid is known once out of reset, and so is ready from the block
      if ($isunknown(valid)) begin
        tas_tb.fail($sformatf("%s: valid is unknown", NAME));
      end
      if (!BLOCK_IS_MASTER && $isunknown(ready)) begin
        tas_tb.fail($sformatf("%s: ready is unknown", NAME));
      end
      if (valid && $isunknown(payload)) begin
        tas_tb.fail($sformatf("%s: payload unknown while valid", NAME));
      end

      // A beat offered and not taken stays, unchanged
      if (held) begin
        if (!valid) begin
          tas_tb.fail($sformatf("%s: valid dropped before the beat was taken", NAME));
        end else if (payload != held_payload) begin
          tas_tb.fail($sformatf("%s: payload changed while valid and not ready", NAME));
        end
      end
      held <= valid && !ready;
      held_payload <= payload;

      if (valid && ready) begin
        transfers++;
      end
      if (valid && !ready) begin
        stalls++;
      end
      if (ready && !ready_before) begin
        ready_pulses++;
      end
      ready_before <= ready;
    end
  end

  // Nothing moves while the block is in reset, checked from the first reset
  // after power-on, since the power-on reset may take an edge to act
  always @(posedge clk) begin
    if (!rst_n && tas_tb.reset_seen) begin
      if (BLOCK_IS_MASTER && valid !== 1'b0) begin
        tas_tb.fail($sformatf("%s: valid is %b during core reset", NAME, valid));
      end
      if (!BLOCK_IS_MASTER && ready !== 1'b0) begin
        tas_tb.fail($sformatf("%s: ready is %b during core reset", NAME, ready));
      end
    end
  end

endmodule
