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
# The queue's record release register joins them, because it is meant to stand beside the drain that sets it,
# and in run T28's first placement the placer pulled it towards the count in the strip (-180.8 ps). So does the
# drain's reset register, which resets the drain's flops. The east reset synchronizer stands beside learn_valid,
# whose 450 ps bound from rst_n is the tighter of the two pins that it gates.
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
    learn_valid queue.read_pointer$*
    learn_valid queue.entry0_valid$*
    learn_valid queue.entry1_valid$*
    learn_valid queue.record_released$*
    learn_valid queue.reset_drain_n$*
    learn_valid east_reset_sync.stages*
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

# Find the partitions' interface registers
# A register whose data comes from one partition pin, directly or through one gate, or whose output reaches
# only partition pins, through at most one inverter or buffer, belongs beside those pins. On run T19 the
# router's transport and credit registers sat up to 550 um from pipe 0's update pins and missed setup by up to
# 265 ps, where the partition's 500 ps port budget leaves the top less than 400 ps for its wire.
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
set row_height [dbu 0.27]
set strip_y [expr {[lindex $partition_boxes 0 3] + [dbu $::env(MACRO_HALO)]}]
set strip_rows [lsort -integer -unique [lmap row [$block getRows] {
    set row_y [[$row getBBox] yMin]
    if {$row_y >= $strip_y} { set row_y } else continue
}]]
set strip_y [lindex $strip_rows 0]

# Group them by partition and port
# A group is every interface register whose pins lie on one partition's ports of one prefix (candidate_,
# update_, stat_ and so on), or on the ports of one prefix of several partitions (the router's transport
# registers, which feed every partition's update_ pins). Its span runs over its registers' pin means.
set groups [dict create]
set first_stage {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "FIRM"} continue

    # Put each insert stage above the partition that it serves
    # A stage's word also feeds the next stage, so the search below would not find it. Stage N serves pipe
    # 5 - N, and each flop goes to the x of the update pin that it drives or registers. Stage 1 has no
    # partition and stands in the east column.
    if {[regexp {^insert_stage([0-9]+)\.(data|valid|credit)\\?\[([0-9]+)\\?\]} [$inst getName] -> stage field bit]} {
        if {$stage == 1} {
            lappend first_stage $inst
            continue
        }
        set partition [$block findInst pipe[expr {5 - $stage}]]
        set pin_name [expr {$field eq "data" ? "update_data\[$bit\]" : "update_$field"}]
        set pin [$partition findITerm $pin_name]
        if {$pin eq "NULL"} { error "global_place: no pin $pin_name on [$partition getName]" }
        dict lappend groups "[$partition getName] update" [list $inst [lindex [$pin getAvgXY] 1]]
        continue
    }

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
    set partitions [lsort -unique [lmap pin $pins { [$pin getInst] getName }]]
    set prefix [lindex [split [[[lindex $pins 0] getMTerm] getName] _] 0]
    set key [expr {[llength $partitions] == 1 ? "$partitions $prefix" : "shared $prefix"}]
    dict lappend groups $key [list $inst [expr {$sum / [llength $pins]}]]
}

# Merge the groups of one partition whose spans touch
# Regions must not overlap, so two such groups closer than two margins share one region.
set margin [dbu 2.0]
set spans {}
dict for {key members} $groups {
    set xs [lmap member $members { lindex $member 1 }]
    lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] $key $members]
}
set merged {}
set shared {}
foreach span [lsort -integer -index 0 $spans] {
    lassign $span left right key members
    set owner [lindex $key 0]
    if {$owner eq "shared"} {
        lappend shared $span
    } elseif {[llength $merged] && [lindex $merged end 2 0] eq $owner &&
        $left - $margin <= [lindex $merged end 1] + $margin} {
        lassign [lindex $merged end] last_left last_right last_key last_members
        lset merged end [list $last_left [expr {max($last_right, $right)}] "$last_key + [lindex $key 1]" \
            [concat $last_members $members]]
    } else {
        lappend merged $span
    }
}

# Put the shared groups last, above the partitions' own regions
set merged [concat $merged $shared]

