# ----------------------------------------------------------------------
# check_floorplan.tcl    Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------

# Run through the flow's environment (make check-floorplan), which gives
# the settings and the LEFs:
#   CHECK_DESIGN   placed database (.odb) or DEF (.def)
#   CHECK_SIZE     outline report written when the floorplan was sized
#   CHECK_PLAN     chain plan of the stitcher (SCAN_PLAN_ONLY=1), given when
#                  the design is a global placement, not yet stitched or legal
#   CHECK_PENDING  the open sign-off items (signoff/pending), which list misses

if {[file extension $::env(CHECK_DESIGN)] eq ".def"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_def $::env(CHECK_DESIGN)
} else {
    read_db $::env(CHECK_DESIGN)
}

set plan [expr {[info exists ::env(CHECK_PLAN)] ? $::env(CHECK_PLAN) : ""}]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# A miss is listed when the open items have a row of the item's name. A
# listed miss is printed as MISS and does not fail the check; a listed
# item that passes fails it, so that the listing goes when the miss does.
set listed {}
set misses 0
if {[catch {open $::env(CHECK_PENDING)} pending]} {
    puts "FAIL         pending                      the open items (CHECK_PENDING) cannot be read"
    exit 1
}
foreach line [split [read $pending] "\n"] {
    if {[regexp {^([a-z0-9-]+)\s} $line -> row]} {
        lappend listed $row
    }
}
close $pending

set failures 0
proc verdict {item passed detail {row ""}} {
    if {$passed eq "skip"} {
        puts [format "%-12s %-28s %s" "NOT CHECKED" $item $detail]
        return
    }
    set is_listed [expr {$row ne "" && [lsearch -exact $::listed $row] >= 0}]
    if {$passed && $is_listed} {
        puts [format "%-12s %-28s %s" "FAIL" $item "$detail; passes, but signoff/pending lists it as $row"]
        incr ::failures
    } elseif {$passed} {
        puts [format "%-12s %-28s %s" "PASS" $item $detail]
    } elseif {$is_listed} {
        puts [format "%-12s %-28s %s" "MISS" $item "$detail; a listed miss, signoff/pending row $row"]
        incr ::misses
    } else {
        puts [format "%-12s %-28s %s" "FAIL" $item $detail]
        incr ::failures
    }
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------

set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area   [expr {$core_width * $core_height}]

set size [open $::env(CHECK_SIZE)]
set cell_area  ""
set macro_area ""
foreach line [split [read $size] "\n"] {
    regexp {^standard cell area\s+([0-9.]+)} $line -> cell_area
    regexp {^macro area\s+([0-9.]+)} $line -> macro_area
}
close $size
if {$cell_area eq "" || $macro_area eq ""} {
    verdict utilization 0 "areas missing from $::env(CHECK_SIZE)"
} else {
    set utilization [expr {($cell_area + $macro_area) / $core_area}]
    set ceiling $::env(FLOORPLAN_UTILIZATION_MAX)
    verdict utilization [expr {$utilization <= $ceiling}] \
        [format "(%.1f + %.1f) / %.1f um2 = %.2f%%, at most %.0f%%" $cell_area $macro_area $core_area \
            [expr {100 * $utilization}] [expr {100 * $ceiling}]] start-utilization
}

# The frozen outline of the specification, section 11.1
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
verdict "outline" [expr {abs($core_width - 221.292) < 0.001 && abs($core_height - 138.240) < 0.001 \
    && abs($die_width - 225.612) < 0.001 && abs($die_height - 142.560) < 0.001}] \
    [format "core %.3f x %.3f um, die %.3f x %.3f um (%.1f um2), long side south" \
        $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}]]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

proc find_macro {patterns} {
    set found {}
    foreach pattern $patterns {
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
                lappend found $inst
            }
        }
    }
    return $found
}

set transform [find_macro $::env(TRANSFORM_MEMORIES)]
set profile   [find_macro $::env(PROFILE_MEMORY)]
set history   [find_macro $::env(HISTORY_MEMORIES)]
verdict "macros found" [expr {[llength $transform] == 2 && [llength $profile] == 1 && [llength $history] == 2}] \
    "[llength $transform] transform, [llength $profile] profile, [llength $history] history"

