# Top detailed placement

source $::env(FLOW_DIR)/common.tcl

load_stage 3_2_resized
set block [ord::get_db_block]

# Move the registers left below the partitions
# The port buffer rows run the full width of the die, and in run T20 ten of the insert port's registers
# (router.pin_data) were placed there under pipe 3, up to 90 um west of their pins. Each register below the
# partitions' top edge goes to the nearer of the east column at its height and the strip above it.
source $::env(FLOW_DIR)/connection_table.detour.tcl
detour_setup
lassign $::detour_core core_left core_bottom core_right core_top
set row_left [lindex $::detour_boxes 0 0]
set row_right [lindex $::detour_boxes end 2]
set moved 0
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[$box yMin] >= $::detour_top || [$box xMax] <= $row_left || [$box xMin] >= $row_right} continue
    set east [expr {$row_right + [dbu $::env(MACRO_HALO)] + [dbu 1.0]}]
    if {$east - [$box xMin] < $::detour_strip - [$box yMin] && $east < $core_right} {
        $inst setLocation $east [$box yMin]
    } else {
        $inst setLocation [$box xMin] $::detour_strip
    }
    puts [format "place: %s moved from %.2f %.2f to %.2f %.2f um" [$inst getName] [um [$box xMin]] [um [$box yMin]] \
        [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]]]
    incr moved
}
puts "place: $moved registers moved out from below the partitions"

# Drive rst_n to the reset synchronizers of the pins
# rst_n clears each pipe's synchronizer, whose output gates lookupN_ready and resultN_valid, and east_reset_sync,
# which gates insert_ready and learn_valid beside their pins. Those pins must fall within 600, 550, 500 and
# 450 ps of rst_n at SS. No repair sees that path, because OpenSTA leaves clear arcs out,
# and in probe T24p rst_n reached pipe 3's synchronizer through five repair buffers in 419 ps, four of them
# BUFx6f or smaller. The clear pins are therefore taken off that tree and driven by a chain of strong buffers
# along the synchronizers' row, from a hub below the port, with a buffer beside each synchronizer that passes
# rst_n on.
set reset_port [$block findBTerm rst_n]
set reset_net [$reset_port getNet]
set clears {}
foreach inst [$block getInsts] {
    if {![regexp {^(?:lookup(\d+)|(east))_reset_sync\.stages} [$inst getName] -> pipe east]} continue
    if {![regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]} continue
    dict lappend clears "$pipe$east" [$inst findITerm RESETN]
}
if {[dict size $clears] != [llength $::detour_boxes] + 1 || ![dict exists $clears east]} {
    error "place: found the reset synchronizers of [dict keys $clears], not of every pipe and the east pins"
}

