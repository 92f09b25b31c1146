source [file join [file dirname [info script]] load.tcl]

read_sdc $::env(SDC)
source $platform/setRC.tcl
set_layers

# RESET TREES
source [file join [file dirname [info script]] reset_tree.tcl]

# DESIGN RULES AND THE SCAN ENABLE TREE
# scan_en is held by case analysis in the functional constraints, and a plain repair would leave
# its thousands of loads on the pin; the repair hook has its tree built with the other repairs.
set repair_options {}
run_hook repair
estimate_parasitics -placement
repair_design {*}$repair_options

# LEGALISATION
detailed_placement
check_placement -verbose

connect_supplies
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage
write_verilog $build/$stage.v
