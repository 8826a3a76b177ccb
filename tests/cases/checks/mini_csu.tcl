# ===========================================================================
# mini_csu.tcl  Small placed csu for the checks' own test cases
# ===========================================================================

# It has the block's ports, two cache macros as a face pair, 16 scan chains
# of a few flops, reset and request synchronisers, two clock gates and a gate
# for each macro. The layout, with clock trees and the macro gates on a tap
# of the clock port, is written to $env(CASE_DIR)/good.def and the netlist,
# without the trees, to good.v.

set out_dir  $env(CASE_DIR)
set platform $env(PLATFORM_DIR)
set per_chain 8

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

set body {}
set count 0

proc cell {master name pins} {
  global body
  set list {}
  foreach {pin net} $pins {
    lappend list ".$pin\($net\)"
  }
  lappend body "  ${master}_ASAP7_75t_R \\$name  ([join $list {, }]);"
}

proc flop {name clock d si qn} {
  cell SDFHx1 $name [list CLK $clock D $d SE scan_en SI $si QN $qn]
}

set wires {}
proc wire {args} {
  global wires
  foreach name $args {
    lappend wires $name
  }
}

# clocks, gates and reset synchronisers
wire gclk gclk_reg
cell ICGx1 u_core_gate.u_icg [list CLK clk ENA tri_valid SE scan_en GCLK gclk]
cell ICGx1 u_regs_gate.u_icg [list CLK clk_reg ENA reg_req SE scan_en GCLK gclk_reg]

wire core_s0_n core_s0 core_s1_n core_run
wire reg_s0_n reg_s0 reg_s1_n reg_run
wire req_s0_n req_s0 req_s1_n
wire tri_d tri_ready_n rec_d rec_valid_n ack_d ack_n

# chain heads; chain 15 holds the clk_reg domain
for {set chain 0} {$chain < 16} {incr chain} {
  set tail($chain) "scan_in\[$chain\]"
}

proc link {chain qn} {
  global tail
  set previous $tail($chain)
  set tail($chain) $qn
  return $previous
}

flop "u_core_reset.sync_stage1" clk rst_n [link 0 core_s0_n] core_s0_n
cell INVx1 u_core_reset.u_inv0 [list A core_s0_n Y core_s0]
flop "u_core_reset.sync_stage2" clk core_s0 [link 0 core_s1_n] core_s1_n
cell INVx1 u_core_reset.u_inv1 [list A core_s1_n Y core_run]

cell AND2x2 u_ports.u_tri_and [list A core_run B tri_valid Y tri_d]
flop u_ports.r_tri clk tri_d [link 1 tri_ready_n] tri_ready_n
cell INVx1 u_ports.u_tri_inv [list A tri_ready_n Y tri_ready]
cell AND2x2 u_ports.u_rec_and [list A core_run B rec_ready Y rec_d]
flop u_ports.r_rec clk rec_d [link 2 rec_valid_n] rec_valid_n
cell INVx1 u_ports.u_rec_inv [list A rec_valid_n Y rec_valid]

flop "u_regs.u_reset.sync_stage1" clk_reg rst_reg_n [link 15 reg_s0_n] reg_s0_n
cell INVx1 u_regs.u_reset.u_inv0 [list A reg_s0_n Y reg_s0]
flop "u_regs.u_reset.sync_stage2" clk_reg reg_s0 [link 15 reg_s1_n] reg_s1_n
cell INVx1 u_regs.u_reset.u_inv1 [list A reg_s1_n Y reg_run]
flop "u_regs.u_req_sync.sync_stage1" clk_reg tri_ready [link 15 req_s0_n] req_s0_n
cell INVx1 u_regs.u_req_sync.u_inv0 [list A req_s0_n Y req_s0]
flop "u_regs.u_req_sync.sync_stage2" clk_reg req_s0 [link 15 req_s1_n] req_s1_n
cell AND2x2 u_regs.u_ack_and [list A reg_run B reg_req Y ack_d]
flop u_regs.r_ack clk_reg ack_d [link 15 ack_n] ack_n
cell INVx1 u_regs.u_ack_inv [list A ack_n Y reg_ack]

# gated data flops
for {set chain 0} {$chain < 16} {incr chain} {
  set clock [expr {$chain == 15 ? "gclk_reg" : "gclk"}]
  set length [expr {$chain == 15 ? 3 : $per_chain}]
  for {set index 0} {$index < $length} {incr index} {
    set name "u_data.r_${chain}_${index}"
    set qn "data_${chain}_${index}_qn"
    wire $qn
    set si [link $chain $qn]
    # loaded from a synchroniser, since no triangle port register is gated
    set d [expr {$index > 0 ? $si : $chain == 15 ? "reg_run" : "core_run"}]
    flop $name $clock $d $si $qn
  }
  cell BUFx2 "u_scan.u_out_$chain" [list A $tail($chain) Y "scan_out\[$chain\]"]
}

# face 0 cache pair, each macro behind a gate of its own
foreach half {a b} {
  wire macro_clk_$half
  cell ICGx1 u_face0.u_cache_$half.u_clock_gate.u_icg [list CLK clk ENA core_run SE scan_en GCLK macro_clk_$half]
  cell fakeram7_64x256_dummy u_face0.u_cache_$half.u_macro [list clk macro_clk_$half]
}

