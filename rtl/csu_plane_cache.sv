// ===========================================================================
// csu_plane_cache.sv  Per-face plane cache
// ===========================================================================

module csu_plane_cache #(
  parameter int FACE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         grant,
  input  logic         cull,
  input  logic         land_valid,
  input  logic [511:0] land_record,
  input  logic         close,
  output logic         credit,
  output logic         busy,
  output logic         open_nonempty,

  input  logic         em_read,
  output logic         em_read_done,
  output logic [511:0] em_read_data,
  output logic         em_batch_close,
  output logic [5:0]   em_batch_length
);

  assign credit          = 1'b0;
  assign busy            = 1'b0;
  assign open_nonempty   = 1'b0;
  assign em_read_done    = 1'b0;
  assign em_read_data    = '0;
  assign em_batch_close  = 1'b0;
  assign em_batch_length = '0;

endmodule
