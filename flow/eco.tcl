# ----------------------------------------------------------------------
# eco.tcl    Last setup and hold repair on the routed database
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
set hold_margin $::env(HOLD_SLACK_MARGIN)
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

# The extraction is written out and read back for each corner. Used as
# extracted, it read +119 ps of setup and -81 ps of hold on the trial layout
# where sign-off read -76.8 and -37.1 ps; read back, it gave the same.
define_process_corner -ext_model_index 0 X
proc extract_both_corners {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_4_eco.spef
    foreach corner [sta::scenes] {
        read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
    }
}

extract_both_corners
puts $report [timing_line "routed"]

# ----------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------

# The tree step gives far register clock pins leaf buffers of their own
# (flow/clock_tree.tcl); pins that legalization and repair left over
# 18 um from their driver get theirs here
source [file join [file dirname [info script]] clock_tree.tcl]
set leaf_groups [clock_leaf_groups 18.0 8.0]

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
if {[llength $leaf_groups]} {
    remove_fillers
    global_route -start_incremental
}

set leaf_pins [insert_clock_leaves $leaf_groups clock_leaf]
puts $report [format "%-16s %d leaf buffers for %d register clock pins" "clock leaves" [llength $leaf_groups] $leaf_pins]

# ----------------------------------------------------------------------
# Misses
# ----------------------------------------------------------------------

set setup_miss [expr {[sta::worst_slack_cmd max] < 0}]
set hold_miss  [expr {[sta::worst_slack_cmd min] < 0}]

if {!$setup_miss && !$hold_miss && ![llength $leaf_groups]} {
    puts $report "nothing to repair: the routed database is kept"
    close $report
    utl::info FLW 960 "ECO: no setup or hold miss on the routed database"
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    exit
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Cells were recorded ahead of the leaf buffers, so that each net whose
# pins moved or changed can be found and routed again. The repair reads
# the extracted parasitics; only the nets that it changes are estimated
# again.
if {![llength $leaf_groups]} {
    remove_fillers
    global_route -start_incremental
}

repair_timing_helper -setup

# Hold misses get delay cells at their own pins, as ahead of global routing
set hold_cell  HB4xp67_ASAP7_75t_L
set hold_lib   [get_lib_cells */$hold_cell]
set hold_fixed 0
unset_dont_use $hold_lib
sta::worst_slack_cmd max

# Path ends are read out first, since any later query of the timer frees
# them. The slack bound is in the constraints' unit, ps.
set found {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $hold_margin] {
    lappend found [list [$path_end pin] [sta::time_sta_ui [$path_end slack]]]
}
set misses {}
foreach entry $found {
    lassign $entry pin slack
    if {[$pin is_top_level_port]} continue
    set count [expr {max(1, int(ceil(($hold_margin - $slack) / 28.0)))}]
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

# Only the nets routed again keep their guides; with the guides of every
# net left in place, the detailed router laid a second route over the
# routed ones
set guided 0
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]]} {
        incr guided
    } else {
        $net clearGuides
    }
}
puts $report [format "%-16s %d nets keep their global routes" "guides" $guided]
flush $report

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

if {![design_is_routed]} {
    utl::error FLW 961 "ECO: the design has unrouted nets after the repair"
}

# ----------------------------------------------------------------------
# Timing after the repair
# ----------------------------------------------------------------------

extract_both_corners
puts $report [timing_line "repaired"]
close $report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
