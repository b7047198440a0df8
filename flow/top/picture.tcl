foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(SLICE_LEF)] {
    read_lef $lef
}
read_def $::env(IN)

# slices, cells and the M7 grid, without taps, pins and names
save_image -width 1600 \
    -display_option {Layers/* false} \
    -display_option {Layers/M7 true} \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/Pins false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {Misc/Instances/Blockages false} \
    $::env(OUT)
