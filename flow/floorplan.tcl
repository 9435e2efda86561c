# ----------------------------------------------------------------------
# floorplan.tcl    Fixed core outline, and its utilization by the netlist
# ----------------------------------------------------------------------

# The outline is set here, before the stock script initializes the
# floorplan. It is the frozen outline of the specification (section 11.1),
# given as fixed core and die sizes: an outline sized from the synthesized
# area at a fixed utilization grew the die with the revised RTL's netlist
# (run r18, 230.04 x 145.53 um). The areas are counted for the report.
set block       [ord::get_db_block]
set cell_area   0.0
set macro_area  0.0
set cell_count  0
set macro_count 0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

# ----------------------------------------------------------------------
# Core and die
# ----------------------------------------------------------------------

# Width on the site grid, height on whole rows, long side along the south edge
set site_width  0.054
set row_height  0.270
set core_width  $::env(FLOORPLAN_CORE_WIDTH)
set core_height $::env(FLOORPLAN_CORE_HEIGHT)
set margin      $::env(FLOORPLAN_MARGIN)
foreach {size step} [list $core_width $site_width $core_height $row_height] {
    if {abs($size / $step - round($size / $step)) > 1e-6} {
        utl::error FLW 902 "Core size $size um is off the grid of $step um"
    }
}
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA)  [format "%.3f %.3f %.3f %.3f" 0 0 $die_width $die_height]

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/2_floorplan_size.rpt w]
puts $report [format "%-24s %12d" "standard cells" $cell_count]
puts $report [format "%-24s %12.1f um2" "standard cell area" $cell_area]
puts $report [format "%-24s %12d" "macros" $macro_count]
puts $report [format "%-24s %12.1f um2" "macro area" $macro_area]
puts $report [format "%-24s %12.3f x %.3f um" "core" $core_width $core_height]
puts $report [format "%-24s %12.1f um2" "core area" [expr {$core_width * $core_height}]]
puts $report [format "%-24s %12.3f x %.3f um" "die" $die_width $die_height]
puts $report [format "%-24s %12.2f %%" "utilization" [expr {100 * $utilization}]]
close $report

utl::info FLW 901 [format "Core %.3f x %.3f um at %.2f%% from %.1f um2 of cells and %.1f um2 of macros" \
    $core_width $core_height [expr {100 * $utilization}] $cell_area $macro_area]
