// ======================================================================
// rxe_reset_synchronizer.sv
// Asynchronous assert, two-stage synchronous release
// ======================================================================

module rxe_reset_synchronizer (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage1;
  logic stage2;

  // Asserted without the clock, released on it
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Tester drives the reset pin straight through. The bypass is built
  // from kit cells because synthesis otherwise adds the consensus term
  // reset_in_n & stage2, which lets the raw pin reach the logic behind
  // the synchronizer in functional mode.
  logic functional_mode;

  INVx1_ASAP7_75t_R u_mode_inverter (
    .A  (test_mode),
    .Y  (functional_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (reset_in_n),
    .B1 (functional_mode),
    .B2 (stage2),
    .Y  (reset_out_n)
  );

endmodule
