read_db $::env(RESULTS_DIR)/6_final.odb

# The tool layer's options keep the shapes of a band along the edge and close
# the rest of each layer. The pins stay inside that obstruction, so the views
# step clears the room round them after.
write_abstract_lef {*}$::env(ABSTRACT_ARGS) $::env(RESULTS_DIR)/7_abstract.lef
