// ======================================================================
// rxe_reset_check_tb.sv
// Four-state check of control outputs after reset
// ======================================================================

`timescale 1ns/1ps

module rxe_reset_check_tb;

  logic        clk_core = 1'b0;
  logic        clk_reg  = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n  = 1'b0;
  logic [3:0]  ingress_ready;
  logic [3:0]  verdict_valid;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [8:0]  scan_out;
  logic [3:0][15:0] verdict_flow;
  logic [3:0][31:0] verdict_action;
  int          errors = 0;

  always #0.61 clk_core = ~clk_core;
  always #5.0  clk_reg  = ~clk_reg;

  rxe_cluster dut (
    .ingress0_valid (1'b0), .ingress0_ready (ingress_ready[0]), .ingress0_start (1'b0), .ingress0_end (1'b0),
    .ingress0_bytes (3'd4), .ingress0_flow (16'h0), .ingress0_data (32'h0),
    .ingress1_valid (1'b0), .ingress1_ready (ingress_ready[1]), .ingress1_start (1'b0), .ingress1_end (1'b0),
    .ingress1_bytes (3'd4), .ingress1_flow (16'h0), .ingress1_data (32'h0),
    .ingress2_valid (1'b0), .ingress2_ready (ingress_ready[2]), .ingress2_start (1'b0), .ingress2_end (1'b0),
    .ingress2_bytes (3'd4), .ingress2_flow (16'h0), .ingress2_data (32'h0),
    .ingress3_valid (1'b0), .ingress3_ready (ingress_ready[3]), .ingress3_start (1'b0), .ingress3_end (1'b0),
    .ingress3_bytes (3'd4), .ingress3_flow (16'h0), .ingress3_data (32'h0),
    .verdict0_valid (verdict_valid[0]), .verdict0_flow (verdict_flow[0]), .verdict0_action (verdict_action[0]),
    .verdict1_valid (verdict_valid[1]), .verdict1_flow (verdict_flow[1]), .verdict1_action (verdict_action[1]),
    .verdict2_valid (verdict_valid[2]), .verdict2_flow (verdict_flow[2]), .verdict2_action (verdict_action[2]),
    .verdict3_valid (verdict_valid[3]), .verdict3_flow (verdict_flow[3]), .verdict3_action (verdict_action[3]),
    .reg_req        (1'b0),
    .reg_write      (1'b0),
    .reg_addr       (16'h0),
    .reg_wdata      (32'h0),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (9'h0),
    .scan_out       (scan_out)
  );

  // Control outputs that must be known
  task automatic check_known(string phase);
    if ($isunknown(ingress_ready)) begin
      $error("%s: ingress ready is %b", phase, ingress_ready);
      errors++;
    end
    if ($isunknown(verdict_valid)) begin
      $error("%s: verdict valid is %b", phase, verdict_valid);
      errors++;
    end
    if ($isunknown(reg_ack)) begin
      $error("%s: reg_ack is %b", phase, reg_ack);
      errors++;
    end
    if ($isunknown(scan_out)) begin
      $error("%s: scan_out is %b", phase, scan_out);
      errors++;
    end
  endtask

  // While held in reset, nothing may be offered or acknowledged
  task automatic check_quiet(string phase);
    if (ingress_ready !== 4'b0 || verdict_valid !== 4'b0 || reg_ack !== 1'b0) begin
      $error("%s: ready %b, verdict valid %b, reg_ack %b", phase, ingress_ready, verdict_valid, reg_ack);
      errors++;
    end
  endtask

  initial begin
    // Both resets for 50 ns from power-up, every flip-flop unknown
    #50.3;
    check_quiet("in reset");
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;

    // Idle after the release, no traffic and no register access
    repeat (200) @(negedge clk_core);
    check_known("after reset");
    repeat (20) @(negedge clk_reg);
    check_known("idle");

    // Core reset alone, then idle again
    rst_core_n = 1'b0;
    repeat (40) @(negedge clk_core);
    check_quiet("core reset alone");
    rst_core_n = 1'b1;
    repeat (200) @(negedge clk_core);
    check_known("after a core reset");

    if (errors == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000;
    $error("watchdog: the reset check did not finish");
    $finish;
  end

endmodule
