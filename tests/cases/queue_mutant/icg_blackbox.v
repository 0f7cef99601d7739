// ======================================================================
// icg_blackbox.v
// Clock gate cell as a black box for the proof
// ======================================================================

(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
endmodule
