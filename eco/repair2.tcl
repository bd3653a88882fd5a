# The first revision's closing ECO round, after the ECO stage's route and threshold swaps: small repairs
# on that route's extracted wires, timed at all three corners, then legalization of the changed cells and
# global routes for the nets that lost their wires. eco/repair.tcl times SS and FF only; sign-off of the
# sixth pass after the ECO stage (runs/fqs_signoff.rst, fifth run) missed hold at TT alone (-13.7 ps,
# u_bank6/out_entry[0] into u_merge.g_fifo[6].g_entry[1].stored_q[0]), so this round loads TT as well.
#
# Its parts, each from that run's misses:
# - clock buffers in ECO_MOVE_CLOCK_BUFFERS move beside the driver of their input net. The ECO stage put
#   eco_clkbuf_116624 at the one far register of an entry clock, 95 um from the net's driver; the route
#   then laid the parent net over 239 um (135 um before), and the five registers left on it read 63.0 ps
#   of clock slew at TT. Beside the driver, the buffer drives the long branch alone.
# - repair_design at a slew margin of ECO2_SLEW_MARGIN percent (one pin 0.9% over at SS);
# - repair_timing for setup at ECO2_SETUP_MARGIN ps and for hold at ECO2_HOLD_MARGIN ps, with the
#   partition-clock hold margin of the ECO stage.
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

define_corners ss tt ff
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner ss $lib
}
foreach lib [concat $::env(TT_LIB_FILES) $::env(MACRO_TT_LIB_FILES)] {
    read_liberty -corner tt $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_FAST_LIB_FILES)] {
    read_liberty -corner ff $lib
}

read_db $::env(INPUT)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(RC_TCL)
set block [ord::get_db_block]

proc report_corners {stage} {
    foreach corner {ss tt ff} {
        set scene [sta::find_scene $corner]
        puts [format "eco2: %s, %s setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" $stage $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
    }
}

source flow/fqs/grt_layers.tcl

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
remove_fillers
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
}
set connections [dict create]
set cut_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    dict set connections [$net getName] [net_pins $net]
    if {[$net getWire] eq "NULL" && [$net getTermCount] > 1} {
        incr cut_nets
    }
}
if {$cut_nets > 0} {
    error "eco2: $cut_nets nets without wires on the routed database"
}

# clock buffers beside the driver of their input net
foreach name [split [string trim $::env(ECO_MOVE_CLOCK_BUFFERS)]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco2: no instance $name"
    }
    set input [$inst findITerm A]
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "eco2: the input net of $name has no driver"
    }
    lassign [$driver getLocation] x y
    lassign [$inst getLocation] old_x old_y
    $inst setLocation $x $y
    puts [format "eco2: %s from %.1f %.1f to %.1f %.1f, beside %s" $name [expr {$old_x / 1000.0}] \
        [expr {$old_y / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$driver getName]]
}

# timing on the extracted wires; nets of moved, new and changed cells are estimated
estimate_parasitics -placement
foreach corner {ss tt ff} {
    read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
report_corners "routed"

set_clock_uncertainty -hold [expr {$::env(ECO_PARTITION_HOLD_MARGIN) + 8}] [get_pins u_bank*/clk]
repair_design -slew_margin $::env(ECO2_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO2_SETUP_MARGIN) -repair_tns 100 \
    -max_buffer_percent $::env(ECO_BUFFER_PERCENT) -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(ECO2_HOLD_MARGIN) -max_buffer_percent $::env(ECO_BUFFER_PERCENT) \
    -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
set_dont_use $delay_cells
report_corners "repaired, new and changed nets estimated"

# legalise the new, resized and moved cells only
set changed_insts {}
set locked_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] ||
        [dict get $places $name] ne [$inst getLocation]} {
        lappend changed_insts $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked_insts $inst
    }
}
detailed_placement -max_displacement {1000 400}
foreach inst $locked_insts {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
puts "eco2: [llength $changed_insts] cells added, resized or moved, [expr {[llength [$block getInsts]] - [dict size $masters]}] more cells"

# nets to route again: those of new, resized and moved cells and those whose pins changed
set touched_nets {}
foreach inst $changed_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend touched_nets $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
        lappend touched_nets $net
    }
}
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# global routes of every net, as in eco/repair.tcl
global_route -allow_congestion -congestion_iterations 5 \
    -congestion_report_file [file dirname $::env(OUTPUT)]/eco2_congestion.rpt
set unrouted {}
set unguided {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getTermCount] < 2 || [$net getWire] ne "NULL"} {
        continue
    }
    lappend unrouted $net
    if {[llength [$net getGuides]] == 0} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided] > 0} {
    error "eco2: [llength $unguided] nets have neither wires nor a global route, [lrange $unguided 0 4]"
}
puts "eco2: [llength $unrouted] nets to route, [llength $touched_nets] of them touched by the round"

write_db $::env(OUTPUT)
