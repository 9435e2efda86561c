# ----------------------------------------------------------------------
# scan_stitch.tcl    Sixteen scan chains stitched by placement
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables place
load_design 3_3_place_gp_unstitched.odb 2_floorplan.sdc

set block  [ord::get_db_block]
set db     [ord::get_db]
set chains 16

set lockup_cell DLLx1_ASAP7_75t_L
set port_buffer BUFx2_ASAP7_75t_L
# Each chain ends at its port through an AND with scan_en, so that the
# port is low in function mode as the RTL ties it: in run r18 six chains
# ended on flops that the reset does not clear, and scan_out[5:0] stayed
# unknown throughout the four-state reset check
set out_gate    AND2x2_ASAP7_75t_L
set lockup_master [$db findMaster $lockup_cell]
set buffer_master [$db findMaster $port_buffer]
set gate_master   [$db findMaster $out_gate]
if {$lockup_master eq "NULL" || $buffer_master eq "NULL" || $gate_master eq "NULL"} {
    utl::error FLW 930 "no master for $lockup_cell, $port_buffer or $out_gate"
}
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 939 "scan_en reaches no cell"
}

# ----------------------------------------------------------------------
# Clock of each scan flop
# ----------------------------------------------------------------------

# The clock pin is traced back through gates and buffers to its port
proc clock_port {net} {
    global port_of
    set key [$net getName]
    if {[dict exists $port_of $key]} {
        return [dict get $port_of $key]
    }
    set port ""
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
    }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set port [clock_port [[$inst findITerm CLK] getNet]]
            } elseif {[regexp {^(BUF|INV)} $master]} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        set port [clock_port [$input getNet]]
                    }
                }
            }
        }
    }
    dict set port_of $key $port
    return $port
}

set port_of    [dict create]
set core_flops {}
set reg_flops  {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    switch -- $port {
        clk_core { lappend core_flops $inst }
        clk_reg  { lappend reg_flops $inst }
        default  { utl::error FLW 931 "[$inst getName] is clocked from '$port'" }
    }
}
set total [expr {[llength $core_flops] + [llength $reg_flops]}]

# ----------------------------------------------------------------------
# Items: single flops and synchronizer pairs
# ----------------------------------------------------------------------

# A synchronizer's second stage follows its first, so that no chain ends
# on a first stage and the first stage feeds only its own second stage
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc make_items {flops} {
    set by_name [dict create]
    foreach inst $flops {
        dict set by_name [$inst getName] $inst
    }
    set paired [dict create]
    set items {}
    foreach inst $flops {
        set name [$inst getName]
        if {[dict exists $paired $name]} continue
        if {[regexp {^(.*_sync\.)stage1\$} $name -> prefix]} {
            set second ""
            dict for {other other_inst} $by_name {
                if {[regexp {^(.*_sync\.)stage2\$} $other -> other_prefix] && $other_prefix eq $prefix} {
                    set second $other_inst
                }
            }
            if {$second eq ""} {
                utl::error FLW 932 "no second stage for $name"
            }
            dict set paired [$second getName] 1
            lappend items [list [centre $inst] [list $inst $second]]
        } elseif {![regexp {_sync\.stage2\$} $name]} {
            lappend items [list [centre $inst] [list $inst]]
        }
    }
    foreach inst $flops {
        set name [$inst getName]
        if {[regexp {_sync\.stage2\$} $name] && ![dict exists $paired $name]} {
            lappend items [list [centre $inst] [list $inst]]
        }
    }
    return $items
}

set reg_items  [make_items $reg_flops]
set core_items [make_items $core_flops]

# ----------------------------------------------------------------------
# Chain lengths and strips
# ----------------------------------------------------------------------

# Chains differ by one flop at most. The register-clock flops head chain
# 0, and the core-clock flops fill the chains in strips from west to east.
set base  [expr {$total / $chains}]
set extra [expr {$total % $chains}]

set core_items [lsort -integer -index {0 0} $core_items]
set strips {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set target [expr {$base + ($chain < $extra ? 1 : 0)}]
    if {$chain == 0} {
        set target [expr {$target - [llength $reg_flops]}]
    }
    set strip {}
    set count 0
    while {$count < $target && [llength $core_items]} {
        set index 0
        while {$index < [llength $core_items] \
                && $count + [llength [lindex $core_items $index 1]] > $target} {
            incr index
        }
        if {$index == [llength $core_items]} {
            break
        }
        set item [lindex $core_items $index]
        set core_items [lreplace $core_items $index $index]
        lappend strip $item
        incr count [llength [lindex $item 1]]
    }
    if {$count != $target} {
        utl::error FLW 933 "chain $chain takes $count core flops of $target"
    }
    lappend strips $strip
}
if {[llength $core_items]} {
    utl::error FLW 934 "[llength $core_items] items left after the last chain"
}

# ----------------------------------------------------------------------
# Order within a strip
# ----------------------------------------------------------------------

