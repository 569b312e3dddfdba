# Macro placement

source $::env(FLOW_DIR)/common.tcl

load_stage 2_2_floorplan
set block [ord::get_db_block]
set db [ord::get_db]
set core_box [$block getCoreArea]
set core_lx [um [$core_box xMin]]
set core_ly [um [$core_box yMin]]
set core_ux [um [$core_box xMax]]
set core_uy [um [$core_box yMax]]

# Find the instances of a macro master, in name order
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
    }
    return [lmap item [lsort -dictionary -index 0 $found] { lindex $item 1 }]
}

# Side of the pins after orientation
# Every macro of the kit has its pins on its left edge, so mirroring about the y axis puts them on the right.
proc pin_side {orientation} {
    return [expr {$orientation in {MY R180} ? "east" : "west"}]
}

# Place one macro with its keep-out
# The keep-out is recorded as the instance's halo, and the tap stage cuts the rows by it: the pin-side
# width east and west, for pin access and hold buffers, and the smaller one north and south.
proc place_with_halo {inst x y orientation} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set x [expr {floor($x / 0.054 + 1e-6) * 0.054}]
    set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
    if {$x < [um [$core xMin]] - 1e-6} { set x [expr {$x + 0.054}] }
    if {$y < [um [$core yMin]] - 1e-6} { set y [expr {$y + 0.048}] }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set side [dbu $::env(PIN_SIDE_HALO)]
    set end [dbu $::env(MACRO_HALO)]
    odb::dbBox_create $inst $side $end $side $end
    set box [$inst getBBox]
    puts [format "macros: %-50s %-4s at (%8.3f, %8.3f), pins %s" [$inst getName] $orientation \
        [um [$box xMin]] [um [$box yMin]] [pin_side $orientation]]
}

source $::env(FLOW_DIR)/$::env(DESIGN).macros.tcl

# Stop on an overlap
set placed [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach first $placed {
    foreach second $placed {
        if {$first eq $second} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            error "macros: [$first getName] overlaps [$second getName]"
        }
    }
}
puts "macros: [llength $placed] macros placed"

save_stage 2_3_macros
