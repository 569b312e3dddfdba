# Supply bundles on the reserved-track layers

# Track centres of M6 (y) and M7 (x): 0.016 + 0.064 t + 0.320 g, with t = 0 to 3 free and t = 4 reserved.
set ::bundle_tracks {0 1 2 3}

proc supply_wire {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    set wires [$net getSWires]
    if {[llength $wires]} { return [lindex $wires 0] }
    return [odb::dbSWire_create $net ROUTED]
}

proc is_vertical {layer_name} {
    return [expr {[[[[ord::get_db] getTech] findLayer $layer_name] getDirection] eq "VERTICAL"}]
}

# Lay VDD and VSS bundles over the core
# VDD takes group g and VSS group g + 1, and the pair repeats at the pitch, which is a whole number of groups.
proc add_bundles {layer_name pitch first_group} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set core [$block getCoreArea]
    set vertical [is_vertical $layer_name]
    if {$vertical} {
        set low [um [$core xMin]]
        set high [um [$core xMax]]
        set span [list [$core yMin] [$core yMax]]
    } else {
        set low [um [$core yMin]]
        set high [um [$core yMax]]
        set span [list [$core xMin] [$core xMax]]
    }
    set groups [expr {round($pitch / 0.320)}]
    set half [dbu 0.016]
    set count 0
    foreach net_name {VDD VSS} group_offset {0 1} {
        set swire [supply_wire $net_name]
        for {set group [expr {$first_group + $group_offset}]} {0.320 * $group < $high} {incr group $groups} {
            foreach track $::bundle_tracks {
                set centre [expr {0.016 + 0.064 * $track + 0.320 * $group}]
                if {$centre - 0.016 < $low || $centre + 0.016 > $high} continue
                set c [dbu $centre]
                if {$vertical} {
                    odb::dbSBox_create $swire $layer [expr {$c - $half}] [lindex $span 0] [expr {$c + $half}] [lindex $span 1] STRIPE
                } else {
                    odb::dbSBox_create $swire $layer [lindex $span 0] [expr {$c - $half}] [lindex $span 1] [expr {$c + $half}] STRIPE
                }
                incr count
            }
        }
    }
    puts "bundles: $count wires on $layer_name at a pitch of $pitch um"
}

proc wires_on {net_name layer_name} {
    set found {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] eq $layer_name} { lappend found $box }
        }
    }
    return $found
}

