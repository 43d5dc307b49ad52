# Placement timing repair

# Repair setup in both modes
source [file join [file dirname [info script]] flow_modes.tcl]
read_flow_modes
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
report_worst_slack -max
report_tns
report_shift_slack
