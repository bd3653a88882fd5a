set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# the detailed route of the repaired global routes; timing is read again at finish
# On a routed database (the ECO stage) the router takes only the nets without wires.
read_db $::env(INPUT)
set_routing_layers -signal M2-M7 -clock M4-M7

# the router's violations are written after each iteration, so a route that stalls can be read; the
# report is named after the stage's database
set report [file rootname $::env(OUTPUT)]_drc.rpt
detailed_route -output_drc $report -drc_report_iter_step 1 -verbose 1 \
    -droute_end_iter $::env(ROUTE_ITERATIONS)
set handle [open $report]
set violations [regexp -all {violation type} [read $handle]]
close $handle
puts "route: $violations router violations in $report"
report_design_area
write_db $::env(OUTPUT)
