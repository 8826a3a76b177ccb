// ===========================================================================
// sram_fill.sv  Random start contents for every word of the SRAM models
// ===========================================================================

// Bound into both models in random-start builds only. Verilator draws one
// value for a whole array, so every word would otherwise start the same.
module sram_fill_sp64x256;
  initial begin
    for (int i = 0; i < 64; i++)
      for (int w = 0; w < 8; w++) fakeram7_64x256.mem[i][w*32 +: 32] = $urandom;
  end
endmodule

module sram_fill_tp64x64;
  initial begin
    for (int i = 0; i < 64; i++) fakeregfile_64x64.memory[i] = {$urandom, $urandom};
  end
endmodule

bind fakeram7_64x256   sram_fill_sp64x256 u_sram_fill ();
bind fakeregfile_64x64 sram_fill_tp64x64  u_sram_fill ();
