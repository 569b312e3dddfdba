# Scan flop swap

source $::env(FLOW_DIR)/common.tcl

read_physical
read_timing
read_verilog $::level_dir/1_synth.v
link_design $::design
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set enable_port [$block findBTerm scan_enable]
if {$enable_port eq "NULL"} { error "scan: $::design has no scan_enable port" }
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_enable]
    $enable_port connect $enable_net
}

# Swap every flop for its scan twin
# DFFHQNxN becomes SDFHxN of the same flavor, D, CLK and QN keep their nets. The scan input stays on the
# flop's own QN until the chains are stitched, so every QN already carries the load of one scan input.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size flavor]} continue
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
    set name [$inst getName]
    set location [$inst getLocation]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    foreach pin {D CLK QN} {
        set net [dict get $nets $pin]
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_scan_out]
        [$scan findITerm QN] connect $output
    }
    [$scan findITerm SE] connect $enable_net
    [$scan findITerm SI] connect $output
    incr swapped
}
puts "scan: $swapped flops swapped to SDFH"

# Stop on any flop without a scan twin
# Flops with an asynchronous reset are the reset synchronizers, which stay out of the chains.
set plain {}
set synchronizers 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFFASR* $master_name]} {
        incr synchronizers
    } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        lappend plain "[$inst getName] ($master_name)"
    }
}
puts "scan: $synchronizers synchronizer flops with an asynchronous reset kept"
if {[llength $plain]} {
    puts "scan: [llength $plain] flops without a scan twin"
    foreach item [lrange $plain 0 19] { puts "  $item" }
    error "scan: non-scan flops remain"
}

save_stage 2_1_scan
