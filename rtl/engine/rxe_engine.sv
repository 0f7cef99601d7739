// ======================================================================
// rxe_engine.sv
// Match engine for one payload stream
// ======================================================================

module rxe_engine #(
  parameter int REPETITION_CHECKERS = 8
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        payload_valid,
  output logic        payload_ready,
  input  logic        payload_start,
  input  logic        payload_end,
  input  logic [2:0]  payload_bytes,
  input  logic [15:0] payload_flow,
  input  logic [31:0] payload_data,
  output logic        verdict_valid,
  output logic [15:0] verdict_flow,
  output logic [31:0] verdict_action,
  output logic        hit_valid,
  output logic [6:0]  hit_counter,
  output logic        alert_valid,
  output logic [7:0]  alert_rule,
  output logic [15:0] alert_flow,
  output logic [15:0] alert_offset,
  input  logic        table_valid,
  input  logic [2:0]  table_select,
  input  logic [8:0]  table_index,
  input  logic [63:0] table_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int CHECKERS   = REPETITION_CHECKERS;
  localparam int RING_DEPTH = 48;
  localparam int INDEX      = $clog2(RING_DEPTH);

  logic                  rst_n;

  logic                  port_valid;
  logic [2:0]            port_select;
  logic [8:0]            port_index;
  logic [63:0]           port_data;
  logic                  table_stall;
  logic                  signature_write;
  logic                  class_write;
  logic [7:0]            memory_index;
  logic [63:0]           memory_data;
  logic [CHECKERS-1:0]   setting_write;
  logic [63:0]           setting_data;
  logic [CHECKERS-1:0]   setting_clear;

  logic                  queue_full;
  logic                  ring_full;
  logic                  backlog_full;
  logic                  beat_valid;
  logic                  beat_start;
  logic                  beat_end;
  logic [2:0]            beat_bytes;
  logic [15:0]           beat_flow;
  logic [15:0]           beat_offset;
  logic [7:0]            beat_number;
  logic [1:0]            beat_prior;
  logic [31:0]           beat_data;
  logic [39:0]           beat_window;

  logic                  lookup_valid;
  logic [3:0]            lookup_match;
  logic [35:0]           lookup_node;
  logic                  hit_beat_valid;
  logic                  hit_beat_start;
  logic [3:0]            hit_lane_valid;
  logic [5:0]            hit_word;
  logic [11:0]           hit_length;

  logic                  group_valid;
  logic                  group_start;
  logic                  group_end;
  logic [15:0]           group_flow;
  logic [15:0]           group_offset;
  logic [7:0]            group_beat;
  logic [3:0]            string_valid;
  logic [35:0]           string_node;
  logic [INDEX-1:0]      group_packet;

  logic                  datapath_enable;
  logic                  datapath_clk;
  logic [255:0]          class_vector;

  logic [4*CHECKERS-1:0] trigger;
  logic [6*CHECKERS-1:0] record_group;
  logic [4*CHECKERS-1:0] record_data;
  logic [CHECKERS-1:0]   checker_valid;
  logic [8*CHECKERS-1:0] checker_lanes;
  logic [4*CHECKERS-1:0] string_window;
  logic [9*CHECKERS-1:0] checker_node;
  logic [9*CHECKERS-1:0] checker_trigger;
  logic [8*CHECKERS-1:0] checker_back;
  logic [8*CHECKERS-1:0] checker_span;
  logic [7:0]            string_length;

  logic                  event_valid;
  logic [1:0]            event_kind;
  logic [8:0]            event_node;
  logic [15:0]           event_offset;
  logic                  event_far;
  logic [1:0]            event_length;
  logic [CHECKERS-1:0]   event_window;
  logic [7:0]            event_lanes;
  logic [9:0]            event_stream;
  logic [3:0]            event_checker;
  logic [15:0]           event_flow;
  logic                  event_first;
  logic [INDEX-1:0]      event_packet;
  logic                  event_ready;

  logic [10:0]           done_count;
  logic                  best_valid;
  logic [INDEX-1:0]      best_packet;
  logic [31:0]           best_action;
  logic                  best_clear;

  logic                  history_read;
  logic [6:0]            history_address;
  logic [63:0]           history_data;

  logic                  unused_test;

  // Reset register
  // The cluster delays its own reset by one flip-flop as well, so every core
  // flip-flop leaves reset on the same edge.
  always_ff @(posedge clk_core) begin
    rst_n <= rst_core_n;
  end

  // Scan chains are stitched in the layout, and test mode needs no logic here.
  assign scan_out    = '0;
  assign unused_test = test_mode ^ (^scan_in);

  // Table port
  rxe_engine_tables #(
    .CHECKERS (CHECKERS)
  ) u_tables (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .table_valid     (table_valid),
    .table_select    (table_select),
    .table_index     (table_index),
    .table_data      (table_data),
    .port_valid      (port_valid),
    .port_select     (port_select),
    .port_index      (port_index),
    .port_data       (port_data),
    .stall           (table_stall),
    .signature_write (signature_write),
    .class_write     (class_write),
    .memory_index    (memory_index),
    .memory_data     (memory_data),
    .setting_write   (setting_write),
    .setting_data    (setting_data),
    .setting_clear   (setting_clear)
  );

  // Ingress
  rxe_engine_ingress u_ingress (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .payload_valid (payload_valid),
    .payload_ready (payload_ready),
    .payload_start (payload_start),
    .payload_end   (payload_end),
    .payload_bytes (payload_bytes),
    .payload_flow  (payload_flow),
    .payload_data  (payload_data),
    .queue_full    (backlog_full),
    .table_stall   (table_stall),
    .beat_valid    (beat_valid),
    .beat_start    (beat_start),
    .beat_end      (beat_end),
    .beat_bytes    (beat_bytes),
    .beat_flow     (beat_flow),
    .beat_offset   (beat_offset),
    .beat_number   (beat_number),
    .beat_prior    (beat_prior),
    .beat_data     (beat_data),
    .beat_window   (beat_window)
  );

  // String detector
  rxe_string_detector u_strings (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .beat_valid     (beat_valid),
    .beat_start     (beat_start),
    .beat_end       (beat_end),
    .beat_bytes     (beat_bytes),
    .beat_flow      (beat_flow),
    .beat_offset    (beat_offset),
    .beat_number    (beat_number),
    .beat_prior     (beat_prior),
    .beat_data      (beat_data),
    .beat_window    (beat_window),
    .table_write    (signature_write),
    .table_index    (memory_index),
    .table_data     (memory_data),
    .lookup_valid   (lookup_valid),
    .lookup_match   (lookup_match),
    .lookup_node    (lookup_node),
    .hit_beat_valid (hit_beat_valid),
    .hit_beat_start (hit_beat_start),
    .hit_lane_valid (hit_lane_valid),
    .hit_word       (hit_word),
    .hit_length     (hit_length),
    .group_valid    (group_valid),
    .group_start    (group_start),
    .group_end      (group_end),
    .group_flow     (group_flow),
    .group_offset   (group_offset),
    .group_beat     (group_beat),
    .string_valid   (string_valid),
    .string_node    (string_node)
  );

  // Class and checker datapath clock
  // Open while a beat is between the lookup stage and the group register, or
  // a setting write must return a checker to idle.
  assign datapath_enable = !rst_n | lookup_valid | hit_beat_valid | group_valid | (|setting_clear);

  rxe_clock_gate u_datapath_gate (
    .clk         (clk_core),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Class filter
  rxe_class_filter u_classes (
    .clk          (clk_core),
    .datapath_clk (datapath_clk),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .table_write  (class_write),
    .table_index  (memory_index),
    .table_data   (memory_data),
    .class_vector (class_vector)
  );

  // Repetition checkers
  for (genvar c = 0; c < CHECKERS; c++) begin : g_checker
    rxe_repetition_checker u_checker (
      .clk            (clk_core),
      .datapath_clk   (datapath_clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .setting_write  (setting_write[c]),
      .setting_data   (setting_data),
      .setting_clear  (setting_clear[c]),
      .lookup_match   (lookup_match),
      .lookup_node    (lookup_node),
      .beat_valid     (hit_beat_valid),
      .beat_start     (hit_beat_start),
      .beat_word      (hit_word),
      .lane_valid     (hit_lane_valid),
      .class_vector   (class_vector),
      .string_length  (hit_length),
      .trigger        (trigger[4*c +: 4]),
      .record_group   (record_group[6*c +: 6]),
      .record_data    (record_data[4*c +: 4]),
      .event_valid    (checker_valid[c]),
      .event_lanes    (checker_lanes[8*c +: 8]),
      .string_window  (string_window[4*c +: 4]),
      .checker_node   (checker_node[9*c +: 9]),
      .event_trigger  (checker_trigger[9*c +: 9]),
      .event_back     (checker_back[8*c +: 8]),
      .event_span     (checker_span[8*c +: 8])
    );
  end

  // String lengths, registered with the string hits, as length - 4
  always_ff @(posedge datapath_clk) begin
    for (int k = 0; k < 4; k++) begin
      string_length[2*k +: 2] <= 2'(hit_length[3*k +: 3] - 3'd4);
    end
  end

  // Trigger record of the checkers
  rxe_trigger_record #(
    .CHECKERS (CHECKERS)
  ) u_record (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .beat_valid (hit_beat_valid),
    .beat_word  (hit_word),
    .trigger    (trigger),
    .read_group (record_group),
    .read_data  (record_data)
  );

  // History buffer
  rxe_history_buffer u_history (
    .clk          (clk_core),
    .write        (beat_valid),
    .write_beat   (beat_number),
    .write_data   (beat_data),
    .read         (history_read),
    .read_address (history_address),
    .read_data    (history_data)
  );

  // Packet ring
  rxe_packet_ring #(
    .CHECKERS (CHECKERS),
    .DEPTH    (RING_DEPTH),
    .INDEX    (INDEX)
  ) u_ring (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .group_valid    (group_valid),
    .group_end      (group_end),
    .group_flow     (group_flow),
    .string_valid   (string_valid),
    .checker_valid  (checker_valid),
    .group_packet   (group_packet),
    .ring_full      (ring_full),
    .done_count     (done_count),
    .best_valid     (best_valid),
    .best_packet    (best_packet),
    .best_action    (best_action),
    .best_clear     (best_clear),
    .verdict_valid  (verdict_valid),
    .verdict_flow   (verdict_flow),
    .verdict_action (verdict_action)
  );

  assign backlog_full = queue_full | ring_full;

  // Event queue
  rxe_event_queue #(
    .CHECKERS (CHECKERS),
    .INDEX    (INDEX)
  ) u_queue (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .group_valid    (group_valid),
    .group_start    (group_start),
    .group_end      (group_end),
    .group_flow     (group_flow),
    .group_offset   (group_offset),
    .group_beat     (group_beat),
    .group_packet   (group_packet),
    .string_valid   (string_valid),
    .string_node    (string_node),
    .string_length  (string_length),
    .checker_valid  (checker_valid),
    .string_window  (string_window),
    .checker_lanes  (checker_lanes),
    .checker_node   (checker_node),
    .queue_full     (queue_full),
    .event_valid    (event_valid),
    .event_kind     (event_kind),
    .event_node     (event_node),
    .event_offset   (event_offset),
    .event_far      (event_far),
    .event_length   (event_length),
    .event_window   (event_window),
    .event_lanes    (event_lanes),
    .event_stream   (event_stream),
    .event_checker  (event_checker),
    .event_flow     (event_flow),
    .event_first    (event_first),
    .event_packet   (event_packet),
    .event_ready    (event_ready)
  );

  // Correlation unit
  rxe_correlation_unit #(
    .CHECKERS (CHECKERS),
    .INDEX    (INDEX)
  ) u_correlation (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .event_valid     (event_valid),
    .event_kind      (event_kind),
    .event_node      (event_node),
    .event_offset    (event_offset),
    .event_far       (event_far),
    .event_length    (event_length),
    .event_window    (event_window),
    .event_lanes     (event_lanes),
    .event_stream    (event_stream),
    .event_checker   (event_checker),
    .event_flow      (event_flow),
    .event_first     (event_first),
    .event_packet    (event_packet),
    .event_ready     (event_ready),
    .checker_node    (checker_node),
    .checker_trigger (checker_trigger),
    .checker_back    (checker_back),
    .checker_span    (checker_span),
    .table_valid     (port_valid),
    .table_select    (port_select),
    .table_index     (port_index),
    .table_data      (port_data),
    .history_read    (history_read),
    .history_address (history_address),
    .history_data    (history_data),
    .done_count      (done_count),
    .best_valid      (best_valid),
    .best_packet     (best_packet),
    .best_action     (best_action),
    .best_clear      (best_clear),
    .hit_valid       (hit_valid),
    .hit_counter     (hit_counter),
    .alert_valid     (alert_valid),
    .alert_rule      (alert_rule),
    .alert_flow      (alert_flow),
    .alert_offset    (alert_offset)
  );

endmodule
