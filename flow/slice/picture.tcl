read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(RESULTS_DIR)/3_place.def

# cells and srams only, without rows, grid and wires
save_image -width 900 \
  -display_option {Rows/asap7sc7p5t false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(REPORTS_DIR)/3_place.png
