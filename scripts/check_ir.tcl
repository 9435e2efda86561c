# ----------------------------------------------------------------------
# check_ir.tcl    Static IR drop per rail from the M8 crossings
# ----------------------------------------------------------------------

set limit_pct 3.0

proc fail {message} {
    puts "FIGURE ir_drop_pct n/a"
    puts "FAIL"
    puts stderr "check_ir: $message"
    exit 1
}

foreach name {IR_DB IR_SDC IR_SAIF IR_SCOPE IR_LIBS IR_RC IR_WORK IR_M8_PITCH IR_SUPPLY IR_MACRO_MW} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach path [concat $::env(IR_DB) $::env(IR_SDC) $::env(IR_SAIF) $::env(IR_RC) $::env(IR_LIBS)] {
    if {![file exists $path]} {
        fail "$path not found"
    }
}
set work   $::env(IR_WORK)
set pitch  $::env(IR_M8_PITCH)
set supply $::env(IR_SUPPLY)
file mkdir $work

# ----------------------------------------------------------------------
# Design and full-load power at typical
# ----------------------------------------------------------------------

foreach library $::env(IR_LIBS) {
    read_liberty $library
}
read_db $::env(IR_DB)
read_sdc $::env(IR_SDC)
source $::env(IR_RC)
estimate_parasitics -placement
read_saif -scope $::env(IR_SCOPE) $::env(IR_SAIF)

# Activity from another database would leave most pins to be guessed
with_output_to_variable annotation {
    report_activity_annotation
}
if {![regexp -line {^\s*saif\s+(\d+)\s*$} $annotation -> annotated] ||
    ![regexp -line {^\s*unannotated\s+(\d+)\s*$} $annotation -> unannotated]} {
    fail "no annotation counts after reading $::env(IR_SAIF)"
}
set annotated_pct [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
puts [format "activity on %.1f%% of the pins" $annotated_pct]
if {$annotated_pct < 95.0} {
    fail "$::env(IR_SAIF) covers only [format %.1f $annotated_pct]% of the pins of $::env(IR_DB)"
}

# The SRAM view carries no usable power, so each macro is given the
# budget of IR_MACRO_MW instead
set block [ord::get_db_block]
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(IR_MACRO_MW) / 1000.0}]
        incr macros
    }
}
report_power

# ----------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------

# The level above runs M8 straps of each rail across the block's M7
# supply pins, VDD a quarter pitch and VSS three quarters of a pitch
# above each multiple of the pitch. A rail is fed only where one of its
# M8 straps crosses one of its own M7 straps.
set units [$block getDefUnits]
set die   [$block getDieArea]

proc feed_points {net_name phase} {
    global block units die pitch supply
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "no net $net_name"
    }
    set voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
    set points {}
    set straps 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
                continue
            }
            incr straps
            set x0 [expr {double([$wire xMin]) / $units}]
            set x1 [expr {double([$wire xMax]) / $units}]
            set y0 [expr {double([$wire yMin]) / $units}]
            set y1 [expr {double([$wire yMax]) / $units}]
            set upright [expr {($y1 - $y0) > ($x1 - $x0)}]
            set width   [expr {$upright ? $x1 - $x0 : $y1 - $y0}]
            set low     [expr {$upright ? $y0 : $x0}]
            set high    [expr {$upright ? $y1 : $x1}]
            set centre  [expr {$upright ? ($x0 + $x1) / 2.0 : ($y0 + $y1) / 2.0}]
            set first   [expr {int(floor($low / $pitch)) - 1}]
            for {set index $first} {($index + $phase) * $pitch <= $high} {incr index} {
                set along [expr {($index + $phase) * $pitch}]
                if {$along < $low + $width / 2.0 || $along > $high - $width / 2.0} {
                    continue
                }
                if {$upright} {
                    lappend points [format "%.3f,%.3f,%.3f,%.3f" $centre $along $width $voltage]
                } else {
                    lappend points [format "%.3f,%.3f,%.3f,%.3f" $along $centre $width $voltage]
                }
            }
        }
    }
    if {$straps == 0} {
        fail "$net_name has no M7 straps"
    }
    if {[llength $points] == 0} {
        fail "no M8 strap at a pitch of $pitch um crosses the M7 straps of $net_name"
    }
    set path [file join $::env(IR_WORK) $net_name.vsrc]
    set handle [open $path w]
    puts $handle [join $points "\n"]
    close $handle
    puts [format "%s: %d M7 straps, %d feed points at an M8 pitch of %.1f um" $net_name $straps [llength $points] $pitch]
    return $path
}

# ----------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------

# The drop is taken from the voltage of every supply pin that the solver
# writes, so that no report line has to be parsed
proc rail_drop {net_name phase} {
    global supply work
    set sources [feed_points $net_name $phase]
    set voltages [file join $work $net_name.voltage.csv]
    file delete -force $voltages
    set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
    analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltages
    if {![file exists $voltages]} {
        fail "analyze_power_grid wrote no voltages for $net_name"
    }
    set handle [open $voltages r]
    set header [gets $handle]
    if {![string match "Instance,Terminal,Layer,*Voltage*" $header]} {
        fail "unexpected header '$header' in $voltages"
    }
    set worst 0.0
    set pins 0
    while {[gets $handle line] >= 0} {
        set fields [split $line ","]
        set voltage [lindex $fields end]
        if {[llength $fields] < 6 || ![string is double -strict $voltage]} {
            fail "cannot read '$line' in $voltages"
        }
        set drop [expr {$net_name eq "VDD" ? $supply - $voltage : $voltage}]
        if {$drop > $worst} {
            set worst $drop
        }
        incr pins
    }
    close $handle
    if {$pins == 0} {
        fail "no supply pin voltages for $net_name"
    }
    puts [format "%s: %d pins, worst drop %.2f mV" $net_name $pins [expr {1000.0 * $worst}]]
    return $worst
}

set vdd_drop [rail_drop VDD 0.25]
set vss_drop [rail_drop VSS 0.75]

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set vdd_pct [expr {100.0 * $vdd_drop / $supply}]
set vss_pct [expr {100.0 * $vss_drop / $supply}]
puts "database $::env(IR_DB), activity $::env(IR_SAIF), $macros macros at $::env(IR_MACRO_MW) mW"
puts [format "FIGURE ir_drop_vdd_mv %.2f" [expr {1000.0 * $vdd_drop}]]
puts [format "FIGURE ir_drop_vss_mv %.2f" [expr {1000.0 * $vss_drop}]]
puts [format "FIGURE ir_drop_vdd_pct %.3f" $vdd_pct]
puts [format "FIGURE ir_drop_vss_pct %.3f" $vss_pct]
if {$vdd_pct > $limit_pct || $vss_pct > $limit_pct} {
    puts "FAIL"
    exit 1
}
puts "PASS"
