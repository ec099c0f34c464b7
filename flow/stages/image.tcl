set design $::env(DESIGN)
set stage $::env(STAGE)

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def build/$design/$stage.def

# cells and pins, without the supply grid that covers them
save_image -resolution 0.1 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Blockages true} \
    build/$design/images/$stage.png
