// ======================================================================
// rxe_engine_tables.sv
// Table port register and detection table writes
// ======================================================================

module rxe_engine_tables #(
  parameter int CHECKERS = 8
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                table_valid,
  input  logic [2:0]          table_select,
  input  logic [8:0]          table_index,
  input  logic [63:0]         table_data,

  output logic                port_valid,
  output logic [2:0]          port_select,
  output logic [8:0]          port_index,
  output logic [63:0]         port_data,

  output logic                stall,

  output logic                signature_write,
  output logic                class_write,
  output logic [7:0]          memory_index,
  output logic [63:0]         memory_data,

  output logic [CHECKERS-1:0] setting_write,
  output logic [63:0]         setting_data,
  output logic [CHECKERS-1:0] setting_clear
);

  localparam logic [2:0] SELECT_SIGNATURE = 3'd0;
  localparam logic [2:0] SELECT_CLASS     = 3'd1;
  localparam logic [2:0] SELECT_CHECKER   = 3'd4;

  logic               port_signature;
  logic               port_class;
  logic               port_setting;

  logic               align_signature;
  logic               align_class;
  logic               align_setting;
  logic [7:0]         align_index;
  logic [63:0]        align_data;

  logic               memory_setting;

  // Port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= table_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_select <= table_select;
    port_index  <= table_index;
    port_data   <= table_data;
  end

  // Decode
  assign port_signature = port_valid & (port_select == SELECT_SIGNATURE) & !port_index[8];
  assign port_class     = port_valid & (port_select == SELECT_CLASS) & !port_index[8];
  assign port_setting   = port_valid & (port_select == SELECT_CHECKER) & (port_index < 9'(CHECKERS));

  assign stall = port_signature | port_class | port_setting;

  // Memory write slot
  // The stall empties the ingress slot two cycles after the port register,
  // so the write is held two stages to meet the memory cycle of that gap.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_signature <= 1'b0;
      align_class     <= 1'b0;
      align_setting   <= 1'b0;
      signature_write <= 1'b0;
      class_write     <= 1'b0;
      memory_setting  <= 1'b0;
    end else begin
      align_signature <= port_signature;
      align_class     <= port_class;
      align_setting   <= port_setting;
      signature_write <= align_signature;
      class_write     <= align_class;
      memory_setting  <= align_setting;
    end
  end

  always_ff @(posedge clk) begin
    align_index  <= port_index[7:0];
    align_data   <= port_data;
    memory_index <= align_index;
    memory_data  <= align_data;
  end

  // Checker setting slot
  // New settings load as the gap reaches the trigger compare, one stage
  // after the memories, and the checker returns to idle as the gap reaches
  // the run update one stage later. Beats taken before the write therefore
  // see the old settings throughout.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setting_write <= '0;
    end else begin
      for (int c = 0; c < CHECKERS; c++) begin
        setting_write[c] <= memory_setting & (memory_index == 8'(c));
      end
    end
  end

  // The clear takes no reset, so that a core reset in the cycle after a
  // setting load still loads the checker's node, and the new settings
  // never run with the old node.
  always_ff @(posedge clk) begin
    setting_clear <= setting_write;
  end

  always_ff @(posedge clk) begin
    setting_data <= memory_data;
  end

endmodule
