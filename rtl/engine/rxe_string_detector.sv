// ======================================================================
// rxe_string_detector.sv
// Hash lanes, signature tables and exact string compare
// ======================================================================

module rxe_string_detector (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        beat_valid,
  input  logic        beat_start,
  input  logic        beat_end,
  input  logic [2:0]  beat_bytes,
  input  logic [15:0] beat_flow,
  input  logic [15:0] beat_offset,
  input  logic [7:0]  beat_number,
  input  logic [1:0]  beat_prior,
  input  logic [31:0] beat_data,
  input  logic [39:0] beat_window,

  input  logic        table_write,
  input  logic [7:0]  table_index,
  input  logic [63:0] table_data,

  output logic        lookup_valid,
  output logic [3:0]  lookup_match,
  output logic [35:0] lookup_node,

  output logic        hit_beat_valid,
  output logic        hit_beat_start,
  output logic [3:0]  hit_lane_valid,
  output logic [5:0]  hit_word,
  output logic [11:0] hit_length,

  output logic        group_valid,
  output logic        group_start,
  output logic        group_end,
  output logic [15:0] group_flow,
  output logic [15:0] group_offset,
  output logic [7:0]  group_beat,
  output logic [3:0]  string_valid,
  output logic [35:0] string_node
);

  logic [71:0] stream;
  logic [71:0] lookup_stream;

  logic        lookup_start;
  logic        lookup_end;
  logic [15:0] lookup_flow;
  logic [15:0] lookup_offset;
  logic [7:0]  lookup_beat;
  logic [3:0]  lookup_lane_valid;

  logic [3:0]  lane_valid;
  logic [3:0]  match;
  logic [11:0] entry_length;

  logic [3:0]  hit_valid;
  logic [35:0] hit_node;

  logic        hit_end;
  logic [15:0] hit_flow;
  logic [15:0] hit_offset;
  logic [7:0]  hit_beat;

  logic [11:0] unused_entry;

  // Byte sequence, oldest first
  // Bytes 0 to 4 are the window (offsets -5 to -1), 5 to 8 are lanes 0 to 3.
  assign stream = {beat_data[31:24], beat_data[23:16], beat_data[15:8], beat_data[7:0],
                   beat_window[7:0], beat_window[15:8], beat_window[23:16], beat_window[31:24], beat_window[39:32]};

  // Lanes
  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [7:0]  byte_0;
    logic [7:0]  byte_1;
    logic [7:0]  byte_2;
    logic [7:0]  byte_3;
    logic [7:0]  hash;
    logic [2:0]  room_ok;
    logic [2:0]  lookup_room_ok;
    logic [63:0] entry;
    logic [5:0]  byte_equal;
    logic [2:0]  length;

    // Hash of the byte and the three before it
    assign byte_0 = stream[8*(5 + k) +: 8];
    assign byte_1 = stream[8*(4 + k) +: 8];
    assign byte_2 = stream[8*(3 + k) +: 8];
    assign byte_3 = stream[8*(2 + k) +: 8];
    assign hash   = byte_0 ^ {byte_1[6:0], byte_1[7]} ^ {byte_2[5:0], byte_2[7:6]} ^ {byte_3[4:0], byte_3[7:5]};

    // Lane qualifiers
    assign lane_valid[k] = !beat_end | (3'(k) < beat_bytes);

    // room_ok[j] allows a string of 4+j bytes to end at this lane without
    // reaching back past the first byte of the packet.
    for (genvar j = 0; j < 3; j++) begin : g_room
      assign room_ok[j] = (beat_prior == 2'd2) | ((beat_prior == 2'd1) & (k + 1 >= j)) | (k >= 3 + j);
    end

    // Signature table copy
    rxe_sram_256x64 u_signature (
      .clk        (clk),
      .enable     (beat_valid | table_write),
      .write      (table_write),
      .address    (table_write ? table_index : hash),
      .write_data (table_data),
      .read_data  (entry)
    );

    always_ff @(posedge clk) begin
      lookup_room_ok <= room_ok;
    end

    // Exact compare
    // Entry byte j is the string byte j places before its last byte.
    for (genvar j = 0; j < 6; j++) begin : g_byte
      assign byte_equal[j] = (entry[8*j +: 8] == lookup_stream[8*(5 + k - j) +: 8]);
    end

    assign length = entry[50:48];

    assign match[k] = lookup_lane_valid[k] & entry[51] & (&byte_equal[3:0]) &
                      (((length == 3'd4) & lookup_room_ok[0]) |
                       ((length == 3'd5) & lookup_room_ok[1] & byte_equal[4]) |
                       ((length == 3'd6) & lookup_room_ok[2] & byte_equal[4] & byte_equal[5]));

    assign entry_length[3*k +: 3] = length;
    assign lookup_node[9*k +: 9]  = entry[60:52];
    assign unused_entry[3*k +: 3] = entry[63:61];
  end

  // Lookup stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_start      <= beat_start;
    lookup_end        <= beat_end;
    lookup_flow       <= beat_flow;
    lookup_offset     <= beat_offset;
    lookup_beat       <= beat_number;
    lookup_lane_valid <= lane_valid;
    lookup_stream     <= stream;
  end

  // Hit stage
  assign lookup_match = match & {4{lookup_valid}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_beat_valid <= 1'b0;
      hit_valid      <= '0;
    end else begin
      hit_beat_valid <= lookup_valid;
      hit_valid      <= lookup_match;
    end
  end

  always_ff @(posedge clk) begin
    hit_beat_start <= lookup_start;
    hit_end        <= lookup_end;
    hit_flow       <= lookup_flow;
    hit_offset     <= lookup_offset;
    hit_beat       <= lookup_beat;
    hit_lane_valid <= lookup_lane_valid;
    hit_node       <= lookup_node;
    hit_length     <= entry_length;
  end

  assign hit_word = hit_offset[7:2];

  // Group stage, aligned with the checker events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid  <= 1'b0;
      string_valid <= '0;
    end else begin
      group_valid  <= hit_beat_valid;
      string_valid <= hit_valid;
    end
  end

  always_ff @(posedge clk) begin
    group_start   <= hit_beat_start;
    group_end     <= hit_end;
    group_flow    <= hit_flow;
    group_offset  <= hit_offset;
    group_beat    <= hit_beat;
    string_node   <= hit_node;
  end

endmodule
