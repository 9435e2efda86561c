# ----------------------------------------------------------------------
# report_clock.tcl    Clock insertion delay and skew at the flops
# ----------------------------------------------------------------------

set clock_name clk_core

proc fail {message} {
    puts "FAIL"
    puts stderr "report_clock: $message"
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
# Report
# ----------------------------------------------------------------------

# Liberty times of this kit are in ps
puts "database $::env(CLOCK_DB), corner $corner, clock $clock_name"
puts [format "flops %d" $count]
puts [format "latency mean %.1f ps, min %.1f ps, max %.1f ps" $mean $soonest $longest]

puts [format "FIGURE clock_latency_mean_%s_ps %.1f" $corner $mean]
puts [format "FIGURE clock_latency_max_%s_ps %.1f" $corner $longest]
# Skew here is the spread of arrivals over all flops, not per path
puts [format "FIGURE clock_skew_%s_ps %.1f" $corner [expr {$longest - $soonest}]]
