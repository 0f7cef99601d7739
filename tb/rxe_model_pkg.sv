// ======================================================================
// rxe_model_pkg.sv
// Reference model of the match cluster
// ======================================================================

`timescale 1ns/1ps

package rxe_model_pkg;

  // ====================================================================
  // Sizes and table selects
  // ====================================================================

  localparam int LANES         = 4;
  localparam int CHECKERS      = 8;
  localparam int BUCKETS       = 256;
  localparam int CLASS_WORDS   = 256;
  localparam int NODES         = 512;
  localparam int ACTIONS       = 256;
  localparam int COUNTERS      = 128;
  localparam int LOG_ENTRIES   = 256;
  localparam int HISTORY_REACH = 768;
  localparam int DISTANCE_ANY  = 511;
  localparam int BURST_ALLOWANCE = 32;

  localparam int SELECT_SIGNATURE = 0;
  localparam int SELECT_CLASS     = 1;
  localparam int SELECT_NODE      = 2;
  localparam int SELECT_ACTION    = 3;
  localparam int SELECT_CHECKER   = 4;

  // ====================================================================
  // Records
  // ====================================================================

  typedef enum int {
    EVENT_STRING  = 0,
    EVENT_CHECKER = 1
  } event_kind_e;

  // A checker event stands at the last byte of its beat and carries the
  // lanes of the beat's opens.
  typedef struct {
    event_kind_e         kind;
    int                  node;
    int                  offset;
    int                  length;
    bit [3:0]            opens;
    int                  checker_index;
    int                  beat;
  } event_t;

  typedef struct {
    event_kind_e kind;
    int          node;
    int          offset;
    int          beat;
    bit          sibling;
    bit          passed;
  } visit_t;

  typedef struct {
    int action;
    int offset;
    int node;
  } match_t;

  // ====================================================================
  // Hash and word layouts
  // ====================================================================

  function automatic bit [7:0] rotl8(bit [7:0] value, int amount);
    bit [15:0] doubled;
    doubled = {value, value} << amount;
    return doubled[15:8];
  endfunction

  function automatic bit [7:0] bucket_of(bit [7:0] b0, bit [7:0] b1,
                                         bit [7:0] b2, bit [7:0] b3);
    return b0 ^ rotl8(b1, 1) ^ rotl8(b2, 2) ^ rotl8(b3, 3);
  endfunction

  function automatic int string_bucket(string text);
    int n = text.len();
    return int'(bucket_of(text[n-1], text[n-2], text[n-3], text[n-4]));
  endfunction

  function automatic bit [63:0] string_word(string text, int first_node);
    bit [63:0] word = '0;
    int n = text.len();
    for (int i = 0; i < n; i++)
      word[8*i +: 8] = text[n-1-i];
    word[50:48] = n[2:0];
    word[51]    = 1'b1;
    word[60:52] = first_node[8:0];
    return word;
  endfunction

  function automatic bit [63:0] node_word(int next, int sibling, bit is_first,
                                          bit is_final, int dmin, int dmax,
                                          int history, int low, int high);
    bit [63:0] word = '0;
    word[8:0]   = next[8:0];
    word[17:9]  = sibling[8:0];
    word[18]    = is_first;
    word[19]    = is_final;
    word[28:20] = dmin[8:0];
    word[37:29] = dmax[8:0];
    word[47:38] = history[9:0];
    word[55:48] = low[7:0];
    word[63:56] = high[7:0];
    return word;
  endfunction

  function automatic bit [63:0] checker_word(int trigger, int checker_node,
                                             int class_index, int minimum,
                                             int maximum, bit enable);
    bit [63:0] word = '0;
    word[8:0]   = trigger[8:0];
    word[17:9]  = checker_node[8:0];
    word[23:18] = class_index[5:0];
    word[31:24] = minimum[7:0];
    word[39:32] = maximum[7:0];
    word[63]    = enable;
    return word;
  endfunction

  function automatic bit [63:0] action_word(bit [31:0] verdict, int precedence,
                                            int counter, bit count, bit alert);
    bit [63:0] word = '0;
    word[31:0]  = verdict;
    word[39:32] = precedence[7:0];
    word[46:40] = counter[6:0];
    word[47]    = count;
    word[48]    = alert;
    return word;
  endfunction

  // ====================================================================
  // Rule tables
  // ====================================================================

  class rxe_tables;
    bit [63:0] signature [BUCKETS];
    bit [63:0] class_map [CLASS_WORDS];
    bit [63:0] node      [NODES];
    bit [63:0] action    [ACTIONS];
    bit [63:0] setting   [CHECKERS];

    static function int size_of(int select);
      case (select)
        SELECT_SIGNATURE: return BUCKETS;
        SELECT_CLASS:     return CLASS_WORDS;
        SELECT_NODE:      return NODES;
        SELECT_ACTION:    return ACTIONS;
        SELECT_CHECKER:   return CHECKERS;
        default:          return 0;
      endcase
    endfunction

    function void write(int select, int index, bit [63:0] data);
      if (index >= size_of(select)) return;
      case (select)
        SELECT_SIGNATURE: signature[index] = data;
        SELECT_CLASS:     class_map[index] = data;
        SELECT_NODE:      node[index]      = data;
        SELECT_ACTION:    action[index]    = data;
        SELECT_CHECKER:   setting[index]   = data;
        default: ;
      endcase
    endfunction

    function void fill(int select, int index, bit [63:0] data);
      for (int i = index; i < size_of(select); i++)
        write(select, i, data);
    endfunction

    function rxe_tables copy();
      rxe_tables other = new();
      other.signature = signature;
      other.class_map = class_map;
      other.node      = node;
      other.action    = action;
      other.setting   = setting;
      return other;
    endfunction

    function bit [63:0] read(int select, int index);
      case (select)
        SELECT_SIGNATURE: return signature[index];
        SELECT_CLASS:     return class_map[index];
        SELECT_NODE:      return node[index];
        SELECT_ACTION:    return action[index];
        SELECT_CHECKER:   return setting[index];
        default:          return '0;
      endcase
    endfunction
  endclass

  // ====================================================================
  // Packet and its expected outcome
  // ====================================================================

  class rxe_packet;
    byte unsigned data [];
    bit [15:0]    flow;
    int           lane;
    int           serial;
    bit           timed;
    int           pad = -1;
    byte unsigned after_end [$];
    longint       end_cycle = -1;

    event_t       events [$];
    visit_t       visits [$];
    int           beat_visits [];
    match_t       found_matches [$];
    match_t       alerts [$];
    int           counter_hits [$];
    bit [31:0]    verdict;

    function int beats();
      return (data.size() + 3) / 4;
    endfunction

    function int visit_total();
      return visits.size();
    endfunction

    function string printable();
      string s = "";
      int n = (data.size() < 48) ? data.size() : 48;
      for (int i = 0; i < n; i++)
        if (data[i] >= 8'h20 && data[i] < 8'h7f) s = {s, string'(data[i])};
        else s = {s, "."};
      return s;
    endfunction
  endclass

  // ====================================================================
  // Engine model
  // ====================================================================

  class rxe_engine_model;
    rxe_tables tables;

    // Per-packet correlation state, valid when the epoch matches. opener
    // holds the checker whose event last activated the node, or -1.
    int active_epoch [NODES];
    int anchor       [NODES];
    int opener       [NODES];
    int epoch;

    // Detection tables of the beats before switch_beat, when set. Checkers
    // in switch_idle drop their triggers at that beat, as after a setting write.
    rxe_tables earlier = null;
    int        switch_beat = 0;
    bit [CHECKERS-1:0] switch_idle = '0;

    // Byte state of the packet under evaluation, at index k * size + x for
    // checker k: class membership, the last byte at or before x that breaks
    // the runs, the candidate triggers, and the candidates that the
    // correlation judged to be triggers.
    int size;
    bit member    [];
    int broken    [];
    bit candidate [];
    bit triggered [];
    int floor [CHECKERS];

    function new(rxe_tables tables);
      this.tables = tables;
      epoch = 0;
      foreach (active_epoch[i]) active_epoch[i] = -1;
      foreach (opener[i]) opener[i] = -1;
    endfunction

    function rxe_tables detection_tables(int beat);
      return (earlier != null && beat < switch_beat) ? earlier : tables;
    endfunction

    function bit in_class(byte unsigned value, int class_index, int beat);
      return detection_tables(beat).class_map[value][class_index];
    endfunction

    function bit [63:0] setting_at(int k, int x);
      return detection_tables(x / 4).setting[k];
    endfunction

    // ------------------------------------------------------------------
    // String detector and repetition checkers
    // ------------------------------------------------------------------

    function event_t checker_event(int k, int beat, bit [3:0] opens);
      bit [63:0] setting = setting_at(k, 4 * beat);
      event_t    e;
      e.kind          = EVENT_CHECKER;
      e.node          = int'(setting[17:9]);
      e.offset        = 4 * beat + 3;
      e.length        = 0;
      e.opens         = opens;
      e.checker_index = k;
      e.beat          = beat;
      return e;
    endfunction

    // Events come out in end offset order: the string events of a beat,
    // then its checker events in checker order.
    function void detect(rxe_packet packet);
      int       n = packet.data.size();
      bit [3:0] opens [CHECKERS];
      event_t   found [$];

      size      = n;
      member    = new[CHECKERS * n];
      broken    = new[CHECKERS * n];
      candidate = new[CHECKERS * n];
      foreach (floor[k]) begin
        floor[k] = 0;
        opens[k] = '0;
      end

      for (int x = 0; x < n; x++) begin
        int        beat = x / 4;
        bit        hit = 1'b0;
        int        hit_node = 0;
        rxe_tables view = detection_tables(beat);

        if (earlier != null && x == 4 * switch_beat)
          foreach (floor[k]) if (switch_idle[k]) floor[k] = x;

        // string hit ending at x
        if (x >= 3) begin
          bit [7:0]  bucket;
          bit [63:0] entry;
          int        length;
          bucket = bucket_of(packet.data[x], packet.data[x-1],
                             packet.data[x-2], packet.data[x-3]);
          entry  = view.signature[bucket];
          length = int'(entry[50:48]);
          if (entry[51] && length >= 4 && length <= 6 && x - length + 1 >= 0) begin
            bit same = 1'b1;
            for (int i = 0; i < length; i++)
              if (entry[8*i +: 8] != packet.data[x-i]) same = 1'b0;
            if (same) begin
              event_t e;
              hit             = 1'b1;
              hit_node        = int'(entry[60:52]);
              e.kind          = EVENT_STRING;
              e.node          = hit_node;
              e.offset        = x;
              e.length        = length;
              e.opens         = '0;
              e.checker_index = -1;
              e.beat          = beat;
              found.push_back(e);
            end
          end
        end

        // candidate triggers, runs and opens of each checker
        for (int k = 0; k < CHECKERS; k++) begin
          bit [63:0] setting = view.setting[k];
          int        minimum = int'(setting[31:24]);
          int        start   = x - minimum;
          int        i       = k * n + x;

          broken[i] = (x > 0) ? broken[i - 1] : -1;
          member[i] = in_class(packet.data[x], int'(setting[23:18]), beat);
          if (!member[i] || x == floor[k]) broken[i] = x;
          if (!setting[63]) continue;

          if (hit && hit_node == int'(setting[8:0])) candidate[i] = 1'b1;
          if (member[i] && start >= 0 && start >= floor[k] && candidate[k * n + start] &&
              broken[i] <= start)
            opens[k][x % 4] = 1'b1;
        end

        // one event a checker for each beat with opens
        if (x % 4 == 3 || x == n - 1)
          for (int k = 0; k < CHECKERS; k++) begin
            if (opens[k] != 0) found.push_back(checker_event(k, beat, opens[k]));
            opens[k] = '0;
          end
      end
      packet.events = found;
    endfunction

    // ------------------------------------------------------------------
    // Correlation
    // ------------------------------------------------------------------

    // Byte p is a window byte of checker k when a judged trigger lies min
    // to max bytes back with its run unbroken up to p.
    function bit window_byte(int k, int p);
      bit [63:0] setting;
      int        minimum, maximum, lowest;
      if (p < 0 || p < floor[k]) return 1'b0;
      setting = setting_at(k, p);
      minimum = int'(setting[31:24]);
      maximum = int'(setting[39:32]);
      if (!setting[63] || !member[k * size + p]) return 1'b0;
      lowest = p - maximum;
      if (lowest < broken[k * size + p]) lowest = broken[k * size + p];
      if (lowest < floor[k]) lowest = floor[k];
      for (int t = p - minimum; t >= lowest; t--)
        if (triggered[k * size + t]) return 1'b1;
      return 1'b0;
    endfunction

    // first open of the beat whose candidate trigger was judged a trigger
    function int trigger_open(event_t e);
      int k = e.checker_index;
      for (int lane = 0; lane < 4; lane++) begin
        int        x = 4 * e.beat + lane;
        bit [63:0] setting = setting_at(k, x);
        int        t = x - int'(setting[31:24]);
        if (e.opens[lane] && t >= 0 && triggered[k * size + t]) return x;
      end
      return -1;
    endfunction

    function bit judge(rxe_packet packet, event_t e, int node_index, int offset);
      bit [63:0] record  = tables.node[node_index];
      bit        first   = record[18];
      int        dmin    = int'(record[28:20]);
      int        dmax    = int'(record[37:29]);
      int        history = int'(record[47:38]);
      int        low     = int'(record[55:48]);
      int        high    = int'(record[63:56]);

      if (offset < 0) return 1'b0;
      if (!first) begin
        if (active_epoch[node_index] != epoch) return 1'b0;
        if (e.kind == EVENT_STRING && opener[node_index] >= 0) begin
          if (!window_byte(opener[node_index], e.offset - e.length)) return 1'b0;
        end else begin
          // A string of the checker event's own beat can anchor its node
          // after the event's offset. Offsets run on a circle, so such an
          // anchor lies far back and meets an unbounded distance alone.
          int distance = offset - anchor[node_index];
          if (distance < 0) begin
            if (dmax != DISTANCE_ANY) return 1'b0;
          end else begin
            if (distance < dmin) return 1'b0;
            if (dmax != DISTANCE_ANY && distance > dmax) return 1'b0;
          end
        end
      end
      if (history != 0) begin
        int position = offset - history;
        if (position < 0 || history > HISTORY_REACH) return 1'b0;
        if (packet.data[position] < low || packet.data[position] > high) return 1'b0;
      end
      return 1'b1;
    endfunction

    // A checker event that passes takes the end offset of its first open
    // of a trigger. One without such an open fails but is still a visit.
    function bit visit(rxe_packet packet, event_t e, int node_index, bit sibling);
      bit [63:0] record = tables.node[node_index];
      int        offset = e.offset;
      visit_t    v;

      if (e.kind == EVENT_CHECKER) offset = trigger_open(e);
      v.kind    = e.kind;
      v.node    = node_index;
      v.offset  = (offset >= 0) ? offset : e.offset;
      v.beat    = e.beat;
      v.sibling = sibling;
      v.passed  = judge(packet, e, node_index, offset);

      if (v.passed) begin
        if (record[19]) begin
          match_t m;
          m.action = int'(record[7:0]);
          m.offset = offset;
          m.node   = node_index;
          packet.found_matches.push_back(m);
        end else begin
          int target = int'(record[8:0]);
          active_epoch[target] = epoch;
          anchor[target]       = offset;
          opener[target]       = (e.kind == EVENT_CHECKER) ? e.checker_index : -1;
        end
      end
      packet.visits.push_back(v);
      return v.passed;
    endfunction

    // A candidate trigger is a trigger when its checker node is first or
    // a visit of its event passed at a node that leads to it.
    function void judge_candidates(event_t e, int passed_nodes [$]);
      for (int k = 0; k < CHECKERS; k++) begin
        bit [63:0] setting = setting_at(k, e.offset);
        int        onode = int'(setting[17:9]);
        if (!candidate[k * size + e.offset]) continue;
        if (tables.node[onode][18]) triggered[k * size + e.offset] = 1'b1;
        foreach (passed_nodes[i]) begin
          bit [63:0] record = tables.node[passed_nodes[i]];
          if (!record[19] && int'(record[8:0]) == onode) triggered[k * size + e.offset] = 1'b1;
        end
      end
    endfunction

    function void correlate(rxe_packet packet);
      epoch++;
      triggered = new[CHECKERS * size];
      packet.visits.delete();
      packet.found_matches.delete();
      foreach (packet.events[i]) begin
        event_t e = packet.events[i];
        int     passed_nodes [$];
        if (visit(packet, e, e.node, 1'b0)) passed_nodes.push_back(e.node);
        if (e.kind == EVENT_STRING) begin
          int next_sibling = int'(tables.node[e.node][17:9]);
          int guard = 0;
          while (next_sibling != 0 && guard < NODES) begin
            if (visit(packet, e, next_sibling, 1'b1)) passed_nodes.push_back(next_sibling);
            next_sibling = int'(tables.node[next_sibling][17:9]);
            guard++;
          end
          judge_candidates(e, passed_nodes);
        end
      end
    endfunction

    // ------------------------------------------------------------------
    // Actions and verdict
    // ------------------------------------------------------------------

    function void resolve(rxe_packet packet);
      int best_precedence = -1;
      packet.verdict = '0;
      packet.alerts.delete();
      packet.counter_hits.delete();
      foreach (packet.found_matches[i]) begin
        bit [63:0] word = tables.action[packet.found_matches[i].action];
        if (word[47]) packet.counter_hits.push_back(int'(word[46:40]));
        if (word[48]) packet.alerts.push_back(packet.found_matches[i]);
        if (int'(word[39:32]) > best_precedence) begin
          best_precedence  = int'(word[39:32]);
          packet.verdict = word[31:0];
        end
      end
    endfunction

    function void evaluate(rxe_packet packet);
      int beats = packet.beats();
      detect(packet);
      correlate(packet);
      resolve(packet);
      packet.beat_visits = new[beats];
      foreach (packet.beat_visits[i]) packet.beat_visits[i] = 0;
      foreach (packet.visits[i]) packet.beat_visits[packet.visits[i].beat]++;
    endfunction
  endclass

  // ====================================================================
  // Rule loader
  // ====================================================================

  typedef struct {
    int        select;
    int        index;
    bit [63:0] word;
    bit        fill;
  } table_op_t;

  // Rule writes update the model at once and wait in ops for the register port.
  class rxe_rule_loader;
    rxe_tables tables;
    table_op_t ops [$];
    string     problems [$];

    function new(rxe_tables tables);
      this.tables = tables;
    endfunction

    function void write(int select, int index, bit [63:0] word);
      table_op_t op;
      tables.write(select, index, word);
      op.select = select;
      op.index  = index;
      op.word   = word;
      op.fill   = 1'b0;
      ops.push_back(op);
    endfunction

    function void fill(int select, int index, bit [63:0] word);
      table_op_t op;
      tables.fill(select, index, word);
      op.select = select;
      op.index  = index;
      op.word   = word;
      op.fill   = 1'b1;
      ops.push_back(op);
    endfunction

    function void add_string(string text, int first_node);
      int        bucket = string_bucket(text);
      bit [63:0] entry  = tables.signature[bucket];
      bit [63:0] word   = string_word(text, first_node);
      if (text.len() < 4 || text.len() > 6)
        problems.push_back($sformatf("rule set: string \"%s\" is not 4 to 6 bytes", text));
      if (entry[51] && entry != word)
        problems.push_back($sformatf("rule set: string \"%s\" shares bucket %0d with another string",
                                     text, bucket));
      write(SELECT_SIGNATURE, bucket, word);
    endfunction

    function void add_node(int index, int next, int sibling, bit is_first, bit is_final,
                           int dmin, int dmax, int history = 0, int low = 0, int high = 0);
      write(SELECT_NODE, index,
            node_word(next, sibling, is_first, is_final, dmin, dmax, history, low, high));
    endfunction
  endclass

  // ====================================================================
  // Cluster expectations
  // ====================================================================

  typedef struct {
    int        action;
    bit [15:0] flow;
    int        offset;
  } alert_t;

  class rxe_cluster_model;
    rxe_tables       tables;
    rxe_engine_model engine;

    rxe_packet       pending  [LANES][$];
    longint unsigned started  [LANES][COUNTERS];
    longint unsigned retired  [LANES][COUNTERS];
    alert_t          alerts   [LANES][$];
    int              matched  [LANES];
    int              alerts_total;
    int              serial;

    function new();
      tables = new();
      engine = new(tables);
      serial = 0;
      core_reset();
    endfunction

    function rxe_packet make_packet(int lane, bit [15:0] flow, byte unsigned data []);
      rxe_packet packet = new();
      packet.data   = data;
      packet.flow   = flow;
      packet.lane   = lane;
      packet.serial = serial++;
      engine.evaluate(packet);
      return packet;
    endfunction

    // The same bytes with the detection tables of before a write in the
    // beats ahead of switch_beat
    function rxe_packet variant_of(rxe_packet packet, rxe_tables old_tables, int switch_beat,
                                   bit [CHECKERS-1:0] idle);
      rxe_packet other = new();
      other.data   = packet.data;
      other.flow   = packet.flow;
      other.lane   = packet.lane;
      other.serial = packet.serial;
      engine.earlier     = old_tables;
      engine.switch_beat = switch_beat;
      engine.switch_idle = idle;
      engine.evaluate(other);
      engine.earlier = null;
      return other;
    endfunction

    // first beat of the packet taken by the engine
    function void accept(rxe_packet packet);
      int lane = packet.lane;
      pending[lane].push_back(packet);
      foreach (packet.counter_hits[i]) started[lane][packet.counter_hits[i]]++;
      foreach (packet.alerts[i]) begin
        alert_t a;
        a.action = packet.alerts[i].action;
        a.flow   = packet.flow;
        a.offset = packet.alerts[i].offset;
        alerts[lane].push_back(a);
        alerts_total++;
      end
    endfunction

    // An accepted packet takes another outcome, for a table write that fell
    // inside it. Alerts are not revised, so the variants must raise none.
    function void revise(rxe_packet packet, rxe_packet variant, bit accepted);
      if (accepted)
        foreach (packet.counter_hits[i]) started[packet.lane][packet.counter_hits[i]]--;
      packet.events        = variant.events;
      packet.visits        = variant.visits;
      packet.beat_visits   = variant.beat_visits;
      packet.found_matches = variant.found_matches;
      packet.alerts        = variant.alerts;
      packet.counter_hits  = variant.counter_hits;
      packet.verdict       = variant.verdict;
      if (accepted)
        foreach (packet.counter_hits[i]) started[packet.lane][packet.counter_hits[i]]++;
    endfunction

    // verdict seen on the east pins, returns a complaint or ""
    function string retire(int lane, bit [15:0] flow, bit [31:0] action,
                           output rxe_packet packet);
      packet = null;
      if (pending[lane].size() == 0)
        return $sformatf("lane %0d verdict flow %h action %h with no packet outstanding",
                         lane, flow, action);
      packet = pending[lane].pop_front();
      foreach (packet.counter_hits[i]) retired[lane][packet.counter_hits[i]]++;
      if (flow !== packet.flow || action !== packet.verdict)
        return $sformatf("lane %0d packet %0d (%0d bytes, \"%s\") verdict flow %h action %h, expected flow %h action %h",
                         lane, packet.serial, packet.data.size(), packet.printable(),
                         flow, action, packet.flow, packet.verdict);
      return "";
    endfunction

    function int outstanding();
      int total = 0;
      foreach (pending[lane]) total += pending[lane].size();
      return total;
    endfunction

    // everything that the core reset clears
    function void core_reset();
      foreach (pending[lane]) begin
        pending[lane].delete();
        alerts[lane].delete();
        matched[lane] = 0;
        for (int i = 0; i < COUNTERS; i++) begin
          started[lane][i] = 0;
          retired[lane][i] = 0;
        end
      end
      alerts_total = 0;
    endfunction

    // alerts raised so far count as logged or dropped
    function void settle_alerts();
      foreach (matched[lane]) matched[lane] = alerts[lane].size();
    endfunction

    function int unmatched_alerts();
      int total = 0;
      foreach (matched[lane]) total += alerts[lane].size() - matched[lane];
      return total;
    endfunction

    // ------------------------------------------------------------------
    // Register views
    // ------------------------------------------------------------------

    static function bit [15:0] count_lo_address(int engine_index, int counter);
      return 16'h1000 + 16'(engine_index * 16'h400) + 16'(counter * 8);
    endfunction

    static function bit [15:0] log_lo_address(int entry);
      return 16'h2000 + 16'(entry * 8);
    endfunction

    // One log entry read at sequence number seq; entries are taken in
    // sequence order, and each engine's entries must follow its own alerts
    // in order, with gaps only where alerts were dropped.
    function string check_log_entry(bit [15:0] seq, bit [63:0] entry, output int skipped);
      int engine_index = int'(entry[9:8]);
      alert_t want;
      skipped = 0;
      if (entry[15:10] != 0)
        return $sformatf("log entry %0d has bits 15:10 = %h", seq, entry[15:10]);
      if (entry[63:48] != seq)
        return $sformatf("log entry %0d carries sequence %0d", seq, entry[63:48]);
      while (matched[engine_index] < alerts[engine_index].size()) begin
        want = alerts[engine_index][matched[engine_index]];
        matched[engine_index]++;
        if (want.action == int'(entry[7:0]) && want.flow == entry[31:16] &&
            want.offset[15:0] == entry[47:32])
          return "";
        skipped++;
      end
      return $sformatf("log entry %0d (engine %0d action %0d flow %h offset %0d) matches no later alert of its engine",
                       seq, engine_index, entry[7:0], entry[31:16], entry[47:32]);
    endfunction
  endclass

  // ====================================================================
  // Stimulus
  // ====================================================================

  class rxe_stimulus;
    rxe_cluster_model model;
    bit [31:0]        state;
    string            flood_words [8];
    string            random_strings [$];
    int               random_string_node [$];
    string            random_alphabet = "abcdefgh0123 .-";
    int               worst_excess = 0;

    function new(rxe_cluster_model model, int unsigned seed);
      this.model = model;
      state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
      if (state == 0) state = 1;
      flood_words = '{"ping", "pong", "sync", "kick", "fast", "slow", "open", "shut"};
    endfunction

    function bit [31:0] random32();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int random_range(int low, int high);
      return low + int'(random32() % (high - low + 1));
    endfunction

    function void append_text(ref byte unsigned bytes [$], input string text);
      for (int i = 0; i < text.len(); i++) bytes.push_back(text[i]);
    endfunction

    function rxe_packet packet_of(int lane, byte unsigned bytes [$]);
      byte unsigned data [];
      data = new[bytes.size()];
      foreach (bytes[i]) data[i] = bytes[i];
      return model.make_packet(lane, 16'(random32()), data);
    endfunction

    function byte unsigned random_letter();
      return 8'h61 + 8'(random_range(0, 25));
    endfunction

    function byte unsigned random_digit();
      return 8'h30 + 8'(random_range(0, 9));
    endfunction

    function void append_letters(ref byte unsigned bytes [$], input int count);
      repeat (count) bytes.push_back(random_letter());
    endfunction

    function void append_digits(ref byte unsigned bytes [$], input int count);
      repeat (count) bytes.push_back(random_digit());
    endfunction

    // filler of words and separators, or of numbers and separators
    function void append_filler(ref byte unsigned bytes [$], input bit numeric,
                                input int count);
      string separators = numeric ? " .,:/" : " ,.;-";
      for (int i = 0; i < count; i++) begin
        if (random_range(0, 5) == 0) bytes.push_back(separators[random_range(0, 4)]);
        else if (numeric) bytes.push_back(random_digit());
        else bytes.push_back(random_letter());
      end
    endfunction

    // Checker tokens carry a second trigger now and then, inside or after
    // the run of the first.
    function void append_token(ref byte unsigned bytes [$], input bit numeric);
      if (numeric) begin
        case (random_range(0, 7))
          0, 4: begin
            append_text(bytes, "seq=");
            append_digits(bytes, random_range(1, 7));
            append_text(bytes, "&ack");
          end
          1: begin
            append_text(bytes, "num=");
            append_digits(bytes, random_range(1, 5));
          end
          5, 6: begin
            append_text(bytes, "num=");
            append_digits(bytes, random_range(0, 3));
            append_text(bytes, "num=");
            append_digits(bytes, random_range(1, 4));
          end
          2: begin
            append_text(bytes, "addr");
            append_digits(bytes, random_range(1, 4));
            append_text(bytes, ".1.2.3");
          end
          7: begin
            append_text(bytes, "addr");
            append_digits(bytes, random_range(0, 2));
            append_text(bytes, "addr");
            append_digits(bytes, random_range(1, 3));
            append_text(bytes, ".1.2");
          end
          default: begin
            append_text(bytes, " user=");
            append_digits(bytes, random_range(2, 5));
          end
        endcase
      end else begin
        case (random_range(0, 14))
          0: begin
            append_text(bytes, "host=");
            append_letters(bytes, random_range(1, 11));
            append_text(bytes, ".com");
          end
          1, 13: begin
            append_text(bytes, "host=");
            append_letters(bytes, random_range(0, 6));
            append_text(bytes, "host=");
            append_letters(bytes, random_range(1, 8));
            append_text(bytes, ".com");
          end
          2: begin
            append_text(bytes, "login");
            append_letters(bytes, random_range(2, 6));
            append_text(bytes, "token");
          end
          3, 14: begin
            append_text(bytes, "abcx");
            repeat (random_range(0, 3)) bytes.push_back("x");
            append_text(bytes, "xxop");
          end
          4, 11, 12: begin
            append_text(bytes, "ABCDE");
            append_letters(bytes, random_range(2, 4));
            append_text(bytes, random_range(0, 1) ? "FGHIJ" : "obar");
          end
          5: begin
            append_text(bytes, " user=");
            append_letters(bytes, random_range(2, 5));
          end
          6: begin
            append_text(bytes, "GET /");
            append_letters(bytes, random_range(0, 12));
            append_text(bytes, " HTTP/1.1");
          end
          7: append_text(bytes, "evil");
          8: append_text(bytes, "admin");
          9: append_text(bytes, "wget ");
          default: begin
            append_text(bytes, "login ");
            append_letters(bytes, random_range(0, 8));
            append_text(bytes, random_range(0, 1) ? "/etc/passwd" : "/etc/shadow");
          end
        endcase
      end
    endfunction

    // tokens between filler runs of up to twice density bytes, or filler alone
    function rxe_packet build_traffic_packet(int lane, int length, int kind,
                                             real density);
      byte unsigned bytes [$];
      bit numeric = (kind == 2);
      if (kind == 0) begin
        append_filler(bytes, random_range(0, 1), length);
      end else begin
        while (bytes.size() < length) begin
          int gap = random_range(0, int'(density * 2.0));
          append_filler(bytes, numeric, gap);
          append_token(bytes, numeric);
        end
      end
      while (bytes.size() > length) void'(bytes.pop_back());
      return packet_of(lane, bytes);
    endfunction

    // greatest excess of visits over beats in any window ending at the last beat
    function int burst_excess(rxe_packet packet, inout int excess, input bit commit);
      int running = excess;
      int peak = -1000;
      for (int b = 0; b < packet.beats(); b++) begin
        running = packet.beat_visits[b] - 1 + ((running > 0) ? running : 0);
        if (running > peak) peak = running;
      end
      if (commit) begin
        excess = running;
        if (peak > worst_excess) worst_excess = peak;
      end
      return peak;
    endfunction

    // Packets of 64 bytes up, near 0.97 visits a beat, or event-free. The
    // density is corrected until the visits land near the target, and a packet
    // that would take the lane more than 24 visits above its beats is refused.
    function rxe_packet traffic_packet(int lane, inout int excess, input int max_length,
                                       input int empty_percent, input bit text_only);
      rxe_packet best;
      int        kind;
      int        length;
      real       density = 6.0;
      int        best_miss = 1 << 30;

      if (random_range(0, 99) < empty_percent) begin
        for (int attempt = 0; attempt < 8; attempt++) begin
          rxe_packet packet = build_traffic_packet(lane, random_range(64, 200), 0, 0.0);
          if (packet.visit_total() == 0) begin
            void'(burst_excess(packet, excess, 1'b1));
            return packet;
          end
        end
      end

      kind   = (text_only || random_range(0, 99) < 65) ? 1 : 2;
      length = random_range(64, max_length);
      for (int attempt = 0; attempt < 10; attempt++) begin
        rxe_packet packet = build_traffic_packet(lane, length, kind, density);
        int        target = int'(0.97 * packet.beats());
        int        visits = packet.visit_total();
        int        excess_copy = excess;
        int        peak = burst_excess(packet, excess_copy, 1'b0);
        int        miss = (visits > target) ? visits - target : target - visits;
        if (peak <= 24 && miss < best_miss) begin
          best      = packet;
          best_miss = miss;
        end
        if (peak <= 24 && miss <= 2 + target / 50) break;
        if (visits > 0) density = density * real'(visits) / real'(target > 0 ? target : 1);
        else density = density / 2.0;
        if (peak > 24) density = density * 1.2;
        if (density < 0.5) density = 0.5;
      end
      if (best == null) best = build_traffic_packet(lane, length, 0, 0.0);
      void'(burst_excess(best, excess, 1'b1));
      return best;
    endfunction

    function rxe_packet one_beat_packet(int lane, bit alerts_only);
      byte unsigned bytes [$];
      int pick = random_range(0, 99);
      if (alerts_only) begin
        case (random_range(0, 2))
          0: append_text(bytes, flood_words[3]);
          1: append_text(bytes, flood_words[6]);
          default: append_text(bytes, flood_words[7]);
        endcase
      end else if (pick < 80) begin
        append_text(bytes, flood_words[random_range(0, 7)]);
      end else if (pick < 90) begin
        append_letters(bytes, 4);
      end else begin
        append_letters(bytes, random_range(1, 3));
      end
      return packet_of(lane, bytes);
    endfunction

    // history reach: markers 768 bytes before a hit, never 767 or 769
    function rxe_packet reach_packet(int lane, output int expected);
      byte unsigned bytes [$];
      int markers [6] = '{0, 10, 100, 331, 517, 731};
      repeat (1500) bytes.push_back("q");
      foreach (markers[i]) begin
        int p = markers[i];
        bytes[p] = "M";
        if (p + 764 < 1500) bytes[p + 764] = "z";
        if (p + 769 < 1500) bytes[p + 769] = "z";
      end
      expected = 6;
      return packet_of(lane, bytes);
    endfunction

    function int count_matches(rxe_packet packet, int action);
      int total = 0;
      foreach (packet.found_matches[i]) if (packet.found_matches[i].action == action) total++;
      return total;
    endfunction

    // bytes 0 to 19 carry the history, a k run follows
    function rxe_packet near_packet(int lane, output int expect20, output int expect23);
      byte unsigned bytes [$];
      repeat (20) bytes.push_back(8'h41 + 8'(random_range(0, 25)));
      repeat (20) bytes.push_back("k");
      expect20 = 0;
      expect23 = 0;
      for (int e = 23; e < 40; e++) begin
        if (bytes[e - 20] >= "A" && bytes[e - 20] <= "M") expect20++;
        if (bytes[e - 23] >= "A" && bytes[e - 23] <= "M") expect23++;
      end
      return packet_of(lane, bytes);
    endfunction

    // blocks of busy beats (fast with its sibling, two visits) and quiet beats
    function rxe_packet burst_packet(int lane, int busy, int quiet, int blocks);
      byte unsigned bytes [$];
      repeat (blocks) begin
        repeat (busy) append_text(bytes, "fast");
        repeat (quiet) append_text(bytes, "----");
      end
      return packet_of(lane, bytes);
    endfunction

    // four k hits and four sibling visits in every two beats
    function rxe_packet overload_packet(int lane, int blocks);
      byte unsigned bytes [$];
      repeat (blocks) append_text(bytes, "kkkkkkkB");
      return packet_of(lane, bytes);
    endfunction

    function bit [63:0] random64();
      return {random32(), random32()};
    endfunction

    // a bucket free of rule strings and apart from a bucket kept for a later
    // rule, filled with bytes that traffic never carries
    function int free_bucket_string(output string text, input int reserved = -1);
      for (int attempt = 0; attempt < 1000; attempt++) begin
        int bucket;
        text = "";
        repeat (random_range(4, 6)) text = {text, string'(8'(random_range(8'hf0, 8'hff)))};
        bucket = string_bucket(text);
        if (!model.tables.signature[bucket][51] && bucket != reserved) return bucket;
      end
      return -1;
    endfunction

    function byte unsigned random_symbol(int limit);
      return random_alphabet[random_range(0, limit - 1)];
    endfunction

    function rxe_packet random_packet(int lane);
      byte unsigned bytes [$];
      int length = (random_range(0, 3) == 0) ? random_range(1, 12) : random_range(12, 300);
      while (bytes.size() < length) begin
        if (random_range(0, 1) == 0)
          append_text(bytes, random_strings[random_range(0, random_strings.size() - 1)]);
        else
          repeat (random_range(1, 6)) bytes.push_back(random_symbol(15));
      end
      while (bytes.size() > length) void'(bytes.pop_back());
      return packet_of(lane, bytes);
    endfunction
  endclass

endpackage
