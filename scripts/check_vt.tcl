# ----------------------------------------------------------------------
# check_vt.tcl    Threshold shares of the standard cells
# ----------------------------------------------------------------------

set limit_pct 28.0

proc fail {message} {
    puts "FIGURE slvt_pct n/a"
    puts "FAIL"
    puts stderr "check_vt: $message"
    exit 1
}

if {![info exists ::env(VT_DB)]} {
    fail "VT_DB is not set"
}
set database $::env(VT_DB)
if {![file exists $database]} {
    fail "$database not found"
}
if {[catch {read_db $database} message]} {
    fail "read_db: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$database holds no block"
}

# ----------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------

# Fill, tap and decap cells count in neither total, nor do the macros
set counts [dict create SL 0 L 0 R 0]
set skipped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || [$master isPad]} {
        continue
    }
    if {[regexp {^(FILLER|FILLERxp5|TAPCELL|DECAP)} $name] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
        incr skipped
        continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> threshold]} {
        fail "[$inst getName] has master $name of no known threshold"
    }
    dict incr counts $threshold
}

set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
if {$total == 0} {
    fail "no standard cells in $database"
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

puts "database $database"
puts "standard cells $total, fill, tap and decap left out $skipped"
foreach {threshold label} {SL slvt L lvt R rvt} {
    set count [dict get $counts $threshold]
    puts [format "%-5s %7d  %6.2f%%" $label $count [expr {100.0 * $count / $total}]]
}
set slvt_pct [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "FIGURE lvt_pct %.2f" [expr {100.0 * [dict get $counts L] / $total}]]
puts [format "FIGURE rvt_pct %.2f" [expr {100.0 * [dict get $counts R] / $total}]]
puts [format "FIGURE slvt_pct %.2f" $slvt_pct]
if {$slvt_pct > $limit_pct} {
    puts "FAIL"
    exit 1
}
puts "PASS"
