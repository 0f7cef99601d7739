// ======================================================================
// rxe_verdict_spine.sv
// East port registers for the four verdict lanes
// ======================================================================

module rxe_verdict_spine (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       engine_valid,
  input  logic [3:0][15:0] engine_flow,
  input  logic [3:0][31:0] engine_action,
  output logic [3:0]       verdict_valid,
  output logic [3:0][15:0] verdict_flow,
  output logic [3:0][31:0] verdict_action
);

  // Valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= '0;
    end else begin
      verdict_valid <= engine_valid;
    end
  end

  // Flow and action
  always_ff @(posedge clk) begin
    verdict_flow   <= engine_flow;
    verdict_action <= engine_action;
  end

endmodule
