# Top global placement

source $::env(FLOW_DIR)/common.tcl

load_stage 2_6_pdn
set block [ord::get_db_block]

# Check the constraints before placing
check_constraints

# Pin the east handshake flops beside their pins
# insert_ready is a register and learn_valid a mux of two entry valid registers under the learn queue's read
# pointer, each gated by the east reset synchronizer, with most of the output budget taken outside. insert_valid
# and learn_ready arrive late at the flops behind them. Left to the placer, these flops and gates landed beside
# the router's credit logic, up to 380 um from the pins, so they are fixed in the rows just inside the pins first.
set site [dbu 0.054]
set row_height [dbu 0.27]
set core [$block getCoreArea]
set blocked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    if {[$box yMin] < [$core yMin] + [dbu 15]} {
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set fixed {}
# Find the gates between an input port and the pinned flops
# Forward from the port and backward from the flops' D pins, each at most four gates deep.
proc cone {net depth direction} {
    set found {}
    if {$depth == 0 || $net eq "NULL"} { return $found }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} continue
        if {$direction eq "forward" && ![$iterm isInputSignal]} continue
        if {$direction eq "backward" && ![$iterm isOutputSignal]} continue
        lappend found $inst
        foreach other [$inst getITerms] {
            if {$direction eq "forward" && [$other isOutputSignal]} {
                lappend found {*}[cone [$other getNet] [expr {$depth - 1}] forward]
            }
            if {$direction eq "backward" && [$other isInputSignal]} {
                lappend found {*}[cone [$other getNet] [expr {$depth - 1}] backward]
            }
        }
    }
    return [lsort -unique $found]
}

set gated {}
foreach {port flops} {
    insert_valid {router.insert_ready$* router.pin_valid$*}
    learn_ready {queue.read_pointer$*}
} {
    set gates {}
    foreach flop $flops {
        foreach inst [$block getInsts] {
            if {![string match $flop [$inst getName]]} continue
            set backward [cone [[$inst findITerm D] getNet] 4 backward]
            foreach gate [cone [[$block findBTerm $port] getNet] 4 forward] {
                if {$gate in $backward && $gate ni $gates} { lappend gates $gate }
            }
        }
    }
    puts "global_place: [llength $gates] gates between $port and its flops"
    foreach gate $gates {
        lappend gated $port [$gate getName]
    }
}

foreach {port pattern} [concat {
    insert_ready router.insert_ready$*
    insert_ready router.pin_valid$*
    insert_ready router.reset_local_n$*
    insert_ready east_reset_sync.stages*
    learn_valid queue.read_pointer$*
    learn_valid queue.entry0_valid$*
    learn_valid queue.entry1_valid$*
} $gated] {
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {($name ne $pattern && ![string match $pattern $name]) || [$inst getPlacementStatus] eq "FIRM"} continue
        set width [[$inst getMaster] getWidth]
        set placed 0
        for {set row 8} {$row < 40 && !$placed} {incr row} {
            set y [expr {[$core yMin] + $row * $row_height}]
            foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
                set x [expr {[$core xMin] + (($pin_x - [$core xMin]) / $site + 4 * $shift) * $site}]
                set free 1
                foreach other $blocked {
                    lassign $other lx ly ux uy
                    if {$x < $ux && $x + $width > $lx && $y < $uy && $y + $row_height > $ly} { set free 0; break }
                }
                if {$free} {
                    $inst setLocation $x $y
                    $inst setPlacementStatus FIRM
                    lappend fixed $inst
                    lappend blocked [list $x $y [expr {$x + $width}] [expr {$y + $row_height}]]
                    set placed 1
                    break
                }
            }
        }
        if {!$placed} { error "global_place: no free site for [$inst getName] beside $port" }
        puts [format "global_place: %s fixed at %.2f %.2f beside %s" [$inst getName] [um $x] [um $y] $port]
    }
}
if {[llength $fixed] < 6} { error "global_place: fixed only [llength $fixed] east handshake flops" }

set partition_boxes [lsort -integer -index 0 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} continue
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]

# Pin the partitions' interface registers beside their pins
# A register whose data comes from one partition pin, directly or through one gate, or whose output reaches
# only partition pins, through at most one inverter or buffer, goes to the strip's first free rows at the mean
# x of those pins. On run T19 the router's transport and credit registers sat up to 550 um from pipe 0's
# update pins and missed setup by up to 265 ps, where the partition's 500 ps port budget leaves the top less
# than 400 ps for its wire.
proc partition_pin {iterm} {
    if {$iterm eq "NULL"} { return "" }
    if {[[$iterm getInst] getMaster] ne [[ord::get_db] findMaster $::env(PARTITION_MASTER)]} { return "" }
    return $iterm
}

