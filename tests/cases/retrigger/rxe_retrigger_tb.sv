// ======================================================================
// rxe_retrigger_tb.sv
// Triggers inside repetition runs, regular-expression outcome
// ======================================================================

`timescale 1ns/1ps

module rxe_retrigger_tb;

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

  // Lane 0 carries the packets, the other lanes stay idle.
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

  always #0.61 clk_core = ~clk_core;
  always #5.0  clk_reg  = ~clk_reg;

  // ====================================================================
  // Register port and table writes
  // ====================================================================

  task automatic reg_write32(bit [15:0] address, bit [31:0] data);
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
    reg_write32(16'h0010, {fill, 12'd0, 3'(select), 7'd0, 9'(index)});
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

  // next, first, final, dmin, dmax
  function automatic bit [63:0] node_word(int next, bit first, bit last, int dmin, int dmax);
    bit [63:0] word = '0;
    word[8:0]   = 9'(next);
    word[18]    = first;
    word[19]    = last;
    word[28:20] = 9'(dmin);
    word[37:29] = 9'(dmax);
    return word;
  endfunction

  // ====================================================================
  // Rules user[a-z]{6,8}1234 and user[a-z]{1,5}abcd
  // ====================================================================

  localparam int        NODE_USER  = 140;
  localparam int        NODE_RUN   = 141;
  localparam int        NODE_FINAL = 142;
  localparam int        ACTION     = 12;
  localparam bit [31:0] VERDICT    = 32'hA500_C055;

  // The trigger node is first and leads to the checker node, so every user
  // is a trigger. The checker node has dmin 0 and no upper bound, and the
  // final string follows the window rule.
  task automatic load_rule(string final_text, int minimum, int maximum);
    for (int select = 0; select < 5; select++) table_write(select, 0, '0, 1'b1);
    table_write(1, 8'h61, 64'h1, 1'b1);
    table_write(1, 8'h7b, '0, 1'b1);
    table_write(0, bucket("user"), string_word("user", NODE_USER));
    table_write(0, bucket(final_text), string_word(final_text, NODE_FINAL));
    table_write(2, NODE_USER, node_word(NODE_RUN, 1'b1, 1'b0, 0, 0));
    table_write(2, NODE_RUN, node_word(NODE_FINAL, 1'b0, 1'b0, 0, 511));
    table_write(2, NODE_FINAL, node_word(ACTION, 1'b0, 1'b1, 4, 4 + maximum - minimum));
    table_write(3, ACTION, {15'd0, 1'b0, 1'b0, 7'd0, 8'd1, VERDICT});
    table_write(4, 0, {1'b1, 23'd0, 8'(maximum), 8'(minimum), 6'd0, 9'(NODE_RUN),
                       9'(NODE_USER)});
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
  int        failures = 0;
  int        checked = 0;

  always @(negedge clk_core)
    if (rst_core_n && out_valid === 1'b1) actions.push_back(out_action);

  // Each text after 0 to 3 leading dots, so that it takes every place in
  // the beat, against the regular expression's outcome.
  task automatic check_texts(string texts [$], bit outcomes [$]);
    string sent [$];
    bit    wanted [$];
    actions.delete();
    foreach (texts[i])
      for (int lead = 0; lead < 4; lead++) begin
        string text = texts[i];
        repeat (lead) text = {".", text};
        sent.push_back(text);
        wanted.push_back(outcomes[i]);
        send_packet(text, 16'(sent.size()));
      end
    repeat (200) @(negedge clk_core);
    foreach (sent[i]) begin
      logic [31:0] seen   = (i < actions.size()) ? actions[i] : 'x;
      bit [31:0]   want = wanted[i] ? VERDICT : 32'h0;
      checked++;
      if (seen === want) begin
        $display("RETRIGGER PASS %s: action %h", sent[i], seen);
      end else begin
        $display("RETRIGGER FAIL %s: action %h, expected %h", sent[i], seen, want);
        failures++;
      end
    end
    if (actions.size() != sent.size()) begin
      $display("RETRIGGER FAIL %0d verdicts for %0d packets", actions.size(), sent.size());
      failures++;
    end
  endtask

  initial begin
    repeat (8) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (40) @(negedge clk_core);

    load_rule("1234", 6, 8);
    check_texts('{"userxuseryz1234", "userqquservwxyzz1234"}, '{1'b1, 1'b1});

    // the final string's own bytes are in the class
    load_rule("abcd", 1, 5);
    check_texts('{"userxuserabcd", "useruserabcd", "useruseruserabcd", "userabcd"},
                '{1'b1, 1'b1, 1'b1, 1'b0});

    if (failures == 0) $display("RETRIGGER PASS %0d packets", checked);
    else $error("RETRIGGER FAIL");
    $finish;
  end

  initial begin
    #400000;
    $display("RETRIGGER FAIL watchdog");
    $finish;
  end

endmodule
