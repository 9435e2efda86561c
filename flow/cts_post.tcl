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
# Leaf buffers
# ----------------------------------------------------------------------

# Register clock pins over 18 um from their leaf driver get a BUFx4 for
# each group within 8 um (flow/clock_tree.tcl). In run r10 these were
# left to the ECO round: 172 buffers for 584 pins, which the delay
# balancing below did not see and the global route did not carry. The
# buffers go in once the parasitics are estimated, as insert_buffer needs.
source [file join [file dirname [info script]] clock_tree.tcl]
set leaf_groups [clock_leaf_groups 18.0 8.0]
set leaf_pins   [insert_clock_leaves $leaf_groups tree_leaf]
utl::info FLW 955 [format "Leaf buffers: %d for %d register clock pins over 18 um from their driver" \
    [llength $leaf_groups] $leaf_pins]
estimate_parasitics -placement

# ----------------------------------------------------------------------
# SRAM clock buffers
# ----------------------------------------------------------------------

# An SRAM whose nearest leaf driver is far gets a BUFx12 of its own beside
# that driver, fed from the net above it, so that the long clock wire to
# the SRAM is no load of a register leaf. In run r18 each tap history SRAM
# hung on a leaf whose driver stood about 105 um away, and registers
# beside that driver reached 88.3 ps of clock slew at the typical corner,
# against 60 ps.
set sram_reach [ord::microns_to_dbu 30.0]
set sram_buffers 0
dict for {name net_name} $::sram_clocks {
    set pin    [[$block findInst $name] findITerm clk]
    set leaf   [$pin getNet]
    set driver [net_driver $leaf]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    lassign [$driver getLocation] x y
    lassign [$pin getAvgXY] found pin_x pin_y
    set span [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$span <= $sram_reach} continue
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [sta::find_pin "$name/clk"] \
        -location [list [microns $x] [microns $y]] -buffer_name sram_clock
    set own [$pin getNet]
    $own setSigType CLOCK
    lift_clock_leaf $own
    incr sram_buffers
    utl::info FLW 956 [format "SRAM %s clocked by [[net_driver $own] getName] beside %s, %.1f um from its pin" \
        $name [$driver getName] [microns $span]]
}
if {$sram_buffers} {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# The tree builder's delay buffers
# ----------------------------------------------------------------------

# The tree builder balances the free registers' subtrees and the clock
# gates' subtrees against the deepest gated trees with chains of delay
# buffers (delaybuf_*), cut from the largest tree buffer, BUFx8. On run
# r19's tree, 84 of them on the free clock drew 0.440 mW of the idle
# load's power, toggling in every load (run record r19, section 6), and
# the partial load missed its limit by 0.13 points. Its option
# -delay_buffer_derate 0 left them in place (140 on clk_core, 3 on
# clk_reg, run r20's first tree). Each keeps its place and takes the
# smallest cell that serves its loads: a BUFx2 for one load, a BUFx4 for
# more. The balancing below then evens out the small change in delay.
set delay_cells [dict create]
foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set loads 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    set cell [expr {$loads > 1 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$cell] 0]
    dict incr delay_cells $cell
}
utl::info FLW 957 "Tree builder's delay buffers resized: [dict get $delay_cells]"
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Register arrivals
# ----------------------------------------------------------------------

# Clock arrival at each clk_core scan flop at the slow corner, keyed by
# instance, with its clock pin
set ::clock_pins [dict create]
proc clock_arrivals {} {
    set arrivals [dict create]
    foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        dict set arrivals [$inst getName] [get_property $pin arrival_max_rise]
        dict set ::clock_pins [$inst getName] $pin
    }
    return $arrivals
}

proc average {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {A CLK}} {
            return $iterm
        }
    }
    return ""
}

