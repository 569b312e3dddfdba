# Placement picture

read_db $::env(LEVEL_DIR)/3_3_placed.odb

# Write the placed cells and macros
# Supply nets are left out, because the rails hide every cell.
save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(LEVEL_DIR)/reports/placed.png
puts "picture: wrote $::env(LEVEL_DIR)/reports/placed.png"
