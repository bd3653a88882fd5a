# The hand-off constraints of one mode with every value written out. The project's SDC takes its port
# budgets' reference register from the sign-off tool's helper (at_mean_arrival), which a chip flow does
# not have; this session resolves it on the routed layout at the slow corner and writes the constraints
# back as plain SDC, the reference register named by its clock pin.
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(CORNER_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(INPUT)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 3 $::env(OUTPUT)
puts "views: $::env(SDC) written out as $::env(OUTPUT)"
# the written file must not need the helper any more
set handle [open $::env(OUTPUT)]
set text [read $handle]
close $handle
if {[string first "at_mean_arrival" $text] >= 0 || [string first "sdc.tcl" $text] >= 0} {
    error "views: $::env(OUTPUT) still names the helper"
}
if {![regexp -- {-reference_pin} $text]} {
    error "views: $::env(OUTPUT) has no port budget against a reference register"
}
