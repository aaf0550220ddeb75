define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach liberty $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $liberty
  }
}