# Give each group a region a few rows deep above its pins
# The registers were fixed at their pins' mean x in the strip's first rows until run T20, which packed 1,533
# of them there at full density; the repair round's route then left 104 violations in those rows above
# pipes 1 and 2. A region holds each group near its pins at a lower density, and every later stage may move
# its registers within it. Its depth takes the group's padded area at the given density over the span's
# width, and a region that meets one laid before it goes on top of that one.
set region_density 0.45
set occupied [dict create]
set regions {}
set interface_regions {}
set interface 0
set index 0
foreach span $merged {
    lassign $span left right key members
    set left [expr {$left - $margin - ($left - $margin - [$core xMin]) % $site_width}]
    set right [expr {$right + $margin + $site_width - ($right + $margin - [$core xMin]) % $site_width}]
    set area 0
    foreach member $members {
        incr area [expr {([[[lindex $member 0] getMaster] getWidth] + 2 * $site_width) * $row_height}]
    }
    set rows [expr {max(4, int(ceil($area / ($region_density * ($right - $left) * $row_height))))}]
    set bottom $strip_y
    foreach taken $regions {
        lassign $taken taken_left taken_right taken_top
        if {$left < $taken_right && $right > $taken_left} { set bottom [expr {max($bottom, $taken_top)}] }
    }
    set top [expr {$bottom + $rows * $row_height}]
    lappend regions [list $left $right $top]
    set region [odb::dbRegion_create $block interface_$index]
    odb::dbBox_create $region $left $bottom $right $top
    lappend interface_regions [list $region $left $bottom $right $top [lmap member $members { lindex $member 0 }]]

    # Seed the registers over the region's rows at their pins' x
    # They stay fixed through global placement, so that their other logic is drawn to them and not the other
    # way round: placed freely in run T21's first placement, the registers and the gates before them followed
    # the router's credit logic into the east column, and pipe 0's credit path missed setup by 594.8 ps after
    # repair.
    set row 0
    foreach member [lsort -integer -index 1 $members] {
        lassign $member inst x
        set sites [expr {[[$inst getMaster] getWidth] / $site_width + 2}]
        set target [expr {min(max($x, $left), $right - $sites * $site_width)}]
        set target [expr {$target - ($target - [$core xMin]) % $site_width}]
        set placed 0
        for {set shift 0} {$shift < 4000 && !$placed} {incr shift} {
            foreach direction {1 -1} {
                set x [expr {$target + $direction * $shift * $site_width}]
                if {$x < $left || $x + $sites * $site_width > $right} continue
                set y [expr {$bottom + (($row + $shift) % $rows) * $row_height}]
                set free 1
                for {set site 0} {$site < $sites} {incr site} {
                    if {[dict exists $occupied $y,[expr {$x / $site_width + $site}]]} { set free 0; break }
                }
                if {!$free} continue
                for {set site 0} {$site < $sites} {incr site} { dict set occupied $y,[expr {$x / $site_width + $site}] 1 }
                $inst setLocation [expr {$x + $site_width}] $y
                $inst setPlacementStatus FIRM
                lappend fixed $inst
                set placed 1
                break
            }
        }
        if {!$placed} { error "global_place: no free site for [$inst getName] in its region" }
        incr row
    }
    puts [format "global_place: region interface_%d (%s), %d registers, x %.2f to %.2f um, y %.2f to %.2f um" \
        $index $key [llength $members] [um $left] [um $right] [um $bottom] [um $top]]
    incr interface [llength $members]
    incr index
}
puts "global_place: $interface interface registers in $index regions"

# Give the first insert stage a region in the east column
# It stands on the column's west side about halfway up to the strip, so that neither hop from the router at
# the insert pins nor the hop to the stage above pipe 3 runs much over 250 um of wire.
if {[llength $first_stage] == 0} { error "global_place: no flops of insert_stage1" }
set column_left [expr {[lindex $partition_boxes end 2] + [dbu 4.0]}]
set column_left [expr {$column_left - ($column_left - [$core xMin]) % $site_width}]
set first_width [dbu 16.2]
set area 0
foreach inst $first_stage { incr area [expr {([[$inst getMaster] getWidth] + 2 * $site_width) * $row_height}] }
set rows [expr {int(ceil($area / ($region_density * $first_width * $row_height)))}]
set first_bottom [expr {[$core yMin] + ((([dbu 110.0] - [$core yMin]) / $row_height) - $rows / 2) * $row_height}]
set first_top [expr {$first_bottom + $rows * $row_height}]
set region [odb::dbRegion_create $block insert_stage1]
odb::dbBox_create $region $column_left $first_bottom [expr {$column_left + $first_width}] $first_top
lappend interface_regions [list $region $column_left $first_bottom [expr {$column_left + $first_width}] $first_top $first_stage]
set row 0
set x [expr {$column_left + $site_width}]
foreach item [lsort -dictionary -index 0 [lmap inst $first_stage { list [$inst getName] $inst }]] {
    set inst [lindex $item 1]
    set width [expr {[[$inst getMaster] getWidth] + 2 * $site_width}]
    if {$x + $width > $column_left + $first_width} {
        set x [expr {$column_left + $site_width}]
        incr row
    }
    if {$row >= $rows} { error "global_place: insert_stage1 does not fit its region" }
    $inst setLocation $x [expr {$first_bottom + $row * $row_height}]
    $inst setPlacementStatus FIRM
    lappend fixed $inst
    set x [expr {$x + $width}]
}
puts [format "global_place: region insert_stage1, %d registers, x %.2f to %.2f um, y %.2f to %.2f um" \
    [llength $first_stage] [um $column_left] [um [expr {$column_left + $first_width}]] [um $first_bottom] [um $first_top]]

# Put each pipe's reset synchronizer above its partition
# The synchronizer gates its pipe's lookup_ready and result_valid, whose pins lie at the partition's east
# end, so it stands in the strip's first rows at that end, where its output can drop down the channel beside
# it to the gates at the pins. Both flops are asynchronously cleared, so no transfer is accepted on the edge
# at which rst_n falls.
foreach box $partition_boxes {
    lassign $box box_left box_bottom box_right box_top
    set pipe [lsearch -exact [lmap item $partition_boxes { lindex $item 0 }] $box_left]
    set row 0
    foreach inst [$block getInsts] {
        if {![string match lookup${pipe}_reset_sync.stages* [$inst getName]]} continue
        set width [[$inst getMaster] getWidth]
        set x [expr {$box_right - [dbu 6.0] - $width}]
        set x [expr {$x - ($x - [$core xMin]) % $site_width}]
        set y [lindex $strip_rows $row]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend fixed $inst
        incr row
        puts [format "global_place: %s fixed at %.2f %.2f above pipe%d" [$inst getName] [um $x] [um $y] $pipe]
    }
    if {$row != 2} { error "global_place: found $row flops of lookup${pipe}_reset_sync" }
}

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

# Hold the interface registers in their regions from here on
# The regions bind the legalizer and every repair of the later stages. They are given to the global placer
# only now: with a region of its own, a trial group of 50 cells diverged at the placer's first iteration
# (GPL-0304) on this floorplan.
foreach item $interface_regions {
    lassign $item region left bottom right top members
    set group [odb::dbGroup_create $region [$region getName]]
    foreach inst $members { $group addInst $inst }
}

estimate_parasitics -placement
report_stage_timing global_place

save_stage 3_1_global
