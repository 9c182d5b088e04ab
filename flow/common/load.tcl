# ==============================================================================
# load.tcl: technology, cells and corners
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}

# Setup is repaired at the slow corner and hold at the fast one.
define_corners slow fast
read_liberty -corner slow $::env(LIB_FILES)
foreach lib $::env(ADDITIONAL_LIBS) {
    read_liberty -corner slow $lib
}
read_liberty -corner fast $::env(FAST_LIB_FILES)
foreach lib $::env(ADDITIONAL_FAST_LIBS) {
    read_liberty -corner fast $lib
}
