# Threshold swaps on the drivers of pins over their slew limit, repeated until each such pin passes or
# its driver has no faster twin. The second revision's swap stage (eco/vt_swap.tcl) takes each driver of
# such a pin one step (R to L, or L to SL), once; on the second revision built on the first revision's
# port swaps, one pin stayed over after that step (wire18154/A, 324.7 ps against Liberty's 320 ps at SS;
# runs/fqs_rev2.rst). This stage repeats the step, with the same acceptance as the swaps: the pin's slew
# falls, setup at SS stays at or above the swap margin (or where it was), and hold at FF does not fall
# below the hold margin (or where it was). Cells that drive a clock net are never swapped. The kit's
# twins have the same abstract (eco/twins.tcl), so no wire changes; timing is on the extracted wires of
# the route before it.
# That pin lies on a net driven by an input port (bar_bucket[4], 112 um of wire to its first buffer), where
# no swap helps; the second revision's closing round (REV2_ROUND2=1) buffers it. This stage stays for
# the pins that a faster driver does cure, and names the ones it cannot.
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

define_corners ss ff
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner ss $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_FAST_LIB_FILES)] {
    read_liberty -corner ff $lib
}
read_db $::env(INPUT)
set slvt [expr {[info exists ::env(ECO_SWAP_SLVT)] && $::env(ECO_SWAP_SLVT) == 1}]
if {[[ord::get_db] findLib [file rootname [file tail $::env(SLVT_LEF)]]] eq "NULL"} {
    read_lef -library $::env(SLVT_LEF)
}
foreach lib $::env(SLVT_SLOW_LIB_FILES) {
    read_liberty -corner ss $lib
}
foreach lib $::env(SLVT_FAST_LIB_FILES) {
    read_liberty -corner ff $lib
}
source $::env(RC_TCL)
foreach corner {ss ff} {
    read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
# both modes at once: scan_en free covers the functional and the shift paths
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

set setup_margin [expr {$::env(ECO_SWAP_SETUP_MARGIN) * 1e-12}]
set hold_margin [expr {$::env(ECO_SWAP_HOLD_MARGIN) * 1e-12}]
set ss [sta::find_scene ss]
set ff [sta::find_scene ff]

proc worst {scene kind} {
    return [sta::worst_slack_scene $scene $kind]
}

source eco/twins.tcl

proc faster {master} {
    if {[string match *_R $master]} {
        return [twin $master L]
    }
    if {$::slvt && [string match *_L $master]} {
        return [twin $master SL]
    }
    return ""
}

proc swap {inst_name master_name} {
    replace_cell [get_cells $inst_name] [lindex [get_lib_cells $master_name] 0]
}

proc is_clock_driver {inst_name} {
    set odb_inst [sta::sta_to_db_inst [get_cells $inst_name]]
    foreach iterm [$odb_inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# the pins over their slew limit at any loaded corner, read from the timer's own report
proc slew_violators {} {
    set file [file rootname $::env(OUTPUT)]_slew.rpt
    report_check_types -max_slew -violators > $file
    set channel [open $file]
    set pins {}
    set unread 0
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            lappend pins $name
        } elseif {[string match *VIOLATED* $line]} {
            incr unread
        }
    }
    close $channel
    if {$unread} {
        error "slew_swap: $unread lines of $file name a violation that this script does not read"
    }
    return [lsort -unique $pins]
}

set swaps [dict create]
set pins [slew_violators]
puts "slew_swap: [llength $pins] pins over their slew limit: [join $pins {, }]"
for {set round 0} {$round < 4 && [llength $pins]} {incr round} {
    set kept 0
    foreach name $pins {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            continue
        }
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} {
            set ports [get_ports -quiet -of_objects $net]
            puts "slew_swap: $name: net [get_full_name $net] is driven by [llength $driver] cell pins and [llength $ports] ports ([join [lmap p $ports {get_full_name $p}] {, }]); no cell to swap"
            continue
        }
        set inst_name [get_full_name [get_cells -of_objects $driver]]
        set master [get_property [get_cells $inst_name] ref_name]
        set other [faster $master]
        if {$other eq "" || [is_clock_driver $inst_name]} {
            puts "slew_swap: $name: driver $inst_name ($master) has no faster twin to take"
            continue
        }
        set before [get_property $pin slew_max]
        set before_setup [worst $ss max]
        set before_hold [worst $ff min]
        swap $inst_name $other
        set after [get_property [get_pins $name] slew_max]
        if {$after < $before && [worst $ss max] >= min($before_setup, $setup_margin) - 1e-13 \
                && [worst $ff min] >= min($before_hold, $hold_margin) - 1e-13} {
            if {![dict exists $swaps $inst_name]} {
                dict set swaps $inst_name $master
            }
            incr kept
            # a pin's slew property speaks the SDC's unit (ps)
            puts [format "slew_swap: %s: driver %s %s -> %s, slew %.1f -> %.1f ps" $name $inst_name $master $other \
                $before $after]
        } else {
            swap $inst_name $master
            puts "slew_swap: $name: driver $inst_name to $other not kept"
        }
    }
    set pins [slew_violators]
    puts "slew_swap: round $round, $kept drivers one step faster, [llength $pins] pins over after"
    if {$kept == 0} {
        break
    }
}
puts [format "slew_swap: %d cells changed flavour; %d pins over their slew limit; ss setup wns %.1f ps, ff hold wns %.1f ps" \
    [dict size $swaps] [llength $pins] [expr {[worst $ss max] * 1e12}] [expr {[worst $ff min] * 1e12}]]
write_db $::env(OUTPUT)
