# ============================================================================
# pins.tcl  Port placement from the bus order
# ============================================================================

source flow/pin_order.tcl
source flow/pin_rows.tcl

set triangle_ports [expand_order $triangle_pin_order]
set record_ports   [expand_order $record_pin_order]
set west_ports     [expand_order $west_pin_order]

set placed [concat $triangle_ports $record_ports $west_ports]
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} {
        error "pins: port [$bterm getName] has no place in the pin order"
    }
}

place_row $triangle_ports $::env(SOUTH_PIN_LAYER) south $buffer_x $buffer_end 0.048
place_row $record_ports   $::env(SOUTH_PIN_LAYER) south [record_row_start $cache_block_x $buffer_end] $core_ux 0.048
place_row $west_ports     $::env(WEST_PIN_LAYER)  west  $core_ly $core_uy 0.048
