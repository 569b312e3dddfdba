# Clock tree adjustments of the top
# The top's registers lie in the north strip, the east column and a few rows along the south edge, around
# the four partitions. The tree builder's tree reached them from 442 to 760 ps at SS (probe on the T15
# placement): 6,100 of 6,909 registers before 575 ps, and a tail in the east column's south end and along
# the south edge, 300 to 650 um of wire from the clock port. Delaying each early leaf to the latest took
# 5,173 buffers and, with their load, moved the latest leaf to 916 ps. Here the delay goes instead on the
# highest branch whose registers are all early, so one chain serves a whole subtree, and the partitions'
# clock pins get chains of their own from the port.

# Input pin of a clock tree cell, and its output net
proc tree_input {inst} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [$inst findITerm CLK] }
    return [$inst findITerm A]
}

proc tree_output_net {inst} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [[$inst findITerm GCLK] getNet] }
    return [[$inst findITerm Y] getNet]
}

proc pin_arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# The loads of a clock net that the tree balances
# Each load is a list of its kind (node, register or macro) and its input pin. Memories count with their
# lead, so that they end up the lead ahead of the registers.
proc tree_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            if {[[$iterm getMTerm] getName] in $::env(MACRO_CLOCK_PINS) && [$master getName] ne $::env(PARTITION_MASTER)} {
                lappend loads [list macro $iterm]
            }
        } elseif {[is_register $master]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} { lappend loads [list register $iterm] }
        } elseif {[is_clock_buffer $master] || [string match ICG* [$master getName]]} {
            if {[tree_output_net $inst] ne "NULL"} { lappend loads [list node $iterm] }
        }
    }
    return $loads
}

# Latest arrival below each load, memories counted with their lead
proc subtree_late {kind iterm late_name} {
    upvar 1 $late_name late
    if {[dict exists $late $iterm]} { return [dict get $late $iterm] }
    switch $kind {
        register { set value [pin_arrival $iterm] }
        macro { set value [expr {[pin_arrival $iterm] + $::env(MACRO_CLOCK_LEAD_PS)}] }
        node {
            set value -1e30
            foreach load [tree_loads [tree_output_net [$iterm getInst]]] {
                set value [expr {max($value, [subtree_late {*}$load late])}]
            }
        }
    }
    dict set late $iterm $value
    return $value
}

# Lay a given number of buffers on the path from a net's driver to one of its pins
# The path goes round the partitions (connection_table.detour.tcl).
proc lay_line {end_iterm source cell count prefix} {
    set bterms [$source getBTerms]
    if {[llength $bterms]} {
        lassign [[lindex $bterms 0] getFirstPinLocation] found source_x source_y
    } else {
        lassign [[$source getFirstOutput] getAvgXY] found source_x source_y
    }
    lassign [$end_iterm getAvgXY] found end_x end_y
    set index 0
    foreach {along_x along_y} [detour_spread [detour_path $source_x $source_y $end_x $end_y] $count] {
        lassign [clear_of_macros $along_x $along_y] x y
        set pin [get_pins [[$end_iterm getInst] getName]/[[$end_iterm getMTerm] getName]]
        insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
            -location [list [um $x] [um $y]] -buffer_name ${prefix}_$index -net_name ${prefix}_$index
        incr index
    }
}

# Lay a chain of delay buffers ahead of one pin
# As lay_chain in clock.tcl, spread by lay_line on the line from the source net's driver to the pin, but the chain that
# comes nearest the target is kept: with 30 to 35 ps a buffer at the top, a chain of whole buffers can miss
# the target by more than half a step every time, and lay_chain then took its last try away.
proc lay_top_chain {end_iterm source cell target prefix} {
    set step $::env(CLOCK_DELAY_STEP_PS)
    set start [pin_arrival $end_iterm]
    set count [expr {max(1, round(($target - $start) / $step))}]
    set tried [dict create]
    set last 0
    for {set pass 0} {1} {incr pass} {
        lay_line $end_iterm $source $cell $count ${prefix}_$pass
        estimate_parasitics $::clock_parasitics
        set arrival [pin_arrival $end_iterm]
        dict set tried $count [expr {abs($target - $arrival)}]
        if {$last || abs($target - $arrival) <= 0.5 * $step || $pass == 3} break
        set next [expr {max(1, round(($target - $start) / (($arrival - $start) / $count)))}]
        if {[dict exists $tried $next]} {
            # Between two lengths: keep the nearer one
            if {[dict get $tried $next] >= [dict get $tried $count]} break
            set last 1
        }
        remove_chain $end_iterm $prefix
        estimate_parasitics $::clock_parasitics
        set count $next
    }
    puts [format "cts: %d %s ahead of %s, clocked at %.1f ps for %.1f ps" $count $cell \
        [[$end_iterm getInst] getName]/[[$end_iterm getMTerm] getName] $arrival $target]
    return $count
}

