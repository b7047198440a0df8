foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_liberty $::env(SLICE_LIB_SLOW)
