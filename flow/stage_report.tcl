# ----------------------------------------------------------------------
# stage_report.tcl    Timing and cells of a database after the tree
# ----------------------------------------------------------------------

# Run through the flow's environment (make stage-report):
#   REPORT_DB           database to report
#   REPORT_FILE         text report to write
#   REPORT_PARASITICS   placement, global_routing or extracted

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)

# The tree is built, so the port budgets count from its mean arrival
set ::clock_tree_built 1
read_sdc $::env(MUSCOVITE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# As in the flow after the tree: scan_en's own fan-out is held constant in
# both sign-off modes and is left out of setup here
set_false_path -setup -from [get_ports scan_en]

set parasitics $::env(REPORT_PARASITICS)
switch -- $parasitics {
    placement {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    global_routing {
        estimate_parasitics -global_routing
    }
    extracted {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
    }
    default {
        utl::error FLW 970 "unknown parasitics '$parasitics'"
    }
}

set block  [ord::get_db_block]
set report [open $::env(REPORT_FILE) w]
puts $report "database    $::env(REPORT_DB)"
puts $report "parasitics  $parasitics"

# ----------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------

set counts [dict create]
set total  0
set area   0.0
set macros 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $size}]
        continue
    }
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        dict incr counts physical
        continue
    }
    if {[regexp {^(hold|clock_delay|port_clock_delay)} [$inst getName]]} {
        dict incr counts delay
    }
    if {[string match SDF* $name]} {
        dict incr counts flops
    }
    incr total
    set area [expr {$area + $size}]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $report [format "%-24s %10d" "standard cells" $total]
foreach kind {flops delay physical} {
    puts $report [format "%-24s %10d" "  $kind" [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]]
}
puts $report [format "%-24s %10.1f um2" "cell area" $area]
puts $report [format "%-24s %10.2f %%" "utilization" [expr {100 * ($area + $macros) / $core_area}]]

# ----------------------------------------------------------------------
# Slack by corner
# ----------------------------------------------------------------------

foreach corner {slow fast} {
    foreach {kind delay} {setup max hold min} {
        set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0.0]
        set total 0.0
        foreach path_end $ends {
            set total [expr {$total + [sta::time_sta_ui [$path_end slack]]}]
        }
        set count [llength $ends]
        set worst 1e30
        foreach path_end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 \
                              -endpoint_path_count 1] {
            set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
        }
        puts $report [format "%-6s %-6s WNS %8.1f ps   TNS %10.1f ps   %6d endpoints below zero" \
            $corner $kind $worst $total $count]
    }
}
close $report

set paths [with_output_to_variable text {
    report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -format end
    report_checks -path_delay min -corner fast -group_path_count 30 -endpoint_path_count 1 -format end
    report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 \
        -fields {fanout cap slew} -digits 1
    report_clock_skew -digits 1
}]
set report [open $::env(REPORT_FILE) a]
puts $report $text
close $report