# Register arrivals of a clock, without the blocks
proc register_arrivals {clock} {
    set values {}
    foreach cell [all_registers -clock $clock -edge_triggered] {
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects $cell -filter "is_clock==1"] {
            lappend values [get_property $pin arrival_max_rise]
        }
    }
    return [lsort -real $values]
}

# Delay each branch whose registers are all early
# From the port down, a buffer, clock gate or memory whose latest register lies a delay step or more before
# the target gets a chain ahead of it, and the search stops there; otherwise it goes on below. Registers get
# no chain of their own: a leaf net's registers are clocked within a few picoseconds of each other. Passes
# repeat, because the chains' loads move the arrivals a little.
proc balance_subtrees {clock target cell} {
    set step $::env(CLOCK_DELAY_STEP_PS)
    set port_net [[[ord::get_db_block] findBTerm [get_name [get_property $clock sources]]] getNet]
    set total 0
    for {set pass 0} {$pass < 3} {incr pass} {
        set late [dict create]
        set pending [list $port_net]
        set chains 0
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach load [tree_loads $net] {
                lassign $load kind iterm
                set below [subtree_late $kind $iterm late]
                # The partitions' feed has no register of the top below it
                if {$kind eq "register" || $below < -1e29} continue
                set need [expr {$target - $below}]
                if {$need >= $step} {
                    set name [regsub -all {[^A-Za-z0-9_]} [[$iterm getInst] getName] _]
                    incr total [lay_top_chain $iterm $net $cell [expr {[pin_arrival $iterm] + $need}] clkbranch_${pass}_$name]
                    incr chains
                } elseif {$kind eq "node"} {
                    lappend pending [tree_output_net [$iterm getInst]]
                }
            }
        }
        set values [register_arrivals $clock]
        puts [format "cts: pass %d, %d chains, registers from %.1f to %.1f ps, target %.1f ps" $pass $chains \
            [lindex $values 0] [lindex $values end] $target]
        if {!$chains} break
    }
    puts "cts: [get_name $clock], $total branch delay buffers"
}

# Feed the partitions from the clock port
# Each partition's clock pin lies 150 to 400 um from the port. Hung straight on the port's net, the pins were
# clocked at 756 to 1,090 ps, against about 300 ps needed, and repair_clock_nets at 60 um rebuffered the whole
# tree. The pins get a root buffer of their own beside the port and a root-size buffer every 120 um on the line
# to each pin, before the top's tree is balanced. With a BUFx4 every 80 um the farthest pin was fed at 405 ps,
# which would have put every register of the top after 900 ps.
proc feed_partitions {pins} {
    set block [ord::get_db_block]
    set port_net [lindex [lindex $pins 0] 1]
    lassign [[lindex [$port_net getBTerms] 0] getFirstPinLocation] found x y
    set feed [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUFFER)] clkpart_root]
    lassign [clear_of_macros $x [expr {$y - [dbu 4.0]}]] x y
    $feed setLocation $x $y
    $feed setPlacementStatus PLACED
    set net [odb::dbNet_create $block clkpart_root]
    $net setSigType CLOCK
    [$feed findITerm A] connect $port_net
    [$feed findITerm Y] connect $net
    foreach item $pins {
        [lindex $item 0] connect $net
    }
    estimate_parasitics $::clock_parasitics
    foreach item $pins {
        set iterm [lindex $item 0]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set count [expr {int(ceil((abs($pin_x - $x) + abs($pin_y - $y)) / double([dbu 120.0])))}]
        lay_line $iterm $net $::env(CLOCK_ROOT_BUFFER) $count clkfeed_[[$iterm getInst] getName]
    }
    estimate_parasitics $::clock_parasitics
    foreach item $pins {
        set iterm [lindex $item 0]
        puts [format "cts: %s/clk fed at %.1f ps" [[$iterm getInst] getName] [pin_arrival $iterm]]
    }
}

# Clock the partitions their own insertion delay ahead of the registers
# Each partition's clock pin gets a chain of its own until the partition's registers meet the mean of the
# top's.
proc partition_latency {clock} {
    set file [open $::env(PARTITION_CLOCK_REPORT)]
    set text [read $file]
    close $file
    if {![regexp "[get_name $clock] registers: \[0-9\]+ pins, arrival min \[0-9.\]+ mean (\[0-9.\]+)" $text \
        -> latency]} {
        error "cts: no register arrival for [get_name $clock] in $::env(PARTITION_CLOCK_REPORT)"
    }
    return $latency
}

proc align_partition_pins {clock pins cell} {
    set latency [partition_latency $clock]
    set values [register_arrivals $clock]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "cts: partition insertion delay %.1f ps, top registers' mean %.1f ps" $latency $mean]
    set step $::env(CLOCK_DELAY_STEP_PS)
    foreach item $pins {
        set iterm [lindex $item 0]
        set name [[$iterm getInst] getName]
        set target [expr {$mean - $latency}]
        if {$target - [pin_arrival $iterm] >= 0.5 * $step} {
            lay_top_chain $iterm [$iterm getNet] $cell $target clkpart_$name
        }
        set arrival [pin_arrival $iterm]
        puts [format "cts: %s/clk clocked at %.1f ps, its registers at about %.1f ps, the top's at %.1f ps" $name \
            $arrival [expr {$arrival + $latency}] $mean]
    }
}

