// ======================================================================
// rxe_packet_ring.sv
// Packet ring from end beat to verdict
// ======================================================================

module rxe_packet_ring #(
  parameter int CHECKERS = 8,
  parameter int DEPTH    = 48,
  parameter int RESERVE  = 6,
  parameter int INDEX    = $clog2(DEPTH)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                group_valid,
  input  logic                group_end,
  input  logic [15:0]         group_flow,
  input  logic [3:0]          string_valid,
  input  logic [CHECKERS-1:0] checker_valid,
  output logic [INDEX-1:0]    group_packet,
  output logic                ring_full,

  input  logic [10:0]         done_count,
  input  logic                best_valid,
  input  logic [INDEX-1:0]    best_packet,
  input  logic [31:0]         best_action,
  output logic                best_clear,

  output logic                verdict_valid,
  output logic [15:0]         verdict_flow,
  output logic [31:0]         verdict_action
);

  localparam int COUNT = $clog2(DEPTH + 1);

  // ====================================================================
  // Event count
  // ====================================================================

  logic [10:0] entered;
  logic [10:0] entered_next;
  logic [4:0]  group_events;

  always_comb begin
    group_events = '0;
    for (int k = 0; k < 4; k++) begin
      group_events = group_events + 5'(string_valid[k]);
    end
    for (int c = 0; c < CHECKERS; c++) begin
      group_events = group_events + 5'(checker_valid[c]);
    end
  end

  assign entered_next = entered + 11'(group_events);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entered <= '0;
    end else if (group_valid) begin
      entered <= entered_next;
    end
  end

  // Counts are compared around the 11-bit circle. Fewer than 1,024 events
  // are ever between the queue input and the priority stage.
  function automatic logic reached(input logic [10:0] done, input logic [10:0] count);
    logic [10:0] ahead;
    ahead = done - count;
    return !ahead[10];
  endfunction

  // ====================================================================
  // Entries
  // ====================================================================

  logic [INDEX-1:0] write_pointer;
  logic [INDEX-1:0] retire_pointer;
  logic [COUNT-1:0] used;
  logic [COUNT-1:0] used_next;
  logic             write;
  logic             retire;

  assign write        = group_valid & group_end;
  assign group_packet = write_pointer;
  assign used_next    = used + COUNT'(write) - COUNT'(retire);

  logic [DEPTH-1:0] entry_written;
  logic [DEPTH-1:0] entry_matched;
  logic [15:0]      entry_flow   [DEPTH];
  logic [10:0]      entry_count  [DEPTH];
  logic [31:0]      entry_action [DEPTH];

  // Each field group has its own clock gate per entry, opened only by its
  // write, so the 2,800 entry bits need no hold multiplexers.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic write_here;
    logic clear_here;
    logic retire_here;
    logic packet_clk;
    logic action_clk;
    logic [15:0] flow;
    logic [10:0] count;
    logic [31:0] action;
    logic written;
    logic matched;

    assign write_here  = write & (write_pointer == INDEX'(i));
    assign clear_here  = best_clear & (best_packet == INDEX'(i));
    assign retire_here = retire & (retire_pointer == INDEX'(i));

    rxe_clock_gate u_packet_gate (
      .clk         (clk),
      .enable      (!rst_n | write_here),
      .test_enable (scan_en),
      .gated_clk   (packet_clk)
    );

    rxe_clock_gate u_action_gate (
      .clk         (clk),
      .enable      (!rst_n | clear_here),
      .test_enable (scan_en),
      .gated_clk   (action_clk)
    );

    always_ff @(posedge packet_clk) begin
      flow  <= group_flow;
      count <= entered_next;
    end

    always_ff @(posedge action_clk) begin
      action <= best_action;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        written <= 1'b0;
      end else if (write_here) begin
        written <= 1'b1;
      end else if (retire_here) begin
        written <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (write_here) begin
        matched <= 1'b0;
      end else if (clear_here) begin
        matched <= 1'b1;
      end
    end

    assign entry_written[i] = written;
    assign entry_matched[i] = matched;
    assign entry_flow[i]    = flow;
    assign entry_count[i]   = count;
    assign entry_action[i]  = action;
  end

  // ====================================================================
  // Entry reads
  // ====================================================================

  // AND-OR reads, so that a pointer value past the last entry reads 0
  logic        head_written;
  logic        head_matched;
  logic [15:0] head_flow;
  logic [10:0] head_count;
  logic [31:0] head_action;
  logic        best_written;
  logic [10:0] best_count;

  always_comb begin
    head_written = 1'b0;
    head_matched = 1'b0;
    head_flow    = '0;
    head_count   = '0;
    head_action  = '0;
    best_written = 1'b0;
    best_count   = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (retire_pointer == INDEX'(i)) begin
        head_written = head_written | entry_written[i];
        head_matched = head_matched | entry_matched[i];
        head_flow    = head_flow | entry_flow[i];
        head_count   = head_count | entry_count[i];
        head_action  = head_action | entry_action[i];
      end
      if (best_packet == INDEX'(i)) begin
        best_written = best_written | entry_written[i];
        best_count   = best_count | entry_count[i];
      end
    end
  end

  // ====================================================================
  // Completion and retire
  // ====================================================================

  // The best match of a complete packet moves into its entry, so the
  // accumulator is free for the next packet. A packet that retires on the
  // same edge takes it straight from the accumulator.
  logic head_best;

  assign best_clear = best_valid & best_written & reached(done_count, best_count);
  assign retire     = head_written & reached(done_count, head_count);
  assign head_best  = best_valid & (best_packet == retire_pointer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer  <= '0;
      retire_pointer <= '0;
      used           <= '0;
      verdict_valid  <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == INDEX'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (retire) begin
        retire_pointer <= (retire_pointer == INDEX'(DEPTH - 1)) ? '0 : retire_pointer + 1'b1;
      end
      used          <= used_next;
      verdict_valid <= retire;
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      verdict_flow <= head_flow;
      if (head_best) begin
        verdict_action <= best_action;
      end else if (head_matched) begin
        verdict_action <= head_action;
      end else begin
        verdict_action <= '0;
      end
    end
  end

  // ====================================================================
  // Ready
  // ====================================================================

  // On the edge that takes the free entries below RESERVE, at least five
  // are left, and five accepted beats can still be on their way: four in
  // the ingress and detection stages, and one that payload_ready admits
  // before it follows ring_full.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_full <= 1'b0;
    end else begin
      ring_full <= (used_next > COUNT'(DEPTH - RESERVE));
    end
  end

endmodule
