# ----------------------------------------------------------------------
# scan_replace.tcl    Swap flops for scan flops and open gates in shift
# ----------------------------------------------------------------------

# scan_replace crashes on this kit, so the swap is done on the database.
# Each DFFHQN becomes the SDFH of the same drive and threshold, with SE on
# scan_en and SI on its own QN until the chains are stitched.
set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
    utl::error FLW 910 "scan_en has no net in the netlist"
}

set swapped [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive threshold]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
    if {$scan_master eq "NULL"} {
        utl::error FLW 911 "no scan twin for $master_name"
    }

    set name        [$inst getName]
    set connections [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $connections {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_en
    set loop_net [dict get $connections QN]
    if {$loop_net eq "NULL"} {
        set loop_net [dict get $connections D]
    }
    [$scan_inst findITerm SI] connect $loop_net

    dict incr swapped "$master_name -> [$scan_master getName]"
}

# A flop that has no twin would break a chain
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFF* $master_name] || [string match DHL* $master_name] || [string match DLL* $master_name]} {
        utl::error FLW 913 "[$inst getName] ($master_name) has no scan twin"
    }
}

# ----------------------------------------------------------------------
# Test enables of the synthesized clock gates
# ----------------------------------------------------------------------

# Synthesis tied SE of its fine gates low. Joining them to scan_en opens
# every gate in shift, as the architectural gates already are.
set joined 0
set ties   [dict create]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_pin [$inst findITerm SE]
    set net [$test_pin getNet]
    if {$net eq "NULL" || [$net getName] eq "scan_en"} continue
    foreach driver [$net getITerms] {
        if {[string match TIELO* [[[$driver getInst] getMaster] getName]]} {
            dict set ties [[$driver getInst] getName] [$driver getInst]
        }
    }
    $test_pin disconnect
    $test_pin connect $scan_en
    incr joined
}

# Tie cells left without a load are removed
set removed 0
dict for {name tie} $ties {
    set net [[lindex [$tie getITerms] 0] getNet]
    foreach iterm [$tie getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
        }
    }
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr removed
    }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/2_scan_replace.rpt w]
set total 0
dict for {swap count} $swapped {
    puts $report [format "%-48s %8d" $swap $count]
    incr total $count
}
puts $report [format "%-48s %8d" "scan flops" $total]
puts $report [format "%-48s %8d" "clock gates joined to scan_en" $joined]
puts $report [format "%-48s %8d" "tie cells removed" $removed]
close $report

utl::info FLW 912 "Swapped $total flops for scan flops, joined $joined clock gates to scan_en"
