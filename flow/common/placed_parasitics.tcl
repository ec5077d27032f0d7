# the SPEF's units follow the libraries
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(PLACED_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(PLACED_SPEF)
