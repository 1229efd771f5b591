# LIBRARIES AND DESIGN
# Shared by the scripts that judge a saved stage outside the flow's own steps.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(RESULTS_DIR)/[expr {[info exists ::env(STAGE_DB)] ? $::env(STAGE_DB) : "3_place.odb"}]
