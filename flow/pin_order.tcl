# ============================================================================
# pin_order.tcl  Port order along the south and west edges
# ============================================================================
# Each list runs west to east (south edge) or south to north (west edge). An
# entry is a port or {bus first last}, which stands for the bits in that order.

# ----------------------------------------------------------------------------
# South edge, under the triangle buffer
# ----------------------------------------------------------------------------

set triangle_pin_order {
    tri_valid
    tri_ready
    {tri_data 0 319}
}

# ----------------------------------------------------------------------------
# South edge, under the emitter
# ----------------------------------------------------------------------------

set record_pin_order {
    rec_valid
    rec_ready
    {rec_data 0 511}
}

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------

set west_pin_order {
    {scan_in 0 7}
    {scan_out 0 7}
    rst_n
    clk
    scan_en
    test_mode
    rst_reg_n
    clk_reg
    reg_req
    reg_write
    {reg_addr 0 7}
    {reg_wdata 0 31}
    reg_ack
    {reg_rdata 0 31}
    scan_in[15]
    scan_out[15]
    {scan_in 8 14}
    {scan_out 8 14}
}
