# ----------------------------------------------------------------------
# unit_placement.tcl    Placed instances and their loads as a table
# ----------------------------------------------------------------------

proc fail {message} {
    puts "FAIL"
    puts stderr "unit_placement: $message"
    exit 1
}

foreach name {UNIT_DB UNIT_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {![file exists $::env(UNIT_DB)]} {
    fail "$::env(UNIT_DB) not found"
}
if {[catch {read_db $::env(UNIT_DB)} message]} {
    fail "read_db: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$::env(UNIT_DB) holds no block"
}
set micron [expr {double([$block getDefUnits])}]

# ----------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# The database keeps no clock definitions, so the walk starts at the ports
# on nets that the tree builder marked as clock nets. Gates are kept apart
# from the buffers and inverters, since they belong to a unit.
set clock_cells [dict create]
set pending {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend pending $net
    }
}
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[dict exists $clock_cells [$inst getName]]} continue
        if {[regexp {^ICG} [$master getName]]} {
            dict set clock_cells [$inst getName] clock_gate
        } elseif {![$master isBlock] && [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
            dict set clock_cells [$inst getName] clock_tree
        } else {
            continue
        }
        set output [output_net $inst]
        if {$output ne "NULL"} {
            lappend pending $output
        }
    }
}
if {![dict size $clock_cells]} {
    fail "no clock buffer or gate found below the clock ports"
}

# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

proc box_row {kind name box} {
    global micron
    return [join [list $kind $name - \
        [format %.3f [expr {[$box xMin] / $micron}]] [format %.3f [expr {[$box yMin] / $micron}]] \
        [format %.3f [expr {([$box xMax] - [$box xMin]) / $micron}]] [format %.3f [expr {([$box yMax] - [$box yMin]) / $micron}]] - -] "\t"]
}

set handle [open $::env(UNIT_TABLE) w]
puts $handle [join {kind name master x y width height status loads} "\t"]
puts $handle [box_row die [$block getName] [$block getDieArea]]
puts $handle [box_row core [$block getName] [$block getCoreArea]]

set counts [dict create]
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [$inst getMaster]
    set type   [$master getType]
    if {[$master isBlock]} {
        set kind sram
    } elseif {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
        set kind physical
    } elseif {[dict exists $clock_cells $name]} {
        set kind [dict get $clock_cells $name]
    } else {
        set kind cell
    }
    dict incr counts $kind

    # Physical cells drive nothing, so their loads are not looked up
    set loads {}
    if {$kind ne "physical"} {
        foreach iterm [$inst getITerms] {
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
    }

    set box [$inst getBBox]
    puts $handle [join [list $kind $name [$master getName] \
        [format %.3f [expr {[$box xMin] / $micron}]] [format %.3f [expr {[$box yMin] / $micron}]] \
        [format %.3f [expr {([$box xMax] - [$box xMin]) / $micron}]] [format %.3f [expr {([$box yMax] - [$box yMin]) / $micron}]] \
        [$inst getPlacementStatus] [join $loads ,]] "\t"]
}
close $handle

dict for {kind count} $counts {
    puts [format "%-12s %7d" $kind $count]
}
if {![dict exists $counts sram] || ![dict exists $counts cell]} {
    fail "$::env(UNIT_DB) holds no SRAM or no standard cell"
}
puts "PASS"
