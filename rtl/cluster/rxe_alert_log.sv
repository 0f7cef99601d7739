// ======================================================================
// rxe_alert_log.sv
// Alert FIFOs, circular alert log and drop count
// ======================================================================

module rxe_alert_log (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       alert_valid,
  input  logic [3:0][7:0]  alert_rule,
  input  logic [3:0][15:0] alert_flow,
  input  logic [3:0][15:0] alert_offset,
  input  logic             tail_write,
  input  logic [15:0]      tail_data,
  output logic [15:0]      head,
  output logic [15:0]      tail,
  output logic [31:0]      dropped,
  input  logic             read_request,
  input  logic [7:0]       read_entry,
  output logic             read_done,
  output logic [63:0]      read_word
);

  localparam int ENGINES = 4;
  localparam int DEPTH   = 4;

  // Alert record: rule 39:32, flow 31:16, offset 15:0
  typedef logic [39:0] alert_t;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_SLOT,
    READ_DATA,
    READ_DONE
  } read_state_t;

  logic [ENGINES-1:0]                   alert_valid_q;
  alert_t [ENGINES-1:0]                 alert_q;
  logic                                 pipeline_enable;
  logic                                 pipeline_clk;
  alert_t [ENGINES-1:0][DEPTH-1:0]      fifo_entry;
  logic [ENGINES-1:0][1:0]              fifo_write_pointer;
  logic [ENGINES-1:0][1:0]              fifo_read_pointer;
  logic [ENGINES-1:0][2:0]              fifo_count;
  logic [ENGINES-1:0]                   fifo_push;
  logic [ENGINES-1:0]                   fifo_pop;
  logic [ENGINES-1:0]                   fifo_drop;
  logic [1:0]                           turn;
  logic                                 grant_valid;
  logic [1:0]                           grant_engine;
  logic                                 stage_valid;
  logic [1:0]                           stage_engine;
  alert_t                               stage_alert;
  logic                                 stage_ready;
  logic                                 stage_fire;
  logic [15:0]                          tail_limit;
  logic                                 log_full;
  logic                                 log_write;
  logic                                 log_drop;
  logic [2:0]                           drop_count;
  read_state_t                          read_state;
  logic                                 memory_enable;
  logic [7:0]                           memory_address;
  logic [63:0]                          memory_write_data;
  logic [63:0]                          memory_read_data;

  // ====================================================================
  // Alert port registers
  // ====================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alert_valid_q <= '0;
    end else begin
      alert_valid_q <= alert_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      alert_q[engine] <= {alert_rule[engine], alert_flow[engine], alert_offset[engine]};
    end
  end

  // ====================================================================
  // Engine FIFOs and log arbitration
  // ====================================================================

  // Pipeline clock gate
  always_comb begin
    pipeline_enable = !rst_n || stage_valid;
    for (int engine = 0; engine < ENGINES; engine++) begin
      pipeline_enable = pipeline_enable || alert_valid_q[engine] || fifo_count[engine] != '0;
    end
  end

  rxe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // Round robin from the engine after the last one served
  always_comb begin
    grant_valid  = 1'b0;
    grant_engine = turn;
    for (int step = ENGINES - 1; step >= 0; step--) begin
      if (fifo_count[turn + 2'(step)] != '0) begin
        grant_valid  = 1'b1;
        grant_engine = turn + 2'(step);
      end
    end
  end

  // A full FIFO refuses the alert, even if it pops in the same cycle
  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      fifo_push[engine] = alert_valid_q[engine] && fifo_count[engine] != 3'(DEPTH);
      fifo_drop[engine] = alert_valid_q[engine] && fifo_count[engine] == 3'(DEPTH);
      fifo_pop[engine]  = grant_valid && stage_ready && grant_engine == 2'(engine);
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer  <= '0;
      fifo_count         <= '0;
      turn               <= '0;
    end else begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (fifo_push[engine]) begin
          fifo_write_pointer[engine] <= fifo_write_pointer[engine] + 2'd1;
        end
        if (fifo_pop[engine]) begin
          fifo_read_pointer[engine] <= fifo_read_pointer[engine] + 2'd1;
        end
        fifo_count[engine] <= fifo_count[engine] + 3'(fifo_push[engine]) - 3'(fifo_pop[engine]);
      end
      if (grant_valid && stage_ready) begin
        turn <= grant_engine + 2'd1;
      end
    end
  end

  always_ff @(posedge pipeline_clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (fifo_push[engine]) begin
        fifo_entry[engine][fifo_write_pointer[engine]] <= alert_q[engine];
      end
    end
  end

  // ====================================================================
  // Log write stage
  // ====================================================================

  // The register port's read slot takes the memory first. An alert that
  // meets a full log is dropped without the memory, so it never waits.

  assign log_full    = head == tail_limit;
  assign stage_fire  = stage_valid && (log_full || read_state != READ_SLOT);
  assign stage_ready = !stage_valid || stage_fire;
  assign log_write   = stage_fire && !log_full;
  assign log_drop    = stage_fire && log_full;

  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (stage_ready) begin
      stage_valid <= grant_valid;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (grant_valid && stage_ready) begin
      stage_engine <= grant_engine;
      stage_alert  <= fifo_entry[grant_engine][fifo_read_pointer[grant_engine]];
    end
  end

  // Head, tail and drop count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
    end else if (log_write) begin
      head <= head + 16'd1;
    end
  end

  // The log is full at head = tail + 256, kept ready in a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail       <= '0;
      tail_limit <= 16'h0100;
    end else if (tail_write) begin
      tail       <= tail_data;
      tail_limit <= {tail_data[15:8] + 8'd1, tail_data[7:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
      dropped    <= '0;
    end else begin
      drop_count <= 3'(fifo_drop[0]) + 3'(fifo_drop[1]) + 3'(fifo_drop[2]) + 3'(fifo_drop[3]) + 3'(log_drop);
      dropped    <= dropped + 32'(drop_count);
    end
  end

  // ====================================================================
  // Log memory
  // ====================================================================

  assign memory_enable     = log_write || read_state == READ_SLOT;
  assign memory_address    = read_state == READ_SLOT ? read_entry : head[7:0];
  assign memory_write_data = {head, stage_alert[15:0], stage_alert[31:16], 6'b000000, stage_engine, stage_alert[39:32]};

  rxe_sram_256x64 u_log (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (read_state != READ_SLOT),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data)
  );

  // Register read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (read_request) begin
            read_state <= READ_SLOT;
          end
        end
        READ_SLOT: begin
          read_state <= READ_DATA;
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
    if (read_state == READ_DATA) begin
      read_word <= memory_read_data;
    end
  end

  assign read_done = read_state == READ_DONE;

endmodule
