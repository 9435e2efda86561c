# ----------------------------------------------------------------------
# flow_check.tcl    Constraint, macro and supply checks after placement
# ----------------------------------------------------------------------

# Run through the flow's own environment, one mode a session:
#   FLOW_CHECK_DB    database to check
#   FLOW_CHECK_SDC   constraints read as committed
#   FLOW_CHECK_MODE  func checks every endpoint, shift only the names

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_CHECK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL: $message"
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Each pattern of a lookup must match something, or the reading stops.
# A lookup of objects by their owners has no pattern.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command checked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set patterns [lindex $args end]
        set options  [lrange $args 0 end-1]
        if {[string match -* $patterns] || [llength $args] == 0 || "-of_objects" in $args} {
            return [checked_COMMAND {*}$args]
        }
        foreach pattern $patterns {
            if {![llength [checked_COMMAND -quiet {*}$options $pattern]]} {
                error "COMMAND $pattern matches nothing"
            }
        }
        return [checked_COMMAND {*}$args]
    }]
}

if {[catch {read_sdc $::env(FLOW_CHECK_SDC)} message]} {
    fail "constraints: $message"
}

if {$::env(FLOW_CHECK_MODE) eq "func" && ![llength $failures]} {
    estimate_parasitics -placement
    set report [with_output_to_variable setup {
        check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    }]
    set setup [string trim $setup]
    if {$setup ne ""} {
        fail "check_setup:\n$setup"
    }
    set unconstrained [with_output_to_variable paths {
        report_checks -unconstrained -path_delay max -format end -group_path_count 20
    }]
    foreach line [split $paths "\n"] {
        if {[string match "*(unconstrained)*" $line] || [regexp {^\S+\s+\S+\s+-?\d.*\s+(unconstrained)} $line]} {
            fail "unconstrained path: [string trim $line]"
        }
    }
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 5} {
    fail "macros: [llength $macros] found, five expected"
}

foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    # Manufacturing grid, site columns and rows, relative to the core origin
    lassign [$inst getLocation] x y
    if {($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % $row_height} {
        fail "macro $name at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] is off the site and row grid"
    }
}

foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
if {$floating} {
    fail "supplies: $floating supply pins joined to no net"
}

# Cells are not yet on rows after global placement, so the grid itself is
# checked here and the cells' own contact after detailed placement
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "supplies: $net $message"
    }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {[llength $failures]} {
    puts "FLOW CHECK FAILED ($::env(FLOW_CHECK_MODE)): [llength $failures] items"
    exit 1
}
puts "FLOW CHECK PASSED ($::env(FLOW_CHECK_MODE))"
