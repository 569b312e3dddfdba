# Clock tree adjustments

# Tell whether a level sets an optional flow setting
proc has_setting {name} {
    return [expr {[info exists ::env($name)] && $::env($name) ne ""}]
}

# Find the mean clock arrival of each gated branch of a clock
# Each register is put under the clock gate that it sits behind, or under the root.
proc branch_arrivals {clock} {
    set branches [dict create]
    foreach cell [all_registers -clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock]} continue
        set net [[$inst findITerm CLK] getNet]
        set gate root
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set driver_inst [$driver getInst]
            if {[string match ICG* [[$driver_inst getMaster] getName]]} {
                set gate [$driver_inst getName]
                break
            }
            set input [$driver_inst findITerm A]
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
        dict lappend branches $gate [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
    set means [dict create]
    dict for {gate values} $branches {
        dict set means $gate [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $means
}

proc register_mean {clock} {
    set total 0.0
    set count 0
    foreach cell [all_registers -clock $clock -edge_triggered] {
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects $cell -filter "is_clock==1"] {
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    return [expr {$total / $count}]
}

# Put a chain of delay buffers ahead of one clock pin
# The chain stands at the pin itself, which on a hardened block lies far from the block's origin.
proc delay_pin {pin_name count prefix} {
    set inst [[ord::get_db_block] findInst [file dirname $pin_name]]
    lassign [[$inst findITerm [file tail $pin_name]] getAvgXY] found x y
    for {set index 0} {$index < $count} {incr index} {
        set pin [get_pins $pin_name]
        insert_buffer -buffer_cell [lindex $::env(CLOCK_BUFFERS) 0] -net [get_nets -of_objects $pin] \
            -load_pins $pin -location [list [um $x] [um $y]] \
            -buffer_name ${prefix}_$index -net_name ${prefix}_$index
    }
}

# Delay the early gated branches
# The tree builder balances the branches behind clock gates against each other only coarsely. A chain of
# buffers ahead of a gate delays its whole branch. Each pass brings every branch to within one buffer delay
# below the latest, and three passes are run because the added loads slow the shared nets a little.
proc balance_branches {clock} {
    set step $::env(CLOCK_DELAY_STEP_PS)
    set inserted 0
    for {set pass 0} {$pass < 3} {incr pass} {
        set means [branch_arrivals $clock]
        if {[dict size $means] < 2} break
        set latest [tcl::mathfunc::max {*}[dict values $means]]
        dict for {gate mean} $means {
            if {$gate eq "root"} continue
            set count [expr {int(($latest - $mean) / $step)}]
            delay_pin $gate/CLK $count clkdelay_${pass}_$gate
            incr inserted $count
            if {$count} { puts [format "cts: pass %d, %s at %.1f ps, %d buffers ahead of it" $pass $gate $mean $count] }
        }
        estimate_parasitics -placement
    }
    puts "cts: [get_name $clock], $inserted branch delay buffers"
}

# Delay the early leaves
# Each register is put under the cell that drives its clock pin, and a chain ahead of that cell brings the
# cell's registers to within one buffer delay below the latest leaf.
proc balance_leaves {clock} {
    set step $::env(CLOCK_DELAY_STEP_PS)
    set inserted 0
    for {set pass 0} {$pass < 2} {incr pass} {
        set leaves [dict create]
        foreach cell [all_registers -clock $clock -edge_triggered] {
            set inst [sta::sta_to_db_inst $cell]
            if {[[$inst getMaster] isBlock]} continue
            set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
            if {$driver eq "NULL"} continue
            dict lappend leaves [[$driver getInst] getName] \
                [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        }
        set means [dict map {leaf values} $leaves { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
        set values [lsort -real [dict values $means]]
        set latest [lindex $values end]
        puts [format "cts: pass %d, %d leaves from %.1f to %.1f ps" $pass [llength $values] [lindex $values 0] $latest]
        set count_pass 0
        dict for {leaf mean} $means {
            set count [expr {int(($latest - $mean) / $step)}]
            if {!$count} continue
            set input [expr {[string match ICG* [[[[ord::get_db_block] findInst $leaf] getMaster] getName]] ? "CLK" : "A"}]
            delay_pin $leaf/$input $count clkleaf_${pass}_$leaf
            incr count_pass $count
        }
        estimate_parasitics -placement
        incr inserted $count_pass
        if {!$count_pass} break
    }
    puts "cts: [get_name $clock], $inserted leaf delay buffers"
}

# Move a block's clock pin up its branch
# The pin moves one buffer at a time while the buffer's input is clocked no earlier than the target.
proc hoist_clock_pin {iterm target} {
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set input [[$driver getInst] findITerm A]
        set arrival [get_property [get_pins [[$driver getInst] getName]/A] arrival_max_rise]
        if {$arrival < $target} break
        $iterm disconnect
        $iterm connect [$input getNet]
    }
    estimate_parasitics -placement
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc block_clock_pins {masters} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni $masters} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in $::env(MACRO_CLOCK_PINS) && [$iterm getNet] ne "NULL"} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

# Clock the memories early
# The tree builder gives the macros a branch of their own, balanced with the registers. Each memory's clock
# pin is moved up that branch until it is clocked the macro lead ahead of the registers.
proc clock_macros_early {clock} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] && $master ne $::env(PARTITION_MASTER)} { lappend masters $master }
    }
    set mean [register_mean $clock]
    set target [expr {$mean - $::env(MACRO_CLOCK_LEAD_PS) - 0.5 * $::env(CLOCK_DELAY_STEP_PS)}]
    foreach iterm [block_clock_pins [lsort -unique $masters]] {
        set arrival [hoist_clock_pin $iterm $target]

        # Delay a pin that is still early
        # On a balanced tree the macros' own branch can be clocked well ahead of every register.
        set count [expr {int(($target - $arrival) / $::env(CLOCK_DELAY_STEP_PS))}]
        if {$count > 0} {
            set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            delay_pin $pin_name $count clkmacro_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]
            estimate_parasitics -placement
            set arrival [get_property [get_pins $pin_name] arrival_max_rise]
        }
        puts [format "cts: %s clocked at %.1f ps on %s, registers at %.1f ps" [[$iterm getInst] getName] \
            $arrival [[$iterm getNet] getName] $mean]
    }
}

