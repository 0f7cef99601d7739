// ======================================================================
// rxe_repetition_checker.sv
// Runs, windows and opens after candidate triggers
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
  input  logic [5:0]   beat_word,
  input  logic [3:0]   lane_valid,
  input  logic [255:0] class_vector,
  input  logic [11:0]  string_length,

  output logic [3:0]   trigger,
  output logic [5:0]   record_group,
  input  logic [3:0]   record_data,

  output logic         event_valid,
  output logic [7:0]   event_lanes,
  output logic [3:0]   string_window,
  output logic [8:0]   checker_node,
  output logic [8:0]   event_trigger,
  output logic [7:0]   event_back,
  output logic [7:0]   event_span
);

  logic       setting_clk;
  logic [8:0] trigger_node;
  logic [8:0] node_setting;
  logic [5:0] class_index;
  logic [7:0] minimum;
  logic       enabled;

  // Setting constants
  // The trigger x - min of lane 0 is bit skew of the group at word + offset,
  // where {offset, skew} = 256 - min. They are registered with the setting,
  // so that no subtraction lies on a beat path.
  logic [7:0] back;
  logic [7:0] span;
  logic       near;
  logic [3:1] minimum_fits;
  logic [3:0] span_covers;
  logic [7:0] setting_minimum;
  logic [7:0] setting_span;

  logic       restart;
  logic       window_open;
  logic [7:0] window_left;
  logic [7:0] reach_left;
  logic [3:0] held;
  logic [7:0] history;
  logic       broken;

  logic [22:0] unused_setting;

  assign unused_setting = setting_data[62:40];

  // Setting register
  rxe_clock_gate u_setting_gate (
    .clk         (clk),
    .enable      (setting_write),
    .test_enable (scan_en),
    .gated_clk   (setting_clk)
  );

  assign setting_minimum = setting_data[31:24];
  assign setting_span    = setting_data[39:32] - setting_data[31:24];

  // Settings survive a core reset, so the gate enable leaves reset out.
  always_ff @(posedge setting_clk) begin
    trigger_node <= setting_data[8:0];
    node_setting <= setting_data[17:9];
    class_index  <= setting_data[23:18];
    minimum      <= setting_minimum;
    enabled      <= setting_data[63];
    back         <= 8'd0 - setting_minimum;
    span         <= setting_span;
    near         <= (setting_minimum <= 8'd4);
    for (int n = 1; n <= 3; n++) begin
      minimum_fits[n] <= (setting_minimum <= 8'(n));
    end
    for (int n = 0; n <= 3; n++) begin
      span_covers[n] <= (setting_span >= 8'(n));
    end
  end

  // Trigger compare, at the string hit register
  always_ff @(posedge datapath_clk) begin
    for (int k = 0; k < 4; k++) begin
      trigger[k] <= lookup_match[k] & (lookup_node[9*k +: 9] == trigger_node);
    end
  end

  // Trigger record read
  // The held group is the one read a beat earlier. With min up to 4 the
  // later group is the present beat's, so its triggers bypass the record.
  logic [7:0] candidates;
  logic [3:0] recorded;

  assign record_group = beat_word + back[7:2] + 6'd1;
  assign candidates   = {(near ? trigger : record_data), held};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      recorded[i] = candidates[3'(back[1:0]) + 3'(i)];
    end
  end

  // Lanes
  logic       fresh;
  logic [3:0] in_class;
  logic [3:0] breaks;
  logic [3:0] reach_ok;
  logic [3:0] opens;
  logic [3:0] window;

  assign fresh = beat_start | restart;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      in_class[k] = class_vector[64*k + int'(class_index)];
      breaks[k]   = lane_valid[k] & !in_class[k];
    end
    breaks[0] = breaks[0] | fresh;
  end

  // A trigger at x - min counts when no break lies after it up to x. The
  // byte at a packet start or after a setting write counts as a break, so
  // triggers from before it never count.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      reach_ok[i] = (reach_left <= 8'(i + 1));
      for (int j = 0; j < i; j++) begin
        if (breaks[j]) begin
          reach_ok[i] = minimum_fits[i - j];
        end
      end
      if (breaks[i]) begin
        reach_ok[i] = 1'b0;
      end
      opens[i] = enabled & lane_valid[i] & in_class[i] & recorded[i] & reach_ok[i];
    end
  end

  // Window bytes
  // The latest open covers the most bytes, so each lane looks back to the
  // last open or break ahead of it, else to the window carried in.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      window[i] = window_open & !fresh & (window_left >= 8'(i + 1));
      for (int j = 0; j <= i; j++) begin
        if (opens[j]) begin
          window[i] = span_covers[i - j];
        end else if (breaks[j]) begin
          window[i] = 1'b0;
        end
      end
      window[i] = window[i] & lane_valid[i] & in_class[i];
    end
  end

  // State for the next beat
  logic       window_open_next;
  logic [7:0] window_left_next;
  logic [7:0] reach_left_next;

  always_comb begin
    window_open_next = window_open & !fresh & !(|breaks) & (window_left > 8'd4);
    window_left_next = window_left - 8'd4;
    for (int j = 0; j < 4; j++) begin
      if (opens[j]) begin
        window_open_next = ({1'b0, span} + 9'(j) > 9'd3);
        window_left_next = span + 8'(j) - 8'd3;
      end else if (breaks[j]) begin
        window_open_next = 1'b0;
      end
    end
    window_open_next = window_open_next & window[3];

    reach_left_next = (reach_left > 8'd4) ? reach_left - 8'd4 : 8'd0;
    for (int j = 0; j < 4; j++) begin
      if (breaks[j]) begin
        reach_left_next = (minimum > 8'(3 - j)) ? minimum - 8'(3 - j) : 8'd0;
      end
    end
  end

  // Run starts
  // Each open is marked when a break lies between it and the open before
  // it, so the correlation unit can tell which opens share a run.
  logic [3:0] run_start;
  logic       broken_next;

  always_comb begin
    broken_next = broken;
    for (int i = 0; i < 4; i++) begin
      run_start[i] = opens[i] & broken_next;
      if (opens[i]) begin
        broken_next = 1'b0;
      end else if (breaks[i]) begin
        broken_next = 1'b1;
      end
    end
  end

  // Run state
  // The clear of a setting write lands in an empty slot of the beat pipeline.
  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      restart     <= 1'b1;
      window_open <= 1'b0;
      history     <= '0;
      broken      <= 1'b1;
    end else if (setting_clear) begin
      restart     <= 1'b1;
      window_open <= 1'b0;
      history     <= '0;
      broken      <= 1'b1;
    end else if (beat_valid) begin
      restart     <= 1'b0;
      window_open <= window_open_next;
      history     <= {window, beat_start ? 4'd0 : history[7:4]};
      broken      <= broken_next;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (beat_valid) begin
      window_left <= window_left_next;
      reach_left  <= reach_left_next;
      held        <= near ? trigger : record_data;
    end
  end

  // The node of the events follows the clear, so a group from a beat taken
  // before the write still carries the old node.
  always_ff @(posedge datapath_clk) begin
    if (setting_clear) begin
      checker_node <= node_setting;
    end
  end

  // Window bit of each lane's string
  // A string of L bytes ending at lane k follows a window byte when byte
  // k - L of the beat is one, which lies in one of the two beats before.
  logic [7:0] window_history;
  logic [3:0] string_window_next;

  assign window_history = beat_start ? 8'd0 : history;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      case (string_length[3*k +: 3])
        3'd4:    string_window_next[k] = window_history[k + 4];
        3'd5:    string_window_next[k] = window_history[k + 3];
        3'd6:    string_window_next[k] = window_history[k + 2];
        default: string_window_next[k] = 1'b0;
      endcase
    end
  end

  // Checker events
  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= beat_valid & (|opens);
    end
  end

  always_ff @(posedge datapath_clk) begin
    string_window <= string_window_next;
    event_lanes   <= {run_start, opens};
  end

  // Settings of the correlation unit follow the node
  always_ff @(posedge datapath_clk) begin
    if (setting_clear) begin
      event_trigger <= trigger_node;
      event_back    <= back;
      event_span    <= span;
    end
  end

endmodule
