# ----------------------------------------------------------------------
# place_report.tcl    Cells, thresholds and worst paths of a placement
# ----------------------------------------------------------------------

# Run through the flow's environment (make place-report):
#   REPORT_DB      database to report
#   REPORT_FILE    text report to write

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)
read_sdc $::env(MUSCOVITE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block  [ord::get_db_block]
set report [open $::env(REPORT_FILE) w]

# ----------------------------------------------------------------------
# Cells and thresholds
# ----------------------------------------------------------------------

set counts [dict create]
set areas  [dict create]
set total_count 0
set total_area  0.0
set macro_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    if {[string match TAPCELL* $name]} {
        set kind tap
    } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> threshold]} {
        set kind [dict get {SL SLVT L LVT R RVT} $threshold]
    } else {
        set kind other
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict exists $areas $kind] ? [dict get $areas $kind] + $area : $area}]
    incr total_count
    set total_area [expr {$total_area + $area}]
}

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $report [format "%-20s %10s %12s %8s" "cells" "count" "area um2" "area %"]
foreach kind [lsort [dict keys $counts]] {
    puts $report [format "%-20s %10d %12.1f %7.1f%%" $kind [dict get $counts $kind] [dict get $areas $kind] \
        [expr {100 * [dict get $areas $kind] / $total_area}]]
}
puts $report [format "%-20s %10d %12.1f" "standard cells" $total_count $total_area]
puts $report [format "%-20s %10d %12.1f" "macros" 5 $macro_area]
puts $report [format "%-20s %10s %12.1f" "core" "" $core_area]
puts $report [format "%-20s %10s %11.1f%%" "utilization" "" [expr {100 * ($total_area + $macro_area) / $core_area}]]

set flops 0
set gates 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name]} { incr flops }
    if {[string match ICG* $name]} { incr gates }
}
puts $report [format "%-20s %10d" "scan flops" $flops]
puts $report [format "%-20s %10d" "clock gates" $gates]

# ----------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------

# Setup is worst at the slow corner, so the totals over both corners are its own
puts $report "\nsetup, ideal clocks, placement parasitics"
close $report

set paths [with_output_to_variable text {
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 \
        -format end
    report_checks -path_delay max -corner slow -group_path_count 12 -endpoint_path_count 1 \
        -fields {fanout cap slew} -digits 1
}]
set report [open $::env(REPORT_FILE) a]
puts $report $text
close $report
