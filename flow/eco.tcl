# ----------------------------------------------------------------------
# eco.tcl    Last repairs ahead of detailed routing: setup, the clock
#            arrivals of the port registers, far clock pins, data slew
#            and hold
# ----------------------------------------------------------------------

# Timing is read on the global routes' parasitics. Setup is repaired on
# them directly. The clock changes are judged on placement estimates: the
# estimate of the new stretch below a tap net is added to the global-route
# arrival at that net's driver, and the hold and setup of the paths
# through a changed register move by the change of their estimated slack.
#
# The round ran on the routed layout's extraction up to run r14 and then
# routed the whole layout again, 2 h 50 min on 14 threads after a first
# detailed route of 3 h 30 min, more than a working session holds with
# the stages ahead of them. Routing only the changed nets met DRT-1231
# stops (r13, r14). The round now runs once, on the global routes: on r11
# they read setup -6.9 ps and hold -23.2 ps where the routed layout's
# extraction read -2.8 and -20.2 ps.
#
# On the r11 layout the extraction read the registers on the port paths
# of clk_core from 34 ps before to 86 ps after their mean at the slow
# corner: the tree step had balanced them on placement estimates, and the
# late ones are the tap_state gain registers at the ends of the scan
# chains, behind their clock gates. Stream port registers that the tree
# step hung a level up had up to 168 ps of clock slew at the typical
# corner, and one weak driver 335 ps of data slew at the slow corner.
#
# The round runs twice. The plan of the first missed by up to 54 ps on
# port registers hung on a higher net of the tree, whose global route
# changes with its new pins (dmrs_loader.input_link_last: planned 746.8
# ps, read 693.1 ps after the round, run r15), and the second reads the
# first one's global routes.
#
# On the frozen RTL (run r17) the tree step left 22 dmrs_loader input
# registers on two trunk nets, 121 to 146 ps of clock slew at the slow
# corner on the global routes; a buffer of their own at their centre made
# them 26 to 56 ps late, and the second pass hung them back on the trunk
# (+48.9 ps). The plan now keeps a pin off a net where it would be far,
# offers near leaves of the pin's own tree, and moves the buffer that takes
# far pins' place on a trunk to the trunk's driver or above it.
#
# ECO_INPUT and ECO_OUTPUT name the databases read and written, ECO_PASS
# the report. ECO_DRY=1 stops before the database is written, for a look
# at the plan in the report.

source $::env(SCRIPTS_DIR)/load.tcl
set dry [expr {[info exists ::env(ECO_DRY)] && $::env(ECO_DRY)}]
erase_non_stage_variables grt
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] grt_layers.tcl]

set block  [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_1_eco$::env(ECO_PASS).rpt w]
source [file join [file dirname [info script]] clock_tree.tcl]

# Hold and setup margins of the round. Routing the whole layout again
# after the r12 round moved slack by about 15 ps, more than its margins
# of 5 ps hold (the flow's) and none for setup: sign-off then read hold
# -14.7 ps and setup -14.1 ps. With 15 ps of setup and 10 ps of hold the
# r14 round's reroute ended at -0.5 ps and -6.3 ps. On r11's extraction
# 784 endpoints lie under 10 ps of hold and 5,356 under 15 ps, and delay
# cells for the latter would add 6% to the cells.
set hold_margin  10.0
set setup_margin 15.0
# Registers on port paths are brought within this distance of their mean
set port_band    25.0
# A clock pin with more slew than this at the slow corner is far from its
# driver and gets a buffer of its own (the typical corner's limit is 60)
set far_slew     55.0
# A clock pin hangs directly on a higher net within this reach of its
# nearest sink there, and behind a buffer of its own beyond it; buffered
# pins of one tap net within the group reach share a buffer
set stub_reach   30.0
set group_reach  15.0
# A leaf net of the register's own tree within this reach of the pin, whose
# registers' clock slew stays under leaf_slew at the slow corner, may take
# the pin directly; each leaf takes at most leaf_room moved pins. On run
# r17's global routes 22 dmrs_loader input registers, hung a level up by
# the tree step, sat on trunk nets with 121 to 146 ps of slew, and a buffer
# of their own put them 26 to 56 ps after the mean (planned), which the
# second pass moved back to the trunk (+48.9 ps after it)
set leaf_reach   20.0
set leaf_slew    35.0
set leaf_room     4
# Leaves driven by weaker buffers are left out: the dry run of this plan on
# r17 hung pins on the tree step's BUFx4 leaves of one register each, 12
# to 16 um away, and planned them 50 to 80 ps late
set leaf_drive    8
# A port leaf buffer whose members lie farther than this from the trunk
# driver drives them through a stage of its own at their centre
set leaf_span    40.0
# About the slow corner's delay of a BUFx4 leaf, for the plan only: fed
# from a higher net, and taking the place of far pins at the end of a long
# net, whose slew slows it (52 to 59 ps on the estimates of the r12 dry
# run); and of each BUFx2 step that delays an early register
set buffer_delay 25.0
set far_delay    50.0
set step_delay   20.0
# The libraries' default_max_transition (320 ps; the constraints set no
# limit), and the share of it above which a net is split or its driver
# sized up. The extraction of the routed layout reads load pins' slew up
# to about a third above this estimate: 401.8 ps against 320 in run r09,
# and in run r19 two nets of 90 and 96 loads that the estimate held
# under 298 ps at their drivers read 341 and 370 ps. At 70% of the limit
# (224 ps), run r20's global routes had 13 nets of 24 loads or more
# above the share, the worst at 255 ps; at 85%, none.
set slew_limit  320.0
set slew_share    0.70
# A slow net of at least this many loads has the far half of them put
# behind a buffer of their own (split_cell) at their centre, since a
# stronger driver does not shorten the net itself
set split_loads  16
set split_cell   BUFx8_ASAP7_75t_L
# Slack of the port registers' paths is compared under this bound; a path
# not found under it counts as at it
set baseline    400.0