set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set sliver   [expr {round($::env(MACRO_SLIVER) * $dbu)}]

if {[llength $transform] == 2} {
    lassign $transform buffer0 buffer1
    set box0 [$buffer0 getBBox]
    set box1 [$buffer1 getBBox]
    set channel [microns [expr {[$box1 xMin] - [$box0 xMax]}]]
    verdict "transform orientation" [expr {[$buffer0 getOrient] eq "MY" && [$buffer1 getOrient] eq "R0"}] \
        "[$buffer0 getOrient] and [$buffer1 getOrient], pins facing the channel"
    verdict "transform channel" [expr {$channel >= 25.0 && $channel <= 30.0}] [format "%.3f um" $channel]
    verdict "transform place" [expr {[$box0 yMin] - [$core yMin] < $sliver && [$box1 yMin] - [$core yMin] < $sliver \
        && [$box1 xMax] < $middle_x}] "south edge, west half"
}
if {[llength $profile] == 1} {
    set box [$profile getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    verdict "profile orientation" [expr {[$profile getOrient] eq "R0"}] "[$profile getOrient], pins west to the transform"
    verdict "profile place" [expr {[$core yMax] - [$box yMax] < $sliver && abs($centre - $middle_x) < $dbu}] \
        [format "north edge, centre %.3f um off" [microns [expr {$centre - $middle_x}]]]
}
if {[llength $history] == 2} {
    set facing 1
    set corner 1
    foreach inst $history {
        set box [$inst getBBox]
        if {[$inst getOrient] ne "R0"} { set facing 0 }
        if {[$box xMin] < $middle_x || [$box yMin] < $middle_y - 50 * $dbu || [$core xMax] - [$box xMax] > $sliver} { set corner 0 }
    }
    verdict "history orientation" $facing "pins west to the tracker"
    verdict "history place" $corner "north-east, on the east edge"
}

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------

# Rows stop the halos short of every macro and no cell sits in them. The
# long edges, one of which carries the pins, keep the wider halo.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu) - 1}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu) - 1}]
set macros [find_macro *]
set row_hits 0
set cell_hits 0
foreach inst $macros {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $halo_x}]
    set y1 [expr {[$box yMin] - $halo_y}]
    set x2 [expr {[$box xMax] + $halo_x}]
    set y2 [expr {[$box yMax] + $halo_y}]
    foreach row [$block getRows] {
        set rect [$row getBBox]
        if {[$rect xMin] < $x2 && [$rect xMax] > $x1 && [$rect yMin] < $y2 && [$rect yMax] > $y1} {
            incr row_hits
        }
    }
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
        set rect [$cell getBBox]
        if {[$rect xMin] < $x2 && [$rect xMax] > $x1 && [$rect yMin] < $y2 && [$rect yMax] > $y1} {
            incr cell_hits
        }
    }
}
verdict "keep-out settings" [expr {$::env(MACRO_ROWS_HALO_X) >= 4.0 && $::env(MACRO_ROWS_HALO_Y) >= 2.0}] \
    "$::env(MACRO_ROWS_HALO_X) um at the pin edges, $::env(MACRO_ROWS_HALO_Y) um at the ends"
if {$plan eq ""} {
    verdict "keep-outs" [expr {$row_hits == 0 && $cell_hits == 0}] "$row_hits rows and $cell_hits cells inside a halo"
} else {
    # Global placement leaves cells inside the halos, and detailed
    # placement moves them out, so only the rows are judged here
    verdict "keep-outs" [expr {$row_hits == 0}] "$row_hits rows inside a halo"
    verdict "keep-out cells" skip "$cell_hits cells inside a halo before legalization, judged on 3_place.odb"
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set edge_of  [dict create]
set place_of [dict create]
set layer_of [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            if {$y <= [$die yMin] + $dbu} {
                dict set edge_of $name south
                dict set place_of $name $x
            } elseif {$y >= [$die yMax] - $dbu} {
                dict set edge_of $name north
                dict set place_of $name $x
            } elseif {$x <= [$die xMin] + $dbu} {
                dict set edge_of $name west
                dict set place_of $name $y
            } elseif {$x >= [$die xMax] - $dbu} {
                dict set edge_of $name east
                dict set place_of $name $y
            }
            dict set layer_of $name [[$shape getTechLayer] getName]
        }
    }
}

