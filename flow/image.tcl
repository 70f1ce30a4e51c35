# Floorplan picture

source $env(FLOW_ROOT)/flow/common.tcl
read_db $env(STAGE_DIR)/3_4_repair.odb

# Show cells and macros, not the grid
# Below 2 um a pixel the cells are not drawn.
file mkdir [file dirname $env(IMAGE_FILE)]
save_image -resolution 2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} $env(IMAGE_FILE)
puts "image: wrote $env(IMAGE_FILE)"
