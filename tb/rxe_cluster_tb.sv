// ======================================================================
// rxe_cluster_tb.sv
// Self-checking testbench of the match cluster
// ======================================================================

`timescale 1ns/1ps

module rxe_cluster_tb;

  import rxe_model_pkg::*;

  // ====================================================================
  // Register map
  // ====================================================================

  localparam bit [15:0] ADDR_ID            = 16'h0000;
  localparam bit [15:0] ADDR_SCRATCH       = 16'h0008;
  localparam bit [15:0] ADDR_TABLE_ADDR    = 16'h0010;
  localparam bit [15:0] ADDR_TABLE_DATA_LO = 16'h0014;
  localparam bit [15:0] ADDR_TABLE_DATA_HI = 16'h0018;
  localparam bit [15:0] ADDR_ALERT_HEAD    = 16'h0020;
  localparam bit [15:0] ADDR_ALERT_TAIL    = 16'h0024;
  localparam bit [15:0] ADDR_ALERT_DROPPED = 16'h0028;
  localparam bit [31:0] ID_VALUE           = 32'h52584531;

  // ====================================================================
  // Pins
  // ====================================================================

  logic        clk_core   = 1'b0;
  logic        clk_reg    = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n  = 1'b0;
  logic        scan_en    = 1'b0;
  logic        test_mode  = 1'b0;
  logic [8:0]  scan_in    = '0;
  wire  [8:0]  scan_out;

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

  rxe_cluster dut (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .clk_reg          (clk_reg),
    .rst_reg_n        (rst_reg_n),
    .ingress0_valid   (in_valid[0]),
    .ingress0_ready   (in_ready[0]),
    .ingress0_start   (in_start[0]),
    .ingress0_end     (in_end[0]),
    .ingress0_bytes   (in_bytes[0]),
    .ingress0_flow    (in_flow[0]),
    .ingress0_data    (in_data[0]),
    .ingress1_valid   (in_valid[1]),
    .ingress1_ready   (in_ready[1]),
    .ingress1_start   (in_start[1]),
    .ingress1_end     (in_end[1]),
    .ingress1_bytes   (in_bytes[1]),
    .ingress1_flow    (in_flow[1]),
    .ingress1_data    (in_data[1]),
    .ingress2_valid   (in_valid[2]),
    .ingress2_ready   (in_ready[2]),
    .ingress2_start   (in_start[2]),
    .ingress2_end     (in_end[2]),
    .ingress2_bytes   (in_bytes[2]),
    .ingress2_flow    (in_flow[2]),
    .ingress2_data    (in_data[2]),
    .ingress3_valid   (in_valid[3]),
    .ingress3_ready   (in_ready[3]),
    .ingress3_start   (in_start[3]),
    .ingress3_end     (in_end[3]),
    .ingress3_bytes   (in_bytes[3]),
    .ingress3_flow    (in_flow[3]),
    .ingress3_data    (in_data[3]),
    .verdict0_valid   (out_valid[0]),
    .verdict0_flow    (out_flow[0]),
    .verdict0_action  (out_action[0]),
    .verdict1_valid   (out_valid[1]),
    .verdict1_flow    (out_flow[1]),
    .verdict1_action  (out_action[1]),
    .verdict2_valid   (out_valid[2]),
    .verdict2_flow    (out_flow[2]),
    .verdict2_action  (out_action[2]),
    .verdict3_valid   (out_valid[3]),
    .verdict3_flow    (out_flow[3]),
    .verdict3_action  (out_action[3]),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ====================================================================
  // Run control and error reporting
  // ====================================================================

  string       test_name = "";
  bit          verbose = 1'b0;
  int unsigned seed = 1;
  real         period_ns = 1.22;
  real         core_half_ns = 0.61;
  int          errors = 0;
  int          max_errors = 20;

  rxe_cluster_model model;
  rxe_stimulus      stimulus;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL [%0t] %s", $time, message);
    if (errors >= max_errors) finish_run();
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic bit [31:0] random32();
    return stimulus.random32();
  endfunction

  function automatic int random_range(int low, int high);
    return stimulus.random_range(low, high);
  endfunction

  // ====================================================================
  // Clocks
  // ====================================================================

  // Register clock phase is chosen so that its edges sweep the core period.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.22;
    core_half_ns = period_ns / 2.0;
    forever #(core_half_ns) clk_core = ~clk_core;
  end

  initial begin
    #3.37;
    forever #5.0 clk_reg = ~clk_reg;
  end

  longint cycle = 0;
  always @(posedge clk_core) cycle = cycle + 1;

  // ====================================================================
  // Payload drivers and verdict monitors
  // ====================================================================

  rxe_packet send_queue [LANES][$];
  rxe_packet current    [LANES];
  int        beat_index [LANES] = '{default: 0};
  bit        presented  [LANES] = '{default: 1'b0};
  bit        taken_next [LANES] = '{default: 1'b0};
  int        gap_percent [LANES] = '{default: 0};

  bit        judging = 1'b0;
  bit        core_in_reset = 1'b1;
  bit        check_ready_rise = 1'b0;
  longint    release_cycle = 0;
  bit        ready_seen_after_release [LANES] = '{default: 1'b0};

  longint    window_start = -1;
  longint    window_end   = -1;
  longint    window_bytes   [LANES] = '{default: 0};
  longint    window_visits  [LANES] = '{default: 0};
  longint    window_refused [LANES] = '{default: 0};
  longint    window_idle    [LANES] = '{default: 0};
  longint    refused_total  [LANES] = '{default: 0};

  // A detection table write taken inside the traffic of a lane: the beat
  // refused while the write is pending marks its place in the stream.
  bit        switch_watch    [LANES] = '{default: 1'b0};
  int        switch_refusals [LANES] = '{default: 0};
  rxe_tables switch_before;
  bit [CHECKERS-1:0] switch_idle = '0;

  int        latency_max   [LANES] = '{default: 0};
  int        latency_count [LANES] = '{default: 0};

  // Lanes past the end of a short end beat carry after_end, then pad, then random bytes.
  function automatic bit [7:0] beat_byte(rxe_packet packet, int index);
    int past = index - packet.data.size();
    if (past < 0) return packet.data[index];
    if (past < packet.after_end.size()) return packet.after_end[past];
    if (packet.pad >= 0) return packet.pad[7:0];
    return random32() & 8'hff;
  endfunction

  function automatic void present_idle(int lane);
    bit [31:0] junk = random32();
    in_valid[lane] = 1'b0;
    in_start[lane] = junk[0];
    in_end[lane]   = junk[1];
    in_bytes[lane] = junk[4:2];
    in_flow[lane]  = junk[20:5];
    in_data[lane]  = random32();
  endfunction

  function automatic void present_beat(int lane);
    rxe_packet packet = current[lane];
    int        b = beat_index[lane];
    int        last = packet.beats() - 1;
    in_valid[lane] = 1'b1;
    in_start[lane] = (b == 0);
    in_end[lane]   = (b == last);
    in_bytes[lane] = (b == last) ? 3'(packet.data.size() - 4 * b) : 3'd4;
    in_flow[lane]  = packet.flow;
    for (int i = 0; i < 4; i++) in_data[lane][8*i +: 8] = beat_byte(packet, 4 * b + i);
  endfunction

  function automatic bit in_window();
    return window_start >= 0 && cycle > window_start && cycle <= window_end;
  endfunction

  // beat presented at the last falling edge was taken at the rising edge just passed
  function automatic void account_taken_beat(int lane);
    rxe_packet packet = current[lane];
    int        b = beat_index[lane];
    int        last = packet.beats() - 1;
    if (b == 0) begin
      model.accept(packet);
      if (verbose)
        $display("[%0t] lane %0d takes packet %0d flow %h, %0d bytes, %0d hits, %0d alerts",
                 $time, lane, packet.serial, packet.flow, packet.data.size(),
                 packet.counter_hits.size(), packet.alerts.size());
    end
    if (in_window()) begin
      window_bytes[lane]  += (b == last) ? packet.data.size() - 4 * b : 4;
      window_visits[lane] += packet.beat_visits[b];
    end
    if (b == last) begin
      packet.end_cycle = cycle;
      current[lane]    = null;
    end else begin
      beat_index[lane]++;
    end
    taken_next[lane] = 1'b0;
  endfunction

  // Beats before the refused one saw the old tables and the rest the new.
  function automatic void take_switch(int lane);
    rxe_packet packet = current[lane];
    switch_refusals[lane]++;
    if (switch_refusals[lane] > 1) return;
    model.revise(packet, model.variant_of(packet, switch_before, beat_index[lane], switch_idle),
                 beat_index[lane] > 0);
    foreach (send_queue[lane][i])
      model.revise(send_queue[lane][i],
                   model.variant_of(send_queue[lane][i], switch_before, 0, switch_idle), 1'b0);
  endfunction

  function automatic void drive_lane(int lane);
    if (taken_next[lane]) account_taken_beat(lane);

    if (current[lane] == null && send_queue[lane].size() > 0) begin
      current[lane]    = send_queue[lane].pop_front();
      beat_index[lane] = 0;
      presented[lane]  = 1'b0;
    end

    if (current[lane] != null &&
        (presented[lane] || random_range(0, 99) >= gap_percent[lane])) begin
      present_beat(lane);
      presented[lane] = 1'b1;
    end else begin
      present_idle(lane);
      presented[lane] = 1'b0;
      if (in_window()) window_idle[lane]++;
    end

    if (presented[lane] && !core_in_reset) begin
      if (in_ready[lane] === 1'b1) begin
        taken_next[lane] = 1'b1;
        presented[lane]  = 1'b0;
      end else begin
        refused_total[lane]++;
        if (in_window()) window_refused[lane]++;
        if (switch_watch[lane]) take_switch(lane);
      end
    end
  endfunction

  function automatic void monitor_lane(int lane);
    rxe_packet packet;
    string     complaint;
    if (core_in_reset) begin
      if (out_valid[lane] !== 1'b0 || in_ready[lane] !== 1'b0)
        fail($sformatf("lane %0d: verdict_valid %b ready %b while the core is in reset",
                       lane, out_valid[lane], in_ready[lane]));
      return;
    end
    if ($isunknown(out_valid[lane]) || $isunknown(in_ready[lane])) begin
      fail($sformatf("lane %0d: verdict_valid %b ready %b unknown", lane,
                     out_valid[lane], in_ready[lane]));
      return;
    end
    if (check_ready_rise && in_ready[lane] === 1'b1) ready_seen_after_release[lane] = 1'b1;
    if (out_valid[lane] !== 1'b1) return;
    if ($isunknown(out_flow[lane]) || $isunknown(out_action[lane]))
      fail($sformatf("lane %0d: verdict flow %h action %h unknown", lane,
                     out_flow[lane], out_action[lane]));
    complaint = model.retire(lane, out_flow[lane], out_action[lane], packet);
    if (complaint != "") fail(complaint);
    if (packet == null) return;
    if (packet.end_cycle < 0) begin
      fail($sformatf("lane %0d: verdict of packet %0d before its end beat was taken",
                     lane, packet.serial));
    end else if (packet.timed) begin
      int latency = int'(cycle - packet.end_cycle);
      latency_count[lane]++;
      if (latency > latency_max[lane]) latency_max[lane] = latency;
    end
  endfunction

  always @(negedge clk_core) begin
    if (judging) begin
      for (int lane = 0; lane < LANES; lane++) monitor_lane(lane);
      if (check_ready_rise && !core_in_reset && cycle == release_cycle + 4) begin
        for (int lane = 0; lane < LANES; lane++)
          if (!ready_seen_after_release[lane] && in_ready[lane] !== 1'b1)
            fail($sformatf("lane %0d: ready still low 4 cycles after the core reset release", lane));
        check_ready_rise = 1'b0;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (judging) drive_lane(lane);
      else present_idle(lane);
    end
  end

  // ====================================================================
  // Packets and waiting
  // ====================================================================

  function automatic rxe_packet make_packet(int lane, byte unsigned bytes [$]);
    byte unsigned data [];
    data = new[bytes.size()];
    foreach (bytes[i]) data[i] = bytes[i];
    return model.make_packet(lane, 16'(random32()), data);
  endfunction

  function automatic rxe_packet text_packet(int lane, string text);
    byte unsigned bytes [$];
    for (int i = 0; i < text.len(); i++) bytes.push_back(text[i]);
    return make_packet(lane, bytes);
  endfunction

  function automatic void append_text(ref byte unsigned bytes [$], input string text);
    for (int i = 0; i < text.len(); i++) bytes.push_back(text[i]);
  endfunction

  function automatic void send(rxe_packet packet);
    send_queue[packet.lane].push_back(packet);
  endfunction

  function automatic bit lanes_quiet();
    for (int lane = 0; lane < LANES; lane++)
      if (send_queue[lane].size() != 0 || current[lane] != null) return 1'b0;
    return model.outstanding() == 0;
  endfunction

  task automatic wait_quiet(int limit_cycles, string what);
    int waited = 0;
    while (!lanes_quiet() && waited < limit_cycles) begin
      @(negedge clk_core);
      waited++;
    end
    if (!lanes_quiet()) begin
      for (int lane = 0; lane < LANES; lane++)
        if (model.pending[lane].size() != 0 || send_queue[lane].size() != 0 || current[lane] != null)
          fail($sformatf("%s: lane %0d has %0d verdicts missing and %0d packets unsent after %0d cycles",
                         what, lane, model.pending[lane].size(), send_queue[lane].size(),
                         limit_cycles));
    end
    repeat (4) @(negedge clk_core);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  function automatic void expect_verdict(rxe_packet packet, bit [31:0] action, string what);
    if (packet.verdict !== action)
      fail($sformatf("model gives %h for %s (\"%s\"), the directed case expects %h",
                     packet.verdict, what, packet.printable(), action));
  endfunction

  // ====================================================================
  // Resets
  // ====================================================================

  // Asserted away from both clock edges, then released at a falling core edge.
  // Shortest core reset that the interface allows: 40 ns
  function automatic int reset_min_cycles();
    return int'($ceil(40.0 / period_ns)) + 1;
  endfunction

  task automatic assert_core_reset();
    if (verbose) $display("[%0t] core reset asserted", $time);
    rst_core_n    = 1'b0;
    core_in_reset = 1'b1;
    model.core_reset();
    for (int lane = 0; lane < LANES; lane++) begin
      current[lane]    = null;
      presented[lane]  = 1'b0;
      taken_next[lane] = 1'b0;
    end
  endtask

  task automatic release_core_reset(bit check_ready);
    @(negedge clk_core);
    rst_core_n       = 1'b1;
    core_in_reset    = 1'b0;
    release_cycle    = cycle;
    check_ready_rise = check_ready;
    foreach (ready_seen_after_release[lane]) ready_seen_after_release[lane] = 1'b0;
  endtask

  bit reg_in_reset = 1'b1;
  int reg_reset_cycles = 0;

  task automatic assert_reg_reset();
    rst_reg_n        = 1'b0;
    reg_in_reset     = 1'b1;
    reg_reset_cycles = 0;
  endtask

  task automatic release_reg_reset();
    @(negedge clk_reg);
    rst_reg_n    = 1'b1;
    reg_in_reset = 1'b0;
  endtask

  // ====================================================================
  // Register host
  // ====================================================================

  bit     reg_judging = 1'b0;
  bit     ack_before = 1'b0;
  bit     req_before = 1'b0;
  bit     access_is_read = 1'b0;
  int     reg_timeout = 400;
  int     ack_wait_last = 0;
  int     ack_wait_max = 0;
  longint reg_accesses = 0;
  bit     table_lo_known = 1'b0;
  bit [31:0] table_lo_cache = '0;
  bit [31:0] table_addr_last = '0;
  bit [31:0] table_hi_last = '0;

  always @(negedge clk_reg) begin
    if (reg_judging) begin
      if (reg_in_reset) begin
        reg_reset_cycles++;
        if (reg_reset_cycles >= 1 && reg_ack !== 1'b0)
          fail($sformatf("reg_ack %b while the register reset is asserted", reg_ack));
      end else if ($isunknown(reg_ack)) begin
        fail("reg_ack unknown");
      end else begin
        if (reg_ack === 1'b1 && !ack_before && reg_req !== 1'b1 && !req_before)
          fail("reg_ack rose with no request");
        if ((reg_ack !== 1'b1 || !access_is_read) && reg_rdata !== 32'h0)
          fail($sformatf("reg_rdata %h outside a read acknowledge", reg_rdata));
      end
      ack_before = (reg_ack === 1'b1);
      req_before = (reg_req === 1'b1);
    end
  end

  // One process performs every access, so that callers stay small.
  typedef struct {
    bit        write;
    bit [15:0] address;
    bit [31:0] data;
    int        probe_engine;
    int        probe_counter;
  } reg_op_t;

  reg_op_t         reg_ops [$];
  int              reg_issued = 0;
  int              reg_completed = 0;
  bit [31:0]       reg_result = '0;
  bit              reg_abort = 1'b0;
  longint unsigned probe_lower = 0;
  longint unsigned probe_upper = 0;

  initial begin : register_host
    forever begin
      reg_op_t op;
      int      waited;
      do @(negedge clk_reg); while (reg_ops.size() == 0);
      op = reg_ops.pop_front();
      reg_write      = op.write;
      reg_addr       = op.address;
      reg_wdata      = op.write ? op.data : random32();
      access_is_read = !op.write;
      reg_req        = 1'b1;
      if (op.probe_engine >= 0) probe_lower = model.retired[op.probe_engine][op.probe_counter];
      waited = 0;
      do begin
        @(negedge clk_reg);
        waited++;
      end while (reg_ack !== 1'b1 && !reg_abort && waited < reg_timeout);
      if (reg_abort) begin
        reg_req    = 1'b0;
        reg_result = 'x;
      end else begin
        if (reg_ack !== 1'b1)
          fail($sformatf("no acknowledge for %s of %h after %0d register cycles",
                         op.write ? "write" : "read", op.address, waited));
        if (op.probe_engine >= 0) probe_upper = model.started[op.probe_engine][op.probe_counter];
        ack_wait_last = waited;
        if (waited > ack_wait_max) ack_wait_max = waited;
        reg_result = reg_rdata;
        reg_accesses++;
        reg_req = 1'b0;
        waited  = 0;
        do begin
          @(negedge clk_reg);
          waited++;
        end while (reg_ack !== 1'b0 && waited < reg_timeout);
        if (reg_ack !== 1'b0)
          fail($sformatf("reg_ack still high %0d cycles after the request fell", waited));
      end
      reg_write = random32() & 1;
      reg_addr  = random32();
      reg_wdata = random32();
      reg_completed++;
    end
  end

  function automatic int reg_start(bit write, bit [15:0] address, bit [31:0] data,
                                   int probe_engine = -1, int probe_counter = -1);
    reg_op_t op;
    op.write         = write;
    op.address       = address;
    op.data          = data;
    op.probe_engine  = probe_engine;
    op.probe_counter = probe_counter;
    reg_ops.push_back(op);
    return reg_issued++;
  endfunction

  task automatic reg_finish(int ticket, output bit [31:0] data);
    while (reg_completed <= ticket) @(posedge clk_reg);
    data = reg_result;
  endtask

  task automatic reg_access(bit write, bit [15:0] address, bit [31:0] data,
                            output bit [31:0] result);
    reg_finish(reg_start(write, address, data), result);
  endtask

  task automatic reg_write32(bit [15:0] address, bit [31:0] data);
    bit [31:0] unused;
    reg_finish(reg_start(1'b1, address, data), unused);
  endtask

  task automatic reg_read32(bit [15:0] address, output bit [31:0] data);
    reg_finish(reg_start(1'b0, address, '0), data);
  endtask

  task automatic reg_expect(bit [15:0] address, bit [31:0] value, string what);
    bit [31:0] data;
    reg_read32(address, data);
    if (data !== value) fail($sformatf("%s: read %h from %h, expected %h", what, data, address, value));
  endtask

  // ====================================================================
  // Table loading
  // ====================================================================

  task automatic table_issue(int select, int index, bit [63:0] word, bit fill);
    bit [31:0] address_word = '0;
    address_word[31]    = fill;
    address_word[18:16] = select[2:0];
    address_word[8:0]   = index[8:0];
    reg_write32(ADDR_TABLE_ADDR, address_word);
    table_addr_last = address_word;
    if (!table_lo_known || table_lo_cache != word[31:0]) begin
      reg_write32(ADDR_TABLE_DATA_LO, word[31:0]);
      table_lo_cache = word[31:0];
      table_lo_known = 1'b1;
    end
    reg_write32(ADDR_TABLE_DATA_HI, word[63:32]);
    table_hi_last = word[63:32];
  endtask

  rxe_rule_loader loader;

  task automatic flush_tables();
    while (loader.problems.size() > 0) fail(loader.problems.pop_front());
    while (loader.ops.size() > 0) begin
      table_op_t op = loader.ops.pop_front();
      table_issue(op.select, op.index, op.word, op.fill);
    end
  endtask

  function automatic void table_write(int select, int index, bit [63:0] word);
    loader.write(select, index, word);
  endfunction

  function automatic void table_fill(int select, int index, bit [63:0] word);
    loader.fill(select, index, word);
  endfunction

  function automatic void load_string(string text, int first_node);
    loader.add_string(text, first_node);
  endfunction

  function automatic void load_node(int index, int next, int sibling, bit is_first, bit is_final,
                                    int dmin, int dmax, int history = 0, int low = 0,
                                    int high = 0);
    loader.add_node(index, next, sibling, is_first, is_final, dmin, dmax, history, low, high);
  endfunction

  function automatic void load_action(int index, int precedence, int counter, bit count,
                                      bit alert);
    loader.write(SELECT_ACTION, index,
                 action_word(verdict_of(index), precedence, counter, count, alert));
  endfunction

  function automatic void load_checker(int index, int trigger, int checker_node, int class_index,
                                       int minimum, int maximum);
    loader.write(SELECT_CHECKER, index,
                 checker_word(trigger, checker_node, class_index, minimum, maximum, 1'b1));
  endfunction

  function automatic bit [31:0] verdict_of(int action_index);
    return 32'hA500_0000 | (32'(action_index) << 12) | 32'(action_index * 7 + 1);
  endfunction

  // ====================================================================
  // Standard rule set
  // ====================================================================

  localparam int CLASS_LOWER = 0;
  localparam int CLASS_DIGIT = 1;
  localparam int CLASS_UPPER = 2;

  localparam int ACTION_ABC    = 1;
  localparam int ACTION_LOGIN  = 2;
  localparam int ACTION_FGHIJ  = 3;
  localparam int ACTION_OBAR   = 4;
  localparam int ACTION_ADDR   = 5;
  localparam int ACTION_PASSWD = 6;
  localparam int ACTION_SHADOW = 7;
  localparam int ACTION_REACH  = 8;
  localparam int ACTION_BEYOND = 9;
  localparam int ACTION_NEAR20 = 10;
  localparam int ACTION_NEAR23 = 11;
  localparam int ACTION_EVIL   = 13;
  localparam int ACTION_ADMIN  = 14;
  localparam int ACTION_WGET   = 15;
  localparam int ACTION_HOST   = 16;
  localparam int ACTION_SEQ    = 17;
  localparam int ACTION_GET    = 18;
  localparam int ACTION_USER   = 19;
  localparam int ACTION_FLOOD  = 20;
  localparam int ACTION_FAST2  = 28;
  localparam int ACTION_NUM    = 250;

  int    flood_counters [8] = '{0, 31, 32, 63, 64, 95, 126, 127};
  bit    flood_alerts [8] = '{0, 0, 0, 1, 0, 0, 1, 1};

  function automatic void clear_tables();
    table_fill(SELECT_SIGNATURE, 0, '0);
    table_fill(SELECT_CLASS, 0, '0);
    table_fill(SELECT_NODE, 0, '0);
    table_fill(SELECT_ACTION, 0, '0);
    table_fill(SELECT_CHECKER, 0, '0);
  endfunction

  // classes by ascending fills: digits, upper case, lower case
  function automatic void load_classes();
    table_fill(SELECT_CLASS, 8'h30, 64'(1) << CLASS_DIGIT);
    table_fill(SELECT_CLASS, 8'h3a, '0);
    table_fill(SELECT_CLASS, 8'h41, 64'(1) << CLASS_UPPER);
    table_fill(SELECT_CLASS, 8'h5b, '0);
    table_fill(SELECT_CLASS, 8'h61, 64'(1) << CLASS_LOWER);
    table_fill(SELECT_CLASS, 8'h7b, '0);
  endfunction

  localparam int RULES_BASIC   = 1;
  localparam int RULES_REVIEW  = 2;
  localparam int RULES_WEB     = 4;
  localparam int RULES_HISTORY = 8;
  localparam int RULES_FLOOD   = 16;
  localparam int RULES_TEXT    = RULES_BASIC | RULES_REVIEW | RULES_WEB;

  task automatic load_standard_rules(int groups);
    clear_tables();
    load_classes();
    if (groups & RULES_BASIC) build_basic_rules();
    if (groups & RULES_REVIEW) build_review_rules();
    if (groups & RULES_WEB) build_web_rules();
    if (groups & RULES_HISTORY) build_history_rules();
    if (groups & RULES_FLOOD) build_flood_rules();
    flush_tables();
  endtask

  // rules of the review cases
  function automatic void build_review_rules();
    // abc[a-z]{3,5}op, carried as abcx[a-z]{1,2}xxop
    load_string("abcx", 10);
    load_string("xxop", 12);
    load_node(10, 11, 0, 1, 0, 0, 0);
    load_node(11, 12, 0, 0, 0, 0, DISTANCE_ANY);
    load_node(12, ACTION_ABC, 0, 0, 1, 4, 5);
    load_checker(0, 10, 11, CLASS_LOWER, 1, 2);
    load_action(ACTION_ABC, 10, 1, 1, 0);

    // login.*passwd first, login.*shadow second as its sibling
    load_string("login", 20);
    load_string("passwd", 51);
    load_string("shadow", 53);
    load_node(20, 51, 50, 1, 0, 0, 0);
    load_node(51, ACTION_PASSWD, 0, 0, 1, 6, DISTANCE_ANY);
    load_node(50, 53, 0, 1, 0, 0, 0);
    load_node(53, ACTION_SHADOW, 0, 0, 1, 6, DISTANCE_ANY);
    load_action(ACTION_PASSWD, 40, 6, 1, 0);
    load_action(ACTION_SHADOW, 40, 7, 1, 1);

    // login[a-z]{3,5}token, checker node first because login activates passwd
    load_string("token", 22);
    load_node(21, 22, 0, 1, 0, 0, DISTANCE_ANY);
    load_node(22, ACTION_LOGIN, 0, 0, 1, 5, 7);
    load_checker(1, 20, 21, CLASS_LOWER, 3, 5);
    load_action(ACTION_LOGIN, 20, 2, 1, 1);

    // ABCDE[a-z]{3}FGHIJ and ABCDE[a-z]{2}obar share ABCDE
    load_string("ABCDE", 30);
    load_string("FGHIJ", 32);
    load_string("obar", 35);
    load_node(30, 31, 33, 1, 0, 0, 0);
    load_node(31, 32, 0, 0, 0, 0, DISTANCE_ANY);
    load_node(32, ACTION_FGHIJ, 0, 0, 1, 5, 5);
    load_node(33, 34, 0, 1, 0, 0, 0);
    load_node(34, 35, 0, 0, 0, 0, DISTANCE_ANY);
    load_node(35, ACTION_OBAR, 0, 0, 1, 4, 4);
    load_checker(2, 30, 31, CLASS_LOWER, 3, 3);
    load_checker(3, 30, 34, CLASS_LOWER, 2, 2);
    load_action(ACTION_FGHIJ, 30, 3, 1, 0);
    load_action(ACTION_OBAR, 30, 4, 1, 0);

    // addr[0-9]{1,3}\.1\.2
    load_string("addr", 40);
    load_string(".1.2", 42);
    load_node(40, 41, 0, 1, 0, 0, 0);
    load_node(41, 42, 0, 0, 0, 0, DISTANCE_ANY);
    load_node(42, ACTION_ADDR, 0, 0, 1, 4, 6);
    load_checker(4, 40, 41, CLASS_DIGIT, 1, 3);
    load_action(ACTION_ADDR, 5, 5, 1, 1);
  endfunction

  // rules of ordinary text and numbers
  function automatic void build_basic_rules();
    // num=[0-9]{2,4}, the checker node is final
    load_string("num=", 70);
    load_node(70, 71, 0, 1, 0, 0, 0);
    load_node(71, ACTION_NUM, 0, 0, 1, 0, DISTANCE_ANY);
    load_checker(5, 70, 71, CLASS_DIGIT, 2, 4);
    load_action(ACTION_NUM, 6, 12, 1, 0);

    // single strings
    load_string("evil", 80);
    load_string("admin", 81);
    load_string("wget ", 82);
    load_node(80, ACTION_EVIL, 0, 1, 1, 0, 0);
    load_node(81, ACTION_ADMIN, 0, 1, 1, 0, 0);
    load_node(82, ACTION_WGET, 0, 1, 1, 0, 0);
    load_action(ACTION_EVIL, 60, 13, 1, 1);
    load_action(ACTION_ADMIN, 61, 14, 1, 0);
    load_action(ACTION_WGET, 62, 15, 0, 0);

    // host=[a-z]{2,10}\.com
    load_string("host=", 90);
    load_string(".com", 92);
    load_node(90, 91, 0, 1, 0, 0, 0);
    load_node(91, 92, 0, 0, 0, 0, DISTANCE_ANY);
    load_node(92, ACTION_HOST, 0, 0, 1, 4, 12);
    load_checker(6, 90, 91, CLASS_LOWER, 2, 10);
    load_action(ACTION_HOST, 15, 16, 1, 0);

    // seq=[0-9]{2,6}&ack
    load_string("seq=", 95);
    load_string("&ack", 97);
    load_node(95, 96, 0, 1, 0, 0, 0);
    load_node(96, 97, 0, 0, 0, 0, DISTANCE_ANY);
    load_node(97, ACTION_SEQ, 0, 0, 1, 4, 8);
    load_checker(7, 95, 96, CLASS_DIGIT, 2, 6);
    load_action(ACTION_SEQ, 16, 17, 1, 0);
  endfunction

  // GET /.{0,40}HTTP/ and a history check on " user="
  function automatic void build_web_rules();
    load_string("GET /", 100);
    load_string("HTTP/", 101);
    load_node(100, 101, 0, 1, 0, 0, 0);
    load_node(101, ACTION_GET, 0, 0, 1, 5, 45);
    load_action(ACTION_GET, 17, 18, 1, 0);
    load_string("user=", 105);
    load_node(105, ACTION_USER, 0, 1, 1, 0, 0, 5, " ", " ");
    load_action(ACTION_USER, 18, 19, 1, 0);
  endfunction

  // history at the reach and one byte beyond
  function automatic void build_history_rules();
    load_string("qqqq", 60);
    load_node(60, ACTION_REACH, 61, 1, 1, 0, 0, HISTORY_REACH, "M", "M");
    load_node(61, ACTION_BEYOND, 0, 1, 1, 0, 0, HISTORY_REACH + 1, 0, 255);
    load_action(ACTION_REACH, 1, 8, 1, 1);
    load_action(ACTION_BEYOND, 50, 9, 1, 1);

    // history near the packet start
    load_string("kkkk", 64);
    load_node(64, ACTION_NEAR20, 65, 1, 1, 0, 0, 20, "A", "M");
    load_node(65, ACTION_NEAR23, 0, 1, 1, 0, 0, 23, "A", "M");
    load_action(ACTION_NEAR20, 2, 10, 1, 0);
    load_action(ACTION_NEAR23, 3, 11, 1, 0);
  endfunction

  // one-beat flood words, fast with a sibling
  function automatic void build_flood_rules();
    for (int i = 0; i < 8; i++) begin
      load_string(stimulus.flood_words[i], 110 + i);
      load_node(110 + i, ACTION_FLOOD + i, (i == 4) ? 118 : 0, 1, 1, 0, 0);
      load_action(ACTION_FLOOD + i, 70 + i, flood_counters[i], 1, flood_alerts[i]);
    end
    load_node(118, ACTION_FAST2, 0, 1, 1, 0, 0);
    load_action(ACTION_FAST2, 69, 100, 1, 0);
  endfunction

  // ====================================================================
  // Start-up and final checks
  // ====================================================================

  task automatic power_up();
    for (int lane = 0; lane < LANES; lane++) begin
      present_idle(lane);
      current[lane]     = null;
      gap_percent[lane] = 0;
    end
    rst_core_n    = 1'b0;
    rst_reg_n     = 1'b0;
    core_in_reset = 1'b1;
    reg_in_reset  = 1'b1;
    repeat (3) @(negedge clk_core);
    judging = 1'b1;
    repeat (2) @(negedge clk_reg);
    reg_judging = 1'b1;
    repeat (3) @(negedge clk_reg);
    release_reg_reset();
    release_core_reset(1'b1);
    core_cycles(8);
  endtask

  // Every counter in use is read, the high halves on one engine a run.
  task automatic check_counters(string what);
    int high_engine = seed % LANES;
    for (int e = 0; e < LANES; e++)
      for (int i = 0; i < COUNTERS; i++) begin
        bit [31:0] low, high = '0;
        longint unsigned want = model.retired[e][i];
        if (want == 0 && model.started[e][i] == 0) continue;
        reg_read32(rxe_cluster_model::count_lo_address(e, i), low);
        if (e == high_engine || want > 32'hffff_ffff)
          reg_read32(rxe_cluster_model::count_lo_address(e, i) + 16'h4, high);
        if ({high, low} !== want)
          fail($sformatf("%s: engine %0d counter %0d reads %0d, expected %0d",
                         what, e, i, {high, low}, want));
      end
  endtask

  // every logged alert against the model, then release the log
  int log_skipped = 0;

  task automatic check_log(string what, bit exact, bit free_log, bit read_entries = 1'b1,
                           int stride = 1);
    bit [31:0] head, tail, dropped;
    int        skipped_total = 0;
    reg_read32(ADDR_ALERT_HEAD, head);
    reg_read32(ADDR_ALERT_TAIL, tail);
    reg_read32(ADDR_ALERT_DROPPED, dropped);
    if (head[31:16] != 0 || tail[31:16] != 0)
      fail($sformatf("%s: ALERT_HEAD %h or ALERT_TAIL %h above 16 bits", what, head, tail));
    // A log out of range is not walked, which could take 65,536 reads.
    if (16'(head - tail) > LOG_ENTRIES) begin
      fail($sformatf("%s: %0d entries outstanding in a %0d-entry log", what,
                     16'(head - tail), LOG_ENTRIES));
      read_entries = 1'b0;
    end
    for (bit [15:0] seq = tail[15:0]; read_entries && seq != head[15:0]; seq++) begin
      bit [31:0] low, high;
      int        skipped;
      string     complaint;
      if (stride > 1 && seq % stride != 0 && 16'(head - seq) > 8) continue;
      reg_read32(rxe_cluster_model::log_lo_address(seq % LOG_ENTRIES), low);
      reg_read32(rxe_cluster_model::log_lo_address(seq % LOG_ENTRIES) + 16'h4, high);
      complaint = model.check_log_entry(seq, {high, low}, skipped);
      if (complaint != "") begin
        fail({what, ": ", complaint});
        if (verbose)
          for (int k = 0; k < model.alerts[int'(low[9:8])].size(); k++)
            $display("  engine %0d alert %0d: action %0d flow %h offset %0d", low[9:8], k,
                     model.alerts[int'(low[9:8])][k].action, model.alerts[int'(low[9:8])][k].flow,
                     model.alerts[int'(low[9:8])][k].offset);
      end
      skipped_total += skipped;
    end
    if (int'(head[15:0]) + int'(dropped) != model.alerts_total)
      fail($sformatf("%s: ALERT_HEAD %0d + ALERT_DROPPED %0d differ from the %0d alerts raised",
                     what, head, dropped, model.alerts_total));
    if (exact && dropped != 0)
      fail($sformatf("%s: %0d alerts dropped where none may be", what, dropped));
    if (exact && read_entries && skipped_total != 0)
      fail($sformatf("%s: %0d alerts missing from the log", what, skipped_total));
    $display("%s: log head %0d tail %0d dropped %0d, %0d alerts raised, %0d not logged",
             what, head, tail, dropped, model.alerts_total, skipped_total);
    log_skipped = skipped_total;
    if (free_log) reg_write32(ADDR_ALERT_TAIL, head);
  endtask

  task automatic final_checks(string what, bit read_log = 1'b0);
    wait_quiet(20000, what);
    check_counters(what);
    check_log(what, 1'b0, 1'b0, read_log);
  endtask

  // ====================================================================
  // Payload generation
  // ====================================================================

  bit flood_on = 1'b0;
  bit [LANES-1:0] flood_lanes = '1;
  bit flood_alerts_only = 1'b0;

  always @(negedge clk_core) begin
    if (flood_on)
      for (int lane = 0; lane < LANES; lane++)
        while (flood_lanes[lane] && send_queue[lane].size() < 4)
          send(stimulus.one_beat_packet(lane, flood_alerts_only));
  end

  function automatic void clear_statistics();
    for (int lane = 0; lane < LANES; lane++) begin
      window_bytes[lane]   = 0;
      window_visits[lane]  = 0;
      window_refused[lane] = 0;
      window_idle[lane]    = 0;
      refused_total[lane]  = 0;
    end
  endfunction

  // ====================================================================
  // Test: workload
  // ====================================================================

  task automatic test_workload();
    int     window_cycles;
    int     excess [LANES];
    real    engine_bits [LANES];
    real    lowest = 1.0e9;
    real    cluster_bits = 0.0;
    real    visits = 0.0;
    longint beats_queued [LANES];
    realtime window_start_ns, window_end_ns;

    if (!$value$plusargs("cycles=%d", window_cycles)) window_cycles = 6000;
    load_standard_rules(RULES_TEXT);

    for (int lane = 0; lane < LANES; lane++) begin
      excess[lane]       = 0;
      beats_queued[lane] = 0;
      while (beats_queued[lane] < window_cycles + 400) begin
        rxe_packet packet = stimulus.traffic_packet(lane, excess[lane], 1500, 10, 1'b0);
        send(packet);
        beats_queued[lane] += packet.beats();
      end
    end

    clear_statistics();
    @(negedge clk_core);
    window_start = cycle + 24;
    window_end   = window_start + window_cycles;
    while (cycle < window_start) @(negedge clk_core);
    window_start_ns = $realtime;
    while (cycle <= window_end + 1) @(negedge clk_core);
    window_end_ns = $realtime;
    @(negedge clk_core);

    for (int lane = 0; lane < LANES; lane++) begin
      engine_bits[lane] = real'(window_bytes[lane] * 8) / real'(window_cycles);
      cluster_bits += engine_bits[lane];
      if (engine_bits[lane] < lowest) lowest = engine_bits[lane];
      visits += real'(window_visits[lane]) / real'(window_cycles);
      $display("lane %0d: %0d bytes, %0d visits, %0d refused, %0d idle in %0d cycles, %0.3f bits a cycle",
               lane, window_bytes[lane], window_visits[lane], window_refused[lane],
               window_idle[lane], window_cycles, engine_bits[lane]);
      if (window_idle[lane] != 0)
        fail($sformatf("lane %0d: source left %0d cycles idle in the window", lane, window_idle[lane]));
      if (window_refused[lane] != 0)
        fail($sformatf("lane %0d: %0d beats refused within the burst bound", lane, window_refused[lane]));
    end
    visits = visits / LANES;
    $display("FIGURE cluster_bits_per_cycle %0.3f", cluster_bits);
    $display("FIGURE engine_bits_per_cycle %0.3f", lowest);
    $display("FIGURE events_per_cycle %0.3f", visits);
    $display("FIGURE workload_start_ns %0.1f", window_start_ns);
    $display("FIGURE workload_end_ns %0.1f", window_end_ns);
    if (visits < 0.9 || visits > 1.0)
      fail($sformatf("workload event rate %0.3f a beat is outside 0.9 to 1.0", visits));
    if (stimulus.worst_excess > BURST_ALLOWANCE)
      fail($sformatf("workload stimulus exceeds the burst bound by %0d", stimulus.worst_excess));
    window_start = -1;
    final_checks("workload");
  endtask

  // ====================================================================
  // Test: latency
  // ====================================================================

  task automatic test_latency();
    int worst = 0;
    load_standard_rules(RULES_BASIC | RULES_REVIEW);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int tail = 0; tail < 8; tail++) begin
        rxe_packet packet;
        byte unsigned bytes [$];
        repeat (4 + tail + 4 * (tail % 3)) bytes.push_back(".");
        append_text(bytes, "evil");
        packet = make_packet(lane, bytes);
        packet.timed = 1'b1;
        if (packet.visit_total() != 1 || packet.visits[0].beat != packet.beats() - 1)
          fail($sformatf("latency packet \"%s\" has %0d visits", packet.printable(), packet.visit_total()));
        expect_verdict(packet, verdict_of(ACTION_EVIL), "evil in the end beat");
        send(packet);
        wait_quiet(200, "latency");
        core_cycles(random_range(0, 3));
      end
      $display("lane %0d: verdict latency %0d cycles (%0d packets)", lane, latency_max[lane],
               latency_count[lane]);
      if (latency_count[lane] != 8)
        fail($sformatf("lane %0d: %0d latency samples", lane, latency_count[lane]));
      if (latency_max[lane] > 16)
        fail($sformatf("lane %0d: verdict latency %0d cycles above 16", lane, latency_max[lane]));
      if (latency_max[lane] > worst) worst = latency_max[lane];
    end
    $display("FIGURE verdict_latency_cycles %0d", worst);

    // end beat events from checkers, stream idle after each packet
    for (int lane = 0; lane < LANES; lane++) begin
      rxe_packet packet;
      packet = text_packet(lane, "ABCDEfoobar");
      expect_verdict(packet, verdict_of(ACTION_OBAR), "ABCDEfoobar");
      send(packet);
      wait_quiet(200, "latency");
      packet = text_packet(lane, "......num=12");
      expect_verdict(packet, verdict_of(ACTION_NUM), "num=12 at the end");
      send(packet);
      wait_quiet(200, "latency");
      packet = text_packet(lane, "loginbobtoken");
      expect_verdict(packet, verdict_of(ACTION_LOGIN), "loginbobtoken");
      send(packet);
      wait_quiet(200, "latency");
      packet = text_packet(lane, "abc");
      expect_verdict(packet, 32'h0, "event-free packet");
      send(packet);
      wait_quiet(200, "latency");
    end
    final_checks("latency");

    // The long packets share this run, since the bench takes at most
    // twelve runs.
    long_packet_cases();
    node_age_cases();
    final_checks("long", 1'b1);
  endtask

  // ====================================================================
  // Test: directed cases
  // ====================================================================

  typedef struct {
    string text;
    int    prefix;
    int    action;
  } directed_case_t;

  task automatic check_registers_basic();
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_SCRATCH, 32'h0, "SCRATCH after reset");
    reg_expect(ADDR_ALERT_HEAD, 32'h0, "ALERT_HEAD after reset");
    reg_expect(ADDR_ALERT_TAIL, 32'h0, "ALERT_TAIL after reset");
    reg_expect(ADDR_ALERT_DROPPED, 32'h0, "ALERT_DROPPED after reset");
    reg_write32(ADDR_SCRATCH, 32'h5a5a_c3c3);
    reg_expect(ADDR_SCRATCH, 32'h5a5a_c3c3, "SCRATCH");
    reg_write32(ADDR_SCRATCH, 32'ha5a5_3c3c);
    reg_expect(ADDR_SCRATCH, 32'ha5a5_3c3c, "SCRATCH");
    reg_write32(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write32(ADDR_ALERT_HEAD, 32'h5);
    reg_expect(ADDR_ALERT_HEAD, 32'h0, "ALERT_HEAD after a write");
    reg_write32(ADDR_ALERT_DROPPED, 32'h5);
    reg_expect(ADDR_ALERT_DROPPED, 32'h0, "ALERT_DROPPED after a write");
    reg_write32(16'h0030, 32'hffff_ffff);
    reg_expect(16'h0030, 32'h0, "unmapped 0x0030");
    reg_expect(16'h000c, 32'h0, "unmapped 0x000c");
    reg_expect(16'h0ffc, 32'h0, "unmapped 0x0ffc");
    reg_write32(rxe_cluster_model::count_lo_address(1, 5), 32'h1234);
    reg_expect(rxe_cluster_model::count_lo_address(1, 5), 32'h0, "COUNT_LO after a write");
    reg_expect(ADDR_SCRATCH, 32'ha5a5_3c3c, "SCRATCH after other writes");
  endtask

  task automatic test_directed();
    directed_case_t cases [$];
    rxe_packet packet;

    check_registers_basic();
    load_standard_rules(RULES_TEXT | RULES_HISTORY);
    reg_expect(ADDR_TABLE_ADDR, table_addr_last, "TABLE_ADDR read back");
    reg_expect(ADDR_TABLE_DATA_LO, table_lo_cache, "TABLE_DATA_LO read back");
    reg_expect(ADDR_TABLE_DATA_HI, table_hi_last, "TABLE_DATA_HI read back");

    // repetition bounds and a trigger after a broken run
    cases.push_back('{"abcxxxxop", -1, ACTION_ABC});
    cases.push_back('{"abcxxxxxxop", -1, 0});
    cases.push_back('{"abcxxxxxop", -1, ACTION_ABC});
    cases.push_back('{"loginbobtoken", -1, ACTION_LOGIN});
    cases.push_back('{"loginbtoken", -1, 0});
    cases.push_back('{"loginbobbobtoken", -1, 0});
    cases.push_back('{"ABCDEfoobar", -1, ACTION_OBAR});
    cases.push_back('{"ABCDE12xyzFGHIJ", -1, 0});
    cases.push_back('{"ABCDExyzFGHIJ", -1, ACTION_FGHIJ});
    cases.push_back('{"ABCDExyFGHIJ", -1, 0});
    cases.push_back('{"addr10.1.2.3", -1, ACTION_ADDR});
    cases.push_back('{"addr1234.1.2", -1, 0});
    cases.push_back('{"addraddr7.1.2", 0, ACTION_ADDR});
    cases.push_back('{"addraddr7.1.2", -1, ACTION_ADDR});
    cases.push_back('{"num=12", -1, ACTION_NUM});
    cases.push_back('{"num=1", -1, 0});
    cases.push_back('{"num=12345", -1, ACTION_NUM});
    cases.push_back('{"host=example.com", -1, ACTION_HOST});
    cases.push_back('{"host=a.com", -1, 0});
    cases.push_back('{"seq=123&ack", -1, ACTION_SEQ});
    // siblings and equal priorities
    cases.push_back('{"login=root; cat /etc/shadow", -1, ACTION_SHADOW});
    cases.push_back('{"login: cat /etc/passwd", -1, ACTION_PASSWD});
    cases.push_back('{"login /etc/passwd /etc/shadow", -1, ACTION_PASSWD});
    cases.push_back('{"login /etc/shadow /etc/passwd", -1, ACTION_SHADOW});
    cases.push_back('{"cat /etc/shadow", -1, 0});
    // distances, history near the string, priorities
    cases.push_back('{"GET /index.html HTTP/1.1", -1, ACTION_GET});
    cases.push_back('{"GET /HTTP/", -1, ACTION_GET});
    cases.push_back('{"GET /aaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaHTTP/", -1, ACTION_GET});
    cases.push_back('{"GET /aaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaHTTP/", -1, 0});
    cases.push_back('{"GET HTTP/", -1, 0});
    cases.push_back('{"a user=bob", -1, ACTION_USER});
    cases.push_back('{"xuser=bob", -1, 0});
    cases.push_back('{"xxevil evil admin", -1, ACTION_ADMIN});
    cases.push_back('{"evi", -1, 0});
    cases.push_back('{"e", -1, 0});

    foreach (cases[i]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        byte unsigned bytes [$];
        int prefix = (cases[i].prefix >= 0) ? cases[i].prefix : (lane + i) % 4;
        repeat (prefix) bytes.push_back(".");
        append_text(bytes, cases[i].text);
        packet = make_packet(lane, bytes);
        expect_verdict(packet, (cases[i].action == 0) ? 32'h0 : verdict_of(cases[i].action),
                       cases[i].text);
        send(packet);
      end
    end
    wait_quiet(2000, "directed cases");

    // no match across packets, and lanes past the end carry the rest of a string
    for (int lane = 0; lane < LANES; lane++) begin
      packet = text_packet(lane, "xxev");
      send(packet);
      packet = text_packet(lane, "ilxx");
      send(packet);
      packet = text_packet(lane, "xxxxevi");
      packet.pad = "l";
      expect_verdict(packet, 32'h0, "evi with l past the end");
      send(packet);
      packet = text_packet(lane, "xxxxe");
      packet.pad = "v";
      send(packet);
    end
    wait_quiet(2000, "packet boundaries");
    strings_past_the_end();

    // history at 768 and 769 bytes, queue held full on every lane
    for (int lane = 0; lane < LANES; lane++)
      for (int copy = 0; copy < 2; copy++) begin
        int expected, reach, beyond;
        packet = stimulus.reach_packet(lane, expected);
        reach  = stimulus.count_matches(packet, ACTION_REACH);
        beyond = stimulus.count_matches(packet, ACTION_BEYOND);
        if (reach != expected || beyond != 0)
          fail($sformatf("model finds %0d matches at the reach and %0d beyond, expected %0d and 0",
                         reach, beyond, expected));
        send(packet);
      end
    wait_quiet(20000, "history reach");
    for (int lane = 0; lane < LANES; lane++)
      if (refused_total[lane] == 0)
        fail($sformatf("lane %0d: queue never filled during the history reach case", lane));

    // back-to-back short packets, checks on bytes 0 to 19 of each
    for (int lane = 0; lane < LANES; lane++)
      for (int copy = 0; copy < 8; copy++) begin
        int expect20, expect23;
        packet = stimulus.near_packet(lane, expect20, expect23);
        if (stimulus.count_matches(packet, ACTION_NEAR20) != expect20 ||
            stimulus.count_matches(packet, ACTION_NEAR23) != expect23)
          fail("model disagrees with the history count near the packet start");
        send(packet);
      end
    wait_quiet(4000, "history near the start");

    lane0_string_after_open();
    repetition_cases();
    final_checks("directed", 1'b1);
  endtask

  // Strings whose last bytes lie in the lanes past a short end beat, for
  // every end beat length and every lane they can end in
  task automatic strings_past_the_end();
    string     texts [2] = '{"evil", "admin"};
    rxe_packet packet;
    int        sent = 0;
    for (int lane = 0; lane < LANES; lane++)
      for (int bytes = 1; bytes < 4; bytes++)
        for (int past = 1; past <= 4 - bytes; past++)
          foreach (texts[t]) begin
            byte unsigned data [$];
            int held = texts[t].len() - past;
            repeat (4 + bytes - held) data.push_back(".");
            append_text(data, texts[t].substr(0, held - 1));
            packet = make_packet(lane, data);
            for (int i = held; i < texts[t].len(); i++) packet.after_end.push_back(texts[t][i]);
            expect_verdict(packet, 32'h0, $sformatf("%s ending %0d lanes past a %0d-byte end beat",
                                                    texts[t], past, bytes));
            send(packet);
            sent++;
          end
    wait_quiet(2000, "strings past the end");
    $display("strings past the end of a short end beat: %0d packets", sent);
  endtask

  // True when a string ends in lane 0 of a beat that follows an open, and an
  // open of another checker falls in the string's own beat.
  function automatic bit opens_around_lane0_string(rxe_packet packet);
    foreach (packet.events[i])
      if (packet.events[i].kind == EVENT_STRING && packet.events[i].offset % 4 == 0)
        foreach (packet.events[j])
          if (packet.events[j].kind == EVENT_CHECKER && packet.events[j].opens != 0 &&
              packet.events[j].beat == packet.events[i].beat - 1)
            foreach (packet.events[m])
              if (packet.events[m].kind == EVENT_CHECKER && packet.events[m].opens != 0 &&
                  packet.events[m].beat == packet.events[i].beat &&
                  packet.events[m].checker_index != packet.events[j].checker_index)
                return 1'b1;
    return 1'b0;
  endfunction

  // login opens at the byte before = of host= or num=, which lands in lane
  // 0, and the trigger that = ends opens its own checker in the same beat.
  task automatic lane0_string_after_open();
    string     texts [2] = '{"...loginhost=ab.com", "....loginnum=12"};
    int        actions [2] = '{ACTION_HOST, ACTION_NUM};
    rxe_packet packet;
    foreach (texts[i])
      for (int lane = 0; lane < LANES; lane++) begin
        packet = text_packet(lane, texts[i]);
        if (!opens_around_lane0_string(packet))
          fail($sformatf("model: \"%s\" has no open on either side of a lane 0 string", texts[i]));
        expect_verdict(packet, verdict_of(actions[i]), "lane 0 trigger after an open");
        send(packet);
      end
    wait_quiet(2000, "lane 0 trigger after an open");
    $display("lane 0 trigger after an open: %0d packets a lane sent", 2);
  endtask

  // ====================================================================
  // Repetitions after every trigger
  // ====================================================================

  // Each text on every lane with 0 to 3 leading bytes, so that the bytes
  // take every place in the beat.
  task automatic send_placements(string texts [$], bit [31:0] verdicts [$], string what);
    foreach (texts[i])
      for (int lane = 0; lane < LANES; lane++)
        for (int lead = 0; lead < 4; lead++) begin
          byte unsigned bytes [$];
          rxe_packet    packet;
          repeat (lead) bytes.push_back(".");
          append_text(bytes, texts[i]);
          packet = make_packet(lane, bytes);
          expect_verdict(packet, verdicts[i], $sformatf("%s after %0d bytes", texts[i], lead));
          send(packet);
        end
    wait_quiet(4000, what);
    $display("%s: %0d texts at 4 placements on every lane", what, texts.size());
  endtask

  // 9abc[a-z]{2,8}XYZ1 in the words of the specification. The run of the
  // first 9abc opens and breaks before the second 9abc, whose own run
  // gives the window before XYZ1.
  task automatic trigger_after_broken_run();
    clear_tables();
    load_classes();
    table_write(SELECT_SIGNATURE, 8'heb, 64'h001C_0000_3961_6263);
    table_write(SELECT_SIGNATURE, 8'h22, 64'h003C_0000_5859_5A31);
    table_write(SELECT_NODE, 1, 64'h0000_0000_0004_0002);
    table_write(SELECT_NODE, 2, 64'h0000_003F_E000_0003);
    table_write(SELECT_NODE, 3, 64'h0000_0001_4048_0000);
    table_write(SELECT_CHECKER, 0, 64'h8000_0008_0200_0401);
    table_write(SELECT_ACTION, 0, 64'h0000_0101_0000_4242);
    flush_tables();
    send_placements('{"9abcdefg9abcqqXYZ1", "9abcdefgXYZ1", "9abcdefg9abcqXYZ1",
                      "9abcdefghijklXYZ1"},
                    '{32'h4242, 32'h4242, 32'h0, 32'h0}, "trigger after a broken run");
  endtask

  // user[a-z]{6,8}1234, user[a-z]{1,5}abcd and user[a-z]{2,3}WXYZ12, whose
  // trigger bytes are in the class, so that a later user falls inside the
  // run of an earlier one.
  localparam int NODE_USER      = 140;
  localparam int NODE_USER_RUN  = 141;
  localparam int NODE_DIGITS    = 142;
  localparam int NODE_LETTERS   = 143;
  localparam int ACTION_RETRIGGER = 12;

  function automatic void user_rule(string final_text, int final_node, int minimum,
                                    int maximum);
    clear_tables();
    load_classes();
    load_string("user", NODE_USER);
    load_string(final_text, final_node);
    load_node(NODE_USER, NODE_USER_RUN, 0, 1, 0, 0, 0);
    load_node(NODE_USER_RUN, final_node, 0, 0, 0, 0, DISTANCE_ANY);
    load_node(final_node, ACTION_RETRIGGER, 0, 0, 1, final_text.len(),
              final_text.len() + maximum - minimum);
    load_checker(7, NODE_USER, NODE_USER_RUN, CLASS_LOWER, minimum, maximum);
    load_action(ACTION_RETRIGGER, 90, 120, 1'b1, 1'b0);
  endfunction

  task automatic triggers_inside_runs();
    bit [31:0] hit = verdict_of(ACTION_RETRIGGER);

    user_rule("1234", NODE_DIGITS, 6, 8);
    flush_tables();
    send_placements('{"userqquservwxyzz1234", "userxuseryz1234", "useruseruser1234",
                      "useruservwxyz1234", "userxyzuserab1234", "userabcde1234"},
                    '{hit, hit, hit, 32'h0, 32'h0, 32'h0}, "user[a-z]{6,8}1234");

    user_rule("abcd", NODE_LETTERS, 1, 5);
    flush_tables();
    send_placements('{"userxuserabcd", "useruserabcd", "useruseruserabcd", "userabcd",
                      "userxxxxxxabcd"},
                    '{hit, hit, hit, 32'h0, 32'h0}, "user[a-z]{1,5}abcd");

    // the byte before a six-byte string lies up to two beats back
    user_rule("WXYZ12", NODE_DIGITS, 2, 3);
    flush_tables();
    send_placements('{"userabWXYZ12", "userabcWXYZ12", "useraWXYZ12", "userabcdWXYZ12",
                      "useruserabWXYZ12"},
                    '{hit, hit, 32'h0, 32'h0, hit}, "user[a-z]{2,3}WXYZ12");
  endtask

  // start then end! anywhere later, beside ABC#[a-z]{2,} whose checker
  // node is final with action 7 in its next field, in the words of the
  // specification. The open must leave node 7 as start set it.
  task automatic final_checker_beside_rule();
    clear_tables();
    load_classes();
    table_write(SELECT_SIGNATURE, 8'hb6, 64'h014D_0073_7461_7274);
    table_write(SELECT_SIGNATURE, 8'h7b, 64'h007C_0000_656E_6421);
    table_write(SELECT_SIGNATURE, 8'ha6, 64'h01EC_0000_4142_4323);
    table_write(SELECT_NODE, 20, 64'h0000_0000_0004_0007);
    table_write(SELECT_NODE, 7, 64'h0000_003F_E048_0009);
    table_write(SELECT_NODE, 30, 64'h0000_0000_0004_001F);
    table_write(SELECT_NODE, 31, 64'h0000_003F_E008_0007);
    table_write(SELECT_CHECKER, 0, 64'h8000_00FF_0200_3E1E);
    table_write(SELECT_ACTION, 9, 64'h0000_0905_0000_0099);
    table_write(SELECT_ACTION, 7, 64'h0000_0701_0000_0077);
    flush_tables();
    send_placements('{"start..ABC#xyz....end!", "start..ABC#x..end!", "ABC#xy..end!",
                      "ABC#xy..start..end!"},
                    '{32'h99, 32'h99, 32'h77, 32'h99}, "repetition rule beside another rule");
  endtask

  function automatic string letters(int count);
    string text = "";
    for (int i = 0; i < count; i++) text = {text, string'(8'h62 + 8'(i % 25))};
    return text;
  endfunction

  // qaze[a-z]{250,255}Z1Z1, whose counts reach the far end of the trigger
  // record, with a second qaze inside the run of the first
  task automatic deep_runs();
    bit [31:0] hit = verdict_of(ACTION_RETRIGGER);
    clear_tables();
    load_classes();
    load_string("qaze", NODE_USER);
    load_string("Z1Z1", NODE_DIGITS);
    load_node(NODE_USER, NODE_USER_RUN, 0, 1, 0, 0, 0);
    load_node(NODE_USER_RUN, NODE_DIGITS, 0, 0, 0, 0, DISTANCE_ANY);
    load_node(NODE_DIGITS, ACTION_RETRIGGER, 0, 0, 1, 4, 9);
    load_checker(3, NODE_USER, NODE_USER_RUN, CLASS_LOWER, 250, 255);
    load_action(ACTION_RETRIGGER, 90, 120, 1'b1, 1'b0);
    flush_tables();
    send_placements('{{"qaze", letters(249), "Z1Z1"}, {"qaze", letters(250), "Z1Z1"},
                      {"qaze", letters(255), "Z1Z1"}, {"qaze", letters(256), "Z1Z1"},
                      {"qaze", letters(10), "qaze", letters(252), "Z1Z1"},
                      {"qaze", letters(2), "qaze", letters(245), "Z1Z1"}},
                    '{32'h0, hit, hit, 32'h0, hit, hit}, "qaze[a-z]{250,255}Z1Z1");
  endtask

  task automatic repetition_cases();
    trigger_after_broken_run();
    triggers_inside_runs();
    deep_runs();
    final_checker_beside_rule();
    later_trigger_cases();
  endtask

  // ====================================================================
  // Repetitions after a later component
  // ====================================================================

  // A literal table word must be the word that the model's layout gives.
  function automatic void expect_word(bit [63:0] literal, bit [63:0] built, string what);
    if (literal !== built)
      fail($sformatf("%s: literal word %h, the field layout gives %h", what, literal, built));
  endfunction

  // AAAA.{3,10}user[a-z0-9]{1,8}1234 in the words of the specification.
  // user is a candidate trigger of checker 0 and a trigger only where node
  // 2 passes, 7 to 14 bytes after AAAA.
  localparam bit [63:0] WORD_AAAA     = 64'h001C_0000_4141_4141;
  localparam bit [63:0] WORD_USER     = 64'h002C_0000_7573_6572;
  localparam bit [63:0] WORD_DIGITS   = 64'h004C_0000_3132_3334;
  localparam bit [63:0] WORD_NODE1    = 64'h0000_0000_0004_0002;
  localparam bit [63:0] WORD_NODE2    = 64'h0000_0001_C070_0003;
  localparam bit [63:0] WORD_NODE3    = 64'h0000_003F_E000_0004;
  localparam bit [63:0] WORD_NODE4    = 64'h0000_0001_6048_0000;
  localparam bit [63:0] WORD_CHECKER0 = 64'h8000_0008_0100_0602;
  localparam bit [63:0] WORD_ACTION0  = 64'h0000_8103_0000_5151;

  // AAAA.{3,10}user[a-z0-9]{1,} beside it through sibling nodes 7 and 6,
  // with its checker node 5 final (action 2, which raises an alert)
  localparam bit [63:0] WORD_NODE1_SIBLING = 64'h0000_0000_0004_0E02;
  localparam bit [63:0] WORD_NODE2_SIBLING = 64'h0000_0001_C070_0C03;
  localparam bit [63:0] WORD_NODE5         = 64'h0000_003F_E008_0002;
  localparam bit [63:0] WORD_NODE6         = 64'h0000_0001_C070_0005;
  localparam bit [63:0] WORD_NODE7         = 64'h0000_0000_0004_0006;
  localparam bit [63:0] WORD_CHECKER1      = 64'h8000_00FF_0100_0A02;
  localparam bit [63:0] WORD_ACTION2       = 64'h0001_8205_0000_7272;

  // the same rule with min 6, more than the 4 bytes between two user strings
  localparam bit [63:0] WORD_CHECKER0_SIX  = 64'h8000_0008_0600_0602;

  // checker 1 with min and max 253 to 255, for candidates 256 bytes apart
  localparam bit [63:0] WORD_CHECKER1_MIN [3] = '{64'h8000_00FF_FF00_0A02,
                                                  64'h8000_00FF_FE00_0A02,
                                                  64'h8000_00FF_FD00_0A02};

  function automatic void check_later_words();
    expect_word({56'h0, 8'hcc}, 64'(string_bucket("AAAA")), "bucket of AAAA");
    expect_word({56'h0, 8'hde}, 64'(string_bucket("user")), "bucket of user");
    expect_word({56'h0, 8'h13}, 64'(string_bucket("1234")), "bucket of 1234");
    expect_word(WORD_AAAA, string_word("AAAA", 1), "AAAA");
    expect_word(WORD_USER, string_word("user", 2), "user");
    expect_word(WORD_DIGITS, string_word("1234", 4), "1234");
    expect_word(WORD_NODE1, node_word(2, 0, 1, 0, 0, 0, 0, 0, 0), "node 1");
    expect_word(WORD_NODE2, node_word(3, 0, 0, 0, 7, 14, 0, 0, 0), "node 2");
    expect_word(WORD_NODE3, node_word(4, 0, 0, 0, 0, DISTANCE_ANY, 0, 0, 0), "node 3");
    expect_word(WORD_NODE4, node_word(0, 0, 0, 1, 4, 11, 0, 0, 0), "node 4");
    expect_word(WORD_CHECKER0, checker_word(2, 3, 0, 1, 8, 1'b1), "checker 0");
    expect_word(WORD_ACTION0, action_word(32'h5151, 3, 1, 1'b1, 1'b0), "action 0");
    expect_word(WORD_NODE1_SIBLING, node_word(2, 7, 1, 0, 0, 0, 0, 0, 0), "node 1 with sibling 7");
    expect_word(WORD_NODE2_SIBLING, node_word(3, 6, 0, 0, 7, 14, 0, 0, 0), "node 2 with sibling 6");
    expect_word(WORD_NODE5, node_word(2, 0, 0, 1, 0, DISTANCE_ANY, 0, 0, 0), "node 5");
    expect_word(WORD_NODE6, node_word(5, 0, 0, 0, 7, 14, 0, 0, 0), "node 6");
    expect_word(WORD_NODE7, node_word(6, 0, 1, 0, 0, 0, 0, 0, 0), "node 7");
    expect_word(WORD_CHECKER1, checker_word(2, 5, 0, 1, 255, 1'b1), "checker 1");
    expect_word(WORD_ACTION2, action_word(32'h7272, 5, 2, 1'b1, 1'b1), "action 2");
    expect_word(WORD_CHECKER0_SIX, checker_word(2, 3, 0, 6, 8, 1'b1), "checker 0 with min 6");
    foreach (WORD_CHECKER1_MIN[i])
      expect_word(WORD_CHECKER1_MIN[i], checker_word(2, 5, 0, 255 - i, 255, 1'b1),
                  $sformatf("checker 1 with min %0d", 255 - i));
  endfunction

  function automatic string dots(int count);
    string text = "";
    repeat (count) text = {text, "."};
    return text;
  endfunction

  // Each text as in send_placements, and the model must give action 2 one
  // match, at the written end offset after the leading bytes, or none.
  // The alert of that match is read from the log at the end of the run.
  task automatic send_action2_offsets(string texts [$], bit [31:0] verdicts [$],
                                      int offsets [$], string what);
    foreach (texts[i])
      for (int lane = 0; lane < LANES; lane++)
        for (int lead = 0; lead < 4; lead++) begin
          byte unsigned bytes [$];
          rxe_packet    packet;
          int           found = -1;
          repeat (lead) bytes.push_back(".");
          append_text(bytes, texts[i]);
          packet = make_packet(lane, bytes);
          expect_verdict(packet, verdicts[i], $sformatf("%s after %0d bytes", texts[i], lead));
          foreach (packet.found_matches[m])
            if (packet.found_matches[m].action == 2) found = packet.found_matches[m].offset;
          if (stimulus.count_matches(packet, 2) > 1 ||
              found != ((offsets[i] < 0) ? -1 : offsets[i] + lead))
            fail($sformatf("model gives %s after %0d bytes %0d matches of action 2, the last at %0d, the directed case expects one at %0d",
                           texts[i], lead, stimulus.count_matches(packet, 2), found,
                           offsets[i] + lead));
          send(packet);
        end
    wait_quiet(4000, what);
    $display("%s: %0d texts at 4 placements on every lane", what, texts.size());
  endtask

  task automatic later_trigger_cases();
    check_later_words();
    clear_tables();
    table_fill(SELECT_CLASS, 8'h30, 64'h1);
    table_fill(SELECT_CLASS, 8'h3a, '0);
    table_fill(SELECT_CLASS, 8'h61, 64'h1);
    table_fill(SELECT_CLASS, 8'h7b, '0);
    table_write(SELECT_SIGNATURE, 8'hcc, WORD_AAAA);
    table_write(SELECT_SIGNATURE, 8'hde, WORD_USER);
    table_write(SELECT_SIGNATURE, 8'h13, WORD_DIGITS);
    table_write(SELECT_NODE, 1, WORD_NODE1);
    table_write(SELECT_NODE, 2, WORD_NODE2);
    table_write(SELECT_NODE, 3, WORD_NODE3);
    table_write(SELECT_NODE, 4, WORD_NODE4);
    table_write(SELECT_CHECKER, 0, WORD_CHECKER0);
    table_write(SELECT_ACTION, 0, WORD_ACTION0);
    flush_tables();

    // The first user of the 16-byte packet is 4 bytes after AAAA, and the
    // second user of the 50-byte packet 36, so neither is a trigger.
    send_placements('{"AAAAuseruser1234", {"AAAA...user!", dots(24), "userqqqqqq1234"},
                      "AAAA...userqq1234", "AAAAuseruseruser1234"},
                    '{32'h0, 32'h0, 32'h5151, 32'h5151}, "AAAA.{3,10}user[a-z0-9]{1,8}1234");

    // Two candidates 4 bytes apart in one class run, the first at 14 or 4
    // bytes after AAAA and the second 4 bytes later. With min 6 the byte
    // before 1234 lies in the window of one of them alone.
    table_write(SELECT_CHECKER, 0, WORD_CHECKER0_SIX);
    flush_tables();
    send_placements('{{"AAAA", dots(10), "useruserab1234"}, {"AAAA", dots(10), "useruserabcdef1234"},
                      "AAAAuseruserab1234", "AAAAuseruserabcdef1234"},
                    '{32'h5151, 32'h0, 32'h0, 32'h5151}, "AAAA.{3,10}user[a-z0-9]{6,8}1234");

    // AAAA.{3,10}user[a-z0-9]{1,} beside the first rule
    table_write(SELECT_CHECKER, 0, WORD_CHECKER0);
    table_write(SELECT_NODE, 1, WORD_NODE1_SIBLING);
    table_write(SELECT_NODE, 2, WORD_NODE2_SIBLING);
    table_write(SELECT_NODE, 7, WORD_NODE7);
    table_write(SELECT_NODE, 6, WORD_NODE6);
    table_write(SELECT_NODE, 5, WORD_NODE5);
    table_write(SELECT_CHECKER, 1, WORD_CHECKER1);
    table_write(SELECT_ACTION, 2, WORD_ACTION2);
    flush_tables();
    send_action2_offsets('{{"AAAA...user!", dots(24), "userqq"}, "AAAA...userq", "AAAAuserq"},
                         '{32'h0, 32'h7272, 32'h0}, '{-1, 11, -1}, "AAAA.{3,10}user[a-z0-9]{1,}");

    // CCCC activates node 6 alone, so that user passes only at the sibling.
    // mnop and nopq at node 2 end 6 and 7 bytes after AAAA: both open in
    // the beat for some placements, and the event ends at the open of nopq.
    load_string("CCCC", 8);
    load_node(8, 6, 0, 1, 0, 0, 0);
    load_string("mnop", 2);
    load_string("nopq", 2);
    flush_tables();
    send_action2_offsets('{"CCCC...userq", {"CCCC...user!", dots(24), "userqq"}, "CCCCuserq",
                           "AAAA..mnopqz"},
                         '{32'h7272, 32'h0, 32'h0, 32'h7272}, '{11, -1, -1, 11},
                         "user passing at a sibling node");

    // the log holds 256 alerts, and the cases below raise 124
    check_log("repetition cases", 1'b1, 1'b1);
    mark_aliasing_cases();
    broken_run_cases();
  endtask

  // Each text as in send_action2_offsets, but with one placement a lane
  task automatic send_action2_spread(string texts [$], bit [31:0] verdicts [$], int offsets [$],
                                     string what);
    foreach (texts[i])
      for (int lane = 0; lane < LANES; lane++) begin
        byte unsigned bytes [$];
        rxe_packet    packet;
        int           found = -1;
        repeat (lane) bytes.push_back(".");
        append_text(bytes, texts[i]);
        packet = make_packet(lane, bytes);
        expect_verdict(packet, verdicts[i], $sformatf("%s after %0d bytes", texts[i], lane));
        foreach (packet.found_matches[m])
          if (packet.found_matches[m].action == 2) found = packet.found_matches[m].offset;
        if (stimulus.count_matches(packet, 2) > 1 ||
            found != ((offsets[i] < 0) ? -1 : offsets[i] + lane))
          fail($sformatf("model gives %s after %0d bytes %0d matches of action 2, the last at %0d, the directed case expects one at %0d",
                         texts[i], lane, stimulus.count_matches(packet, 2), found,
                         offsets[i] + lane));
        send(packet);
      end
    wait_quiet(4000, what);
    $display("%s: %0d texts, one placement a lane", what, texts.size());
  endtask

  // Candidates 256 bytes apart with min 253 to 255, so that the open of
  // the first shares a beat with the second or lies up to 3 bytes before
  // it. Capitals join class 0, so that AAAA can stand inside a run. In the
  // first text the first user passes node 2 and opens at min, and the
  // second fails it. In the second the first user ends 16 bytes after AAAA
  // and fails, and the second passes after a later AAAA but has no run.
  //
  // Node 6 then takes the inactive siblings 9 and 10, so each user makes
  // four visits and the mark of the second user overwrites that of the
  // first two visits before the checker event of its beat looks it up. The
  // saved marks must then serve, and outlast the later visits of their own
  // beat. Every other checker then takes the place of checker 1, with the
  // rest disabled so that none hides another. There a third text breaks
  // the run 11 bytes after the trigger, so that the byte at min lies a
  // little over 8 bytes before the end of the reach of the break.
  task automatic mark_aliasing_cases();
    string missed = {"AAAA...user", run_of(252), "user!"};
    string false_match = {"AAAA", dots(12), "user", run_of(241), "AAAA", run_of(7), "user!"};
    string broken = {"AAAA...user", run_of(10), ".", run_of(250)};
    int    order [$] = '{0, 2, 3, 4, 5, 6, 7};

    table_fill(SELECT_CLASS, 8'h41, 64'h1);
    table_fill(SELECT_CLASS, 8'h5b, '0);
    table_fill(SELECT_CLASS, 8'h61, 64'h1);
    table_fill(SELECT_CLASS, 8'h7b, '0);
    table_write(SELECT_CHECKER, 0, checker_word(2, 3, 0, 1, 8, 1'b0));
    for (int visits = 2; visits <= 4; visits += 2) begin
      if (visits == 4) begin
        load_node(6, 5, 9, 0, 0, 7, 14);
        load_node(9, 0, 10, 0, 0, 0, 0);
        load_node(10, 0, 0, 0, 0, 0, 0);
      end
      foreach (WORD_CHECKER1_MIN[i]) begin
        int minimum = 255 - i;
        table_write(SELECT_CHECKER, 1, WORD_CHECKER1_MIN[i]);
        flush_tables();
        send_action2_offsets('{missed, false_match}, '{32'h7272, 32'h0}, '{10 + minimum, -1},
                             $sformatf("candidates 256 bytes apart, %0d visits, checker 1, min %0d",
                                       visits, minimum));
      end
    end

    table_write(SELECT_CHECKER, 1, checker_word(2, 5, 0, 253, 255, 1'b0));
    foreach (order[k]) begin
      int minimum = 255 - k % 3;
      table_write(SELECT_CHECKER, order[k], checker_word(2, 5, 0, minimum, 255, 1'b1));
      flush_tables();
      send_action2_spread('{missed, false_match, broken}, '{32'h7272, 32'h0, 32'h0},
                          '{10 + minimum, -1, -1},
                          $sformatf("candidates 256 bytes apart, 4 visits, checker %0d, min %0d",
                                    order[k], minimum));
      table_write(SELECT_CHECKER, order[k], checker_word(2, 5, 0, minimum, 255, 1'b0));
    end
  endtask

  // AAAA.{3,10}user[a-z0-9]{1,255}1234 on each checker in turn. The second
  // user lies 20 bytes after AAAA and is no trigger, and its open after
  // the dots starts a run without one, so 1234 at the end of that run must
  // not match, although the trigger's open lies 32 bytes back. The events
  // of the third user come more than two beats after that open. The two
  // long texts place 1234 at the last byte of the window and one past it,
  // once a lane.
  task automatic broken_run_cases();
    for (int c = 0; c < CHECKERS; c++) begin
      table_write(SELECT_CHECKER, c, checker_word(2, 3, 0, 1, 255, 1'b1));
      flush_tables();
      send_placements('{{"AAAA...userq", dots(8), "userq", run_of(14), "userq1234"},
                        {"AAAA...userq", run_of(8), "userq", run_of(14), "userq1234"}},
                      '{32'h0, 32'h5151}, $sformatf("run broken after a trigger, checker %0d", c));
      send_action2_spread('{{"AAAA...user", run_of(255), "1234"},
                            {"AAAA...user", run_of(256), "1234"}},
                          '{32'h5151, 32'h0}, '{-1, -1},
                          $sformatf("window of 255 bytes, checker %0d", c));
      table_write(SELECT_CHECKER, c, checker_word(2, 3, 0, 1, 255, 1'b0));
    end
  endtask

  // ====================================================================
  // Test: burst bound
  // ====================================================================

  task automatic burst_phase(string what, int busy, int quiet, int blocks, int packets);
    int excess [LANES];
    clear_statistics();
    for (int lane = 0; lane < LANES; lane++) begin
      excess[lane] = 0;
      for (int i = 0; i < packets; i++) begin
        rxe_packet packet = stimulus.burst_packet(lane, busy, quiet, blocks);
        int peak = stimulus.burst_excess(packet, excess[lane], 1'b1);
        if (peak > BURST_ALLOWANCE)
          fail($sformatf("%s: stimulus exceeds the burst bound by %0d", what, peak));
        send(packet);
      end
    end
    wait_quiet(20000, what);
    for (int lane = 0; lane < LANES; lane++) begin
      $display("%s: lane %0d, %0d beats refused", what, lane, refused_total[lane]);
      if (refused_total[lane] != 0)
        fail($sformatf("%s: lane %0d refused %0d beats within the burst bound", what, lane,
                       refused_total[lane]));
    end
  endtask

  // A burst that leaves 32 visits queued, 32 one-beat event-free packets,
  // then a second burst. The stimulus holds the bound in every window, so no
  // beat may be refused.
  // The burst is 32 beats of fast (two visits a beat), 12 beats of k runs
  // (four visits a beat) and fast, or one beat of wide with 32 siblings.
  localparam int BACKLOG_SPREAD = 0;
  localparam int BACKLOG_DENSE  = 1;
  localparam int BACKLOG_WIDE   = 2;
  localparam int NODE_WIDE      = 300;
  localparam int ACTION_WIDE    = 30;

  function automatic void build_wide_rule();
    load_string("wide", NODE_WIDE);
    for (int i = 0; i <= BURST_ALLOWANCE; i++)
      load_node(NODE_WIDE + i, ACTION_WIDE, (i < BURST_ALLOWANCE) ? NODE_WIDE + i + 1 : 0, 1, 1,
                0, 0);
    load_action(ACTION_WIDE, 1, 101, 1'b1, 1'b0);
  endfunction

  function automatic rxe_packet backlog_packet(int lane, int shape);
    byte unsigned bytes [$];
    case (shape)
      BACKLOG_DENSE: begin
        repeat (5) append_text(bytes, "kkkkkkkB");
        append_text(bytes, "fastfast");
      end
      BACKLOG_WIDE: append_text(bytes, "wide");
      default: repeat (32) append_text(bytes, "fast");
    endcase
    return make_packet(lane, bytes);
  endfunction

  // A tail of 60 event-free packets makes the burst beat 48 beats old while
  // it may still wait behind the end markers.
  task automatic event_free_behind_backlog(int shape);
    int excess [LANES];
    int worst = -1000;
    int visits = (shape == BACKLOG_WIDE) ? 33 : (shape == BACKLOG_DENSE) ? 44 : 64;
    clear_statistics();
    for (int lane = 0; lane < LANES; lane++) begin
      rxe_packet packets [$];
      excess[lane] = 0;
      packets.push_back(backlog_packet(lane, shape));
      repeat (32) begin
        string text = "----";
        packets.push_back(text_packet(lane, text.substr(0, random_range(0, 3))));
      end
      packets.push_back(backlog_packet(lane, shape));
      repeat (60) packets.push_back(text_packet(lane, "----"));
      foreach (packets[i]) begin
        int peak = stimulus.burst_excess(packets[i], excess[lane], 1'b1);
        if (peak > worst) worst = peak;
        if ((i == 0 || i == 33) && packets[i].visit_total() != visits)
          fail($sformatf("backlog packet has %0d visits, %0d intended", packets[i].visit_total(),
                         visits));
        if (i > 0 && i != 33 && packets[i].visit_total() != 0)
          fail("event-free packet with visits");
        send(packets[i]);
      end
    end
    $display("event-free packets behind a backlog of %0d visits: at most %0d visits above the beats in any window",
             visits, worst);
    if (worst > BURST_ALLOWANCE)
      fail($sformatf("event-free case: stimulus exceeds the burst bound by %0d", worst));
    wait_quiet(20000, "event-free packets behind a backlog");
    for (int lane = 0; lane < LANES; lane++) begin
      $display("event-free packets behind a backlog: lane %0d, %0d beats refused", lane,
               refused_total[lane]);
      if (refused_total[lane] != 0)
        fail($sformatf("event-free case: lane %0d refused %0d beats within the burst bound", lane,
                       refused_total[lane]));
    end
  endtask

  task automatic test_burst();
    clear_tables();
    load_classes();
    build_history_rules();
    build_flood_rules();
    build_wide_rule();
    flush_tables();

    burst_phase("24 on 24 off", 24, 24, 6, 2);
    burst_phase("32 at the bound", 32, 40, 4, 2);
    event_free_behind_backlog(BACKLOG_SPREAD);
    event_free_behind_backlog(BACKLOG_DENSE);
    event_free_behind_backlog(BACKLOG_WIDE);

    clear_statistics();
    for (int lane = 0; lane < LANES; lane++) begin
      send(stimulus.overload_packet(lane, 100));
      send(stimulus.burst_packet(lane, 24, 24, 2));
    end
    wait_quiet(20000, "above the bound");
    for (int lane = 0; lane < LANES; lane++) begin
      $display("above the bound: lane %0d, %0d beats refused", lane, refused_total[lane]);
      if (refused_total[lane] == 0)
        fail($sformatf("lane %0d: no back-pressure at four visits a beat", lane));
    end

    // 12 beats of 33 visits, then 90 one-beat packets that wait for their
    // verdicts behind them
    clear_statistics();
    for (int lane = 0; lane < LANES; lane++) begin
      byte unsigned bytes [$];
      repeat (12) append_text(bytes, "wide");
      send(make_packet(lane, bytes));
      repeat (90) send(text_packet(lane, "----"));
    end
    wait_quiet(20000, "short packets behind a backlog");
    for (int lane = 0; lane < LANES; lane++) begin
      $display("short packets behind a backlog: lane %0d, %0d beats refused", lane,
               refused_total[lane]);
      if (refused_total[lane] == 0)
        fail($sformatf("lane %0d: no back-pressure behind 396 visits", lane));
    end
    final_checks("burst");
  endtask

  // ====================================================================
  // Test: counters
  // ====================================================================

  longint unsigned counter_last [LANES][COUNTERS] = '{default: '{default: 0}};

  task automatic read_counter_bounded(int engine_index, int counter, bit read_high);
    longint unsigned lower, upper, value;
    bit [31:0] low, high;
    bit [15:0] address = rxe_cluster_model::count_lo_address(engine_index, counter);
    reg_finish(reg_start(1'b0, address, '0, engine_index, counter), low);
    lower = probe_lower;
    upper = probe_upper;
    if (ack_wait_last > 24)
      fail($sformatf("counter read took %0d register cycles", ack_wait_last));
    if (read_high) reg_read32(address + 16'h4, high);
    else high = '0;
    value = {high, low};
    if (value < lower || value > upper)
      fail($sformatf("engine %0d counter %0d read %0d outside %0d to %0d", engine_index, counter,
                     value, lower, upper));
    if (value < counter_last[engine_index][counter])
      fail($sformatf("engine %0d counter %0d fell from %0d to %0d", engine_index, counter,
                     counter_last[engine_index][counter], value));
    counter_last[engine_index][counter] = value;
  endtask

  // Counter 5 of every engine must read value in both halves.
  localparam int COUNTER_FIVE = 5;
  localparam int ACTION_FIVE  = 29;

  task automatic expect_counter_five(longint unsigned value, string what);
    for (int e = 0; e < LANES; e++) begin
      bit [31:0] low, high;
      reg_read32(rxe_cluster_model::count_lo_address(e, COUNTER_FIVE), low);
      reg_read32(rxe_cluster_model::count_lo_address(e, COUNTER_FIVE) + 16'h4, high);
      $display("%s: engine %0d counter 5 reads %h %h, expected %0d", what, e, high, low, value);
      if ({high, low} !== value || model.retired[e][COUNTER_FIVE] != value)
        fail($sformatf("%s: engine %0d counter 5 reads %h %h (model %0d), expected %0d", what, e,
                       high, low, model.retired[e][COUNTER_FIVE], value));
    end
  endtask

  task automatic hits_on_counter_five(int count);
    for (int lane = 0; lane < LANES; lane++)
      repeat (count) send(text_packet(lane, "five"));
    wait_quiet(2000, "hits on counter 5");
  endtask

  task automatic test_counters();
    load_standard_rules(RULES_FLOOD);
    load_string("five", 119);
    load_node(119, ACTION_FIVE, 0, 1, 1, 0, 0);
    load_action(ACTION_FIVE, 68, COUNTER_FIVE, 1'b1, 1'b0);
    flush_tables();

    // the counter memories power up random in gate-level runs
    hits_on_counter_five(1);
    expect_counter_five(1, "one hit after power-up");
    ack_wait_max = 0;
    flood_alerts_only = 1'b0;
    flood_on = 1'b1;
    core_cycles(50);
    for (int e = 0; e < LANES; e++)
      for (int i = 0; i < COUNTERS; i++)
        read_counter_bounded(e, i, model.started[e][i] != 0 || i == e);
    for (int i = 0; i < 8; i++) read_counter_bounded(random_range(0, 3), flood_counters[i], 1'b1);
    flood_on = 1'b0;
    $display("counters: %0d register accesses, longest acknowledge %0d register cycles",
             reg_accesses, ack_wait_max);
    wait_quiet(2000, "counters");
    check_counters("counters");
    for (int e = 0; e < LANES; e++)
      for (int i = 0; i < 8; i++)
        if (model.retired[e][flood_counters[i]] < 64)
          fail($sformatf("engine %0d counter %0d only reached %0d", e, flood_counters[i],
                         model.retired[e][flood_counters[i]]));
    check_log("counters", 1'b0, 1'b0, 1'b0);

    // 13 hits, a core reset alone, then one hit
    for (int e = 0; e < LANES; e++)
      repeat (13 - int'(model.retired[e][COUNTER_FIVE])) send(text_packet(e, "five"));
    wait_quiet(2000, "hits on counter 5");
    expect_counter_five(13, "before a core reset");
    #(period_ns * 0.3);
    assert_core_reset();
    core_cycles(reset_min_cycles());
    release_core_reset(1'b1);
    expect_counter_five(0, "after a core reset");
    hits_on_counter_five(1);
    expect_counter_five(1, "one hit after a core reset");
  endtask

  // ====================================================================
  // Test: alerts
  // ====================================================================

  task automatic sparse_alerts(int packets);
    for (int i = 0; i < packets; i++) begin
      int word = (i % 3 == 0) ? 3 : (i % 3 == 1) ? 6 : 7;
      int place = random_range(0, 60);
      for (int lane = 0; lane < LANES; lane++) begin
        byte unsigned bytes [$];
        repeat (64) bytes.push_back(".");
        for (int j = 0; j < 4; j++) bytes[place + j] = stimulus.flood_words[word][j];
        send(make_packet(lane, bytes));
      end
    end
  endtask

  // Alerts of groups stored in the event queue of lane 0. The wide string
  // holds the correlation unit for 33 visits, so each of the 96 one-beat
  // packets behind it is stored, and the write pointer passes every entry
  // twice. The flows alternate between a value and its complement, so
  // every entry carries each flow bit as 0 and as 1, and the log must give
  // each alert's flow. One lane alone keeps the alerts within the FIFO.
  task automatic queued_alert_flows();
    int        words [3] = '{3, 6, 7};
    bit [15:0] flow = 16'(random32());
    int        excess = 0;
    int        peak;
    rxe_packet packet = backlog_packet(0, BACKLOG_WIDE);

    peak = stimulus.burst_excess(packet, excess, 1'b1);
    send(packet);
    for (int i = 0; i < 96; i++) begin
      byte unsigned data [] = new[4];
      int           observed;
      for (int j = 0; j < 4; j++) data[j] = stimulus.flood_words[words[i % 3]][j];
      packet = model.make_packet(0, (i % 2 == 0) ? flow : ~flow, data);
      observed = stimulus.burst_excess(packet, excess, 1'b1);
      if (observed > peak) peak = observed;
      if (packet.alerts.size() != 1) fail("queued alert packet without its alert");
      send(packet);
    end
    if (peak > BURST_ALLOWANCE)
      fail($sformatf("queued alerts exceed the burst bound by %0d", peak));
    wait_quiet(4000, "queued alerts");
    check_log("queued alerts", 1'b1, 1'b1);
  endtask

  task automatic test_alerts();
    bit [31:0] dropped_before, dropped_after;
    clear_tables();
    load_classes();
    build_flood_rules();
    build_wide_rule();
    flush_tables();

    // four lanes alerting in the same cycles, within the FIFOs
    sparse_alerts(24);
    wait_quiet(4000, "alerts together");
    check_log("alerts together", 1'b1, 1'b1);
    queued_alert_flows();

    // one-beat flood of alerts on every lane: FIFOs and then the log overflow
    flood_alerts_only = 1'b1;
    flood_on = 1'b1;
    core_cycles(600);
    flood_on = 1'b0;
    wait_quiet(2000, "alert flood");
    check_log("alert flood", 1'b0, 1'b1, 1'b1, 8);
    reg_read32(ADDR_ALERT_DROPPED, dropped_before);
    if (dropped_before == 0) fail("alert flood dropped nothing");
    model.settle_alerts();

    // after the release every alert is logged again
    sparse_alerts(10);
    wait_quiet(4000, "alerts after release");
    check_log("alerts after release", 1'b0, 1'b1);
    reg_read32(ADDR_ALERT_DROPPED, dropped_after);
    if (dropped_after != dropped_before)
      fail($sformatf("ALERT_DROPPED rose from %0d to %0d after the release", dropped_before,
                     dropped_after));
    if (log_skipped != 0 || model.unmatched_alerts() != 0)
      fail($sformatf("%0d alerts after the release are missing from the log",
                     log_skipped + model.unmatched_alerts()));

    // floods on some lanes only, so that full FIFOs drain with the others empty
    for (int mask = 1; mask < 15; mask++) begin
      flood_lanes = 4'(mask);
      flood_on = 1'b1;
      core_cycles(40);
      flood_on = 1'b0;
      wait_quiet(2000, $sformatf("alert flood on lanes %b", flood_lanes));
      check_log($sformatf("alert flood on lanes %b", flood_lanes), 1'b0, 1'b1, 1'b0);
      model.settle_alerts();
    end
    flood_lanes = '1;
    final_checks("alerts");
  endtask

  // ====================================================================
  // Test: table writes against traffic
  // ====================================================================

  int traffic_excess [LANES] = '{default: 0};

  // keeps every lane busy with mixed traffic until stopped
  bit traffic_on = 1'b0;
  bit traffic_text_only = 1'b0;
  int traffic_max_length = 600;

  always @(negedge clk_core) begin
    if (traffic_on)
      for (int lane = 0; lane < LANES; lane++)
        if (send_queue[lane].size() < 2)
          send(stimulus.traffic_packet(lane, traffic_excess[lane], traffic_max_length, 10,
                                       traffic_text_only));
  end

  task automatic unused_table_writes(int rounds);
    for (int r = 0; r < rounds; r++) begin
      string text;
      if (stimulus.free_bucket_string(text, string_bucket("kraken")) < 0)
        fail("no free signature bucket");
      load_string(text, 300 + r);
      table_write(SELECT_CLASS, random_range(8'he0, 8'hff), stimulus.random64());
      table_write(SELECT_NODE, random_range(300, 511), stimulus.random64());
      table_write(SELECT_ACTION, random_range(100, 249), stimulus.random64());
      table_write(SELECT_CHECKER, 7, checker_word(95, 96, CLASS_DIGIT, random_range(1, 3),
                                                  random_range(3, 6), 1'b1));
      table_write(5, random_range(0, 255), stimulus.random64());
      table_write(SELECT_CHECKER, 8 + random_range(0, 100), stimulus.random64());
      flush_tables();
      core_cycles(random_range(0, 40));
    end
    table_fill(SELECT_CLASS, 8'hf0, 64'h8000_0000_0000_0000);
    table_fill(SELECT_NODE, 400, stimulus.random64());
    table_fill(SELECT_ACTION, 251, stimulus.random64());
    flush_tables();
  endtask

  // ====================================================================
  // Repetition rules
  // ====================================================================

  // (min, max) pairs, three apart per round, so that every checker meets a
  // maximum of 1, of 2 and of 3, each reachable in the trigger's beat, and
  // a run that crosses beats
  int sweep_minimum [12] = '{1, 1, 1, 1, 3, 2, 2, 1, 2, 4, 7, 5};
  int sweep_maximum [12] = '{1, 1, 1, 3, 3, 3, 2, 2, 6, 6, 9, 5};
  string sweep_trigger [8] = '{"QQQQ", "RRRR", "SSSS", "TTTT", "UUUU", "VVVV", "GGGG", "HHHH"};
  string sweep_follow [8] = '{"ENDA", "ENDB", "ENDC", "ENDD", "ENDE", "ENDF", "ENDG", "ENDH"};
  string sweep_six [8] = '{"SIXTHA", "SIXTHB", "SIXTHC", "SIXTHD", "SIXTHE", "SIXTHF", "SIXTHG",
                           "SIXTHH"};
  int    record_count [8] = '{252, 200, 131, 66, 35, 18, 9, 248};

  localparam int ACTION_SWEEP = 40;
  localparam int ACTION_INNER = 60;
  localparam int NODE_INNER   = 190;
  localparam int ACTION_BREAK = 63;
  localparam int NODE_BREAK   = 191;

  // Nodes 73c xor 1, 2, 4 take every value of each octal digit of the node number.
  function automatic int sweep_node(int c, int role);
    return (73 * c) ^ (1 << role);
  endfunction

  // Lower-case letters are in all 64 classes and every other byte in none,
  // so that each checker can take its own class index.
  function automatic void all_class_letters();
    table_fill(SELECT_CLASS, 8'h61, '1);
    table_fill(SELECT_CLASS, 8'h7b, '0);
  endfunction

  function automatic void sweep_base_rules();
    clear_tables();
    all_class_letters();
    load_string("wxy.", NODE_BREAK);
    load_node(NODE_BREAK, ACTION_BREAK, 0, 1, 1, 0, 0);
    load_action(ACTION_BREAK, 3, ACTION_BREAK, 1, 0);
    load_string("wxyz", NODE_INNER);
    load_node(NODE_INNER, ACTION_INNER, 0, 1, 1, 0, 0);
    load_action(ACTION_INNER, 1, ACTION_INNER, 1, 0);
    for (int c = 0; c < CHECKERS; c++) begin
      load_string(sweep_trigger[c], sweep_node(c, 2));
      load_string(sweep_follow[c], sweep_node(c, 0));
      load_string(sweep_six[c], sweep_node(c, 0));
      load_node(sweep_node(c, 2), sweep_node(c, 1), 0, 1, 0, 0, 0);
      load_node(sweep_node(c, 0), ACTION_SWEEP + c, 0, 0, 1, 4, DISTANCE_ANY);
      load_action(ACTION_SWEEP + c, 10 + c, ACTION_SWEEP + c, 1, 0);
    end
  endfunction

  // checker settings and open nodes of a round
  function automatic void sweep_rules(int round);
    for (int c = 0; c < CHECKERS; c++) begin
      int pair = (c + 3 * round) % 12;
      bit open_first = (c + round) % 2;
      load_node(sweep_node(c, 1), sweep_node(c, 0), 0, open_first, 0, 0, DISTANCE_ANY);
      load_checker(c, sweep_node(c, 2), sweep_node(c, 1), c + 8 * round, sweep_minimum[pair],
                   sweep_maximum[pair]);
    end
  endfunction

  function automatic void send_all_lanes(byte unsigned bytes [$]);
    for (int lane = 0; lane < LANES; lane++) send(make_packet(lane, bytes));
  endfunction

  // Trigger after 0 to 3 fillers, a run of r class bytes, then the follow
  // string at once, after a gap byte, after a string whose last byte ends
  // the run, or the packet end. Extra trigger letters record one or two
  // more triggers, and an earlier run of some class bytes ends at a second
  // trigger. A follow string at once must match exactly when r is within
  // min and max of the last trigger, which the model must agree with.
  function automatic void sweep_packet(int c, int filler, int extra, int run, int ending,
                                       int earlier_run = -1, int minimum = 0, int maximum = 0);
    byte unsigned bytes [$];
    bit [31:0]    follows;
    repeat (filler) bytes.push_back(".");
    append_text(bytes, sweep_trigger[c]);
    if (earlier_run >= 0) begin
      repeat (earlier_run) bytes.push_back(8'h61 + random_range(0, 15));
      append_text(bytes, sweep_trigger[c]);
    end
    repeat (extra) bytes.push_back(sweep_trigger[c][0]);
    for (int k = 0; k < run; k++) begin
      if (ending == 1 && run >= 6 && k == 1) begin
        append_text(bytes, "wxyz");
        k += 3;
      end else begin
        bytes.push_back(8'h61 + random_range(0, 15));
      end
    end
    if (ending == 1) bytes.push_back(".");
    if (ending == 3) append_text(bytes, "wxy.");
    if (ending != 2) append_text(bytes, sweep_follow[c]);
    follows = (run >= minimum && run <= maximum) ? verdict_of(ACTION_SWEEP + c) : 32'h0;
    for (int lane = 0; lane < LANES; lane++) begin
      rxe_packet packet = make_packet(lane, bytes);
      if (ending == 0) expect_verdict(packet, follows, "sweep follow string after a run");
      send(packet);
    end
  endfunction

  function automatic void sweep_packets(int c, int round);
    int pair = (c + 3 * round) % 12;
    int minimum = sweep_minimum[pair];
    int maximum = sweep_maximum[pair];
    int lengths [$] = '{0, minimum - 1, minimum, minimum + 1, maximum - 1, maximum,
                        maximum + 1};
    int runs [$];
    foreach (lengths[i]) begin
      bit seen = 1'b0;
      foreach (runs[j]) if (runs[j] == lengths[i]) seen = 1'b1;
      if (lengths[i] >= 0 && !seen) runs.push_back(lengths[i]);
    end

    for (int filler = 0; filler < 4; filler++) begin
      foreach (runs[i])
        for (int ending = 0; ending < 4; ending++) begin
          if (ending == 2 && (filler + i) % 4 != 0) continue;
          if (ending == 3 && (filler + i) % 2 != 0) continue;
          sweep_packet(c, filler, 0, runs[i], ending, -1, minimum, maximum);
        end
      for (int extra = 1; extra < 3; extra++)
        sweep_packet(c, filler, extra, (extra == 1) ? minimum : maximum + 1, 0, -1, minimum,
                     maximum);

      // a second trigger after a run that opened or passed max
      sweep_packet(c, filler, 0, maximum, 0, minimum, minimum, maximum);
      sweep_packet(c, filler, 0, minimum, 0, maximum + 1, minimum, maximum);
      sweep_packet(c, filler, 0, minimum - 1, 0, minimum, minimum, maximum);

      // trigger as the last bytes of a packet, class bytes opening the next
      begin
        byte unsigned bytes [$];
        repeat (filler) bytes.push_back(".");
        append_text(bytes, sweep_trigger[c]);
        send_all_lanes(bytes);
        bytes.delete();
        repeat (filler + 3) bytes.push_back(8'h61 + random_range(0, 15));
        append_text(bytes, sweep_follow[c]);
        send_all_lanes(bytes);
      end
    end
  endfunction

  task automatic checker_sweep(int rounds);
    sweep_base_rules();
    for (int round = 0; round < rounds; round++) begin
      sweep_rules(round);
      flush_tables();
      for (int c = 0; c < CHECKERS; c++) sweep_packets(c, round);
      wait_quiet(20000, $sformatf("checker sweep round %0d", round));
    end
  endtask

  // Each checker with a count of 9 to 252, and 64 triggers in one packet
  // 260 bytes apart, so that they fall in every group of the 256-byte
  // trigger record. Every trigger must give its match.
  task automatic record_sweep();
    for (int c = 0; c < CHECKERS; c++) begin
      load_node(sweep_node(c, 1), sweep_node(c, 0), 0, 0, 0, 0, DISTANCE_ANY);
      load_checker(c, sweep_node(c, 2), sweep_node(c, 1), c, record_count[c], record_count[c]);
    end
    flush_tables();
    for (int c = 0; c < CHECKERS; c++) begin
      byte unsigned bytes [$];
      rxe_packet    packet;
      repeat (c) bytes.push_back(".");
      repeat (64) begin
        append_text(bytes, sweep_trigger[c]);
        repeat (record_count[c]) bytes.push_back(8'h61 + random_range(0, 25));
        append_text(bytes, sweep_follow[c]);
        repeat (252 - record_count[c]) bytes.push_back(".");
      end
      packet = make_packet(c % LANES, bytes);
      expect_verdict(packet, verdict_of(ACTION_SWEEP + c), "record sweep");
      if (stimulus.count_matches(packet, ACTION_SWEEP + c) != 64)
        fail($sformatf("model: record sweep of checker %0d gives %0d matches, 64 intended", c,
                       stimulus.count_matches(packet, ACTION_SWEEP + c)));
      send(packet);
    end
    wait_quiet(40000, "trigger record sweep");
  endtask

  // Six-byte follow strings after runs of 1 to 3 bytes (min 1, max 2) at
  // every placement, so that the byte before the string lies up to two
  // beats back, for every checker.
  task automatic six_byte_follows();
    for (int c = 0; c < CHECKERS; c++)
      load_checker(c, sweep_node(c, 2), sweep_node(c, 1), c, 1, 2);
    flush_tables();
    for (int c = 0; c < CHECKERS; c++)
      for (int run = 1; run <= 3; run++)
        for (int lead = 0; lead < 4; lead++) begin
          byte unsigned bytes [$];
          rxe_packet    packet;
          repeat (lead) bytes.push_back(".");
          append_text(bytes, sweep_trigger[c]);
          repeat (run) bytes.push_back(8'h61 + random_range(0, 15));
          append_text(bytes, sweep_six[c]);
          packet = make_packet((c + lead) % LANES, bytes);
          expect_verdict(packet, (run <= 2) ? verdict_of(ACTION_SWEEP + c) : 32'h0,
                         "six-byte follow string");
          send(packet);
        end
    wait_quiet(4000, "six-byte follow strings");
  endtask

  // A setting write drops the triggers of its checker. The open nodes are
  // first and final here, so a checker that kept or made a trigger at the
  // write would match in the class run of packets that carry no trigger.
  task automatic setting_writes_in_runs();
    for (int c = 0; c < CHECKERS; c++) begin
      load_node(sweep_node(c, 1), ACTION_SWEEP + c, 0, 1, 1, 0, DISTANCE_ANY);
      load_checker(c, sweep_node(c, 2), sweep_node(c, 1), c, 2, 255);
    end
    flush_tables();
    for (int k = 0; k < 48; k++) begin
      byte unsigned bytes [$];
      repeat (200) bytes.push_back(8'h61 + random_range(0, 15));
      bytes.push_back(".");
      send_all_lanes(bytes);
    end
    core_cycles(60);
    for (int c = 0; c < CHECKERS; c++)
      table_write(SELECT_CHECKER, c, model.tables.setting[c]);
    flush_tables();
    if (lanes_quiet()) fail("setting writes: run traffic ended before the writes");
    wait_quiet(20000, "setting writes in class runs");
  endtask

  // TAIL takes the window bit of the checker whose open activated it last,
  // and the distance rule after a string activation. ROOT activates TAIL
  // and triggers checker c (node 151, which activates TAIL) and checker d
  // (node 155, final), whose opens fall inside the runs of c and whose
  // window reaches past that of c.
  localparam int ACTION_TAIL = 61;
  localparam int ACTION_SIDE = 62;

  task automatic open_record_cases();
    clear_tables();
    all_class_letters();
    load_string("ROOT", 150);
    load_string("TAIL", 152);
    load_string("wxyz", NODE_INNER);
    load_node(150, 152, 0, 1, 0, 0, 0);
    load_node(152, ACTION_TAIL, 0, 0, 1, 4, DISTANCE_ANY);
    load_node(155, ACTION_SIDE, 0, 1, 1, 0, DISTANCE_ANY);
    load_node(NODE_INNER, ACTION_INNER, 0, 1, 1, 0, 0);
    load_action(ACTION_TAIL, 20, ACTION_TAIL, 1, 0);
    load_action(ACTION_SIDE, 2, ACTION_SIDE, 1, 0);
    load_action(ACTION_INNER, 1, ACTION_INNER, 1, 0);
    flush_tables();

    for (int c = 0; c < CHECKERS; c++) begin
      int d = (c + 3) % CHECKERS;
      for (int first = 0; first < 2; first++) begin
        string texts [$];
        bit    tail [$];
        bit    from_root;
        load_node(151, 152, 0, first, 0, 0, DISTANCE_ANY);
        load_checker(c, 150, 151, 32 + 2 * c + first, 2, 6);
        load_checker(d, 150, 155, 48 + 2 * c + first, 3, 9);
        flush_tables();
        texts = '{"ROOTabc.TAIL", "ROOTabcTAIL", "ROOTabcdefTAIL", "ROOTabcdefgTAIL",
                  "ROOTabwxyzTAIL", "ROOTabwxyz.TAIL", "ROOTa.TAIL", ".ROOTab.TAIL",
                  "..ROOTabcd.TAIL", "...ROOTabcdeTAIL", "ROOTab.ROOT.TAIL",
                  "ROOTabcdTAIL"};
        // With node 151 not first no open passes, and TAIL keeps the
        // distance rule of the ROOT that activated it.
        from_root = (first == 0);
        tail = '{from_root, 1'b1, 1'b1, from_root, 1'b1, from_root, 1'b1, from_root, from_root,
                 1'b1, 1'b1, 1'b1};
        foreach (texts[i])
          for (int lane = 0; lane < LANES; lane++) begin
            rxe_packet packet = text_packet(lane, texts[i]);
            if ((packet.verdict == verdict_of(ACTION_TAIL)) != tail[i])
              fail($sformatf("model gives %h for \"%s\" with checker %0d, node 151 first %0d",
                             packet.verdict, texts[i], c, first));
            send(packet);
          end
        wait_quiet(4000, $sformatf("open records, checker %0d", c));
      end
      table_write(SELECT_CHECKER, c, '0);
      table_write(SELECT_CHECKER, d, '0);
    end
    flush_tables();

    // ROOT ends at 4,000 and TAIL at 66,000, which is offset 464 modulo
    // 65,536, 62,000 bytes on with no upper bound.
    begin
      byte unsigned bytes [$];
      repeat (3997) bytes.push_back(".");
      append_text(bytes, "ROOT");
      repeat (66000 - 3 - 4001) bytes.push_back(".");
      append_text(bytes, "TAIL");
      for (int lane = 0; lane < LANES; lane++) begin
        rxe_packet packet = make_packet(lane, bytes);
        expect_verdict(packet, verdict_of(ACTION_TAIL), "TAIL 62,000 bytes after ROOT");
        send(packet);
      end
      wait_quiet(20000, "offsets past 65,535");
    end
  endtask

  // ====================================================================
  // Detection table writes inside the traffic of lane 0
  // ====================================================================

  localparam int NODE_KIWI     = 130;
  localparam int NODE_PEAR     = 131;
  localparam int NODE_TRIGGER  = 132;
  localparam int NODE_RUN      = 133;
  localparam int ACTION_KIWI   = 70;
  localparam int ACTION_PEAR   = 71;
  localparam int ACTION_RUN    = 72;
  localparam int CLASS_WRITTEN = 5;
  localparam int CLASS_SECOND  = 6;

  string inside_first  [6] = '{"TRIG", "TRIG", "kiwi", "pear", "..ki", "...."};
  string inside_second [9] = '{"ab..", "abc.", "qq..", "aqq.", "wi..", "kiwi", "pear",
                               "abcd", "...."};

  // Two beats: a trigger or a string in the first, a class run or a string
  // in the second, and kiwi across the two.
  function automatic rxe_packet inside_packet(int lane);
    return text_packet(lane, {inside_first[random_range(0, 5)], inside_second[random_range(0, 8)]});
  endfunction

  function automatic void inside_rules();
    clear_tables();
    table_fill(SELECT_CLASS, 8'h61, (64'(1) << CLASS_WRITTEN) | (64'(1) << CLASS_SECOND));
    table_fill(SELECT_CLASS, 8'h7b, '0);
    table_write(SELECT_CLASS, "q", '0);
    load_string("pear", NODE_PEAR);
    load_string("TRIG", NODE_TRIGGER);
    load_node(NODE_KIWI, ACTION_KIWI, 0, 1, 1, 0, 0);
    load_node(NODE_PEAR, ACTION_PEAR, 0, 1, 1, 0, 0);
    load_node(NODE_TRIGGER, NODE_RUN, 0, 1, 0, 0, 0);
    load_node(NODE_RUN, ACTION_RUN, 0, 1, 1, 0, DISTANCE_ANY);
    load_checker(0, NODE_TRIGGER, NODE_RUN, CLASS_WRITTEN, 2, 4);
    for (int a = ACTION_KIWI; a <= ACTION_RUN; a++) load_action(a, a - 60, a, 1'b1, 1'b0);
  endfunction

  // One write while lane 0 offers a beat every cycle and the other lanes
  // are idle. Exactly one beat may be refused, and every lookup must give
  // the old contents before it and the new contents after it.
  task automatic write_inside_traffic(string what, int select, int index, bit [63:0] word,
                                      bit [CHECKERS-1:0] idle, string probe, bit [31:0] after);
    for (int i = 0; i < 500; i++) send(inside_packet(0));
    switch_before      = model.tables.copy();
    switch_idle        = idle;
    switch_refusals[0] = 0;
    clear_statistics();
    core_cycles(random_range(150, 250));
    switch_watch[0] = 1'b1;
    table_write(select, index, word);
    flush_tables();
    core_cycles(4);
    switch_watch[0] = 1'b0;
    if (send_queue[0].size() == 0) fail({what, ": lane 0 traffic ended before the write"});
    wait_quiet(20000, what);
    $display("%s inside lane 0 traffic: %0d beats refused, %0d at the write", what,
             refused_total[0], switch_refusals[0]);
    if (refused_total[0] != 1 || switch_refusals[0] != 1)
      fail($sformatf("%s: lane 0 refused %0d beats, expected exactly one for the write", what,
                     refused_total[0]));

    // every engine took the write
    for (int lane = 0; lane < LANES; lane++) begin
      rxe_packet packet = text_packet(lane, probe);
      expect_verdict(packet, after, {what, " after the write"});
      send(packet);
    end
    wait_quiet(2000, {what, " on every lane"});
  endtask

  task automatic writes_inside_traffic();
    inside_rules();
    flush_tables();
    for (int lane = 0; lane < LANES; lane++) gap_percent[lane] = 0;
    write_inside_traffic("signature write", SELECT_SIGNATURE, string_bucket("kiwi"),
                         string_word("kiwi", NODE_KIWI), '0, "..kiwi..", verdict_of(ACTION_KIWI));
    write_inside_traffic("class write", SELECT_CLASS, "q", 64'(1) << CLASS_WRITTEN, '0,
                         "TRIGqq..", verdict_of(ACTION_RUN));
    // The correlation unit takes min and max from the setting as it judges,
    // so the write changes the class alone, which only the checker reads.
    // The events of the beats just before the write then give the same
    // result whichever setting judges them.
    write_inside_traffic("setting write", SELECT_CHECKER, 0,
                         checker_word(NODE_TRIGGER, NODE_RUN, CLASS_SECOND, 2, 4, 1'b1), 8'h01,
                         "TRIGqq..", 32'h0);
  endtask

  // ====================================================================
  // Signature address lines
  // ====================================================================

  localparam int NODE_ADDRESS   = 200;
  localparam int ACTION_ADDRESS = 200;

  function automatic string text_of(byte unsigned bytes [$]);
    string text = "";
    foreach (bytes[i]) text = {text, string'(bytes[i])};
    return text;
  endfunction

  // A base string of letters a to n and eight partners, partner b + 1 in
  // the bucket that differs from the base bucket in address bit b alone.
  // Bit b is moved by bit b - back of the byte back places before the last,
  // and back keeps that bit at 4 or below, so that every byte stays a
  // printable character. A base is drawn again while one of the nine
  // buckets is taken or a loaded string occurs in one of the nine texts.
  task automatic address_strings(output string texts [9]);
    byte unsigned bytes [$];
    rxe_packet    packet;
    bit           taken;
    int           tries = 0;
    do begin
      bytes.delete();
      repeat (5) bytes.push_back(8'h61 + 8'(random_range(0, 13)));
      texts[0] = text_of(bytes);
      for (int b = 0; b < 8; b++) begin
        int back = (b > 4) ? b - 4 : 0;
        bytes[4 - back] ^= 8'(1 << (b - back));
        texts[b + 1] = text_of(bytes);
        bytes[4 - back] ^= 8'(1 << (b - back));
      end
      taken = 1'b0;
      foreach (texts[i]) begin
        packet = text_packet(0, texts[i]);
        if (model.tables.signature[string_bucket(texts[i])][51] || packet.events.size() != 0)
          taken = 1'b1;
      end
      tries++;
    end while (taken && tries < 100);
    if (taken) fail($sformatf("no base string with nine free buckets in %0d tries", tries));
    for (int b = 0; b < 8; b++)
      if ((string_bucket(texts[0]) ^ string_bucket(texts[b + 1])) != (1 << b))
        fail($sformatf("address bit %0d: \"%s\" in bucket %02h and \"%s\" in bucket %02h", b,
                       texts[0], string_bucket(texts[0]), texts[b + 1],
                       string_bucket(texts[b + 1])));
  endtask

  // A signature address line held at either value puts the base string and
  // the partner of that bit in one entry of the faulty lane copy, so that
  // one of them is missed on that byte lane.
  task automatic address_line_cases();
    string texts [9];
    int    sent = 0;
    address_strings(texts);
    foreach (texts[s]) begin
      load_string(texts[s], NODE_ADDRESS + s);
      load_node(NODE_ADDRESS + s, ACTION_ADDRESS + s, 0, 1, 1, 0, 0);
      load_action(ACTION_ADDRESS + s, 80, 0, 1'b0, 1'b0);
    end
    flush_tables();

    // last byte on every byte lane, every string on every ingress lane
    for (int lane = 0; lane < LANES; lane++)
      foreach (texts[s])
        for (int last = 0; last < 4; last++) begin
          byte unsigned bytes [$];
          rxe_packet    packet;
          repeat ((last + 1 - texts[s].len()) & 3) bytes.push_back(".");
          append_text(bytes, texts[s]);
          packet = make_packet(lane, bytes);
          expect_verdict(packet, verdict_of(ACTION_ADDRESS + s),
                         $sformatf("%s ending in byte lane %0d", texts[s], last));
          send(packet);
          sent++;
        end
    wait_quiet(2000, "signature address lines");
    $display("signature address lines: base %s in bucket %02h, 8 partners, %0d packets", texts[0],
             string_bucket(texts[0]), sent);
  endtask

  task automatic test_tables();
    load_standard_rules(RULES_BASIC);
    for (int lane = 0; lane < LANES; lane++) begin
      traffic_excess[lane] = 0;
      gap_percent[lane]    = 5 * lane;
    end
    traffic_text_only = 1'b1;
    traffic_on = 1'b1;
    core_cycles(200);
    unused_table_writes(3);
    core_cycles(200);
    traffic_on = 1'b0;
    wait_quiet(20000, "tables under traffic");

    // new rules after the lanes are quiet
    load_string("kraken", 120);
    load_node(120, 30, 0, 1, 1, 0, 0);
    load_action(30, 90, 40, 1, 1);
    load_checker(7, 95, 96, CLASS_DIGIT, 3, 6);
    load_node(96, 97, 0, 0, 0, 0, DISTANCE_ANY);
    load_node(97, ACTION_SEQ, 0, 0, 1, 4, 7);
    load_action(ACTION_EVIL, 95, 13, 1, 0);
    flush_tables();
    for (int lane = 0; lane < LANES; lane++) begin
      rxe_packet packet;
      packet = text_packet(lane, "the kraken wakes");
      expect_verdict(packet, verdict_of(30), "kraken");
      send(packet);
      packet = text_packet(lane, "seq=12&ack");
      expect_verdict(packet, 32'h0, "seq=12&ack with three digits needed");
      send(packet);
      packet = text_packet(lane, "seq=123&ack");
      expect_verdict(packet, verdict_of(ACTION_SEQ), "seq=123&ack");
      send(packet);
      packet = text_packet(lane, "admin evil");
      expect_verdict(packet, verdict_of(ACTION_EVIL), "evil above admin");
      send(packet);
    end
    traffic_text_only = 1'b0;
    traffic_on = 1'b1;
    core_cycles(600);
    traffic_on = 1'b0;
    wait_quiet(20000, "tables after new rules");

    for (int lane = 0; lane < LANES; lane++) gap_percent[lane] = 0;
    checker_sweep(4);
    record_sweep();
    six_byte_follows();
    setting_writes_in_runs();
    open_record_cases();
    writes_inside_traffic();
    address_line_cases();
    final_checks("tables");
  endtask

  // ====================================================================
  // Test: core reset
  // ====================================================================

  realtime ack_rise_time = 0.0;
  always @(posedge reg_ack) ack_rise_time = $realtime;

  // time of the core reset edges seen by the access under test
  realtime reset_assert_time = 0.0;
  realtime reset_release_time = 0.0;

  task automatic core_reset_at(int delay_cycles, int hold_cycles);
    core_cycles(delay_cycles);
    #(period_ns * 0.3);
    assert_core_reset();
    reset_assert_time = $realtime;
    core_cycles(hold_cycles);
    release_core_reset(1'b0);
    reset_release_time = $realtime;
  endtask

  // one access with a core reset a few core cycles after the request
  task automatic access_across_core_reset(bit write, bit [15:0] address, bit [31:0] data,
                                          int delay_cycles, int hold_cycles,
                                          output bit [31:0] rdata, output int window);
    fork
      begin
        reg_access(write, address, data, rdata);
      end
      begin
        @(posedge reg_req);
        core_reset_at(delay_cycles, hold_cycles);
      end
    join
    // 0: acknowledged before the reset, 2: after the release, 1: in between
    if (ack_rise_time < reset_assert_time) window = 0;
    else if (ack_rise_time > reset_release_time) window = 2;
    else window = 1;

    // An acknowledge may still cross into the register domain just after the
    // assertion, but none can start later while the core is held in reset.
    if (window == 1 && ack_rise_time - reset_assert_time > 35.0)
      fail($sformatf("access to %h acknowledged %0.1f ns into a core reset", address,
                     ack_rise_time - reset_assert_time));
    core_cycles(8);
  endtask

  // ALERT_TAIL reads 0 after a core reset around its write: the reset
  // clears the log, and a write that it held or made repeat is not
  // performed. The alert after the release must be in the log.
  task automatic tail_across_core_reset(int delay, int hold, output int window);
    int        lane = (delay / 5) % LANES;
    bit [31:0] head, data;

    send(text_packet(lane, "..evil"));
    wait_quiet(400, "alert before an ALERT_TAIL write");
    reg_read32(ADDR_ALERT_HEAD, head);
    if (head == 0) fail("no alert logged before the ALERT_TAIL write");
    access_across_core_reset(1'b1, ADDR_ALERT_TAIL, head, delay, hold, data, window);
    reg_expect(ADDR_ALERT_TAIL, 32'h0,
               $sformatf("ALERT_TAIL after a write across a core reset (delay %0d, window %0d)",
                         delay, window));

    send(text_packet(lane, "..evil"));
    wait_quiet(400, "alert after an ALERT_TAIL write");
    check_log($sformatf("alert after an ALERT_TAIL write across a core reset (delay %0d)", delay),
              1'b1, 1'b0);
    if (model.unmatched_alerts() != 0)
      fail($sformatf("%0d alerts after an ALERT_TAIL write across a core reset (delay %0d) not in the log",
                     model.unmatched_alerts(), delay));
  endtask

  // Waits for a rising clk_reg edge such that the register host raises its
  // next request at the falling edge after it, and the rising edge after
  // that falls in the given eighth of the core cycle.
  task automatic wait_register_phase(int eighth);
    real cycles;
    do begin
      @(posedge clk_reg);
      cycles = ($realtime + 10.0 - core_half_ns) / period_ns;
    end while (int'($floor((cycles - $floor(cycles)) * 8.0)) != eighth);
  endtask

  // Fills of the last action entries with a core reset swept across the
  // acknowledge. Once the host has the acknowledge, the new word must be
  // in every engine, whether it landed before the reset or was written
  // again after the release.
  localparam int NODE_KNOT = 123;

  task automatic fills_across_acknowledge();
    int        windows [3] = '{0, 0, 0};
    int        serial = 0;
    bit [31:0] data;
    load_string("knot", NODE_KNOT);
    load_node(NODE_KNOT, ACTIONS - 1, 0, 1, 1, 0, 0);
    flush_tables();

    for (int eighth = 0; eighth < 8; eighth++) begin
      int length = 3 + eighth % 2;
      int first  = ACTIONS - length;
      reg_write32(ADDR_TABLE_ADDR, {1'b1, 12'b0, 3'(SELECT_ACTION), 7'b0, 9'(first)});
      for (int delay = 12; delay <= 19; delay++) begin
        int        window;
        int        lane = serial % LANES;
        bit [63:0] word = action_word(32'hac00_0000 + serial, 90, 42, 1'b0, 1'b0);
        rxe_packet packet;

        reg_write32(ADDR_TABLE_DATA_LO, word[31:0]);
        wait_register_phase(eighth);
        access_across_core_reset(1'b1, ADDR_TABLE_DATA_HI, word[63:32], delay, reset_min_cycles(),
                                 data, window);
        windows[window]++;
        model.tables.fill(SELECT_ACTION, first, word);

        packet = text_packet(lane, "..knot..");
        expect_verdict(packet, word[31:0], "an action fill across a core reset");
        send(packet);
        wait_quiet(400, $sformatf("action fill of %0d entries across a core reset (eighth %0d, delay %0d)",
                                  length, eighth, delay));
        serial++;
      end
    end
    table_lo_known = 1'b0;
    $display("action fills acknowledged before the reset %0d, during it %0d, after the release %0d",
             windows[0], windows[1], windows[2]);
  endtask

  task automatic test_reset_core();
    int windows [3];
    bit [31:0] data;
    rxe_packet packet;

    load_standard_rules(RULES_BASIC);

    // core reset alone in mid-traffic, traffic offered through the release
    for (int lane = 0; lane < LANES; lane++) begin
      traffic_excess[lane] = 0;
      gap_percent[lane]    = 3;
    end
    traffic_on = 1'b1;
    for (int round = 0; round < 3; round++) begin
      core_cycles(random_range(150, 400));
      #(period_ns * 0.4);
      assert_core_reset();
      core_cycles(random_range(reset_min_cycles(), reset_min_cycles() + 12));
      release_core_reset(1'b1);
    end
    core_cycles(300);
    traffic_on = 1'b0;
    wait_quiet(20000, "core reset in traffic");
    check_counters("core reset in traffic");
    check_log("core reset in traffic", 1'b0, 1'b1, 1'b0);

    // core reset in mid-packet with the stream idle after it
    for (int lane = 0; lane < LANES; lane++)
      send(stimulus.traffic_packet(lane, traffic_excess[lane], 1500, 0, 1'b1));
    core_cycles(40);
    #(period_ns * 0.4);
    assert_core_reset();
    core_cycles(reset_min_cycles());
    release_core_reset(1'b1);
    core_cycles(200);
    for (int lane = 0; lane < LANES; lane++) begin
      packet = text_packet(lane, "..evil");
      send(packet);
    end
    wait_quiet(400, "after a reset in mid-packet");

    // core reset around the acknowledge of each kind of access
    foreach (windows[i]) windows[i] = 0;
    reg_write32(ADDR_TABLE_ADDR, 32'h0004_0007);
    reg_write32(ADDR_TABLE_DATA_LO, 32'h1357_9bdf);
    table_lo_known = 1'b0;
    for (int delay = 0; delay < 64; delay += 5) begin
      int window;
      bit [31:0] previous = 32'h1000 + delay;
      int hold = (delay % 2 == 0) ? 2 * reset_min_cycles() : reset_min_cycles();

      access_across_core_reset(1'b0, ADDR_ID, '0, delay, hold, data, window);
      if (data !== ID_VALUE) fail($sformatf("ID read across a core reset (delay %0d) gave %h", delay, data));
      windows[window]++;

      access_across_core_reset(1'b0, ADDR_TABLE_DATA_LO, '0, delay, hold, data, window);
      if (data !== 32'h1357_9bdf)
        fail($sformatf("TABLE_DATA_LO read across a core reset (delay %0d) gave %h", delay, data));
      windows[window]++;

      reg_write32(ADDR_SCRATCH, previous);
      access_across_core_reset(1'b0, ADDR_SCRATCH, '0, delay, hold, data, window);
      windows[window]++;
      if ((window == 0 && data !== previous) || (window == 2 && data !== 32'h0) ||
          (window == 1 && data !== previous && data !== 32'h0))
        fail($sformatf("SCRATCH read across a core reset (delay %0d, window %0d) gave %h", delay,
                       window, data));

      reg_write32(ADDR_SCRATCH, previous);
      access_across_core_reset(1'b1, ADDR_SCRATCH, 32'hcafe_0000 + delay, delay, hold, data, window);
      windows[window]++;
      reg_read32(ADDR_SCRATCH, data);
      if ((window == 0 && data !== 32'h0) || (window == 2 && data !== 32'hcafe_0000 + delay) ||
          (window == 1 && data !== 32'h0 && data !== 32'hcafe_0000 + delay))
        fail($sformatf("SCRATCH write across a core reset (delay %0d, window %0d) left %h", delay,
                       window, data));

      if (delay <= 15) begin
        tail_across_core_reset(delay, hold, window);
        windows[window]++;
      end
    end
    $display("accesses acknowledged before the reset %0d, during it %0d, after the release %0d",
             windows[0], windows[1], windows[2]);
    if (windows[0] == 0 || windows[2] == 0)
      fail("core reset sweep missed one side of the acknowledge");
    fills_across_acknowledge();

    // table writes held through the reset, traffic offered from the release
    load_node(119, 29, 0, 1, 1, 0, 0);
    load_action(29, 99, 41, 1, 0);
    flush_tables();
    for (int step = 0; step < 2; step++) begin
      bit [63:0] word;
      int select = (step == 0) ? SELECT_ACTION : SELECT_SIGNATURE;
      int index;
      if (step == 0) begin
        index = ACTION_EVIL;
        word  = action_word(32'h0bad_0001, 60, 13, 1'b1, 1'b1);
      end else begin
        index = string_bucket("zork");
        word  = string_word("zork", 119);
      end
      reg_write32(ADDR_TABLE_ADDR, {13'b0, select[2:0], 7'b0, index[8:0]});
      reg_write32(ADDR_TABLE_DATA_LO, word[31:0]);
      table_lo_known = 1'b0;
      #(period_ns * 0.3);
      assert_core_reset();
      model.tables.write(select, index, word);
      fork
        reg_access(1'b1, ADDR_TABLE_DATA_HI, word[63:32], data);
        begin
          core_cycles(30);
          for (int lane = 0; lane < LANES; lane++) begin
            send(text_packet(lane, "an admin packet offered at the release"));
            send(text_packet(lane, "wget "));
          end
          release_core_reset(1'b0);
        end
      join
      reg_expect(ADDR_TABLE_ADDR, {13'b0, select[2:0], 7'b0, index[8:0]}, "TABLE_ADDR after a held write");
      reg_expect(ADDR_TABLE_DATA_LO, word[31:0], "TABLE_DATA_LO after a held write");
      reg_expect(ADDR_TABLE_DATA_HI, word[63:32], "TABLE_DATA_HI after a held write");
      for (int lane = 0; lane < LANES; lane++) begin
        packet = text_packet(lane, (step == 0) ? "..evil.." : "..zork..");
        expect_verdict(packet, (step == 0) ? 32'h0bad_0001 : verdict_of(29), "the held table write");
        send(packet);
      end
      wait_quiet(2000, "table write after a reset");
    end

    // an access in the first register cycle after the release
    #(period_ns * 0.3);
    assert_core_reset();
    core_cycles(reset_min_cycles());
    release_core_reset(1'b1);
    reg_expect(ADDR_ID, ID_VALUE, "ID in the first cycle after a reset");
    reg_expect(ADDR_SCRATCH, 32'h0, "SCRATCH after a reset");
    final_checks("reset_core");
  endtask

  // ====================================================================
  // Test: register reset
  // ====================================================================

  realtime reg_release_time = 0.0;

  task automatic reg_reset_at(int delay_cycles, int hold_cycles);
    repeat (delay_cycles) @(negedge clk_reg);
    #(1.7 + 0.9 * (delay_cycles % 4));
    assert_reg_reset();
    repeat (hold_cycles) @(negedge clk_reg);
    release_reg_reset();
    reg_release_time = $realtime;
  endtask

  // a request held across the release is taken in the first cycle after it
  function automatic void check_held_request(string what);
    if (ack_rise_time > reg_release_time && ack_rise_time - reg_release_time > 200.0)
      fail($sformatf("%s: acknowledge %0.1f ns after the register reset release", what,
                     ack_rise_time - reg_release_time));
  endfunction

  task automatic test_reset_reg();
    bit [31:0] data;
    load_standard_rules(RULES_BASIC);
    for (int lane = 0; lane < LANES; lane++) begin
      traffic_excess[lane] = 0;
      gap_percent[lane]    = 3;
    end
    traffic_on = 1'b1;

    // request held across the release is taken again
    for (int delay = 0; delay < 12; delay += 2) begin
      bit [31:0] value = 32'h7700_0000 + delay;
      fork
        begin
          reg_access(1'b1, ADDR_SCRATCH, value, data);
        end
        begin
          @(posedge reg_req);
          reg_reset_at(delay, 4 + delay % 4);
        end
      join
      check_held_request("SCRATCH write");
      reg_expect(ADDR_SCRATCH, value, "SCRATCH written across a register reset");
      fork
        begin
          reg_access(1'b0, ADDR_ID, '0, data);
        end
        begin
          @(posedge reg_req);
          reg_reset_at(delay, 4);
        end
      join
      check_held_request("ID read");
      if (data !== ID_VALUE)
        fail($sformatf("ID read across a register reset (delay %0d) gave %h", delay, data));
    end

    // request dropped in the reset, next access in the first cycle after it
    for (int delay = 0; delay < 8; delay += 2) begin
      bit [31:0] value = 32'h6600_0000 + delay;
      bit [31:0] previous;
      int        ticket;
      reg_read32(ADDR_SCRATCH, previous);
      ticket = reg_start(1'b1, ADDR_SCRATCH, value);
      @(posedge reg_req);
      repeat (delay) @(negedge clk_reg);
      #(2.3);
      assert_reg_reset();
      reg_abort = 1'b1;
      reg_finish(ticket, data);
      reg_abort = 1'b0;
      repeat (4) @(negedge clk_reg);
      release_reg_reset();
      reg_access(1'b0, ADDR_SCRATCH, '0, data);
      if (data !== previous && data !== value)
        fail($sformatf("SCRATCH after a dropped write (delay %0d) is %h, neither %h nor %h",
                       delay, data, previous, value));
      reg_expect(ADDR_ID, ID_VALUE, "ID after a register reset");
    end

    // table writes cut by a register reset still leave the tables usable
    for (int delay = 0; delay < 6; delay += 2) begin
      bit [63:0] word = action_word(32'h5eed_0000 + delay, 10, 60, 1'b1, 1'b0);
      model.tables.write(SELECT_ACTION, 200, word);
      reg_write32(ADDR_TABLE_ADDR, {13'b0, 3'(SELECT_ACTION), 7'b0, 9'd200});
      reg_write32(ADDR_TABLE_DATA_LO, word[31:0]);
      table_lo_known = 1'b0;
      fork
        begin
          reg_access(1'b1, ADDR_TABLE_DATA_HI, word[63:32], data);
        end
        begin
          @(posedge reg_req);
          reg_reset_at(delay, 4);
        end
      join
      reg_expect(ADDR_TABLE_DATA_LO, word[31:0], "TABLE_DATA_LO after a register reset");
      reg_expect(ADDR_TABLE_DATA_HI, word[63:32], "TABLE_DATA_HI after a register reset");
    end

    traffic_on = 1'b0;
    wait_quiet(20000, "register resets in traffic");
    final_checks("reset_reg");
  endtask

  // ====================================================================
  // Test: scan shift, then functional reset
  // ====================================================================

  task automatic test_scan();
    int shift_cycles;
    if (!$value$plusargs("shift=%d", shift_cycles)) shift_cycles = 400;

    // shift as a tester would, at the shift clock
    judging     = 1'b0;
    reg_judging = 1'b0;
    @(negedge clk_core);
    test_mode    = 1'b1;
    core_half_ns = 5.0;
    @(negedge clk_core);
    scan_en = 1'b1;
    repeat (shift_cycles) begin
      @(negedge clk_core);
      scan_in = 9'(random32());
    end
    scan_en = 1'b0;
    @(negedge clk_core);
    test_mode    = 1'b0;
    core_half_ns = period_ns / 2.0;
    @(negedge clk_core);

    // functional reset of both domains
    #(period_ns * 0.3);
    assert_core_reset();
    assert_reg_reset();
    table_lo_known = 1'b0;
    repeat (3) @(negedge clk_core);
    judging = 1'b1;
    repeat (3) @(negedge clk_reg);
    reg_judging = 1'b1;
    repeat (2) @(negedge clk_reg);
    release_reg_reset();
    release_core_reset(1'b1);
    core_cycles(8);
    check_registers_basic();

    load_standard_rules(RULES_BASIC);
    for (int lane = 0; lane < LANES; lane++) begin
      traffic_excess[lane] = 0;
      repeat (6) send(stimulus.traffic_packet(lane, traffic_excess[lane], 600, 10, 1'b0));
    end
    final_checks("scan");
  endtask

  // ====================================================================
  // Test: random rule sets
  // ====================================================================

  // Rules of one to three components over 15 symbols, with shared strings,
  // checkers, distances and history checks drawn at random.
  // Rule nodes step through 1 to 511 by 149, so that they spread over the
  // node numbers and all three octal digits.
  function automatic int spread_node(int count);
    return ((count + 1) * 149) % 511 + 1;
  endfunction

  task automatic load_random_rules();
    int node_count = 0;
    int next_checker = 0;
    clear_tables();
    for (int i = 0; i < stimulus.random_alphabet.len(); i++)
      table_write(SELECT_CLASS, stimulus.random_alphabet[i], 64'(random32() & 32'h3f));

    // strings over the first twelve symbols, one for each bucket
    stimulus.random_strings.delete();
    stimulus.random_string_node.delete();
    while (stimulus.random_strings.size() < 18) begin
      string text = "";
      bit    clash = 1'b0;
      repeat (random_range(4, 6)) text = {text, string'(stimulus.random_symbol(12))};
      foreach (stimulus.random_strings[i])
        if (string_bucket(stimulus.random_strings[i]) == string_bucket(text)) clash = 1'b1;
      if (!clash) begin
        stimulus.random_strings.push_back(text);
        stimulus.random_string_node.push_back(0);
      end
    end

    for (int rule = 1; rule <= 16; rule++) begin
      int kind = random_range(0, 4);
      int first_string = random_range(0, stimulus.random_strings.size() - 1);
      int head;
      int entry;
      int history = 0, low = 0, high = 0;

      // first component: a string of its own or a sibling of a shared one
      entry = stimulus.random_string_node[first_string];
      head  = spread_node(node_count++);
      if (entry == 0) begin
        stimulus.random_string_node[first_string] = head;
        load_string(stimulus.random_strings[first_string], head);
        entry = head;
      end else begin
        bit [63:0] record = model.tables.node[entry];
        int last = entry;
        while (model.tables.node[last][17:9] != 0) last = int'(model.tables.node[last][17:9]);
        record = model.tables.node[last];
        record[17:9] = head[8:0];
        table_write(SELECT_NODE, last, record);
      end

      if (random_range(0, 3) == 0) begin
        history = (random_range(0, 9) == 0) ? random_range(700, 768) : random_range(1, 40);
        low     = stimulus.random_symbol(15);
        high    = stimulus.random_symbol(15);
        if (low > high) begin int t = low; low = high; high = t; end
      end

      if ((kind == 2 || kind == 3) && next_checker >= CHECKERS) kind = 1;
      case (kind)
        0: load_node(head, rule, 0, 1, 1, 0, 0, history, low, high);
        1, 4: begin
          int steps = (kind == 4) ? 2 : 1;
          int from = head;
          bit from_first = 1'b1;
          for (int s = 0; s < steps; s++) begin
            int    pick;
            int    to = spread_node(node_count++);
            int    dmin = random_range(0, 12);
            int    dmax = (random_range(0, 4) == 0) ? DISTANCE_ANY : dmin + random_range(0, 24);
            bit    last_step = (s == steps - 1);
            load_node(from, to, 0, from_first, 0, dmin_of(from), dmax_of(from),
                      (from == head) ? history : 0, low, high);
            pick = fresh_string();
            if (pick < 0) begin
              load_node(to, rule, 0, 0, 1, dmin, dmax);
              break;
            end
            stimulus.random_string_node[pick] = to;
            load_string(stimulus.random_strings[pick], to);
            set_pending_distance(to, dmin, dmax);
            if (last_step) load_node(to, rule, 0, 0, 1, dmin, dmax);
            from = to;
            from_first = 1'b0;
          end
        end
        default: begin
          int checker_index = next_checker++;
          int onode = spread_node(node_count++);
          int minimum = random_range(1, 5);
          int maximum = minimum + random_range(0, 4);
          bit onode_first = random_range(0, 1);
          int trigger = entry;
          int middle = (random_range(0, 1) == 0) ? fresh_string() : -1;

          // Now and then the repetition follows a second string within a
          // distance of the first, so that its candidate triggers can fail.
          if (middle >= 0) begin
            int to = spread_node(node_count++);
            int dmin = random_range(4, 10);
            load_node(head, to, 0, 1, 0, 0, 0, history, low, high);
            stimulus.random_string_node[middle] = to;
            load_string(stimulus.random_strings[middle], to);
            load_node(to, onode, 0, 0, 0, dmin, dmin + random_range(0, 16));
            trigger     = to;
            onode_first = (random_range(0, 3) == 0);
          end else begin
            load_node(head, onode, 0, 1, 0, 0, 0, history, low, high);
          end
          load_checker(checker_index, trigger, onode, random_range(0, 5), minimum, maximum);
          if (kind == 3) begin
            load_node(onode, 200 + checker_index, 0, onode_first, 1, 0, DISTANCE_ANY);
            load_action(200 + checker_index, random_range(0, 15), random_range(0, 127),
                        random_range(0, 3) != 0, random_range(0, 2) == 0);
          end else begin
            int    pick = fresh_string();
            int    to = spread_node(node_count++);
            int    slack = random_range(0, 3);
            load_node(onode, to, 0, onode_first, 0, 0, DISTANCE_ANY);
            if (pick >= 0) begin
              int length = stimulus.random_strings[pick].len();
              stimulus.random_string_node[pick] = to;
              load_string(stimulus.random_strings[pick], to);
              load_node(to, rule, 0, 0, 1, length - random_range(0, 1),
                        length + maximum - minimum + slack);
            end
          end
        end
      endcase
      load_action(rule, random_range(0, 15), random_range(0, 127), random_range(0, 3) != 0,
                  random_range(0, 2) == 0);
    end
    flush_tables();
  endtask

  int pending_dmin [NODES] = '{default: 0};
  int pending_dmax [NODES] = '{default: 0};

  function automatic void set_pending_distance(int index, int dmin, int dmax);
    pending_dmin[index] = dmin;
    pending_dmax[index] = dmax;
  endfunction

  function automatic int dmin_of(int index);
    return pending_dmin[index];
  endfunction

  function automatic int dmax_of(int index);
    return pending_dmax[index];
  endfunction

  // a string no rule has used yet
  function automatic int fresh_string();
    for (int attempt = 0; attempt < 40; attempt++) begin
      int pick = random_range(0, stimulus.random_strings.size() - 1);
      if (stimulus.random_string_node[pick] == 0) return pick;
    end
    return -1;
  endfunction

  // ====================================================================
  // Node number sweep
  // ====================================================================

  // A chain is a run of 32 nodes, each with the next as both its next node
  // and its sibling, so that one string event at the head walks the chain,
  // activating every member before its visit, and the last member matches.
  // A key string activates the head. Each random run takes one half of the
  // node numbers as members and its keys from the other half, so that the
  // two runs together decode every node as a visit and as an activation.
  localparam int CHAIN_LENGTH = 32;
  localparam int CHAINS       = 8;
  localparam int ACTION_CHAIN = 224;

  string chain_key_text  [CHAINS];
  string chain_head_text [CHAINS];

  function automatic int chain_member(int half, int chain, int position);
    return 256 * half + CHAIN_LENGTH * chain + position;
  endfunction

  // four bytes whose bucket is still free
  function automatic string free_text(string stem);
    for (int attempt = 0; attempt < 400; attempt++) begin
      string text = {stem, string'(8'h41 + 8'(random_range(0, 25))),
                     string'(8'h61 + 8'(random_range(0, 25)))};
      if (!model.tables.signature[string_bucket(text)][51]) return text;
    end
    fail("no free bucket for a chain string");
    return "";
  endfunction

  task automatic node_sweep();
    int half = (seed % 2 == 1) ? 0 : 1;
    clear_tables();
    for (int c = 0; c < CHAINS; c++) begin
      int key  = 256 * (1 - half) + (41 * c + 1) % 256;
      int head = chain_member(half, c, 0);
      chain_key_text[c] = free_text("#k");
      load_string(chain_key_text[c], key);
      chain_head_text[c] = free_text("#h");
      load_string(chain_head_text[c], head);
      load_node(key, head, 0, 1, 0, 0, 0);
      for (int p = 0; p < CHAIN_LENGTH - 1; p++)
        load_node(chain_member(half, c, p), chain_member(half, c, p + 1),
                  chain_member(half, c, p + 1), 0, 0, 0, DISTANCE_ANY);
      load_node(chain_member(half, c, CHAIN_LENGTH - 1), ACTION_CHAIN + c, 0, 0, 1, 0,
                DISTANCE_ANY);
      load_action(ACTION_CHAIN + c, 20 + c, 96 + c, 1'b1, 1'b0);
    end
    flush_tables();

    // the walk, a walk with another chain's head after it, a head alone
    for (int a = 0; a < CHAINS; a++) begin
      int b = (a + 1) % CHAINS;
      for (int lane = 0; lane < LANES; lane++) begin
        rxe_packet packet;
        packet = text_packet(lane, {"-", chain_key_text[a], "---", chain_head_text[a], "-"});
        expect_verdict(packet, verdict_of(ACTION_CHAIN + a), "chain walk");
        send(packet);
        packet = text_packet(lane, {chain_key_text[a], "-", chain_head_text[a], "-",
                                    chain_head_text[b], "--"});
        expect_verdict(packet, verdict_of(ACTION_CHAIN + a), "chain walk before a head");
        if (packet.found_matches.size() != 1) fail("model: a chain head matched without its key");
        send(packet);
        packet = text_packet(lane, {"--", chain_head_text[a]});
        expect_verdict(packet, 32'h0, "chain head without its key");
        send(packet);
      end
    end
    wait_quiet(20000, "node sweep");
    $display("node sweep: members %0d to %0d in %0d chains, %0d packets a lane", 256 * half,
             256 * half + 255, CHAINS, 3 * CHAINS);
  endtask

  task automatic test_random();
    int packets;
    int found_matches = 0;
    if (!$value$plusargs("packets=%d", packets)) packets = 150;
    load_random_rules();
    for (int lane = 0; lane < LANES; lane++) begin
      gap_percent[lane] = random_range(0, 30);
      for (int i = 0; i < packets; i++) begin
        rxe_packet packet = stimulus.random_packet(lane);
        found_matches += packet.found_matches.size();
        send(packet);
      end
    end
    $display("random: %0d packets, %0d matches in the model", LANES * packets, found_matches);
    final_checks("random");
    node_sweep();
    final_checks("node sweep");
  endtask

  // ====================================================================
  // Test: long packets
  // ====================================================================

  localparam int NODE_HISTORY   = 12;
  localparam int NODE_TTT       = 44;
  localparam int NODE_TTT_RUN   = 45;
  localparam int NODE_S2S       = 46;
  localparam int NODE_D1        = 48;
  localparam int NODE_D2        = 49;
  localparam int NODE_D1_RUN    = 50;
  localparam int ACTION_S2S     = 3;
  localparam int ACTION_D2      = 4;
  localparam int ACTION_D1_RUN  = 5;

  // H3CC with a history check 10 bytes back, TTT#[a-z]{1,255}S2S! and
  // D1D1.{0,10}D2D2. H3CC is the specification's own pair of words.
  function automatic void long_rules();
    clear_tables();
    load_classes();
    table_write(SELECT_SIGNATURE, 8'h4b, 64'h00CC_0000_4833_4343);
    table_write(SELECT_NODE, NODE_HISTORY, 64'h6B6B_0280_000C_0002);
    table_write(SELECT_ACTION, 2, 64'h0000_0202_0000_9002);
    load_string("TTT#", NODE_TTT);
    load_string("S2S!", NODE_S2S);
    load_node(NODE_TTT, NODE_TTT_RUN, 0, 1, 0, 0, 0);
    load_node(NODE_TTT_RUN, NODE_S2S, 0, 0, 0, 0, DISTANCE_ANY);
    load_node(NODE_S2S, ACTION_S2S, 0, 0, 1, 4, 258);
    load_checker(1, NODE_TTT, NODE_TTT_RUN, CLASS_LOWER, 1, 255);
    load_action(ACTION_S2S, 3, 3, 1'b1, 1'b1);
    load_string("D1D1", NODE_D1);
    load_string("D2D2", NODE_D2);
    load_node(NODE_D1, NODE_D2, 0, 1, 0, 0, 0);
    load_node(NODE_D2, ACTION_D2, 0, 0, 1, 4, 14);
    load_action(ACTION_D2, 4, 4, 1'b1, 1'b1);

    // D1D1[a-z]{9,12} on checker 2, whose count reads the trigger record
    load_node(NODE_D1_RUN, ACTION_D1_RUN, 0, 1, 1, 0, DISTANCE_ANY);
    load_checker(2, NODE_D1, NODE_D1_RUN, CLASS_LOWER, 9, 12);
    load_action(ACTION_D1_RUN, 5, 5, 1'b1, 1'b0);
  endfunction

  function automatic void place(ref byte unsigned bytes [$], input int offset, input string text);
    for (int i = 0; i < text.len(); i++) bytes[offset + i] = text[i];
  endfunction

  // A packet of dots with texts at given offsets
  task automatic send_long(int lane, int length, string texts [$], int offsets [$],
                           bit [31:0] verdict, string what);
    byte unsigned bytes [$];
    rxe_packet    packet;
    repeat (length) bytes.push_back(".");
    foreach (texts[i]) place(bytes, offsets[i], texts[i]);
    packet = make_packet(lane, bytes);
    expect_verdict(packet, verdict, what);
    send(packet);
  endtask

  function automatic string run_of(int count);
    string text = "";
    repeat (count) text = {text, "q"};
    return text;
  endfunction

  // Two packets a lane, full beats on consecutive edges, none refused.
  task automatic long_packet_cases();
    long_rules();
    flush_tables();
    clear_statistics();

    send_long(0, 65600, '{"k", "H3CC"}, '{65527, 65534}, 32'h9002, "history at 65,537");
    send_long(1, 65600, '{"TTT#", run_of(14), "S2S!"}, '{65517, 65521, 65540}, 32'h0,
              "S2S! five bytes after a run near 65,536");
    send_long(2, 65600, '{"TTT#", run_of(14), "S2S!"}, '{65513, 65517, 65536}, 32'h0,
              "S2S! at 65,536 five bytes after a run");
    send_long(3, 65700, '{"D1D1", "D2D2"}, '{100, 65640}, 32'h0, "D2D2 65,540 bytes after D1D1");

    send_long(0, 65700, '{"D1D1", "D2D2"}, '{65530, 65537}, verdict_of(ACTION_D2),
              "D2D2 7 bytes after D1D1 across 65,536");
    send_long(1, 65600, '{"D1D1", "k", "H3CC"}, '{40000, 65527, 65534}, 32'h9002,
              "history at 65,537 after an event at 40,003");
    send_long(2, 65600, '{"TTT#", run_of(19), "S2S!"}, '{65517, 65521, 65540},
              verdict_of(ACTION_S2S), "S2S! after a run across 65,536");
    send_long(3, 65700, '{"D1D1", "TTT#", "TTT#", "j", "H3CC", "D2D2"},
              '{100, 30000, 60000, 65527, 65534, 65640}, 32'h0,
              "history out of range, D2D2 65,540 bytes after D1D1 with events between");

    // Epoch ages: an anchor of the epoch before stays young across one
    // crossing, from an even and from an odd epoch, and ages out over
    // several single crossings.
    send_long(0, 16500, '{"D1D1", "D2D2"}, '{16377, 16387}, verdict_of(ACTION_D2),
              "D2D2 10 bytes after D1D1 across 16,384");
    send_long(1, 32900, '{"D1D1", "D2D2"}, '{32757, 32767}, verdict_of(ACTION_D2),
              "D2D2 10 bytes after D1D1 across 32,768");
    send_long(2, 65700, '{"D1D1", "TTT#", "TTT#", "TTT#", "TTT#", "TTT#", "TTT#", "D2D2"},
              '{100, 10000, 20000, 30000, 40000, 50000, 60000, 65640}, 32'h0,
              "D2D2 65,540 bytes after D1D1 with an event every 10,000 bytes");

    // Trigger record at every lane placement: 9 letters match, 8 do not
    for (int lead = 0; lead < 4; lead++) begin
      send_long(lead, lead + 16, '{"D1D1", "abcdefghi"}, '{lead, lead + 4}, verdict_of(ACTION_D1_RUN),
                $sformatf("D1D1 and 9 letters after %0d bytes", lead));
      send_long(lead, lead + 16, '{"D1D1", "abcdefgh"}, '{lead, lead + 4}, 32'h0,
                $sformatf("D1D1 and 8 letters after %0d bytes", lead));
      send_long(lead, lead + 300, '{"D1D1", "abcdefghijkl"}, '{lead + 200, lead + 204}, verdict_of(ACTION_D1_RUN),
                $sformatf("D1D1 and 12 letters at %0d", lead + 200));
    end

    wait_quiet(100000, "long packets");
    for (int lane = 0; lane < LANES; lane++)
      if (refused_total[lane] != 0)
        fail($sformatf("long packets: lane %0d refused %0d beats", lane, refused_total[lane]));
    $display("long packets: 9 packets of 65,600 or 65,700 bytes, 2 of 16,500 and 32,900, 12 short ones");
  endtask

  // Anchor ages at every node. Each node in turn is activated a few hundred
  // bytes before an epoch edge and checked after it, at 16,384 (from an even
  // epoch) and at 32,768 (from an odd one), by events that are not the first
  // of their packet. Strings Aga# to Agh# visit chains of 32 first nodes,
  // each of which activates one node of the chains of Bg0# to Bg7#; those
  // nodes are final with one counted action, so that every node that fails
  // its check is missing from the hit counter. The second rule set swaps the
  // halves of the node table.
  localparam int ACTION_AGE  = 100;
  localparam int AGE_CHAINS  = 8;
  localparam int AGE_SPAN    = 32;
  localparam int AGE_DMAX    = 500;

  task automatic node_age_cases();
    string activate [AGE_CHAINS];
    string check    [AGE_CHAINS];
    for (int j = 0; j < AGE_CHAINS; j++) begin
      activate[j] = $sformatf("Ag%c#", 8'h61 + j);
      check[j]    = $sformatf("Bg%c#", 8'h30 + j);
    end
    for (int half = 0; half < 2; half++) begin
      int tested = half ? 256 : 0;
      int first  = half ? 0 : 256;
      clear_tables();
      for (int j = 0; j < AGE_CHAINS; j++) begin
        load_string(activate[j], first + AGE_SPAN * j);
        load_string(check[j], tested + AGE_SPAN * j);
        for (int k = 0; k < AGE_SPAN; k++) begin
          int last = (k == AGE_SPAN - 1);
          int a    = first + AGE_SPAN * j + k;
          int t    = tested + AGE_SPAN * j + k;
          load_node(a, t, last ? 0 : a + 1, 1'b1, 1'b0, 0, 0);
          load_node(t, ACTION_AGE, last ? 0 : t + 1, 1'b0, 1'b1, 4, AGE_DMAX);
        end
      end
      load_action(ACTION_AGE, 6, ACTION_AGE, 1'b1, 1'b0);
      flush_tables();
      for (int lane = 0; lane < LANES; lane++) begin
        string texts [$];
        int    offsets [$];
        // the packet's first event visits inactive nodes only
        texts.push_back(check[0]);
        offsets.push_back(200);
        foreach (activate[j]) begin
          for (int edge_index = 1; edge_index <= 2; edge_index++) begin
            int edge_offset = 16384 * edge_index;
            texts.push_back(activate[j]);
            offsets.push_back(edge_offset - 400 + 12 * j);
            texts.push_back(check[j]);
            offsets.push_back(edge_offset + 8 + 12 * j);
          end
        end
        send_long(lane, 32900, texts, offsets, verdict_of(ACTION_AGE),
                  $sformatf("anchors of nodes %0d to %0d across 16,384 and 32,768", tested, tested + 255));
      end
      wait_quiet(100000, "node ages");
    end
    $display("node ages: 512 nodes checked across two epoch edges on every lane");
  endtask

  task automatic test_long();
    long_packet_cases();
    final_checks("long", 1'b1);
  endtask

  // ====================================================================
  // Test selection
  // ====================================================================

  // about three times the simulated time of a passing run
  function automatic int watchdog_default(string name);
    case (name)
      "workload":   return 100;
      "latency":    return 950;
      "directed":   return 330;
      "reset_core": return 80;
      "reset_reg":  return 60;
      "tables":     return 300;
      "burst":      return 50;
      "counters":   return 150;
      "alerts":     return 100;
      "scan":       return 60;
      "random":     return 280;
      "long":       return 150;
      default:      return 300;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload":   test_workload();
      "latency":    test_latency();
      "directed":   test_directed();
      "reset_core": test_reset_core();
      "reset_reg":  test_reset_reg();
      "tables":     test_tables();
      "burst":      test_burst();
      "counters":   test_counters();
      "alerts":     test_alerts();
      "scan":       test_scan();
      "random":     test_random();
      "long":       test_long();
      default:      fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // ====================================================================
  // Main sequence
  // ====================================================================

  initial begin
    int watchdog_us;
    errors = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "directed";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 20;
    model    = new();
    stimulus = new(model, seed);
    loader = new(model.tables);
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) watchdog_us = watchdog_default(test_name);
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0d us (%0d register accesses, %0d verdicts outstanding)",
                       test_name, watchdog_us, reg_accesses, model.outstanding()));
        finish_run();
      end
    join_none
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    power_up();
    run_test(test_name);
    finish_run();
  end

endmodule
