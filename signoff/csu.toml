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
          "u_core_ctrl.configured"]
to     = ["*sync_stage1"]
reason = "request, acknowledge and configuration-wanted levels of the two four-phase handshakes"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.cfg_enable", "u_regs.cfg_flush", "u_regs.cfg_near", "u_regs.cfg_face_exp",
          "u_regs.cfg_idle_time", "u_core_ctrl.cnt_value"]
reason = "snapshots held while their request is up, copied only after the synchronised request"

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
