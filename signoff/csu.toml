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
reason = "the patch removes the start cells of the cones it replaces (dead once their end points take the new logic) and a retired register, adds its new registers to the clock tree, each on the leaf net of its nearest register behind the same clock gate or on the same ungated clock, and moves the record row east of the triangle row, which changes the place of 513 record pins and the west neighbour of 25 triangle pins that stood between record pins"
# except list: written by flow/frozen_except.py from the patch record
except = [
    "g_face[0].u_classify._1493_",
    "g_face[0].u_classify._1831_",
    "g_face[0].u_classify._2074_",
    "g_face[0].u_classify._2078_",
    "g_face[1].u_classify._1478_",
    "g_face[1].u_classify._1479_",
    "g_face[1].u_classify._1551_",
    "g_face[1].u_classify._1806_",
    "g_face[1].u_classify._1807_",
    "g_face[1].u_classify._1808_",
    "g_face[1].u_classify._1810_",
    "g_face[1].u_classify._1811_",
    "g_face[1].u_classify._1813_",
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
    "g_face[3].u_classify._1537_",
    "g_face[3].u_classify._1541_",
    "g_face[3].u_classify._1962_",
    "g_face[3].u_classify._2045_",
    "g_face[3].u_classify._2046_",
    "g_face[3].u_classify._2154_",
    "g_face[4].u_classify._1547_",
    "g_face[4].u_classify._2176_",
    "g_face[4].u_classify._2177_",
    "g_face[4].u_classify._2179_",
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
    "u_regs._0806_",
    "u_regs._0809_",
    "u_regs._0810_",
    "u_regs._0811_",
    "u_regs._0971_",
    "u_regs._0983_",
    "u_regs._0990_",
    "u_regs._0991_",
    "u_regs._0992_",
    "u_regs._0993_",
    "u_regs._1033_",
    "u_regs._1034_",
    "u_regs._1036_",
    "u_regs._1037_",
    "u_regs._1038_",
    "u_regs._1039_",
    "u_regs._1040_",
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
    "u_regs._1100_",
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
    "u_regs.want_seen$_DFF_P_",
    "u_core_ctrl.cfg_stale$_DFF_P_",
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
    "u_regs.u_cfg_stale_sync.sync_stage1$_DFF_P_",
    "u_regs.u_cfg_stale_sync.sync_stage2$_DFF_P_",
    "rec_data[0]",
    "rec_data[100]",
    "rec_data[101]",
    "rec_data[102]",
    "rec_data[103]",
    "rec_data[104]",
    "rec_data[105]",
    "rec_data[106]",
    "rec_data[107]",
    "rec_data[108]",
    "rec_data[109]",
    "rec_data[10]",
    "rec_data[110]",
    "rec_data[111]",
    "rec_data[112]",
    "rec_data[113]",
    "rec_data[114]",
    "rec_data[115]",
    "rec_data[116]",
    "rec_data[117]",
    "rec_data[118]",
    "rec_data[119]",
    "rec_data[11]",
    "rec_data[120]",
    "rec_data[121]",
    "rec_data[122]",
    "rec_data[123]",
    "rec_data[124]",
    "rec_data[125]",
    "rec_data[126]",
    "rec_data[127]",
    "rec_data[128]",
    "rec_data[129]",
    "rec_data[12]",
    "rec_data[130]",
    "rec_data[131]",
    "rec_data[132]",
    "rec_data[133]",
    "rec_data[134]",
    "rec_data[135]",
    "rec_data[136]",
    "rec_data[137]",
    "rec_data[138]",
    "rec_data[139]",
    "rec_data[13]",
    "rec_data[140]",
    "rec_data[141]",
    "rec_data[142]",
    "rec_data[143]",
    "rec_data[144]",
    "rec_data[145]",
    "rec_data[146]",
    "rec_data[147]",
    "rec_data[148]",
    "rec_data[149]",
    "rec_data[14]",
    "rec_data[150]",
    "rec_data[151]",
    "rec_data[152]",
    "rec_data[153]",
    "rec_data[154]",
    "rec_data[155]",
    "rec_data[156]",
    "rec_data[157]",
    "rec_data[158]",
    "rec_data[159]",
    "rec_data[15]",
    "rec_data[160]",
    "rec_data[161]",
    "rec_data[162]",
    "rec_data[163]",
    "rec_data[164]",
    "rec_data[165]",
    "rec_data[166]",
    "rec_data[167]",
    "rec_data[168]",
    "rec_data[169]",
    "rec_data[16]",
    "rec_data[170]",
    "rec_data[171]",
    "rec_data[172]",
    "rec_data[173]",
    "rec_data[174]",
    "rec_data[175]",
    "rec_data[176]",
    "rec_data[177]",
    "rec_data[178]",
    "rec_data[179]",
    "rec_data[17]",
    "rec_data[180]",
    "rec_data[181]",
    "rec_data[182]",
    "rec_data[183]",
    "rec_data[184]",
    "rec_data[185]",
    "rec_data[186]",
    "rec_data[187]",
    "rec_data[188]",
    "rec_data[189]",
    "rec_data[18]",
    "rec_data[190]",
    "rec_data[191]",
    "rec_data[192]",
    "rec_data[193]",
    "rec_data[194]",
    "rec_data[195]",
    "rec_data[196]",
    "rec_data[197]",
    "rec_data[198]",
    "rec_data[199]",
    "rec_data[19]",
    "rec_data[1]",
    "rec_data[200]",
    "rec_data[201]",
    "rec_data[202]",
    "rec_data[203]",
    "rec_data[204]",
    "rec_data[205]",
    "rec_data[206]",
    "rec_data[207]",
    "rec_data[208]",
    "rec_data[209]",
    "rec_data[20]",
    "rec_data[210]",
    "rec_data[211]",
    "rec_data[212]",
    "rec_data[213]",
    "rec_data[214]",
    "rec_data[215]",
    "rec_data[216]",
    "rec_data[217]",
    "rec_data[218]",
    "rec_data[219]",
    "rec_data[21]",
    "rec_data[220]",
    "rec_data[221]",
    "rec_data[222]",
    "rec_data[223]",
    "rec_data[224]",
    "rec_data[225]",
    "rec_data[226]",
    "rec_data[227]",
    "rec_data[228]",
    "rec_data[229]",
    "rec_data[22]",
    "rec_data[230]",
    "rec_data[231]",
    "rec_data[232]",
    "rec_data[233]",
    "rec_data[234]",
    "rec_data[235]",
    "rec_data[236]",
    "rec_data[237]",
    "rec_data[238]",
    "rec_data[239]",
    "rec_data[23]",
    "rec_data[240]",
    "rec_data[241]",
    "rec_data[242]",
    "rec_data[243]",
    "rec_data[244]",
    "rec_data[245]",
    "rec_data[246]",
    "rec_data[247]",
    "rec_data[248]",
    "rec_data[249]",
    "rec_data[24]",
    "rec_data[250]",
    "rec_data[251]",
    "rec_data[252]",
    "rec_data[253]",
    "rec_data[254]",
    "rec_data[255]",
    "rec_data[256]",
    "rec_data[257]",
    "rec_data[258]",
    "rec_data[259]",
    "rec_data[25]",
    "rec_data[260]",
    "rec_data[261]",
    "rec_data[262]",
    "rec_data[263]",
    "rec_data[264]",
    "rec_data[265]",
    "rec_data[266]",
    "rec_data[267]",
    "rec_data[268]",
    "rec_data[269]",
    "rec_data[26]",
    "rec_data[270]",
    "rec_data[271]",
    "rec_data[272]",
    "rec_data[273]",
    "rec_data[274]",
    "rec_data[275]",
    "rec_data[276]",
    "rec_data[277]",
    "rec_data[278]",
    "rec_data[279]",
    "rec_data[27]",
    "rec_data[280]",
    "rec_data[281]",
    "rec_data[282]",
    "rec_data[283]",
    "rec_data[284]",
    "rec_data[285]",
    "rec_data[286]",
    "rec_data[287]",
    "rec_data[288]",
    "rec_data[289]",
    "rec_data[28]",
    "rec_data[290]",
    "rec_data[291]",
    "rec_data[292]",
    "rec_data[293]",
    "rec_data[294]",
    "rec_data[295]",
    "rec_data[296]",
    "rec_data[297]",
    "rec_data[298]",
    "rec_data[299]",
    "rec_data[29]",
    "rec_data[2]",
    "rec_data[300]",
    "rec_data[301]",
    "rec_data[302]",
    "rec_data[303]",
    "rec_data[304]",
    "rec_data[305]",
    "rec_data[306]",
    "rec_data[307]",
    "rec_data[308]",
    "rec_data[309]",
    "rec_data[30]",
    "rec_data[310]",
    "rec_data[311]",
    "rec_data[312]",
    "rec_data[313]",
    "rec_data[314]",
    "rec_data[315]",
    "rec_data[316]",
    "rec_data[317]",
    "rec_data[318]",
    "rec_data[319]",
    "rec_data[31]",
    "rec_data[320]",
    "rec_data[321]",
    "rec_data[322]",
    "rec_data[323]",
    "rec_data[324]",
    "rec_data[325]",
    "rec_data[326]",
    "rec_data[327]",
    "rec_data[328]",
    "rec_data[329]",
    "rec_data[32]",
    "rec_data[330]",
    "rec_data[331]",
    "rec_data[332]",
    "rec_data[333]",
    "rec_data[334]",
    "rec_data[335]",
    "rec_data[336]",
    "rec_data[337]",
    "rec_data[338]",
    "rec_data[339]",
    "rec_data[33]",
    "rec_data[340]",
    "rec_data[341]",
    "rec_data[342]",
    "rec_data[343]",
    "rec_data[344]",
    "rec_data[345]",
    "rec_data[346]",
    "rec_data[347]",
    "rec_data[348]",
    "rec_data[349]",
    "rec_data[34]",
    "rec_data[350]",
    "rec_data[351]",
    "rec_data[352]",
    "rec_data[353]",
    "rec_data[354]",
    "rec_data[355]",
    "rec_data[356]",
    "rec_data[357]",
    "rec_data[358]",
    "rec_data[359]",
    "rec_data[35]",
    "rec_data[360]",
    "rec_data[361]",
    "rec_data[362]",
    "rec_data[363]",
    "rec_data[364]",
    "rec_data[365]",
    "rec_data[366]",
    "rec_data[367]",
    "rec_data[368]",
    "rec_data[369]",
    "rec_data[36]",
    "rec_data[370]",
    "rec_data[371]",
    "rec_data[372]",
    "rec_data[373]",
    "rec_data[374]",
    "rec_data[375]",
    "rec_data[376]",
    "rec_data[377]",
    "rec_data[378]",
    "rec_data[379]",
    "rec_data[37]",
    "rec_data[380]",
    "rec_data[381]",
    "rec_data[382]",
    "rec_data[383]",
    "rec_data[384]",
    "rec_data[385]",
    "rec_data[386]",
    "rec_data[387]",
    "rec_data[388]",
    "rec_data[389]",
    "rec_data[38]",
    "rec_data[390]",
    "rec_data[391]",
    "rec_data[392]",
    "rec_data[393]",
    "rec_data[394]",
    "rec_data[395]",
    "rec_data[396]",
    "rec_data[397]",
    "rec_data[398]",
    "rec_data[399]",
    "rec_data[39]",
    "rec_data[3]",
    "rec_data[400]",
    "rec_data[401]",
    "rec_data[402]",
    "rec_data[403]",
    "rec_data[404]",
    "rec_data[405]",
    "rec_data[406]",
    "rec_data[407]",
    "rec_data[408]",
    "rec_data[409]",
    "rec_data[40]",
    "rec_data[410]",
    "rec_data[411]",
    "rec_data[412]",
    "rec_data[413]",
    "rec_data[414]",
    "rec_data[415]",
    "rec_data[416]",
    "rec_data[417]",
    "rec_data[418]",
    "rec_data[419]",
    "rec_data[41]",
    "rec_data[420]",
    "rec_data[421]",
    "rec_data[422]",
    "rec_data[423]",
    "rec_data[424]",
    "rec_data[425]",
    "rec_data[426]",
    "rec_data[427]",
    "rec_data[428]",
    "rec_data[429]",
    "rec_data[42]",
    "rec_data[430]",
    "rec_data[431]",
    "rec_data[432]",
    "rec_data[433]",
    "rec_data[434]",
    "rec_data[435]",
    "rec_data[436]",
    "rec_data[437]",
    "rec_data[438]",
    "rec_data[439]",
    "rec_data[43]",
    "rec_data[440]",
    "rec_data[441]",
    "rec_data[442]",
    "rec_data[443]",
    "rec_data[444]",
    "rec_data[445]",
    "rec_data[446]",
    "rec_data[447]",
    "rec_data[448]",
    "rec_data[449]",
    "rec_data[44]",
    "rec_data[450]",
    "rec_data[451]",
    "rec_data[452]",
    "rec_data[453]",
    "rec_data[454]",
    "rec_data[455]",
    "rec_data[456]",
    "rec_data[457]",
    "rec_data[459]",
    "rec_data[45]",
    "rec_data[460]",
    "rec_data[461]",
    "rec_data[462]",
    "rec_data[463]",
    "rec_data[464]",
    "rec_data[465]",
    "rec_data[466]",
    "rec_data[467]",
    "rec_data[468]",
    "rec_data[469]",
    "rec_data[46]",
    "rec_data[470]",
    "rec_data[471]",
    "rec_data[472]",
    "rec_data[473]",
    "rec_data[474]",
    "rec_data[475]",
    "rec_data[476]",
    "rec_data[477]",
    "rec_data[478]",
    "rec_data[479]",
    "rec_data[47]",
    "rec_data[480]",
    "rec_data[481]",
    "rec_data[482]",
    "rec_data[483]",
    "rec_data[484]",
    "rec_data[485]",
    "rec_data[486]",
    "rec_data[487]",
    "rec_data[488]",
    "rec_data[489]",
    "rec_data[48]",
    "rec_data[490]",
    "rec_data[491]",
    "rec_data[492]",
    "rec_data[493]",
    "rec_data[494]",
    "rec_data[495]",
    "rec_data[496]",
    "rec_data[497]",
    "rec_data[498]",
    "rec_data[499]",
    "rec_data[49]",
    "rec_data[4]",
    "rec_data[500]",
    "rec_data[501]",
    "rec_data[502]",
    "rec_data[503]",
    "rec_data[504]",
    "rec_data[505]",
    "rec_data[506]",
    "rec_data[507]",
    "rec_data[508]",
    "rec_data[509]",
    "rec_data[50]",
    "rec_data[510]",
    "rec_data[511]",
    "rec_data[51]",
    "rec_data[52]",
    "rec_data[53]",
    "rec_data[54]",
    "rec_data[55]",
    "rec_data[56]",
    "rec_data[57]",
    "rec_data[58]",
    "rec_data[59]",
    "rec_data[5]",
    "rec_data[60]",
    "rec_data[61]",
    "rec_data[62]",
    "rec_data[63]",
    "rec_data[64]",
    "rec_data[65]",
    "rec_data[66]",
    "rec_data[67]",
    "rec_data[68]",
    "rec_data[69]",
    "rec_data[6]",
    "rec_data[70]",
    "rec_data[71]",
    "rec_data[72]",
    "rec_data[73]",
    "rec_data[74]",
    "rec_data[75]",
    "rec_data[76]",
    "rec_data[77]",
    "rec_data[78]",
    "rec_data[79]",
    "rec_data[7]",
    "rec_data[80]",
    "rec_data[81]",
    "rec_data[82]",
    "rec_data[83]",
    "rec_data[84]",
    "rec_data[85]",
    "rec_data[86]",
    "rec_data[87]",
    "rec_data[88]",
    "rec_data[89]",
    "rec_data[8]",
    "rec_data[90]",
    "rec_data[91]",
    "rec_data[92]",
    "rec_data[93]",
    "rec_data[94]",
    "rec_data[95]",
    "rec_data[96]",
    "rec_data[97]",
    "rec_data[98]",
    "rec_data[99]",
    "rec_data[9]",
    "rec_ready",
    "rec_valid",
    "tri_data[279]",
    "tri_data[281]",
    "tri_data[283]",
    "tri_data[284]",
    "tri_data[286]",
    "tri_data[288]",
    "tri_data[289]",
    "tri_data[291]",
    "tri_data[293]",
    "tri_data[294]",
    "tri_data[296]",
    "tri_data[298]",
    "tri_data[299]",
    "tri_data[301]",
    "tri_data[303]",
    "tri_data[304]",
    "tri_data[306]",
    "tri_data[308]",
    "tri_data[309]",
    "tri_data[311]",
    "tri_data[313]",
    "tri_data[314]",
    "tri_data[316]",
    "tri_data[318]",
    "tri_data[319]",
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
reason = "the core's configuration-wanted and stale-request levels, each from one register. The register domain reads cfg_want only while it is idle, outside the handshakes. It reads cfg_stale in SEND_WAIT as an answer to its request, where it reconverges with cfg_ack, and either order of the two answers is safe: the core raises cfg_stale only after a reset that has cleared cfg_ack, and the register domain ends the handshake on either answer, counting the request as applied when it sees the acknowledge and sending it again when it sees only the stale answer"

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
