# Constraint check on the scan netlist
source $::env(FLOW_DIR)/platform.tcl

set out $::env(LEVEL_DIR)
load_checkpoint $out/scan.odb
read_checked_sdc $::env(SDC)
check_constrained
report_clock_properties
report_worst_slack -max
