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
# Functional ECO
# ---------------------------------------------------------------------------

# The layout is release 1.2's routed database with the FACE_MASK patch
# (make start, make patch).
[frozen]
start  = "build/flow/start/csu.def"
keep   = ["placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "the patch removes the start cells of the cones it replaces (dead once their end points take the new logic) and adds the FACE_MASK registers to the clock tree, each on the leaf net of its nearest register behind the same clock gate"
# except list: written by flow/frozen_except.py from the patch record
except = [
    "g_face[0].u_classify._1493_",
    "g_face[0].u_classify._1826_",
    "g_face[0].u_classify._1828_",
    "g_face[0].u_classify._1829_",
    "g_face[0].u_classify._1830_",
    "g_face[0].u_classify._1831_",
    "g_face[0].u_classify._2078_",
    "g_face[1].u_classify._1478_",
    "g_face[1].u_classify._1479_",
    "g_face[1].u_classify._1551_",
    "g_face[1].u_classify._1806_",
    "g_face[1].u_classify._1807_",
    "g_face[1].u_classify._1808_",
    "g_face[1].u_classify._1810_",
    "g_face[1].u_classify._1811_",
    "g_face[1].u_classify._1815_",
    "g_face[1].u_classify._1816_",
    "g_face[1].u_classify._1817_",
    "g_face[1].u_classify._1818_",
    "g_face[1].u_classify._1819_",
    "g_face[2].u_classify._1606_",
    "g_face[2].u_classify._1607_",
    "g_face[2].u_classify._1609_",
    "g_face[2].u_classify._1615_",
    "g_face[2].u_classify._1616_",
    "g_face[2].u_classify._1618_",
    "g_face[2].u_classify._1619_",
    "g_face[2].u_classify._1620_",
    "g_face[2].u_classify._1621_",
    "g_face[3].u_classify._1961_",
    "g_face[3].u_classify._1962_",
    "g_face[3].u_classify._2045_",
    "g_face[3].u_classify._2046_",
    "g_face[3].u_classify._2154_",
    "g_face[4].u_classify._1544_",
    "g_face[4].u_classify._1547_",
    "g_face[4].u_classify._2176_",
    "g_face[4].u_classify._2177_",
    "g_face[4].u_classify._2179_",
    "g_face[4].u_classify._2180_",
    "g_face[4].u_classify._2181_",
    "g_face[4].u_classify._2182_",
    "g_face[4].u_classify._2184_",
    "g_face[4].u_classify._2185_",
    "g_face[4].u_classify._2186_",
    "g_face[5].u_classify._1574_",
    "g_face[5].u_classify._2150_",
    "g_face[5].u_classify._2151_",
    "g_face[5].u_classify._2153_",
    "g_face[5].u_classify._2155_",
    "g_face[5].u_classify._2156_",
    "g_face[5].u_classify._2158_",
    "g_face[5].u_classify._2159_",
    "g_face[5].u_classify._2160_",
    "u_regs._0983_",
    "u_regs._1053_",
    "u_regs._1055_",
    "u_regs._1057_",
    "u_regs._1058_",
    "u_regs._1087_",
    "u_regs._1088_",
    "u_regs._1089_",
    "u_regs._1090_",
    "u_regs._1091_",
    "u_regs._1092_",
    "u_regs._1093_",
    "u_regs._1094_",
    "u_regs._1095_",
    "u_regs._1096_",
    "u_regs._1114_",
    "u_regs._1126_",
    "u_regs._1127_",
    "u_regs._1128_",
    "u_regs._1129_",
    "u_regs._1184_",
    "u_regs._1185_",
    "u_regs._1186_",
    "u_regs._1187_",
    "u_regs._1188_",
    "u_regs._1189_",
    "u_regs._1254_",
    "u_regs._1255_",
    "u_regs._1256_",
    "u_regs._1257_",
    "u_regs._1259_",
    "u_regs._1276_",
    "u_regs._1277_",
    "u_regs._1280_",
    "u_core_ctrl.face_mask[0]$_DFF_P_",
    "u_core_ctrl.face_mask[1]$_DFF_P_",
    "u_core_ctrl.face_mask[2]$_DFF_P_",
    "u_core_ctrl.face_mask[3]$_DFF_P_",
    "u_core_ctrl.face_mask[4]$_DFF_P_",
    "u_core_ctrl.face_mask[5]$_DFF_P_",
    "u_core_ctrl.hold_face_mask[0]$_DFF_P_",
    "u_core_ctrl.hold_face_mask[1]$_DFF_P_",
    "u_core_ctrl.hold_face_mask[2]$_DFF_P_",
    "u_core_ctrl.hold_face_mask[3]$_DFF_P_",
    "u_core_ctrl.hold_face_mask[4]$_DFF_P_",
    "u_core_ctrl.hold_face_mask[5]$_DFF_P_",
    "u_regs.cfg_face_mask[0]$_DFF_P_",
    "u_regs.cfg_face_mask[1]$_DFF_P_",
    "u_regs.cfg_face_mask[2]$_DFF_P_",
    "u_regs.cfg_face_mask[3]$_DFF_P_",
    "u_regs.cfg_face_mask[4]$_DFF_P_",
    "u_regs.cfg_face_mask[5]$_DFF_P_",
    "u_regs.face_mask[0]$_DFFE_PP_",
    "u_regs.face_mask[1]$_DFFE_PP_",
    "u_regs.face_mask[2]$_DFFE_PP_",
    "u_regs.face_mask[3]$_DFFE_PP_",
    "u_regs.face_mask[4]$_DFFE_PP_",
    "u_regs.face_mask[5]$_DFFE_PP_",
]
# end of except list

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
from   = ["u_regs.cfg_req", "u_regs.cnt_ack", "u_core_ctrl.cfg_ack", "u_core_ctrl.cnt_req"]
to     = ["*sync_stage1"]
reason = "request and acknowledge levels of the two four-phase handshakes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_ctrl.cfg_want", "u_core_ctrl.cfg_stale"]
to     = ["*sync_stage1"]
reason = "the core's configuration-wanted and stale-request levels, each from one register, which the register domain reads outside the handshakes"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.cfg_enable", "u_regs.cfg_flush", "u_regs.cfg_near", "u_regs.cfg_face_exp",
          "u_regs.cfg_idle_time", "u_regs.cfg_face_mask", "u_core_ctrl.cnt_value"]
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
