source flow/scripts/top_load_corners.tcl

# EXTRACTION ALONE
# Extraction drops the router's patches from the database in memory (see flow/scripts/
# top_final.tcl), so a stage that extracts and then edits must not write that database. This
# session extracts the revision's routed database and writes only the SPEF, which the
# threshold swap stage (flow/scripts/eco_vt.tcl) reads into a session of its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(FFN_OUT)
