# Layout picture

read_db $::env(BUILD_DIR)/$::env(IMAGE_STAGE).odb

# Show cells, pins and blockages without the supply grid and rails. Cells narrower than a
# pixel are not drawn, so the picture is drawn large and scaled down afterwards.
set options {}
foreach control [concat {Nets/Power Nets/Ground} [lmap layer $::env(IMAGE_HIDDEN_LAYERS) {string cat Layers/ $layer}]] {
  lappend options -display_option [list $control false]
}
save_image -width $::env(IMAGE_RENDER_WIDTH) {*}$options [file normalize $::env(IMAGE_FILE)]
puts "image: $::env(IMAGE_FILE)"
