# ----------------------------------------------------------------------
# route_fix.tcl    Cells at the router's last M1 markers moved apart
# ----------------------------------------------------------------------

# The small xp cells can abut with their pins closer on M1 than the router
# clears (run r22: a MAJIxp5 output 26 nm from a NAND5xp2 output, left
# after 30 passes). The right cell of each such pair moves one site away,
# or the left one if the right side is taken, every other cell stays, and
# only the nets of the moved cells are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design $::env(FIX_INPUT) 5_route.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site  [[[lindex [$block getRows] 0] getSite] getWidth]

# Markers between two nets on M1
set markers {}
set nets    {}
set report  [open $::env(FIX_MARKERS)]
foreach line [split [read $report] "\n"] {
    if {[regexp {srcs:\s+(.*)$} $line -> sources]} {
        set nets [lmap source $sources {
            if {![regexp {^net:(.+)$} $source -> name]} continue
            set name
        }]
    } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line \
                   -> x0 y0 x1 y1 layer]} {
        if {$layer eq "M1" && [llength $nets] == 2} {
            lappend markers [list $nets {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
        }
    }
}
close $report
utl::info FLW 990 "[llength $markers] M1 markers between two nets"

proc cell_at {net_name x0 y0 x1 y1} {
    foreach iterm [[$::block findNet $net_name] getITerms] {
        set box [[$iterm getInst] getBBox]
        if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc free_at {inst x} {
    set box   [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    foreach other [$::block getInsts] {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
        if {[$other_box xMin] < $x + $width && [$other_box xMax] > $x} {
            return 0
        }
    }
    return 1
}

# ----------------------------------------------------------------------
# Moves
# ----------------------------------------------------------------------

remove_fillers
global_route -start_incremental

set moved {}
foreach marker $markers {
    lassign $marker pair x0 y0 x1 y1
    set cells [lmap name $pair {
        set inst [cell_at $name $x0 $y0 $x1 $y1]
        if {$inst eq ""} continue
        set inst
    }]
    if {[llength $cells] != 2} {
        utl::error FLW 991 "no pair of cells at the marker of [join $pair { and }]"
    }
    lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $cells] left right
    if {[free_at $right [expr {[[$right getBBox] xMin] + $site}]]} {
        set inst $right
        set step $site
    } elseif {[free_at $left [expr {[[$left getBBox] xMin] - $site}]]} {
        set inst $left
        set step [expr {-$site}]
    } else {
        utl::error FLW 992 "no free site beside [$left getName] and [$right getName]"
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $step}] $y
    lappend moved $inst
    utl::info FLW 993 "[$inst getName] ([[$inst getMaster] getName]) moved [expr {$step / double($dbu)}] um, beside [[expr {$inst eq $left ? $right : $left}] getName]"
}
check_placement -verbose

# ----------------------------------------------------------------------
# Routes of the moved cells' nets
# ----------------------------------------------------------------------

# Detailed wires of the given nets destroyed, global routes kept
proc route_again {nets} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        utl::info FLW 994 "net [$net getName] routed again"
    }
}

# The router can stop with DRT-1231 on a pin without an access point, on
# a net that no move touched (run r22: a scan flop's SE, 80 um away from
# the moved cell). The nets on such pins lose their wires too and the
# router runs again, up to four times in all.
set drc_report $::env(REPORTS_DIR)/5_3_route_fix_drc.rpt
if {[llength $moved] == 0} {
    global_route -end_incremental
} else {
    set nets {}
    foreach inst $moved {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net in $nets} continue
            lappend nets $net
        }
    }
    route_again $nets
    global_route -end_incremental
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {
            detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze_fix.log \
                -droute_end_iter 30 -verbose 1
        } result]
        set log [utl::teeStringEnd]
        if {!$failed} break
        set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $log]
        if {$result ne "DRT-1231" || [llength $pins] == 0 || $attempt == 4} {
            utl::error FLW 995 "detailed routing stopped in attempt $attempt: $result"
        }
        set nets {}
        foreach {line pin} $pins {
            if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]
                || [set inst [$block findInst $inst_name]] eq "NULL"
                || [set iterm [$inst findITerm $term_name]] eq "NULL"
                || [set net [$iterm getNet]] eq "NULL"} {
                utl::error FLW 996 "no net on pin $pin of DRT-1231"
            }
            utl::info FLW 997 "attempt $attempt: no access point at $pin, net [$net getName]"
            if {$net ni $nets} {
                lappend nets $net
            }
        }
        route_again $nets
    }

    # The route must end clean
    set report [open $drc_report]
    set markers [regexp -all -line {^violation type:} [read $report]]
    close $report
    if {$markers > 0} {
        utl::error FLW 998 "$markers markers left after attempt $attempt (5_3_route_fix_drc.rpt)"
    }
    utl::info FLW 999 "routed clean in attempt $attempt"
}

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/$::env(FIX_OUTPUT)
