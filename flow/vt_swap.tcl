# ----------------------------------------------------------------------
# vt_swap.tcl    Threshold-voltage swaps on the routed layout
# ----------------------------------------------------------------------

# The three flavours of a cell share their footprint, pins and metal, so
# a swap leaves every wire as routed and the extraction stays valid

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
foreach scene [sta::scenes] {
    read_spef -corner $scene $::env(RESULTS_DIR)/5_4_routed.spef
}

set block  [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_4_swap.rpt w]

# Sign-off reads the same extraction of the same layout (r14: the ECO
# round's extraction and sign-off agreed to 0.1 ps), so the targets keep
# only a small margin
set setup_target  2.0
set hold_target   2.0

# The clock-pin slew limit (60 ps) holds at the typical corner, which this
# session does not time. A session of its own with the typical libraries
# lists the drivers of clock pins over the target (flow/clock_slew_typical.tcl),
# and checks the swapped database again after this one.
set clock_list $::env(SWAP_CLOCK_LIST)

proc log {text} {
    puts $::report $text
    flush $::report
    utl::info FLW 980 $text
}

proc timing_line {label} {
    set setup [sta::format_time [sta::worst_slack_cmd max] 1]
    set hold  [sta::format_time [sta::worst_slack_cmd min] 1]
    set tns   [sta::format_time [sta::total_negative_slack_cmd max] 1]
    return [format "%-16s setup %8s ps   hold %8s ps   setup TNS %10s ps" $label $setup $hold $tns]
}

# ----------------------------------------------------------------------
# Flavours
# ----------------------------------------------------------------------

# Slowest first
set flavours {R L SL}

# The lib cell one flavour faster (step 1) or slower (step -1), or ""
proc flavour_of {master step} {
    if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master all stem flavour]} {
        return ""
    }
    set index [expr {[lsearch $::flavours $flavour] + $step}]
    if {$index < 0 || $index >= [llength $::flavours]} {
        return ""
    }
    set other [lindex [get_lib_cells -quiet */$stem[lindex $::flavours $index]] 0]
    return $other
}

# Clock tree cells, gates and macros are left alone here
proc swappable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

proc plain {name} {
    return [string map {\\ ""} $name]
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [sta::find_pin "[plain [$inst getName]]/[[$iterm getMTerm] getName]"]
        }
    }
    return ""
}

proc slack_ps {pin kind} {
    set value [get_property $pin [expr {$kind eq "setup" ? "slack_max" : "slack_min"}]]
    if {![string is double -strict $value]} {
        return 1e6
    }
    return $value
}

# Cells that drive the path, from its end back to its start
proc path_cells {path_end} {
    set cells {}
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] ne "output"} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst ne "NULL" && [swappable $inst] && $inst ni $cells} {
            lappend cells $inst
        }
    }
    return $cells
}

proc endpoint_slack {name kind} {
    return [slack_ps [sta::find_pin $name] $kind]
}

# A swap stands when the endpoint gains and the cell's own output keeps
# the other check's target (or what it had, if that was less)
proc try_swap {inst step endpoint kind} {
    set master [[$inst getMaster] getName]
    set other  [flavour_of $master $step]
    if {$other eq ""} {
        return 0
    }
    set other_kind [expr {$kind eq "setup" ? "hold" : "setup"}]
    set target     [expr {$other_kind eq "setup" ? $::setup_target : $::hold_target}]
    set output     [output_pin $inst]
    set before     [endpoint_slack $endpoint $kind]
    set guard      [expr {min($target, [slack_ps $output $other_kind])}]
    set cell       [get_cells [plain [$inst getName]]]
    replace_cell $cell $other
    set after [endpoint_slack $endpoint $kind]
    if {$after > $before + 0.1 && [slack_ps $output $other_kind] >= $guard} {
        log [format "    %-6s %-60s %s -> %s  %+.1f -> %+.1f ps" $kind [plain [$inst getName]] $master \
            [get_name $other] $before $after]
        return 1
    }
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    return 0
}

log [timing_line "routed"]

# ----------------------------------------------------------------------
# Clock-pin slew
# ----------------------------------------------------------------------

