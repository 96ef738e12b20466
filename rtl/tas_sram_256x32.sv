// SRAM wrapper, 256x32

module tas_sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // Write port
  input  logic        w_en,
  input  logic [3:0]  w_mask,
  input  logic [7:0]  w_addr,
  input  logic [31:0] w_data,

  // Read port
  input  logic        r_en,
  input  logic [7:0]  r_addr,
  output logic [31:0] r_data
);

  logic        write_select_n;
  logic        read_select_n;
  logic        read_pending;
  logic [31:0] read_word;

  // Deselect both ports in scan mode
  assign write_select_n = ~w_en | scan_mode;
  assign read_select_n = ~r_en | scan_mode;

  // Drive the macro pins straight from the ports. The macro registers its
  // inputs on the rising edge, and one more register here would make a read
  // take three cycles instead of two.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (w_mask),
    .addr0  (w_addr),
    .din0   (w_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (read_select_n),
    .addr1  (r_addr),
    .dout1  (read_word)
  );

  // Track the read inside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= ~read_select_n;
    end
  end

  // Capture the word after the falling edge and hold it
  always_ff @(posedge clk) begin
    if (read_pending) begin
      r_data <= read_word;
    end
  end

endmodule