proc log {text} {
    puts $::report $text
    flush $::report
    utl::info FLW 970 $text
}

# Worst slack over both corners
proc timing_line {label} {
    set setup [sta::format_time [sta::worst_slack_cmd max] 1]
    set hold  [sta::format_time [sta::worst_slack_cmd min] 1]
    set tns   [sta::format_time [sta::total_negative_slack_cmd max] 1]
    return [format "%-16s setup %8s ps   hold %8s ps   setup TNS %10s ps" $label $setup $hold $tns]
}

# The database escapes brackets in names and the timer does not
proc plain {name} {
    return [string map {\\ ""} $name]
}

proc sta_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Latest rising arrival over both corners: the slow corner's
proc arrival {iterm} {
    return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc microns_between {a b} {
    lassign [$a getAvgXY] found ax ay
    lassign [$b getAvgXY] found bx by
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([$::block getDbUnitsPerMicron])}]
}

# The output pin that drives a net
proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_flop {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------

# Followed from each data port through logic to the first flops, forwards
# from inputs and backwards from outputs; clock, reset and scan enable
# ports are not data ports. On r11 this found the 165 registers that
# sign-off counts for clk_core.
proc port_registers {} {
    set found [dict create]
    foreach bterm [$::block getBTerms] {
        set port [$bterm getName]
        if {[regexp {^(clk_|rst_|scan_en)} $port] || [$bterm getNet] eq "NULL"} continue
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set nets    [list [$bterm getNet]]
        set seen    [dict create]
        while {[llength $nets]} {
            set net  [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
                if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                if {[is_flop $inst]} {
                    if {[[$iterm getMTerm] getName] ne "CLK"} {
                        dict set found [$inst getName] $inst
                    }
                    continue
                }
                foreach other [$inst getITerms] {
                    if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
                        lappend nets [$other getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Worst port register from the mean arrival of all the clock's flops, the
# reference of sign-off's port skew (r11: sign-off's mean of 628.0 ps
# matched all flops, not the port registers)
proc port_spread {arrivals} {
    set mean  $::flop_mean
    set worst 0.0
    set worst_name ""
    dict for {name value} $arrivals {
        if {abs($value - $mean) > abs($worst)} {
            set worst [expr {$value - $mean}]
            set worst_name $name
        }
    }
    return [list $mean $worst $worst_name]
}

# The nets from a clock pin up its tree, through buffers only: never past
# a clock gate, whose registers it enables
proc tree_path {iterm levels} {
    set path {}
    set net [$iterm getNet]
    for {set level 0} {$level < $levels && $net ne "NULL"} {incr level} {
        lappend path $net
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    return $path
}

# The sink of a net nearest to a pin, other than the cells named in skip
proc nearest_sink {net iterm {skip {}}} {
    set best ""
    set best_gap ""
    foreach sink [$net getITerms] {
        if {![$sink isInputSignal] || $sink eq $iterm || [[$sink getInst] getName] in $skip} continue
        set gap [microns_between $sink $iterm]
        if {$best eq "" || $gap < $best_gap} {
            set best $sink
            set best_gap $gap
        }
    }
    return [list $best $best_gap]
}

# Hold and setup of the paths from and to the port registers, by endpoint,
# to judge the changes by
proc path_slacks {kind names bound} {
    set clocks {}
    set cells  {}
    foreach name $names {
        lappend clocks [sta::find_pin "$name/CLK"]
        lappend cells  [get_cells $name]
    }
    set delay  [expr {$kind eq "hold" ? "min" : "max"}]
    set slacks [dict create]
    foreach {direction objects} [list -from $clocks -to $cells] {
        foreach path_end [find_timing_paths -path_delay $delay $direction $objects -group_path_count 100000 \
                              -endpoint_path_count 1 -slack_max $bound] {
            set pin   [$path_end pin]
            set key   [get_full_name $pin]
            set slack [sta::time_sta_ui [$path_end slack]]
            if {![dict exists $slacks $key] || $slack < [lindex [dict get $slacks $key] 1]} {
                dict set slacks $key [list $pin $slack]
            }
        }
    }
    return $slacks
}

# An endpoint's slack is predicted as at global route plus the change of
# its estimate; one not found under the baseline bound counts as at it
proc predicted_slacks {start before after} {
    set result [dict create]
    dict for {key entry} $after {
        lassign $entry pin slack
        set was [expr {[dict exists $start $key] ? [lindex [dict get $start $key] 1] : $::baseline}]
        set est [expr {[dict exists $before $key] ? [lindex [dict get $before $key] 1] : $::baseline}]
        dict set result $key [list $pin [expr {$was + $slack - $est}]]
    }
    return $result
}

proc worst_of {plan} {
    set worst ""
    dict for {key entry} $plan {
        if {$worst eq "" || [lindex $entry 1] < [lindex $worst 1]} {
            set worst [list $key [lindex $entry 1]]
        }
    }
    return $worst
}
# ----------------------------------------------------------------------
# Timing at global route
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
log [timing_line "global route"]

# ----------------------------------------------------------------------
# Misses at global route
# ----------------------------------------------------------------------

# Hold misses under the margin. Path ends are read out first, since any
# later query of the timer frees them. The slack bound is in the
# constraints' unit, ps.
set hold_misses [dict create]
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $hold_margin] {
    set pin [$path_end pin]
    dict set hold_misses [get_full_name $pin] [list $pin [sta::time_sta_ui [$path_end slack]]]
}
set hold_setup [dict create]
dict for {key entry} $hold_misses {
    dict set hold_setup $key [get_property [lindex $entry 0] slack_max]
}
log [format "hold misses      %d endpoints under %s ps at global route" [dict size $hold_misses] $hold_margin]

# Data nets near their slew limit, at either corner, judged at the driver
# and at every load pin. Judged at the driver alone, two repair-buffer
# nets of 90 and 96 loads in boxes of about 15 x 10 um passed at global
# route, and sign-off read 341 ps at SS and 370 ps at FF on their load
# pins (run r19): on a net of that many pins the load pins' slew is the
# one that binds, and the estimate reads it short.
set slow_drivers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![regexp {x\d+_ASAP7} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        set pin   [sta_pin $iterm]
        set slew  [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set loads 0
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
            set load_pin [sta_pin $load]
            set slew [expr {max($slew, [get_property $load_pin slew_max_rise], [get_property $load_pin slew_max_fall])}]
            incr loads
        }
        set limit $slew_limit
        if {$slew > $slew_share * $limit} {
            lappend slow_drivers [list [$inst getName] $slew $limit [$iterm getNet] $loads]
        }
    }
}

log [format "slow drivers     %d over %.0f%% of %.0f ps at global route" [llength $slow_drivers] [expr {100 * $slew_share}] $slew_limit]

# Port registers of clk_core and their arrivals
set core_flops [dict create]
set flop_sum   0.0
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} continue
    dict set core_flops [get_full_name $cell] 1
    set flop_sum [expr {$flop_sum + [get_property $pin arrival_max_rise]}]
}
set flop_mean [expr {$flop_sum / [dict size $core_flops]}]
set ports [dict create]
dict for {name inst} [port_registers] {
    if {[dict exists $core_flops [plain $name]]} {
        dict set ports $name [$inst findITerm CLK]
    }
}
set port_names {}
set arrival_grt [dict create]
set slew_grt [dict create]
dict for {name clock} $ports {
    lappend port_names [plain $name]
    dict set arrival_grt $name [arrival $clock]
    dict set slew_grt $name [get_property [sta_pin $clock] slew_max_rise]
}
lassign [port_spread $arrival_grt] mean worst worst_name
log [format "port registers   %d on clk_core, mean %.1f ps, worst %+.1f ps at %s" \
    [dict size $ports] $mean $worst [plain $worst_name]]

# ----------------------------------------------------------------------
# Plan: late and far port registers move up their tree
# ----------------------------------------------------------------------

# Each option is a net on the register's tree path and whether the pin
# needs a buffer of its own there; its arrival is taken as the
# global-route arrival at the net's nearest sink, plus about a buffer's delay if one
# is needed, or, for a buffer on the pin's own net, its own arrival plus
# that delay. The option nearest the mean is taken; early ones are
# delayed after.
# Leaf nets of the tree: driven by a buffer, loaded by flops only, with
# the root of their tree (a clock gate's output or the port's net)
set leaf_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^BUFx(\d+)} [[$driver getMaster] getName] all drive] || $drive < $leaf_drive} continue
    set flops 0
    set other 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[is_flop [$iterm getInst]]} {
            incr flops
        } else {
            incr other
        }
    }
    if {!$flops || $other} continue
    dict lappend leaf_nets [[tree_root $net] getName] $net
}
set leaf_taken [dict create]