# Repeat the long wires of the detours
# A clock net split at the top of a column runs up to 350 um along the strip and 215 um down the east
# column unbuffered, and the east column's south end was clocked at 1,158 ps against a mean of 591 ps on
# run T19's first tree. The wire into each detour buffer, and the wire from it to all its loads, get a
# buffer every given length along their path.
proc repeat_detours {buffers cell limit} {
    set block [ord::get_db_block]
    set legs {}
    foreach inst $buffers {
        lappend legs [list [$inst findITerm A]]
        set net [[$inst getFirstOutput] getNet]
        lappend legs [lmap iterm [$net getITerms] { if {[$iterm getIoType] ne "INPUT"} continue; set iterm }]
    }
    set added 0
    foreach loads $legs {
        if {![llength $loads]} continue
        set driver [[[lindex $loads 0] getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [detour_pin_xy $driver] driver_x driver_y
        set x [expr {round([tcl::mathop::+ {*}[lmap iterm $loads { lindex [detour_pin_xy $iterm] 0 }]] / double([llength $loads]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap iterm $loads { lindex [detour_pin_xy $iterm] 1 }]] / double([llength $loads]))}]
        set path [detour_path $driver_x $driver_y $x $y]
        set length 0.0
        foreach {x1 y1} [lrange $path 0 end-2] {x2 y2} [lrange $path 2 end] {
            if {$x2 eq ""} break
            set length [expr {$length + abs($x2 - $x1) + abs($y2 - $y1)}]
        }
        set count [expr {int(ceil($length / [dbu $limit])) - 1}]
        if {$count < 1} continue
        set points [detour_spread $path $count]
        set pins [lmap iterm $loads { detour_sta_pin $iterm }]
        for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
            lassign [clear_of_macros [lindex $points [expr {2 * $index}]] [lindex $points [expr {2 * $index + 1}]]] along_x along_y
            set name clkrepeat_[incr ::repeat_serial]
            set net_option [expr {[llength $pins] > 1 ? [list -net [get_nets -of_objects [lindex $pins 0]]] : {}}]
            insert_buffer -buffer_cell $cell {*}$net_option -load_pins $pins -location [list [um $along_x] [um $along_y]] \
                -buffer_name $name -net_name $name
            set first [lindex $loads 0]
            set inst [[[$first getNet] getFirstOutput] getInst]
            set loads [list [$inst findITerm A]]
            set pins [list [detour_sta_pin [lindex $loads 0]]]
            incr added
        }
    }
    puts "cts: $added repeaters on the detours' clock nets"
}
set ::repeat_serial 0

# Lift the tree's buffers out of the rows below the partitions
# The tree builder lays its branches straight across the die, and a branch buffer that lands over a partition
# is legalized into the rows below it or into the east column. On run T19's first tree such buffers took the
# east column's south end through three detours in a row, down and up again, to 1,282 ps. A buffer below the
# partitions' top edge stays there only when all its loads lie low in its own column, and then goes to their
# centre; every other one goes up to the strip.
proc lift_tree_buffers {} {
    detour_setup
    set lifted 0
    set gathered 0
    for {set pass 0} {$pass < 3} {incr pass} {
        foreach inst [[ord::get_db_block] getInsts] {
            set master [$inst getMaster]
            if {![is_clock_buffer $master] || [$inst isFixed]} continue
            set output [$inst getFirstOutput]
            if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
            lassign [detour_pin_xy $output] x y
            if {![detour_low $x $y]} continue
            set column [lindex [detour_column $x] 0]
            set points {}
            set together 1
            foreach iterm [[$output getNet] getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                lassign [detour_pin_xy $iterm] load_x load_y
                lappend points $load_x $load_y
                if {![detour_low $load_x $load_y] || [lindex [detour_column $load_x] 0] ne $column} { set together 0 }
            }
            if {![llength $points]} continue
            if {$together} {
                set sum_x 0
                set sum_y 0
                foreach {load_x load_y} $points {
                    incr sum_x $load_x
                    incr sum_y $load_y
                }
                set count [expr {[llength $points] / 2}]
                lassign [detour_snap [expr {$sum_x / $count}] [expr {$sum_y / $count}]] new_x new_y
                if {abs($new_x - $x) + abs($new_y - $y) < [dbu 5.0]} continue
                incr gathered
            } else {
                lassign [lrange [detour_exit $x $y] end-1 end] new_x new_y
                incr lifted
            }
            $inst setLocation $new_x $new_y
        }
    }
    puts "cts: $lifted tree buffers lifted to the strip, $gathered moved to their loads below the partitions"
}
