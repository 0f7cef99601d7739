// ======================================================================
// rxe_register_port.sv
// Register port front end on clk_reg
// ======================================================================

module rxe_register_port (
  input  logic        clk,
  input  logic        rst_n,

  // Host
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // To and from the register bank on clk_core
  output logic        request,
  output logic        command_write,
  output logic [15:0] command_address,
  output logic [31:0] command_data,
  output logic        command_stale,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        core_reset_n
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_REQUEST,
    STATE_HOLD
  } state_t;

  state_t      state;
  logic        acknowledge_sync;
  logic        core_alive;
  logic        host_acknowledge;
  logic [31:0] host_read_data;

  rxe_synchronizer u_acknowledge_sync (
    .clk      (clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  rxe_synchronizer u_core_reset_sync (
    .clk      (clk),
    .data_in  (core_reset_n),
    .data_out (core_alive)
  );

  // ====================================================================
  // Host and core handshakes
  // ====================================================================

  // A new request is raised only once the core has dropped the
  // acknowledge of the last one. After a clk_reg reset that may be an
  // access the core still finishes, which it does not acknowledge.
  // The acknowledge counts only while the core is out of reset, so a
  // request that meets a core reset is held and done after the release.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state            <= STATE_IDLE;
      request          <= 1'b0;
      host_acknowledge <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (reg_req && !acknowledge_sync) begin
            state   <= STATE_REQUEST;
            request <= 1'b1;
          end
        end
        STATE_REQUEST: begin
          if (acknowledge_sync && core_alive) begin
            state            <= STATE_HOLD;
            request          <= 1'b0;
            host_acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!reg_req) begin
            state            <= STATE_IDLE;
            host_acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Qualified crossing, held from the request until the acknowledge
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && reg_req && !acknowledge_sync) begin
      command_write   <= reg_write;
      command_address <= reg_addr;
      command_data    <= reg_wdata;
    end
  end

  // A request that is pending while this side sees the core in reset is
  // marked stale, and the bank performs a stale ALERT_TAIL write as no
  // write: the reset has cleared the log that the written index refers
  // to. The mark is set at the latest two clk_reg edges after the core
  // reset's release, so it is held still well before the bank takes the
  // command, 31 clk_core cycles after the release.
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && reg_req && !acknowledge_sync) begin
      command_stale <= !core_alive;
    end else if (state == STATE_REQUEST && !core_alive) begin
      command_stale <= 1'b1;
    end
  end

  // Qualified crossing, which the bank holds still from its acknowledge
  always_ff @(posedge clk) begin
    if (state == STATE_REQUEST && acknowledge_sync && core_alive) begin
      host_read_data <= command_write ? '0 : read_data;
    end
  end

  // ====================================================================
  // Host outputs
  // ====================================================================

  // The reset gates the acknowledge so that it falls as soon as the
  // reset is asserted, not at the next clk_reg edge
  assign reg_ack   = host_acknowledge && rst_n;
  assign reg_rdata = reg_ack ? host_read_data : '0;

endmodule
