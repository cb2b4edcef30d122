# Parasitics of the routed sga, for the timing repair that follows
# Extraction drops the router's patches from the database in memory, so this
# session writes only the SPEF and saves no database.
source flow/corners.tcl
load_corners $::env(EXTRACT_STAGE).odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$::env(EXTRACT_STAGE).spef
result "parasitics of $::env(EXTRACT_STAGE) written"
