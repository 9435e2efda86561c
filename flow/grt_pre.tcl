# ----------------------------------------------------------------------
# grt_pre.tcl    Layer capacity and hold repair ahead of global routing
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Layer capacity
# ----------------------------------------------------------------------

# With the platform's flat 0.25, global routing filled M2 to 46% and M3 to
# 36% but M5 to 11% and M7 to 2%, and the detailed router's first pass
# left 27,950 violations, four in five on M2 and M3 beside the cell pins
# (run r09). Less capacity low down moves the long wires up.
set_global_routing_layer_adjustment M2    0.55
set_global_routing_layer_adjustment M3    0.45
set_global_routing_layer_adjustment M4    0.30
set_global_routing_layer_adjustment M5-M7 0.15

# ----------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------

# Hold is repaired after the tree. What legalization leaves below zero at
# either corner gets delay cells at its own pin, as many as the miss and
# the margin need and as its setup slack can pay for. The platform bars
# these cells, which are unbarred for this step only.
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# A cell adds about 28 ps at the fast corner and 55 ps at the slow one
set hold_cell HB4xp67_ASAP7_75t_L
set hold_step 28.0
set hold_cost 60.0
set hold_lib  [get_lib_cells */$hold_cell]
unset_dont_use $hold_lib

for {set round 0} {$round < 3} {incr round} {
    sta::worst_slack_cmd max

    # Path ends are read out first, since any later query of the timer
    # frees them
    set found {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                          -slack_max 0.0] {
        lappend found [list [$path_end pin] [sta::time_sta_ui [$path_end slack]]]
    }

    set misses  {}
    set skipped 0
    foreach entry $found {
        lassign $entry pin slack
        if {[$pin is_top_level_port]} continue
        set count [expr {max(1, int(ceil(($::env(HOLD_SLACK_MARGIN) - $slack) / $hold_step)))}]
        set setup [get_property $pin slack_max]
        if {[string is double -strict $setup] && $setup < $count * $hold_cost + 20.0} {
            incr skipped
            continue
        }
        lappend misses [list $pin $count]
    }

    set cells 0
    foreach miss $misses {
        lassign $miss pin count
        set inst [sta::sta_to_db_inst [$pin instance]]
        lassign [$inst getLocation] x y
        for {set step 0} {$step < $count} {incr step} {
            insert_buffer -buffer_cell $hold_cell -load_pins $pin \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name hold_delay
        }
        incr cells $count
    }
    utl::info FLW 954 "Hold round $round: [llength $misses] endpoints given $cells delay cells, $skipped left for want of setup slack"
    if {![llength $misses]} break
    estimate_parasitics -placement
}
set_dont_use $hold_lib

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
