// ======================================================================
// rxe_setting_reset_tb.sv
// Checker setting write cut by a core reset
// ======================================================================

`timescale 1ns/1ps

module rxe_setting_reset_tb;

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

  // The register clock starts off the core grid, so that the sweep meets
  // many phases of the two clocks.
  always #0.61 clk_core = ~clk_core;

  initial begin
    #3.37;
    forever #5.0 clk_reg = ~clk_reg;
  end

  // ====================================================================
  // Register port and table writes
  // ====================================================================

  // The acknowledge may rise while the core is in reset (an acknowledge
  // from before the assertion) or after the release (a repeated access).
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

  // first and final, no distance check
  function automatic bit [63:0] final_node(int action);
    bit [63:0] word = '0;
    word[8:0] = 9'(action);
    word[18]  = 1'b1;
    word[19]  = 1'b1;
    return word;
  endfunction

  // ====================================================================
  // Rules
  // ====================================================================

  // Two setting words of checker 2, each with its own trigger string and
  // checker node: TRIG with node 160, PULL with node 161. The open event
  // at the first letter after the trigger matches at the checker node,
  // and each node has its own action, so the verdict of a packet with a
  // trigger and a letter tells which word the checker followed.
  localparam int CHECKER = 2;

  string     triggers      [2] = '{"TRIG", "PULL"};
  int        trigger_nodes [2] = '{132, 134};
  int        checker_nodes [2] = '{160, 161};
  int        action_index  [2] = '{71, 72};
  bit [31:0] verdicts      [2] = '{32'hA500_0071, 32'hA500_0072};

  // class 0, min 1, max 3, enabled
  function automatic bit [63:0] setting_word(int which);
    return {1'b1, 23'd0, 8'd3, 8'd1, 6'd0, 9'(checker_nodes[which]), 9'(trigger_nodes[which])};
  endfunction

  task automatic load_rules();
    for (int select = 0; select < 5; select++) table_write(select, 0, '0, 1'b1);
    table_write(1, 8'h61, 64'h1, 1'b1);
    table_write(1, 8'h7b, '0, 1'b1);
    for (int w = 0; w < 2; w++) begin
      table_write(0, bucket(triggers[w]), string_word(triggers[w], trigger_nodes[w]));
      table_write(2, trigger_nodes[w], {45'd0, 1'b1, 18'd0});
      table_write(2, checker_nodes[w], final_node(action_index[w]));
      table_write(3, action_index[w], {15'd0, 1'b0, 1'b0, 7'd0, 8'd1, verdicts[w]});
    end
    table_write(4, CHECKER, setting_word(0));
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

  // one packet with the trigger of the word just written, and its verdict
  task automatic probe(int written, bit [15:0] flow, output logic [31:0] seen);
    actions.delete();
    send_packet({"..", triggers[written], "ab."}, flow);
    repeat (40) @(negedge clk_core);
    seen = (actions.size() == 1) ? actions[0] : 'x;
  endtask

  // ====================================================================
  // Sweep
  // ====================================================================

  // Each step writes the other word, with the core reset asserted 9 to 16
  // core cycles and a tenth to nine tenths of a cycle after the request of
  // the TABLE_DATA_HI write, and held for 42 ns. A packet offered from the
  // release sees the old word or the new one, by interface section 6: its
  // trigger then arms nothing, or matches at the new node. A match at the
  // old node is a checker that follows neither word. A packet after the
  // acknowledge must match at the new node.
  localparam int STEPS = 240;

  int mixed = 0;
  int stale = 0;

  initial begin
    int          written;
    bit [63:0]   word;
    logic [31:0] seen;

    repeat (8) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (40) @(negedge clk_core);
    load_rules();

    for (int step = 0; step < STEPS; step++) begin
      written = (step + 1) % 2;
      word    = setting_word(written);
      reg_write32(16'h0010, {13'd0, 3'd4, 7'd0, 9'(CHECKER)});
      reg_write32(16'h0014, word[31:0]);
      fork
        reg_write32(16'h0018, word[63:32]);
        begin
          @(posedge reg_req);
          repeat (9 + (step / 10) % 8) @(negedge clk_core);
          #(0.122 * (1 + step % 10) - 0.061);
          rst_core_n = 1'b0;
          #42.0;
          @(negedge clk_core);
          rst_core_n = 1'b1;
          probe(written, 16'(2 * step), seen);
          if (seen === verdicts[1 - written]) begin
            mixed++;
            $display("SETTING RESET FAIL step %0d: %s matched at the old node %0d from the release",
                     step, triggers[written], checker_nodes[1 - written]);
          end else if (seen !== 32'h0 && seen !== verdicts[written]) begin
            mixed++;
            $display("SETTING RESET FAIL step %0d: action %h from the release", step, seen);
          end
        end
      join

      repeat (40) @(negedge clk_core);
      probe(written, 16'(2 * step + 1), seen);
      if (seen !== verdicts[written]) begin
        stale++;
        $display("SETTING RESET FAIL step %0d: action %h after the acknowledge, expected %h",
                 step, seen, verdicts[written]);
      end
    end

    if (mixed == 0 && stale == 0) begin
      $display("SETTING RESET PASS %0d writes", STEPS);
    end else begin
      $display("SETTING RESET FAIL %0d of %0d writes: %0d mixed from the release, %0d after the acknowledge",
               mixed + stale, STEPS, mixed, stale);
      $error("SETTING RESET FAIL");
    end
    $finish;
  end

  initial begin
    #400000;
    $display("SETTING RESET FAIL watchdog");
    $finish;
  end

endmodule
