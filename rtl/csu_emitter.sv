// ===========================================================================
// csu_emitter.sv  Batch reader and record port
// ===========================================================================

module csu_emitter (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  output logic [5:0]           read,
  input  logic [5:0]           read_done,
  input  logic [5:0][511:0]    read_data,
  input  logic [5:0]           batch_close,
  input  logic [5:0][5:0]      batch_length,

  output logic                 rec_valid,
  input  logic                 rec_ready,
  output logic [511:0]         rec_data,
  output logic                 record_sent
);

  assign read        = '0;
  assign rec_valid   = 1'b0;
  assign rec_data    = '0;
  assign record_sent = 1'b0;

endmodule
