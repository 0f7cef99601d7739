// ======================================================================
// rxe_trigger_record.sv
// Trigger bits of the last 256 bytes, all checkers
// ======================================================================

module rxe_trigger_record #(
  parameter int CHECKERS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  beat_valid,
  input  logic [5:0]            beat_word,
  input  logic [4*CHECKERS-1:0] trigger,

  input  logic [6*CHECKERS-1:0] read_group,
  output logic [4*CHECKERS-1:0] read_data
);

  logic [4*CHECKERS-1:0] groups [64];

  // Group g holds the bytes whose offset has bits 7:2 equal to g. Each
  // beat overwrites its own group, so no bit needs a clear.
  for (genvar g = 0; g < 64; g++) begin : g_group
    logic                  group_clk;
    logic [4*CHECKERS-1:0] bits;

    rxe_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n | (beat_valid & (beat_word == 6'(g)))),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      bits <= trigger;
    end

    assign groups[g] = bits;
  end

  // Read of one group for each checker
  for (genvar c = 0; c < CHECKERS; c++) begin : g_read
    logic [3:0] selected;

    always_comb begin
      selected = '0;
      for (int g = 0; g < 64; g++) begin
        selected = selected | (groups[g][4*c +: 4] & {4{read_group[6*c +: 6] == 6'(g)}});
      end
    end

    assign read_data[4*c +: 4] = selected;
  end

endmodule