# Worst rising clock slew over a net's flop sinks
proc sink_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_flop [$iterm getInst]]} {
            set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max_rise])}]
        }
    }
    return $worst
}

set moves [dict create]
dict for {name clock} $ports {
    set late [expr {[dict get $arrival_grt $name] - $mean}]
    set far  [expr {[dict get $slew_grt $name] > $far_slew}]
    if {$late <= $port_band && !$far} continue
    set best ""
    set own {}
    foreach net [tree_path $clock 4] {
        lassign [nearest_sink $net $clock] sink gap
        set driver [net_driver $net]
        if {$driver ne ""} {
            lappend own $driver
        }
        if {$sink eq "" || $driver eq ""} continue
        # On its own net a pin gains only from a buffer of its own, which
        # serves a far pin; a higher net takes a near pin directly, unless
        # the pin would be far there: the nearest sink's slew tells
        if {$net eq [$clock getNet]} {
            if {!$far} continue
            set buffered 1
            set estimate [expr {[dict get $arrival_grt $name] + $far_delay}]
        } else {
            set buffered [expr {$gap > $stub_reach}]
            if {!$buffered && [get_property [sta_pin $sink] slew_max_rise] > $far_slew} continue
            set estimate [expr {[arrival $sink] + ($buffered ? $buffer_delay : 1.0)}]
        }
        if {$best eq "" || abs($estimate - $mean) < abs([lindex $best 2] - $mean)} {
            set best [list $net $buffered $estimate $gap $sink [arrival $sink] [lrange $own 0 end-1]]
        }
    }
    # A near leaf of the same tree with room and a low slew
    set root [[tree_root [$clock getNet]] getName]
    if {[dict exists $leaf_nets $root]} {
        foreach net [dict get $leaf_nets $root] {
            if {$net eq [$clock getNet]} continue
            if {[dict exists $leaf_taken [$net getName]] && [dict get $leaf_taken [$net getName]] >= $leaf_room} continue
            lassign [nearest_sink $net $clock] sink gap
            if {$sink eq "" || $gap > $leaf_reach} continue
            if {[sink_slew $net] > $leaf_slew} continue
            set estimate [expr {[arrival $sink] + 1.0}]
            if {$best eq "" || abs($estimate - $mean) < abs([lindex $best 2] - $mean)} {
                set best [list $net 0 $estimate $gap $sink [arrival $sink] {}]
            }
        }
    }
    if {$best ne ""} {
        dict set moves $name $best
        if {![lindex $best 1]} {
            dict incr leaf_taken [[lindex $best 0] getName]
        }
    }
}

