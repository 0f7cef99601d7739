// ======================================================================
// rxe_history_buffer.sv
// Last 1 KB of the payload stream
// ======================================================================

module rxe_history_buffer (
  input  logic        clk,
  input  logic        write,
  input  logic [7:0]  write_beat,
  input  logic [31:0] write_data,
  input  logic        read,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic [63:0] write_mask;

  // Even beats fill the low half of a word, odd beats the high half
  assign write_mask = write_beat[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  rxe_regfile_128x64 u_memory (
    .clk           (clk),
    .write         (write),
    .write_address (write_beat[7:1]),
    .write_data    ({write_data, write_data}),
    .write_mask    (write_mask),
    .read          (read),
    .read_address  (read_address),
    .read_data     (read_data)
  );

endmodule
