// ======================================================================
// rxe_dr26_alert_tail_tb.sv
// ALERT_TAIL write held or repeated by a core reset
// ======================================================================

`timescale 1ns/1ps

module rxe_dr26_alert_tail_tb;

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

  // Lane 0 carries the alerting packets, the other lanes stay idle.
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

  always #0.61 clk_core = ~clk_core;

  initial begin
    #3.37;
    forever #5.0 clk_reg = ~clk_reg;
  end

  // ====================================================================
  // Register port and table writes
  // ====================================================================

  // The acknowledge may come from before a core reset or from a repeat.
  task automatic reg_access(bit write, bit [15:0] address, bit [31:0] data, output bit [31:0] read_data);
    @(negedge clk_reg);
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    while (reg_ack !== 1'b1) @(negedge clk_reg);
    read_data = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) @(negedge clk_reg);
  endtask

  task automatic reg_write32(bit [15:0] address, bit [31:0] data);
    bit [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read32(bit [15:0] address, output bit [31:0] data);
    reg_access(1'b0, address, '0, data);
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

  // ====================================================================
  // Rules
  // ====================================================================

  // ALRT matches at node 150, and action 90 raises an alert, so every
  // one-beat ALRT packet writes one alert with its flow tag.
  localparam int ALERT_NODE   = 150;
  localparam int ALERT_ACTION = 90;

  // first and final, no distance check
  localparam bit [63:0] ALERT_RECORD = {44'd0, 1'b1, 1'b1, 9'd0, 9'(ALERT_ACTION)};

  // alert bit set, priority 1
  localparam bit [63:0] ALERT_WORD = {15'd0, 1'b1, 1'b0, 7'd0, 8'd1, 32'hA1E7_0090};

  task automatic load_rules();
    for (int select = 0; select < 5; select++) table_write(select, 0, '0, 1'b1);
    table_write(0, bucket("ALRT"), string_word("ALRT", ALERT_NODE));
    table_write(2, ALERT_NODE, ALERT_RECORD);
    table_write(3, ALERT_ACTION, ALERT_WORD);
  endtask

  // ====================================================================
  // Alerts
  // ====================================================================

  task automatic send_alerts(int count, bit [15:0] first_flow);
    for (int k = 0; k < count; k++) begin
      @(negedge clk_core);
      in_valid = 1'b1;
      in_start = 1'b1;
      in_end   = 1'b1;
      in_bytes = 3'd4;
      in_flow  = first_flow + 16'(k);
      in_data  = {"T", "R", "L", "A"};
      while (in_ready !== 1'b1) @(negedge clk_core);
      @(negedge clk_core);
      in_valid = 1'b0;
    end
    repeat (60) @(negedge clk_core);
  endtask

  task automatic core_reset();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    #42.0;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (40) @(negedge clk_core);
  endtask

  // ====================================================================
  // Observation for the report
  // ====================================================================

  // Read only to tell a held write from a repeated one. The outcome
  // comes from the register reads alone.
  int      tail_writes;
  int      tail_writes_before;
  bit      reset_seen;
  realtime reset_time;

  always @(posedge clk_core)
    if (dut.u_register_bank.tail_write === 1'b1) begin
      tail_writes++;
      if (!reset_seen) tail_writes_before = tail_writes;
    end

  // ====================================================================
  // Sweep
  // ====================================================================

  // Each case starts from a core reset, writes BEFORE alerts, and
  // releases the first RELEASED of them with an ALERT_TAIL write. The
  // request of that write is raised REQUEST_CYCLES clk_reg cycles after
  // a falling clk_reg edge, and case n asserts a core reset of 42 ns
  // OFFSET_STEP * n ns after that edge, from before the request to after
  // the acknowledge. AFTER alerts follow the release. By interface
  // section 5 each of them must then lie in an entry from ALERT_TAIL to
  // ALERT_HEAD - 1 or be counted in ALERT_DROPPED.
  localparam int  CASES          = 50;
  localparam real OFFSET_STEP    = 2.0;
  localparam int  REQUEST_CYCLES = 5;
  localparam int  BEFORE         = 120;
  localparam int  RELEASED       = 100;
  localparam int  AFTER          = 360;

  int    faults        = 0;
  int    held_faults   = 0;
  int    repeat_faults = 0;
  int    once_faults   = 0;
  int    lost_total    = 0;
  int    setup_errors  = 0;
  int    fault_case    = -1;
  string fault_text;

  bit seen [AFTER];

  task automatic sweep_case(int number);
    realtime   request_time;
    realtime   acknowledge_time;
    bit [31:0] head;
    bit [31:0] tail;
    bit [31:0] dropped;
    bit [31:0] entry;
    bit [31:0] release_head;
    bit [31:0] release_tail;
    bit [15:0] valid_entries;
    int        readable;
    int        lost;
    string     when;
    string     text;

    core_reset();
    send_alerts(BEFORE, 16'h8000);
    reg_read32(16'h0020, head);
    if (head != BEFORE) begin
      setup_errors++;
      $display("DR26 case %0d setup: ALERT_HEAD %0d after %0d alerts", number, head, BEFORE);
    end

    tail_writes        = 0;
    tail_writes_before = 0;
    reset_seen         = 1'b0;
    @(negedge clk_reg);
    fork
      begin
        repeat (REQUEST_CYCLES - 1) @(negedge clk_reg);
        reg_write32(16'h0024, 32'(RELEASED));
      end
      begin
        @(posedge reg_req);
        request_time = $realtime;
        @(posedge reg_ack);
        acknowledge_time = $realtime;
      end
      begin
        #(OFFSET_STEP * number);
        reset_time = $realtime;
        reset_seen = 1'b1;
        rst_core_n = 1'b0;
        #42.0;
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
    join
    repeat (40) @(negedge clk_core);

    if (tail_writes_before == 0) when = "held";
    else if (tail_writes > tail_writes_before) when = "repeated";
    else when = "once";

    reg_read32(16'h0020, release_head);
    reg_read32(16'h0024, release_tail);

    send_alerts(AFTER, 16'h0000);
    reg_read32(16'h0020, head);
    reg_read32(16'h0024, tail);
    reg_read32(16'h0028, dropped);
    valid_entries = 16'(head) - 16'(tail);

    // read the valid entries as software would, by flow tag
    foreach (seen[k]) seen[k] = 1'b0;
    readable = 0;
    if (valid_entries <= 16'd256)
      for (int j = 0; j < int'(valid_entries); j++) begin
        reg_read32(16'h2000 + 16'(8 * ((int'(tail) + j) % 256)), entry);
        if (entry[31:16] < AFTER && !seen[entry[31:16]]) begin
          seen[entry[31:16]] = 1'b1;
          readable++;
        end
      end
    lost = AFTER - readable - int'(dropped);

    text = $sformatf("reset %+.1f ns from the request and %+.1f ns from reg_ack, write %s: ALERT_HEAD %0d ALERT_TAIL %0d after the release; %0d alerts: ALERT_HEAD %0d ALERT_TAIL %0d ALERT_DROPPED %0d, %0d readable, %0d lost uncounted",
                     reset_time - request_time, reset_time - acknowledge_time, when, release_head, release_tail, AFTER, head, tail, dropped, readable, lost);
    $display("DR26 case %0d %s", number, text);

    if (lost != 0 || 16'(release_head - release_tail) > 16'd256 || valid_entries > 16'd256) begin
      faults++;
      lost_total += lost;
      if (when == "held") held_faults++;
      else if (when == "repeated") repeat_faults++;
      else once_faults++;
      if (fault_case < 0) begin
        fault_case = number;
        fault_text = text;
      end
    end
  endtask

  initial begin
    repeat (8) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (40) @(negedge clk_core);
    load_rules();

    for (int number = 0; number < CASES; number++) sweep_case(number);

    if (setup_errors != 0)
      $display("DR26 probe setup failed in %0d cases", setup_errors);
    else if (faults == 0)
      $display("DR26 PROBE CLEAN %0d of %0d resets: every alert after the release readable or counted", CASES, CASES);
    else
      $display("DR26 PROBE FAULT %0d of %0d resets (write held %0d, repeated %0d, once %0d), %0d alerts lost uncounted; first, case %0d: %s",
               faults, CASES, held_faults, repeat_faults, once_faults, lost_total, fault_case, fault_text);
    $finish;
  end

  initial begin
    #20000000;
    $display("DR26 watchdog, sweep unfinished");
    $finish;
  end

endmodule
