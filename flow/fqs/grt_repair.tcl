set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# slow and fast corners, each with the partition's own view
define_corners ss ff
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner ss $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_FAST_LIB_FILES)] {
    read_liberty -corner ff $lib
}

read_db $::env(INPUT)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(RC_TCL)
set_wire_rc -clock -layer M5

# constraints first; port budgets follow the tree's mean arrival
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]

proc report_corners {stage} {
    foreach corner {ss ff} {
        set scene [sta::find_scene $corner]
        puts [format "%s: %s setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" $stage $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
    }
}

source flow/fqs/grt_layers.tcl
set report_folder [file dirname $::env(OUTPUT)]

# parasitics from the global routes that the database holds
estimate_parasitics -global_routing
report_corners "route: global route, read again"

# slew and capacitance repair on placement parasitics
# Repair puts long-wire buffers on the wires' paths, some over the partitions, which have no rows: the
# nearest row may be half a partition (55 um, about 200 rows) away, beyond the 100 rows that the
# incremental legalization inside repair_design allows with global-route parasitics (DPL-0036 on three
# buffers over the partitions). So the design rules are repaired on placement parasitics and legalized
# with room, and the timing repair reads the global routes again.
estimate_parasitics -placement
global_route -start_incremental
repair_design -slew_margin 15
detailed_placement -max_displacement {1000 400}
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_corners "route: design rules repaired"

# timing repair on the global routes
# The hold margin is smaller than at the tree, since these parasitics follow the routes, and hold
# repair may again take the HB delay cells. On global-route parasitics repair_timing runs an incremental
# global route of its own, so it is not wrapped in another: nested inside global_route -start_incremental,
# its first move stopped with GRT-0228 (an edge usage of 65534, an unsigned underflow) on the release
# build's first revision (runs/fqs_route.rst).
# With GRT_REPAIR_PARASITICS=placement the timing repair reads placement estimates at the wire
# resistance and capacitance of GRT_REPAIR_WIRE_RC instead, inside an incremental route that takes its
# changes; the make runs this stage again in that form when the first run stops with GRT-0228 or GRT-0229.
set placement_repair [expr {[info exists ::env(GRT_REPAIR_PARASITICS)] && $::env(GRT_REPAIR_PARASITICS) eq "placement"}]
if {$placement_repair} {
    set_wire_rc -signal -resistance [lindex $::env(GRT_REPAIR_WIRE_RC) 0] -capacitance [lindex $::env(GRT_REPAIR_WIRE_RC) 1]
    estimate_parasitics -placement
    report_corners "route: placement estimates at the repair's wire RC"
    global_route -start_incremental
}
repair_timing -setup -setup_margin 5 -repair_tns 100
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
set_dont_use $delay_cells
if {!$placement_repair} {
    global_route -start_incremental
}
detailed_placement -max_displacement {1000 400}
global_route -end_incremental -allow_congestion -congestion_report_file $report_folder/congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_corners "route: repaired"
report_checks -path_delay max -scenes ss -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes ff -group_path_count 3 -format full_clock_expanded -digits 1
report_clock_skew -setup
report_clock_skew -hold

report_design_area
write_db $::env(OUTPUT)
