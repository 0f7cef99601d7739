// ======================================================================
// rxe_hit_counters.sv
// Per-engine 64-bit hit counters with register reads
// ======================================================================

module rxe_hit_counters (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [3:0]      hit_valid,
  input  logic [3:0][6:0] hit_counter,
  input  logic            read_request,
  input  logic [1:0]      read_engine,
  input  logic [6:0]      read_counter,
  output logic            read_done,
  output logic [63:0]     read_count
);

  localparam int ENGINES  = 4;
  localparam int COUNTERS = 128;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_DATA,
    READ_DONE
  } read_state_t;

  read_state_t              read_state;
  logic                     read_issue;
  logic [ENGINES-1:0]       read_slot_free;
  logic [ENGINES-1:0][2:0]  counter_low;
  logic [ENGINES-1:0]       counter_word_valid;
  logic [ENGINES-1:0][63:0] memory_word;
  logic [2:0]               snapshot_low;
  logic                     snapshot_valid;

  // ====================================================================
  // Counter pipeline, one for each engine
  // ====================================================================

  // The low 3 bits count in flip-flops and the high 61 bits sit in the
  // register file, updated by a read-modify-write on each carry. A counter
  // carries at most once in 8 of its own increments, and a word is written
  // two cycles after its read, so the next read of the same word always
  // sees the last write and no forwarding is needed.

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine

    logic                     hit_valid_q;
    logic [6:0]               hit_index_q;
    logic                     pipeline_enable;
    logic                     pipeline_clk;
    logic [COUNTERS-1:0][2:0] low_bits;
    logic [COUNTERS-1:0]      word_valid;
    logic [2:0]               hit_low;
    logic                     carry;
    logic                     carry1_valid;
    logic [6:0]               carry1_index;
    logic                     carry2_valid;
    logic [6:0]               carry2_index;
    logic                     carry3_valid;
    logic [6:0]               carry3_index;
    logic [60:0]              carry3_high;
    logic                     memory_read;
    logic [6:0]               memory_read_address;
    logic [63:0]              memory_read_data;

    // Hit port register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hit_valid_q <= 1'b0;
      end else begin
        hit_valid_q <= hit_valid[engine];
      end
    end

    always_ff @(posedge clk) begin
      hit_index_q <= hit_counter[engine];
    end

    // Pipeline clock gate
    assign pipeline_enable = !rst_n
                           || hit_valid_q
                           || carry1_valid
                           || carry2_valid
                           || carry3_valid;

    rxe_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (pipeline_enable),
      .test_enable (scan_en),
      .gated_clk   (pipeline_clk)
    );

    // Low bits
    assign hit_low = low_bits[hit_index_q];
    assign carry   = hit_valid_q && hit_low == 3'd7;

    always_ff @(posedge pipeline_clk) begin
      if (!rst_n) begin
        low_bits <= '0;
      end else if (hit_valid_q) begin
        low_bits[hit_index_q] <= hit_low + 3'd1;
      end
    end

    // Carry stages: read, data, write
    always_ff @(posedge pipeline_clk) begin
      if (!rst_n) begin
        carry1_valid <= 1'b0;
        carry2_valid <= 1'b0;
        carry3_valid <= 1'b0;
      end else begin
        carry1_valid <= carry;
        carry2_valid <= carry1_valid;
        carry3_valid <= carry2_valid;
      end
    end

    always_ff @(posedge pipeline_clk) begin
      carry1_index <= hit_index_q;
      carry2_index <= carry1_index;
      carry3_index <= carry2_index;
      carry3_high  <= word_valid[carry2_index] ? memory_read_data[60:0] : '0;
    end

    // A word reads as 0 until its first write, so reset needs no sweep
    always_ff @(posedge pipeline_clk) begin
      if (!rst_n) begin
        word_valid <= '0;
      end else if (carry3_valid) begin
        word_valid[carry3_index] <= 1'b1;
      end
    end

    // High words
    assign memory_read         = carry1_valid || (read_issue && read_engine == 2'(engine));
    assign memory_read_address = carry1_valid ? carry1_index : read_counter;

    rxe_regfile_128x64 u_high_words (
      .clk           (clk),
      .write         (carry3_valid),
      .write_address (carry3_index),
      .write_data    ({3'b000, carry3_high + 61'd1}),
      .write_mask    ({64{1'b1}}),
      .read          (memory_read),
      .read_address  (memory_read_address),
      .read_data     (memory_read_data)
    );

    // Register read slot
    assign read_slot_free[engine] = !carry1_valid
                                 && !(carry2_valid && carry2_index == read_counter)
                                 && !(carry3_valid && carry3_index == read_counter);

    assign counter_low[engine]        = low_bits[read_counter];
    assign counter_word_valid[engine] = word_valid[read_counter];
    assign memory_word[engine]        = memory_read_data;

  end

  // ====================================================================
  // Register read
  // ====================================================================

  // The read takes the memory in a cycle in which no carry uses the read
  // port and no carry of the same counter waits between read and write.
  // The low bits, the word valid flag and the memory word are then all
  // taken at one edge, which gives the exact count of that cycle.

  assign read_issue = read_state == READ_IDLE
                   && read_request
                   && read_slot_free[read_engine];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (read_issue) begin
            read_state <= READ_DATA;
          end
        end
        READ_DATA: begin
          read_state <= READ_DONE;
        end
        default: begin
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      snapshot_low   <= counter_low[read_engine];
      snapshot_valid <= counter_word_valid[read_engine];
    end
    if (read_state == READ_DATA) begin
      read_count[63:3] <= snapshot_valid ? memory_word[read_engine][60:0] : '0;
      read_count[2:0]  <= snapshot_low;
    end
  end

  assign read_done = read_state == READ_DONE;

endmodule