# A reference sink must outlive the moves. A buffer below a tap net goes
# once every load it drives is a moved pin or a buffer that goes.
set moved_pins [dict create]
set candidates [dict create]
dict for {name move} $moves {
    dict set moved_pins [[dict get $ports $name] getId] 1
    foreach driver [lindex $move 6] {
        dict set candidates [$driver getName] $driver
    }
}
set doomed {}
set gone [dict create]
set changed 1
while {$changed} {
    set changed 0
    dict for {driver_name driver} $candidates {
        if {[dict exists $gone $driver_name]} continue
        set kept 0
        foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            if {![dict exists $moved_pins [$iterm getId]] && ![dict exists $gone [[$iterm getInst] getName]]} {
                set kept 1
                break
            }
        }
        if {!$kept} {
            dict set gone $driver_name 1
            lappend doomed $driver_name
            set changed 1
        }
    }
}
dict for {name move} $moves {
    lassign $move net buffered estimate gap
    lassign [nearest_sink $net [dict get $ports $name] $doomed] sink gap
    if {$sink eq ""} {
        dict unset moves $name
        continue
    }
    dict set moves $name [list $net $buffered $estimate $gap $sink [arrival $sink]]
}

# ----------------------------------------------------------------------
# Plan: clock gates whose branch is late as a whole
# ----------------------------------------------------------------------

# The tree step put BUFx2 steps (clock_delay) ahead of clock gates whose
# branches were early on placement estimates. As routed on r11, the
# tap_state gain branches of bank 0, lane 0 came 67 to 74 ps after the
# flops' mean, and a move to the gate's output gains only its leaf buffer
# (planned +56.4 ps, run r13's first plan); hung on the ICGx1 output
# directly, four of them broke the clock slew limit (run r12). Where a
# port register behind a gate stays late after its planned move, steps
# ahead of the gate are taken out, as many as bring the latest within half
# the band while no port register behind the gate comes early.

# The clock gate at the top of a pin's tree path, or ""
proc gate_above {iterm} {
    set net    [lindex [tree_path $iterm 6] end]
    set driver [net_driver $net]
    if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
        return $driver
    }
    return ""
}

# Flop clock pins below a net, through buffers
proc flops_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_flop $inst]} {
            lappend found $iterm
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            lappend found {*}[flops_below [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

# The delay steps right above a gate, nearest first: clock_delay buffers
# that drive only the next step or the gate
proc steps_above {gate} {
    set chain {}
    set net [[$gate findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match clock_delay* [$driver getName]]} break
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads != 1} break
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
    }
    return $chain
}

set gate_plan  [dict create]
set gate_ports [dict create]
dict for {name clock} $ports {
    set gate [gate_above $clock]
    if {$gate eq ""} continue
    set value [expr {[dict exists $moves $name] ? [lindex [dict get $moves $name] 2] : [dict get $arrival_grt $name]}]
    dict lappend gate_ports [$gate getName] [expr {$value - $mean}]
}
set judged_names $port_names
dict for {gate_name offsets} $gate_ports {
    set latest   [tcl::mathfunc::max {*}$offsets]
    set earliest [tcl::mathfunc::min {*}$offsets]
    if {$latest <= $port_band} continue
    set gate  [$block findInst $gate_name]
    set chain [steps_above $gate]
    set count [expr {min([llength $chain], int(ceil(($latest - $port_band / 2.0) / $step_delay)))}]
    while {$count > 0 && $earliest - $count * $step_delay < -$port_band} {
        incr count -1
    }
    if {$count <= 0} continue
    dict set gate_plan $gate_name [list $gate [lrange $chain 0 [expr {$count - 1}]]]
    set below [flops_below [[$gate findITerm GCLK] getNet]]
    foreach iterm $below {
        set flop [plain [[$iterm getInst] getName]]
        if {$flop ni $judged_names} {
            lappend judged_names $flop
        }
    }
    log [format "gate             %s: %d of %d delay steps ahead of it to go (port registers %+.1f to %+.1f ps planned, %d flops below)" \
        $gate_name $count [llength $chain] $earliest $latest [llength $below]]
}

set hold_grt  [path_slacks hold  $judged_names $baseline]
set setup_grt [path_slacks setup $judged_names $baseline]

# ----------------------------------------------------------------------
# Placement estimates from here on
# ----------------------------------------------------------------------

estimate_parasitics -placement
set estimated_before [dict create]
dict for {name clock} $ports {
    dict set estimated_before $name [arrival $clock]
}
# Estimates at the moves' reference sinks before any change: a change of
# the estimate there (a gate's steps taken out, pins added to the tap net)
# moves the registers hung below them too
set reference_before [dict create]
dict for {name move} $moves {
    dict set reference_before $name [arrival [lindex $move 4]]
}
set hold_before  [path_slacks hold  $judged_names $baseline]
set setup_before [path_slacks setup $judged_names $baseline]

# ----------------------------------------------------------------------
# Moves
# ----------------------------------------------------------------------

# Each cell's place, master and nets are recorded, so that every net whose
# pins move, change or swap is routed again
proc cell_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list {*}[$inst getLocation] [[$inst getMaster] getName] $nets]
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}
global_route -start_incremental

