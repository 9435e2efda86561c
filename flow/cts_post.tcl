# ----------------------------------------------------------------------
# cts_post.tcl    SRAM clocks, port registers and repair on the built tree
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

# scan_en is free in the function constraints so that the scan inputs of
# the flops are timed, but sign-off holds it constant in both modes. Its
# own fan-out to 10,000 scan enables and the root clock gates is left out
# of setup repair here, and keeps its hold check.
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Port registers at the mean arrival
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
        set inst [sta::sta_to_db_inst [[$path_end pin] instance]]
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        dict set arrivals [$inst getName] [sta::time_sta_ui [$path_end target_clk_delay]]
    }
    return $arrivals
}

# The net at the top of a register's tree: a clock gate's output or the port
proc tree_root {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return $net
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
}

proc average {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Arrivals of the registers under each tree root
proc domain_arrivals {arrivals} {
    set block   [ord::get_db_block]
    set domains [dict create]
    dict for {name arrival} $arrivals {
        set root [tree_root [[[$block findInst $name] findITerm CLK] getNet]]
        dict lappend domains [$root getName] $arrival
    }
    return $domains
}

# The clock gate that drives a tree root, if any
proc root_gate {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The tree builder leaves gated branches up to 150 ps ahead of the free
# registers. A gate whose registers arrive early gets delay buffers ahead
# of its clock pin, so that its branch and its enable check move later
# together. A gate under another early gate takes only the difference.
set arrivals [clock_arrivals]
for {set round 0} {$round < 3} {incr round} {
    set domains [domain_arrivals $arrivals]
    set target  [expr {[average [dict get $domains clk_core]] + 10.0}]
    set early   [dict create]
    dict for {root values} $domains {
        set gate [root_gate [$block findNet $root]]
        if {$gate ne "" && $target - [average $values] > 15.0} {
            dict set early [$gate getName] [expr {$target - [average $values]}]
        }
    }
    set inserted 0
    dict for {name gap} $early {
        set gate   [$block findInst $name]
        set parent [root_gate [tree_root [[$gate findITerm CLK] getNet]]]
        if {$parent ne "" && [dict exists $early [$parent getName]]} {
            set gap [expr {$gap - [dict get $early [$parent getName]]}]
        }
        lassign [$gate getLocation] x y
        for {set count 0} {$count < min(12, int($gap / 12.0))} {incr count} {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [sta::find_pin "$name/CLK"] \
                -location [list [microns $x] [microns $y]] -buffer_name clock_delay
            incr inserted
        }
    }
    utl::info FLW 952 [format "Round %d: %d early gates, %d delay buffers, target %.1f ps" \
        $round [dict size $early] $inserted $target]
    if {!$inserted} break
    estimate_parasitics -placement
    set arrivals [clock_arrivals]
}
set values [dict values $arrivals]
utl::info FLW 953 [format "Register arrivals %.1f to %.1f ps, mean %.1f ps" \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [average $values]]

# Each register at a stream port that is more than 15 ps from the mean
# moves to the leaf of its own tree, within 15 um, whose registers arrive
# nearest the mean
set mean     [average [dict values $arrivals]]
set reach    [ord::microns_to_dbu 15.0]
set moved    0
set worst    0.0
foreach name $::port_registers {
    if {![dict exists $arrivals $name]} continue
    set offset [expr {[dict get $arrivals $name] - $mean}]
    if {abs($offset) <= 15.0} continue
    set inst  [$block findInst $name]
    set clock [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    set best     ""
    set best_gap [expr {abs($offset)}]
    foreach leaf [tree_leaves [tree_root [$clock getNet]]] {
        set location [driver_point $leaf]
        if {$location eq "" || abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y) > $reach} continue
        set sum   0.0
        set count 0
        foreach iterm [$leaf getITerms] {
            set sink [[$iterm getInst] getName]
            if {[$iterm isInputSignal] && [dict exists $arrivals $sink]} {
                set sum [expr {$sum + [dict get $arrivals $sink]}]
                incr count
            }
        }
        if {$count && abs($sum / $count - $mean) < $best_gap} {
            set best     $leaf
            set best_gap [expr {abs($sum / $count - $mean)}]
        }
    }
    if {$best ne ""} {
        $clock disconnect
        $clock connect $best
        incr moved
    }
    set worst [expr {max($worst, abs($offset))}]
}
utl::info FLW 951 [format "%d of %d port registers moved to leaves nearer the mean of %.1f ps, the worst having been %.1f ps off" \
    $moved [llength $::port_registers] $mean $worst]

# ----------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------

global_connect
detailed_placement
estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

repair_timing_helper -setup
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
