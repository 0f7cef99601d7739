// ======================================================================
// rxe_class_filter.sv
// Class bitmaps and per-lane class vectors
// ======================================================================

module rxe_class_filter (
  input  logic         clk,
  input  logic         datapath_clk,

  input  logic         beat_valid,
  input  logic [31:0]  beat_data,

  input  logic         table_write,
  input  logic [7:0]   table_index,
  input  logic [63:0]  table_data,

  output logic [255:0] class_vector
);

  // Bitmap copies, one a lane
  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [63:0] bitmap;
    logic [63:0] vector;

    rxe_sram_256x64 u_bitmap (
      .clk        (clk),
      .enable     (beat_valid | table_write),
      .write      (table_write),
      .address    (table_write ? table_index : beat_data[8*k +: 8]),
      .write_data (table_data),
      .read_data  (bitmap)
    );

    // Class vector register
    // Loaded on every edge of the gated clock. The gate is open whenever a
    // beat is in the lookup stage, and the vector is only read with a beat.
    always_ff @(posedge datapath_clk) begin
      vector <= bitmap;
    end

    assign class_vector[64*k +: 64] = vector;
  end

endmodule
