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

# constraints first, so the router knows the clock nets; port budgets follow the tree's mean arrival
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

# the tree's double-spacing rules come off
# With overflow left, the router drops them one net at a time and restarts its iterations for each.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# global route
source flow/fqs/grt_layers.tcl
set report_folder [file dirname $::env(OUTPUT)]

# the clock nets first, alone, then every other net around them
# Routed together, the router's congestion iterations moved clock nets through the crowded spine onto
# detours over the partitions (three times their half-perimeter in total): a leaf read 272 ps and hold
# -220 ps at FF. Every other signal net gives up its cell pins while the clock nets are routed, gets
# them back inside an incremental route, and is routed around the clock nets' usage.
set block [ord::get_db_block]
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach iterm [$net getITerms] {
        lappend held $iterm $net
    }
}
foreach {iterm net} $held {
    $iterm disconnect
}
puts "grt: [expr {[llength $held] / 2}] signal pins held back while the clock nets are routed"
global_route -congestion_iterations $::env(GRT_ITERATIONS) -verbose
global_route -start_incremental
foreach {iterm net} $held {
    $iterm connect $net
}
# The route is kept with what overflow is left after the iterations, which is reported.
global_route -end_incremental -allow_congestion -congestion_report_file $report_folder/congestion.rpt \
    -verbose

# The estimator still lists every net whose pins were returned, and repair stops on that (EST-0104); a
# placement estimate clears the list before the estimate from the global routes.
estimate_parasitics -placement
estimate_parasitics -global_routing
report_corners "route: global route"

# The routes are written with the database, and the repair reads them in a session of its own: in this
# one, after the incremental route, repair_design made no progress in eight minutes, while a fresh
# session that read the same routes repaired 311 slew violations in under two.
write_db $::env(OUTPUT)

