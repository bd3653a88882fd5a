set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# slow and fast corners; the macro has only a typical view, so it serves both
define_corners ss ff
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner ss $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner ff $lib
}

read_db $::env(INPUT)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(RC_TCL)
set_wire_rc -clock -layer M5

# constraints first, so the router knows the clock nets; port budgets follow the tree's mean arrival
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
unset_case_analysis [get_ports scan_en]

# global route
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M5 0.25
set report_folder [file dirname $::env(OUTPUT)]
global_route -congestion_iterations 100 -congestion_report_file $report_folder/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "route: global route"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# repair on the global routes
# The hold margin is smaller than at the tree, since these parasitics follow the routes. The slew
# margin covers the step to extracted wires, which left two pins over the limit.
repair_design -slew_margin 15
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_folder/congestion_repaired.rpt

# hold once more on the new routes
# Rerouting the repaired nets lengthens the SRAM clock branch, and the SRAMs' inputs then miss hold.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_folder/congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
puts "route: repaired"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -scenes ss -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes ff -group_path_count 3 -format full_clock_expanded -digits 1
report_clock_skew -setup
report_clock_skew -hold

report_design_area
write_db $::env(OUTPUT)