proc driving_partition_pin {net} {
    if {$net eq "NULL"} { return "" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    if {[partition_pin $driver] ne ""} { return $driver }
    set inst [$driver getInst]
    if {[$inst getMaster] eq [[ord::get_db] findMaster $::env(PARTITION_MASTER)] || [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        return ""
    }
    set found {}
    foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        set source [[$input getNet] getFirstOutput]
        if {$source ne "NULL" && [partition_pin $source] ne ""} { lappend found $source }
    }
    return [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
}

proc loading_partition_pins {net} {
    set pins {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[$load getMTerm] getName] in {SI SE}} continue
        if {[partition_pin $load] ne ""} {
            lappend pins $load
            continue
        }
        set inst [$load getInst]
        if {![regexp {^(BUFx|INVx)} [[$inst getMaster] getName]]} { return {} }
        set output [[$inst getFirstOutput] getNet]
        foreach next [$output getITerms] {
            if {![$next isInputSignal]} continue
            if {[partition_pin $next] eq ""} { return {} }
            lappend pins $next
        }
    }
    return $pins
}

set site_width [dbu 0.054]
set strip_y [expr {[lindex $partition_boxes 0 3] + [dbu $::env(MACRO_HALO)]}]
set strip_rows [lsort -integer -unique [lmap row [$block getRows] {
    set row_y [[$row getBBox] yMin]
    if {$row_y >= $strip_y} { set row_y } else continue
}]]
set occupied [dict create]
set interface 0
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "FIRM"} continue
    set pins {}
    set data [$inst findITerm D]
    if {$data ne "NULL"} {
        set source [driving_partition_pin [$data getNet]]
        if {$source ne ""} { set pins [list $source] }
    }
    if {![llength $pins]} {
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pins {*}[loading_partition_pins [$output getNet]]
            }
        }
    }
    if {![llength $pins]} continue
    set sum 0
    foreach pin $pins { incr sum [lindex [$pin getAvgXY] 1] }
    set target [expr {[$core xMin] + (($sum / [llength $pins] - [$core xMin]) / $site_width) * $site_width}]
    set sites [expr {[[$inst getMaster] getWidth] / $site_width}]
    set placed 0
    for {set shift 0} {$shift < 2000 && !$placed} {incr shift} {
        foreach row_y [lrange $strip_rows 0 11] {
            foreach direction {1 -1} {
                set x [expr {$target + $direction * $shift * $site_width}]
                set free 1
                for {set site 0} {$site < $sites} {incr site} {
                    if {[dict exists $occupied $row_y,[expr {$x / $site_width + $site}]]} { set free 0; break }
                }
                if {!$free} continue
                for {set site 0} {$site < $sites} {incr site} { dict set occupied $row_y,[expr {$x / $site_width + $site}] 1 }
                $inst setLocation $x $row_y
                $inst setPlacementStatus FIRM
                lappend fixed $inst
                set placed 1
                break
            }
            if {$placed} break
        }
    }
    if {!$placed} { error "global_place: no free site for [$inst getName] beside its partition pins" }
    incr interface
}
puts "global_place: $interface interface registers fixed beside their partition pins"

# Close the channels between the partitions to cells
# The channels' soft blockages from the macro stage steer only the global placer. Their rows are taken out
# here, with the end caps and taps on them, so that no repair or tree buffer of a later stage can be
# legalized into a channel either. Hard blockages over the rows failed the placement check on those cells.
set channel_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach west [lrange $partition_boxes 0 end-1] east [lrange $partition_boxes 1 end] {
        if {[$box xMin] >= [lindex $west 2] && [$box xMax] <= [lindex $east 0] && [$box yMin] >= [lindex $west 1] &&
            [$box yMax] <= [lindex $west 3] + [dbu $::env(MACRO_HALO)]} {
            lappend channel_rows $row
        }
    }
}
set channel_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} continue
    set box [$inst getBBox]
    foreach row $channel_rows {
        set row_box [$row getBBox]
        if {[$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax] && [$box yMin] >= [$row_box yMin] &&
            [$box yMax] <= [$row_box yMax]} {
            odb::dbInst_destroy $inst
            incr channel_cells
            break
        }
    }
}
foreach row $channel_rows { odb::dbRow_destroy $row }
puts "global_place: [llength $channel_rows] rows and $channel_cells end caps and taps taken out of the channels"

# Place timing-driven
set_padding
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_ROUTING_LAYER)
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Free the pinned flops for legalization
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
report_stage_timing global_place

save_stage 3_1_global
