// ======================================================================
// slvt_heavy.v
// Netlist with 40% SLVT logic among fill cells
// ======================================================================

// Four of the ten logic cells are SLVT, so slvt_share.py must fail. With
// the 20 fill, decap and tap cells counted the share would be 13% and
// pass, which the count rule forbids.
module slvt_heavy (clk,
    in_a,
    in_b,
    out_y);
 input clk;
 input in_a;
 input in_b;
 output out_y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;

 NAND2xp5_ASAP7_75t_SL u_nand (.A(in_a),
    .B(in_b),
    .Y(n1));
 INVx2_ASAP7_75t_SL u_inv0 (.A(n1),
    .Y(n2));
 BUFx2_ASAP7_75t_SL u_buf0 (.A(n2),
    .Y(n3));
 AND2x2_ASAP7_75t_SL u_and (.A(n3),
    .B(in_a),
    .Y(n4));
 INVx1_ASAP7_75t_R u_inv1 (.A(n4),
    .Y(n5));
 BUFx2_ASAP7_75t_R u_buf1 (.A(n5),
    .Y(n6));
 OR2x2_ASAP7_75t_L u_or (.A(n6),
    .B(in_b),
    .Y(n7));
 INVx1_ASAP7_75t_L u_inv2 (.A(n7),
    .Y(n8));
 DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk),
    .D(n8),
    .QN(out_y));
 TIEHIx1_ASAP7_75t_R u_tie ();
 FILLER_ASAP7_75t_R FILLER_0_0 ();
 FILLER_ASAP7_75t_R FILLER_0_1 ();
 FILLER_ASAP7_75t_R FILLER_0_2 ();
 FILLER_ASAP7_75t_R FILLER_0_3 ();
 FILLERxp5_ASAP7_75t_R FILLER_0_4 ();
 FILLERxp5_ASAP7_75t_R FILLER_0_5 ();
 FILLERxp5_ASAP7_75t_L FILLER_0_6 ();
 FILLERxp5_ASAP7_75t_L FILLER_0_7 ();
 DECAPx1_ASAP7_75t_R FILLER_0_8 ();
 DECAPx1_ASAP7_75t_R FILLER_0_9 ();
 DECAPx2_ASAP7_75t_R FILLER_0_10 ();
 DECAPx2_ASAP7_75t_R FILLER_0_11 ();
 DECAPx4_ASAP7_75t_L FILLER_0_12 ();
 DECAPx4_ASAP7_75t_L FILLER_0_13 ();
 DECAPx10_ASAP7_75t_R FILLER_0_14 ();
 DECAPx10_ASAP7_75t_R FILLER_0_15 ();
 TAPCELL_ASAP7_75t_R TAP_0 ();
 TAPCELL_ASAP7_75t_R TAP_1 ();
 TAPCELL_ASAP7_75t_R TAP_2 ();
 TAPCELL_ASAP7_75t_R TAP_3 ();
endmodule
