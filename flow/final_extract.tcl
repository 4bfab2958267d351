# extraction of the routed database for the final setup swap
# The extractor rewrites the wires of many nets into its own order, so this session only writes the SPEF, and the swap
# is made in a session of its own on the database as routed (flow/final_timing.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(CPR_FLOW)/eco.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_0_timing.spef
utl::info FLW 958 "routed database extracted to $::env(OBJECTS_DIR)/6_0_timing.spef"
