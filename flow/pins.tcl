# Pin placement

source $::env(FLOW_DIR)/common.tcl

load_stage 2_3_macros
set block [ord::get_db_block]
source constraints/pin_order.tcl

# Expand a port name into its bits, ascending
proc port_bits {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set bterm_name [$bterm getName]
        if {$bterm_name eq $name} {
            lappend bits [list -1 $bterm_name]
        } elseif {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\[0-9\]+)\\\]$" $bterm_name -> index]} {
            lappend bits [list $index $bterm_name]
        }
    }
    if {![llength $bits]} { error "pins: no port $name in $::design" }
    return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Spread pins evenly over a span of one edge, on the layer's tracks
# North and south pins go on the vertical pin layer, west and east pins on M4.
proc spread {names edge from to} {
    set die [[ord::get_db_block] getDieArea]
    set count [llength $names]
    if {!$count} return
    set step [expr {($to - $from) / $count}]
    if {$edge in {north south}} {
        set layer $::env(PIN_LAYER)
        set pitch 0.048
        set offset 0.012
        set size {0.024 0.192}
    } else {
        set layer M4
        set pitch 0.048
        set offset 0.012
        set size {0.192 0.024}
    }
    if {$count > 1 && $step < 2 * $pitch} { error "pins: $count pins don't fit on the $edge edge between $from and $to um" }
    set position [expr {$from + $step / 2.0}]
    foreach name $names {
        set track [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
        switch $edge {
            south { set location [list $track [um [$die yMin]]] }
            north { set location [list $track [um [$die yMax]]] }
            west { set location [list [um [$die xMin]] $track] }
            east { set location [list [um [$die xMax]] $track] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

set die [$block getDieArea]
set die_lx [um [$die xMin]]
set die_ly [um [$die yMin]]
set die_ux [um [$die xMax]]
set die_uy [um [$die yMax]]
set clearance 2.0

# Place each edge in pin order
set placed 0
foreach edge {south north west east} {
    if {![info exists pin_order($::design,$edge)]} continue
    set names {}
    foreach port $pin_order($::design,$edge) { lappend names {*}[port_bits $port] }
    if {$edge in {south north}} {
        set low [expr {$die_lx + $clearance}]
        set high [expr {$die_ux - $clearance}]
    } else {
        set low [expr {$die_ly + $clearance}]
        set high [expr {$die_uy - $clearance}]
    }
    set clock [lsearch -exact $names clk]
    if {$clock >= 0} {
        set centre [expr {0.012 + round((($low + $high) / 2.0 - 0.012) / 0.048) * 0.048}]
        set west [lrange $names 0 [expr {$clock - 1}]]
        set east [lrange $names [expr {$clock + 1}] end]
        spread $west $edge $low [expr {$centre - 1.0}]
        spread [list clk] $edge [expr {$centre - 0.024}] [expr {$centre + 0.024}]
        spread $east $edge [expr {$centre + 1.0}] $high
    } else {
        spread $names $edge $low $high
    }
    puts "pins: [llength $names] pins on the $edge edge"
    incr placed [llength $names]
}

# Stop on a port left out of the pin order
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend missing [$bterm getName] }
}
if {[llength $missing]} { error "pins: [llength $missing] ports have no place in the pin order: [lrange $missing 0 9]" }
puts "pins: $placed pins placed"

save_stage 2_4_pins
