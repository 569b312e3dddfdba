# Picture of a routed database, for runs/pictures
# DATABASE=build/LEVEL/6_final.odb OUTPUT=FILE.png RESOLUTION=um-per-pixel QT_QPA_PLATFORM=offscreen openroad -exit this
# Supply nets are left out, because they hide the cells and the signal wires.

foreach name {DATABASE OUTPUT} {
    if {![info exists ::env($name)]} { error "routed_picture: $name is not set" }
}
read_db $::env(DATABASE)
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.15}]
set output [file normalize $::env(OUTPUT)]
file delete $output
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $output
if {![file exists $output]} { error "routed_picture: no picture was written to $output" }
puts "routed_picture: wrote $output"