# Take the clear pins off their tree
set pending {}
dict for {pipe iterms} $clears {
    foreach iterm $iterms {
        lappend pending [$iterm getNet]
        $iterm disconnect
        $iterm connect $reset_net
    }
}
set removed 0
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq $reset_net || [llength [$net getBTerms]]} continue
    if {[llength [lmap iterm [$net getITerms] { if {[$iterm getIoType] ne "INPUT"} continue; set iterm }]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set buffer [$driver getInst]
    lappend pending [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
}

# Lay the hub below the port
lassign [$reset_port getFirstPinLocation] found port_x port_y
set synchronizers {}
dict for {pipe iterms} $clears {
    lassign [[[lindex $iterms end] getInst] getLocation] x y
    lappend synchronizers [list $pipe $x $y [lmap iterm $iterms { detour_sta_pin $iterm }]]
}
set row_y [tcl::mathfunc::min {*}[lmap item $synchronizers {
    if {[lindex $item 0] eq "east"} continue
    lindex $item 2
}]]
set all_pins [concat {*}[lmap item $synchronizers { lindex $item 3 }]]
insert_buffer -buffer_cell $::env(RESET_GATING_BUFFER) -net [get_nets -of_objects [lindex $all_pins 0]] \
    -load_pins $all_pins -location [list [um $port_x] [um $row_y]] -buffer_name resetchain_hub -net_name resetchain_hub
set laid 1

# Lay each side's chain
# Every synchronizer taps the chain where it stands, and a buffer beside it drives the rest. A gap longer than
# 160 um gets evenly spaced repeaters. The routing stages lift the chain onto M6, where run T26's extraction
# gives 13.0 ohm and 0.204 fF per micron (156 um from resetchain_east_1 in 45.0 ps), and at that RC a BUFx16f
# stage costs least per micron at about 160 um, so a shorter span would only add buffers. East_reset_sync
# stands beside the south pins in the east column, well below the row, so the chain turns down the column to
# it and its repeaters follow the turn.
set span [dbu 160.0]
set near [dbu 20.0]
foreach side {east west} {
    set order [lsort -integer -index 1 [expr {$side eq "east" ? [lmap item $synchronizers {
        if {[lindex $item 1] <= $port_x + $near} continue; set item
    }] : [lmap item $synchronizers {
        if {[lindex $item 1] >= $port_x - $near} continue; set item
    }]}]]
    if {$side eq "west"} { set order [lreverse $order] }
    set loads [concat {*}[lmap item $order { lindex $item 3 }]]
    set at_x $port_x
    foreach item $order {
        lassign $item pipe x y pins
        set segments [expr {max(1, int(ceil(double(abs($x - $at_x) + abs($y - $row_y)) / $span)))}]
        set across [expr {abs($x - $at_x)}]
        set down [expr {abs($y - $row_y) > $near ? abs($y - $row_y) : 0}]
        for {set step 1} {$step < $segments} {incr step} {
            set along [expr {($across + $down) * $step / $segments}]
            if {!$down} {
                set along_x [expr {$at_x + ($x - $at_x) * $step / $segments}]
                set along_y $row_y
            } elseif {$along <= $across} {
                set along_x [expr {$at_x + ($x > $at_x ? $along : -$along)}]
                set along_y $row_y
            } else {
                set along_x $x
                set along_y [expr {$row_y + ($y > $row_y ? 1 : -1) * ($along - $across)}]
            }
            insert_buffer -buffer_cell $::env(RESET_GATING_BUFFER) -net [get_nets -of_objects [lindex $loads 0]] \
                -load_pins $loads -location [list [um $along_x] [um $along_y]] \
                -buffer_name resetchain_${side}_$laid -net_name resetchain_${side}_$laid
            incr laid
        }
        set loads [lrange $loads [llength $pins] end]
        if {![llength $loads]} break
        insert_buffer -buffer_cell $::env(RESET_GATING_BUFFER) -net [get_nets -of_objects [lindex $loads 0]] \
            -load_pins $loads -location [list [um $x] [um $row_y]] -buffer_name resetchain_${side}_$laid \
            -net_name resetchain_${side}_$laid
        incr laid
        set at_x $x
    }
}
puts "place: rst_n to the reset synchronizers, $removed buffers taken out, $laid laid"

# Drive the wires from the reset synchronizers to the gates at the pins
# Each pipe's synchronizer drives the gates of its lookup_ready and result_valid pins some 240 um away, down
# the channel east of its partition, within the 520 ps that result_valid's 450 ps output delay leaves. In run
# T21's first placement that wire had two BUFx3 from global placement and a BUFx12f driving 200 um of it, and
# the path missed by 135 ps. The channels have no rows, so the wire down one cannot be repeated: the buffers
# after the synchronizer are taken out, and a strong buffer is laid at the top of the channel. A second one at
# the foot, beside the gates, sharpened their input but cost 23.5 ps more than it gained on the path from
# rst_n to lookup3_ready in the estimate, so the wire ends on the gates.
set repeaters 0
foreach inst [$block getInsts] {
    if {![string match lookup*_reset_sync.stages* [$inst getName]]} continue
    if {![regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]} continue
    set net [[$inst getFirstOutput] getNet]
    set last 1
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [string match lookup*_reset_sync.stages* [[$iterm getInst] getName]]} {
            set last 0
        }
    }
    if {!$last} continue

    # Take out the buffers behind the synchronizer
    set removed 0
    while {1} {
        set buffers [lmap iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
            set iterm
        }]
        if {![llength $buffers]} break
        foreach iterm $buffers {
            set buffer [$iterm getInst]
            set buffer_net [[$buffer findITerm Y] getNet]
            foreach load [$buffer_net getITerms] {
                if {[$load getInst] eq $buffer} continue
                $load disconnect
                $load connect $net
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $buffer_net
            incr removed
        }
    }

    # Buffer each turn
    set nets [list $net]
    set added 0
    for {set pass 0} {$pass < 1 && [llength $nets]} {incr pass} {
        set next {}
        foreach one $nets {
            foreach buffer [detour_net $one $::env(RESET_GATING_BUFFER) resetturn_$pass] {
                lappend next [[$buffer getFirstOutput] getNet]
                incr added
            }
        }
        set nets $next
    }
    incr repeaters $added
    puts "place: [$inst getName] wire, $removed buffers taken out, $added laid at its turns"
}
puts "place: $repeaters buffers on the reset gating wires"

