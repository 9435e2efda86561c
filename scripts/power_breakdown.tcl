# ----------------------------------------------------------------------
# power_breakdown.tcl    Power of one window by cell group and unit
# ----------------------------------------------------------------------

proc fail {message} {
    puts "FAIL"
    puts stderr "power_breakdown: $message"
    exit 1
}

foreach name {POWER_DB POWER_SDC POWER_SAIF POWER_SCOPE POWER_LIBS POWER_RC BREAKDOWN_CELLS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
foreach path [concat $::env(POWER_DB) $::env(POWER_SDC) $::env(POWER_SAIF) $::env(POWER_RC) $::env(POWER_LIBS) $spef] {
    if {![file exists $path]} {
        fail "$path not found"
    }
}

# ----------------------------------------------------------------------
# Design and activity
# ----------------------------------------------------------------------

foreach library $::env(POWER_LIBS) {
    read_liberty $library
}
read_db $::env(POWER_DB)
read_sdc $::env(POWER_SDC)
source $::env(POWER_RC)
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

# A wrong scope or another database's activity leaves the pins to be guessed
with_output_to_variable annotation {
    report_activity_annotation
}
if {![regexp -line {^\s*saif\s+(\d+)\s*$} $annotation -> annotated] ||
    ![regexp -line {^\s*unannotated\s+(\d+)\s*$} $annotation -> unannotated]} {
    fail "no annotation counts after reading $::env(POWER_SAIF)"
}
set annotated_pct [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
puts [format "activity     %s, %.1f%% of the pins annotated" $::env(POWER_SAIF) $annotated_pct]
if {$annotated_pct < 95.0} {
    fail "$::env(POWER_SAIF) covers only [format %.1f $annotated_pct]% of the pins under $::env(POWER_SCOPE)"
}
report_power -digits 6

# ----------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------

set block [ord::get_db_block]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Cells that exist only to add delay or load to a branch: dummy loads of
# the tree builder, its latency buffers and the project's delay steps
set balance_names {^(clkload|delaybuf_|clock_delay|port_clock_delay|port_delay)}

# From each clock port down through clock gates, buffers and inverters.
# Any other load ends the walk as a sink of the gate above it.
set clock_cells [dict create]
set sinks       [dict create]
set pending     {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [$block findBTerm [get_full_name $source]]
        if {$port ne "NULL" && [$port getNet] ne "NULL"} {
            lappend pending [list [$port getNet] 1 [$port getName]]
        }
    }
}
while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net depth gate
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set name   [$inst getName]
        set master [$inst getMaster]
        if {[dict exists $clock_cells $name] || [dict exists $sinks $name]} continue
        if {[regexp {^ICG} [$master getName]]} {
            dict set clock_cells $name [list clock_gate $depth $gate]
            set below $name
        } elseif {![$master isBlock] && [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
            set kind [expr {[regexp $balance_names $name] ? "clock_balance" : "clock_tree"}]
            dict set clock_cells $name [list $kind $depth $gate]
            set below $gate
        } else {
            dict set sinks $name [list [[$iterm getMTerm] getName] $depth $gate]
            continue
        }
        set output [output_net $inst]
        if {$output ne "NULL"} {
            lappend pending [list $output [expr {$depth + 1}] $below]
        }
    }
}
puts [format "clock        %d gates, buffers and loads, %d sinks" [dict size $clock_cells] [dict size $sinks]]

# ----------------------------------------------------------------------
# Power of every cell
# ----------------------------------------------------------------------

proc cell_group {name master} {
    global clock_cells
    if {[$master isBlock]} {
        return macro
    }
    if {[dict exists $clock_cells $name]} {
        return [lindex [dict get $clock_cells $name] 0]
    }
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} [$master getName]]} {
        return register
    }
    if {[$master getType] ne "CORE"} {
        return physical
    }
    if {[regexp {^hold} $name]} {
        return hold
    }
    if {[regexp {^(place|wire|rebuffer|split|clone|load_slew)\d} $name]} {
        return repair
    }
    if {[regexp {^(input|output|scan_in_buffer|scan_out_buffer|scan_out_gate)} $name]} {
        return port_buffer
    }
    return logic
}

set scene [sta::cmd_scene]
set cells [dict create]
foreach inst [get_cells *] {
    set db_inst [sta::sta_to_db_inst $inst]
    set name    [$db_inst getName]
    set master  [$db_inst getMaster]
    set power   [lrange [sta::instance_power $inst $scene] 0 3]
    if {[lindex $power 3] == 0.0 && [$master getType] ne "CORE" && ![$master isBlock]} continue
    dict set cells $name [list [$master getName] [cell_group $name $master] $power $inst]
}
set design_before [sta::design_power $scene]

# ----------------------------------------------------------------------
# Register clock pins
# ----------------------------------------------------------------------

# The timer gives no power per pin. The clock pins of the registers are
# made nearly idle and the drop of each register's internal power taken
# as its clock pin's share. Scaling the activity of the only related pin
# leaves the weights of the output arcs, and so their power, as they were.
# Pins on a branch with no clock gate take the activity of their clock in
# place of the annotated one, so each clock is also defined again with a
# period a million times longer.
set clock_pins {}
dict for {name cell} $cells {
    if {[lindex $cell 1] eq "register" && [dict exists $sinks $name]} {
        lappend clock_pins [sta::find_pin "$name/[lindex [dict get $sinks $name] 0]"]
    }
}
set_power_activity -pins $clock_pins -density 1e-12 -duty 0.5
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    create_clock -name $clock_name -period [expr {[get_property $clock period] * 1e6}] [get_property $clock sources]
    set_propagated_clock [get_clocks $clock_name]
}