# Clock the hardened blocks ahead of the registers
# A block's registers are clocked its own insertion delay after its clock pin, which the block's final clock
# report gives. Each block gets a buffer beside its pin on the clock port's net, with repeaters on the long
# wire there, the top's tree is then delayed until its registers meet the block's, and a block that is still
# early gets its own delay chain.
proc align_partitions {clock pins} {
    set file [open $::env(PARTITION_CLOCK_REPORT)]
    set text [read $file]
    close $file
    if {![regexp "[get_name $clock] registers: \[0-9\]+ pins, arrival min \[0-9.\]+ mean (\[0-9.\]+)" $text \
        -> latency]} {
        error "cts: no register arrival for [get_name $clock] in $::env(PARTITION_CLOCK_REPORT)"
    }
    puts "cts: partition insertion delay $latency ps"
    set block [ord::get_db_block]
    set step $::env(CLOCK_DELAY_STEP_PS)
    set buffer [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUFFER)]

    # Find the root buffers of the top's trees
    # The tree builder gives the memories and the registers a tree each, whose roots are the clkbuf cells
    # found downstream of the net that the blocks were on, past any repeater or delay buffer on the port's wire.
    set nets [list [lindex [lindex $pins 0] 1]]
    set roots {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match clkbuf_* [$inst getName]]} {
                lappend roots $inst
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    if {![llength $roots]} { error "cts: no root buffer below [[lindex [lindex $pins 0] 1] getName]" }
    puts "cts: root buffers of the top's trees are [lmap root $roots { $root getName }]"

    # Feed each block from the clock port
    set feeds {}
    foreach item $pins {
        lassign $item iterm original
        set name [[$iterm getInst] getName]
        lassign [$iterm getAvgXY] found x y
        set feed [odb::dbInst_create $block $buffer clkfeed_$name]
        $feed setLocation $x [expr {$y + [dbu 2.0]}]
        $feed setPlacementStatus PLACED
        set net [odb::dbNet_create $block clkfeed_$name]
        $net setSigType CLOCK
        [$feed findITerm A] connect $original
        [$feed findITerm Y] connect $net
        $iterm connect $net
        lappend feeds $iterm
    }
    estimate_parasitics -placement
    repair_clock_nets -max_wire_length 80
    estimate_parasitics -placement
    set arrivals [lmap iterm $feeds {
        get_property [get_pins [[$iterm getInst] getName]/clk] arrival_max_rise
    }]
    set needed [expr {[tcl::mathfunc::max {*}$arrivals] + $latency}]

    # Delay the top's tree
    for {set pass 0} {$pass < 3} {incr pass} {
        set mean [register_mean $clock]
        set count [expr {int(($needed - $mean) / $step)}]
        if {$count <= 0} break
        foreach root $roots {
            delay_pin [$root getName]/A $count clkdelay_${pass}_[$root getName]
        }
        estimate_parasitics -placement
        puts [format "cts: registers at %.1f ps, %d buffers ahead of each of the top's trees" $mean $count]
    }

    # Delay the early blocks
    set mean [register_mean $clock]
    foreach iterm $feeds {
        set pin_name [[$iterm getInst] getName]/clk
        set arrival [get_property [get_pins $pin_name] arrival_max_rise]
        set count [expr {int(($mean - $latency - $arrival) / $step)}]
        if {$count > 0} { delay_pin $pin_name $count clkdelay_[[$iterm getInst] getName] }
    }
    estimate_parasitics -placement
    foreach iterm $feeds {
        set pin_name [[$iterm getInst] getName]/clk
        set arrival [get_property [get_pins $pin_name] arrival_max_rise]
        puts [format "cts: %s clocked at %.1f ps, its registers at about %.1f ps, the top's at %.1f ps" $pin_name \
            $arrival [expr {$arrival + $latency}] [register_mean $clock]]
    }
}

