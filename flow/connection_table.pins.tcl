# Top pin placement

source $::env(FLOW_DIR)/common.tcl

load_stage 2_3_macros
set block [ord::get_db_block]
source constraints/pin_order.tcl

set die [$block getDieArea]
set die_lx [um [$die xMin]]
set die_ly [um [$die yMin]]
set die_ux [um [$die xMax]]
set die_uy [um [$die yMax]]
set pitch 0.048
set offset 0.012
set clearance 2.0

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

proc on_track {position} {
    return [expr {$::offset + round(($position - $::offset) / $::pitch) * $::pitch}]
}

# Place one pin on an edge
# North and south pins go on the vertical pin layer, west and east pins on M4.
proc put_pin {name edge position} {
    set track [on_track $position]
    switch $edge {
        south { set location [list $track $::die_ly] }
        north { set location [list $track $::die_uy] }
        west { set location [list $::die_lx $track] }
        east { set location [list $::die_ux $track] }
    }
    if {$edge in {north south}} {
        place_pin -pin_name $name -layer $::env(PIN_LAYER) -location $location -pin_size {0.024 0.192} -force_to_die_boundary
    } else {
        place_pin -pin_name $name -layer M4 -location $location -pin_size {0.192 0.024} -force_to_die_boundary
    }
}

# Spread pins evenly over a span of one edge
proc spread {names edge from to} {
    set count [llength $names]
    if {!$count} return
    set step [expr {($to - $from) / $count}]
    if {$count > 1 && $step < 2 * $::pitch} { error "pins: $count pins don't fit on the $edge edge between $from and $to um" }
    set position [expr {$from + $step / 2.0}]
    foreach name $names {
        put_pin $name $edge $position
        set position [expr {$position + $step}]
    }
}

# Find the partition of each pipe by the instance that its lookup valid reaches
set partitions {}
foreach pipe {0 1 2 3} {
    set net [[$block findBTerm lookup${pipe}_valid] getNet]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "lookup_pipe"} { dict set partitions $pipe [$iterm getInst] }
    }
    if {![dict exists $partitions $pipe]} { error "pins: lookup${pipe}_valid reaches no partition" }
}

