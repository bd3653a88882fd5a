source flow/common/platform.tcl

# parasitics of the routed database, for the ECO
# Extraction rewrites the wires and drops the router's patches, so it runs in a session of its own
# and the database is not written.
read_db $::env(INPUT)
source $::env(RC_TCL)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUTPUT)
