# Congestion picture of a placed or routed database, for runs/pictures
# DATABASE=build/LEVEL/4_1_cts.odb OUTPUT=FILE.png QT_QPA_PLATFORM=offscreen openroad -exit this
# The picture is the estimated congestion (RUDY) of the placed cells' nets over the die, with the wires hidden.

foreach name {DATABASE OUTPUT} {
    if {![info exists ::env($name)]} { error "congestion_picture: $name is not set" }
}
read_db $::env(DATABASE)
set output [file normalize $::env(OUTPUT)]
file delete $output
save_image -resolution 0.5 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true] \
    $output
if {![file exists $output]} { error "congestion_picture: no picture was written to $output" }
puts "congestion_picture: wrote $output"