set clock_pin_power [dict create]
set others_change 0.0
dict for {name cell} $cells {
    set after [sta::instance_power [lindex $cell 3] $scene]
    set group [lindex $cell 1]
    if {$group eq "register"} {
        dict set clock_pin_power $name [expr {[lindex $cell 2 0] - [lindex $after 0]}]
    } elseif {$group in {hold repair port_buffer logic physical}} {
        set others_change [expr {$others_change + abs([lindex $after 3] - [lindex $cell 2 3])}]
    }
}
puts [format "clock pins   %d registers idled, cells off the clock network moved by %.3g mW in all" \
    [dict size $clock_pin_power] [expr {1e3 * $others_change}]]
if {$others_change > 1e-12} {
    fail "idling the register clock pins moved the power of cells off the clock network"
}

# ----------------------------------------------------------------------
# Cell table
# ----------------------------------------------------------------------

# One line a cell, with the loads of its output for the unit attribution
set handle [open $::env(BREAKDOWN_CELLS) w]
puts $handle [join {name master group internal switching leakage total clock_pin depth gate loads} "\t"]
dict for {name cell} $cells {
    lassign $cell master group power
    set clock_pin [expr {[dict exists $clock_pin_power $name] ? [dict get $clock_pin_power $name] : 0.0}]
    set depth "-"
    set gate  "-"
    if {[dict exists $clock_cells $name]} {
        lassign [dict get $clock_cells $name] kind depth gate
    } elseif {[dict exists $sinks $name]} {
        lassign [dict get $sinks $name] pin depth gate
    }
    set loads {}
    set db_inst [$block findInst $name]
    foreach iterm [$db_inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
            }
        }
        foreach port [[$iterm getNet] getBTerms] {
            lappend loads "port:[$port getName]"
        }
    }
    puts $handle [join [concat [list $name $master $group] $power [list $clock_pin $depth $gate [join $loads ,]]] "\t"]
}
close $handle

# ----------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------

set rows {
    clock_gate    "Clock gates (ICG)"
    clock_tree    "Clock tree buffers and inverters"
    clock_balance "Clock balancing and delay cells"
    clock_pin     "Register clock pins"
    register      "Registers, data and output"
    hold          "Hold and delay cells"
    repair        "Repair buffers"
    port_buffer   "Port and scan buffers"
    logic         "Logic"
    physical      "Physical cells"
    macro         "SRAM macros"
}
set sums [dict create]
foreach {key label} $rows {
    dict set sums $key {0 0.0 0.0 0.0 0.0}
}
proc add_power {key count power} {
    global sums
    set sum [dict get $sums $key]
    set total [list [expr {[lindex $sum 0] + $count}]]
    foreach index {0 1 2 3} {
        lappend total [expr {[lindex $sum [expr {$index + 1}]] + [lindex $power $index]}]
    }
    dict set sums $key $total
}
dict for {name cell} $cells {
    lassign $cell master group power
    if {$group eq "register"} {
        set clock_pin [dict get $clock_pin_power $name]
        add_power clock_pin 0 [list $clock_pin 0.0 0.0 $clock_pin]
        set power [list [expr {[lindex $power 0] - $clock_pin}] [lindex $power 1] [lindex $power 2] \
            [expr {[lindex $power 3] - $clock_pin}]]
    }
    add_power $group 1 $power
}

set standard 0.0
set leakage  0.0
set grand    0.0
dict for {key sum} $sums {
    set grand [expr {$grand + [lindex $sum 4]}]
    if {$key ne "macro"} {
        set standard [expr {$standard + [lindex $sum 4]}]
        set leakage  [expr {$leakage + [lindex $sum 3]}]
    }
}
puts ""
puts [format "%-34s %6s %10s %10s %10s %10s %7s" Group Cells "Internal" "Switching" "Leakage" "Total mW" "Share"]
foreach {key label} $rows {
    lassign [dict get $sums $key] count internal switching cell_leakage total
    set share [expr {$key eq "macro" ? "-" : [format "%.1f%%" [expr {100.0 * $total / $standard}]]}]
    puts [format "%-34s %6s %10.4f %10.4f %10.4f %10.4f %7s" $label [expr {$count ? $count : "-"}] [expr {1e3 * $internal}] \
        [expr {1e3 * $switching}] [expr {1e3 * $cell_leakage}] [expr {1e3 * $total}] $share]
}
puts [format "%-34s %6s %10s %10s %10.4f %10.4f" "Standard cells" "" "" "" [expr {1e3 * $leakage}] [expr {1e3 * $standard}]]

# Rows against the timer's own total, before the clock pins were changed.
# Its total and the sum of its own groups differ by about 0.01%.
set reported [lindex $design_before 3]
puts [format "FIGURE breakdown_standard_mw %.3f" [expr {1e3 * $standard}]]
puts [format "FIGURE breakdown_total_mw %.4f against report_power %.4f, %+.4f mW" [expr {1e3 * $grand}] \
    [expr {1e3 * $reported}] [expr {1e3 * ($grand - $reported)}]]
if {abs($grand - $reported) > 5e-4 * $reported} {
    fail "groups add up to [format %.4f [expr {1e3 * $grand}]] mW, report_power gives [format %.4f [expr {1e3 * $reported}]] mW"
}

# ----------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------

if {[catch {exec python3 [file join [file dirname [info script]] power_units.py] --cells $::env(BREAKDOWN_CELLS)} units]} {
    fail "unit attribution failed: $units"
}

# Line by line, since the tool's own puts garbled a long block of text
puts ""
foreach line [split $units "\n"] {
    puts $line
}
puts "PASS"