# Gate steps out: the gate's clock pin goes to the net above the last
# step that goes, and the steps and their nets are removed
set old_nets [dict create]
set steps_removed 0
dict for {gate_name entry} $gate_plan {
    lassign $entry gate chain
    set upper [[[lindex $chain end] findITerm A] getNet]
    set clock [$gate findITerm CLK]
    $clock disconnect
    $clock connect $upper
    dict set old_nets [$upper getName] $upper
    foreach buffer $chain {
        set out [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        incr steps_removed
        if {$out ne "NULL" && [llength [$out getITerms]] == 0} {
            odb::dbNet_destroy $out
        }
    }
}
estimate_parasitics -placement

# A clock gate whose output takes moved pins is sized up to ICGx3 first.
# Four gain registers hung on an ICGx1 output gave 69.8 ps of clock slew
# at the typical corner against 60, and came about 40 ps later than
# planned (run r12); behind BUFx4 buffers of their own, the estimates put
# them 46 ps later than before (r13's first dry run). With one load, the
# gate's size changes its delay by under 3 ps (ICGx1 to ICGx4, estimates).
set gate_cell  ICGx3
set gates_sized 0
set gate_libs  [get_lib_cells */${gate_cell}_*]
unset_dont_use $gate_libs
dict for {name move} $moves {
    set driver [net_driver [lindex $move 0]]
    if {$driver eq "" || ![regexp {^ICGx(\d+)_(ASAP7_75t_\w+)$} [[$driver getMaster] getName] all drive flavour]} continue
    if {$drive >= 3} continue
    set stronger [lindex [get_lib_cells */${gate_cell}_$flavour] 0]
    if {$stronger eq ""} {
        utl::error FLW 964 "ECO: no ${gate_cell}_$flavour for clock gate [$driver getName]"
    }
    replace_cell [get_cells [plain [$driver getName]]] $stronger
    incr gates_sized
}
set_dont_use $gate_libs
estimate_parasitics -placement

# Buffered pins of one net with one tap net are grouped, each group behind
# one BUFx4 at the centre of its pins
set groups   [dict create]
set taps     [dict create]
set hung     0
dict for {name move} $moves {
    lassign $move net with_buffer estimate gap sink sink_arrival
    set clock [dict get $ports $name]
    dict set taps $name [list $sink_arrival [dict get $reference_before $name]]
    dict set old_nets [[$clock getNet] getName] [$clock getNet]
    if {$with_buffer} {
        # insert_buffer takes load pins of one net only
        dict lappend groups [list [$net getName] [[$clock getNet] getName]] $name
    } else {
        $clock disconnect
        $clock connect $net
        incr hung
    }
}
# The estimates are renewed after each kind of change: with the pins hung,
# buffered and their left nets removed all before one estimate, it
# stopped with EST-0104 (run r12, dry runs)
estimate_parasitics -placement
set leaf_buffers 0
set port_leaf_groups {}
dict for {key names} $groups {
    set net [$block findNet [lindex $key 0]]
    while {[llength $names]} {
        set seed    [dict get $ports [lindex $names 0]]
        set members {}
        set rest    {}
        foreach name $names {
            if {[microns_between [dict get $ports $name] $seed] <= $group_reach} {
                lappend members $name
            } else {
                lappend rest $name
            }
        }
        set names $rest
        set pins  {}
        set sum_x 0.0
        set sum_y 0.0
        foreach name $members {
            set clock [dict get $ports $name]
            lappend pins [sta_pin $clock]
            lassign [$clock getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $members]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -buffer_name port_leaf \
            -location [list [ord::dbu_to_microns [expr {round($sum_x / $count)}]] \
                            [ord::dbu_to_microns [expr {round($sum_y / $count)}]]]
        set leaf [[dict get $ports [lindex $members 0]] getNet]
        $leaf setSigType CLOCK
        set input [[net_driver $leaf] findITerm A]
        if {[$input getNet] ne $net} {
            $input disconnect
            $input connect $net
        } else {
            # On the pins' own net the buffer takes their place: its input
            # arrives as they did
            set sum 0.0
            set sum_before 0.0
            foreach name $members {
                set sum [expr {$sum + [dict get $arrival_grt $name]}]
                set sum_before [expr {$sum_before + [dict get $estimated_before $name]}]
            }
            lappend port_leaf_groups [list [net_driver $leaf] $members]
            foreach name $members {
                dict set taps $name [list [expr {$sum / $count}] [expr {$sum_before / $count}]]
            }
        }
        incr leaf_buffers
    }
}
estimate_parasitics -placement
# A net that a move left with no load goes, with the buffers that drove
# only it
set removed 0
dict for {name net} $old_nets {
    while {$net ne "NULL"} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads} break
        set driver [net_driver $net]
        dict unset old_nets [$net getName]
        odb::dbNet_destroy $net
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        incr removed
        # The net above loses the buffer as a load and is routed again
        if {$net ne "NULL"} {
            dict set old_nets [$net getName] $net
        }
    }
}
estimate_parasitics -placement