set south [concat dmrs_valid dmrs_ready dmrs_first [bus dmrs_symbol 8] [bus dmrs_i 16] [bus dmrs_q 16] \
    coef_start [bus coef_symbol 8] coef_valid coef_ready coef_first coef_last [bus coef_i 16] [bus coef_q 16]]
set west  [concat reg_req reg_write [bus reg_addr 8] [bus reg_wdata 32] reg_ack [bus reg_rdata 32] \
    clk_core clk_reg rst_core_n rst_reg_n scan_en]
set north [concat [bus scan_in 16] [bus scan_out 16]]

foreach {edge pins} [list south $south west $west north $north] {
    set wrong {}
    foreach pin $pins {
        if {![dict exists $edge_of $pin] || [dict get $edge_of $pin] ne $edge} {
            lappend wrong $pin
        }
    }
    verdict "pins $edge" [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? "off the edge: [lrange $wrong 0 4]" : "[llength $pins] pins"}]
}

set order_breaks {}
set previous ""
foreach pin $south {
    if {![dict exists $place_of $pin]} continue
    if {$previous ne "" && [dict get $place_of $pin] <= [dict get $place_of $previous]} {
        lappend order_breaks "$previous/$pin"
    }
    set previous $pin
}
verdict "south pin order" [expr {![llength $order_breaks]}] \
    [expr {[llength $order_breaks] ? "out of order: [lrange $order_breaks 0 3]" : "west to east as in the interface"}]

set high_pins {}
dict for {pin layer} $layer_of {
    if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
        lappend high_pins "$pin ($layer)"
    }
}
verdict "pin layers" [expr {![llength $high_pins]}] \
    [expr {[llength $high_pins] ? [lrange $high_pins 0 4] : "M1 to M7"}]

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

verdict "routing setting" [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER)"

set allowed {M1 M2 M3 M4 M5 M6 M7}

# A via counts by its upper layer
proc shape_layer {shape} {
    if {![$shape isVia]} {
        return [[$shape getTechLayer] getName]
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getVia]
    }
    return [[$via getTopLayer] getName]
}

set high_signal 0
set high_supply 0
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[shape_layer $shape] ni $allowed} {
                incr high_signal
                break
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                set layer [[$shape getTechLayer] getName]
            } elseif {[$shape getTechVia] ne "NULL"} {
                set layer [[[$shape getTechVia] getTopLayer] getName]
            } else {
                set layer [[[$shape getBlockVia] getTopLayer] getName]
            }
            if {$layer ni $allowed} {
                if {$supply} { incr high_supply } else { incr high_signal }
            }
        }
    }
}
verdict "signal layers" [expr {$high_signal == 0}] "$high_signal nets with wires above M7"
verdict "supply layers" [expr {$high_supply == 0}] "$high_supply supply shapes above M7"

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# A chain runs from scan_in[i] through SI and QN of each scan flop, past
# buffers, inverters and lockup latches, to scan_out[i], at the end through
# the input A of the gate that holds the port low in function mode
proc chain_next {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDF* $master]} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB|DLL|DHL)} $master] || ([string match AND2* $master] && $pin eq "A")} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[chain_next [$out getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    return $found
}

# The clock pin is traced back through gates, buffers and inverters to a port
proc clock_port {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [clock_port [[$inst findITerm CLK] getNet]]
        }
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    return [clock_port [$input getNet]]
                }
            }
        }
    }
    return ""
}

# The cell that drives a chain net, looking back past buffers
proc chain_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [chain_driver [[$inst findITerm A] getNet]]
        }
        return $inst
    }
    return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}

set stitched 0
foreach bit [bus scan_in 16] {
    set bterm [$block findBTerm $bit]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL" && [llength [chain_next [$bterm getNet]]]} {
        set stitched 1
    }
}

# Flops of each chain by name, from the plan or the netlist
set chain_names [dict create]