# Parasitics for the new clock wires
# The tree stage estimates them from placement, and the routing stage from the global routes.
set ::clock_parasitics -placement

proc is_register {master} {
    return [regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [$master getName]]
}

proc is_clock_buffer {master} {
    return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

# Find the leaf nets below a clock net
# The search follows buffers only, so it stays inside the branch of one clock gate.
proc leaf_nets_below {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set buffers 0
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set master [[$iterm getInst] getMaster]
            if {[is_clock_buffer $master]} {
                incr buffers
                lappend pending [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[is_register $master]} {
                incr sinks
            }
        }
        if {$sinks && !$buffers} { lappend leaves $net }
    }
    return $leaves
}

proc nearest_net_driver {nets x y} {
    set best ""
    set best_distance 1e30
    foreach net $nets {
        lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Move registers off the upper nets of the tree
# The tree builder leaves a few registers on a net that also drives leaf buffers. Such a register is clocked
# one leaf buffer early, and its clock pin sees the slew of the long upper wire, so it is moved to the
# nearest leaf net below.
proc attach_stray_sinks {} {
    set moved 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
        set strays {}
        set buffers 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set master [[$iterm getInst] getMaster]
            if {[is_clock_buffer $master]} { incr buffers }
            if {[is_register $master]} { lappend strays $iterm }
        }
        if {!$buffers || ![llength $strays]} continue
        set leaves [leaf_nets_below $net]
        if {![llength $leaves]} continue
        foreach iterm $strays {
            lassign [$iterm getAvgXY] found x y
            set leaf [nearest_net_driver $leaves $x $y]
            $iterm disconnect
            $iterm connect $leaf
            puts "cts: [[$iterm getInst] getName] moved from [$net getName] to [$leaf getName]"
            incr moved
        }
    }
    estimate_parasitics $::clock_parasitics
    puts "cts: $moved registers moved to leaf nets"
}

# Move a point out of the macros and their keep-outs
# Macros that touch are taken as one, and the point goes to the nearer end of their row, so that a buffer
# laid there needs only a short move to a legal site.
proc clear_of_macros {x y} {
    set spans {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set halo [$inst getHalo]
        set margin [expr {$halo eq "NULL" ? 0 : [$halo xMax]}]
        if {$y < [$box yMin] || $y > [$box yMax]} continue
        lappend spans [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
    }
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span left right
        if {[llength $merged] && $left <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $right)}]
        } else {
            lappend merged $span
        }
    }
    foreach span $merged {
        lassign $span left right
        if {$x < $left || $x > $right} continue
        set x [expr {$x - $left < $right - $x ? $left - [dbu 1.0] : $right + [dbu 1.0]}]
    }
    return [list $x $y]
}

