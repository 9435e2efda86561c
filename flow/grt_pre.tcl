# ----------------------------------------------------------------------
# grt_pre.tcl    Layer capacity, margins and hold repair ahead of global routing
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Layer capacity
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] grt_layers.tcl]

# ----------------------------------------------------------------------
# Setup margin
# ----------------------------------------------------------------------

# The stock repair after global routing reads this stage's margin. In run
# r10 it ended at +0.5 ps of setup on the global routes' parasitics, and
# the routed layout read -20.2 ps on its extraction and -31.0 ps in
# sign-off (19 endpoints, coef_ready into the output FIFO count). The
# repair here aims 20 ps above zero; the tree step keeps a margin of none.
set ::env(SETUP_SLACK_MARGIN) 20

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

# Scan hops between branches of the tree are repaired to a wider margin.
# The repair at global route ended at +5.0 ps of hold in run r10, and
# sign-off read -17.5 ps at the fast corner on the routed layout, every
# miss a scan input fed from a flop on another branch (the routed tree
# moves such a pair further apart than the estimates do). Hops within a
# branch keep the common margin: a margin of 20 ps on every hop put
# nearly all 10,000 of them under repair.
source [file join [file dirname [info script]] clock_tree.tcl]
set scan_margin 25.0

# A cell adds about 28 ps at the fast corner and 55 ps at the slow one
set hold_cell HB4xp67_ASAP7_75t_L
set hold_step 28.0
set hold_cost 60.0
set hold_lib  [get_lib_cells */$hold_cell]
unset_dont_use $hold_lib

for {set round 0} {$round < 3} {incr round} {
    sta::worst_slack_cmd max

    # Path ends are read out first, since any later query of the timer
    # frees them. The slack bound is in the constraints' unit, ps.
    set found {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                          -slack_max $scan_margin] {
        lappend found [list [$path_end pin] [sta::time_sta_ui [$path_end slack]]]
    }

    set misses  {}
    set skipped 0
    set hops    0
    foreach entry $found {
        lassign $entry pin slack
        if {[$pin is_top_level_port]} continue
        set margin $::env(HOLD_SLACK_MARGIN)
        if {[get_property $pin lib_pin_name] eq "SI" && [scan_hop_crosses [sta::sta_to_db_inst [$pin instance]]]} {
            set margin $scan_margin
            incr hops
        }
        if {$slack >= $margin} continue
        set count [expr {max(1, int(ceil(($margin - $slack) / $hold_step)))}]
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
    utl::info FLW 954 "Hold round $round: [llength $misses] endpoints given $cells delay cells ($hops scan hops between branches under $scan_margin ps), $skipped left for want of setup slack"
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