# The driver of a slow clock pin takes the fastest flavour, where the
# arrival it moves keeps setup and hold at their targets or as they were.
# Its slew is judged here at the slow corner, and at the typical corner
# by the check after this session.
set clock_drivers [dict create]
set list [open $clock_list]
foreach line [split [read $list] "\n"] {
    if {[llength $line] != 3} continue
    lassign $line name typical sink
    set driver [$block findInst $name]
    if {$driver eq "NULL"} {
        set driver [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$driver eq "NULL"} {
        utl::error FLW 981 "clock driver $name of the typical-corner list not found"
    }
    set pin  [sta::find_pin $sink]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    dict set clock_drivers $driver [list $sink $slew $typical]
}
close $list
set clock_swapped 0
dict for {driver entry} $clock_drivers {
    lassign $entry sink slew typical
    set setup_guard [expr {min($setup_target, [sta::worst_slack_cmd max] * 1e12)}]
    set hold_guard  [expr {min($hold_target, [sta::worst_slack_cmd min] * 1e12)}]
    set master      [[$driver getMaster] getName]
    set cell        [get_cells [plain [$driver getName]]]
    set changed     0
    while {[set other [flavour_of [[$driver getMaster] getName] 1]] ne ""} {
        replace_cell $cell $other
        set changed 1
    }
    if {!$changed} {
        log [format "    clock  %-60s %s, slew %.1f ps at %s: no faster flavour" [plain [$driver getName]] $master $slew $sink]
        continue
    }
    set now [expr {max([get_property [sta::find_pin $sink] slew_max_rise], [get_property [sta::find_pin $sink] slew_max_fall])}]
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
    if {$now >= $slew || $setup < $setup_guard || $hold < $hold_guard} {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        log [format "    clock  %-60s %s kept: slew %.1f -> %.1f ps, worst setup %+.1f, hold %+.1f ps with the swap" \
            [plain [$driver getName]] $master $slew $now $setup $hold]
        continue
    }
    log [format "    clock  %-60s %s -> %s, slew %.1f -> %.1f ps (SS) at %s, %.1f ps before (TT)" \
        [plain [$driver getName]] $master [[$driver getMaster] getName] $slew $now $sink $typical]
    incr clock_swapped
}
log [format "clock slew       %d drivers listed at the typical corner, %d swapped" [dict size $clock_drivers] $clock_swapped]

# ----------------------------------------------------------------------
# Data slew
# ----------------------------------------------------------------------

# The libraries' default_max_transition (320 ps; the constraints set no
# limit). The global routes read one net of the fft_control readout at
# under 93% of it and the routed layout at 334.1 ps (run r15), so the
# swaps look again at every net over 95% of it as routed.
set slew_limit 320.0
set slew_share 0.95

proc pin_slew {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Worst slew over a net's driver and loads
proc net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set pin [sta::find_pin "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
        if {$pin ne ""} {
            set worst [expr {max($worst, [pin_slew $pin])}]
        }
    }
    return $worst
}

set slow_nets [dict create]
foreach inst [$block getInsts] {
    if {![swappable $inst]} continue
    set pin [output_pin $inst]
    if {$pin eq ""} continue
    set net [sta::sta_to_db_net [$pin net]]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set slew [net_slew $net]
    if {$slew > $slew_share * $slew_limit} {
        dict set slow_nets $inst [list $net $slew]
    }
}
set slew_swaps 0
dict for {inst entry} $slow_nets {
    lassign $entry net slew
    set master [[$inst getMaster] getName]
    set cell   [get_cells [plain [$inst getName]]]
    set output [output_pin $inst]
    set guard  [expr {min($hold_target, [slack_ps $output hold])}]
    while {[set other [flavour_of [[$inst getMaster] getName] 1]] ne ""} {
        replace_cell $cell $other
    }
    set now [net_slew $net]
    if {$now >= $slew || [slack_ps $output hold] < $guard} {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        log [format "    slew   %-60s %s kept: %.1f -> %.1f ps" [plain [$inst getName]] $master $slew $now]
        continue
    }
    log [format "    slew   %-60s %s -> %s  %.1f -> %.1f ps" [plain [$inst getName]] $master \
        [[$inst getMaster] getName] $slew $now]
    incr slew_swaps
}
log [format "data slew        %d nets over %.0f%% of %.0f ps, %d drivers swapped" [dict size $slow_nets] \
    [expr {100 * $slew_share}] $slew_limit $slew_swaps]

# ----------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------

# Cells of each failing path take faster flavours, nearest the end first,
# until the end meets the target
proc misses {kind target} {
    set found {}
    foreach path_end [find_timing_paths -path_delay [expr {$kind eq "setup" ? "max" : "min"}] \
                          -group_path_count 1000 -endpoint_path_count 1 -slack_max $target] {
        lappend found [list [get_full_name [$path_end pin]] [path_cells $path_end]]
    }
    return $found
}

set setup_swaps 0
set setup_ends  [misses setup $setup_target]
foreach entry $setup_ends {
    lassign $entry endpoint cells
    foreach inst $cells {
        while {[endpoint_slack $endpoint setup] < $setup_target && [try_swap $inst 1 $endpoint setup]} {
            incr setup_swaps
        }
        if {[endpoint_slack $endpoint setup] >= $setup_target} break
    }
}
log [format "setup            %d endpoints under %.0f ps, %d swaps" [llength $setup_ends] $setup_target $setup_swaps]

# ----------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------

set hold_swaps 0
set hold_ends  [misses hold $hold_target]
foreach entry $hold_ends {
    lassign $entry endpoint cells
    foreach inst $cells {
        while {[endpoint_slack $endpoint hold] < $hold_target && [try_swap $inst -1 $endpoint hold]} {
            incr hold_swaps
        }
        if {[endpoint_slack $endpoint hold] >= $hold_target} break
    }
}
log [format "hold             %d endpoints under %.0f ps, %d swaps" [llength $hold_ends] $hold_target $hold_swaps]

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

log [timing_line "swapped"]
foreach {kind target} [list setup $setup_target hold $hold_target] {
    foreach entry [misses $kind $target] {
        log [format "    left %-6s %+.1f ps at %s" $kind [endpoint_slack [lindex $entry 0] $kind] [lindex $entry 0]]
    }
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
close $report
