set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# the detailed route of the repaired global routes; timing is read again at finish
read_db $::env(INPUT)
set_routing_layers -signal M2-M7 -clock M4-M7

# the router's violations are written after each iteration, so a route that stalls can be read
set report_folder [file dirname $::env(OUTPUT)]
detailed_route -output_drc $report_folder/route_drc.rpt -drc_report_iter_step 1 -verbose 1 \
    -droute_end_iter $::env(ROUTE_ITERATIONS)
report_design_area
write_db $::env(OUTPUT)
