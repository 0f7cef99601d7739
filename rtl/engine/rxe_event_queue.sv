// ======================================================================
// rxe_event_queue.sv
// Beat-group event queue in end-offset order
// ======================================================================

module rxe_event_queue #(
  parameter int CHECKERS = 8,
  parameter int DEPTH    = 48,
  parameter int RESERVE  = 8,
  parameter int INDEX    = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  group_valid,
  input  logic                  group_start,
  input  logic                  group_end,
  input  logic [15:0]           group_flow,
  input  logic [15:0]           group_offset,
  input  logic [7:0]            group_beat,
  input  logic [INDEX-1:0]      group_packet,
  input  logic [3:0]            string_valid,
  input  logic [4*9-1:0]        string_node,
  input  logic [7:0]            string_length,
  input  logic [4*CHECKERS-1:0] string_window,
  input  logic [CHECKERS-1:0]   checker_valid,
  input  logic [8*CHECKERS-1:0] checker_lanes,
  input  logic [9*CHECKERS-1:0] checker_node,
  output logic                  queue_full,

  output logic                  event_valid,
  output logic [1:0]            event_kind,
  output logic [8:0]            event_node,
  output logic [15:0]           event_offset,
  output logic                  event_far,
  output logic [1:0]            event_length,
  output logic [CHECKERS-1:0]   event_window,
  output logic [7:0]            event_lanes,
  output logic [9:0]            event_stream,
  output logic [3:0]            event_checker,
  output logic [15:0]           event_flow,
  output logic                  event_first,
  output logic [INDEX-1:0]      event_packet,
  input  logic                  event_ready
);

  // ====================================================================
  // Sizes and records
  // ====================================================================

  // The head register holds one group, so the array holds the rest.
  localparam int STORE        = DEPTH - 1;
  localparam int POINTER      = $clog2(STORE);
  localparam int COUNT        = $clog2(DEPTH + 1);
  localparam int FULL_LEVEL   = DEPTH - RESERVE;
  localparam int AGE_LIMIT    = 48;
  localparam int LANE_BITS    = $clog2(CHECKERS);
  localparam int FAR_BEATS    = 8193;
  localparam int GAP          = $clog2(FAR_BEATS + 1);

  localparam logic [1:0] KIND_STRING = 2'd0;
  localparam logic [1:0] KIND_OPEN   = 2'd1;

  // Stored group. The lane 0 offset of a beat is a multiple of 4, so only
  // its word number is kept.
  typedef struct packed {
    logic                         first;        // first group of its packet
    logic                         far;          // FAR_BEATS or more after the group before
    logic [INDEX-1:0]             packet;
    logic [15:0]                  flow;
    logic [13:0]                  word;         // group_offset[15:2]
    logic [7:0]                   beat;
    logic [3:0]                   string_text;
    logic [3:0][8:0]              string_node;
    logic [3:0][1:0]              string_length;  // length - 4
    logic [3:0][CHECKERS-1:0]     string_window;
    logic [CHECKERS-1:0][7:0]     checker_lanes;  // run starts, opens
  } group_t;

  // Events still to release, in release order: the strings by lane, then
  // the checker events.
  typedef struct packed {
    logic [3:0]                   text;
    logic [CHECKERS-1:0]          checker_event;
  } pending_t;

  // Output register
  typedef struct packed {
    logic             valid;
    logic [1:0]       kind;
    logic [8:0]       node;
    logic [15:0]      offset;
    logic             far;
    logic [1:0]       length;
    logic [CHECKERS-1:0] window;
    logic [7:0]       lanes;
    logic [9:0]       stream;
    logic [3:0]       checker_index;
    logic [15:0]      flow;
    logic             first;
    logic [INDEX-1:0] packet;
  } output_t;

  // Head group with its pending events
  typedef struct packed {
    logic                     valid;
    logic                     first;
    logic                     far;
    logic [INDEX-1:0]         packet;
    logic [15:0]              flow;
    logic [13:0]              word;
    logic [7:0]               beat;
    logic [3:0]               string_text;
    logic [3:0][8:0]          string_node;
    logic [3:0][1:0]          string_length;
    logic [3:0][CHECKERS-1:0] string_window;
    logic [CHECKERS-1:0][7:0] checker_lanes;
    pending_t                 pending;
  } head_t;

  // Pending events of a group. A checker event has at least one open.
  function automatic pending_t expand(input logic [3:0]               string_text,
                                      input logic [CHECKERS-1:0][7:0] checker_lanes);
    pending_t pending;
    pending.text = string_text;
    for (int c = 0; c < CHECKERS; c++) begin
      pending.checker_event[c] = |checker_lanes[c][3:0];
    end
    return pending;
  endfunction

  // Head load
  function automatic head_t load_head(input group_t group);
    head_t head;
    head.valid       = 1'b1;
    head.first       = group.first;
    head.far         = group.far;
    head.packet      = group.packet;
    head.flow        = group.flow;
    head.word        = group.word;
    head.beat        = group.beat;
    head.string_text = group.string_text;
    head.string_node = group.string_node;
    head.string_length = group.string_length;
    head.string_window = group.string_window;
    head.checker_lanes = group.checker_lanes;
    head.pending     = expand(group.string_text, group.checker_lanes);
    return head;
  endfunction

  // ====================================================================
  // State
  // ====================================================================

  group_t             store [STORE];
  logic [POINTER-1:0] read_pointer;
  logic [POINTER-1:0] write_pointer;
  logic [COUNT-1:0]   store_count;
  logic               packet_grouped;

  head_t              head;
  output_t            out;

  logic [7:0]         latest_beat;

  // ====================================================================
  // Incoming group
  // ====================================================================

  group_t   incoming;
  pending_t incoming_pending;
  logic     incoming_events;
  logic     incoming_group;

  // Beats of the packet since its last group, or since its first beat
  logic [GAP-1:0] gap;

  always_comb begin
    incoming        = '0;
    incoming.first  = group_start | !packet_grouped;
    incoming.far    = !group_start & (gap >= GAP'(FAR_BEATS));
    incoming.packet = group_packet;
    incoming.flow   = group_flow;
    incoming.word   = group_offset[15:2];
    incoming.beat   = group_beat;
    for (int k = 0; k < 4; k++) begin
      incoming.string_text[k]   = string_valid[k];
      incoming.string_node[k]   = string_node[9*k +: 9];
      incoming.string_length[k] = string_length[2*k +: 2];
      for (int c = 0; c < CHECKERS; c++) begin
        incoming.string_window[k][c] = string_window[4*c + k];
      end
    end
    for (int c = 0; c < CHECKERS; c++) begin
      incoming.checker_lanes[c] = checker_valid[c] ? checker_lanes[8*c +: 8] : 8'd0;
    end
  end

  assign incoming_pending = expand(incoming.string_text, incoming.checker_lanes);
  assign incoming_events  = (|string_valid) | (|checker_valid);
  assign incoming_group   = group_valid & incoming_events;

  // The count saturates, so a long gap marks the group for the epoch count
  // of the correlation unit.
  always_ff @(posedge clk) begin
    if (group_valid) begin
      if (incoming_events | group_start) begin
        gap <= GAP'(1);
      end else if (gap < GAP'(FAR_BEATS)) begin
        gap <= gap + GAP'(1);
      end
    end
  end

  // Set once a beat of the packet has taken a group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_grouped <= 1'b0;
    end else if (group_valid) begin
      packet_grouped <= !group_end & (incoming_events | (!group_start & packet_grouped));
    end
  end

  // ====================================================================
  // Event pick
  // ====================================================================

  // The source is the head group, or the incoming group when the queue is
  // empty, so a lone event reaches the output register on the edge that
  // would have written it.
  pending_t                 source_pending;
  logic                     source_first;
  logic                     source_far;
  logic [INDEX-1:0]         source_packet;
  logic [15:0]              source_flow;
  logic [13:0]              source_word;
  logic [7:0]               source_beat;
  logic [3:0][8:0]          source_string_node;
  logic [3:0][1:0]          source_string_length;
  logic [3:0][CHECKERS-1:0] source_string_window;
  logic [CHECKERS-1:0][7:0] source_checker_lanes;

  always_comb begin
    if (head.valid) begin
      source_pending       = head.pending;
      source_first         = head.first;
      source_far           = head.far;
      source_packet        = head.packet;
      source_flow          = head.flow;
      source_word          = head.word;
      source_beat          = head.beat;
      source_string_node   = head.string_node;
      source_string_length = head.string_length;
      source_string_window = head.string_window;
      source_checker_lanes = head.checker_lanes;
    end else begin
      source_pending       = incoming_pending;
      source_first         = incoming.first;
      source_far           = incoming.far;
      source_packet        = incoming.packet;
      source_flow          = incoming.flow;
      source_word          = incoming.word;
      source_beat          = incoming.beat;
      source_string_node   = incoming.string_node;
      source_string_length = incoming.string_length;
      source_string_window = incoming.string_window;
      source_checker_lanes = incoming.checker_lanes;
    end
  end

  // Selected event
  logic                 pick_valid;
  logic                 pick_text;
  logic [1:0]           pick_lane;
  logic [LANE_BITS-1:0] pick_checker;
  pending_t             pick_rest;
  logic                 pick_last;
  output_t              pick_slot;

  always_comb begin
    pick_text = |source_pending.text;
    pick_lane = 2'd3;
    for (int k = 3; k >= 0; k--) begin
      if (source_pending.text[k]) begin
        pick_lane = 2'(k);
      end
    end
    pick_checker = '0;
    for (int c = CHECKERS - 1; c >= 0; c--) begin
      if (source_pending.checker_event[c]) begin
        pick_checker = LANE_BITS'(c);
      end
    end
    pick_valid = pick_text | (|source_pending.checker_event);

    // Remaining events
    pick_rest = source_pending;
    if (pick_text) begin
      pick_rest.text[pick_lane] = 1'b0;
    end else begin
      pick_rest.checker_event[pick_checker] = 1'b0;
    end
    pick_last = (pick_rest == '0);
  end

  // Event fields
  // A checker event stands at the beat's last byte.
  always_comb begin
    pick_slot        = '0;
    pick_slot.valid  = pick_valid;
    pick_slot.flow   = source_flow;
    pick_slot.first  = source_first;
    pick_slot.far    = source_far;
    pick_slot.packet = source_packet;
    pick_slot.offset = {source_word, pick_lane};
    pick_slot.stream = {source_beat, pick_lane};
    if (pick_text) begin
      pick_slot.kind   = KIND_STRING;
      pick_slot.node   = source_string_node[pick_lane];
      pick_slot.length = source_string_length[pick_lane];
      pick_slot.window = source_string_window[pick_lane];
    end else begin
      pick_slot.kind          = KIND_OPEN;
      pick_slot.node          = checker_node[9*pick_checker +: 9];
      pick_slot.checker_index = 4'(pick_checker);
      pick_slot.lanes         = source_checker_lanes[pick_checker];
    end
  end

  // ====================================================================
  // Array read port
  // ====================================================================

  // AND-OR read, so that a pointer value past the last entry reads 0
  group_t store_head;

  always_comb begin
    store_head = '0;
    for (int i = 0; i < STORE; i++) begin
      store_head = store_head | (store[i] & {$bits(group_t){read_pointer == POINTER'(i)}});
    end
  end

  // ====================================================================
  // Next state
  // ====================================================================

  // Moves come first, and the incoming beat then joins the state that they
  // leave, so a beat can land behind a group whose last event leaves on the
  // same edge.
  logic             output_free;
  logic             head_leaves;
  output_t          out_next;
  head_t            head_next;
  logic             pop;
  logic [COUNT-1:0] store_left;
  logic             push;

  assign output_free = !out.valid | event_ready;

  always_comb begin
    out_next    = out;
    head_next   = head;
    head_leaves = 1'b0;
    pop         = 1'b0;
    push        = 1'b0;

    // Output register and head
    if (output_free) begin
      out_next.valid = 1'b0;
      if (head.valid) begin
        out_next = pick_slot;
        if (pick_last) begin
          head_leaves = 1'b1;
        end else begin
          head_next.pending = pick_rest;
          head_next.first   = 1'b0;
          head_next.far     = 1'b0;
        end
      end
    end

    // Head reload
    if (head_leaves) begin
      if (store_count != '0) begin
        head_next = load_head(store_head);
        pop       = 1'b1;
      end else begin
        head_next = '0;
      end
    end

    store_left = store_count - COUNT'(pop);

    // Incoming group
    if (incoming_group) begin
      if (output_free && !head.valid) begin
        out_next = pick_slot;
        if (!pick_last) begin
          head_next         = load_head(incoming);
          head_next.pending = pick_rest;
          head_next.first   = 1'b0;
          head_next.far     = 1'b0;
        end
      end else if (!head_next.valid) begin
        head_next = load_head(incoming);
      end else begin
        push = 1'b1;
      end
    end
  end

  // ====================================================================
  // Registers
  // ====================================================================

  always_ff @(posedge clk) begin
    head <= head_next;
    out  <= out_next;
    if (!rst_n) begin
      head.valid <= 1'b0;
      out.valid  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      store_count   <= '0;
    end else begin
      if (pop) begin
        read_pointer <= (read_pointer == POINTER'(STORE - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push) begin
        write_pointer <= (write_pointer == POINTER'(STORE - 1)) ? '0 : write_pointer + 1'b1;
      end
      store_count <= store_left + COUNT'(push);
    end
  end

  // Array entries
  // Each entry has its own clock gate, opened by a write of the entry, so
  // the 8,930 array bits need no hold multiplexers.
  for (genvar i = 0; i < STORE; i++) begin : g_entry
    logic   entry_write;
    logic   entry_clk;
    group_t entry;

    assign entry_write = push & (write_pointer == POINTER'(i));

    rxe_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n | entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= incoming;
    end

    assign store[i] = entry;
  end

  // ====================================================================
  // Ready
  // ====================================================================

  // Fill level
  // On the edge that takes the level past FULL_LEVEL, five accepted beats
  // can still be on their way: four in the ingress and detection stages,
  // and one that payload_ready admits before it follows queue_full. The
  // level therefore stays at or below 46 of the 48 groups.
  logic [COUNT-1:0] used_next;

  assign used_next = store_left + COUNT'(push) + COUNT'(head_next.valid);

  // History age
  // The 768-byte history reach holds only while at most 55 beats are
  // accepted between the history write of a beat (edge 2) and the history
  // read of its last visit, which happens on the edge that moves the visit
  // out of the first correlation stage. A beat without events takes no
  // group, so the fill level alone cannot bound that count, and the age of
  // the oldest beat still to be read is bounded instead.
  //
  // The tracker follows the first correlation stage. It takes the beat of
  // each event taken and keeps it while event_ready is low, which covers
  // sibling visits and table writes. Events leave in order, so the oldest
  // beat still to be read is the tracked one, else that of the output event
  // or of the head group.
  //
  // The age is taken from the state after edge t. queue_full follows at
  // t+1 and payload_ready at t+2, so that state decides the beats accepted
  // up to edge t+3. latest_beat at t came from the beat accepted at t-4, so
  // at most 7 beats are accepted after it. An age below AGE_LIMIT (48) thus
  // admits at most 47 + 7 = 54 beats after the oldest beat before its read.
  // Under the burst bound a backlog of at most 32 events keeps the age
  // below 40, so the check refuses no beat there.
  logic       tracked_valid;
  logic [7:0] tracked_beat;
  logic       age_known;
  logic [7:0] oldest_beat;
  logic [7:0] age;
  logic       too_old;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracked_valid <= 1'b0;
    end else if (event_ready) begin
      tracked_valid <= event_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (event_ready) begin
      tracked_beat <= event_stream[9:2];
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      latest_beat <= group_beat;
    end
  end

  always_comb begin
    age_known   = 1'b1;
    oldest_beat = tracked_beat;
    if (tracked_valid) begin
      oldest_beat = tracked_beat;
    end else if (out.valid) begin
      oldest_beat = out.stream[9:2];
    end else if (head.valid) begin
      oldest_beat = head.beat;
    end else begin
      age_known = 1'b0;
    end
  end

  assign age     = latest_beat - oldest_beat;
  assign too_old = age_known & (age >= 8'(AGE_LIMIT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_full <= 1'b0;
    end else begin
      queue_full <= (used_next > COUNT'(FULL_LEVEL)) | too_old;
    end
  end

  // ====================================================================
  // Outputs
  // ====================================================================

  assign event_valid   = out.valid;
  assign event_kind    = out.kind;
  assign event_node    = out.node;
  assign event_offset  = out.offset;
  assign event_far     = out.far;
  assign event_length  = out.length;
  assign event_window  = out.window;
  assign event_lanes   = out.lanes;
  assign event_stream  = out.stream;
  assign event_checker = out.checker_index;
  assign event_flow    = out.flow;
  assign event_first   = out.first;
  assign event_packet  = out.packet;

  // A lane 0 offset is always a multiple of 4.
  logic unused_offset;

  assign unused_offset = |group_offset[1:0];

endmodule
