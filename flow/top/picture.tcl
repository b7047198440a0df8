foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(SLICE_LEF)] {
    read_lef $lef
}
read_def $::env(IN)

# slices, cells and the listed layers, without taps, pins and names
set options {}
foreach layer $::env(PICTURE_LAYERS) {
    lappend options -display_option [list Layers/$layer true]
}
if {$::env(PICTURE_SUPPLIES) == 0} {
    lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
save_image -width 1600 \
    -display_option {Layers/* false} \
    {*}$options \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/Pins false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {Misc/Instances/Blockages false} \
    $::env(OUT)