# Build the bundle via between two layers
# It copies the kit's default via as a parametrized block via, because the grid checker finds the cuts of
# a via from its parameters only.
proc bundle_via {lower upper} {
    set block [ord::get_db_block]
    set name bundle_${lower}_${upper}
    set via [$block findVia $name]
    if {$via ne "NULL"} { return $via }
    set tech [[ord::get_db] getTech]
    set source [lindex [lmap candidate [$tech getVias] {
        if {[[$candidate getBottomLayer] getName] eq $lower && [[$candidate getTopLayer] getName] eq $upper} { set candidate } else continue
    }] 0]
    if {$source eq ""} { error "bundles: no via from $lower to $upper in the technology" }
    foreach box [$source getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "CUT"} {
            set cut_layer $layer
            set cut [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } elseif {[$layer getName] eq $lower} {
            set bottom [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            set top [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer $lower]
    $params setCutLayer $cut_layer
    $params setTopLayer [$tech findLayer $upper]
    $params setXCutSize [expr {[lindex $cut 2] - [lindex $cut 0]}]
    $params setYCutSize [expr {[lindex $cut 3] - [lindex $cut 1]}]
    $params setXBottomEnclosure [expr {[lindex $cut 0] - [lindex $bottom 0]}]
    $params setYBottomEnclosure [expr {[lindex $cut 1] - [lindex $bottom 1]}]
    $params setXTopEnclosure [expr {[lindex $cut 0] - [lindex $top 0]}]
    $params setYTopEnclosure [expr {[lindex $cut 1] - [lindex $top 1]}]
    $params setNumCutRows 1
    $params setNumCutCols 1
    set via [odb::dbVia_create $block $name]
    $via setViaParams $params
    return $via
}

# Join the bundles to the layer below
# Where both wires are minimum width the crossings of one bundle sit 0.064 um apart, closer than the cut
# spacing allows, so only crossings on a diagonal get a via. Over a wide strap the vias of neighbouring
# tracks are staggered across the strap instead.
proc connect_bundles {lower upper} {
    set via [bundle_via $lower $upper]
    foreach part [$via getBoxes] {
        set enclosure([[$part getTechLayer] getName]) [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
    }
    set upper_vertical [is_vertical $upper]
    set count 0
    set dropped 0
    set ends 0
    foreach net_name {VDD VSS} {
        set swire [supply_wire $net_name]
        set straps [wires_on $net_name $lower]
        foreach wire [wires_on $net_name $upper] {
            set wire_vias 0
            if {$upper_vertical} {
                set centre [expr {([$wire xMin] + [$wire xMax]) / 2}]
            } else {
                set centre [expr {([$wire yMin] + [$wire yMax]) / 2}]
            }
            set track [expr {round(([um $centre] - 0.016) / 0.064) % 5}]
            foreach strap $straps {
                if {$upper_vertical} {
                    if {$centre < [$strap xMin] || $centre > [$strap xMax]} continue
                    if {[$wire yMin] > [$strap yMax] || [$wire yMax] < [$strap yMin]} continue
                    set across [list [$strap yMin] [$strap yMax]]
                } else {
                    if {$centre < [$strap yMin] || $centre > [$strap yMax]} continue
                    if {[$wire xMin] > [$strap xMax] || [$wire xMax] < [$strap xMin]} continue
                    set across [list [$strap xMin] [$strap xMax]]
                }
                set width [um [expr {[lindex $across 1] - [lindex $across 0]}]]
                set middle [expr {([lindex $across 0] + [lindex $across 1]) / 2}]
                if {$width >= 0.108} {
                    set place [expr {$middle + ($track % 2 ? 1 : -1) * [dbu 0.030]}]
                } else {
                    set strap_track [expr {round(([um $middle] - 0.016) / 0.064) % 5}]
                    if {$strap_track != $track} continue
                    set place $middle
                }
                if {$upper_vertical} {
                    set via_xy [list $centre $place]
                } else {
                    set via_xy [list $place $centre]
                }

                # Skip a crossing where the via's enclosure would stick out of a wire as a narrower tab
                # Six of the partition's VDD straps end on the centre line of an M6 wire, and the 24 nm wide
                # M5 enclosure of the via there hung 27 nm past the strap's end, a bend in the deck (M5.AUX.3).
                # An enclosure as wide as the wire that it lengthens is kept, since the two form one rectangle.
                if {![fits $strap $enclosure($lower) {*}$via_xy] || ![fits $wire $enclosure($upper) {*}$via_xy]} {
                    incr ends
                    continue
                }
                odb::dbSBox_create $swire $via {*}$via_xy STRIPE
                incr count
                incr wire_vias
            }
            # Drop a wire that crosses no strap, since it would float
            if {!$wire_vias} {
                odb::dbSBox_destroy $wire
                incr dropped
            }
        }
    }
    puts "bundles: $count vias from $lower to $upper, $ends crossings at a wire's end skipped, $dropped wires without a crossing dropped"
}

proc fits {box enclosure x y} {
    lassign $enclosure lx ly ux uy
    set lx [expr {$x + $lx}]
    set ux [expr {$x + $ux}]
    set ly [expr {$y + $ly}]
    set uy [expr {$y + $uy}]
    if {[$box xMin] <= $lx && [$box yMin] <= $ly && [$box xMax] >= $ux && [$box yMax] >= $uy} { return 1 }
    return [expr {([$box xMin] == $lx && [$box xMax] == $ux) || ([$box yMin] == $ly && [$box yMax] == $uy)}]
}

# Make every bundle wire a supply pin
proc make_bundle_pins {layer_name} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    foreach net_name {VDD VSS} sig_type {POWER GROUND} {
        set net [$block findNet $net_name]
        set bterm [$block findBTerm $net_name]
        if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $net_name] }
        $bterm setSigType $sig_type
        $bterm setIoType INOUT
        $bterm setSpecial
        set pins 0
        foreach wire [wires_on $net_name $layer_name] {
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
            $pin setPlacementStatus FIRM
            incr pins
        }
        puts "bundles: $pins $layer_name pins on $net_name"
    }
}

# Add the missing via stacks between rails and straps
# The stack is copied from a crossing of the same net that pdngen joined: its vias and the metal patches
# centred on it.
proc join_rails {rail_layer strap_layer} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set low [[$tech findLayer $rail_layer] getRoutingLevel]
    set high [[$tech findLayer $strap_layer] getRoutingLevel]
    set added 0
    foreach net_name {VDD VSS} {
        set swire [supply_wire $net_name]
        set rails [wires_on $net_name $rail_layer]
        set straps [wires_on $net_name $strap_layer]
        set vias [dict create]
        set patches {}
        foreach swire_item [[$block findNet $net_name] getSWires] {
            foreach box [$swire_item getWires] {
                set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL" || [[$via getBottomLayer] getRoutingLevel] < $low} continue
                    dict lappend vias $centre $via
                } elseif {[[$box getTechLayer] getRoutingLevel] > $low && [[$box getTechLayer] getRoutingLevel] < $high} {
                    lappend patches [list $centre [$box getTechLayer] [expr {[$box xMax] - [$box xMin]}] \
                        [expr {[$box yMax] - [$box yMin]}]]
                }
            }
        }

        # Find the fullest stack at a joined crossing
        set stack {}
        foreach strap $straps {
            set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
            foreach rail $rails {
                set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
                if {![dict exists $vias [list $x $y]] || [llength [dict get $vias [list $x $y]]] <= [llength $stack]} continue
                set stack [dict get $vias [list $x $y]]
                set stack_patches [lmap patch $patches {
                    if {[lindex $patch 0] ne [list $x $y]} continue
                    lrange $patch 1 end
                }]
            }
        }
        if {![llength $stack]} { error "bundles: no joined crossing of $rail_layer and $strap_layer on $net_name" }

        foreach strap $straps {
            set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
            foreach rail $rails {
                set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
                if {$x < [$rail xMin] || $x > [$rail xMax] || $y < [$strap yMin] || $y > [$strap yMax]} continue
                if {[dict exists $vias [list $x $y]]} continue
                foreach via $stack { odb::dbSBox_create $swire $via $x $y STRIPE }
                foreach patch $stack_patches {
                    lassign $patch layer width height
                    odb::dbSBox_create $swire $layer [expr {$x - $width / 2}] [expr {$y - $height / 2}] \
                        [expr {$x + $width - $width / 2}] [expr {$y + $height - $height / 2}] STRIPE
                }
                incr added
            }
        }
    }
    puts "bundles: $added rail and strap crossings joined"
}
