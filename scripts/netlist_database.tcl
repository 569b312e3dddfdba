# Netlist against routed database

# Write the connections of the open block, one line each
# A net is written as the sorted list of the instance pins and ports on it, so that a net named after its
# port in the netlist still matches the database's own name. Physical cells and supply nets are written
# only for the netlist that keeps them.
proc write_connections {file physical} {
    set block [ord::get_db_block]
    set kinds {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
    set out [open $file w]
    set instances 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {!$physical && [$master getType] in $kinds} continue
        puts $out "instance [string map {\\ {}} [$inst getName]] [$master getName]"
        incr instances
    }
    set nets 0
    foreach net [$block getNets] {
        if {!$physical && [$net getSigType] in {POWER GROUND}} continue
        set members {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {!$physical && [[$inst getMaster] getType] in $kinds} continue
            lappend members "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend members "port:[string map {\\ {}} [$bterm getName]]:[string tolower [$bterm getIoType]]"
        }
        if {![llength $members]} continue
        puts $out "net [join [lsort $members] { }]"
        incr nets
    }
    close $out
    return [list $instances $nets]
}

# Open the database, or link the netlist on the kit's and the level's LEF views
set source $::env(CONNECTIONS_FROM)
set file $::env($source)
if {$source eq "DATABASE"} {
    read_db $file
} else {
    source $::env(FLOW_DIR)/common.tcl
    read_physical
    read_verilog $file
    link_design $::env(DESIGN)
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $::env(DESIGN)} { error "$file holds no block $::env(DESIGN)" }

lassign [write_connections $::env(CONNECTIONS) [expr {$::env(PHYSICAL) eq "1"}]] instances nets
puts "netlist: [string tolower $source] $file, $instances instances and $nets nets"
