// ======================================================================
// rxe_correlation_unit.sv
// Node checks, rule actions and packet verdicts
// ======================================================================

module rxe_correlation_unit #(
  parameter int CHECKERS = 8,
  parameter int INDEX    = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             event_valid,
  input  logic [1:0]       event_kind,
  input  logic [8:0]       event_node,
  input  logic [15:0]      event_offset,
  input  logic             event_far,
  input  logic [1:0]       event_length,
  input  logic [CHECKERS-1:0] event_window,
  input  logic [7:0]       event_lanes,
  input  logic [9:0]       event_stream,
  input  logic [3:0]       event_checker,
  input  logic [15:0]      event_flow,
  input  logic             event_first,
  input  logic [INDEX-1:0] event_packet,
  output logic             event_ready,

  input  logic [9*CHECKERS-1:0] checker_node,
  input  logic [9*CHECKERS-1:0] checker_trigger,
  input  logic [8*CHECKERS-1:0] checker_back,
  input  logic [8*CHECKERS-1:0] checker_span,

  input  logic             table_valid,
  input  logic [2:0]       table_select,
  input  logic [8:0]       table_index,
  input  logic [63:0]      table_data,

  output logic             history_read,
  output logic [6:0]       history_address,
  input  logic [63:0]      history_data,

  output logic [10:0]      done_count,
  output logic             best_valid,
  output logic [INDEX-1:0] best_packet,
  output logic [31:0]      best_action,
  input  logic             best_clear,

  output logic             hit_valid,
  output logic [6:0]       hit_counter,
  output logic             alert_valid,
  output logic [7:0]       alert_rule,
  output logic [15:0]      alert_flow,
  output logic [15:0]      alert_offset
);

  // ====================================================================
  // Constants and records
  // ====================================================================

  localparam logic [2:0]  SELECT_NODE   = 3'd2;
  localparam logic [2:0]  SELECT_ACTION = 3'd3;
  localparam logic [1:0]  KIND_STRING   = 2'd0;
  localparam logic [1:0]  KIND_OPEN     = 2'd1;
  localparam logic [9:0]  HISTORY_REACH = 10'd768;
  localparam logic [8:0]  DISTANCE_ANY  = 9'd511;
  localparam int          ACTION_DELAY  = 3;

  // Visit whose node record is being read
  typedef struct packed {
    logic             valid;
    logic             fetched;       // record read on the edge that loaded the slot
    logic             head;          // first visit of its event
    logic [1:0]       kind;
    logic [8:0]       node;
    logic [15:0]      offset;
    logic             far;           // group far after the one before
    logic [1:0]       length;        // string length - 4
    logic [CHECKERS-1:0] window;     // window bits of the candidate triggers
    logic [7:0]       lanes;         // checker event: run starts, opens
    logic [CHECKERS-1:0] candidate;  // string at a checker's trigger node
    logic [CHECKERS-1:0] checker_select;
    logic [15:0]      prior_byte;    // byte before the string
    logic [9:0]       stream;
    logic [3:0]       checker_index;
    logic [15:0]      flow;
    logic [INDEX-1:0] packet;
    logic             clear;         // first event of a packet
  } visit_t;

  // Visit with its record, at the check
  typedef struct packed {
    logic             valid;
    logic [1:0]       kind;
    logic             node_memory;
    logic             node_half;
    logic [2:0][7:0]  node_select;
    logic [8:0]       next;
    logic [2:0][7:0]  next_select;
    logic             first_node;
    logic             final_node;
    logic [15:0]      window_low;    // anchors that pass, as a circular range
    logic [15:0]      window_high;
    logic             window_wrap;
    logic             window_empty;
    logic             open_ended;
    logic             age_all;       // anchors of earlier epochs age
    logic             age_one;
    logic             epoch_parity;
    logic             head;
    logic [CHECKERS-1:0] candidate;
    logic [CHECKERS-1:0] next_checker;  // next node is a checker's node O
    logic [CHECKERS-1:0] window;
    logic [7:0]       lanes;
    logic [3:0]       lane_marks;    // marks of the candidate triggers of the opens
    logic [3:0]       lane_forward;  // marks judged on the edge of the read
    logic             forward_head;
    logic             forward_value;
    logic [CHECKERS-1:0] window_byte; // byte before the string in a window of triggers
    logic [7:0]       low;
    logic [7:0]       high;
    logic             history_check;
    logic             history_reach;
    logic [2:0]       byte_select;
    logic [15:0]      offset;
    logic [3:0]       checker_index;
    logic [15:0]      flow;
    logic             clear;
    logic             forward_match;
    logic             forward_distance_ok;
    logic             forward_open;
    logic [3:0]       forward_checker;
    logic             done;          // last visit of its event
    logic [INDEX-1:0] packet;
  } check_t;

  // Match and event completion, on the way to the verdict
  typedef struct packed {
    logic             match;
    logic             done;
    logic [7:0]       action_index;
    logic [15:0]      offset;
    logic [15:0]      flow;
    logic [INDEX-1:0] packet;
  } result_t;

  // Delayed trigger mark write
  typedef struct packed {
    logic                valid;
    logic                head;
    logic [CHECKERS-1:0] candidate;
    logic [CHECKERS-1:0] value;
    logic [15:0]         offset;
    logic [INDEX-1:0]    packet;
  } mark_write_t;

  // Marks of a beat's group that its own candidates displaced
  typedef struct packed {
    logic             valid;
    logic [13:0]      word;
    logic [INDEX-1:0] packet;
    logic [3:0]       marks;
  } displaced_t;

  // Delayed action write
  typedef struct packed {
    logic        valid;
    logic [7:0]  index;
    logic [48:0] data;
  } action_write_t;

  // Three 8-bit one-hot fields of a node number
  function automatic logic [2:0][7:0] predecode(input logic [8:0] node);
    logic [2:0][7:0] select;
    for (int g = 0; g < 3; g++) begin
      select[g] = 8'b1 << node[3*g +: 3];
    end
    return select;
  endfunction

  // Node one-hot from the three fields
  function automatic logic [511:0] decode(input logic [2:0][7:0] select);
    logic [511:0] onehot;
    for (int n = 0; n < 512; n++) begin
      onehot[n] = select[2][n / 64] & select[1][(n / 8) % 8] & select[0][n % 8];
    end
    return onehot;
  endfunction

  // Checker runs
  // The window bit of a string says that the byte before it lies in a run
  // of a candidate trigger that has met its count, so the latest open before
  // that byte shares its run. The string follows the window when the latest
  // open of a trigger, read up to the byte before the string, shares that
  // run and lies within max - min of the byte. Opens stay as lane bits for
  // two beats, because a string's own bytes can hold a later open that its
  // check must not see.
  typedef struct packed {
    logic        valid;
    logic [13:0] word;
    logic [3:0]  starts;   // opens after a break
    logic [3:0]  opens;    // opens of triggers
  } beat_record_t;

  typedef struct packed {
    logic        live;
    logic [15:0] open;
  } run_t;

  function automatic logic [1:0] last_lane(input logic [3:0] lanes);
    logic [1:0] lane;
    lane = '0;
    for (int i = 0; i < 4; i++) begin
      if (lanes[i]) begin
        lane = 2'(i);
      end
    end
    return lane;
  endfunction

  // A run start comes before the open of its own lane.
  function automatic run_t fold(input run_t run, input beat_record_t beat, input logic [3:0] cut);
    logic [3:0] opens;
    logic [3:0] starts;
    run_t       next;
    opens  = beat.opens & cut;
    starts = beat.starts & cut;
    next   = run;
    if ((opens != '0) && ((starts == '0) || (last_lane(opens) >= last_lane(starts)))) begin
      next.live = 1'b1;
      next.open = {beat.word, last_lane(opens)};
    end else if (starts != '0) begin
      next.live = 1'b0;
    end
    return next;
  endfunction

  // Lanes of a beat at or before a byte
  function automatic logic [3:0] cut_at(input beat_record_t beat, input logic [15:0] position);
    logic [15:0] distance;
    distance = position - {beat.word, 2'd3};
    if (!beat.valid) begin
      return '0;
    end else if (!distance[15]) begin
      return 4'hF;
    end else if (position[15:2] == beat.word) begin
      return 4'((5'd2 << position[1:0]) - 5'd1);
    end else begin
      return '0;
    end
  endfunction

  // ====================================================================
  // Pipeline clock
  // ====================================================================

  visit_t                            visit;
  check_t                            check;
  result_t                           result;
  result_t                           lookup;
  action_write_t [ACTION_DELAY-1:0]  action_delay;
  mark_write_t                       mark_pending;

  logic pipe_enable;
  logic pipe_clk;
  logic table_pause;
  logic node_write;
  logic action_write;

  assign node_write   = table_valid & (table_select == SELECT_NODE);
  assign action_write = table_valid & (table_select == SELECT_ACTION) & !table_index[8];
  assign table_pause  = table_valid & ((table_select == SELECT_NODE) | (table_select == SELECT_ACTION));

  // Gate enable: anything in flight or arriving
  always_comb begin
    pipe_enable = !rst_n | event_valid | table_pause;
    pipe_enable = pipe_enable | visit.valid | check.valid;
    pipe_enable = pipe_enable | result.match | result.done;
    pipe_enable = pipe_enable | lookup.match | lookup.done;
    pipe_enable = pipe_enable | mark_pending.valid;
    for (int i = 0; i < ACTION_DELAY; i++) begin
      pipe_enable = pipe_enable | action_delay[i].valid;
    end
  end

  rxe_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // ====================================================================
  // Edge 6: event taken, node record read
  // ====================================================================

  logic [63:0] node_data [2];
  logic [63:0] record;
  logic [8:0]  record_next;
  logic [8:0]  record_sibling;
  logic        record_first;
  logic        record_final;
  logic [8:0]  record_distance_min;
  logic [8:0]  record_distance_max;
  logic [9:0]  record_history;
  logic [7:0]  record_low;
  logic [7:0]  record_high;

  assign record              = node_data[visit.node[8]];
  assign record_next         = record[8:0];
  assign record_sibling      = record[17:9];
  assign record_first        = record[18];
  assign record_final        = record[19];
  assign record_distance_min = record[28:20];
  assign record_distance_max = record[37:29];
  assign record_history      = record[47:38];
  assign record_low          = record[55:48];
  assign record_high         = record[63:56];

  // Sibling visits and reads put off by a table write hold the queue.
  logic fetched;
  logic sibling;
  logic refetch;
  logic take;

  assign fetched = visit.valid & visit.fetched;
  assign sibling = fetched & (visit.kind == KIND_STRING) & (record_sibling != '0);
  assign refetch = visit.valid & !visit.fetched;

  assign event_ready = !table_pause & !sibling & !refetch;
  assign take        = event_ready & event_valid;

  // Node record memories, node n in memory n[8] at word n[7:0]
  logic       read_request;
  logic [8:0] read_node;

  // No record is read on the edge of a table write, so the slot behind it is
  // still empty when the delayed action write reaches edge 9.
  assign read_request = !table_pause & (sibling | refetch | take);
  assign read_node    = sibling ? record_sibling : (refetch ? visit.node : event_node);

  for (genvar m = 0; m < 2; m++) begin : g_node
    rxe_sram_256x64 u_node (
      .clk        (clk),
      .enable     ((node_write & (table_index[8] == 1'(m))) | (read_request & (read_node[8] == 1'(m)))),
      .write      (node_write),
      .address    (node_write ? table_index[7:0] : read_node[7:0]),
      .write_data (table_data),
      .read_data  (node_data[m])
    );
  end

  // Visit register
  visit_t visit_next;

  always_comb begin
    visit_next       = visit;
    visit_next.valid = 1'b0;
    if (sibling) begin
      visit_next         = visit;
      visit_next.node    = record_sibling;
      visit_next.fetched = !table_pause;
      visit_next.clear   = 1'b0;
      visit_next.far     = 1'b0;
      visit_next.head    = 1'b0;
    end else if (refetch) begin
      visit_next         = visit;
      visit_next.fetched = !table_pause;
    end else if (take) begin
      visit_next.valid         = 1'b1;
      visit_next.fetched       = 1'b1;
      visit_next.head          = 1'b1;
      visit_next.kind          = event_kind;
      visit_next.node          = event_node;
      visit_next.offset        = event_offset;
      visit_next.far           = event_far;
      visit_next.length        = event_length;
      visit_next.window        = event_window;
      visit_next.lanes         = event_lanes;
      visit_next.prior_byte    = event_offset - 16'd4 - {14'd0, event_length};
      for (int c = 0; c < CHECKERS; c++) begin
        visit_next.candidate[c]      = (event_kind == KIND_STRING) & (event_node == checker_trigger[9*c +: 9]);
        visit_next.checker_select[c] = (event_checker == 4'(c));
      end
      visit_next.stream        = event_stream;
      visit_next.checker_index = event_checker;
      visit_next.flow          = event_flow;
      visit_next.packet        = event_packet;
      visit_next.clear         = event_first;
    end
  end

  always_ff @(posedge pipe_clk) begin
    visit <= visit_next;
    if (!rst_n) begin
      visit.valid <= 1'b0;
    end
  end

  // ====================================================================
  // Edge 7: record registered, last-hit and history reads
  // ====================================================================

  logic [9:0]  history_position;
  logic        needs_order;
  logic        open_ended;
  logic [15:0] window_low;
  logic [15:0] window_high;
  logic [15:0] forward_distance;
  logic        beyond;
  logic        beyond_now;
  logic [1:0]  epoch;
  logic [1:0]  epoch_step;
  check_t      check_next;

  assign history_position = visit.stream - record_history;
  assign needs_order      = fetched & !record_first;

  assign history_read    = fetched & (record_history != '0);
  assign history_address = history_position[9:3];

  // Distance check as a range of anchors, so that the check needs no
  // subtraction after the last-hit read: dmin <= e - anchor <= dmax holds
  // for anchor in e - dmax .. e - dmin, and dmin <= e - anchor alone for
  // anchor in e + 1 .. e - dmin, both taken around the 16-bit circle. That
  // is exact for an anchor of this epoch or the one before.
  assign open_ended  = (record_distance_max == DISTANCE_ANY);
  assign window_low  = open_ended ? visit.offset + 16'd1 : visit.offset - {7'd0, record_distance_max};
  assign window_high = visit.offset - {7'd0, record_distance_min};

  // Distance to a last-hit record written by the slot now at the check
  assign forward_distance = visit.offset - check.offset;

  // True offsets
  // Offsets arrive modulo 65,536. An event is 1,024 bytes or more into its
  // packet when its offset is, when its group is marked far, or when an
  // earlier event of the packet was. Epochs of 16,384 bytes are counted
  // from event to event; a far mark spans at least two.
  assign beyond_now = (!visit.clear & beyond) | visit.far | (visit.offset[15:10] != '0);
  assign epoch_step = visit.offset[15:14] - epoch;

  always_ff @(posedge pipe_clk) begin
    if (fetched) begin
      beyond <= beyond_now;
      epoch  <= visit.offset[15:14];
    end
  end

  // Marks of the candidate triggers of a checker event's opens, read a
  // stage ahead of the check. The mark of a candidate trigger at t stands
  // at t + min, the place of its open, so that a beat reads one group.
  // Marks are written a cycle after the check, so that the late pass
  // drives a few flip-flops only. The lookup takes a mark still waiting to
  // be written from that register, and one judged on the same edge from
  // the check stage a cycle later.
  //
  // With min 253 to 255 a candidate of the open's own beat, judged before
  // the beat's checker event, writes the slot of a mark 256 bytes back
  // that the event still needs. The write saves the group's old marks
  // first, and the beat's lookup reads them from there. Slot compares of
  // the forward paths take 9 bits for the same reason.
  logic [CHECKERS-1:0][255:0] marks;
  displaced_t [CHECKERS-1:0]  displaced;
  logic [CHECKERS-1:0][8:0]   write_slot;
  logic [CHECKERS-1:0]        write_mark;
  logic [CHECKERS-1:0]        write_displaces;
  logic [CHECKERS-1:0][3:0]   group_marks;
  logic [3:0]                 lane_marks;
  logic [3:0]                 lane_forward;
  logic [8:0]                 pending_slot;
  logic [8:0]                 forward_slot;
  logic                       pending_write;
  logic                       pending_value;
  logic                       activate;

  always_comb begin
    for (int c = 0; c < CHECKERS; c++) begin
      if (displaced[c].valid & (displaced[c].word == visit.offset[15:2]) &
          (displaced[c].packet == visit.packet)) begin
        group_marks[c] = displaced[c].marks;
      end else begin
        group_marks[c] = marks[c][4*visit.offset[7:2] +: 4];
      end
    end
  end

  assign pending_value = |(mark_pending.value & visit.checker_select);
  assign pending_write = mark_pending.valid & (|(mark_pending.candidate & visit.checker_select)) &
                         (mark_pending.head | pending_value);
  assign pending_slot  = mark_pending.offset[8:0] - {1'b1, checker_back[8*visit.checker_index[2:0] +: 8]};
  assign forward_slot  = check.offset[8:0] - {1'b1, checker_back[8*visit.checker_index[2:0] +: 8]};

  always_comb begin
    lane_marks = '0;
    for (int c = 0; c < CHECKERS; c++) begin
      lane_marks = lane_marks | (group_marks[c] & {4{visit.checker_select[c]}});
    end
    for (int i = 0; i < 4; i++) begin
      if (pending_write & (pending_slot == {visit.offset[8:2], 2'(i)})) begin
        lane_marks[i] = pending_value;
      end
      lane_forward[i] = check.valid & (|(check.candidate & visit.checker_select)) &
                        (forward_slot == {visit.offset[8:2], 2'(i)});
    end
  end

  // Window byte before a string, read a stage ahead of the check. The
  // beat record that the check stage adds on the same edge is taken from
  // that stage, and a packet start there leaves no earlier state.
  run_t [CHECKERS-1:0]              runs;
  beat_record_t [CHECKERS-1:0][1:0] recent;
  run_t [CHECKERS-1:0]              runs_next;
  beat_record_t [CHECKERS-1:0][1:0] recent_next;
  logic [CHECKERS-1:0]              window_byte;
  logic                             visit_stale;
  logic                             check_restart;
  beat_record_t                     check_beat;
  logic [3:0]                       trigger_lanes;

  assign visit_stale   = visit.clear | visit.far | epoch_step[1];
  assign check_restart = check.valid & (check.clear | check.age_all);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (check.first_node) begin
        trigger_lanes[i] = check.lanes[i];
      end else if (check.lane_forward[i] & (check.forward_head | check.forward_value)) begin
        trigger_lanes[i] = check.lanes[i] & check.forward_value;
      end else begin
        trigger_lanes[i] = check.lanes[i] & check.lane_marks[i];
      end
    end
  end

  always_comb begin
    check_beat.valid  = check.valid & (check.kind == KIND_OPEN);
    check_beat.word   = check.offset[15:2];
    check_beat.starts = check.lanes[7:4];
    check_beat.opens  = trigger_lanes;
  end

  always_comb begin
    for (int c = 0; c < CHECKERS; c++) begin
      run_t         run;
      beat_record_t added;
      logic [15:0]  distance;
      run         = runs[c];
      run.live    = run.live & !check_restart;
      added       = check_beat;
      added.valid = check_beat.valid & (check.checker_index == 4'(c));
      for (int r = 0; r < 2; r++) begin
        beat_record_t kept;
        kept       = recent[c][r];
        kept.valid = kept.valid & !check_restart;
        run = fold(run, kept, cut_at(kept, visit.prior_byte));
      end
      run = fold(run, added, cut_at(added, visit.prior_byte));
      distance       = visit.prior_byte - run.open;
      window_byte[c] = visit.window[c] & run.live & !visit_stale &
                       (distance[15:8] == '0) & (distance[7:0] <= checker_span[8*c +: 8]);
    end
  end

  always_comb begin
    check_next.valid               = fetched;
    check_next.kind                = visit.kind;
    check_next.node_memory         = visit.node[8];
    check_next.node_half           = visit.node[0];
    check_next.node_select         = predecode(visit.node);
    check_next.next                = record_next;
    check_next.next_select         = predecode(record_next);
    check_next.first_node          = record_first;
    check_next.final_node          = record_final;
    check_next.window_low          = window_low;
    check_next.window_high         = window_high;
    check_next.window_wrap         = (window_low > window_high);
    check_next.window_empty        = !open_ended & (record_distance_max < record_distance_min);
    check_next.open_ended          = open_ended;
    check_next.age_all             = visit.far | epoch_step[1];
    check_next.age_one             = (epoch_step == 2'd1);
    check_next.epoch_parity        = visit.offset[14];
    check_next.head                = visit.head;
    check_next.candidate           = visit.candidate;
    for (int c = 0; c < CHECKERS; c++) begin
      check_next.next_checker[c]   = (record_next == checker_node[9*c +: 9]);
    end
    check_next.lanes               = visit.lanes;
    check_next.window              = visit.window;
    check_next.lane_marks          = lane_marks;
    check_next.lane_forward        = lane_forward;
    check_next.forward_head        = check.head;
    check_next.forward_value       = activate & (|(check.next_checker & visit.checker_select));
    check_next.window_byte         = window_byte;
    check_next.low                 = record_low;
    check_next.high                = record_high;
    check_next.history_check       = (record_history != '0);
    check_next.history_reach       = (record_history <= HISTORY_REACH) &
                                     (beyond_now | ({6'd0, record_history} <= visit.offset));
    check_next.byte_select         = history_position[2:0];
    check_next.offset              = visit.offset;
    check_next.checker_index       = visit.checker_index;
    check_next.flow                = visit.flow;
    check_next.clear               = fetched & visit.clear;
    check_next.forward_match       = check.valid & (check.next == visit.node);
    check_next.forward_distance_ok = (forward_distance >= {7'd0, record_distance_min}) &
                                     (open_ended | (forward_distance <= {7'd0, record_distance_max}));
    check_next.forward_open        = (check.kind == KIND_OPEN);
    check_next.forward_checker     = check.checker_index;
    check_next.done                = fetched & !sibling;
    check_next.packet              = visit.packet;
  end

  always_ff @(posedge pipe_clk) begin
    check <= check_next;
    if (!rst_n) begin
      check.valid <= 1'b0;
    end
  end

  // Last-hit records, node n in memory n[8] at word n[7:1], half n[0]. A
  // half holds the anchor in 15:0, and in 20:16 the flag and number of the
  // checker whose event activated the node.
  logic [63:0] last_hit_data [2];
  logic        last_hit_write;
  logic [31:0] last_hit_record;

  for (genvar m = 0; m < 2; m++) begin : g_last_hit
    rxe_regfile_128x64 u_last_hit (
      .clk           (clk),
      .write         (last_hit_write & (check.next[8] == 1'(m))),
      .write_address (check.next[7:1]),
      .write_data    ({last_hit_record, last_hit_record}),
      .write_mask    (check.next[0] ? {32'hFFFF_FFFF, 32'd0} : {32'd0, 32'hFFFF_FFFF}),
      .read          (needs_order & (visit.node[8] == 1'(m))),
      .read_address  (visit.node[7:1]),
      .read_data     (last_hit_data[m])
    );
  end

  // ====================================================================
  // Edge 8: checks, node states, last-hit write
  // ====================================================================

  // Node states
  // Each node is inactive, active with a far anchor, or active with an
  // anchor young in the epoch of parity state_low. Crossing into an epoch
  // ages the young anchors of the other parity's epoch before it.
  logic [511:0]        state_young;
  logic [511:0]        state_low;
  logic [511:0]        aged_young;
  logic [511:0]        aged_low;
  logic [511:0]        node_onehot;
  logic [511:0]        next_onehot;
  logic                active_bit;
  logic                young_bit;

  assign node_onehot = decode(check.node_select);
  assign next_onehot = decode(check.next_select);

  always_comb begin
    for (int n = 0; n < 512; n++) begin
      logic ages;
      ages          = state_young[n] & (check.age_all | (check.age_one & (state_low[n] == check.epoch_parity)));
      aged_young[n] = state_young[n] & !ages;
      aged_low[n]   = state_low[n] | ages;
    end
  end

  assign active_bit = !check.clear & (|((aged_young | aged_low) & node_onehot));
  assign young_bit  = |(aged_young & node_onehot);

  // Opens of triggers in a checker event
  logic         event_trigger;
  logic [1:0]   first_lane;
  logic [15:0]  event_end;

  always_comb begin
    first_lane = '0;
    for (int i = 3; i >= 0; i--) begin
      if (trigger_lanes[i]) begin
        first_lane = 2'(i);
      end
    end
  end

  assign event_trigger = |trigger_lanes;
  assign event_end     = (check.kind == KIND_OPEN) ? {check.offset[15:2], first_lane} : check.offset;

  // Last-hit record of the node, or the one written on the edge of its read
  logic [63:0] last_hit_word;
  logic [31:0] last_hit_half;
  logic [15:0] anchor;
  logic        above_low;
  logic        below_high;
  logic        forward_anchor;
  logic        forward_activate;
  logic        by_checker;
  logic [3:0]  owner;
  logic        distance_ok;
  logic        window_ok;

  assign last_hit_word = check.node_memory ? last_hit_data[1] : last_hit_data[0];
  assign last_hit_half = check.node_half ? last_hit_word[63:32] : last_hit_word[31:0];
  assign anchor        = last_hit_half[15:0];
  assign above_low     = (anchor >= check.window_low);
  assign below_high    = (anchor <= check.window_high);

  assign forward_anchor = forward_activate & check.forward_match;
  assign by_checker     = forward_anchor ? check.forward_open : last_hit_half[16];
  assign owner          = forward_anchor ? check.forward_checker : last_hit_half[20:17];

  always_comb begin
    if (forward_anchor) begin
      distance_ok = check.age_all ? check.open_ended : check.forward_distance_ok;
    end else if (young_bit) begin
      distance_ok = !check.window_empty &
                    (check.window_wrap ? (above_low | below_high) : (above_low & below_high));
    end else begin
      distance_ok = check.open_ended;
    end
    window_ok = 1'b0;
    for (int c = 0; c < CHECKERS; c++) begin
      window_ok = window_ok | (check.window_byte[c] & (owner == 4'(c)));
    end
  end

  // History byte
  logic [7:0] history_byte;
  logic       history_ok;

  assign history_byte = history_data[8*check.byte_select +: 8];
  assign history_ok   = !check.history_check |
                        (check.history_reach & (history_byte >= check.low) & (history_byte <= check.high));

  // Decision
  // A string at a node that a checker event activated follows that
  // checker's window, and the other events keep to the distance.
  logic follows;
  logic order_ok;
  logic pass;
  logic match;

  assign follows  = (check.kind == KIND_STRING) & by_checker;
  assign order_ok = check.first_node | (active_bit & (follows ? window_ok : distance_ok));
  assign pass     = check.valid & order_ok & history_ok & ((check.kind != KIND_OPEN) | event_trigger);
  assign match    = pass & check.final_node;
  assign activate = pass & !check.final_node;

  // Last-hit write on activation
  assign last_hit_write  = activate;
  assign last_hit_record = {11'd0, check.checker_index, check.kind == KIND_OPEN, event_end};

  always_ff @(posedge pipe_clk) begin
    for (int n = 0; n < 512; n++) begin
      if (check.valid & check.clear) begin
        state_young[n] <= activate & next_onehot[n];
        state_low[n]   <= activate & next_onehot[n] & check.epoch_parity;
      end else if (activate & next_onehot[n]) begin
        state_young[n] <= 1'b1;
        state_low[n]   <= check.epoch_parity;
      end else if (check.valid) begin
        state_young[n] <= aged_young[n];
        state_low[n]   <= aged_low[n];
      end
    end
  end

  // Trigger marks, written a cycle after each visit of a candidate trigger
  always_ff @(posedge pipe_clk) begin
    mark_pending.valid     <= check.valid & (|check.candidate);
    mark_pending.head      <= check.head;
    mark_pending.candidate <= check.candidate;
    mark_pending.offset    <= check.offset;
    mark_pending.packet    <= check.packet;
    for (int c = 0; c < CHECKERS; c++) begin
      mark_pending.value[c] <= activate & check.next_checker[c];
    end
    if (!rst_n) begin
      mark_pending.valid <= 1'b0;
    end
  end

  always_comb begin
    for (int c = 0; c < CHECKERS; c++) begin
      write_slot[c]      = mark_pending.offset[8:0] - {1'b1, checker_back[8*c +: 8]};
      write_mark[c]      = mark_pending.valid & mark_pending.candidate[c] &
                           (mark_pending.head | mark_pending.value[c]);
      write_displaces[c] = write_mark[c] & (write_slot[c][8:2] == (mark_pending.offset[8:2] ^ 7'h40));
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int c = 0; c < CHECKERS; c++) begin
      if (write_mark[c]) begin
        marks[c][write_slot[c][7:0]] <= mark_pending.value[c];
      end
    end
  end

  // Displaced marks, kept until an event of a later beat
  always_ff @(posedge pipe_clk) begin
    for (int c = 0; c < CHECKERS; c++) begin
      if (write_displaces[c] & !(displaced[c].valid & (displaced[c].word == mark_pending.offset[15:2]) &
                                 (displaced[c].packet == mark_pending.packet))) begin
        displaced[c].valid  <= 1'b1;
        displaced[c].word   <= mark_pending.offset[15:2];
        displaced[c].packet <= mark_pending.packet;
        displaced[c].marks  <= marks[c][4*write_slot[c][7:2] +: 4];
      end else if (check.valid & ((check.offset[15:2] != displaced[c].word) |
                                  (check.packet != displaced[c].packet))) begin
        displaced[c].valid <= 1'b0;
      end
      if (!rst_n) begin
        displaced[c].valid <= 1'b0;
      end
    end
  end

  // Run state
  // Beats three or more before the event fold into the run state, since no
  // later string reads them by lane. A run that no later string can reach
  // is dropped at the next event, so that every offset compare spans less
  // than 65,536 bytes.
  logic [13:0] check_word_1;
  logic [13:0] check_word_2;

  assign check_word_1 = check.offset[15:2] - 14'd1;
  assign check_word_2 = check.offset[15:2] - 14'd2;

  always_comb begin
    for (int c = 0; c < CHECKERS; c++) begin
      run_t               run;
      beat_record_t [1:0] kept;
      beat_record_t       beat;
      logic [15:0]        distance;

      run  = runs[c];
      kept = recent[c];
      distance = check.offset - run.open;
      if (distance > 16'd260) begin
        run.live = 1'b0;
      end
      for (int r = 0; r < 2; r++) begin
        if (kept[r].valid & (kept[r].word != check.offset[15:2]) & (kept[r].word != check_word_1)
                          & (kept[r].word != check_word_2)) begin
          run           = fold(run, kept[r], 4'hF);
          kept[r].valid = 1'b0;
        end
      end
      if (!kept[0].valid) begin
        kept[0]       = kept[1];
        kept[1].valid = 1'b0;
      end
      if (check.clear | check.age_all) begin
        run.live      = 1'b0;
        kept[0].valid = 1'b0;
        kept[1].valid = 1'b0;
      end

      beat.valid  = 1'b1;
      beat.word   = check.offset[15:2];
      beat.starts = check.lanes[7:4];
      beat.opens  = trigger_lanes;
      if ((check.kind == KIND_OPEN) & (check.checker_index == 4'(c))) begin
        if (kept[1].valid) begin
          run     = fold(run, kept[0], 4'hF);
          kept[0] = kept[1];
          kept[1] = beat;
        end else if (kept[0].valid) begin
          kept[1] = beat;
        end else begin
          kept[0] = beat;
        end
      end

      if (check.valid) begin
        runs_next[c]   = run;
        recent_next[c] = kept;
      end else begin
        runs_next[c]   = runs[c];
        recent_next[c] = recent[c];
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    runs   <= runs_next;
    recent <= recent_next;
    if (!rst_n) begin
      for (int c = 0; c < CHECKERS; c++) begin
        runs[c].live       <= 1'b0;
        recent[c][0].valid <= 1'b0;
        recent[c][1].valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      forward_activate <= 1'b0;
    end else begin
      forward_activate <= activate;
    end
  end

  always_ff @(posedge pipe_clk) begin
    result.match        <= match;
    result.done         <= check.valid & check.done;
    result.action_index <= check.next[7:0];
    result.offset       <= event_end;
    result.flow         <= check.flow;
    result.packet       <= check.packet;
    if (!rst_n) begin
      result.match <= 1'b0;
      result.done  <= 1'b0;
    end
  end

  // ====================================================================
  // Edge 9: action read
  // ====================================================================

  // A table write leaves an empty slot that reaches this edge three cycles
  // later, so the action write is delayed to meet it. Events taken before
  // the write read the old action, events taken after it the new one.
  logic [63:0] action_data;

  always_ff @(posedge pipe_clk) begin
    action_delay[0].valid <= action_write;
    action_delay[0].index <= table_index[7:0];
    action_delay[0].data  <= table_data[48:0];
    for (int i = 1; i < ACTION_DELAY; i++) begin
      action_delay[i] <= action_delay[i - 1];
    end
    if (!rst_n) begin
      for (int i = 0; i < ACTION_DELAY; i++) begin
        action_delay[i].valid <= 1'b0;
      end
    end
  end

  rxe_sram_256x64 u_action (
    .clk        (clk),
    .enable     (result.match | action_delay[ACTION_DELAY-1].valid),
    .write      (action_delay[ACTION_DELAY-1].valid),
    .address    (action_delay[ACTION_DELAY-1].valid ? action_delay[ACTION_DELAY-1].index : result.action_index),
    .write_data ({15'd0, action_delay[ACTION_DELAY-1].data}),
    .read_data  (action_data)
  );

  always_ff @(posedge pipe_clk) begin
    lookup <= result;
    if (!rst_n) begin
      lookup.match <= 1'b0;
      lookup.done  <= 1'b0;
    end
  end

  // ====================================================================
  // Edge 10: action registered, hits, alerts, verdict priority
  // ====================================================================

  logic [31:0] action_verdict;
  logic [7:0]  action_priority;
  logic [6:0]  action_counter;
  logic        action_count;
  logic        action_alert;

  assign action_verdict  = action_data[31:0];
  assign action_priority = action_data[39:32];
  assign action_counter  = action_data[46:40];
  assign action_count    = action_data[47];
  assign action_alert    = action_data[48];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid   <= 1'b0;
      alert_valid <= 1'b0;
    end else begin
      hit_valid   <= lookup.match & action_count;
      alert_valid <= lookup.match & action_alert;
    end
  end

  always_ff @(posedge clk) begin
    hit_counter  <= action_counter;
    alert_rule   <= lookup.action_index;
    alert_flow   <= lookup.flow;
    alert_offset <= lookup.offset;
  end

  // Events done, counted once at the last visit of each event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_count <= '0;
    end else if (lookup.done) begin
      done_count <= done_count + 11'd1;
    end
  end

  // Best match of the packet whose events pass this edge. The packet ring
  // takes it once the packet is complete, and the search restarts on the
  // same edge.
  logic [7:0] best_priority;
  logic       base_valid;
  logic       better;

  assign base_valid = best_valid & !best_clear;
  assign better     = lookup.match & (!base_valid | (action_priority > best_priority));

  // On the ungated clock, because the ring can take the match while the
  // pipeline is idle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= base_valid | lookup.match;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (better) begin
      best_priority <= action_priority;
      best_action   <= action_verdict;
      best_packet   <= lookup.packet;
    end
  end

  // Reserved action bits are never stored.
  logic unused_action;

  assign unused_action = ^action_data[63:49];

endmodule
