# ----------------------------------------------------------------------
# check_clock.tcl    Insertion delay, skew and port register arrivals
# ----------------------------------------------------------------------

set clock_name  clk_core
set port_limit  30.0
set port_glob  {dmrs_* coef_* scan_in* scan_out*}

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
# Port registers
# ----------------------------------------------------------------------

# The registers on the paths of the data ports: the streams and the scan
# ports. Each port is followed through any number of cells to the first
# flops, forwards from an input and backwards from an output, never
# through a clock gate or an SRAM. Clock, reset, scan enable and register
# port paths are not followed (the register port registers are on clk_reg).
# Flops of another clock met on the way (the clk_reg flops at the head of
# scan chain 0) are counted apart. Until run r12 this search stopped two
# cells from the port, found 35 registers on the streams only, and listed
# the ports it could not reach without judging them.
set block [ord::get_db_block]

proc is_flop {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc port_flops {net forward} {
    set found   {}
    set nets    [list $net]
    set visited [dict create]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [string match ICG* [$master getName]]} {
                continue
            }
            if {[is_flop $inst]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} {
                    lappend found [plain [$inst getName]]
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
    return [lsort -unique $found]
}

set port_registers [dict create]
set unregistered {}
set other_clock  0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set followed 0
    foreach pattern $port_glob {
        if {[string match $pattern $port]} {
            set followed 1
        }
    }
    if {!$followed} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        lappend unregistered $port
        continue
    }
    set flops [port_flops $net [expr {[$bterm getIoType] eq "INPUT"}]]
    foreach flop $flops {
        if {[dict exists $arrivals $flop]} {
            dict set port_registers $flop $port
        } else {
            incr other_clock
        }
    }
    if {![llength $flops]} {
        lappend unregistered $port
    }
}

# A data port that reaches no register is a failure to find one, not a
# pass
if {[llength $unregistered]} {
    fail "ports that reach no register: [lsort $unregistered]"
}
if {[dict size $port_registers] == 0} {
    fail "no port register found on the data ports"
}

set worst 0.0
set worst_name ""
foreach flop [dict keys $port_registers] {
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
puts [format "flops %d, port registers %d on %s (%d flops of other clocks on their paths)" $count \
    [dict size $port_registers] [join $port_glob ", "] $other_clock]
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
