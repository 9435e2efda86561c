# ----------------------------------------------------------------------
# check_views.tcl    Hand-off views read back as the top reads them
# ----------------------------------------------------------------------

# Run by make check-views, once for the layout and once for each corner:
#   VIEWS_STEP        layout or timing
#   VIEWS_DIR         folder of the views
#   VIEWS_DB          final database
#   VIEWS_WORK        folder for this check's files
#   VIEWS_INTERFACE   interface document (reStructuredText)
#   VIEWS_LAYERS      layer properties of the kit (.lyp), for the GDS
#   VIEWS_PYTHON      Python with the klayout module
#   VIEWS_CORNER      slow or fast, for the timing step
#   VIEWS_LIBS        Liberty files of that corner, for the timing step

set failures 0
proc verdict {item passed detail} {
    puts [format "%-5s %-10s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
    if {!$passed} {
        incr ::failures
    }
}

proc note {item detail} {
    puts [format "%-5s %-10s %s" NOTE $item $detail]
}

proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc first_few {items} {
    set shown [lrange $items 0 3]
    if {[llength $items] > 4} {
        lappend shown "and [expr {[llength $items] - 4}] more"
    }
    return [join $shown ", "]
}

# ======================================================================
# Layout
# ======================================================================

proc check_layout {} {
    global env

    read_db $env(VIEWS_DB)
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set ::dbu [$tech getDbUnitsPerMicron]
    set die   [$block getDieArea]

    # ------------------------------------------------------------------
    # Abstract
    # ------------------------------------------------------------------

    set lef $env(VIEWS_DIR)/muscovite.lef
    if {![file readable $lef]} {
        verdict a-size 0 "cannot read $lef"
        return
    }
    read_lef -library $lef
    set master NULL
    foreach library [[ord::get_db] getLibs] {
        if {[$library findMaster muscovite] ne "NULL"} {
            set master [$library findMaster muscovite]
        }
    }
    if {$master eq "NULL"} {
        verdict a-size 0 "no macro muscovite in $lef"
        return
    }

    # ------------------------------------------------------------------
    # Layout of the GDS
    # ------------------------------------------------------------------

    # Metal and cut layers above M7 belong to the top
    set top_level [[$tech findLayer M7] getNumber]
    set upper {}
    set block_layers {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] ni {ROUTING CUT}} {
            continue
        }
        if {[$layer getNumber] > $top_level} {
            lappend upper [$layer getName]
        } elseif {[$layer getType] eq "ROUTING"} {
            lappend block_layers [$layer getName]
        }
    }

    set gds_reader {
import re
import sys
import klayout.db as db

gds, properties, counted = sys.argv[1], sys.argv[2], sys.argv[3].split(",")
names = {}
for entry in re.findall(r"<properties>(.*?)</properties>", open(properties).read(), re.S):
    name = re.search(r"<name>\s*(?:\d+\s*/\s*\d+\s+)?(\S+)", entry)
    source = re.search(r"<source>\s*(\d+)/(\d+)", entry)
    if name and source:
        names[(int(source.group(1)), int(source.group(2)))] = name.group(1)

by_number = {}
for (layer, datatype), name in sorted(names.items()):
    by_number.setdefault(layer, name)
print("named", " ".join(sorted(set(names.values()))))

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
box = top.dbbox()
print("outline", top.name, box.left, box.bottom, box.right, box.top)
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = names.get((info.layer, info.datatype), by_number.get(info.layer, "%d/%d" % (info.layer, info.datatype)))
    box = top.dbbox_per_layer(index)
    if box.empty():
        continue
    count = -1
    if name in counted:
        count = 0
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
    print("layer", name, info.layer, info.datatype, count, box.left, box.bottom, box.right, box.top)
}
    set gds $env(VIEWS_DIR)/muscovite.gds
    set gds_read [expr {![catch {
        exec -ignorestderr $env(VIEWS_PYTHON) -c $gds_reader $gds $env(VIEWS_LAYERS) [join $upper ,]
    } gds_text]}]
    set outline {}
    set named {}
    array set occupied {}
    array set upper_shapes {}
    if {$gds_read} {
        foreach line [split $gds_text \n] {
            switch [lindex $line 0] {
                named {
                    set named [lrange $line 1 end]
                }
                outline {
                    set outline [lmap value [lrange $line 2 5] { expr {round($value * $::dbu)} }]
                }
                layer {
                    lassign $line - name layer datatype count left bottom right top
                    set box [lmap value [list $left $bottom $right $top] { expr {round($value * $::dbu)} }]
                    if {[info exists occupied($name)]} {
                        lassign $occupied($name) left0 bottom0 right0 top0
                        set box [list [expr {min($left0, [lindex $box 0])}] [expr {min($bottom0, [lindex $box 1])}] \
                            [expr {max($right0, [lindex $box 2])}] [expr {max($top0, [lindex $box 3])}]]
                    }
                    set occupied($name) $box
                    if {$count > 0} {
                        lappend upper_shapes($name) "$count on $layer/$datatype"
                    }
                }
            }
        }
        # The kit maps no GDS layer to the pad layer above M9
        set top_metal [[$tech findLayer M9] getNumber]
        set unnamed [lmap name [concat $block_layers $upper] {
            if {$name in $named || [[$tech findLayer $name] getNumber] > $top_metal} continue
            set name
        }]
        if {![llength $outline]} {
            set gds_read 0
            set gds_text "no outline in the reader's output"
        } elseif {[llength $unnamed]} {
            set gds_read 0
            set gds_text "no GDS layer named [join $unnamed {, }] in $env(VIEWS_LAYERS)"
        }
    }

    # ------------------------------------------------------------------
    # a. Size
    # ------------------------------------------------------------------

    set width  [$master getWidth]
    set height [$master getHeight]
    set size_text "LEF [microns $width] x [microns $height], die [microns [$die dx]] x [microns [$die dy]]"
    set size_ok [expr {$width == [$die dx] && $height == [$die dy] && [$die xMin] == 0 && [$die yMin] == 0}]
    if {$gds_read} {
        lassign $outline left bottom right top
        append size_text ", GDS [microns [expr {$right - $left}]] x [microns [expr {$top - $bottom}]] um"
        set size_ok [expr {$size_ok && $left == 0 && $bottom == 0 && $right == $width && $top == $height}]
    } else {
        append size_text " um, GDS unread: [lindex [split $gds_text \n] end]"
        set size_ok 0
    }
    verdict a-size $size_ok "$size_text (1/$::dbu um units)"

    # ------------------------------------------------------------------
    # b. Signal pins
    # ------------------------------------------------------------------

    if {[catch { read_interface $env(VIEWS_INTERFACE) } interface]} {
        verdict b-pins 0 "cannot read the interface document: $interface"
    } else {
        check_pins $master $interface
    }

    # ------------------------------------------------------------------
    # c. Obstructions and upper layers
    # ------------------------------------------------------------------

    array set obstruction {}
    foreach box [$master getObstructions] {
        set name [[$box getTechLayer] getName]
        set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[info exists obstruction($name)]} {
            lassign $obstruction($name) left bottom right top
            set edges [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
                [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
        }
        set obstruction($name) $edges
    }

    set uncovered {}
    set extents {}
    foreach name $block_layers {
        if {![info exists obstruction($name)]} {
            lappend uncovered "$name has no OBS"
            continue
        }
        lassign $obstruction($name) left bottom right top
        lappend extents $obstruction($name)
        if {$gds_read && ![info exists occupied($name)]} {
            lappend uncovered "$name has no GDS shape"
        } elseif {$gds_read} {
            lassign $occupied($name) used_left used_bottom used_right used_top
            if {$used_left < $left || $used_bottom < $bottom || $used_right > $right || $used_top > $top} {
                lappend uncovered "$name GDS [microns $used_left] [microns $used_bottom] [microns $used_right]\
                    [microns $used_top] outside OBS [microns $left] [microns $bottom] [microns $right] [microns $top]"
            }
        }
    }
    if {!$gds_read} {
        verdict c-obs 0 "GDS unread, so its occupied area is unknown"
    } elseif {[llength $uncovered]} {
        verdict c-obs 0 [first_few $uncovered]
    } else {
        set extents [lsort -unique $extents]
        set text "OBS on [lindex $block_layers 0] to [lindex $block_layers end] over\
            [join [lmap box $extents { join [lmap value $box { microns $value }] { } }] { / }] um\
            holds every GDS shape of those layers"
        if {[llength $extents] == 1} {
            lassign [lindex $extents 0] left bottom right top
            set open {}
            foreach {edge gap} [list west $left south $bottom east [expr {$width - $right}] north [expr {$height - $top}]] {
                if {$gap > 0} {
                    lappend open "$edge [microns $gap]"
                }
            }
            if {[llength $open]} {
                append text ", open at the edge: [join $open {, }] um"
            }
        }
        verdict c-obs 1 $text
    }

    set above {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] in $upper} {
                    lappend above "pin [$mterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getName] in $upper} {
            lappend above "OBS on [[$box getTechLayer] getName]"
        }
    }
    verdict c-lef-top [expr {![llength $above]}] \
        [expr {[llength $above] ? [first_few [lsort -unique $above]] : "no LEF shape on [join $upper {, }]"}]

    if {!$gds_read} {
        verdict c-gds-top 0 "cannot read $gds: [lindex [split $gds_text \n] end]"
    } else {
        set found {}
        foreach name [lsort [array names upper_shapes]] {
            lappend found "$name [join $upper_shapes($name) {, }]"
        }
        set mapped [lmap name $upper { if {$name ni $named} continue; set name }]
        verdict c-gds-top [expr {![llength $found]}] \
            [expr {[llength $found] ? "GDS shapes [join $found {; }]" : "no GDS shape on [join $mapped {, }]"}]
    }

    # ------------------------------------------------------------------
    # d. Supply pins
    # ------------------------------------------------------------------

    check_supply $master

    # ------------------------------------------------------------------
    # e. Liberty read by the timer
    # ------------------------------------------------------------------

    foreach corner {slow fast} {
        set liberty $env(VIEWS_DIR)/muscovite_$corner.lib
        if {[catch { read_liberty $liberty } message]} {
            verdict e-read 0 "$liberty: $message"
            continue
        }
        set cell [get_lib_cells -quiet muscovite_$corner/muscovite]
        set pins [expr {[llength $cell] ? [llength [get_lib_pins -quiet muscovite_$corner/muscovite/*]] : 0}]
        verdict e-read [expr {$pins > 0}] "muscovite_$corner.lib read by the timer: cell muscovite with $pins pins"
    }

    # ------------------------------------------------------------------
    # f. Typical-only SRAM views
    # ------------------------------------------------------------------

    array set memories {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend memories([[$inst getMaster] getName]) [$inst getName]
        }
    }
    set counts [lmap name [lsort [array names memories]] { format "%d %s" [llength $memories($name)] $name }]
    note f-sram "[join $counts {, }] read with their typical Liberty at both corners"
}

# ----------------------------------------------------------------------
# Interface document
# ----------------------------------------------------------------------

# Simple tables of reStructuredText, as lists of rows of cells. A row whose
# first cell is empty continues the row above.
proc rst_tables {lines} {
    set tables {}
    set borders 0
    foreach line $lines {
        if {[regexp {^=+( +=+)*\s*$} $line]} {
            if {$borders == 0} {
                set starts [lmap match [regexp -all -indices -inline {=+} $line] { lindex $match 0 }]
                set rows {}
            }
            incr borders
            if {$borders == 3} {
                lappend tables $rows
                set borders 0
            }
            continue
        }
        if {$borders == 0 || [string trim $line] eq ""} {
            continue
        }
        set cells {}
        for {set column 0} {$column < [llength $starts]} {incr column} {
            set from [lindex $starts $column]
            set to [expr {$column + 1 < [llength $starts] ? [lindex $starts [expr {$column + 1}]] - 1 : "end"}]
            lappend cells [string trim [string range $line $from $to]]
        }
        if {[lindex $cells 0] eq "" && [llength $rows]} {
            set last [lindex $rows end]
            set joined {}
            foreach old $last new $cells {
                lappend joined [string trim "$old $new"]
            }
            lset rows end $joined
        } else {
            lappend rows $cells
        }
    }
    return $tables
}

proc expand_bus {name width} {
    if {$width == 1} {
        return [list $name]
    }
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Ports by edge from section 2, with the section 1 tables for the groups
# that are named by title
proc read_interface {path} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file

    set section ""
    array set by_section {}
    set previous ""
    foreach line $lines {
        if {[regexp {^[-=]{3,}\s*$} $line] && [regexp {^(\d+)\.(\d*)\s+(\S.*)$} $previous -> major minor heading]} {
            set section [expr {$minor eq "" ? $major : "$major.$minor"}]
            set title($section) $heading
            set previous $line
            continue
        }
        lappend by_section($section) $line
        set previous $line
    }

    set ports {}
    set widths {}
    set groups {}
    foreach section [lsort [array names by_section 1.*]] {
        foreach table [rst_tables $by_section($section)] {
            foreach row $table {
                if {[regexp {^``(\w+)``$} [lindex $row 0] -> name] && [lindex $row 1] in {in out}} {
                    dict set widths $name [lindex $row 2]
                    dict lappend groups $title($section) $name
                    lappend ports $name
                }
            }
        }
    }
    if {![llength $ports]} {
        error "no port table in section 1"
    }

    set edges {}
    set order {}
    foreach table [rst_tables $by_section(2)] {
        set header [lindex $table 0]
        set edge_column [lsearch -exact $header Edge]
        if {$edge_column > 0} {
            set named {}
            set titled {}
            foreach row [lrange $table 1 end] {
                set edge [lindex $row $edge_column]
                if {$edge eq ""} {
                    continue
                }
                set tokens [regexp -all -inline {``(\w+)``} [lindex $row 0]]
                if {[llength $tokens]} {
                    foreach {- name} $tokens {
                        dict set edges $name $edge
                        lappend named $name
                    }
                } else {
                    lappend titled [list [lindex $row 0] $edge]
                }
            }
            foreach entry $titled {
                lassign $entry group edge
                set word [string tolower [lindex [split $group { ,}] 0]]
                set matched 0
                dict for {heading members} $groups {
                    if {[string tolower [lindex [split $heading { ,}] 0]] eq $word} {
                        foreach name $members {
                            if {$name ni $named} {
                                dict set edges $name $edge
                            }
                        }
                        set matched 1
                    }
                }
                if {!$matched} {
                    error "group '$group' of section 2 names no table of section 1"
                }
            }
        } elseif {[lindex $header 0] eq "Edge" && [string match -nocase *order* [lindex $header 1]]} {
            foreach row [lrange $table 1 end] {
                set sequence {}
                foreach {- token} [regexp -all -inline {``([^`]+)``} [lindex $row 1]] {
                    if {[regexp {^(\w+)\[(\d+)\.\.(\d+)\]$} $token -> name low high]} {
                        for {set bit $low} {$bit <= $high} {incr bit} {
                            lappend sequence "$name\[$bit\]"
                        }
                    } else {
                        lappend sequence $token
                    }
                }
                dict set order [lindex $row 0] $sequence
            }
        }
    }
    if {![dict size $edges]} {
        error "no edge table in section 2"
    }

    set expected {}
    foreach name $ports {
        if {![dict exists $edges $name]} {
            error "port $name has no edge in section 2"
        }
        foreach bit [expand_bus $name [dict get $widths $name]] {
            dict set expected $bit [dict get $edges $name]
        }
    }
    return [dict create edges $expected order $order]
}

# ----------------------------------------------------------------------
# Pin checks
# ----------------------------------------------------------------------

# The interface document gives edges only. Pins on the long edges are
# placed on vertical M5 tracks, those on the short edges on M4.
set ::pin_layers {south M5 north M5 west M4 east M4}

proc check_pins {master interface} {
    set width  [$master getWidth]
    set height [$master getHeight]
    set expected [dict get $interface edges]

    set sides {}
    set layers {}
    set centres {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$mterm getName]
        set left $width
        set bottom $height
        set right 0
        set top 0
        set used {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set left   [expr {min($left, [$box xMin])}]
                set bottom [expr {min($bottom, [$box yMin])}]
                set right  [expr {max($right, [$box xMax])}]
                set top    [expr {max($top, [$box yMax])}]
                lappend used [[$box getTechLayer] getName]
            }
        }
        set side inside
        if {$left == 0} {
            set side west
        } elseif {$right == $width} {
            set side east
        } elseif {$bottom == 0} {
            set side south
        } elseif {$top == $height} {
            set side north
        }
        dict set sides $name $side
        dict set layers $name [lsort -unique $used]
        dict set centres $name [expr {$side in {south north} ? ($left + $right) / 2.0 : ($bottom + $top) / 2.0}]
    }

    # Pin list
    set missing [lmap name [dict keys $expected] { if {[dict exists $sides $name]} continue; set name }]
    set extra   [lmap name [dict keys $sides] { if {[dict exists $expected $name]} continue; set name }]
    set text "[dict size $sides] signal pins, [dict size $expected] in the interface"
    if {[llength $missing]} { append text "; missing [first_few $missing]" }
    if {[llength $extra]} { append text "; not in the interface [first_few $extra]" }
    verdict b-names [expr {![llength $missing] && ![llength $extra]}] $text

    # Edges and layers
    set wrong_side {}
    set wrong_layer {}
    set tally {}
    dict for {name side} $sides {
        if {![dict exists $expected $name]} {
            continue
        }
        set edge [dict get $expected $name]
        if {$side ne $edge} {
            lappend wrong_side "$name on $side, not $edge"
        }
        set layer [dict get $::pin_layers $edge]
        if {[dict get $layers $name] ne $layer} {
            lappend wrong_layer "$name on [join [dict get $layers $name] +], not $layer"
        }
        dict incr tally "$side [join [dict get $layers $name] +]"
    }
    set counts [lmap {key count} $tally { format "%s %d" $key $count }]
    verdict b-edges [expr {![llength $wrong_side]}] \
        [expr {[llength $wrong_side] ? [first_few $wrong_side] : "every pin on its edge: [join [lsort $counts] {, }]"}]
    verdict b-layers [expr {![llength $wrong_layer]}] \
        [expr {[llength $wrong_layer] ? [first_few $wrong_layer] : "south and north on M5, west on M4"}]

    # Order along each edge that the document orders
    dict for {edge sequence} [dict get $interface order] {
        set placed {}
        dict for {name side} $sides {
            if {$side eq $edge && $name in $sequence} {
                lappend placed [list $name [dict get $centres $name]]
            }
        }
        set placed [lmap entry [lsort -real -index 1 $placed] { lindex $entry 0 }]
        set first_wrong -1
        for {set index 0} {$index < [llength $sequence]} {incr index} {
            if {[lindex $placed $index] ne [lindex $sequence $index]} {
                set first_wrong $index
                break
            }
        }
        if {$first_wrong < 0} {
            verdict b-order 1 "$edge, [llength $sequence] pins west to east as the interface orders them"
        } else {
            set found [lindex $placed $first_wrong]
            verdict b-order 0 "$edge, position [expr {$first_wrong + 1}]: [expr {$found eq {} ? {nothing} : $found}]\
                where the interface puts [lindex $sequence $first_wrong]"
        }
    }
}

# ----------------------------------------------------------------------
# Supply checks
# ----------------------------------------------------------------------

# Straps of the specification, section 11.3
set ::strap_layer M7
set ::strap_width 0.544
set ::strap_pitch 10.8

proc check_supply {master} {
    set found 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        incr found
        set name [$mterm getName]
        set layers {}
        set widths {}
        set lengths {}
        set positions {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend layers [[$box getTechLayer] getName]
                if {[$box getDY] >= [$box getDX]} {
                    lappend widths [$box getDX]
                    lappend lengths [$box getDY]
                    lappend positions [$box xMin]
                } else {
                    lappend widths [$box getDY]
                    lappend lengths [$box getDX]
                    lappend positions [$box yMin]
                }
            }
        }
        set positions [lsort -integer $positions]
        set pitches {}
        for {set index 1} {$index < [llength $positions]} {incr index} {
            lappend pitches [expr {[lindex $positions $index] - [lindex $positions [expr {$index - 1}]]}]
        }
        set layers  [lsort -unique $layers]
        set widths  [lsort -unique -integer $widths]
        set pitches [lsort -unique -integer $pitches]
        set lengths [lsort -unique -integer $lengths]
        set ok [expr {$layers eq $::strap_layer && [llength $positions] > 1
            && $widths == round($::strap_width * $::dbu) && $pitches == round($::strap_pitch * $::dbu)}]
        verdict d-$name $ok [format "%d straps on %s, width %s, length %s, pitch %s um (%s to %s)" \
            [llength $positions] [join $layers +] [join [lmap value $widths { microns $value }] /] \
            [join [lmap value $lengths { microns $value }] /] [join [lmap value $pitches { microns $value }] /] \
            [microns [lindex $positions 0]] [microns [lindex $positions end]]]
    }
    if {$found < 2} {
        verdict d-supply 0 "$found supply pins in the LEF, VDD and VSS expected"
    }
}

# ======================================================================
# Timing
# ======================================================================

proc ps {seconds} {
    return [format %.2f [sta::time_sta_ui $seconds]]
}

proc on_memory {pin_name} {
    return [expr {[file dirname $pin_name] in $::memories}]
}

proc through_memory {end} {
    foreach point [get_property $end points] {
        if {[on_memory [get_full_name [get_property $point pin]]]} {
            return 1
        }
    }
    return 0
}

proc clock_name {clock} {
    return [expr {$clock in {NULL {}} ? "-" : [get_full_name $clock]}]
}

# Per path: the delay from the port to the register, the clock delay to
# that register and the register's check, as write_timing_model counts them
proc dump_ports {out tag} {
    set inputs [all_inputs -no_clocks]
    foreach side {max min} {
        foreach end [find_timing_paths -from $inputs -path_delay $side -group_path_count 1000000 \
                         -endpoint_path_count 20 -unique_paths_to_endpoint] {
            set start [get_property $end startpoint]
            if {![$start is_top_level_port]} {
                continue
            }
            set port [get_full_name $start]
            set at_port {}
            foreach point [get_property $end points] {
                if {[get_property $point pin] eq $start} {
                    set at_port [get_property $point arrival]
                }
            }
            set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - $at_port}]
            puts $out [join [list input $tag $port $side [clock_name [$end target_clk]] [$end is_path_delay] \
                [format %.2f $data] [ps [$end target_clk_delay]] [ps [$end margin]] [ps [$end slack]] \
                [through_memory $end] [get_full_name [$end pin]]] \t]
        }
        foreach end [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 1000000 \
                         -endpoint_path_count 1] {
            puts $out [join [list output $tag [get_full_name [$end pin]] $side \
                [clock_name [get_property $end startpoint_clock]] [ps [$end data_arrival_time]] \
                [ps [$end slack]] [through_memory $end]] \t]
        }
    }

    # Insertion delay, rising edge
    foreach clock [all_clocks] {
        sta::redirect_string_begin
        report_clock_latency -clock $clock -digits 2
        set text [sta::redirect_string_end]
        set rising [lindex [regexp -inline {rise -> rise(.*?)(fall -> fall|$)} $text] 1]
        if {![regexp {([-\d.]+)\s+network latency (\S+)\n\s+([-\d.]+)\s+network latency (\S+)} $rising \
                  -> early early_pin late late_pin]} {
            error "cannot read the insertion delay of [get_full_name $clock]"
        }
        puts $out [join [list latency $tag [get_full_name $clock] $early $late \
            [on_memory $early_pin] [on_memory $late_pin]] \t]
    }
}

proc check_timing {} {
    global env
    set corner $env(VIEWS_CORNER)

    # One corner a session, as the views were written
    suppress_message STA 1212
    foreach library $env(VIEWS_LIBS) {
        read_liberty $library
    }
    read_db $env(VIEWS_DB)
    set ::memories {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend ::memories [$inst getName]
        }
    }

    # Parasitics ahead of the constraints, so that the mean arrival that
    # the port budgets refer to is taken on the extracted clock tree
    read_spef $env(VIEWS_DIR)/muscovite_$corner.spef
    # The model SDC has no output load, so the function SDC's is set, and
    # ahead of the constraints: the timer keeps the parasitics that it has
    # reduced once, so a load set after the first timing update (here the
    # constraints' mean arrival) does not reach the delays of nets with SPEF
    set handle [open $env(VIEWS_DIR)/muscovite.sdc]
    set function_sdc [read $handle]
    close $handle
    if {![regexp -line {^\s*set_load\s+([\d.]+)\s+\[all_outputs\]} $function_sdc -> load]} {
        error "no set_load on the outputs in $env(VIEWS_DIR)/muscovite.sdc"
    }
    set_load $load [all_outputs]
    set ::clock_tree_built 1
    read_sdc $env(VIEWS_DIR)/muscovite_model.sdc

    set out [open $env(VIEWS_WORK)/ports_$corner.tsv w]
    dump_ports $out derated

    # The same without derates, to tell their share of a difference
    unset_timing_derate
    dump_ports $out underated
    close $out
    puts "timing $corner: ports written to $env(VIEWS_WORK)/ports_$corner.tsv"
}

# ======================================================================
# Main
# ======================================================================

if {[catch {
    switch $env(VIEWS_STEP) {
        layout  { check_layout }
        timing  { check_timing }
        default { error "VIEWS_STEP must be layout or timing" }
    }
} message]} {
    puts "FAIL  check      $message"
    exit 1
}
exit [expr {$failures > 0}]