set fh [open $out_dir/good.v w]
puts $fh "module csu (clk, rst_n, tri_valid, tri_ready, tri_data, rec_valid, rec_ready, rec_data,"
puts $fh "  clk_reg, rst_reg_n, reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata,"
puts $fh "  scan_en, test_mode, scan_in, scan_out);"
puts $fh "  input clk, rst_n, tri_valid, rec_ready, clk_reg, rst_reg_n, reg_req, reg_write, scan_en, test_mode;"
puts $fh "  input \[319:0\] tri_data;"
puts $fh "  input \[7:0\] reg_addr;"
puts $fh "  input \[31:0\] reg_wdata;"
puts $fh "  input \[15:0\] scan_in;"
puts $fh "  output tri_ready, rec_valid, reg_ack;"
puts $fh "  output \[511:0\] rec_data;"
puts $fh "  output \[31:0\] reg_rdata;"
puts $fh "  output \[15:0\] scan_out;"
foreach name $wires {
  puts $fh "  wire $name;"
}
puts $fh [string map {fakeram7_64x256_dummy_ASAP7_75t_R fakeram7_64x256} [join $body \n]]
puts $fh "  assign rec_data = 512'b0;"
puts $fh "  assign reg_rdata = 32'b0;"
puts $fh "endmodule"
close $fh

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_verilog $out_dir/good.v
link_design csu

# 100 x 50 um core, so that the pair and 130 flops make about 63%
initialize_floorplan -die_area {0 0 104 52} -core_area {1 1 103 51} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# macros flush with the north-west corner, pin edges facing a 14 um channel
set macro_a [$block findInst u_face0.u_cache_a.u_macro]
set macro_b [$block findInst u_face0.u_cache_b.u_macro]
set core [$block getCoreArea]
set macro_x [$core xMin]
set macro_y [expr {[$core yMax] - [um 46.8]}]
$macro_a setOrient MY
$macro_a setLocation $macro_x $macro_y
$macro_a setPlacementStatus FIRM
$macro_b setOrient R0
$macro_b setLocation [expr {$macro_x + [um [expr {33.25 + 14.0}]]}] $macro_y
$macro_b setPlacementStatus FIRM

# keep-outs: a 1 um halo and the strip under the pair
foreach macro [list $macro_a $macro_b] {
  set box [$macro getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - [um 1]}] [$core yMin] \
    [expr {[$box xMax] + [um 1]}] [$core yMax]
}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R

# pins
set step 0.108
set x 2.0
foreach port [concat tri_valid tri_ready] {
  place_pin -pin_name $port -layer M5 -location [list $x 0] -pin_size {0.024 0.2}
  set x [expr {$x + $step}]
}
for {set bit 0} {$bit < 320} {incr bit} {
  place_pin -pin_name "tri_data\[$bit\]" -layer M5 -location [list $x 0] -pin_size {0.024 0.2}
  set x [expr {$x + $step}]
}
set x 40.0
foreach port [concat rec_valid rec_ready] {
  place_pin -pin_name $port -layer M5 -location [list $x 0] -pin_size {0.024 0.2}
  set x [expr {$x + $step}]
}
for {set bit 0} {$bit < 512} {incr bit} {
  place_pin -pin_name "rec_data\[$bit\]" -layer M5 -location [list $x 0] -pin_size {0.024 0.2}
  set x [expr {$x + $step}]
}
set y 2.0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(tri_|rec_)} $name]} {
    continue
  }
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.2 0.024}
  set y [expr {$y + 0.216}]
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

global_placement -skip_io -density 0.3
detailed_placement

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

foreach liberty [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*] \
                   $platform/lib/NLDM/fakeram7_64x256.lib] {
  read_liberty $liberty
}
read_sdc [file join [file dirname [info script]] mini.sdc]
source $platform/setRC.tcl

# Weak buffers give the small tree enough depth for the macro gates' tap to
# lead its registers by more than 60 ps at FF.
clock_tree_synthesis -buf_list BUFx2_ASAP7_75t_R -root_buf BUFx2_ASAP7_75t_R -max_skew 10

# The macro gates move from the tree to a tap beside the root buffer, so
# that they lead the registers as in the block.
set port_net [$block findNet clk]
set root [[lindex [$port_net getITerms] 0] getInst]
set tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_R] clkbuf_sram_0]
set tap_net [odb::dbNet_create $block clknet_sram_0]
$tap_net setSigType CLOCK
$tap setLocation {*}[$root getLocation]
$tap setPlacementStatus PLACED
[$tap findITerm A] connect $port_net
[$tap findITerm Y] connect $tap_net
set old_nets {}
foreach half {a b} {
  set clock_pin [[$block findInst u_face0.u_cache_$half.u_clock_gate.u_icg] findITerm CLK]
  lappend old_nets [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $tap_net
}
foreach net [lsort -unique $old_nets] {
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
  }
}
detailed_placement

foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
write_def $out_dir/good.def
