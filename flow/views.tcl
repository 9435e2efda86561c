# ----------------------------------------------------------------------
# views.tcl    Hand-off views of the final database, one corner a session
# ----------------------------------------------------------------------

# Run through the flow's environment (make views), once for each corner:
#   VIEW_CORNER   slow or fast
#   VIEW_DIR      folder of the views
#   VIEW_SDC      function constraints

source $::env(SCRIPTS_DIR)/util.tcl

set corner $::env(VIEW_CORNER)
set dir    $::env(VIEW_DIR)

# Only this corner's Liberty is read, so that no arc of the view takes the
# other corner's delay
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach library $libraries {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The model's constraints leave out the input drivers and output loads,
# which the level above gives again. write_timing_model folds both into
# its arcs: with the function SDC's 10 fF in place, every clock-to-output
# table of r21's views stood 10 fF of load late.
set model_sdc $dir/muscovite_model.sdc
set input  [open $::env(VIEW_SDC)]
set output [open $model_sdc w]
foreach line [split [read $input] "\n"] {
    if {![regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
        puts $output $line
    }
}
close $input
close $output

# The tree is built, so the port budgets count from its mean arrival
set ::clock_tree_built 1
read_sdc $model_sdc

# The extraction is written and read back, since the timer does not time
# with it otherwise: r15's views were written without parasitics, and their
# clock-to-output arcs were up to 292 ps early
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $dir/muscovite_$corner.spef
read_spef $dir/muscovite_$corner.spef

report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name muscovite_$corner -cell_name muscovite $dir/muscovite_$corner.lib

# The corner-free views are written once, with the slow corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $dir/muscovite.lef
    write_verilog -remove_cells [find_physical_only_masters] $dir/muscovite.v
}