# Lay a chain of delay buffers ahead of one pin
# The buffers are spread evenly on the line from the source net's driver to the pin, clear of the macros, and
# the chain is laid again until the pin is within half a delay step of the target arrival.
proc lay_chain {end_iterm source cell target prefix} {
    set bterms [$source getBTerms]
    if {[llength $bterms]} {
        lassign [[lindex $bterms 0] getFirstPinLocation] found source_x source_y
    } else {
        lassign [[$source getFirstOutput] getAvgXY] found source_x source_y
    }
    lassign [$end_iterm getAvgXY] found end_x end_y
    set pin_name [[$end_iterm getInst] getName]/[[$end_iterm getMTerm] getName]
    set start [get_property [get_pins $pin_name] arrival_max_rise]
    set step $::env(CLOCK_DELAY_STEP_PS)
    set count [expr {max(1, round(($target - $start) / $step))}]
    for {set pass 0} {$pass < 4} {incr pass} {
        set pin [get_pins $pin_name]
        for {set index 0} {$index < $count} {incr index} {
            set fraction [expr {($index + 1.0) / ($count + 1.0)}]
            lassign [clear_of_macros [expr {$source_x + $fraction * ($end_x - $source_x)}] \
                [expr {$source_y + $fraction * ($end_y - $source_y)}]] x y
            insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
                -location [list [um $x] [um $y]] -buffer_name ${prefix}_${pass}_$index -net_name ${prefix}_${pass}_$index
        }
        estimate_parasitics $::clock_parasitics
        set arrival [get_property [get_pins $pin_name] arrival_max_rise]
        if {abs($target - $arrival) <= 0.5 * $step} break
        set count [expr {max(1, round(($target - $start) / (($arrival - $start) / $count)))}]
        remove_chain $end_iterm $prefix
        estimate_parasitics $::clock_parasitics
    }
    puts [format "cts: %d %s ahead of %s, clocked at %.1f ps for %.1f ps" $count $cell $pin_name $arrival $target]
    return $count
}

# Take out the buffers of one name ahead of a pin
proc remove_chain {end_iterm prefix} {
    set net [$end_iterm getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL" && [string match ${prefix}_* [[$driver getInst] getName]]} {
        set inst [$driver getInst]
        set input [[$inst findITerm A] getNet]
        $end_iterm disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        $end_iterm connect $input
        set net $input
    }
}

# Rebuild the tree builder's delay chains
# The tree builder balances its branches with chains of root-size buffers, each chain piled at one spot, and
# the chain ahead of the register tree, at the clock pin, had the partition's worst IR drop. Every chain of
# three or more is replaced by a chain of the given cell spread along its route, for the same arrival. The
# register tree's chain is made long enough for the ungated registers to meet the latest gated branch.
# Matched to its old arrival instead, the ungated registers became the latest branch once legalization had
# moved that chain, and every gated branch got four to seven more delay buffers.
proc rebuild_delay_chains {clock cell} {
    set block [ord::get_db_block]
    set single {}
    foreach inst [$block getInsts] {
        if {![string match delaybuf_* [$inst getName]]} continue
        set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set iterm
        }]
        if {[llength $loads] == 1} { dict set single $inst [lindex $loads 0] }
    }

    # Find each chain from its first buffer
    set chains {}
    dict for {inst load} $single {
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver ne "NULL" && [dict exists $single [$driver getInst]]} continue
        set chain [list $inst]
        while {[dict exists $single [[dict get $single [lindex $chain end]] getInst]]} {
            lappend chain [[dict get $single [lindex $chain end]] getInst]
        }
        if {[llength $chain] >= 3} { lappend chains $chain }
    }

    set means [branch_arrivals $clock]
    set gated [dict values [dict remove $means root]]
    set root_name clkbuf_regs_0_[get_name $clock]
    set removed 0
    set added 0
    foreach chain $chains {
        set end_iterm [dict get $single [lindex $chain end]]
        set end_name [[$end_iterm getInst] getName]
        set target [get_property [get_pins $end_name/[[$end_iterm getMTerm] getName]] arrival_max_rise]
        if {$end_name eq $root_name && [dict exists $means root] && [llength $gated]} {
            set target [expr {$target + [tcl::mathfunc::max {*}$gated] - [dict get $means root]}]
        }
        set source [[[lindex $chain 0] findITerm A] getNet]
        $end_iterm disconnect
        foreach inst $chain {
            set output [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        }
        $end_iterm connect $source
        estimate_parasitics $::clock_parasitics
        set prefix [expr {$end_name eq $root_name ? "clkroot" : "clkchain_[llength $chains]_$removed"}]
        incr added [lay_chain $end_iterm $source $cell $target $prefix]
        incr removed [llength $chain]
    }
    puts "cts: [llength $chains] delay chains, $removed builder delay buffers replaced by $added $cell"
}

