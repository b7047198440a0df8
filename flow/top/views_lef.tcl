read_db $::env(IN)

# The tool layer's options keep the shapes of a band along the edge and close
# the rest of each layer, so that the level above can reach the pins.
write_abstract_lef {*}$::env(ABSTRACT_ARGS) $::env(VIEWS_DIR)/merino_top.lef
