// ======================================================================
// rxe_repetition_checker.sv
// Bounded class run after a trigger string
// ======================================================================

module rxe_repetition_checker (
  input  logic         clk,
  input  logic         datapath_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         setting_write,
  input  logic [63:0]  setting_data,
  input  logic         setting_clear,

  input  logic [3:0]   lookup_match,
  input  logic [35:0]  lookup_node,

  input  logic         beat_valid,
  input  logic         beat_start,
  input  logic [3:0]   lane_valid,
  input  logic [3:0]   last_lane,
  input  logic [255:0] class_vector,

  output logic         open_valid,
  output logic [1:0]   open_lane,
  output logic         close_valid,
  output logic [2:0]   close_position,
  output logic [8:0]   checker_node
);

  logic       setting_clk;
  logic [8:0] trigger_node;
  logic [8:0] node_setting;
  logic [5:0] class_index;
  logic [7:0] minimum;
  logic [7:0] maximum;
  logic       enabled;

  logic       armed;
  logic       opened;
  logic [7:0] open_left;
  logic [7:0] close_left;

  logic [3:0] in_class;
  logic [3:0] trigger;
  logic       carried;
  logic [3:0] arm;
  logic [4:1] open_left_hit;
  logic [4:1] close_left_hit;
  logic [4:1] minimum_hit;
  logic [4:1] maximum_hit;
  logic [3:0] open_due;
  logic [3:0] close_due;
  logic [4:0] alive;
  logic [4:0] opened_by;
  logic [3:0] counted;
  logic [3:0] open_at;
  logic [3:0] maximum_at;
  logic [3:0] break_at;
  logic [3:0] end_at;
  logic [4:0] close_at;
  logic [7:0] open_left_next;
  logic [7:0] close_left_next;

  logic [22:0] unused_setting;

  assign unused_setting = setting_data[62:40];

  // Setting register
  rxe_clock_gate u_setting_gate (
    .clk         (clk),
    .enable      (setting_write),
    .test_enable (scan_en),
    .gated_clk   (setting_clk)
  );

  // Settings survive a core reset, so the gate enable leaves reset out.
  always_ff @(posedge setting_clk) begin
    trigger_node <= setting_data[8:0];
    node_setting <= setting_data[17:9];
    class_index  <= setting_data[23:18];
    minimum      <= setting_data[31:24];
    maximum      <= setting_data[39:32];
    enabled      <= setting_data[63];
  end

  // Trigger compare, at the string hit register
  always_ff @(posedge datapath_clk) begin
    for (int k = 0; k < 4; k++) begin
      trigger[k] <= lookup_match[k] & (lookup_node[9*k +: 9] == trigger_node);
    end
  end

  // Class select
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      in_class[k] = class_vector[64*k + int'(class_index)];
    end
  end

  // Arming
  // Only an idle checker arms, and only on the first trigger of the beat: a
  // later trigger finds it armed or gone idle in the same beat.
  assign carried = armed & !beat_start;

  always_comb begin
    arm[0] = enabled & !carried & trigger[0];
    arm[1] = enabled & !carried & trigger[1] & !trigger[0];
    arm[2] = enabled & !carried & trigger[2] & !(|trigger[1:0]);
    arm[3] = enabled & !carried & trigger[3] & !(|trigger[2:0]);
  end

  // Count targets
  // The counters hold the bytes still needed for the open and the close, so
  // each lane compares against a small constant.
  always_comb begin
    for (int n = 1; n <= 4; n++) begin
      open_left_hit[n]  = (open_left == 8'(n));
      close_left_hit[n] = (close_left == 8'(n));
      minimum_hit[n]    = (minimum == 8'(n));
      maximum_hit[n]    = (maximum == 8'(n));
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      open_due[i]  = carried & !opened & open_left_hit[i + 1];
      close_due[i] = carried & close_left_hit[i + 1];
      for (int k = 0; k < 3; k++) begin
        if (k < i) begin
          open_due[i]  = open_due[i] | (arm[k] & minimum_hit[i - k]);
          close_due[i] = close_due[i] | (arm[k] & maximum_hit[i - k]);
        end
      end
    end
  end

  // Run update, then arming, lane by lane
  assign alive[0]     = carried;
  assign opened_by[0] = carried & opened;

  for (genvar i = 0; i < 4; i++) begin : g_lane
    assign counted[i]       = alive[i] & lane_valid[i] & in_class[i];
    assign open_at[i]       = counted[i] & open_due[i];
    assign maximum_at[i]    = counted[i] & close_due[i];
    assign break_at[i]      = alive[i] & lane_valid[i] & !in_class[i];
    assign end_at[i]        = counted[i] & !close_due[i] & last_lane[i];
    assign alive[i + 1]     = (counted[i] & !close_due[i] & !last_lane[i]) | arm[i];
    assign opened_by[i + 1] = opened_by[i] | open_at[i];
  end

  // Close position p is lane p-1, and 0 is the last byte of the previous beat.
  always_comb begin
    close_at = '0;
    for (int i = 0; i < 4; i++) begin
      close_at[i]     = close_at[i] | (break_at[i] & opened_by[i]);
      close_at[i + 1] = maximum_at[i] | (end_at[i] & opened_by[i + 1]);
    end
  end

  // Counters for the next beat
  always_comb begin
    open_left_next  = open_left - 8'd4;
    close_left_next = close_left - 8'd4;
    for (int k = 0; k < 4; k++) begin
      if (arm[k]) begin
        open_left_next  = minimum - 8'(3 - k);
        close_left_next = maximum - 8'(3 - k);
      end
    end
  end

  // Run state
  // The clear of a setting write lands in an empty slot of the beat pipeline.
  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (setting_clear) begin
      armed <= 1'b0;
    end else if (beat_valid) begin
      armed <= alive[4];
    end
  end

  // The node of the events follows the clear, so a group from a beat taken
  // before the write still carries the old node.
  always_ff @(posedge datapath_clk) begin
    if (setting_clear) begin
      checker_node <= node_setting;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (beat_valid) begin
      opened     <= opened_by[4];
      open_left  <= open_left_next;
      close_left <= close_left_next;
    end
  end

  // Events
  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      open_valid  <= 1'b0;
      close_valid <= 1'b0;
    end else begin
      open_valid  <= beat_valid & (|open_at);
      close_valid <= beat_valid & (|close_at);
    end
  end

  always_ff @(posedge datapath_clk) begin
    open_lane      <= '0;
    close_position <= '0;
    for (int i = 0; i < 4; i++) begin
      if (open_at[i]) begin
        open_lane <= 2'(i);
      end
    end
    for (int p = 0; p < 5; p++) begin
      if (close_at[p]) begin
        close_position <= 3'(p);
      end
    end
  end

endmodule