# Bring the ungated registers to the mean
# The branches behind clock gates are balanced after the chain is laid, and they set the mean, so the chain is
# shortened or lengthened by whole buffers until the ungated registers are within one step of it. Rounding
# to the nearest buffer instead swung them from 12 ps before the mean to 12 ps after it and back.
proc trim_root_chain {clock cell} {
    set block [ord::get_db_block]
    set root [$block findInst clkbuf_regs_0_[get_name $clock]]
    if {$root eq "NULL"} return
    set root_input [$root findITerm A]
    set step $::env(CLOCK_DELAY_STEP_PS)
    for {set pass 0} {$pass < 4} {incr pass} {
        set means [branch_arrivals $clock]
        if {![dict exists $means root]} return
        set offset [expr {[dict get $means root] - [register_mean $clock]}]
        set count [expr {int($offset / $step)}]
        puts [format "cts: ungated registers %.1f ps from the mean, %d chain buffers to change" $offset [expr {-$count}]]
        if {$count == 0} break
        for {set index 0} {$index < abs($count)} {incr index} {
            set net [$root_input getNet]
            set driver [$net getFirstOutput]
            if {$count > 0} {
                if {$driver eq "NULL" || ![string match clkroot_* [[$driver getInst] getName]]} break
                set inst [$driver getInst]
                set input [[$inst findITerm A] getNet]
                $root_input disconnect
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                $root_input connect $input
            } else {
                lassign [$root_input getAvgXY] found x y
                lassign [clear_of_macros $x [expr {$y + [dbu 2.0]}]] x y
                set pin [get_pins [$root getName]/A]
                insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
                    -location [list [um $x] [um $y]] -buffer_name clkroot_trim_${pass}_$index \
                    -net_name clkroot_trim_${pass}_$index
            }
        }
        estimate_parasitics $::clock_parasitics
    }
}

# Find the registers on port paths
# Paths are traced through the netlist from every port but the clock and test controls, across
# combinational cells, to the first register.
proc port_registers {skip} {
    set block [ord::get_db_block]
    set found {}
    foreach direction {INPUT OUTPUT} {
        set pending {}
        set seen {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getIoType] ne $direction || [$bterm getName] in $skip || [$bterm getNet] eq "NULL"} continue
            lappend pending [$bterm getNet]
        }
        while {[llength $pending]} {
            set net [lindex $pending end]
            set pending [lreplace $pending end end]
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [string match ICG* [$master getName]]} continue
                set forward [expr {$direction eq "INPUT"}]
                if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                if {[is_register $master]} {
                    dict set found $inst 1
                    continue
                }
                foreach next [$inst getITerms] {
                    if {$forward ? ![$next isOutputSignal] : ![$next isInputSignal]} continue
                    if {[$next getNet] ne "NULL" && [[$next getNet] getSigType] ni {POWER GROUND}} {
                        lappend pending [$next getNet]
                    }
                }
            }
        }
    }
    return [dict keys $found]
}

# Clock the early port registers near the mean
# Port budgets count from the mean clock arrival, so an early port register loses setup on its path to the
# pin. Each early one gets buffers ahead of it on its leaf net. Late ones are only counted: moved to another
# leaf net, they slowed that net and made more of them late.
proc band_port_registers {clock band skip} {
    # Only the registers of this clock count; the top's APB registers lie on port paths of another clock.
    set registers {}
    foreach inst [port_registers $skip] {
        set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
        if {[lsearch -exact [lmap item $clocks { get_name $item }] [get_name $clock]] >= 0} {
            lappend registers $inst
        }
    }
    set step $::env(CLOCK_DELAY_STEP_PS)
    for {set pass 0} {$pass < 3} {incr pass} {
        set mean [register_mean $clock]
        set early {}
        set late 0
        foreach inst $registers {
            set iterm [$inst findITerm CLK]
            set offset [expr {[get_property [get_pins [$inst getName]/CLK] arrival_max_rise] - $mean}]
            if {$offset < -$band} { dict lappend early [$iterm getNet] [list $iterm $offset] }
            if {$offset > $band} { incr late }
        }
        puts [format "cts: pass %d, mean %.1f ps, %d port registers early and %d late by more than %s ps" $pass \
            $mean [tcl::mathop::+ 0 {*}[lmap {net items} $early { llength $items }]] $late $band]
        if {![dict size $early]} break

        set added 0
        dict for {net items} $early {
            set count 0
            set x 0.0
            set y 0.0
            foreach item $items {
                lassign $item iterm offset
                set count [expr {max($count, round(-$offset / $step))}]
                lassign [$iterm getAvgXY] found pin_x pin_y
                set x [expr {$x + $pin_x / [llength $items]}]
                set y [expr {$y + $pin_y / [llength $items]}]
            }
            set pins [lmap item $items { get_pins [[[lindex $item 0] getInst] getName]/CLK }]
            set name [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
            for {set index 0} {$index < $count} {incr index} {
                insert_buffer -buffer_cell [lindex $::env(CLOCK_BUFFERS) 0] \
                    -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins -location [list [um $x] [um $y]] \
                    -buffer_name clkport_${pass}_${index}_$name -net_name clkport_${pass}_${index}_$name
                incr added
            }
        }
        estimate_parasitics $::clock_parasitics
        puts "cts: pass $pass, $added buffers ahead of early port registers"
    }
}
