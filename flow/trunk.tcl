# Clock trunk layers

# Find the clock nets above the leaves
# The nets are traced from the clock ports through buffers, inverters and clock gates. A net that also drives a
# register, macro or port is a leaf net.
proc trunk_nets {} {
    set block [ord::get_db_block]
    set pending {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend pending [$bterm getNet] }
        }
    }
    set trunks {}
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set leaf [expr {[llength [$net getBTerms]] > 1}]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(BUFx|HB[0-9]|INVx|CKINVDCx)} $master] && $pin eq "A"} {
                set output [[$inst findITerm Y] getNet]
            } elseif {[regexp {^ICGx} $master] && $pin eq "CLK"} {
                set output [[$inst findITerm GCLK] getNet]
            } else {
                set leaf 1
                continue
            }
            if {$output ne "NULL"} { lappend pending $output }
        }
        if {!$leaf} { lappend trunks $net }
    }
    return $trunks
}

# Find the reset assertion nets of the top
# These are rst_n, the chain of buffers to the pipes' reset synchronizers and each synchronizer's wire down its
# channel to the gates at its pins (flow/connection_table.detail_place.tcl). A level without the chain has none.
proc reset_nets {} {
    set block [ord::get_db_block]
    set nets {}
    foreach inst [$block getInsts] {
        if {![regexp {^reset(chain|turn)_} [$inst getName] -> kind]} continue
        lappend nets [[$inst findITerm Y] getNet]
        if {$kind eq "turn"} { lappend nets [[$inst findITerm A] getNet] }
    }
    set port [$block findBTerm rst_n]
    if {[llength $nets] && $port ne "NULL" && [$port getNet] ne "NULL"} { lappend nets [$port getNet] }
    return [lsort -unique $nets]
}

# Move nets' guides onto the trunk layers
# Every guide below the trunk layers that does not lie at a pin of its net moves to the trunk layer of its
# direction, and each guide kept at a pin gets every layer above it up to the trunk layers, so that the pin's
# via stack still meets the lifted route. A horizontal guide that starts below keep_below is kept the same way.
# Returns the number of guides moved and of nets with a moved guide.
proc lift_guides {nets keep_below} {
    set tech [ord::get_db_tech]
    set layers [lmap name $::env(CLOCK_TRUNK_LAYERS) { $tech findLayer $name }]
    set levels [lmap layer $layers { $layer getRoutingLevel }]
    set lowest [tcl::mathfunc::min {*}$levels]
    set highest [tcl::mathfunc::max {*}$levels]
    foreach layer $layers { dict set trunk_layer [$layer getDirection] $layer }
    set reach [dbu 1.0]
    set lifted 0
    set count 0
    foreach net $nets {
        set pins {}
        foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getBBox] }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] { lappend pins {*}[$bpin getBoxes] }
        }
        set pins [lmap box $pins {
            list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] \
                [expr {[$box yMax] + $reach}]
        }]
        set moves {}
        set stacks {}
        foreach guide [$net getGuides] {
            set layer [$guide getLayer]
            set level [$layer getRoutingLevel]
            if {$level >= $lowest} continue
            set box [$guide getBox]
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set kept [expr {$keep_below ne "" && [$layer getDirection] eq "HORIZONTAL" && [$box yMin] < $keep_below}]
            foreach pin $pins {
                lassign $pin x1 y1 x2 y2
                if {[$box xMin] >= $x1 && [$box yMin] >= $y1 && [$box xMax] <= $x2 && [$box yMax] <= $y2} {
                    set kept 1
                    break
                }
            }
            if {$kept} {
                lappend stacks [list $level $corners]
            } else {
                lappend moves [list $guide [dict get $trunk_layer [$layer getDirection]] $corners]
            }
        }
        foreach move $moves {
            lassign $move guide layer corners
            odb::dbGuide_destroy $guide
            odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$corners] 0
            incr lifted
        }
        foreach stack [lsort -unique $stacks] {
            lassign $stack level corners
            for {set above [expr {$level + 1}]} {$above <= $highest} {incr above} {
                set layer [$tech findRoutingLayer $above]
                odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$corners] 0
            }
        }
        if {[llength $moves]} { incr count }
    }
    return [list $lifted $count]
}

# Lift the trunk nets' guides onto the trunk layers
# The global router treats the clock layer range as a preference and runs short trunk stretches on M2 to M4,
# which the detailed router then follows.
proc lift_trunk_guides {} {
    lassign [lift_guides [trunk_nets] ""] lifted count
    puts "route: $lifted trunk guides on $count nets lifted to [join $::env(CLOCK_TRUNK_LAYERS) { and }]"
}

# Lift the reset assertion nets onto the trunk layers
# On run T26 the router laid the synchronizers' wires down the channels on M3 (216 um each, up to 147.5 ps at
# signoff) and the chain from the hub to pipe 2 on M2 and M4 (114.1 ps for 141 um). Their horizontal guides below
# the partitions' top edge stay where they are, because the rows under the partitions carry M6 supply bundles and
# those guides reach only the gates beside the channel's foot.
proc lift_reset_guides {} {
    set nets [reset_nets]
    if {![llength $nets]} return
    set block [ord::get_db_block]
    set tops [lmap inst [$block getInsts] {
        if {![info exists ::env(PARTITION_MASTER)] || [[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} continue
        [$inst getBBox] yMax
    }]
    set keep_below [expr {[llength $tops] ? [tcl::mathfunc::min {*}$tops] : ""}]
    lassign [lift_guides $nets $keep_below] lifted count
    puts "route: $lifted reset guides on $count of [llength $nets] nets lifted to [join $::env(CLOCK_TRUNK_LAYERS) { and }]"
}
