// ======================================================================
// rxe_clock_gate_checks.sv
// Gated clock edge checks bound into every clock gate
// ======================================================================

`timescale 1ns/1ps

module rxe_clock_gate_checks (
  input logic clk,
  input logic gated_clk
);

  realtime source_rise = 0.0;
  realtime gated_rise  = 0.0;
  bit      gated_seen  = 1'b0;

  always @(posedge clk) source_rise = $realtime;

  // High only inside a high phase of the source clock
  always @(posedge gated_clk) begin
    gated_rise = $realtime;
    gated_seen = 1'b1;
    if (clk !== 1'b1)
      $error("%m: gated clock rose at %0t with its source clock at %b", $realtime, clk);
  end

  // The rise is judged at the next source fall, where no other edge of the
  // source shares the time step, so the order of the processes above does
  // not matter.
  always @(negedge clk) begin
    if (gated_seen && gated_rise != source_rise)
      $error("%m: gated clock rose at %0t, apart from the source rise at %0t", gated_rise,
             source_rise);
    gated_seen = 1'b0;
  end

endmodule

bind rxe_clock_gate rxe_clock_gate_checks u_edge_checks (
  .clk       (clk),
  .gated_clk (gated_clk)
);
