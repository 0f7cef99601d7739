// ======================================================================
// rxe_table_loader.sv
// Table write and fill to all four engines
// ======================================================================

module rxe_table_loader #(
  parameter int CHECKERS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        address_write,
  input  logic        low_write,
  input  logic        high_write,
  input  logic [31:0] write_data,
  output logic [31:0] address_word,
  output logic [31:0] low_word,
  output logic [31:0] high_word,
  output logic        busy,
  output logic        table_valid,
  output logic [2:0]  table_select,
  output logic [8:0]  table_index,
  output logic [63:0] table_data
);

  logic       settings_enable;
  logic       settings_clk;
  logic       fill;
  logic [2:0] select;
  logic [8:0] start_index;
  logic [9:0] table_size;
  logic       start_valid;
  logic [8:0] last_index;
  logic [2:0] drain_count;

  // ====================================================================
  // TABLE_ADDR, TABLE_DATA_LO and TABLE_DATA_HI
  // ====================================================================

  // No reset, so that an access repeated after a core reset writes the
  // same word
  assign settings_enable = !rst_n || address_write || low_write || high_write;

  rxe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (settings_enable),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (address_write) begin
      fill        <= write_data[31];
      select      <= write_data[18:16];
      start_index <= write_data[8:0];
    end
    if (low_write) begin
      low_word <= write_data;
    end
    if (high_write) begin
      high_word <= write_data;
    end
  end

  assign address_word = {fill, 12'd0, select, 7'd0, start_index};

  // ====================================================================
  // Write sequence
  // ====================================================================

  // Table sizes
  always_comb begin
    case (select)
      3'd0:    table_size = 10'd256;
      3'd1:    table_size = 10'd256;
      3'd2:    table_size = 10'd512;
      3'd3:    table_size = 10'd256;
      3'd4:    table_size = 10'(CHECKERS);
      default: table_size = 10'd0;
    endcase
  end

  // Selects 5 to 7 and indexes beyond the table issue nothing
  assign start_valid = {1'b0, start_index} < table_size;

  // One index a cycle from the start to the last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
    end else if (high_write) begin
      table_valid <= start_valid;
    end else if (table_valid && table_index == last_index) begin
      table_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (high_write) begin
      table_index <= start_index;
      last_index  <= fill ? 9'(table_size - 10'd1) : start_index;
    end else if (table_valid) begin
      table_index <= table_index + 9'd1;
    end
  end

  // The engines write an index on the fifth edge after it is issued. The
  // loader stays busy until the last index is written, so the access is
  // acknowledged only after every write has landed, and a core reset
  // before that edge leaves it unacknowledged and repeated (review DR-27).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (table_valid) begin
      drain_count <= 3'd4;
    end else if (drain_count != '0) begin
      drain_count <= drain_count - 3'd1;
    end
  end

  assign table_select = select;
  assign table_data   = {high_word, low_word};
  assign busy         = table_valid || drain_count != '0;

endmodule