if {$plan ne ""} {
    # Each flop of the plan is held to the database by name and by the
    # clock traced from its pin
    set clock_of [dict create]
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            dict set clock_of [$inst getName] [clock_port [[$inst findITerm CLK] getNet]]
        }
    }

    set problems {}
    set entries  [dict create]
    set file     [open $plan]
    set number   0
    foreach line [split [read $file] "\n"] {
        incr number
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[regexp {^([0-9]+) ([0-9]+) (\S+) (port|flop|latch) (\S+)$} $line -> chain position element kind clock]} {
            dict lappend entries $chain [list $position $element $kind $clock]
        } else {
            lappend problems "line $number unreadable"
        }
    }
    close $file

    # Chain ports as the interface gives them
    foreach port [concat [bus scan_in 16] [bus scan_out 16]] {
        set bterm [$block findBTerm $port]
        set direction [expr {[string match scan_in* $port] ? "INPUT" : "OUTPUT"}]
        if {$bterm eq "NULL" || [$bterm getIoType] ne $direction} {
            lappend problems "no [string tolower $direction] port $port"
        }
    }
    foreach chain [dict keys $entries] {
        if {$chain >= 16} {
            lappend problems "chain $chain has no ports"
        }
    }

    set reg_count [llength [lsearch -all -exact [dict values $clock_of] clk_reg]]
    set head_problems {}
    set chain_of [dict create]
    set lengths  {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set list {}
        if {[dict exists $entries $chain]} {
            set list [dict get $entries $chain]
        }
        set ends [list [lindex $list 0 1] [lindex $list end 1]]
        if {$ends ne [list "scan_in\[$chain\]" "scan_out\[$chain\]"]} {
            lappend problems "chain $chain runs from '[lindex $ends 0]' to '[lindex $ends 1]'"
        }
        set flops {}
        set index 0
        foreach entry $list {
            lassign $entry position element kind clock
            if {$position != $index} {
                lappend problems "chain $chain has position $position in place of $index"
                break
            }
            incr index
            if {$kind eq "port"} {
                if {$position != 0 && $position != [llength $list] - 1} {
                    lappend problems "chain $chain passes $element"
                }
                continue
            }

            # clk_reg flops, then the lockup latch, only at the head of chain 0
            set inner [expr {$position - 1}]
            if {$kind eq "latch"} {
                set actual "latch on $clock"
            } elseif {[dict exists $clock_of $element]} {
                set actual "flop on [dict get $clock_of $element]"
            } else {
                set actual "flop on no traced clock"
            }
            if {$chain == 0 && $inner < $reg_count} {
                set expected "flop on clk_reg"
            } elseif {$chain == 0 && $reg_count && $inner == $reg_count} {
                set expected "latch on clk_reg"
            } else {
                set expected "flop on clk_core"
            }
            if {$actual ne $expected} {
                lappend head_problems "chain $chain position $position: $actual, $expected expected"
            }
            if {$kind eq "latch"} continue

            if {![dict exists $clock_of $element]} {
                lappend problems "$element on chain $chain is no scan flop"
            } elseif {[dict exists $chain_of $element]} {
                lappend problems "$element on chains [dict get $chain_of $element] and $chain"
            } elseif {$clock ne [dict get $clock_of $element]} {
                lappend head_problems "$element planned on $clock, clocked by [dict get $clock_of $element]"
            }
            dict set chain_of $element $chain
            lappend flops $element
        }
        lappend lengths [llength $flops]
        dict set chain_names $chain $flops
    }

    set spread  [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    set covered [dict size $chain_of]
    if {$covered != $scan_flops} {
        set problems [linsert $problems 0 "$covered of $scan_flops scan flops on a chain"]
    }
    if {$spread > 1} {
        set problems [linsert $problems 0 "lengths differ by $spread"]
    }
    verdict "scan chains" [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : "16 chains of [lsort -integer -unique $lengths] flops in the plan"}]
    verdict "scan clock order" [expr {![llength $head_problems]}] \
        [expr {[llength $head_problems] ? [join [lrange $head_problems 0 3] "; "] : "chain 0 starts with $reg_count clk_reg flops and a lockup latch"}]
} elseif {!$stitched} {
    verdict "scan chains" skip "no chain stitched yet ($scan_flops scan flops)"
} else {
    set lengths {}
    set problems {}
    set covered 0
    set chain_flops [dict create]
    for {set chain 0} {$chain < 16} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set end ""
        dict set chain_flops $chain {}
        while {$net ne "NULL" && $length <= $scan_flops} {
            set next [chain_next $net]
            if {[llength $next] != 1} {
                lappend problems "chain $chain forks or breaks after $length flops"
                break
            }
            lassign [lindex $next 0] kind item
            if {$kind eq "port"} {
                set end $item
                break
            }
            incr length
            dict lappend chain_flops $chain $item
            set net [[$item findITerm QN] getNet]
        }
        if {$end ne "scan_out\[$chain\]"} {
            lappend problems "chain $chain ends at '$end'"
        }
        lappend lengths $length
        incr covered $length
    }
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > 1} { lappend problems "lengths differ by $spread" }
    if {$covered != $scan_flops} { lappend problems "$covered of $scan_flops scan flops on a chain" }
    verdict "scan chains" [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join $problems "; "] : "16 chains of [lsort -integer -unique $lengths] flops"}]

    # Register-clock flops at the head of chain 0, then one lockup latch
    # that is transparent while clk_reg is low
    set reg_count 0
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]] && [clock_port [[$inst findITerm CLK] getNet]] eq "clk_reg"} {
            incr reg_count
        }
    }
    set head_problems {}
    set chain_zero [dict get $chain_flops 0]
    set index 0
    foreach inst $chain_zero {
        set clock [clock_port [[$inst findITerm CLK] getNet]]
        set expected [expr {$index < $reg_count ? "clk_reg" : "clk_core"}]
        if {$clock ne $expected} {
            lappend head_problems "position $index on $clock"
            break
        }
        incr index
    }
    if {$reg_count && [llength $chain_zero] > $reg_count} {
        set handover [[[lindex $chain_zero [expr {$reg_count - 1}]] findITerm QN] getNet]
        set latches {}
        foreach iterm [$handover getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match DLL* $master] && [[$iterm getMTerm] getName] eq "D"} {
                lappend latches [$iterm getInst]
            }
        }
        set driver [chain_driver [[[lindex $chain_zero $reg_count] findITerm SI] getNet]]
        if {[llength $latches] != 1} {
            lappend head_problems "[llength $latches] low-transparent latches after the last clk_reg flop"
        } elseif {$driver ne [lindex $latches 0]} {
            lappend head_problems "first clk_core flop not fed by the lockup latch"
        } elseif {[clock_port [[[lindex $latches 0] findITerm CLK] getNet]] ne "clk_reg"} {
            lappend head_problems "lockup latch not clocked by clk_reg"
        }
    }
    verdict "scan clock order" [expr {![llength $head_problems]}] \
        [expr {[llength $head_problems] ? [join $head_problems "; "] : "chain 0 starts with $reg_count clk_reg flops and a lockup latch"}]

    dict for {chain flops} $chain_flops {
        set names {}
        foreach inst $flops {
            lappend names [$inst getName]
        }
        dict set chain_names $chain $names
    }
}

