# Top placement picture

read_db $::env(LEVEL_DIR)/3_3_placed.odb

# Write the placed cells and macros without the supply grid
# The grid covers the whole die at the top, so it is hidden to show the cells under it.
save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(LEVEL_DIR)/reports/placed.png
puts "picture: wrote $::env(LEVEL_DIR)/reports/placed.png"
