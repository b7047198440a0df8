define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
read_liberty -corner slow $::env(SLICE_LIB_SLOW)
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_liberty -corner fast $::env(SLICE_LIB_FAST)
