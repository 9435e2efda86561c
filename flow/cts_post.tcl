# ----------------------------------------------------------------------
# cts_post.tcl    SRAM clocks, port branches and repair on the built tree
# ----------------------------------------------------------------------

set block [ord::get_db_block]

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# ----------------------------------------------------------------------
# SRAM clocks on the register tree
# ----------------------------------------------------------------------

# Nets of a built tree that reach register clock pins, below a root net
proc tree_leaves {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master]} {
                set leaf 1
            } elseif {[string match BUF* $master] || [string match INV* $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
        if {$leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return ""
}

# Each SRAM joins the leaf of its former clock's tree whose driver is
# nearest its clock pin, so it is clocked with the registers around it
dict for {name net_name} $::sram_clocks {
    set inst  [$block findInst $name]
    set pin   [$inst findITerm clk]
    set root  [$block findNet $net_name]
    set point [$pin getAvgXY]
    lassign $point found pin_x pin_y
    set best     $root
    set distance ""
    foreach leaf [tree_leaves $root] {
        set location [driver_point $leaf]
        if {$location eq ""} continue
        lassign $location x y
        set span [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance eq "" || $span < $distance} {
            set best     $leaf
            set distance $span
        }
    }
    $pin connect $best
    utl::info FLW 950 [format "SRAM %s clocked from %s, driver %.1f um away" $name [$best getName] \
        [expr {$distance eq "" ? 0.0 : [microns $distance]}]]
}

# ----------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again once the tree exists
set ::clock_tree_built 1
read_sdc $::env(MUSCOVITE_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Port branches at the mean arrival
# ----------------------------------------------------------------------

# Clock arrival at each clk_core scan flop at the slow corner, as the
# capture latency of the worst path into it, keyed by instance
proc clock_arrivals {} {
    set block  [ord::get_db_block]
    set clocks {}
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend clocks [sta::find_pin "[$inst getName]/CLK"]
        }
    }
    set arrivals [dict create]
    foreach path_end [find_timing_paths -path_delay max -corner slow -from $clocks -group_path_count 1000000 \
                          -endpoint_path_count 1 -slack_max 1e30] {
        if {![$path_end is_check] || [get_name [$path_end target_clk]] ne "clk_core"} continue
        set inst [$block findInst [get_full_name [get_cells -of_objects [$path_end pin]]]]
        if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} continue
        dict set arrivals [$inst getName] [sta::time_sta_ui [$path_end target_clk_delay]]
    }
    return $arrivals
}

# Mean arrival of the registers below a port branch
proc branch_arrival {branch arrivals} {
    set sum   0.0
    set count 0
    foreach leaf [tree_leaves [[[[ord::get_db_block] findInst $branch] findITerm Y] getNet]] {
        foreach iterm [$leaf getITerms] {
            set name [[$iterm getInst] getName]
            if {[$iterm isInputSignal] && [dict exists $arrivals $name]} {
                set sum [expr {$sum + [dict get $arrivals $name]}]
                incr count
            }
        }
    }
    return [expr {$count ? $sum / $count : ""}]
}

# An early branch gets delay buffers ahead of its own buffer, one at a
# time, until it reaches the mean of the clk_core registers
set arrivals [clock_arrivals]
for {set round 0} {$round < 6} {incr round} {
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set padded 0
    foreach branch $::port_branches {
        set arrival [branch_arrival $branch $arrivals]
        if {$arrival eq ""} continue
        utl::info FLW 951 [format "Round %d: %s at %.1f ps, register mean %.1f ps" $round $branch $arrival $mean]
        if {$mean - $arrival > 12.0} {
            set input [[$block findInst $branch] findITerm A]
            set box   [[$block findInst $branch] getBBox]
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [[$input getNet] getName]] \
                -load_pins [sta::find_pin "$branch/A"] \
                -location [list [microns [$box xMin]] [microns [$box yMin]]] \
                -buffer_name ${branch}_delay_$round -net_name ${branch}_delayed_$round
            incr padded
        }
    }
    if {!$padded} break
    estimate_parasitics -placement
    set arrivals [clock_arrivals]
}

# ----------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------

global_connect
detailed_placement
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
    report_checks -path_delay min -corner $corner -format end -group_path_count 5
}