# Place each pipe's pins straight below the partition's own
# A top port lookupN_X or resultN_X takes the x of the partition pin lookup_X or result_X, so each
# lookup and result wire runs straight up into the partition.
set south $pin_order($::design,south)
set placed 0
set previous -1.0
set pipe_ports [lsearch -all -inline -regexp $south {^(lookup|result)[0-3]_}]
foreach port $pipe_ports {
    regexp {^(lookup|result)([0-3])_(.*)$} $port -> group pipe field
    set partition [dict get $partitions $pipe]
    foreach name [port_bits $port] {
        set inner [string map [list $group$pipe ${group}] $name]
        set iterm [$partition findITerm $inner]
        if {$iterm eq "NULL"} { error "pins: partition [$partition getName] has no pin $inner for $name" }
        set box [$iterm getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {$x <= $previous} { error "pins: $name at $x um breaks the pin order" }
        put_pin $name south $x
        set previous $x
        incr placed
    }
}
puts "pins: $placed lookup and result pins below their partitions"

# Place the learn and insert pins below the east column
set east_ports [lsearch -all -inline -regexp $south {^(learn|insert)_}]
set names {}
foreach port $east_ports { lappend names {*}[port_bits $port] }
set last [lindex [lsort -real -index 0 [lmap {pipe inst} $partitions { list [um [[$inst getBBox] xMax]] $inst }]] end 0]
spread $names south [expr {$last + $::env(PARTITION_CHANNEL)}] [expr {$die_ux - $clearance}]
puts "pins: [llength $names] learn and insert pins below the east column"
incr placed [llength $names]

# Place the APB pins on the west edge beside the strip
set strip_ly [expr {[um [[[lindex [dict values $partitions] 0] getBBox] yMax]] + $::env(MACRO_HALO)}]
set names {}
foreach port $pin_order($::design,west) { lappend names {*}[port_bits $port] }
spread $names west $strip_ly [expr {$die_uy - $clearance}]
puts "pins: [llength $names] pins on the west edge"
incr placed [llength $names]

# Place each partition's scan pins above the partition's own
# Chains 8p to 8p+7 run through pipe p. From the north centre, the scan outputs of pipes 0 and 3 crossed
# 340 um of the strip, 260 ps at SS.
set above {}
foreach {pipe partition} $partitions {
    foreach port {scan_in scan_out} {
        for {set chain 0} {$chain < 8} {incr chain} {
            set name "$port\[[expr {8 * $pipe + $chain}]\]"
            set iterm [$partition findITerm "$port\[$chain\]"]
            if {$iterm eq "NULL"} { error "pins: partition [$partition getName] has no pin $port\[$chain\]" }
            set box [$iterm getBBox]
            put_pin $name north [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            lappend above $name
        }
    }
}
puts "pins: [llength $above] scan pins above their partitions"
incr placed [llength $above]

# Place the clock, reset and test pins over the filter's logic gap
# The filter macros stand at the north edge on both sides of the gap between pipes 1 and 2, which is also the
# centre of the partition row. The ports before clk go west of it and the rest east of it, within the gap.
set centre [on_track [expr {([um [[[dict get $partitions 1] getBBox] xMax]] + [um [[[dict get $partitions 2] getBBox] xMin]]) / 2.0}]]
set span 5.0
set names {}
foreach port $pin_order($::design,north) {
    foreach name [port_bits $port] {
        if {$name ni $above} { lappend names $name }
    }
}
set clock [lsearch -exact $names clk]
if {$clock < 0} { error "pins: no clk in the north pin order" }
spread [lrange $names 0 [expr {$clock - 1}]] north [expr {$centre - $span}] [expr {$centre - 1.0}]
put_pin clk north $centre

# Place rst_n east of the filter macros
# rst_n reaches the reset synchronizers of the four pipes along the strip and east_reset_sync in the south-east
# corner, which gates learn_valid and insert_ready. learn_valid must fall within 450 ps of rst_n at SS, the
# tightest of the ten bounds, over the longest path, while pipe 0's pins, the farthest the other way, have more
# than 150 ps to spare. The pin therefore stands just east of the filter macros east of the clock, the macros'
# halo and RESET_PIN_CLEARANCE beyond the last of them, where its wire drops into the strip beside them. Like
# the partitions' scan pins, it is taken out of the recorded order of the edge.
set filter_right {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(FILTER_MACRO)} continue
    set box [$inst getBBox]
    if {[um [$box xMin]] > $centre} { lappend filter_right [um [$box xMax]] }
}
if {![llength $filter_right]} { error "pins: no $::env(FILTER_MACRO) east of the clock pin" }
set reset_x [expr {[tcl::mathfunc::max {*}$filter_right] + $::env(MACRO_HALO) + $::env(RESET_PIN_CLEARANCE)}]
set after [lrange $names [expr {$clock + 1}] end]
if {[lsearch -exact $after rst_n] < 0} { error "pins: no rst_n after clk in the north pin order" }
put_pin rst_n north $reset_x
spread [lsearch -all -inline -not -exact $after rst_n] north [expr {$centre + 1.0}] [expr {$centre + $span}]
set pin_box [[lindex [[$block findBTerm rst_n] getBPins] 0] getBBox]
puts [format "pins: rst_n at x %.3f um, east of the filter macros" [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]]
puts "pins: [llength $names] pins on the north edge"
incr placed [llength $names]

# Stop on a port left out of the pin order
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend missing [$bterm getName] }
}
if {[llength $missing]} { error "pins: [llength $missing] ports have no place in the pin order: [lrange $missing 0 9]" }
puts "pins: $placed pins placed"

save_stage 2_4_pins
