// ======================================================================
// rxe_cluster.sv
// Ocelot-RXE match cluster top
// ======================================================================

module rxe_cluster (
  // West lane 0
  input  logic        ingress0_valid,
  output logic        ingress0_ready,
  input  logic        ingress0_start,
  input  logic        ingress0_end,
  input  logic [2:0]  ingress0_bytes,
  input  logic [15:0] ingress0_flow,
  input  logic [31:0] ingress0_data,

  // West lane 1
  input  logic        ingress1_valid,
  output logic        ingress1_ready,
  input  logic        ingress1_start,
  input  logic        ingress1_end,
  input  logic [2:0]  ingress1_bytes,
  input  logic [15:0] ingress1_flow,
  input  logic [31:0] ingress1_data,

  // West lane 2
  input  logic        ingress2_valid,
  output logic        ingress2_ready,
  input  logic        ingress2_start,
  input  logic        ingress2_end,
  input  logic [2:0]  ingress2_bytes,
  input  logic [15:0] ingress2_flow,
  input  logic [31:0] ingress2_data,

  // West lane 3
  input  logic        ingress3_valid,
  output logic        ingress3_ready,
  input  logic        ingress3_start,
  input  logic        ingress3_end,
  input  logic [2:0]  ingress3_bytes,
  input  logic [15:0] ingress3_flow,
  input  logic [31:0] ingress3_data,

  // East lane 0
  output logic        verdict0_valid,
  output logic [15:0] verdict0_flow,
  output logic [31:0] verdict0_action,

  // East lane 1
  output logic        verdict1_valid,
  output logic [15:0] verdict1_flow,
  output logic [31:0] verdict1_action,

  // East lane 2
  output logic        verdict2_valid,
  output logic [15:0] verdict2_flow,
  output logic [31:0] verdict2_action,

  // East lane 3
  output logic        verdict3_valid,
  output logic [15:0] verdict3_flow,
  output logic [31:0] verdict3_action,

  // Register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Clocks, resets and test
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Must equal the engine's REPETITION_CHECKERS default, which the cluster
  // does not override
  localparam int REPETITION_CHECKERS = 8;

  logic             core_sync_reset_n;
  logic             core_reset_n;
  logic             reg_reset_n;
  logic [3:0]       engine_ready;
  logic [3:0]       engine_verdict_valid;
  logic [3:0][15:0] engine_verdict_flow;
  logic [3:0][31:0] engine_verdict_action;
  logic [3:0][15:0] verdict_flow;
  logic [3:0][31:0] verdict_action;
  logic [3:0]       verdict_valid;
  logic [3:0]       hit_valid;
  logic [3:0][6:0]  hit_counter;
  logic [3:0]       alert_valid;
  logic [3:0][7:0]  alert_rule;
  logic [3:0][15:0] alert_flow;
  logic [3:0][15:0] alert_offset;
  logic [3:0][7:0]  engine_scan_out;
  logic             table_valid;
  logic [2:0]       table_select;
  logic [8:0]       table_index;
  logic [63:0]      table_data;
  logic             table_address_write;
  logic             table_low_write;
  logic             table_high_write;
  logic [31:0]      table_write_data;
  logic [31:0]      table_address_word;
  logic [31:0]      table_low_word;
  logic [31:0]      table_high_word;
  logic             table_busy;
  logic             count_request;
  logic [1:0]       count_engine;
  logic [6:0]       count_index;
  logic             count_done;
  logic [63:0]      count_value;
  logic             tail_write;
  logic [15:0]      tail_data;
  logic [15:0]      alert_head;
  logic [15:0]      alert_tail;
  logic [31:0]      alert_dropped;
  logic             log_request;
  logic [7:0]       log_entry;
  logic             log_done;
  logic [63:0]      log_word;
  logic             port_request;
  logic             port_command_write;
  logic [15:0]      port_command_address;
  logic [31:0]      port_command_data;
  logic             port_command_stale;
  logic             bank_acknowledge;
  logic [31:0]      bank_read_data;

  // ====================================================================
  // Resets
  // ====================================================================

  rxe_reset_synchronizer u_core_reset_sync (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .test_mode   (test_mode),
    .reset_out_n (core_sync_reset_n)
  );

  rxe_reset_synchronizer u_reg_reset_sync (
    .clk         (clk_reg),
    .reset_in_n  (rst_reg_n),
    .test_mode   (test_mode),
    .reset_out_n (reg_reset_n)
  );

  // The engines register their reset once inside. The top's core logic
  // takes this copy, one flop later, so that every core flop in the
  // cluster leaves reset on the same edge.
  always_ff @(posedge clk_core) begin
    core_reset_n <= core_sync_reset_n;
  end

  // Ready falls as soon as the core reset is asserted, because the
  // engines reset synchronously two edges later and a beat taken in
  // between would be lost with the packet.
  assign ingress0_ready = engine_ready[0] & core_sync_reset_n;
  assign ingress1_ready = engine_ready[1] & core_sync_reset_n;
  assign ingress2_ready = engine_ready[2] & core_sync_reset_n;
  assign ingress3_ready = engine_ready[3] & core_sync_reset_n;

  // ====================================================================
  // Engines
  // ====================================================================

  rxe_engine u_engine0 (
    .clk_core       (clk_core),
    .rst_core_n     (core_sync_reset_n),
    .payload_valid  (ingress0_valid),
    .payload_ready  (engine_ready[0]),
    .payload_start  (ingress0_start),
    .payload_end    (ingress0_end),
    .payload_bytes  (ingress0_bytes),
    .payload_flow   (ingress0_flow),
    .payload_data   (ingress0_data),
    .verdict_valid  (engine_verdict_valid[0]),
    .verdict_flow   (engine_verdict_flow[0]),
    .verdict_action (engine_verdict_action[0]),
    .hit_valid      (hit_valid[0]),
    .hit_counter    (hit_counter[0]),
    .alert_valid    (alert_valid[0]),
    .alert_rule     (alert_rule[0]),
    .alert_flow     (alert_flow[0]),
    .alert_offset   (alert_offset[0]),
    .table_valid    (table_valid),
    .table_select   (table_select),
    .table_index    (table_index),
    .table_data     (table_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:0]),
    .scan_out       (engine_scan_out[0])
  );

  rxe_engine u_engine1 (
    .clk_core       (clk_core),
    .rst_core_n     (core_sync_reset_n),
    .payload_valid  (ingress1_valid),
    .payload_ready  (engine_ready[1]),
    .payload_start  (ingress1_start),
    .payload_end    (ingress1_end),
    .payload_bytes  (ingress1_bytes),
    .payload_flow   (ingress1_flow),
    .payload_data   (ingress1_data),
    .verdict_valid  (engine_verdict_valid[1]),
    .verdict_flow   (engine_verdict_flow[1]),
    .verdict_action (engine_verdict_action[1]),
    .hit_valid      (hit_valid[1]),
    .hit_counter    (hit_counter[1]),
    .alert_valid    (alert_valid[1]),
    .alert_rule     (alert_rule[1]),
    .alert_flow     (alert_flow[1]),
    .alert_offset   (alert_offset[1]),
    .table_valid    (table_valid),
    .table_select   (table_select),
    .table_index    (table_index),
    .table_data     (table_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (engine_scan_out[0]),
    .scan_out       (engine_scan_out[1])
  );

  rxe_engine u_engine2 (
    .clk_core       (clk_core),
    .rst_core_n     (core_sync_reset_n),
    .payload_valid  (ingress2_valid),
    .payload_ready  (engine_ready[2]),
    .payload_start  (ingress2_start),
    .payload_end    (ingress2_end),
    .payload_bytes  (ingress2_bytes),
    .payload_flow   (ingress2_flow),
    .payload_data   (ingress2_data),
    .verdict_valid  (engine_verdict_valid[2]),
    .verdict_flow   (engine_verdict_flow[2]),
    .verdict_action (engine_verdict_action[2]),
    .hit_valid      (hit_valid[2]),
    .hit_counter    (hit_counter[2]),
    .alert_valid    (alert_valid[2]),
    .alert_rule     (alert_rule[2]),
    .alert_flow     (alert_flow[2]),
    .alert_offset   (alert_offset[2]),
    .table_valid    (table_valid),
    .table_select   (table_select),
    .table_index    (table_index),
    .table_data     (table_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (engine_scan_out[1]),
    .scan_out       (engine_scan_out[2])
  );

  rxe_engine u_engine3 (
    .clk_core       (clk_core),
    .rst_core_n     (core_sync_reset_n),
    .payload_valid  (ingress3_valid),
    .payload_ready  (engine_ready[3]),
    .payload_start  (ingress3_start),
    .payload_end    (ingress3_end),
    .payload_bytes  (ingress3_bytes),
    .payload_flow   (ingress3_flow),
    .payload_data   (ingress3_data),
    .verdict_valid  (engine_verdict_valid[3]),
    .verdict_flow   (engine_verdict_flow[3]),
    .verdict_action (engine_verdict_action[3]),
    .hit_valid      (hit_valid[3]),
    .hit_counter    (hit_counter[3]),
    .alert_valid    (alert_valid[3]),
    .alert_rule     (alert_rule[3]),
    .alert_flow     (alert_flow[3]),
    .alert_offset   (alert_offset[3]),
    .table_valid    (table_valid),
    .table_select   (table_select),
    .table_index    (table_index),
    .table_data     (table_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (engine_scan_out[2]),
    .scan_out       (engine_scan_out[3])
  );

  // ====================================================================
  // Verdict spine
  // ====================================================================

  rxe_verdict_spine u_verdict_spine (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .engine_valid   (engine_verdict_valid),
    .engine_flow    (engine_verdict_flow),
    .engine_action  (engine_verdict_action),
    .verdict_valid  (verdict_valid),
    .verdict_flow   (verdict_flow),
    .verdict_action (verdict_action)
  );

  assign verdict0_valid  = verdict_valid[0];
  assign verdict0_flow   = verdict_flow[0];
  assign verdict0_action = verdict_action[0];

  assign verdict1_valid  = verdict_valid[1];
  assign verdict1_flow   = verdict_flow[1];
  assign verdict1_action = verdict_action[1];

  assign verdict2_valid  = verdict_valid[2];
  assign verdict2_flow   = verdict_flow[2];
  assign verdict2_action = verdict_action[2];

  assign verdict3_valid  = verdict_valid[3];
  assign verdict3_flow   = verdict_flow[3];
  assign verdict3_action = verdict_action[3];

  // ====================================================================
  // Hit counters, alert log and table loader
  // ====================================================================

  rxe_hit_counters u_hit_counters (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .hit_valid    (hit_valid),
    .hit_counter  (hit_counter),
    .read_request (count_request),
    .read_engine  (count_engine),
    .read_counter (count_index),
    .read_done    (count_done),
    .read_count   (count_value)
  );

  rxe_alert_log u_alert_log (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .alert_valid  (alert_valid),
    .alert_rule   (alert_rule),
    .alert_flow   (alert_flow),
    .alert_offset (alert_offset),
    .tail_write   (tail_write),
    .tail_data    (tail_data),
    .head         (alert_head),
    .tail         (alert_tail),
    .dropped      (alert_dropped),
    .read_request (log_request),
    .read_entry   (log_entry),
    .read_done    (log_done),
    .read_word    (log_word)
  );

  rxe_table_loader #(
    .CHECKERS (REPETITION_CHECKERS)
  ) u_table_loader (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .address_write (table_address_write),
    .low_write     (table_low_write),
    .high_write    (table_high_write),
    .write_data    (table_write_data),
    .address_word  (table_address_word),
    .low_word      (table_low_word),
    .high_word     (table_high_word),
    .busy          (table_busy),
    .table_valid   (table_valid),
    .table_select  (table_select),
    .table_index   (table_index),
    .table_data    (table_data)
  );

  // ====================================================================
  // Register port
  // ====================================================================

  // Synchronized crossings between clk_reg and clk_core:
  //   request          u_register_port.request      to u_register_bank.u_request_sync
  //   acknowledge      u_register_bank.acknowledge  to u_register_port.u_acknowledge_sync
  //   core reset       core_reset_n                 to u_register_port.u_core_reset_sync
  //   register reset   u_reg_reset_sync             to u_register_bank.u_register_reset_sync
  // Qualified crossings, held still by the handshake and never synchronized:
  //   command          u_register_port.command_write, command_address, command_data,
  //                    command_stale to u_register_bank.command_write, command_address,
  //                    command_data, command_stale
  //   read data        u_register_bank.read_data    to u_register_port.host_read_data

  rxe_register_port u_register_port (
    .clk             (clk_reg),
    .rst_n           (reg_reset_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .request         (port_request),
    .command_write   (port_command_write),
    .command_address (port_command_address),
    .command_data    (port_command_data),
    .command_stale   (port_command_stale),
    .acknowledge     (bank_acknowledge),
    .read_data       (bank_read_data),
    .core_reset_n    (core_reset_n)
  );

  rxe_register_bank u_register_bank (
    .clk                 (clk_core),
    .rst_n               (core_reset_n),
    .request             (port_request),
    .register_reset_n    (reg_reset_n),
    .command_write_in    (port_command_write),
    .command_address_in  (port_command_address),
    .command_data_in     (port_command_data),
    .command_stale_in    (port_command_stale),
    .acknowledge         (bank_acknowledge),
    .read_data           (bank_read_data),
    .table_address_write (table_address_write),
    .table_low_write     (table_low_write),
    .table_high_write    (table_high_write),
    .table_write_data    (table_write_data),
    .table_address_word  (table_address_word),
    .table_low_word      (table_low_word),
    .table_high_word     (table_high_word),
    .table_busy          (table_busy),
    .count_request       (count_request),
    .count_engine        (count_engine),
    .count_index         (count_index),
    .count_done          (count_done),
    .count_value         (count_value),
    .tail_write          (tail_write),
    .tail_data           (tail_data),
    .alert_head          (alert_head),
    .alert_tail          (alert_tail),
    .alert_dropped       (alert_dropped),
    .log_request         (log_request),
    .log_entry           (log_entry),
    .log_done            (log_done),
    .log_word            (log_word)
  );

  // ====================================================================
  // Scan
  // ====================================================================

  // Engine chains are joined in lane order. The layout flow adds the top
  // segments and the clk_reg chain, and drives the scan outputs.
  assign scan_out = '0;

endmodule
