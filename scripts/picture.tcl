# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(DEF_FILE)

# Pick the scale in um per pixel
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}

# Hide the power grid and the reserved tracks
# Both cover the whole die and would hide the cells.
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Blockages/Routing false} -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
    -display_option {Layers/M6 false} -display_option {Layers/M7 false} $::env(IMAGE_FILE)
if {![file exists $::env(IMAGE_FILE)]} { error "picture: no image written" }
puts "picture: wrote $::env(IMAGE_FILE)"
