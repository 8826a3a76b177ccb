# ===========================================================================
# csu.toml  Copperhead-CSU sign-off configuration
# ===========================================================================

include = "signoff/csu.limits.toml"
design  = "design.json"

# CI points stage at the routed database; load names the bench run whose
# activity gives power (workload, idle or halfrate)
[vars]
stage = "final"
load  = "workload"

[files]
synth = "build/flow/synth/csu.v"
def   = "build/flow/$stage/csu.def"
gds   = "build/flow/final/csu.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/csu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/csu_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.sv"]

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "rst_reg_n"]
modes  = ["func"]
reason = "each reset is asserted and released through a two-stage synchroniser of its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.cfg_req", "u_regs.cnt_ack", "u_core_ctrl.cfg_ack", "u_core_ctrl.cnt_req",
          "u_core_ctrl.cfg_want"]
to     = ["*sync_stage1"]
reason = "request, acknowledge and configuration-wanted levels of the two four-phase handshakes"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.cfg_enable", "u_regs.cfg_flush", "u_regs.cfg_near", "u_regs.cfg_face_exp",
          "u_regs.cfg_idle_time", "u_core_ctrl.cnt_value"]
reason = "snapshots held while their request is up, copied only after the synchronised request"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["rec_data[483]", "rec_data[484]", "rec_data[485]", "rec_data[486]", "rec_data[487]",
          "rec_data[488]", "rec_data[489]", "rec_data[490]", "rec_data[491]", "rec_data[492]",
          "rec_data[493]", "rec_data[494]", "rec_data[495]", "rec_data[496]", "rec_data[497]",
          "rec_data[498]", "rec_data[499]", "rec_data[500]", "rec_data[501]", "rec_data[502]",
          "rec_data[503]", "rec_data[504]", "rec_data[505]", "rec_data[506]", "rec_data[507]",
          "rec_data[508]", "rec_data[509]", "rec_data[510]", "rec_data[511]"]
reason = "record bits 511 to 483 are zero in both record formats, and the port keeps its full width for the rasterizer"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[31]"]
reason = "no register stores bit 31: NEAR clears its sign bit and the other registers are narrower"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# The bench prints each load's window as FIGURE LOAD_from_ns and LOAD_to_ns.
[power]
workload = "test=$load"
from_ns  = "${load}_from_ns"
to_ns    = "${load}_to_ns"

# ---------------------------------------------------------------------------
# Coverage exclusions
# ---------------------------------------------------------------------------

[[coverage.exclude]]
module = "csu_area_to_fp"
text   = ["y <= zero_0 ? 32'd0"]
reason = "a zero area is culled in every cull mode, and this stage is clocked only for setups that are not culled"

[[coverage.exclude]]
module = "csu_recip"
text   = ["else if (round_4[1]) rounded"]
reason = "a Newton result below 2^32 never rounds up: of all 2^23 - 1 significands other than 2^23, 63 give such a result and none of them increments (checked with model/csu_fp.py's recip_newton)"

[[coverage.exclude]]
module = "csu_recip"
text   = ["if (nan_4) result", "else if (inf_4) result", "else if (zero_4) result"]
reason = "every operand is a setup's d, which is finite and at least NEAR > 0, or a nonzero area below 2^31, so none is NaN, infinite or zero"

# ---------------------------------------------------------------------------
# Mutants
# ---------------------------------------------------------------------------

[[mutants.keep]]
module = "csu_clock_gate"
reason = "one clock-gate cell, whose gating saves power only: a mutant at its pins either stops the clock, which every run shows, or lets it run free or follow scan_en, which no output shows and which the equivalence and test-pin analyses cannot take up on this design"
