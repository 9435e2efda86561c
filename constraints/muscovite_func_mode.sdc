# ----------------------------------------------------------------------
# muscovite_func_mode.sdc    Function-mode case analysis for sign-off
# ----------------------------------------------------------------------

# Read after muscovite_func.sdc by sign-off and for the timing views. The
# flow reads muscovite_func.sdc alone, with scan_en free, so that the scan
# inputs of the flops get their hold repair with the function paths.

# scan_en is low in function mode
set_case_analysis 0 [get_ports scan_en]