# Predicted arrival: for a moved pin, at global route at a reference (the
# nearest old sink of its tap net, or for a buffer that took the pins'
# place, their mean) plus the change of the estimate from the reference
# before the changes to the pin now; for one left in place, as read plus
# the change of its estimate. Referred to the tap net's driver, the
# estimate of a 58 um leaf net read 70 ps more than its extraction (run
# r12, dry run). Read at the reference as it is now, the plan missed the
# slowing of an ICGx1 gate by the four pins hung on it by about 40 ps
# (run r12).
proc predicted {name} {
    set clock [dict get $::ports $name]
    if {[dict exists $::taps $name]} {
        lassign [dict get $::taps $name] reference_arrival reference_before
        return [expr {$reference_arrival + [arrival $clock] - $reference_before}]
    }
    return [expr {[dict get $::arrival_grt $name] + [arrival $clock] - [dict get $::estimated_before $name]}]
}

# A port leaf buffer that takes far pins' place on their own net is a
# BUFx12, moved towards the net's driver, or fed at the driver from the net
# above it, wherever its members' planned mean lies nearest the flops'
# mean; fed from above and early, it gets BUFx2 steps of its own. At the
# pins' centre the buffer's input is the far end of a trunk net, and its
# members were planned 48 to 71 ps late whether it was a BUFx4, x8 or x12
# (dry run on r17's global routes, mean 683.9 ps); halfway to the driver
# 40 to 51 ps, at the driver 14 to 26 ps.
proc place_leaf {buffer option} {
    lassign $option fraction net x0 y0 x1 y1
    set input [$buffer findITerm A]
    if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
    }
    $buffer setLocation [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]
}
set leaf_steps 0
foreach entry $port_leaf_groups {
    lassign $entry buffer members
    set input [[$buffer findITerm A] getNet]
    set driver [net_driver $input]
    if {$driver eq ""} continue
    replace_cell [get_cells [plain [$buffer getName]]] [lindex [get_lib_cells */BUFx12_ASAP7_75t_L] 0]
    lassign [$buffer getLocation] centre_x centre_y
    lassign [$driver getLocation] driver_x driver_y
    # Members beyond leaf_span of the driver get a BUFx4 stage at their
    # centre behind the BUFx12, so that no long wire hangs on their pins:
    # in run r18 a BUFx12 at the trunk driver drove four registers 65 to
    # 73 um away, and their clock pins read 62.0 ps at the typical corner
    set span 0
    set pins {}
    foreach name $members {
        set clock [dict get $ports $name]
        lassign [$clock getAvgXY] found x y
        set span [expr {max($span, abs($x - $driver_x) + abs($y - $driver_y))}]
        lappend pins [sta_pin $clock]
    }
    set staged [expr {$span > [ord::microns_to_dbu $leaf_span]}]
    if {$staged} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -buffer_name port_leaf_stage \
            -location [list [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]]
        [[dict get $ports [lindex $members 0]] getNet] setSigType CLOCK
        estimate_parasitics -placement
    }
    set options [list [list 0.5 $input $driver_x $driver_y $centre_x $centre_y] \
                      [list 0.0 $input $driver_x $driver_y $centre_x $centre_y]]
    set labels {halfway "at the driver"}
    if {[string match BUF* [[$driver getMaster] getName]] && [[$driver findITerm A] getNet] ne "NULL"} {
        lappend options [list 0.0 [[$driver findITerm A] getNet] $driver_x $driver_y $centre_x $centre_y]
        lappend labels "from above"
    }
    set offsets {}
    foreach option $options {
        place_leaf $buffer $option
        estimate_parasitics -placement
        set sum 0.0
        foreach name $members {
            set sum [expr {$sum + [predicted $name]}]
        }
        lappend offsets [expr {$sum / [llength $members] - $flop_mean}]
    }
    # Fed from above, an early buffer is credited with its steps
    set scores {}
    foreach offset $offsets label $labels {
        set steps 0
        if {$label eq "from above" && $offset < 0} {
            set steps [expr {int(round(-$offset / $step_delay))}]
        }
        lappend scores [expr {abs($offset + $steps * $step_delay)}]
    }
    set chosen 0
    for {set index 1} {$index < [llength $options]} {incr index} {
        if {[lindex $scores $index] < [lindex $scores $chosen]} {
            set chosen $index
        }
    }
    place_leaf $buffer [lindex $options $chosen]
    set steps 0
    if {[lindex $labels $chosen] eq "from above" && [lindex $offsets $chosen] < 0} {
        set steps [expr {int(round(-[lindex $offsets $chosen] / $step_delay))}]
    }
    for {set step 0} {$step < $steps} {incr step} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [sta_pin [$buffer findITerm A]] \
            -location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]] -buffer_name port_leaf_delay
        [[$buffer findITerm A] getNet] setSigType CLOCK
    }
    incr leaf_steps $steps
    log [format "port leaf        %s (BUFx12%s) for %d registers %.1f um from the driver: %s ps from the mean %s of %s; %s taken, %d delay steps" \
        [$buffer getName] [expr {$staged ? " and a BUFx4 stage at their centre" : ""}] [llength $members] \
        [ord::dbu_to_microns $span] [join [lmap value $offsets {format %+.1f $value}] " / "] \
        [join $labels " / "] [$driver getName] [lindex $labels $chosen] $steps]
}
if {[llength $port_leaf_groups]} {
    estimate_parasitics -placement
}

