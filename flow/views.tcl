# one corner a session, since with several loaded every view takes the slow clock-to-output
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(CORNER_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(INPUT)
read_spef $::env(SPEF)

# the clock alone, propagated through the built tree, so that the model carries its latency
# Drive, load, derates, uncertainty and port budgets are the chip's, and a driving cell on clk would
# count again in every arc of the model.
create_clock -name clk -period $::env(CLOCK_PERIOD_PS) [get_ports clk]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
puts "views: $::env(CORNER) of [$block getName] from $::env(INPUT) and $::env(SPEF)"
report_clock_latency

write_timing_model -library_name $::env(LIBRARY) -cell_name [$block getName] $::env(OUTPUT)
if {[info exists ::env(LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
