# ============================================================================
# macros.tcl  Placement of the plane-cache and triangle-buffer macros
# ============================================================================
# Macros sit on a 0.432 x 2.16 um grid, which is common to the sites, the
# rows and the M4 and M5 tracks. Their pins are on the left edge, so MY
# turns the pin edge east and R0 keeps it west.

set macro_gap 2.16

proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

proc master_size {inst} {
    set master [$inst getMaster]
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $unit}] [expr {double([$master getHeight]) / $unit}]
}

# ----------------------------------------------------------------------------
# Plane caches
# ----------------------------------------------------------------------------

# A face pair is the face's A and B macros with their pin edges facing a
# channel that holds the face's write select and landing register.
set cache_macros [macro_instances fakeram7_64x256]
set faces {}
foreach inst $cache_macros {
    if {![regexp {g_face\\?\[(\d+)\\?\].*u_ram_([ab])} [$inst getName] -> face half]} {
        error "macros: [$inst getName] is no plane-cache macro"
    }
    dict set faces $face $half $inst
}
if {[dict size $faces] != 6} {
    error "macros: found [dict size $faces] faces, not 6"
}

lassign [master_size [lindex $cache_macros 0]] cache_width cache_height
set pair_width [expr {2 * $cache_width + $::env(FACE_CHANNEL)}]

# One lane leaves room for two rows of three pairs along the north edge.
# Two or three lanes take the west and centre, so the caches form three rows
# of two pairs in the east half.
if {$::env(NUM_LANES) == 1} {
    set pair_columns 3
} else {
    set pair_columns 2
}

set cache_block_width [expr {$pair_columns * $pair_width + ($pair_columns - 1) * $macro_gap}]
set cache_block_x     [snap [expr {$core_ux - $cache_block_width - 0.432}] 0.432]
set cache_block_y     $core_uy

dict for {face halves} $faces {
    set row    [expr {$face / $pair_columns}]
    set column [expr {$face % $pair_columns}]
    set pair_x [expr {$cache_block_x + $column * ($pair_width + $macro_gap)}]
    set x_a    [snap $pair_x 0.432]
    set x_b    [snap_up [expr {$x_a + $cache_width + $::env(FACE_CHANNEL)}] 0.432]
    set y      [snap [expr {$core_uy - ($row + 1) * $cache_height - $row * $macro_gap}] 2.16]
    put_macro [dict get $halves a] $x_a $y MY
    put_macro [dict get $halves b] $x_b $y R0
    set cache_block_y [expr {min($cache_block_y, $y)}]
}

# ----------------------------------------------------------------------------
# Triangle buffer
# ----------------------------------------------------------------------------

# Five banks in a row just north of the triangle pins. Banks 0, 2 and 4
# turn their pins east into a channel; banks 1 and 3 face back into it.
set buffer_macros [macro_instances fakeregfile_64x64]
set banks {}
foreach inst $buffer_macros {
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
        error "macros: [$inst getName] is no triangle-buffer macro"
    }
    dict set banks $bank $inst
}
if {[dict size $banks] != 5} {
    error "macros: found [dict size $banks] buffer banks, not 5"
}

lassign [master_size [lindex $buffer_macros 0]] bank_width bank_height
set buffer_x [snap [expr {$core_lx + $::env(BUFFER_OFFSET_X)}] 0.432]
set buffer_y [snap [expr {$core_ly + $::env(BUFFER_OFFSET_Y)}] 2.16]
set cursor $buffer_x
foreach bank [lsort -integer [dict keys $banks]] {
    set x [snap_up $cursor 0.432]
    if {$bank % 2 == 0} {
        put_macro [dict get $banks $bank] $x $buffer_y MY
        set cursor [expr {$x + $bank_width + $::env(BUFFER_CHANNEL)}]
    } else {
        put_macro [dict get $banks $bank] $x $buffer_y R0
        set cursor [expr {$x + $bank_width + $macro_gap}]
    }
}
set buffer_end [expr {min($cursor, $x + $bank_width + $::env(BUFFER_CHANNEL))}]

set core_box [[ord::get_db_block] getCoreArea]
foreach inst [concat $cache_macros $buffer_macros] {
    set box [$inst getBBox]
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
        [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        error "macros: [$inst getName] lies outside the core"
    }
    puts [format "macro %-48s %-18s %s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [expr {double([$box xMin]) / $unit}] [expr {double([$box yMin]) / $unit}]]
}
