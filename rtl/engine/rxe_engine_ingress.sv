// ======================================================================
// rxe_engine_ingress.sv
// Payload port register, ready and beat counters
// ======================================================================

module rxe_engine_ingress (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        payload_valid,
  output logic        payload_ready,
  input  logic        payload_start,
  input  logic        payload_end,
  input  logic [2:0]  payload_bytes,
  input  logic [15:0] payload_flow,
  input  logic [31:0] payload_data,

  input  logic        queue_full,
  input  logic        table_stall,

  output logic        beat_valid,
  output logic        beat_start,
  output logic        beat_end,
  output logic [2:0]  beat_bytes,
  output logic [15:0] beat_flow,
  output logic [15:0] beat_offset,
  output logic [7:0]  beat_number,
  output logic [1:0]  beat_prior,
  output logic [31:0] beat_data,
  output logic [39:0] beat_window
);

  logic [15:0] next_offset;
  logic [1:0]  prior_count;

  // Ready and beat counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      payload_ready <= 1'b0;
      beat_valid    <= 1'b0;
      next_offset   <= '0;
      beat_number   <= '0;
      prior_count   <= '0;
    end else begin
      payload_ready <= !queue_full & !table_stall;
      beat_valid    <= payload_valid & payload_ready;
      if (beat_valid) begin
        next_offset <= beat_offset + 16'd4;
        beat_number <= beat_number + 8'd1;
        if (beat_prior != 2'd2) begin
          prior_count <= beat_prior + 2'd1;
        end else begin
          prior_count <= beat_prior;
        end
      end
    end
  end

  assign beat_offset = beat_start ? 16'd0 : next_offset;
  assign beat_prior  = beat_start ? 2'd0 : prior_count;

  // Port register
  // Loaded on every edge so the pins meet flip-flops directly. The window
  // keeps what is needed of a beat once it has left.
  always_ff @(posedge clk) begin
    beat_start <= payload_start;
    beat_end   <= payload_end;
    beat_bytes <= payload_bytes;
    beat_flow  <= payload_flow;
    beat_data  <= payload_data;
  end

  // String window
  // Byte 0 is the byte just before lane 0 of the beat in the port register,
  // byte 4 the oldest.
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      beat_window <= {beat_window[7:0], beat_data[7:0], beat_data[15:8], beat_data[23:16], beat_data[31:24]};
    end
  end

endmodule
