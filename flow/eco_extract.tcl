# ----------------------------------------------------------------------
# eco_extract.tcl    Extraction of the routed database for the ECO round,
#                    in a session of its own
# ----------------------------------------------------------------------

# The extraction rewrites the wires of the database it reads and drops the
# detailed router's patches: the layout written after it had 8 patch
# rectangles where the routed one had 162,096, and sign-off then found
# 22,649 M2 min-area misses (run r12). Routed in the same session after
# it, the detailed router's first pass read 928,197 violations at 30%
# where the untouched database read 974. The ECO round therefore reads
# this session's SPEF and never extracts the database that it routes.

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_3_fillcell.odb 5_route.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_routed.spef
