# ----------------------------------------------------------------------
# eco.tcl    Last setup and hold repair on the routed database
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block  [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_4_eco.rpt w]

# Worst slack over both corners, which share the extracted parasitics
proc timing_line {label} {
    set setup [sta::format_time [sta::worst_slack_cmd max] 1]
    set hold  [sta::format_time [sta::worst_slack_cmd min] 1]
    set tns   [sta::format_time [sta::total_negative_slack_cmd max] 1]
    return [format "%-16s setup %8s ps   hold %8s ps   setup TNS %10s ps" $label $setup $hold $tns]
}

# ----------------------------------------------------------------------
# Timing as routed
# ----------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts $report [timing_line "routed"]

set setup_miss [expr {[sta::worst_slack_cmd max] < 0}]
set hold_miss  [expr {[sta::worst_slack_cmd min] < 0}]

if {!$setup_miss && !$hold_miss} {
    puts $report "nothing to repair: the routed database is kept"
    close $report
    utl::info FLW 960 "ECO: no setup or hold miss on the routed database"
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    exit
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Cells are recorded before the repair, so that each net whose pins moved
# or changed can be found and routed again
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# The repair reads the extracted parasitics; only the nets that it
# changes are estimated again
remove_fillers
global_route -start_incremental

repair_timing_helper -setup

# Hold misses get delay cells at their own pins, as ahead of global routing
set hold_cell  HB4xp67_ASAP7_75t_L
set hold_lib   [get_lib_cells */$hold_cell]
set hold_fixed 0
unset_dont_use $hold_lib
sta::worst_slack_cmd max

# Path ends are read out first, since any later query of the timer frees them
set found {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max [sta::time_ui_sta $::env(HOLD_SLACK_MARGIN)]] {
    lappend found [list [$path_end pin] [sta::time_sta_ui [$path_end slack]]]
}
set misses {}
foreach entry $found {
    lassign $entry pin slack
    if {[$pin is_top_level_port]} continue
    set count [expr {max(1, int(ceil(($::env(HOLD_SLACK_MARGIN) - $slack) / 28.0)))}]
    set setup [get_property $pin slack_max]
    if {[string is double -strict $setup] && $setup < 60.0 * $count + 20.0} continue
    lappend misses [list $pin $count]
}
foreach miss $misses {
    lassign $miss pin count
    set inst [sta::sta_to_db_inst [$pin instance]]
    lassign [$inst getLocation] x y
    for {set step 0} {$step < $count} {incr step} {
        insert_buffer -buffer_cell $hold_cell -load_pins $pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name hold_delay
    }
    incr hold_fixed
}
set_dont_use $hold_lib
puts $report [format "%-16s %d hold endpoints given delay cells" "hold" $hold_fixed]
detailed_placement

set touched [dict create]
foreach inst [$block getInsts] {
    set name  [$inst getName]
    set state [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts $report [format "%-16s %d nets routed again" "changed" [dict size $touched]]

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

if {![design_is_routed]} {
    utl::error FLW 961 "ECO: the design has unrouted nets after the repair"
}

# ----------------------------------------------------------------------
# Timing after the repair
# ----------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
puts $report [timing_line "repaired"]
close $report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