# A synchronizer's first stage feeds its own second stage and never ends
# a chain
if {[dict size $chain_names]} {
    set sync_problems {}
    set first_stages 0
    dict for {chain flops} $chain_names {
        set last [lindex $flops end]
        if {[regexp {_sync\.stage1\$} $last]} {
            lappend sync_problems "chain $chain ends on $last"
        }
        for {set index 0} {$index < [llength $flops] - 1} {incr index} {
            set name [lindex $flops $index]
            if {![regexp {^(.*_sync\.)stage1\$} $name -> prefix]} continue
            incr first_stages
            set follower [lindex $flops [expr {$index + 1}]]
            if {![regexp {^(.*_sync\.)stage2\$} $follower -> follower_prefix] || $follower_prefix ne $prefix} {
                lappend sync_problems "$name followed by $follower"
            }
        }
    }
    verdict "scan synchronizers" [expr {![llength $sync_problems] && $first_stages > 0}] \
        [expr {[llength $sync_problems] ? [join [lrange $sync_problems 0 3] "; "] : "$first_stages first stages, each followed by its second"}]
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$failures} {
    puts "FLOORPLAN CHECK FAILED: $failures items"
    exit 1
}
if {$misses} {
    puts "FLOORPLAN CHECK PASSED with $misses listed misses"
} else {
    puts "FLOORPLAN CHECK PASSED"
}
