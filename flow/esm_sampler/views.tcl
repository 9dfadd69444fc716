# Views of the top's macros: the kit's SRAMs and the hardened tile
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach liberty $::env(MACRO_SLOW_LIBERTY) {
    read_liberty -corner slow $liberty
}
foreach liberty $::env(MACRO_FAST_LIBERTY) {
    read_liberty -corner fast $liberty
}
