# one corner a session, since with several loaded every view takes the slow clock-to-output
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(CORNER_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(INPUT)
source $::env(RC_TCL)
read_sdc flow/fqs/bank_views.sdc

# parasitics from what the database has: extracted once routed, estimated once placed
set block [ord::get_db_block]
set routed 0
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[$inst isPlaced]} { set placed 1 }
    break
}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    # Extraction fills the database's own parasitic store; the timer sees the wires only once they
    # are read back as SPEF. Until that was done here the models carried pin loads alone: clk to
    # out_valid read 296.5 ps at SS against 413.4 ps from the partition's extracted SPEF.
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef [file rootname $::env(OUTPUT)].spef
    write_spef $spef
    read_spef $spef
} elseif {$placed} {
    estimate_parasitics -placement
}

# a built tree leaves few loads on the clock port; its latency then belongs in the model
set clock_loads [llength [[[$block findBTerm clk] getNet] getITerms]]
if {$clock_loads < 64} {
    set_propagated_clock [all_clocks]
}
puts "views: $::env(CORNER) from [file tail $::env(INPUT)], placed $placed, routed $routed, clock port loads $clock_loads"

write_timing_model -library_name fqs_bank_$::env(CORNER) -cell_name fqs_bank $::env(OUTPUT)
if {[info exists ::env(LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
