// ===========================================================================
// csu_csa_tree.sv  Carry-save reduction of 48-bit rows
// ===========================================================================

module csu_csa_tree #(
  parameter int IN_ROWS  = 4,
  parameter int LEVELS   = 1,
  parameter int OUT_ROWS = 3
) (
  input  logic [47:0] rows_in [IN_ROWS],
  output logic [47:0] rows_out [OUT_ROWS]
);

  always_comb begin
    logic [47:0] work [IN_ROWS];
    logic [47:0] next [IN_ROWS];
    int          count, kept;
    work  = rows_in;
    count = IN_ROWS;
    for (int level = 0; level < LEVELS; level++) begin
      kept = 0;
      for (int i = 0; i < IN_ROWS; i++) next[i] = '0;
      for (int i = 0; i + 2 < count; i += 3) begin
        next[kept]     = work[i] ^ work[i+1] ^ work[i+2];
        next[kept + 1] = ((work[i] & work[i+1]) | (work[i] & work[i+2])
                          | (work[i+1] & work[i+2])) << 1;
        kept += 2;
      end
      for (int i = count - count % 3; i < count; i++) begin
        next[kept] = work[i];
        kept += 1;
      end
      work  = next;
      count = kept;
    end
    for (int i = 0; i < OUT_ROWS; i++) rows_out[i] = work[i];
  end

endmodule