# Latest register arrival below each buffer or gate of the tree
proc latest_below {inst} {
    global latest arrivals
    set name [$inst getName]
    if {[dict exists $latest $name]} {
        return [dict get $latest $name]
    }
    set value -1e9
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]]} {
        if {[dict exists $arrivals $name]} {
            set value [dict get $arrivals $name]
        }
    } elseif {![$master isBlock] && [output_net $inst] ne "NULL"} {
        foreach iterm [[output_net $inst] getITerms] {
            if {[$iterm isInputSignal]} {
                set value [expr {max($value, [latest_below [$iterm getInst]])}]
            }
        }
    }
    dict set latest $name $value
    return $value
}

# The architectural gate of a unit, at the root of its tree
proc is_unit_gate {inst} {
    return [expr {[string match ICG* [[$inst getMaster] getName]] && [regexp {gate\.gate$} [$inst getName]]}]
}

# A chain of count BUFx2 steps between a unit gate and all its loads, at
# the gate; returns the net that then feeds the loads
proc delay_below_gate {inst count} {
    set net  [output_net $inst]
    set pins {}
    set first ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$first eq ""} {
            set first $iterm
        }
    }
    lassign [$inst getLocation] x y
    for {set step 0} {$step < $count} {incr step} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pins \
            -location [list [microns $x] [microns $y]] -buffer_name clock_delay
        [$first getNet] setSigType CLOCK
    }
    return [$first getNet]
}

# Delay buffers go as high in the tree as the latest register below
# allows, so that a branch that arrives early as a whole is delayed once
# at its top rather than at each leaf; but not above a unit's gate, where
# they would toggle with the free clock in every load. In run r18 the
# balancing cells drew 0.495 mW at idle, 0.678 at partial and 0.856 at
# full load, 27% of the idle load's standard-cell power, most of it
# ahead of the unit gates (run record r18, section 6). Below the gate, the
# gate's own clock pin arrives earlier by the chain, which its enable,
# launched by registers of the unit's tree, must meet.
proc push_delays {net inherited} {
    global target delay_step inserted
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    foreach inst $loads {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match SDF* [$master getName]]} continue
        set latest [latest_below $inst]
        if {$latest < 0} continue
        set count [expr {max(0, int(floor(($target - $latest) / $delay_step)) - $inherited)}]
        if {$count && [is_unit_gate $inst]} {
            # A unit's delay goes below its gate, where it stops with the
            # unit's clock
            set below [delay_below_gate $inst $count]
            incr inserted $count
            push_delays $below [expr {$inherited + $count}]
            continue
        }
        set pin [clock_input $inst]
        lassign [$inst getLocation] x y
        for {set step 0} {$step < $count} {incr step} {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [sta::find_pin "[$inst getName]/[[$pin getMTerm] getName]"] \
                -location [list [microns $x] [microns $y]] -buffer_name clock_delay
        }
        incr inserted $count
        push_delays [output_net $inst] [expr {$inherited + $count}]
    }
}

proc percentile {values fraction} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int([llength $sorted] * $fraction)}]]
}

# The tree builder balances gated against free branches coarsely, which
# left registers 576 to 753 ps from the port. Registers are brought up to
# the 90th percentile of the arrivals with BUFx2 steps of about 20 ps at
# the slow corner, inserted ahead of the highest buffer or gate whose
# registers are all early enough.
set ::delay_step 20.0
set ::arrivals   [clock_arrivals]
for {set round 0} {$round < 3} {incr round} {
    set values     [dict values $::arrivals]
    set ::target   [percentile $values 0.90]
    set ::latest   [dict create]
    set ::inserted 0
    push_delays [[$block findBTerm clk_core] getNet] 0
    utl::info FLW 952 [format "Round %d: %d delay buffers towards %.1f ps; arrivals were %.1f to %.1f ps, 5%% and 95%% at %.1f and %.1f ps" \
        $round $::inserted $::target [percentile $values 0.0] [lindex [lsort -real $values] end] \
        [percentile $values 0.05] [percentile $values 0.95]]
    if {!$::inserted} break
    estimate_parasitics -placement
    set ::arrivals [clock_arrivals]
}
set values [dict values $::arrivals]
utl::info FLW 953 [format "Register arrivals %.1f to %.1f ps, 5%% and 95%% at %.1f and %.1f ps, mean %.1f ps" \
    [percentile $values 0.0] [lindex [lsort -real $values] end] [percentile $values 0.05] \
    [percentile $values 0.95] [average $values]]

