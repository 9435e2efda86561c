# ----------------------------------------------------------------------
# check_clock.tcl    Insertion delay, skew and port register arrivals
# ----------------------------------------------------------------------

set clock_name  clk_core
set port_limit  30.0
set stream_glob {dmrs_* coef_*}

proc fail {message} {
    puts "FIGURE port_arrival_spread_ps n/a"
    puts "FAIL"
    puts stderr "check_clock: $message"
    exit 1
}

foreach name {CLOCK_DB CLOCK_SDC CLOCK_CORNER CLOCK_LIBS CLOCK_RC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner $::env(CLOCK_CORNER)
foreach path [concat $::env(CLOCK_DB) $::env(CLOCK_SDC) $::env(CLOCK_RC) $::env(CLOCK_LIBS)] {
    if {![file exists $path]} {
        fail "$path not found"
    }
}

# ----------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------

# One corner a session, so that every library keeps its own name
foreach library $::env(CLOCK_LIBS) {
    read_liberty $library
}
read_db $::env(CLOCK_DB)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

source $::env(CLOCK_RC)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

if {[llength [get_clocks -quiet $clock_name]] == 0} {
    fail "$clock_name is not defined by $::env(CLOCK_SDC)"
}

# ----------------------------------------------------------------------
# Latency at the registers
# ----------------------------------------------------------------------

# The database escapes brackets in names and the timer does not
proc plain {name} {
    return [string map {\\ ""} $name]
}

# Standard-cell flops only; the SRAM clock pins are not registers here
proc clock_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    return $arrival
}

set arrivals [dict create]
foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {^(DFF|SDF)} $cell]} {
        continue
    }
    dict set arrivals [plain [get_full_name [get_cells -of_objects $pin]]] [clock_arrival $pin]
}
set count [dict size $arrivals]
if {$count == 0} {
    fail "no flop is clocked by $clock_name"
}

set values [dict values $arrivals]
set total 0.0
foreach value $values {
    set total [expr {$total + $value}]
}
set mean    [expr {$total / $count}]
set longest [tcl::mathfunc::max {*}$values]
set soonest [tcl::mathfunc::min {*}$values]

# ----------------------------------------------------------------------
# Port registers of both streams
# ----------------------------------------------------------------------

# An input register takes the port across the port buffer and the gate of
# its synchronous reset, so inputs are followed through two cells. An
# output register drives the port from QN across an inverter and the port
# buffer, so outputs are followed back through two buffers or inverters.
set block [ord::get_db_block]

proc is_flop {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc forward_flops {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_flop $inst]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend found [plain [$inst getName]]
            }
        } elseif {$depth < 2} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set found [concat $found [forward_flops [$output getNet] [expr {$depth + 1}]]]
                }
            }
        }
    }
    return $found
}

proc backward_flops {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_flop $inst]} {
            lappend found [plain [$inst getName]]
        } elseif {$depth < 2 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set found [concat $found [backward_flops [$input getNet] [expr {$depth + 1}]]]
                }
            }
        }
    }
    return $found
}

set port_registers [dict create]
set unregistered {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set stream 0
    foreach pattern $stream_glob {
        if {[string match $pattern $port]} {
            set stream 1
        }
    }
    if {!$stream} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        lappend unregistered $port
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        set flops [forward_flops $net 0]
    } else {
        set flops [backward_flops $net 0]
    }
    if {[llength $flops] == 0} {
        lappend unregistered $port
    }
    foreach flop $flops {
        dict set port_registers $flop $port
    }
}

if {[dict size $port_registers] == 0} {
    fail "no port register found on the dmrs and coef ports"
}

set worst 0.0
set worst_name ""
foreach flop [dict keys $port_registers] {
    if {![dict exists $arrivals $flop]} {
        fail "port register $flop is not a $clock_name flop"
    }
    set offset [expr {abs([dict get $arrivals $flop] - $mean)}]
    if {$offset > $worst} {
        set worst      $offset
        set worst_name $flop
    }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

# Liberty times of this kit are in ps
puts "database $::env(CLOCK_DB), corner $corner, clock $clock_name"
puts [format "flops %d, port registers %d on %s" $count [dict size $port_registers] [join $stream_glob ", "]]
if {[llength $unregistered] > 0} {
    puts "ports with no register within two cells: [lsort $unregistered]"
}
puts [format "latency mean %.1f ps, min %.1f ps, max %.1f ps" $mean $soonest $longest]
puts [format "worst port register %s at %.1f ps from the mean" $worst_name $worst]

puts [format "FIGURE clock_latency_mean_%s_ps %.1f" $corner $mean]
puts [format "FIGURE clock_latency_max_%s_ps %.1f" $corner $longest]
# Skew here is the spread of arrivals over all flops, not per path
puts [format "FIGURE clock_skew_%s_ps %.1f" $corner [expr {$longest - $soonest}]]
puts [format "FIGURE port_arrival_spread_%s_ps %.1f" $corner $worst]
if {$worst > $port_limit} {
    puts "FAIL"
    exit 1
}
puts "PASS"
