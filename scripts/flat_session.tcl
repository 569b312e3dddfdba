# Flat timing session of the top and its partitions

set root [file normalize [file join [file dirname [info script]] ..]]
set kit_lib [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "$root/build/kit"}]/lib
catch {suppress_msg 1212}

# Check the inputs
foreach name {TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        finish FAIL "set $name"
    }
    if {![file exists $::env($name)]} {
        finish FAIL "missing $name $::env($name)"
    }
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : $default_corner}]
if {$corner ni {SS TT FF}} {
    finish FAIL "CORNER is $corner, not SS, TT or FF"
}
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "$root/constraints/connection_table.func.sdc"}]
if {![file exists $sdc]} {
    finish FAIL "missing constraints $sdc"
}
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$root/build/checks/${check_name}_$corner"}]
file mkdir $report_dir

# Find the cell flavors in the netlists
set flavors {}
foreach netlist [list $::env(TOP_NETLIST) $::env(PARTITION_NETLIST)] {
    set file [open $netlist]
    foreach {match suffix} [regexp -all -inline {_ASAP7_75t_(R|L|SL)\M} [read $file]] {
        dict set flavors [dict get {R RVT L LVT SL SLVT} $suffix] 1
    }
    close $file
}
if {![dict size $flavors]} {
    finish FAIL "no ASAP7 cells in the netlists"
}
puts "flat: corner $corner, flavors [dict keys $flavors]"

# Read the Liberty views of the corner
# A standard-cell view goes first, so that times are in ps and capacitances in fF. The macros have a
# typical view only, which serves every corner.
foreach flavor [dict keys $flavors] {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set view [glob -nocomplain $kit_lib/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib]
        if {[llength $view] != 1} {
            finish FAIL "expected one $group $flavor $corner view in $kit_lib, found [llength $view]"
        }
        read_liberty $view
    }
}
set macro_masters {}
foreach view [lsort [glob -nocomplain $kit_lib/fake*.lib]] {
    read_liberty $view
    lappend macro_masters [file rootname [file tail $view]]
}
if {![llength $macro_masters]} {
    finish FAIL "no macro views in $kit_lib"
}

# Link the top with the partition's netlist
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PARTITION_NETLIST)
if {[catch {link_design connection_table} message]} {
    finish FAIL "cannot link connection_table: $message"
}
set partitions [lsort [lmap cell [get_cells -filter "ref_name == lookup_pipe"] { get_full_name $cell }]]
if {![llength $partitions]} {
    finish FAIL "the top netlist holds no lookup_pipe instance"
}

# Check that every leaf cell has a timing view
# The linker turns a module that it cannot find into an empty black box and goes on.
set leaves 0
set missing {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    incr leaves
    if {[get_property $cell liberty_cell] eq "NULL"} { lappend missing [get_full_name $cell] }
}
if {[llength $missing]} {
    finish FAIL "[llength $missing] cells have no timing view, such as [lrange $missing 0 2]"
}
puts "flat: $leaves cells, partitions $partitions"

# Read the parasitics of each level
if {[catch {read_spef $::env(TOP_SPEF)} message]} {
    finish FAIL "cannot read $::env(TOP_SPEF): $message"
}
foreach partition $partitions {
    if {[catch {read_spef -path $partition $::env(PARTITION_SPEF)} message]} {
        finish FAIL "cannot read $::env(PARTITION_SPEF) for $partition: $message"
    }
}

# Count the loaded nets left without parasitics
# Unused macro outputs and unread ports have no parasitics and no loads, so they do not count.
report_parasitic_annotation -report_unannotated > $report_dir/annotation.txt
set file [open $report_dir/annotation.txt]
set lines [split [read $file] \n]
close $file
if {![regexp {Found (\d+) unannotated drivers} [lindex $lines 0] -> unannotated]} {
    finish FAIL "cannot read the annotation report [lindex $lines 0]"
}
set bare {}
foreach line [lrange $lines 1 end] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Found \d+ partially} $name]} continue
    if {[set pin [get_pins -quiet $name]] ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        finish FAIL "cannot find the unannotated driver $name"
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend bare $name
    }
}
if {[llength $bare]} {
    finish FAIL "[llength $bare] drivers of loaded nets have no parasitics, such as [lrange $bare 0 2]"
}
puts "flat: parasitics read, $unannotated unloaded drivers without them"

# Read the top's constraints with propagated clocks
# The constraints propagate the clocks once the tree is built. A placed database has no tree yet, and its
# clocks are propagated all the same, so its latencies show an unbuffered clock net.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    finish FAIL "cannot read $sdc: $message"
}

# Derate the partition's macros
# The top's constraints derate only its own typical-only macros. The bank and version macros get the 10%
# that the partition's constraints give them.
foreach master {fakeram_256x128 fakeram_256x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$master]
}

# Check the constraints on the flat netlist
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
    > $report_dir/check_setup.txt
set file [open $report_dir/check_setup.txt]
set problems [string trim [read $file]]
close $file
if {$problems ne ""} {
    puts [join [lrange [split $problems \n] 0 9] \n]
    finish FAIL "check_setup found problems, see $report_dir/check_setup.txt"
}
puts "flat: constraints read from $sdc, check_setup is clean"

# Name the level of a pin
proc level_of {name} {
    set head [lindex [split $name /] 0]
    return [expr {$head in $::partitions && [string first / $name] > 0 ? $head : "top"}]
}
