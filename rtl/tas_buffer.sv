// Reassembly buffer

module tas_buffer
  import tas_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        scan_mode,

  // Writes from the link ports
  input  logic [NUM_LINKS-1:0]        wr_req,
  input  logic [NUM_LINKS*2-1:0]      wr_bank,
  input  logic [NUM_LINKS*9-1:0]      wr_addr,
  input  logic [NUM_LINKS*64-1:0]     wr_data,
  output logic [NUM_LINKS-1:0]        wr_gnt,

  // Reads from the egress adapters
  input  logic [NUM_ADAPTERS-1:0]     rd_req,
  input  logic [NUM_ADAPTERS*2-1:0]   rd_bank,
  input  logic [NUM_ADAPTERS*9-1:0]   rd_addr,
  output logic [NUM_ADAPTERS-1:0]     rd_gnt,
  output logic [NUM_ADAPTERS-1:0]     rd_valid,
  output logic [NUM_ADAPTERS*64-1:0]  rd_data
);

  localparam int NUM_BANKS = 4;

  // Per bank pair grants and read words
  logic [NUM_BANKS*NUM_LINKS-1:0]         write_grant;
  logic [NUM_BANKS*NUM_ADAPTERS-1:0]      read_grant;
  logic [NUM_BANKS*NUM_ADAPTERS-1:0]      read_owner;
  logic [NUM_BANKS*64-1:0]                read_word;

  // Crossbar register
  logic [NUM_ADAPTERS-1:0]                deliver;
  logic [NUM_ADAPTERS*64-1:0]             deliver_word;
  logic [NUM_ADAPTERS-1:0]                deliver_clk;

  for (genvar B = 0; B < NUM_BANKS; B++) begin : gen_bank

    logic [NUM_LINKS-1:0]    write_request;
    logic [1:0]              write_pointer;
    logic                    write_found;
    logic [1:0]              write_winner;
    logic [NUM_LINKS-1:0]    write_onehot;
    logic                    write_valid;
    logic [8:0]              write_addr;
    logic [63:0]             write_data;
    logic [8:0]              write_addr_next;
    logic [63:0]             write_data_next;
    logic                    write_clk;

    logic [NUM_ADAPTERS-1:0] read_request;
    logic [1:0]              read_pointer;
    logic                    read_found;
    logic [1:0]              read_winner;
    logic [NUM_ADAPTERS-1:0] read_onehot;
    logic                    read_enable;
    logic [8:0]              read_addr;
    logic [NUM_ADAPTERS-1:0] read_stage1;
    logic [NUM_ADAPTERS-1:0] read_stage2;

    // Collect the requests for this bank pair
    always_comb begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        write_request[l] = wr_req[l] && (wr_bank[l*2 +: 2] == B[1:0]);
      end
      for (int a = 0; a < NUM_ADAPTERS; a++) begin
        read_request[a] = rd_req[a] && (rd_bank[a*2 +: 2] == B[1:0]);
      end
    end

    // Pick the writer in round robin
    always_comb begin
      write_found = 1'b0;
      write_winner = write_pointer;
      for (int k = 0; k < NUM_LINKS; k++) begin
        if (!write_found && write_request[2'(write_pointer + 2'(k))]) begin
          write_found = 1'b1;
          write_winner = 2'(write_pointer + 2'(k));
        end
      end
    end

    // Pick the reader in round robin
    always_comb begin
      read_found = 1'b0;
      read_winner = read_pointer;
      for (int k = 0; k < NUM_ADAPTERS; k++) begin
        if (!read_found && read_request[2'(read_pointer + 2'(k))]) begin
          read_found = 1'b1;
          read_winner = 2'(read_pointer + 2'(k));
        end
      end
    end

    // Decode the grants
    always_comb begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        write_onehot[l] = write_found && (write_winner == 2'(l));
      end
      for (int a = 0; a < NUM_ADAPTERS; a++) begin
        read_onehot[a] = read_found && (read_winner == 2'(a));
      end
    end

    assign write_grant[B*NUM_LINKS +: NUM_LINKS] = write_onehot;
    assign read_grant[B*NUM_ADAPTERS +: NUM_ADAPTERS] = read_onehot;

    // Move the pointers past the winners
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= 2'd0;
        read_pointer <= 2'd0;
      end else begin
        if (write_found) begin
          write_pointer <= write_winner + 2'd1;
        end
        if (read_found) begin
          read_pointer <= read_winner + 2'd1;
        end
      end
    end

    // Select the granted write
    always_comb begin
      write_addr_next = '0;
      write_data_next = '0;
      for (int l = 0; l < NUM_LINKS; l++) begin
        if (write_onehot[l]) begin
          write_addr_next = write_addr_next | wr_addr[l*9 +: 9];
          write_data_next = write_data_next | wr_data[l*64 +: 64];
        end
      end
    end

    // Register the write beside the macros
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_valid <= 1'b0;
      end else begin
        write_valid <= write_found;
      end
    end

    tas_clock_gate u_write_gate (
      .clk     (clk),
      .en      (write_found),
      .test_en (scan_en),
      .gclk    (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_addr <= write_addr_next;
      write_data <= write_data_next;
    end

    // Select the granted read address. It goes to the macros without a
    // register, because the macros register it and the data must return
    // three cycles after the grant.
    always_comb begin
      read_addr = '0;
      for (int a = 0; a < NUM_ADAPTERS; a++) begin
        if (read_onehot[a]) begin
          read_addr = read_addr | rd_addr[a*9 +: 9];
        end
      end
    end

    assign read_enable = read_found;

    // Follow each read to its capture register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_stage1 <= '0;
        read_stage2 <= '0;
      end else begin
        read_stage1 <= read_onehot;
        read_stage2 <= read_stage1;
      end
    end

    assign read_owner[B*NUM_ADAPTERS +: NUM_ADAPTERS] = read_stage2;

    // Bits 31:0
    tas_sram_512x32 u_ram_lo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_mode (scan_mode),
      .w_en      (write_valid),
      .w_mask    (4'hf),
      .w_addr    (write_addr),
      .w_data    (write_data[31:0]),
      .r_en      (read_enable),
      .r_addr    (read_addr),
      .r_data    (read_word[B*64 +: 32])
    );

    // Bits 63:32
    tas_sram_512x32 u_ram_hi (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_mode (scan_mode),
      .w_en      (write_valid),
      .w_mask    (4'hf),
      .w_addr    (write_addr),
      .w_data    (write_data[63:32]),
      .r_en      (read_enable),
      .r_addr    (read_addr),
      .r_data    (read_word[B*64+32 +: 32])
    );

  end

  // Combine the grants of the bank pairs
  always_comb begin
    wr_gnt = '0;
    rd_gnt = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      wr_gnt = wr_gnt | write_grant[b*NUM_LINKS +: NUM_LINKS];
      rd_gnt = rd_gnt | read_grant[b*NUM_ADAPTERS +: NUM_ADAPTERS];
    end
  end

  // Route each captured word to its adapter
  always_comb begin
    for (int a = 0; a < NUM_ADAPTERS; a++) begin
      deliver[a] = 1'b0;
      deliver_word[a*64 +: 64] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (read_owner[b*NUM_ADAPTERS + a]) begin
          deliver[a] = 1'b1;
          deliver_word[a*64 +: 64] = deliver_word[a*64 +: 64] | read_word[b*64 +: 64];
        end
      end
    end
  end

  // Register the crossbar outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= '0;
    end else begin
      rd_valid <= deliver;
    end
  end

  for (genvar A = 0; A < NUM_ADAPTERS; A++) begin : gen_adapter

    logic [63:0] data;

    tas_clock_gate u_data_gate (
      .clk     (clk),
      .en      (deliver[A]),
      .test_en (scan_en),
      .gclk    (deliver_clk[A])
    );

    always_ff @(posedge deliver_clk[A]) begin
      data <= deliver_word[A*64 +: 64];
    end

    assign rd_data[A*64 +: 64] = data;

  end

endmodule
