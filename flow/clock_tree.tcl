# ----------------------------------------------------------------------
# clock_tree.tcl    Clock-tree procedures of the tree step, global route and ECO
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------

# The net at the top of a register's tree: a clock gate's output or the port
proc tree_root {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return $net
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
}

# Whether the scan input SI of a flop is fed, through buffers and delay
# cells, from a flop or lockup latch on another branch of the tree
proc scan_hop_crosses {inst} {
    set net [[$inst findITerm SI] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(SDF|DLL)} $master]} {
            set launch [[$driver findITerm CLK] getNet]
            set capture [[$inst findITerm CLK] getNet]
            if {$launch eq "NULL" || $capture eq "NULL"} {
                return 0
            }
            return [expr {[tree_root $launch] ne [tree_root $capture]}]
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# ----------------------------------------------------------------------
# Leaf buffers
# ----------------------------------------------------------------------

# The tree builder leaves leaf nets of up to 84 um over the sparse trees of
# free and enable registers. On the trial layout every clock pin with more
# than 60 ps of slew at the typical corner stood 25 um or more from its
# leaf driver, up to 257 ps (run r09), and the converged layout of run r10
# still had 186 ps on 121 pins. Registers over REACH um from their driver
# get a buffer of their own group, placed among them; a group gathers the
# far pins within GROUP um of its first pin. Used by the tree step and,
# for what legalization and repair leave, by the ECO round.

# Far register clock pins, grouped: a list of groups of {iterm x y}
proc clock_leaf_groups {reach group} {
    set block       [ord::get_db_block]
    set leaf_reach  [ord::microns_to_dbu $reach]
    set group_reach [ord::microns_to_dbu $group]
    set groups {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        lassign [$driver getAvgXY] found driver_x driver_y

        set far {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![regexp {^(SDF|DLL)} [[[$iterm getInst] getMaster] getName]]} continue
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_reach} {
                lappend far [list $iterm $x $y]
            }
        }

        while {[llength $far]} {
            lassign [lindex $far 0] seed seed_x seed_y
            set members {}
            set rest    {}
            foreach entry $far {
                lassign $entry iterm x y
                if {abs($x - $seed_x) + abs($y - $seed_y) <= $group_reach} {
                    lappend members $entry
                } else {
                    lappend rest $entry
                }
            }
            lappend groups $members
            set far $rest
        }
    }
    return $groups
}

# One BUFx4 for each group, at the centre of its pins; returns the number
# of pins moved behind a leaf buffer. The buffer hangs on the net above its
# leaf driver, in that driver's place: behind the leaf driver, the free
# registers' sparse tree arrived 35 to 63 ps after the mean, the stream
# port registers among them (run r11, first tree), where delay balancing
# can only delay the early ones.
proc insert_clock_leaves {groups name} {
    set moved 0
    foreach members $groups {
        set pins  {}
        set sum_x 0.0
        set sum_y 0.0
        foreach entry $members {
            lassign $entry iterm x y
            lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $members]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -buffer_name $name \
            -location [list [ord::dbu_to_microns [expr {round($sum_x / $count)}]] \
                            [ord::dbu_to_microns [expr {round($sum_y / $count)}]]]
        set leaf_net [[lindex [lindex $members 0] 0] getNet]
        $leaf_net setSigType CLOCK
        lift_clock_leaf $leaf_net
        incr moved $count
    }
    return $moved
}

# The driver of a net, or an empty string for a port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Moves the input of the leaf buffer that drives a net to the net above
# the leaf driver, where that driver is a buffer
proc lift_clock_leaf {net} {
    set buffer [net_driver $net]
    if {$buffer eq ""} return
    set input  [$buffer findITerm A]
    set driver [net_driver [$input getNet]]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} return
    set above [[$driver findITerm A] getNet]
    if {$above eq "NULL"} return
    $input disconnect
    $input connect $above
}
