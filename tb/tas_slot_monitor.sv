// Slot map monitor

module tas_slot_monitor
  import tas_pkg::*;
  import tas_tb_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input logic [NUM_LINKS-1:0] pf_valid,
  input logic [SLOT_W-1:0]    pf_slot,
  input logic                 free_valid,
  input logic [SLOT_W-1:0]    free_slot
);

  localparam int GROUP_SIZE = 16;
  localparam int GROUPS = NUM_SLOTS / GROUP_SIZE;

  logic [NUM_SLOTS-1:0] free;

  initial begin
    slot_monitor_bound = 1;
    slot_monitor_sends = 0;
    slot_monitor_releases = 0;
    slot_monitor_one_group = 0;
  end

  function automatic int groups_with_free();
    int count;
    count = 0;
    for (int g = 0; g < GROUPS; g++) begin
      if (free[GROUP_SIZE * g +: GROUP_SIZE] != '0) count++;
    end
    return count;
  endfunction

  // Sample the registers of the cycle that ends at this edge. A slot sent in a
  // cycle must have been set free in an earlier one, so sends are checked
  // before the releases of the same cycle are entered.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free = '1;
    end else begin
      if (pf_valid != '0) begin
        if ($countones(pf_valid) != 1) begin
          tas_tb.fail($sformatf("G2 slot map: slot %0d sent to links %b at once", pf_slot, pf_valid));
        end
        if (!free[pf_slot]) begin
          tas_tb.fail($sformatf("G2 slot map: slot %0d sent to link mask %b while not free", pf_slot, pf_valid));
        end
        if (groups_with_free() <= 1) slot_monitor_one_group++;
        free[pf_slot] = 1'b0;
        slot_monitor_sends++;
      end
      if (free_valid) begin
        if (free[free_slot]) begin
          tas_tb.fail($sformatf("G2 slot map: slot %0d released while free", free_slot));
        end
        free[free_slot] = 1'b1;
        slot_monitor_releases++;
      end
    end
  end

endmodule

// Watch the free map's sends and releases inside the slot manager
bind tas_slot_mgr tas_slot_monitor u_slot_monitor (
  .clk        (clk),
  .rst_n      (rst_n),
  .pf_valid   (pf_valid),
  .pf_slot    (pf_slot),
  .free_valid (release_free_valid),
  .free_slot  (release_free_slot)
);
