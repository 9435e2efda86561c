# ----------------------------------------------------------------------
# cts_pre.tcl    Root gates, port registers and SRAM clocks before the tree
# ----------------------------------------------------------------------

# Clock wires are estimated on M5, where the tree is routed, instead of
# the platform's average over all layers
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# ----------------------------------------------------------------------
# Architectural gates at the root
# ----------------------------------------------------------------------

# The unit gates stand in a column just inside the core next to the
# clk_core pin, so that each unit's tree starts where the free flops'
# tree starts
set pin_box   [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set core      [$block getCoreArea]
set gate_x    [expr {[microns [$core xMin]] + 6.0}]
set gate_y    [microns [$pin_box yMin]]
set gate_step 0.54

set unit_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [regexp {gate\.gate$} [$inst getName]]} {
        lappend unit_gates $inst
    }
}
set row 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $unit_gates] {
    set offset [expr {($row % 2 ? 1 : -1) * (($row + 1) / 2) * $gate_step}]
    $inst setLocation [ord::microns_to_dbu $gate_x] [ord::microns_to_dbu [expr {$gate_y + $offset}]]
    $inst setPlacementStatus PLACED
    utl::info FLW 940 [format "Unit gate %-36s at %.2f %.2f" [$inst getName] $gate_x [expr {$gate_y + $offset}]]
    incr row
}

# ----------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------

# The registers on the paths of the stream and scan ports are listed here
# and brought to the tree's mean arrival once the tree is built. A buffer of their own ahead
# of the tree would make the tree builder skip the whole net.
proc is_flop {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}

# Registers reached from a net through logic, forwards or backwards
proc port_registers {net direction} {
    set found   [dict create]
    set visited [dict create]
    set nets    [list $net]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
            if {$direction eq "forward" && [$iterm isInputSignal]} {
                if {[is_flop $inst]} {
                    dict set found [$inst getName] $inst
                    continue
                }
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        lappend nets [$other getNet]
                    }
                }
            } elseif {$direction eq "backward" && [$iterm isOutputSignal]} {
                if {[is_flop $inst]} {
                    dict set found [$inst getName] $inst
                    continue
                }
                foreach other [$inst getITerms] {
                    if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                        lappend nets [$other getNet]
                    }
                }
            }
        }
    }
    return $found
}

set ::port_registers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(dmrs_|coef_|scan_in|scan_out)} $name] || [$bterm getNet] eq "NULL"} continue
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
    lappend ::port_registers {*}[dict keys [port_registers [$bterm getNet] $direction]]
}
set ::port_registers [lsort -unique $::port_registers]
utl::info FLW 941 "[llength $::port_registers] registers on the stream and scan port paths"

# ----------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own,
# clocked well ahead of the registers. Their clock pins are taken off
# here and joined to the register tree after it is built.
set ::sram_clocks [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} continue
    dict set ::sram_clocks [$inst getName] [$net getName]
    $clock_pin disconnect
    utl::info FLW 942 "SRAM [$inst getName] taken off [$net getName] for the tree"
}
