// ======================================================================
// rxe_reach_gap_tb.sv
// Checker opens on the bytes after an idle gap
// ======================================================================

`timescale 1ns/1ps

module rxe_reach_gap_tb;

  // ====================================================================
  // Pins
  // ====================================================================

  localparam int LANES = 4;

  logic        clk_core   = 1'b0;
  logic        clk_reg    = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n  = 1'b0;

  logic        in_valid [LANES] = '{default: 1'b0};
  logic        in_start [LANES] = '{default: 1'b0};
  logic        in_end   [LANES] = '{default: 1'b0};
  logic [2:0]  in_bytes [LANES] = '{default: 3'd0};
  logic [15:0] in_flow  [LANES] = '{default: 16'h0};
  logic [31:0] in_data  [LANES] = '{default: 32'h0};
  wire         in_ready [LANES];
  wire         out_valid  [LANES];
  wire  [15:0] out_flow   [LANES];
  wire  [31:0] out_action [LANES];

  logic        reg_req   = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [8:0]  scan_out;

  rxe_cluster dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_reg         (clk_reg),
    .rst_reg_n       (rst_reg_n),
    .ingress0_valid  (in_valid[0]),
    .ingress0_ready  (in_ready[0]),
    .ingress0_start  (in_start[0]),
    .ingress0_end    (in_end[0]),
    .ingress0_bytes  (in_bytes[0]),
    .ingress0_flow   (in_flow[0]),
    .ingress0_data   (in_data[0]),
    .ingress1_valid  (in_valid[1]),
    .ingress1_ready  (in_ready[1]),
    .ingress1_start  (in_start[1]),
    .ingress1_end    (in_end[1]),
    .ingress1_bytes  (in_bytes[1]),
    .ingress1_flow   (in_flow[1]),
    .ingress1_data   (in_data[1]),
    .ingress2_valid  (in_valid[2]),
    .ingress2_ready  (in_ready[2]),
    .ingress2_start  (in_start[2]),
    .ingress2_end    (in_end[2]),
    .ingress2_bytes  (in_bytes[2]),
    .ingress2_flow   (in_flow[2]),
    .ingress2_data   (in_data[2]),
    .ingress3_valid  (in_valid[3]),
    .ingress3_ready  (in_ready[3]),
    .ingress3_start  (in_start[3]),
    .ingress3_end    (in_end[3]),
    .ingress3_bytes  (in_bytes[3]),
    .ingress3_flow   (in_flow[3]),
    .ingress3_data   (in_data[3]),
    .verdict0_valid  (out_valid[0]),
    .verdict0_flow   (out_flow[0]),
    .verdict0_action (out_action[0]),
    .verdict1_valid  (out_valid[1]),
    .verdict1_flow   (out_flow[1]),
    .verdict1_action (out_action[1]),
    .verdict2_valid  (out_valid[2]),
    .verdict2_flow   (out_flow[2]),
    .verdict2_action (out_action[2]),
    .verdict3_valid  (out_valid[3]),
    .verdict3_flow   (out_flow[3]),
    .verdict3_action (out_action[3]),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (9'd0),
    .scan_out        (scan_out)
  );

  always #0.61 clk_core = ~clk_core;
  always #5.0  clk_reg  = ~clk_reg;

  // Mutant for the self-test
  // The patched checker has an enable that is low unless forced here. The
  // default instance is that of cluster mutant 94 of the sign-off draw.
`ifdef REACH_GAP_MUTANT
`ifndef REACH_GAP_MUTANT_CHECKER
`define REACH_GAP_MUTANT_CHECKER dut.u_engine2.g_checker[1].u_checker
`endif
  initial force `REACH_GAP_MUTANT_CHECKER.mutant_enable = 1'b1;
