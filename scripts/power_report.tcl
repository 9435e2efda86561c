# ----------------------------------------------------------------------
# power_report.tcl    Power of one activity window at typical
# ----------------------------------------------------------------------

foreach name {POWER_DB POWER_SDC POWER_SAIF POWER_SCOPE POWER_LIBS POWER_RC} {
    if {![info exists ::env($name)]} {
        puts stderr "power_report: $name is not set"
        exit 1
    }
}

foreach library $::env(POWER_LIBS) {
    read_liberty $library
}
read_db $::env(POWER_DB)
read_sdc $::env(POWER_SDC)

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# Before routing the wires are estimated from the placement
source $::env(POWER_RC)
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# Activity and power
# ----------------------------------------------------------------------

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
report_power -digits 6
