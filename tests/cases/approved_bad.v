// Netlist with cells outside the approved list

module approved_bad (clk, a, b, c, d, y, z);
  input clk, a, b, c, d;
  output y, z;
  wire n1, n2, n3, n4, n5, n6, n7;

  sky130_fd_sc_hd__nand2_1 u_good_nand (.A(a), .B(b), .Y(n1));
  sky130_fd_sc_hd__dfxtp_1 u_good_flop (.CLK(clk), .D(n1), .Q(n2));
  sky130_fd_sc_hd__nand4_1 u_nand4 (.A(a), .B(b), .C(c), .D(d), .Y(n3));
  sky130_fd_sc_hd__a41o_1 u_a41o (.A1(a), .A2(b), .A3(c), .A4(d), .B1(n3), .X(n4));
  sky130_fd_sc_hd__mux4_1 u_mux4 (.A0(a), .A1(b), .A2(c), .A3(d), .S0(n1), .S1(n2), .X(n5));
  sky130_fd_sc_hd__ebufn_1 u_ebufn (.A(n5), .TE_B(a), .Z(y));
  sky130_fd_sc_hd__dlygate4sd3_1 u_delay (.A(n4), .X(n6));
  sky130_fd_sc_hd__dlxtp_1 u_latch (.D(n6), .GATE(clk), .Q(n7));
  sky130_fd_sc_hd__dfbbp_1 u_setreset (.CLK(clk), .D(n7), .RESET_B(a), .SET_B(b), .Q(z));
  sky130_fd_sc_hd__sdlclkp_1 u_clock_gate (.CLK(clk), .GATE(a), .SCE(b), .GCLK());
  sky130_fd_sc_hd__conb_1 u_tie (.HI(), .LO());
  sky130_fd_sc_hd__tapvpwrvgnd_1 u_tap ();
  sky130_ef_sc_hd__decap_12 u_decap ();
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro ();
endmodule