`endif

  // ====================================================================
  // Register port and table words
  // ====================================================================

  task automatic register_write(bit [15:0] address, bit [31:0] data);
    @(negedge clk_reg);
    reg_write = 1'b1;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    while (reg_ack !== 1'b1) @(negedge clk_reg);
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) @(negedge clk_reg);
  endtask

  task automatic table_write(int select, int index, bit [63:0] word, bit fill = 1'b0);
    register_write(16'h0010, {fill, 12'd0, 3'(select), 7'd0, 9'(index)});
    register_write(16'h0014, word[31:0]);
    register_write(16'h0018, word[63:32]);
  endtask

  // Last byte in bits 7:0
  function automatic bit [63:0] signature_word(string text, int node);
    bit [63:0] word = '0;
    for (int i = 0; i < text.len(); i++) word[8*i +: 8] = text[text.len() - 1 - i];
    word[50:48] = 3'(text.len());
    word[51]    = 1'b1;
    word[60:52] = 9'(node);
    return word;
  endfunction

  function automatic bit [7:0] rotate(bit [7:0] value, int places);
    return (value << places) | (value >> (8 - places));
  endfunction

  function automatic int signature_bucket(string text);
    int last = text.len() - 1;
    return int'(text[last] ^ rotate(text[last - 1], 1) ^ rotate(text[last - 2], 2)
                ^ rotate(text[last - 3], 3));
  endfunction

  function automatic bit [63:0] node_record(int next, bit first, bit final_node, int dmin, int dmax);
    bit [63:0] word = '0;
    word[8:0]   = 9'(next);
    word[18]    = first;
    word[19]    = final_node;
    word[28:20] = 9'(dmin);
    word[37:29] = 9'(dmax);
    return word;
  endfunction

  // ====================================================================
  // Rules
  // ====================================================================

  // Class indices
  localparam int CLASS_LOWER = 0;
  localparam int CLASS_DIGIT = 5;
  localparam int CLASS_UPPER = 17;
  localparam int CLASS_WORD  = 42;

  // Checker k holds rule k. An empty follow string makes the checker node
  // final, so the rule ends with the repetition. The triggers cover the
  // three places of the break that precedes a run: before the trigger
  // (user, data, item), at its last byte (GET, tag:, RUN:) and at the byte
  // before its last (port:8, Hdr-X).
  localparam int RULES = 8;

  string trigger_text [RULES] = '{"user", "port:8", "GET ", "tag:", "data", "RUN:", "Hdr-X", "item"};
  string follow_text  [RULES] = '{"1234", "/tcp", "", "!END", "<EOF>", "", "done", "STOP"};
  int    rule_class   [RULES] = '{CLASS_LOWER, CLASS_DIGIT, CLASS_LOWER, CLASS_UPPER,
                                  CLASS_WORD, CLASS_DIGIT, CLASS_UPPER, CLASS_WORD};
  int    rule_min     [RULES] = '{3, 1, 1, 4, 2, 6, 1, 13};
  int    rule_max     [RULES] = '{6, 4, 4, 8, 10, 6, 2, 20};

  function automatic int trigger_node(int rule);
    return 64 * rule + 5;
  endfunction

  function automatic int checker_node(int rule);
    return 64 * rule + 38;
  endfunction

  function automatic int follow_node(int rule);
    return 64 * rule + 61;
  endfunction

  function automatic int action_index(int rule);
    return 40 + rule;
  endfunction

  function automatic bit [31:0] rule_verdict(int rule);
    return 32'hCA70_005A + 32'(rule << 8);
  endfunction

  // Class map: [a-z], [0-9], [A-Z] and [a-z0-9]
  function automatic bit [63:0] class_word(bit [7:0] value);
    bit [63:0] word  = '0;
    bit        lower = (value >= "a" && value <= "z");
    bit        digit = (value >= "0" && value <= "9");
    word[CLASS_LOWER] = lower;
    word[CLASS_DIGIT] = digit;
    word[CLASS_UPPER] = (value >= "A" && value <= "Z");
    word[CLASS_WORD]  = lower | digit;
    return word;
  endfunction

  function automatic bit in_class(int rule, bit [7:0] value);
    bit [63:0] word = class_word(value);
    return word[rule_class[rule]];
  endfunction

  function automatic bit all_in_class(int rule, string text);
    for (int i = 0; i < text.len(); i++)
      if (!in_class(rule, text[i])) return 1'b0;
    return 1'b1;
  endfunction

  // Each class word is filled from the byte at which it changes to the end
  // of the map, in rising order, so every byte ends with its own word.
  task automatic load_rules();
    bit [63:0] previous = '0;

    for (int select = 0; select < 5; select++) table_write(select, 0, '0, 1'b1);

    for (int value = 0; value < 256; value++)
      if (class_word(8'(value)) != previous) begin
        previous = class_word(8'(value));
        table_write(1, value, previous, 1'b1);
      end

    for (int rule = 0; rule < RULES; rule++) begin
      int span = rule_max[rule] - rule_min[rule];
      int follow_length = follow_text[rule].len();

      table_write(0, signature_bucket(trigger_text[rule]),
                  signature_word(trigger_text[rule], trigger_node(rule)));
      table_write(2, trigger_node(rule), node_record(checker_node(rule), 1'b1, 1'b0, 0, 0));
      if (follow_length == 0) begin
        table_write(2, checker_node(rule), node_record(action_index(rule), 1'b0, 1'b1, 0, 511));
      end else begin
        // The follow node is judged by the window rule, and its distance
        // bounds agree with that rule.
        table_write(0, signature_bucket(follow_text[rule]),
                    signature_word(follow_text[rule], follow_node(rule)));
        table_write(2, checker_node(rule), node_record(follow_node(rule), 1'b0, 1'b0, 0, 511));
        table_write(2, follow_node(rule), node_record(action_index(rule), 1'b0, 1'b1,
                                                      follow_length, follow_length + span));
      end
      table_write(3, action_index(rule), {15'd0, 1'b0, 1'b0, 7'd0, 8'(rule + 1), rule_verdict(rule)});
      table_write(4, rule, {1'b1, 23'd0, 8'(rule_max[rule]), 8'(rule_min[rule]), 6'(rule_class[rule]),
                            9'(checker_node(rule)), 9'(trigger_node(rule))});
    end
  endtask

  // ====================================================================
  // Regular-expression outcome
  // ====================================================================

  // trigger [class]{min,max} follow, anywhere in the packet
  function automatic bit rule_matches(int rule, string text);
    string trigger = trigger_text[rule];
    string follow  = follow_text[rule];
    for (int last = trigger.len() - 1; last < text.len(); last++) begin
      if (text.substr(last - trigger.len() + 1, last) != trigger) continue;
      for (int count = 1; count <= rule_max[rule] && last + count < text.len(); count++) begin
        if (!in_class(rule, text[last + count])) break;
        if (count < rule_min[rule]) continue;
        if (follow.len() == 0) return 1'b1;
        if (last + count + follow.len() < text.len()
            && text.substr(last + count + 1, last + count + follow.len()) == follow) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Rule k has priority k + 1, so the highest matching rule wins
  function automatic int winning_rule(string text);
    int winner = -1;
    for (int rule = 0; rule < RULES; rule++)
      if (rule_matches(rule, text)) winner = rule;
    return winner;
  endfunction

  function automatic string rule_name(int rule);
    return (rule < 0) ? "no match" : $sformatf("rule %0d", rule);
  endfunction

  // ====================================================================
  // Packets
  // ====================================================================

  typedef struct {
    string text;
    string label;
    int    target;
    int    rule;
    int    gap_beat;
    int    late_beat;
  } packet_t;

  packet_t packets [$];
  int      failures = 0;

  // Class bytes for runs, none of which forms a string of the rule set
  function automatic string run_text(int rule, int count, int seed);
    string source;
    string text = "";
    case (rule_class[rule])
      CLASS_LOWER: source = "bfhijlqvwxyz";
      CLASS_DIGIT: source = "90876";
      CLASS_UPPER: source = "QWZJKBCFLMVY";
      default:     source = "b7f3h0jq9w5x";
    endcase
    for (int i = 0; i < count; i++) begin
      int place = (seed + i) % source.len();
      text = {text, source.substr(place, place)};
    end
    return text;
  endfunction

  function automatic string dots(int count);
    string text = "";
    repeat (count) text = {text, "."};
    return text;
  endfunction

  // The gaps go in front of the beats that hold bytes gap_at and late_at
  // (-1 for none). The stated outcome must agree with the regular
  // expression, so that a slip in the list cannot pass as a design fault.
  function automatic void add_packet(string text, string label, int target, bit match, int gap_at, int late_at);
    packet_t packet;
    int beats = (text.len() + 3) / 4;
    int rule  = match ? target : -1;
    int model = winning_rule(text);
    packet.text      = text;
    packet.label     = label;
    packet.target    = target;
    packet.rule      = rule;
    packet.gap_beat  = (gap_at / 4 < 1) ? 1 : (gap_at / 4 >= beats) ? beats - 1 : gap_at / 4;
    packet.late_beat = (late_at < 0 || late_at / 4 >= beats) ? 0 : late_at / 4;
    if (model != rule) begin
      $display("REACH GAP FAIL packet %0d '%s': stated %s, the regular expression gives %s",
               packets.size(), text, rule_name(rule), rule_name(model));
      failures++;
    end
    packets.push_back(packet);
  endfunction

  // For each rule and 0 to 3 leading dots, so that the count is met at
  // every lane of the beat after the gap: the shortest and the longest
  // run, one byte short and one byte over, the gap a beat earlier, and a
  // second trigger whose run alone meets the count. For user, data and
  // item the second trigger lies inside the first one's run, far past min.
  function automatic void build_packets();
    for (int rule = 0; rule < RULES; rule++)
      for (int lead = 0; lead < 4; lead++) begin
        string trigger = trigger_text[rule];
        bit    final_o = (follow_text[rule].len() == 0);
        string ending  = final_o ? "." : follow_text[rule];
        string head    = {dots(lead), trigger};
        int    minimum = rule_min[rule];
        int    maximum = rule_max[rule];
        int    last    = lead + trigger.len() - 1;
        int    between = minimum;
        int    second;

        // Bytes between the two triggers. Before a final checker node they
        // stay short of min. Inside a run they take the first trigger's
        // window past the follow string.
        if (final_o) begin
          between = minimum - 1;
        end else if (all_in_class(rule, trigger)) begin
          between = maximum - trigger.len() - minimum + 1;
          if (between < 2) between = 2;
        end
        second = last + between + trigger.len();

        add_packet({head, run_text(rule, minimum, lead), ending}, "min", rule, 1'b1, last + minimum, -1);
        add_packet({head, run_text(rule, maximum, lead + 1), ending}, "max", rule, 1'b1,
                   last + minimum, last + minimum + 4);
        add_packet({head, run_text(rule, minimum - 1, lead + 2), ending}, "short", rule, 1'b0,
                   last + minimum, -1);
        add_packet({head, run_text(rule, maximum + 1, lead + 3), ending}, "over", rule, final_o,
                   last + minimum, -1);
        add_packet({"....", head, run_text(rule, minimum, lead), ending}, "early", rule, 1'b1,
                   last + minimum, -1);
        add_packet({head, run_text(rule, between, lead), trigger, run_text(rule, minimum, lead + 5), ending},
                   "second", rule, 1'b1, second + minimum, -1);
      end
  endfunction

  // ====================================================================
  // Traffic and verdicts
  // ====================================================================

  // idle cycles in front of the gap beat and the late beat
  task automatic send_packet(int lane, packet_t packet, bit [15:0] flow, int gap, int late_gap);
    int beats = (packet.text.len() + 3) / 4;
    for (int beat = 0; beat < beats; beat++) begin
      int idle = (beat == packet.gap_beat) ? gap : (beat == packet.late_beat && beat > 0) ? late_gap : 0;
      repeat (idle) begin
        @(negedge clk_core);
        in_valid[lane] = 1'b0;
      end
      @(negedge clk_core);
      in_valid[lane] = 1'b1;
      in_start[lane] = (beat == 0);
      in_end[lane]   = (beat == beats - 1);
      in_bytes[lane] = (beat == beats - 1) ? 3'(packet.text.len() - 4 * beat) : 3'd4;
      in_flow[lane]  = flow;
      for (int i = 0; i < 4; i++)
        in_data[lane][8*i +: 8] = (4 * beat + i < packet.text.len()) ? packet.text[4 * beat + i] : 8'h2e;
      while (in_ready[lane] !== 1'b1) @(negedge clk_core);
    end
    @(negedge clk_core);
    in_valid[lane] = 1'b0;
  endtask

  function automatic bit [15:0] flow_tag(int lane, int index);
    return 16'((lane << 12) | index);
  endfunction

  logic [47:0] verdicts [LANES][$];

  always @(negedge clk_core)
    if (rst_core_n)
      for (int lane = 0; lane < LANES; lane++)
        if (out_valid[lane] === 1'b1) verdicts[lane].push_back({out_flow[lane], out_action[lane]});

  task automatic send_lane(int lane);
    foreach (packets[i])
      send_packet(lane, packets[i], flow_tag(lane, i), 1 + (i + lane) % 3, 2 + (i + lane) % 4);
  endtask

  task automatic check_lane(int lane);
    foreach (packets[i]) begin
      logic [47:0] seen = (i < verdicts[lane].size()) ? verdicts[lane][i] : 'x;
      bit   [47:0] want = {flow_tag(lane, i), (packets[i].rule < 0) ? 32'h0 : rule_verdict(packets[i].rule)};
      if (seen !== want) begin
        $display("REACH GAP FAIL lane %0d packet %0d checker %0d %s '%s' gap before beat %0d: flow %h action %h, expected flow %h action %h",
                 lane, i, packets[i].target, packets[i].label, packets[i].text,
                 packets[i].gap_beat, seen[47:32], seen[31:0], want[47:32], want[31:0]);
        failures++;
      end
    end
    if (verdicts[lane].size() != packets.size()) begin
      $display("REACH GAP FAIL lane %0d: %0d verdicts for %0d packets", lane, verdicts[lane].size(), packets.size());
      failures++;
    end
  endtask

  initial begin
    build_packets();

    repeat (8) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (40) @(negedge clk_core);

    load_rules();
    repeat (20) @(negedge clk_core);

    fork
      send_lane(0);
      send_lane(1);
      send_lane(2);
      send_lane(3);
    join
    repeat (300) @(negedge clk_core);

    for (int lane = 0; lane < LANES; lane++) check_lane(lane);
    if (failures == 0) begin
      $display("REACH GAP PASS %0d packets", LANES * packets.size());
    end else begin
      $display("REACH GAP FAIL %0d misses in %0d packets", failures, LANES * packets.size());
      $error("reach gap test failed");
    end
    $finish;
  end

  initial begin
    #1_000_000;
    $display("REACH GAP FAIL watchdog");
    $finish;
  end

endmodule
