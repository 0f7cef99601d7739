// ======================================================================
// rxe_scan_shift_tb.sv
// Shift test of every scan chain of a netlist
// ======================================================================

`timescale 1ns/1ps

module rxe_scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;

  logic                   clk = 1'b0;
  logic                   reset_n;
  logic                   scan_en;
  logic                   test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  // ----------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------

  // Both clocks of the cluster run the same 100 MHz waveform in shift
`ifdef SCAN_CLUSTER
  rxe_cluster dut (
    .clk_core       (clk),
    .clk_reg        (clk),
    .rst_core_n     (reset_n),
    .rst_reg_n      (reset_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ingress0_valid (1'b0), .ingress0_start (1'b0), .ingress0_end (1'b0),
    .ingress0_bytes (3'd0), .ingress0_flow (16'h0), .ingress0_data (32'h0),
    .ingress1_valid (1'b0), .ingress1_start (1'b0), .ingress1_end (1'b0),
    .ingress1_bytes (3'd0), .ingress1_flow (16'h0), .ingress1_data (32'h0),
    .ingress2_valid (1'b0), .ingress2_start (1'b0), .ingress2_end (1'b0),
    .ingress2_bytes (3'd0), .ingress2_flow (16'h0), .ingress2_data (32'h0),
    .ingress3_valid (1'b0), .ingress3_start (1'b0), .ingress3_end (1'b0),
    .ingress3_bytes (3'd0), .ingress3_flow (16'h0), .ingress3_data (32'h0),
    .reg_req        (1'b0),
    .reg_write      (1'b0),
    .reg_addr       (16'h0),
    .reg_wdata      (32'h0)
  );
`else
  rxe_engine dut (
    .clk_core      (clk),
    .rst_core_n    (reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .payload_valid (1'b0),
    .payload_start (1'b0),
    .payload_end   (1'b0),
    .payload_bytes (3'd0),
    .payload_flow  (16'h0),
    .payload_data  (32'h0),
    .table_valid   (1'b0),
    .table_select  (3'd0),
    .table_index   (9'd0),
    .table_data    (64'h0)
  );
`endif

  // ----------------------------------------------------------------------
  // Streams
  // ----------------------------------------------------------------------

  // Chain N is fed bit T of its own stream before clock edge T + 1. The
  // first LENGTH bits are the loaded pattern, the next LENGTH the second
  // pattern, and the last LENGTH push the second pattern out.
  int unsigned longest;
  int unsigned cycles;
  bit          stream [SCAN_CHAINS][];
  int unsigned checked [SCAN_CHAINS];
  int unsigned mismatches [SCAN_CHAINS];

  function automatic void make_streams();
    longest = 0;
    foreach (SCAN_LENGTH[chain])
      if (SCAN_LENGTH[chain] > longest)
        longest = SCAN_LENGTH[chain];
    cycles = 3 * longest;

    // Each chain has its own seed, so a chain fed from another fails
    foreach (stream[chain]) begin
      bit [31:0] state = 32'h9e37_79b9 * (chain + 1);
      stream[chain] = new[cycles + 1];
      for (int unsigned step = 0; step <= cycles; step++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stream[chain][step] = state[7];
      end
    end
  endfunction

  // ----------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    #20;
    forever #(PERIOD / 2) clk = ~clk;
  end

  initial begin
    bit failed = 1'b0;

    make_streams();

    // The reset pins stay released, as in shift the bypass carries them
    // straight to the logic and the scan path ignores them
    #1;
    scan_en   = 1'b1;
    test_mode = 1'b1;
    reset_n   = 1'b1;
    foreach (scan_in[chain])
      scan_in[chain] = stream[chain][0];

    for (int unsigned clock_edge = 1; clock_edge <= cycles; clock_edge++) begin
      @(posedge clk);
      @(negedge clk);

      // scan_out after edge M holds stream bit M - LENGTH
      foreach (scan_in[chain]) begin
        int unsigned length = SCAN_LENGTH[chain];
        if (clock_edge >= length && clock_edge < 3 * length) begin
          logic expected = stream[chain][clock_edge - length] ^ SCAN_INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4)
              $display("chain %0d: edge %0d, %s pattern bit %0d, scan_out %b, expected %b", chain, clock_edge,
                       clock_edge < 2 * length ? "first" : "second", (clock_edge - length) % length, scan_out[chain], expected);
            mismatches[chain]++;
          end
        end
      end

      foreach (scan_in[chain])
        scan_in[chain] = stream[chain][clock_edge];

      if (clock_edge % 2048 == 0)
        $display("edge %0d of %0d at %0t", clock_edge, cycles, $time);
    end

    // ----------------------------------------------------------------------
    // Results
    // ----------------------------------------------------------------------

    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      bit pass = mismatches[chain] == 0 && checked[chain] == 2 * SCAN_LENGTH[chain];
      $display("SHIFT chain %0d length %0d inverts %0d checked %0d mismatches %0d %s", chain, SCAN_LENGTH[chain],
               SCAN_INVERTS[chain], checked[chain], mismatches[chain], pass ? "PASS" : "FAIL");
      if (!pass)
        failed = 1'b1;
    end

    if (failed)
      $error("SCAN SHIFT FAIL");
    else
      $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