set planned [dict create]
dict for {name clock} $ports {
    dict set planned $name [predicted $name]
}
lassign [port_spread $planned] mean worst worst_name
log [format "moved            %d port registers: %d behind %d buffers of their own, %d hung on a higher net, %d buffers left with no load removed; %d delay steps ahead of %d gates removed, %d gates sized up; flop mean %.1f ps, worst %+.1f ps at %s" \
    [dict size $moves] [expr {[dict size $moves] - $hung}] $leaf_buffers $hung $removed $steps_removed [dict size $gate_plan] $gates_sized $mean $worst [plain $worst_name]]
dict for {name move} $moves {
    log [format "    %-64s %6.1f -> %6.1f ps  (%s, %.1f um, %s)" [plain $name] [dict get $arrival_grt $name] \
        [dict get $planned $name] [[lindex $move 0] getName] [lindex $move 3] [expr {[lindex $move 1] ? "buffer" : "pin"}]]
}

# Early ones are delayed back with BUFx2 steps at their clock pin, from
# half the band on: at the band itself the dry run on r17 left
# dmrs_loader.gate_enable planned at -23.2 ps, with routing still to widen it
set delayed [dict create]
dict for {name clock} $ports {
    set early [expr {$mean - [dict get $planned $name]}]
    if {$early <= $port_band / 2.0} continue
    set count [expr {int(round($early / $step_delay))}]
    set inst [$clock getInst]
    lassign [$inst getLocation] x y
    for {set step 0} {$step < $count} {incr step} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [sta_pin $clock] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name port_delay
        [$clock getNet] setSigType CLOCK
    }
    dict set delayed $name $count
}
estimate_parasitics -placement
dict for {name clock} $ports {
    dict set planned $name [predicted $name]
}
lassign [port_spread $planned] mean worst worst_name
log [format "delayed          %d early port registers; flop mean %.1f ps, worst %+.1f ps at %s" \
    [dict size $delayed] $mean $worst [plain $worst_name]]
dict for {name count} $delayed {
    log [format "    %-64s %6.1f -> %6.1f ps  (%d steps)" [plain $name] [dict get $arrival_grt $name] \
        [dict get $planned $name] $count]
}

# ----------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------

set hold_after  [path_slacks hold  $judged_names 150.0]
set setup_after [path_slacks setup $judged_names 150.0]
set hold_plan   [predicted_slacks $hold_grt  $hold_before  $hold_after]
set setup_plan  [predicted_slacks $setup_grt $setup_before $setup_after]
foreach {label plan} [list hold $hold_plan setup $setup_plan] {
    set worst [worst_of $plan]
    if {$worst ne ""} {
        log [format "planned %-8s %+.1f ps at worst on the port registers' paths, at %s" $label [lindex $worst 1] [lindex $worst 0]]
    }
}