# ----------------------------------------------------------------------
# Port registers at the mean arrival
# ----------------------------------------------------------------------

# A register on a port path that arrives late moves to the leaf of its
# own tree, within 30 um, whose registers arrive nearest the mean without
# passing it. Early ones then get delay buffers of their own at the clock
# pin, so that every port register ends within about 10 ps of the mean.
set mean     [average [dict values $::arrivals]]
set reach    [ord::microns_to_dbu 30.0]
set moved    0
set lifted   0
foreach name $::port_registers {
    if {![dict exists $::arrivals $name] || [dict get $::arrivals $name] - $mean <= 10.0} continue
    set inst  [$block findInst $name]
    set clock [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    set best     ""
    set best_gap ""
    foreach leaf [tree_leaves [tree_root [$clock getNet]]] {
        set location [driver_point $leaf]
        if {$location eq "" || abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y) > $reach} continue
        set sum   0.0
        set count 0
        foreach iterm [$leaf getITerms] {
            set sink [[$iterm getInst] getName]
            if {[$iterm isInputSignal] && [dict exists $::arrivals $sink]} {
                set sum [expr {$sum + [dict get $::arrivals $sink]}]
                incr count
            }
        }
        if {!$count || $sum / $count > $mean} continue
        if {$best_gap eq "" || $mean - $sum / $count < $best_gap} {
            set best     $leaf
            set best_gap [expr {$mean - $sum / $count}]
        }
    }
    if {$best ne ""} {
        $clock disconnect
        $clock connect $best
        incr moved
        continue
    }
    # With no such leaf, the register hangs on the net above its own
    # leaf buffer, a buffer's delay earlier, and is delayed back below.
    # The free registers' tree left one at 33.5 ps after the mean
    # without this (run r11, second tree).
    set driver [net_driver [$clock getNet]]
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set above [[$driver findITerm A] getNet]
        if {$above ne "NULL"} {
            $clock disconnect
            $clock connect $above
            incr lifted
        }
    }
}
estimate_parasitics -placement

set delayed 0
set worst   0.0
foreach name $::port_registers {
    if {![dict exists $::arrivals $name]} continue
    set pin     [dict get $::clock_pins $name]
    set arrival [get_property $pin arrival_max_rise]
    set count   [expr {int(round(($mean - $arrival) / $::delay_step))}]
    set inst    [$block findInst $name]
    lassign [$inst getLocation] x y
    for {set step 0} {$step < $count} {incr step} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
            -location [list [microns $x] [microns $y]] -buffer_name port_clock_delay
    }
    if {$count > 0} {
        incr delayed
    }
    set worst [expr {max($worst, abs($arrival - $mean))}]
}
estimate_parasitics -placement
set spread 0.0
foreach name $::port_registers {
    if {[dict exists $::arrivals $name]} {
        set arrival [get_property [dict get $::clock_pins $name] arrival_max_rise]
        set spread  [expr {max($spread, abs($arrival - $mean))}]
    }
}
utl::info FLW 951 [format "Port registers: %d of %d moved to earlier leaves, %d a level up the tree and %d delayed; %.1f ps from the mean of %.1f ps at worst, %.1f ps before" \
    $moved [llength $::port_registers] $lifted $delayed $spread $mean $worst]

# ----------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------

global_connect
detailed_placement
estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

repair_timing_helper -setup

# Hold is repaired with the platform's delay cells, which it otherwise
# bars, freed for this step only
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
repair_timing_helper -hold
set_dont_use $hold_cells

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