# Build the east pins' gating beside their pins
# east_reset_sync stands beside learn_valid, and its output reaches the gates of learn_valid and insert_ready
# through an inverter, since the flop has only QN. On this stage's first placement at 50d662e a BUFx2 stood
# between each gate and its port buffer, the gates stood 18 and 29 um from their port buffers, and an INVx1
# drove both gates. The buffers behind each gate are taken out, the
# port buffer and the inverter are sized up, the gate stands beside its port buffer and the inverter beside
# the synchronizer, and these cells and their nets are marked dont-touch further down, so that no later repair
# lays a buffer on them.
proc east_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "place: net [$net getName] has no driver"
}
set east_sync {}
foreach inst [$block getInsts] {
    if {![string match {east_reset_sync.stages\\\[1\\\]*} [$inst getName]]} continue
    if {[regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]} { set east_sync $inst }
}
if {$east_sync eq ""} { error "place: no last stage of east_reset_sync" }
set sync_net [[$east_sync getFirstOutput] getNet]
set east_cells {}
foreach port {learn_valid insert_ready} {
    set port_buffer [[east_driver [[$block findBTerm $port] getNet]] getInst]
    if {![string match BUF* [[$port_buffer getMaster] getName]]} { error "place: $port has no port buffer" }
    set taken 0
    while {1} {
        set input_net [[$port_buffer findITerm A] getNet]
        set driver [[east_driver $input_net] getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} break
        set driver_net [[$driver findITerm A] getNet]
        foreach iterm [$input_net getITerms] {
            if {[$iterm getInst] eq $driver} continue
            $iterm disconnect
            $iterm connect $driver_net
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $input_net
        incr taken
    }
    set gate $driver
    set inverter {}
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set source [[east_driver [$iterm getNet]] getInst]
        if {[string match INV* [[$source getMaster] getName]] && [[$source findITerm A] getNet] eq $sync_net} {
            set inverter $source
        }
    }
    if {$inverter eq ""} { error "place: the gate [$gate getName] of $port takes no inverted east_reset_sync output" }
    $port_buffer swapMaster [[ord::get_db] findMaster $::env(EAST_PORT_BUFFER)]
    lassign [$port_buffer getLocation] x y
    $gate setLocation [expr {$x - [[$gate getMaster] getWidth]}] $y
    lappend east_cells $port_buffer $gate
    puts "place: $port gated by [$gate getName], $taken buffers taken out before its port buffer"
}
if {[[$inverter getMaster] getName] ne $::env(EAST_RESET_INVERTER)} {
    $inverter swapMaster [[ord::get_db] findMaster $::env(EAST_RESET_INVERTER)]
}
lassign [$east_sync getLocation] x y
$inverter setLocation [expr {$x - [[$inverter getMaster] getWidth]}] $y
lappend east_cells $inverter

# Swap the cells of the reset assertion paths to SLVT
# The clear arcs are timed for this search only, so that no other stage repairs the paths from rst_n through
# the other synchronizers into the synchronous resets, which no check bounds. About 35 cells change, well within
# the specification's SLVT share.
set sta_preset_clear_arcs_enabled 1
estimate_parasitics -placement
set swapped {}
foreach port [get_ports {lookup*_ready result*_valid insert_ready learn_valid}] {
    foreach end [find_timing_paths -path_delay max -from [get_ports rst_n] -to $port] {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {![regsub {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] _ASAP7_75t_SL twin]} continue
            set master [[ord::get_db] findMaster $twin]
            if {$master eq "NULL"} continue
            $inst swapMaster $master
            lappend swapped [$inst getName]
        }
    }
}
set sta_preset_clear_arcs_enabled 0
puts "place: [llength $swapped] cells on the reset assertion paths swapped to SLVT"

# Keep the later stages off the reset assertion nets
# No later repair times these paths. On run T26 the stitch stage's slew repair laid a BUFx16f beside each turn
# buffer, the tree stage's long-wire repair another at the foot of three channels and its detour split a BUFx8
# at the foot of two, and pipe 3's wire took 167.8 ps from its turn buffer to its gate at signoff. The chain
# and turn buffers, their output nets and the synchronizers' output nets are marked dont-touch, which repair
# and the detour split respect, and the routing stages lift these nets onto M6 and M7 (flow/trunk.tcl).
set fixed 0
foreach inst [$block getInsts] {
    if {![regexp {^reset(chain|turn)_} [$inst getName] -> kind]} continue
    set nets [list [[$inst findITerm Y] getNet]]
    if {$kind eq "turn"} { lappend nets [[$inst findITerm A] getNet] }
    $inst setDoNotTouch 1
    foreach net $nets { $net setDoNotTouch 1 }
    incr fixed
}
foreach inst $east_cells {
    $inst setDoNotTouch 1
    [[$inst getFirstOutput] getNet] setDoNotTouch 1
}
$sync_net setDoNotTouch 1
puts "place: $fixed reset buffers and their nets marked dont-touch, and [llength $east_cells] cells of the east pins' gating"

# Legalize with padding
set_padding
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing place
save_stage 3_3_placed

# Check that no top register stands below the partitions
# The script also gives the density of the strip's first rows and the place of each pipe's reset gating.
set rows_report $::level_dir/reports/place_rows.txt
set status [catch {exec env DATABASE=$::level_dir/3_3_placed.odb openroad -no_init -no_splash -threads 1 -exit \
    scripts/strip_rows.tcl > $rows_report 2>@1}]
puts [exec grep {^strip_rows\|^ROWS} $rows_report]
if {$status} { error "place: top registers below the partitions, see $rows_report" }

# Estimate congestion by a global route on the placed cells
# The capacity kept back is the routing stage's, so that the estimate of the north strip matches the route
# that follows, and the router stops after 30 rounds on what it cannot clear.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(TOP_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M4 $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment M5-$::env(TOP_ROUTING_LAYER) $::env(UPPER_ROUTE_ADJUSTMENT)
global_route -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $::level_dir/reports/place_congestion.rpt -verbose
