// ======================================================================
// rxe_register_bank.sv
// Core side of the register port and address decode
// ======================================================================

module rxe_register_bank (
  input  logic        clk,
  input  logic        rst_n,

  // From and to the register port on clk_reg
  input  logic        request,
  input  logic        register_reset_n,
  input  logic        command_write_in,
  input  logic [15:0] command_address_in,
  input  logic [31:0] command_data_in,
  input  logic        command_stale_in,
  output logic        acknowledge,
  output logic [31:0] read_data,

  // Table loader
  output logic        table_address_write,
  output logic        table_low_write,
  output logic        table_high_write,
  output logic [31:0] table_write_data,
  input  logic [31:0] table_address_word,
  input  logic [31:0] table_low_word,
  input  logic [31:0] table_high_word,
  input  logic        table_busy,

  // Hit counters
  output logic        count_request,
  output logic [1:0]  count_engine,
  output logic [6:0]  count_index,
  input  logic        count_done,
  input  logic [63:0] count_value,

  // Alert log
  output logic        tail_write,
  output logic [15:0] tail_data,
  input  logic [15:0] alert_head,
  input  logic [15:0] alert_tail,
  input  logic [31:0] alert_dropped,
  output logic        log_request,
  output logic [7:0]  log_entry,
  input  logic        log_done,
  input  logic [63:0] log_word
);

  localparam logic [31:0] IDENTIFIER = 32'h5258_4531;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_EXECUTE,
    STATE_TABLE,
    STATE_COUNT,
    STATE_LOG,
    STATE_DONE
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        request_sync;
  logic        register_alive;
  logic [4:0]  settle_count;
  logic        settled;
  logic        accept;
  logic        abort;
  logic        withdrawn;
  logic        command_write;
  logic [15:0] command_address;
  logic [31:0] command_data;
  logic        command_stale;
  logic        address_id;
  logic        address_scratch;
  logic        address_table_address;
  logic        address_table_low;
  logic        address_table_high;
  logic        address_head;
  logic        address_tail;
  logic        address_dropped;
  logic        address_count;
  logic        address_log;
  logic        finish;
  logic [31:0] scratch;
  logic [31:0] snapshot;
  logic [31:0] simple_read_data;

  // ====================================================================
  // Handshake with the register port
  // ====================================================================

  rxe_synchronizer u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  rxe_synchronizer u_register_reset_sync (
    .clk      (clk),
    .data_in  (register_reset_n),
    .data_out (register_alive)
  );

  // Requests wait 31 cycles after a core reset. At the specified clocks
  // that is over three clk_reg periods, so a repeated access can never
  // rewrite the read data while the register port takes an acknowledge
  // that it saw just before a short core reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 5'd1;
    end
  end

  assign settled = settle_count == 5'd31;

  // A request is withdrawn when it falls, or the clk_reg side is reset,
  // before the core has answered. The access still completes, because
  // its effect must stand, but it is not acknowledged. That acknowledge
  // would answer the next request, whose data the core has not taken.
  assign accept    = state == STATE_IDLE && request_sync && register_alive && settled;
  assign withdrawn = abort || !request_sync || !register_alive;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort <= 1'b0;
    end else if (accept) begin
      abort <= 1'b0;
    end else if (state != STATE_IDLE && state != STATE_DONE && withdrawn) begin
      abort <= 1'b1;
    end
  end

  // Qualified crossing, taken only on the synchronized request while the
  // register port holds the command registers still
  always_ff @(posedge clk) begin
    if (accept) begin
      command_write   <= command_write_in;
      command_address <= command_address_in;
      command_data    <= command_data_in;
      command_stale   <= command_stale_in;
    end
  end

  // ====================================================================
  // Address decode
  // ====================================================================

  assign address_id            = command_address == 16'h0000;
  assign address_scratch       = command_address == 16'h0008;
  assign address_table_address = command_address == 16'h0010;
  assign address_table_low     = command_address == 16'h0014;
  assign address_table_high    = command_address == 16'h0018;
  assign address_head          = command_address == 16'h0020;
  assign address_tail          = command_address == 16'h0024;
  assign address_dropped       = command_address == 16'h0028;
  assign address_count         = command_address[15:12] == 4'h1 && command_address[1:0] == 2'b00;
  assign address_log           = command_address[15:11] == 5'b00100 && command_address[1:0] == 2'b00;

  always_comb begin
    simple_read_data = '0;
    if (address_id) begin
      simple_read_data = IDENTIFIER;
    end
    if (address_scratch) begin
      simple_read_data = scratch;
    end
    if (address_table_address) begin
      simple_read_data = table_address_word;
    end
    if (address_table_low) begin
      simple_read_data = table_low_word;
    end
    if (address_table_high) begin
      simple_read_data = table_high_word;
    end
    if (address_head) begin
      simple_read_data = {16'd0, alert_head};
    end
    if (address_tail) begin
      simple_read_data = {16'd0, alert_tail};
    end
    if (address_dropped) begin
      simple_read_data = alert_dropped;
    end
    if (address_count && command_address[2]) begin
      simple_read_data = snapshot;
    end
  end

  // ====================================================================
  // Access sequence
  // ====================================================================

  always_comb begin
    finish = 1'b0;
    case (state)
      STATE_EXECUTE: begin
        finish = !(command_write && address_table_high)
              && !(!command_write && address_count && !command_address[2])
              && !(!command_write && address_log);
      end
      STATE_TABLE: begin
        finish = !table_busy;
      end
      STATE_COUNT: begin
        finish = count_done;
      end
      STATE_LOG: begin
        finish = log_done;
      end
      default: begin
        finish = 1'b0;
      end
    endcase
  end

  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (accept) begin
          state_next = STATE_EXECUTE;
        end
      end
      STATE_EXECUTE: begin
        if (finish) begin
          state_next = withdrawn ? STATE_IDLE : STATE_DONE;
        end else if (command_write) begin
          state_next = STATE_TABLE;
        end else if (address_count) begin
          state_next = STATE_COUNT;
        end else begin
          state_next = STATE_LOG;
        end
      end
      STATE_TABLE, STATE_COUNT, STATE_LOG: begin
        if (finish) begin
          state_next = withdrawn ? STATE_IDLE : STATE_DONE;
        end
      end
      default: begin
        if (!request_sync || !register_alive) begin
          state_next = STATE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= STATE_IDLE;
      acknowledge <= 1'b0;
    end else begin
      state       <= state_next;
      acknowledge <= state_next == STATE_DONE;
    end
  end

  // Read data, held from the acknowledge until the next access finishes
  always_ff @(posedge clk) begin
    if (state == STATE_EXECUTE && finish) begin
      read_data <= command_write ? '0 : simple_read_data;
    end
    if (state == STATE_COUNT && count_done) begin
      read_data <= count_value[31:0];
    end
    if (state == STATE_LOG && log_done) begin
      read_data <= command_address[2] ? log_word[63:32] : log_word[31:0];
    end
  end

  // SCRATCH and the counter snapshot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch  <= '0;
      snapshot <= '0;
    end else begin
      if (state == STATE_EXECUTE && command_write && address_scratch) begin
        scratch <= command_data;
      end
      if (state == STATE_COUNT && count_done) begin
        snapshot <= count_value[63:32];
      end
    end
  end

  // ====================================================================
  // Unit requests
  // ====================================================================

  assign table_address_write = state == STATE_EXECUTE && command_write && address_table_address;
  assign table_low_write     = state == STATE_EXECUTE && command_write && address_table_low;
  assign table_high_write    = state == STATE_EXECUTE && command_write && address_table_high;
  assign table_write_data    = command_data;

  // A stale write of ALERT_TAIL, held or repeated across a core reset,
  // is acknowledged and not performed (review DR-26)
  assign tail_write = state == STATE_EXECUTE && command_write && address_tail && !command_stale;
  assign tail_data  = command_data[15:0];

  assign count_request = state == STATE_COUNT;
  assign count_engine  = command_address[11:10];
  assign count_index   = command_address[9:3];

  assign log_request = state == STATE_LOG;
  assign log_entry   = command_address[10:3];

endmodule
