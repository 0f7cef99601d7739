// ======================================================================
// rxe_dr27_reset_after_ack_tb.sv
// Action and setting writes lost to a core reset
// ======================================================================

`timescale 1ns/1ps

module rxe_dr27_reset_after_ack_tb;

  // ====================================================================
  // Pins
  // ====================================================================

  logic        clk_core   = 1'b0;
  logic        clk_reg    = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n  = 1'b0;

  logic        in_valid = 1'b0;
  logic        in_start = 1'b0;
  logic        in_end   = 1'b0;
  logic [2:0]  in_bytes = 3'd0;
  logic [15:0] in_flow  = 16'h0;
  logic [31:0] in_data  = 32'h0;
  wire         in_ready;
  wire         out_valid;
  wire  [15:0] out_flow;
  wire  [31:0] out_action;

  logic        reg_req   = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [8:0]  scan_out;

  // Lane 0 carries the probe packets, the other lanes stay idle.
  rxe_cluster dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_reg         (clk_reg),
    .rst_reg_n       (rst_reg_n),
    .ingress0_valid  (in_valid),
    .ingress0_ready  (in_ready),
    .ingress0_start  (in_start),
    .ingress0_end    (in_end),
    .ingress0_bytes  (in_bytes),
    .ingress0_flow   (in_flow),
    .ingress0_data   (in_data),
    .ingress1_valid  (1'b0),
    .ingress1_ready  (),
    .ingress1_start  (1'b0),
    .ingress1_end    (1'b0),
    .ingress1_bytes  (3'd0),
    .ingress1_flow   (16'h0),
    .ingress1_data   (32'h0),
    .ingress2_valid  (1'b0),
    .ingress2_ready  (),
    .ingress2_start  (1'b0),
    .ingress2_end    (1'b0),
    .ingress2_bytes  (3'd0),
    .ingress2_flow   (16'h0),
    .ingress2_data   (32'h0),
    .ingress3_valid  (1'b0),
    .ingress3_ready  (),
    .ingress3_start  (1'b0),
    .ingress3_end    (1'b0),
    .ingress3_bytes  (3'd0),
    .ingress3_flow   (16'h0),
    .ingress3_data   (32'h0),
    .verdict0_valid  (out_valid),
    .verdict0_flow   (out_flow),
    .verdict0_action (out_action),
    .verdict1_valid  (),
    .verdict1_flow   (),
    .verdict1_action (),
    .verdict2_valid  (),
    .verdict2_flow   (),
    .verdict2_action (),
    .verdict3_valid  (),
    .verdict3_flow   (),
    .verdict3_action (),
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

  // ====================================================================
  // Clocks
  // ====================================================================

  // 820 MHz by default, +core_half=0.59 for the 847 MHz revision
  real core_half   = 0.61;
  real core_period = 1.22;

  initial begin
    if ($value$plusargs("core_half=%f", core_half)) core_period = 2.0 * core_half;
    forever #(core_half) clk_core = ~clk_core;
  end

  initial begin
    #3.37;
    forever #5.0 clk_reg = ~clk_reg;
  end

  // Phase of the next rising clk_reg edge within the core cycle, 0 to 1,
  // taken at a falling clk_reg edge
  function automatic real register_phase();
    real cycles = ($realtime + 5.0 - core_half) / core_period;
    return cycles - $floor(cycles);
  endfunction

  // ====================================================================
  // Register port and table writes
  // ====================================================================

  // Raised at once, so the caller picks the falling clk_reg edge. The
  // acknowledge may come from before a core reset or from a repeat.
  task automatic request_write(bit [15:0] address, bit [31:0] data);
    reg_write = 1'b1;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    while (reg_ack !== 1'b1) @(negedge clk_reg);
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) @(negedge clk_reg);
  endtask

  task automatic reg_write32(bit [15:0] address, bit [31:0] data);
    @(negedge clk_reg);
    request_write(address, data);
  endtask

  function automatic bit [31:0] table_address(int select, int index, bit fill);
    return {fill, 12'd0, 3'(select), 7'd0, 9'(index)};
  endfunction

  task automatic table_write(int select, int index, bit [63:0] word, bit fill = 1'b0);
    reg_write32(16'h0010, table_address(select, index, fill));
    reg_write32(16'h0014, word[31:0]);
    reg_write32(16'h0018, word[63:32]);
  endtask

  function automatic bit [63:0] string_word(string text, int node);
    bit [63:0] word = '0;
    for (int i = 0; i < text.len(); i++) word[8*i +: 8] = text[text.len() - 1 - i];
    word[50:48] = 3'(text.len());
    word[51]    = 1'b1;
    word[60:52] = 9'(node);
    return word;
  endfunction

  function automatic int bucket(string text);
    bit [7:0] b0 = text[text.len() - 1];
    bit [7:0] b1 = text[text.len() - 2];
    bit [7:0] b2 = text[text.len() - 3];
    bit [7:0] b3 = text[text.len() - 4];
    return int'(b0 ^ {b1[6:0], b1[7]} ^ {b2[5:0], b2[7:6]} ^ {b3[4:0], b3[7:5]});
  endfunction

  // first and final, no distance check
  function automatic bit [63:0] final_node(int action);
    bit [63:0] word = '0;
    word[8:0] = 9'(action);
    word[18]  = 1'b1;
    word[19]  = 1'b1;
    return word;
  endfunction

  function automatic bit [63:0] action_word(bit [31:0] verdict);
    return {15'd0, 1'b0, 1'b0, 7'd0, 8'd1, verdict};
  endfunction

  // ====================================================================
  // Rules
  // ====================================================================

  // ACTS matches at node 140, whose action is the last entry of the
  // action table. Each action step writes a verdict of its own there.
  localparam int ACTION_NODE = 140;
  localparam int ACTION_LAST = 255;

  // Checkers 4 to 7 hold one of two setting words, as in the setting
  // reset test: TRIG arms word 0 and matches at node 160 (action 71),
  // PULL arms word 1 and matches at node 161 (action 72).
  localparam int CHECKER_FIRST = 4;
  localparam int CHECKER_LAST  = 7;

  string     triggers      [2] = '{"TRIG", "PULL"};
  int        trigger_nodes [2] = '{132, 134};
  int        checker_nodes [2] = '{160, 161};
  int        action_index  [2] = '{71, 72};
  bit [31:0] verdicts      [2] = '{32'hA500_0071, 32'hA500_0072};

  // class 0, min 1, max 3
  function automatic bit [63:0] setting_word(int which, bit enabled = 1'b1);
    return {enabled, 23'd0, 8'd3, 8'd1, 6'd0, 9'(checker_nodes[which]), 9'(trigger_nodes[which])};
  endfunction

  task automatic load_rules();
    for (int select = 0; select < 5; select++) table_write(select, 0, '0, 1'b1);
    table_write(1, 8'h61, 64'h1, 1'b1);
    table_write(1, 8'h7b, '0, 1'b1);
    for (int w = 0; w < 2; w++) begin
      table_write(0, bucket(triggers[w]), string_word(triggers[w], trigger_nodes[w]));
      table_write(2, trigger_nodes[w], {45'd0, 1'b1, 18'd0});
      table_write(2, checker_nodes[w], final_node(action_index[w]));
      table_write(3, action_index[w], action_word(verdicts[w]));
    end
    table_write(0, bucket("ACTS"), string_word("ACTS", ACTION_NODE));
    table_write(2, ACTION_NODE, final_node(ACTION_LAST));
    table_write(4, CHECKER_FIRST, setting_word(0), 1'b1);
  endtask

  // ====================================================================
  // Packets and verdicts
  // ====================================================================

  task automatic send_packet(string text, bit [15:0] flow);
    int beats = (text.len() + 3) / 4;
    for (int b = 0; b < beats; b++) begin
      @(negedge clk_core);
      in_valid = 1'b1;
      in_start = (b == 0);
      in_end   = (b == beats - 1);
      in_bytes = (b == beats - 1) ? 3'(text.len() - 4 * b) : 3'd4;
      in_flow  = flow;
      for (int i = 0; i < 4; i++)
        in_data[8*i +: 8] = (4 * b + i < text.len()) ? text[4 * b + i] : 8'h2e;
      while (in_ready !== 1'b1) @(negedge clk_core);
    end
    @(negedge clk_core);
    in_valid = 1'b0;
  endtask

  bit [31:0] actions [$];

  always @(negedge clk_core)
    if (rst_core_n && out_valid === 1'b1) actions.push_back(out_action);

  task automatic probe(string text, bit [15:0] flow, output logic [31:0] seen);
    actions.delete();
    send_packet(text, flow);
    repeat (40) @(negedge clk_core);
    seen = (actions.size() == 1) ? actions[0] : 'x;
  endtask

  // ====================================================================
  // Observation for the report
  // ====================================================================

  // Read only to place a fault in core cycles. The outcome comes from
  // the verdicts alone.
  realtime bank_ack_time;
  realtime sample_time;
  realtime port_take_time;
  realtime reset_time;
  int      bank_acks;

  always @(posedge dut.u_register_bank.acknowledge) begin
    bank_acks++;
    if (bank_acks == 1) bank_ack_time = $realtime;
  end

  always @(posedge clk_reg)
    if (bank_acks > 0 && sample_time < 0.0) sample_time = $realtime;

  always @(posedge dut.u_register_port.host_acknowledge)
    if (port_take_time < 0.0) port_take_time = $realtime;

  // ====================================================================
  // Sweep
  // ====================================================================

  // Every fill case writes the last 1 to LENGTHS entries of the action
  // table or of the checker settings, with the fill bit for two entries
  // or more. The TABLE_DATA_HI request is raised at a falling clk_reg
  // edge whose rising edge lies in one of PHASES bins of the core cycle,
  // and the core reset is asserted DELAY_FIRST to DELAY_LAST falling core
  // edges after it, plus 0.2 or 0.7 of a cycle, and held for 42 ns.
  //
  // Every late case writes the last entry alone, requested in a first
  // core reset, so the core takes it once settled and not in step with
  // clk_reg. That reset is released 1 to RELEASES falling core edges
  // after a falling clk_reg edge, and the swept reset follows LATE_FIRST
  // to LATE_LAST falling core edges after the release, as above.
  //
  // Once the host has seen the acknowledge, a packet must take the new
  // word.
  localparam int LENGTHS       = 4;
  localparam int PHASES        = 8;
  localparam int DELAY_FIRST   = 7;
  localparam int DELAY_LAST    = 20;
  localparam int RELEASES      = 9;
  localparam int LATE_FIRST    = 30;
  localparam int LATE_LAST     = 48;
  localparam int FRACTIONS     = 2;
  localparam int KINDS         = 2;

  int cases     = 0;
  int repeated  = 0;
  int lost      = 0;
  int lost_kind [KINDS][LENGTHS];
  int lost_late [KINDS];
  int late_cases;

  string kind_names [KINDS] = '{"action", "setting"};

  task automatic sweep_case(int kind, int length, bit late, int phase, int delay, int fraction, int step);
    int          first_index;
    int          acknowledges;
    int          written;
    bit [63:0]   word;
    bit [31:0]   expected;
    logic [31:0] seen;
    string       text;

    // Checkers back to the old word on every index the fill may touch
    written = step % 2;
    if (kind == 1) table_write(4, CHECKER_FIRST, setting_word(1 - written), 1'b1);

    if (kind == 0) begin
      first_index = ACTION_LAST + 1 - length;
      expected    = 32'hAC00_0000 | 32'(step);
      word        = action_word(expected);
      text        = "..ACTS.";
    end else begin
      first_index = CHECKER_LAST + 1 - length;
      expected    = verdicts[written];
      word        = setting_word(written);
      text        = {"..", triggers[written], "ab."};
    end

    reg_write32(16'h0010, table_address(kind == 0 ? 3 : 4, first_index, length > 1));
    reg_write32(16'h0014, word[31:0]);

    bank_acks      = 0;
    sample_time    = -1.0;
    port_take_time = -1.0;
    if (late) begin
      fork
        begin
          @(negedge clk_reg);
          rst_core_n = 1'b0;
          request_write(16'h0018, word[63:32]);
        end
        begin
          @(negedge rst_core_n);
          #42.0;
          @(negedge clk_reg);
          repeat (phase) @(negedge clk_core);
          rst_core_n = 1'b1;
          repeat (delay) @(negedge clk_core);
          #((0.2 + 0.5 * fraction) * core_period);
          reset_time = $realtime;
          rst_core_n = 1'b0;
          #42.0;
          @(negedge clk_core);
          rst_core_n = 1'b1;
        end
      join
    end else begin
      fork
        begin
          do @(negedge clk_reg);
          while (int'($floor(register_phase() * PHASES)) != phase);
          request_write(16'h0018, word[63:32]);
        end
        begin
          @(posedge reg_req);
          repeat (delay) @(negedge clk_core);
          #((0.2 + 0.5 * fraction) * core_period);
          reset_time = $realtime;
          rst_core_n = 1'b0;
          #42.0;
          @(negedge clk_core);
          rst_core_n = 1'b1;
        end
      join
    end
    acknowledges = bank_acks;
    cases++;
    if (acknowledges > 1) repeated++;

    // Only the last index can be tested alone: the fill writes one word
    // to every index, so the others are disabled first.
    if (kind == 1)
      for (int index = first_index; index < CHECKER_LAST; index++)
        table_write(4, index, setting_word(written, 1'b0));

    repeat (40) @(negedge clk_core);
    probe(text, 16'(step), seen);
    if (seen !== expected) begin
      lost++;
      if (late) lost_late[kind]++;
      else lost_kind[kind][length - 1]++;
      $display("DR27 lost %s%s write, %0d %s, %s %0d, delay %0d.%0d: acknowledge at %.2f ns, then the clk_reg edge at %+.2f and the reset at %+.2f core cycles, reg_ack at %.2f ns, bank acknowledges %0d, verdict %h, expected %h",
               late ? "late " : "", kind_names[kind], length, length == 1 ? "entry" : "entries",
               late ? "release" : "phase", phase, delay, fraction, bank_ack_time,
               (sample_time - bank_ack_time) / core_period, (reset_time - bank_ack_time) / core_period,
               port_take_time, acknowledges, seen, expected);
    end
  endtask

  initial begin
    automatic int step         = 0;
    automatic int setup_errors = 0;
    logic [31:0]  seen;

    repeat (8) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (40) @(negedge clk_core);
    load_rules();

    // both rules without a reset
    table_write(3, ACTION_LAST, action_word(32'hAC00_FFFF));
    probe("..ACTS.", 16'hFFFF, seen);
    if (seen !== 32'hAC00_FFFF) setup_errors++;
    probe({"..", triggers[0], "ab."}, 16'hFFFE, seen);
    if (seen !== verdicts[0]) setup_errors++;

    for (int kind = 0; kind < KINDS; kind++)
      for (int length = 1; length <= LENGTHS; length++)
        for (int phase = 0; phase < PHASES; phase++)
          for (int delay = DELAY_FIRST; delay <= DELAY_LAST; delay++)
            for (int fraction = 0; fraction < FRACTIONS; fraction++) begin
              sweep_case(kind, length, 1'b0, phase, delay, fraction, step);
              step++;
            end

    late_cases = cases;
    for (int kind = 0; kind < KINDS; kind++)
      for (int edges = 1; edges <= RELEASES; edges++)
        for (int delay = LATE_FIRST; delay <= LATE_LAST; delay++)
          for (int fraction = 0; fraction < FRACTIONS; fraction++) begin
            sweep_case(kind, 1, 1'b1, edges, delay, fraction, step);
            step++;
          end
    late_cases = cases - late_cases;

    for (int kind = 0; kind < KINDS; kind++)
      $display("DR27 %s writes lost by length 1 to %0d: %0d %0d %0d %0d, late single writes lost: %0d", kind_names[kind], LENGTHS,
               lost_kind[kind][0], lost_kind[kind][1], lost_kind[kind][2], lost_kind[kind][3], lost_late[kind]);
    if (setup_errors != 0)
      $display("DR27 probe setup failed: the rules do not match without a reset");
    else if (lost == 0)
      $display("DR27 PROBE CLEAN %0d of %0d writes performed at %.3f ns, %0d of them repeated after the release",
               cases, cases, core_period, repeated);
    else
      $display("DR27 PROBE FAULT %0d of %0d writes acknowledged and lost at %.3f ns (fills: action %0d, setting %0d; late single writes: %0d of %0d), %0d repeated after the release",
               lost, cases, core_period, lost_kind[0].sum(), lost_kind[1].sum(), lost_late.sum(), late_cases, repeated);
    $finish;
  end

  initial begin
    #20000000;
    $display("DR27 watchdog, sweep unfinished");
    $finish;
  end

endmodule
