# Clock tree adjustments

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

# Connect clock pins to the nearest leaf buffer that no clock gate feeds
proc attach_to_leaves {iterms} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_leaf_* [$inst getName]]} continue
        set net [[$inst findITerm A] getNet]
        set gated 0
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set master [[$driver getInst] getMaster]
            if {[string match ICG* [$master getName]]} { set gated 1; break }
            set input [[$driver getInst] findITerm A]
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
        if {!$gated} { lappend leaves $inst }
    }
    if {![llength $leaves]} { error "cts: no ungated leaf buffer to hang the memories on" }
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set best ""
        foreach leaf $leaves {
            lassign [$leaf getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        $iterm connect [[$best findITerm Y] getNet]
        puts [format "cts: %s/%s on %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
            [$best getName] [um $best_distance]]
    }
    estimate_parasitics -placement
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
