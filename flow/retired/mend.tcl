# ----------------------------------------------------------------------
# mend.tcl    Last electrical mends on the routed, swapped database
# ----------------------------------------------------------------------

# Retired: no make target, stage or CI step reads this file. It mended
# run r19's routed database, and the ECO round of flow/eco.tcl has taken
# its place since run r20. It runs as flow/mend.tcl at commit cae27ff,
# whose Makefile has its targets (make mended-final, make mended-signoff).

# Sign-off of run r19 failed on two electrical items that the swap stage
# cannot mend without a new footprint:
#   - the scan ports were driven by the chain-end AND gates with no buffer
#     between gate and port (port_buffers);
#   - two repair-buffer nets of 91 and 97 loads read up to 341 ps of slew
#     at SS and 370 ps at FF on the routed layout, against 320 ps.
# This stage puts a BUFx2 between each scan_out gate and its port, and
# splits each data net whose extracted slew exceeds slew_share of the
# limit: the half of its loads farther from the driver moves behind a
# BUFx8 at their centre. Unchanged cells are locked while the new ones are
# legalized, and only the changed nets lose their wires before the router
# runs again.
#
# The slews are read on the swap stage's extraction (5_4_routed.spef),
# whose wires the swaps left as they were; this session never extracts
# the database that it routes (flow/eco_extract.tcl). MEND_DRY=1 stops
# before the route.

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] grt_layers.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set report [open $::env(REPORTS_DIR)/5_5_mend.rpt w]

proc log {text} {
    puts $::report $text
    flush $::report
    utl::info FLW 990 $text
}

proc plain {name} {
    return [string map {\\ ""} $name]
}

proc sta_pin {iterm} {
    return [sta::find_pin "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

set slew_limit 320.0
set slew_share 0.90
set min_loads  16

# ----------------------------------------------------------------------
# Slew on the routed extraction
# ----------------------------------------------------------------------

set_propagated_clock [all_clocks]
foreach scene [sta::scenes] {
    read_spef -corner $scene $::env(RESULTS_DIR)/5_4_routed.spef
}

# Nets driven by a cell whose worst load pin slew, over both corners, is
# above the share of the limit
proc slow_nets {} {
    set found {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [llength $loads] < $::min_loads} continue
        set worst 0.0
        foreach iterm $loads {
            set pin [sta_pin $iterm]
            if {$pin eq ""} continue
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
        lappend found [list $net $driver $loads $worst]
    }
    return $found
}

set candidates {}
foreach entry [slow_nets] {
    lassign $entry net driver loads worst
    if {$worst > $slew_share * $slew_limit} {
        lappend candidates $entry
        log [format "slow net         %s: %d loads, %.1f ps, driver %s (%s)" [plain [$net getName]] [llength $loads] \
            $worst [plain [[$driver getInst] getName]] [[[$driver getInst] getMaster] getName]]
    }
}

# ----------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------

set original_status [dict create]
foreach inst [$block getInsts] {
    dict set original_status [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
global_route -start_incremental

set changed_nets {}
set new_insts {}

# A BUFx2 between each scan_out gate and its port
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
for {set chain 0} {$chain < 16} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$bterm getNet]
    set gate [$block findInst "scan_out_gate_$chain"]
    if {$gate eq "NULL"} {
        utl::error FLW 991 "no scan_out_gate_$chain"
    }
    set output [$gate findITerm Y]
    if {[$output getNet] ne $port_net} {
        utl::error FLW 992 "scan_out_gate_$chain does not drive scan_out\[$chain\]"
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    lassign [$gate getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set gate_net [odb::dbNet_create $block "scan_out_gated_$chain"]
    $output disconnect
    $output connect $gate_net
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm Y] connect $port_net
    lappend changed_nets $port_net $gate_net
    lappend new_insts $buffer
}
log "port buffers     16 BUFx2 between the scan_out gates and their ports"

# The far half of each slow net's loads behind a BUFx8 at their centre
set split_master [$db findMaster BUFx8_ASAP7_75t_L]
set index 0
foreach entry $candidates {
    lassign $entry net driver loads worst
    lassign [$driver getAvgXY] found driver_x driver_y
    set keyed {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        lappend keyed [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
    }
    set keyed [lsort -real -index 0 $keyed]
    set far [lrange $keyed [expr {[llength $keyed] / 2}] end]
    set sum_x 0.0
    set sum_y 0.0
    foreach item $far {
        set sum_x [expr {$sum_x + [lindex $item 2]}]
        set sum_y [expr {$sum_y + [lindex $item 3]}]
    }
    set count [llength $far]
    set buffer [odb::dbInst_create $block $split_master "mend_split_$index"]
    $buffer setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    $buffer setPlacementStatus PLACED
    set far_net [odb::dbNet_create $block "mend_split_net_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $far_net
    foreach item $far {
        set iterm [lindex $item 1]
        $iterm disconnect
        $iterm connect $far_net
    }
    lappend changed_nets $net $far_net
    lappend new_insts $buffer
    log [format "split            %s: %d of %d loads behind mend_split_%d" [plain [$net getName]] $count [llength $loads] $index]
    incr index
}

# ----------------------------------------------------------------------
# Legalization with the other cells locked
# ----------------------------------------------------------------------

set new_names [lmap inst $new_insts {$inst getName}]
foreach inst [$block getInsts] {
    if {[$inst getName] ni $new_names && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $original_status $name]} {
        $inst setPlacementStatus [dict get $original_status $name]
    }
}
set moved 0
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    log [format "placed           %s at %.3f %.3f" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
check_placement -verbose

# Only the changed nets lose their wires
foreach net $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
log "rerouted         [llength $changed_nets] nets"

if {[info exists ::env(MEND_DRY)] && $::env(MEND_DRY)} {
    close $report
    exit
}

# ----------------------------------------------------------------------
# Route, fill, write
# ----------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/5_5_mend_drc.rpt -droute_end_iter 30 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
close $report
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
