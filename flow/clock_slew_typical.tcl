# ----------------------------------------------------------------------
# clock_slew_typical.tcl    Clock-pin slew at the typical corner
# ----------------------------------------------------------------------

# Run in a session of its own with only the typical libraries loaded:
#   SLEW_DB       database to time
#   SLEW_SDC      its constraints
#   SLEW_SPEF     extraction of its wires
#   SLEW_LIBS     typical Liberty files
#   SLEW_RC       layer resistance and capacitance for unextracted nets
#   SLEW_TARGET   pins above this slew (ps) are listed
#   SLEW_LIMIT    the limit (ps); with SLEW_STRICT=1 a pin above it fails
#   SLEW_LIST     file that receives the drivers of the listed pins

proc fail {message} {
    puts "FAIL"
    puts stderr "clock_slew_typical: $message"
    exit 1
}

foreach name {SLEW_DB SLEW_SDC SLEW_SPEF SLEW_LIBS SLEW_RC SLEW_TARGET SLEW_LIMIT SLEW_LIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach path [concat $::env(SLEW_DB) $::env(SLEW_SDC) $::env(SLEW_SPEF) $::env(SLEW_LIBS) $::env(SLEW_RC)] {
    if {![file exists $path]} {
        fail "$path not found"
    }
}

foreach library $::env(SLEW_LIBS) {
    read_liberty $library
}
read_db $::env(SLEW_DB)
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]
source $::env(SLEW_RC)
read_spef $::env(SLEW_SPEF)

# ----------------------------------------------------------------------
# Clock pins over the target
# ----------------------------------------------------------------------

set target $::env(SLEW_TARGET)
set limit  $::env(SLEW_LIMIT)
set worst      0.0
set worst_pin  ""
set over_limit 0
set drivers    [dict create]
# Standard-cell registers only, as the limit applies to them. The SRAMs'
# clock pins read about 90 ps here (run r15), within their own tables.
set pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend pins $pin
    }
}
if {[llength $pins] == 0} {
    fail "no register clock pin in $::env(SLEW_DB)"
}
foreach pin $pins {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
        set worst     $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
        incr over_limit
    }
    if {$slew <= $target} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set name [get_full_name [get_cells -of_objects $driver]]
        if {![dict exists $drivers $name] || [dict get $drivers $name] < $slew} {
            dict set drivers $name [list $slew [get_full_name $pin]]
        }
    }
}

set list [open $::env(SLEW_LIST) w]
dict for {name entry} $drivers {
    puts $list "$name [lindex $entry 0] [lindex $entry 1]"
}
close $list

puts [format "clock pins %d, worst slew %.1f ps at %s" [llength $pins] $worst $worst_pin]
puts [format "drivers of pins over %.1f ps: %d, pins over the %.1f ps limit: %d" $target \
    [dict size $drivers] $limit $over_limit]
if {[info exists ::env(SLEW_STRICT)] && $::env(SLEW_STRICT) eq "1" && $over_limit > 0} {
    fail "$over_limit clock pins over $limit ps at the typical corner"
}