# Flops on one clock gate share a branch of the tree, and a hop between
# branches sees their skew as a hold miss at the fast corner. Within a
# strip the flops are therefore taken gate by gate: the gates' groups go
# down the west half and up the east half by their centres, and each
# group's flops row by row with the direction of travel alternating, so
# that both ends of a chain lie to the north.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc serpentine {items direction} {
    global row_height
    set keyed {}
    foreach item $items {
        lassign [lindex $item 0] x y
        set row [expr {$y / $row_height}]
        if {$direction eq "down"} {
            set row [expr {-$row}]
        }
        set along [expr {($row % 2) ? -$x : $x}]
        lappend keyed [list $row $along $item]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# The clock net of an item's first flop: a gate's output, or the port
proc branch_of {item} {
    return [[[[lindex [lindex $item 1] 0] findITerm CLK] getNet] getName]
}

proc strip_order {items} {
    set groups [dict create]
    foreach item $items {
        dict lappend groups [branch_of $item] $item
    }
    # A group stands as one item at its centre, its flops in order
    set group_items {}
    dict for {branch members} $groups {
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign [lindex $member 0] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $members]
        set point [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        lappend group_items [list $point [serpentine $members down]]
    }
    set by_x [lsort -integer -index {0 0} $group_items]
    set half [expr {[llength $by_x] / 2}]
    set ordered {}
    foreach group [concat [serpentine [lrange $by_x 0 [expr {$half - 1}]] down] \
                          [serpentine [lrange $by_x $half end] up]] {
        lappend ordered {*}[lindex $group 1]
    }
    return $ordered
}

# ----------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------

# SCAN_PLAN_ONLY=1 writes the order to scan_plan.txt and stops before the
# first change, so that CI can judge the chains of an unstitched placement
set plan_only  [expr {[info exists ::env(SCAN_PLAN_ONLY)] && $::env(SCAN_PLAN_ONLY) eq "1"}]
set order_name [expr {$plan_only ? "scan_plan.txt" : "scan_chains.txt"}]
set order_file [open $::env(RESULTS_DIR)/$order_name w]
puts $order_file "# $order_name    Scan chain order, generated by flow/scan_stitch.tcl"
puts $order_file "# chain position element kind clock"
set chain_elements {}
set lockups 0
set crossings 0

for {set chain 0} {$chain < $chains} {incr chain} {
    set elements {}
    if {$chain == 0 && [llength $reg_items]} {
        foreach item [lsort -integer -decreasing -index {0 1} $reg_items] {
            foreach inst [lindex $item 1] {
                lappend elements [list $inst clk_reg]
            }
        }
        lappend elements [list lockup clk_reg]
    }
    foreach item [strip_order [lindex $strips $chain]] {
        foreach inst [lindex $item 1] {
            lappend elements [list $inst clk_core]
        }
    }
    lappend chain_elements $elements

    set position 0
    set flops 0
    set last ""
    puts $order_file "$chain $position scan_in\[$chain\] port -"
    foreach element $elements {
        lassign $element inst clock
        incr position
        if {$inst eq "lockup"} {
            puts $order_file "$chain $position scan_lockup_$chain latch $clock"
            incr lockups
            continue
        }
        if {$last ne "" && [[[$last findITerm CLK] getNet] getName] ne [[[$inst findITerm CLK] getNet] getName]} {
            incr crossings
        }
        set last $inst
        incr flops
        puts $order_file "$chain $position [$inst getName] flop $clock"
    }
    incr position
    puts $order_file "$chain $position scan_out\[$chain\] port -"

    utl::info FLW 935 [format "Chain %2d: %5d flops" $chain $flops]
}
close $order_file

if {$plan_only} {
    utl::info FLW 938 "Planned $total scan flops into $chains chains, no database written"
    exit
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

proc place_near {inst point} {
    lassign $point x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc port_point {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
}

proc flop_output {inst} {
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $output connect $net
    }
    return [$output getNet]
}

proc drive_from {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]

    # Input buffer at the port
    set input_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    place_near $input_buffer [port_point $scan_in]
    drive_from [$input_buffer findITerm A] [$scan_in getNet]
    set net [odb::dbNet_create $block "scan_chain_${chain}_head"]
    [$input_buffer findITerm Y] connect $net

    set last ""
    foreach element [lindex $chain_elements $chain] {
        set inst [lindex $element 0]
        if {$inst eq "lockup"} {
            # Transparent while clk_reg is low, so the bit launched by a
            # clk_reg edge is held for the clk_core flop until the next one
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
            place_near $latch [centre $last]
            drive_from [$latch findITerm D] $net
            drive_from [$latch findITerm CLK] [[$last findITerm CLK] getNet]
            set net [odb::dbNet_create $block "scan_chain_${chain}_lockup"]
            [$latch findITerm Q] connect $net
            continue
        }
        drive_from [$inst findITerm SI] $net
        set net [flop_output $inst]
        set last $inst
    }

    # Output gate at the port, in place of the tie that held it low: it
    # passes the chain while scan_en is high and holds the port low
    # otherwise
    set port_net [$scan_out getNet]
    foreach iterm [$port_net getITerms] {
        set driver [$iterm getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
        }
    }
    set output_gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    place_near $output_gate [port_point $scan_out]
    drive_from [$output_gate findITerm A] $net
    drive_from [$output_gate findITerm B] $scan_enable
    # and a buffer between the gate and the port, as sign-off wants of
    # every port (run r19 failed port_buffers on the 16 gates)
    set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$output_gate findITerm Y] connect $gated_net
    set output_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    place_near $output_buffer [port_point $scan_out]
    drive_from [$output_buffer findITerm A] $gated_net
    [$output_buffer findITerm Y] connect $port_net
}

global_connect

utl::info FLW 936 "Stitched $total scan flops ([llength $reg_flops] on clk_reg) into $chains chains with $lockups lockup latch"
utl::info FLW 937 "$crossings hops join flops of different clock branches"

orfs_write_db $::env(RESULTS_DIR)/3_3_place_gp.odb
