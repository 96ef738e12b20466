// Receive queue across the buffer field

module tas_cross_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,

  // From the sender's register
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_return,

  // To the receiving logic
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take
);

  localparam int INDEX_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  // Capture the transfer
  logic             in_valid_q;
  logic [WIDTH-1:0] in_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_data_q <= '0;
    end else begin
      in_valid_q <= in_valid;
      in_data_q <= in_data;
    end
  end

  // Store every arrival, and step past one that is taken on arrival. The entries then load on the
  // capture register alone, so their enables never wait for the receiver's choice of the cycle.
  // The held flag has a register of its own, because it selects every field of the output.
  logic [WIDTH-1:0]   entry [DEPTH];
  logic [INDEX_W-1:0] read_pointer;
  logic [INDEX_W-1:0] write_pointer;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;
  logic               held;

  assign count_next = count + COUNT_W'(in_valid_q) - COUNT_W'(out_take);
  assign out_valid = held | in_valid_q;
  assign out_data = held ? entry[read_pointer] : in_data_q;

  always_ff @(posedge clk) begin
    if (in_valid_q) begin
      entry[write_pointer] <= in_data_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      held <= 1'b0;
    end else begin
      if (in_valid_q) begin
        write_pointer <= write_pointer + INDEX_W'(1);
      end
      if (out_take) begin
        read_pointer <= read_pointer + INDEX_W'(1);
      end
      count <= count_next;
      held <= count_next != '0;
    end
  end

  // Return a credit for every entry taken
  logic return_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_q <= 1'b0;
    end else begin
      return_q <= out_take;
    end
  end

  assign in_return = return_q;

endmodule