# The misses at global route, and those that the moves make on the port
# registers' paths, get delay cells at their own pins as ahead of global
# routing, where setup leaves room for them. A path through a moved clock
# pin is predicted on placement estimates, which missed by about 40 ps on
# the registers hung on a gate in r12, and whose worst hold misses after
# the reroute were such scan hops: it keeps 10 ps more.
set planned_margin [expr {$hold_margin + 10.0}]
set planned_keys   [dict create]
dict for {key entry} $hold_plan {
    lassign $entry pin slack
    if {$slack < $planned_margin && (![dict exists $hold_misses $key] || $slack < [lindex [dict get $hold_misses $key] 1])} {
        dict set planned_keys $key 1
        dict set hold_misses $key [list $pin $slack]
        if {[dict exists $setup_plan $key]} {
            dict set hold_setup $key [lindex [dict get $setup_plan $key] 1]
        } elseif {![dict exists $hold_setup $key]} {
            dict set hold_setup $key [get_property $pin slack_max]
        }
    }
}
set hold_cell  HB4xp67_ASAP7_75t_L
set hold_lib   [get_lib_cells */$hold_cell]
set hold_fixed 0
set hold_left  0
unset_dont_use $hold_lib
dict for {key entry} $hold_misses {
    lassign $entry pin slack
    if {[$pin is_top_level_port]} continue
    set margin [expr {[dict exists $planned_keys $key] ? $planned_margin : $hold_margin}]
    set count  [expr {max(1, int(ceil(($margin - $slack) / 28.0)))}]
    set setup [dict get $hold_setup $key]
    if {[string is double -strict $setup] && $setup < 60.0 * $count + 20.0} {
        incr hold_left
        log [format "    hold %+.1f ps at %s left: setup %s ps" $slack $key $setup]
        continue
    }
    # At the pin itself: placed at the origin of an SRAM whose pins lie
    # on its left edge, three such cells drove 17.8 fF of wire and broke
    # the 320 ps slew limit at the slow corner (up to 349.7 ps, run r12)
    set inst  [sta::sta_to_db_inst [$pin instance]]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
        lassign [$inst getLocation] x y
    }
    for {set step 0} {$step < $count} {incr step} {
        insert_buffer -buffer_cell $hold_cell -load_pins $pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name hold_delay
    }
    incr hold_fixed
}
set_dont_use $hold_lib
log [format "hold             %d endpoints given delay cells (%d on paths through moved clock pins, to %.0f ps), %d left for setup" \
    $hold_fixed [dict size $planned_keys] $planned_margin $hold_left]

# ----------------------------------------------------------------------
# Data slew
# ----------------------------------------------------------------------

# Nets found near their slew limit (above) with many loads are split:
# the half of the loads farther from the driver goes behind a buffer at
# their centre. Other drivers take the next drive strength of their family.
set slew_sized 0
set slew_split 0
foreach entry $slow_drivers {
    lassign $entry name slew limit net loads
    set inst   [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {$loads >= $split_loads} {
        lassign [[driver_iterm $net] getAvgXY] found driver_x driver_y
        set keyed {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
            lassign [$iterm getAvgXY] found x y
            lappend keyed [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] [sta_pin $iterm] $x $y]
        }
        set far   [lrange [lsort -real -index 0 $keyed] [expr {[llength $keyed] / 2}] end]
        set sum_x 0.0
        set sum_y 0.0
        foreach item $far {
            set sum_x [expr {$sum_x + [lindex $item 2]}]
            set sum_y [expr {$sum_y + [lindex $item 3]}]
        }
        set count [llength $far]
        insert_buffer -buffer_cell $split_cell -load_pins [lmap item $far {lindex $item 1}] \
            -location [list [ord::dbu_to_microns [expr {round($sum_x / $count)}]] \
                            [ord::dbu_to_microns [expr {round($sum_y / $count)}]]] -buffer_name slew_split
        log [format "    slew %.1f ps of %.1f at %s (%s, %d loads): far %d loads behind a %s" \
            $slew $limit [plain $name] $master $loads $count $split_cell]
        incr slew_split
        continue
    }
    regexp {^(.+?)x(\d+)(_ASAP7_75t_.+)$} $master all family drive suffix
    set stronger ""
    foreach cell [get_lib_cells "*/${family}x*${suffix}"] {
        set cell_name [get_name $cell]
        if {![regexp "^${family}x(\\d+)${suffix}\$" $cell_name all other] || $other <= $drive} continue
        if {[get_property $cell dont_use]} continue
        if {$stronger eq "" || $other < [lindex $stronger 1]} {
            set stronger [list $cell $other $cell_name]
        }
    }
    if {$stronger eq ""} {
        log [format "    slew %.1f ps of %.1f at %s (%s): no stronger cell" $slew $limit [plain $name] $master]
        continue
    }
    replace_cell [get_cells [plain $name]] [lindex $stronger 0]
    log [format "    slew %.1f ps of %.1f at %s: %s for %s" $slew $limit [plain $name] [lindex $stronger 2] $master]
    incr slew_sized
}
log [format "slew             %d nets split" $slew_split]
log [format "slew             %d drivers sized up" $slew_sized]

# ----------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------

# Repaired last, once the changed nets have global routes of their own.
# Repaired first, the placement estimates after it stopped with EST-0104
# (run r12, dry run).
global_route -end_incremental
estimate_parasitics -global_routing
log [timing_line "changed"]
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -hold_margin $hold_margin -verbose
log [timing_line "setup repaired"]

# ----------------------------------------------------------------------
# Legalization and global routes of the changed nets
# ----------------------------------------------------------------------

# Unchanged cells are locked while the new and resized ones are legalized,
# so that no cell moves that the round did not change and the global
# routes of the other nets stand
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[dict get $before $name] ne [cell_state $inst]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
log [format "legalized        %d unchanged cells locked" [llength $locked]]

if {$dry} {
    log "dry run: stopped before the global routes of the changed nets"
    close $report
    exit
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
global_connect
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)

# ----------------------------------------------------------------------
# Timing after the repair
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
log [timing_line "repaired"]
set final [dict create]
dict for {name clock} $ports {
    dict set final $name [arrival $clock]
}
lassign [port_spread $final] mean worst worst_name
log [format "port registers   mean %.1f ps, worst %+.1f ps at %s, at global route" $mean $worst [plain $worst_name]]
close $report
