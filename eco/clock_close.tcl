# The first revision's clock closing stage, after the closing round's route and the port swaps: clock
# edits measured on that route's extracted wires at SS, TT and FF, against sign-off's clock checks
# ('clocks': register clock-pin slew at most 60 ps at TT; registers on port paths within 5% of the period,
# 58.8 ps, of the mean clock arrival of all registers at every corner), then legalization and global
# routes for the nets that the edits touched.
#
# Why after the round: the round's clock repeater and the delay buffers ahead of it are placed on
# estimated clock wires, and the route differs. On the seventh pass (sign-off's tenth run) the round's two
# delay buffers balanced its repeater's 109 registers to 16.5 ps ahead of the mean on estimates, and the
# route left u_merge.g_fifo[6].read_q[0] below them 59.6 ps late at SS; the dispatch live register, on
# the repeater's near side, came 66.1 ps ahead; two registers of a merge entry read 69.4 ps of clock slew
# at TT on a net that the ECO stage's clock split leaves running 46 um one way and 80 um the other.
#
# Rules, applied in this order, each timed again after its edits:
# - slew: register clock pins whose slew at TT reads over CLOSE_SLEW_BAR ps get a clock buffer
#   (CLOSE_SLEW_CELL) at the centroid of the pins over the bar on their net, which it drives;
# - late: a delay buffer of the round (eco2_clkdelay_*), the last first, goes again while a port register
#   below it is more than CLOSE_SKEW_BAR ps after the mean at some corner and every port register below it
#   would stay within CLOSE_SKEW_BAR ps of the mean at every corner without it;
# - early: a port register clock pin more than CLOSE_SKEW_BAR ps ahead of the mean at some corner gets a
#   delay buffer (BUFx2 at L, as the ECO stage's), one at a time, up to three, while it stays ahead and a
#   buffer would not take it more than CLOSE_SKEW_BAR ps late at any corner.
# Then setup and hold repair at zero margin on the estimated new nets, legalization of the changed cells
# only, and global routes; the detailed route follows (flow/fqs/route.sh). With CLOSE_MEASURE_ONLY=1 the
# stage measures and writes nothing.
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
set micron [$block getDbUnitsPerMicron]
set corners {ss tt ff}
set skew_bar $::env(CLOSE_SKEW_BAR)
set slew_bar $::env(CLOSE_SLEW_BAR)
set measure_only [expr {[info exists ::env(CLOSE_MEASURE_ONLY)] && $::env(CLOSE_MEASURE_ONLY) eq "1"}]

proc report_corners {stage} {
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        puts [format "close: %s, %s setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" $stage $corner \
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
    error "close: $cut_nets nets without wires on the routed database"
}

# extracted wires for every net; placement estimates for the nets that the edits add or change (their
# wires are estimated again after each edit, the others keep the extraction)
set_wire_rc -signal -resistance [lindex $::env(ECO2_WIRE_RC) 0] -capacitance [lindex $::env(ECO2_WIRE_RC) 1]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
report_corners "routed"

# the registers on port paths, as sign-off counts them: endpoints of paths from the inputs, startpoints of
# paths to the outputs; the partitions are not the top's registers
proc port_register_clock_pins {} {
    set insts [dict create]
    set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs -no_clocks] {get_full_name $port}] clk]
    foreach path_end [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1 -scenes [sta::find_scene ss]] {
        set inst [[$path_end pin] instance]
        if {$inst ne "NULL" && [get_full_name $inst] ne ""} {
            dict set insts [get_full_name $inst] $inst
        }
    }
    foreach cell [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells] {
        dict set insts [get_full_name $cell] $cell
    }
    set pins {}
    dict for {name cell} $insts {
        set db [sta::sta_to_db_inst $cell]
        if {$db eq "NULL" || $db eq "" || ![[$db getMaster] isSequential] || [[$db getMaster] isBlock]} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"] {
            lappend pins [get_full_name $pin]
        }
    }
    return [lsort -unique $pins]
}
# arrival minus the mean of all registers, in ps, for each corner: a dict corner -> pin -> offset
proc clock_offsets {pins} {
    sta::worst_slack_cmd max
    lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
    set offsets [dict create]
    foreach corner $::corners {
        set mean [dict get $clock_means $corner]
        foreach name $pins {
            set arrival [dict get [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise] clk $corner]
            dict set offsets $corner $name [expr {($arrival - $mean) * 1e12}]
        }
        dict set offsets mean $corner [expr {$mean * 1e12}]
    }
    return $offsets
}
proc report_skew {stage pins} {
    set offsets [clock_offsets $pins]
    foreach corner $::corners {
        set early_pin ""
        set late_pin ""
        set over 0
        dict for {name offset} [dict get $offsets $corner] {
            if {$early_pin eq "" || $offset < [dict get $offsets $corner $early_pin]} {
                set early_pin $name
            }
            if {$late_pin eq "" || $offset > [dict get $offsets $corner $late_pin]} {
                set late_pin $name
            }
            if {abs($offset) > $::skew_bar} {
                incr over
            }
        }
        puts [format "close: %s, %s port skew: mean %.1f ps, earliest %s %.1f, latest %s %.1f, %d of %d over %s ps" \
            $stage $corner [dict get $offsets mean $corner] $early_pin [dict get $offsets $corner $early_pin] \
            $late_pin [dict get $offsets $corner $late_pin] $over [llength $pins] $::skew_bar]
    }
    return $offsets
}
# a pin's slew at TT alone (get_property slew_max takes the worst corner): the largest number that the
# timer's per-scene slew report gives for it; no number is an error
proc pin_slew_tt {name} {
    set scenes [list [sta::find_scene tt]]
    set worst ""
    foreach vertex [[get_pins $name] vertices] {
        foreach rf {rise fall} {
            set text [$vertex slew_scenes_string $rf $scenes max 0 3]
            foreach number [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
                if {$worst eq "" || $number > $worst} {
                    set worst $number
                }
            }
        }
    }
    if {$worst eq ""} {
        error "close: no slew at TT for $name"
    }
    return $worst
}
proc report_slew {stage} {
    set over {}
    set worst_pin ""
    set worst 0.0
    foreach pin [get_pins -hierarchical -filter "is_register_clock==1"] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set name [get_full_name $pin]
        set slew [pin_slew_tt $name]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
        if {$slew > $::slew_bar} {
            lappend over [list $name $slew]
        }
    }
    puts [format "close: %s, register clock slew at TT: worst %s %.1f ps, %d pins over %s ps" $stage $worst_pin \
        $worst [llength $over] $::slew_bar]
    return $over
}

set port_pins [port_register_clock_pins]
puts "close: [llength $port_pins] port register clock pins"
set offsets [report_skew "routed" $port_pins]
set slew_over [report_slew "routed"]
foreach corner $corners {
    dict for {name offset} [dict get $offsets $corner] {
        if {abs($offset) > $skew_bar} {
            puts [format "close: routed, %s %s %.1f ps from the mean" $corner $name $offset]
        }
    }
}
foreach entry $slew_over {
    puts [format "close: routed, clock slew at TT %s %.1f ps" {*}$entry]
}
if {$measure_only} {
    exit
}

# slew
set edits 0
set nets [dict create]
foreach entry $slew_over {
    set name [lindex $entry 0]
    set iterm [[sta::sta_to_db_inst [[get_pins $name] instance]] findITerm [get_property [get_pins $name] lib_pin_name]]
    dict lappend nets [[$iterm getNet] getName] $iterm
}
set slew_cell [lindex [get_lib_cells $::env(CLOSE_SLEW_CELL)] 0]
dict for {net_name iterms} $nets {
    set x 0
    set y 0
    set loads {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set location [list [expr {$x / [llength $iterms] / double($micron)}] [expr {$y / [llength $iterms] / double($micron)}]]
    insert_buffer -buffer_cell $slew_cell -load_pins $loads -location $location \
        -buffer_name close_clkbuf_$edits -net_name close_clknet_$edits
    puts [format "close: %s, %d register clock pins over %s ps at TT, %s at %.1f %.1f" $net_name [llength $iterms] \
        $slew_bar $::env(CLOSE_SLEW_CELL) {*}$location]
    incr edits
}
if {[dict size $nets] > 0} {
    estimate_parasitics -placement
    foreach corner $corners {
        read_spef -corner $corner $::env(SPEF)
    }
    set offsets [report_skew "slew buffers" $port_pins]
    report_slew "slew buffers"
}

# late: delay buffers of the round that a port register below them no longer needs
proc sinks_below {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set outs {}
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [[$out getNet] getSigType] eq "CLOCK"} {
                lappend outs [$out getNet]
            }
        }
        if {[llength $outs] == 0} {
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        }
        foreach out $outs {
            set pins [concat $pins [sinks_below $out]]
        }
    }
    return $pins
}
proc plain {name} {
    return [string map {\\ {}} $name]
}
set round_buffers {}
foreach inst [$block getInsts] {
    # eco2_clkdelay_<index><number that insert_buffer appends>: the later name lies nearer the repeater
    if {[string match eco2_clkdelay_* [$inst getName]]} {
        lappend round_buffers [list [$inst getName] $inst]
    }
}
set removed 0
foreach entry [lsort -dictionary -decreasing -index 0 $round_buffers] {
    set inst [lindex $entry 1]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    set below {}
    foreach name [sinks_below $out_net] {
        if {[lsearch -exact $port_pins [plain $name]] >= 0} {
            lappend below [plain $name]
        }
    }
    if {[llength $below] == 0} {
        continue
    }
    # the buffer's share of the registers' arrival, at each corner
    set late 0
    set keeps 1
    set notes {}
    foreach corner $corners {
        set at_in [dict get [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/A] vertices] 0] rise] clk $corner]
        set at_out [dict get [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/Y] vertices] 0] rise] clk $corner]
        set delay [expr {($at_out - $at_in) * 1e12}]
        set latest [tcl::mathfunc::max {*}[lmap name $below {dict get $offsets $corner $name}]]
        set earliest [tcl::mathfunc::min {*}[lmap name $below {dict get $offsets $corner $name}]]
        if {$latest > $skew_bar} {
            set late 1
        }
        if {$earliest - $delay < -$skew_bar} {
            set keeps 0
        }
        lappend notes [format "%s: %.1f to %.1f ps, buffer %.1f ps" $corner $earliest $latest $delay]
    }
    puts "close: [$inst getName], [llength $below] port registers below, [join $notes {; }]"
    if {!$late || !$keeps} {
        continue
    }
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $in_net
        }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    puts "close: $name removed"
    incr removed
    estimate_parasitics -placement
    foreach corner $corners {
        read_spef -corner $corner $::env(SPEF)
    }
    set offsets [report_skew "$name removed" $port_pins]
}

# early: delay buffers on port registers' clock pins
set delay_cell [lindex [get_lib_cells BUFx2_ASAP7_75t_L] 0]
set delays 0
for {set round 0} {$round < 3} {incr round} {
    set pins {}
    foreach name $port_pins {
        set ahead 0
        set room 1
        foreach corner $corners {
            set offset [dict get $offsets $corner $name]
            if {$offset < -$skew_bar} {
                set ahead 1
            }
            # a BUFx2 on a short net adds about 15 ps at FF and 25 at SS
            if {$offset + 25 > $skew_bar} {
                set room 0
            }
        }
        if {$ahead && $room} {
            lappend pins $name
        } elseif {$ahead} {
            puts "close: $name is ahead, but a delay buffer would take it late"
        }
    }
    if {[llength $pins] == 0} {
        break
    }
    foreach name $pins {
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name] \
            -buffer_name close_clkdelay_$delays -net_name close_clkdelaynet_$delays
        puts "close: delay buffer close_clkdelay_$delays ahead of $name"
        incr delays
    }
    estimate_parasitics -placement
    foreach corner $corners {
        read_spef -corner $corner $::env(SPEF)
    }
    set offsets [report_skew "delay buffers, step $round" $port_pins]
}
set slew_left [report_slew "clock edits"]
report_corners "clock edits"

# setup and hold at zero margin: the edits move a few registers' clocks
set_clock_uncertainty -hold [expr {$::env(ECO_PARTITION_HOLD_MARGIN) + 8}] [get_pins u_bank*/clk]
repair_timing -setup -setup_margin 0 -max_buffer_percent $::env(ECO_BUFFER_PERCENT) \
    -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 0 -max_buffer_percent $::env(ECO_BUFFER_PERCENT) \
    -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
set_dont_use $delay_cells
report_corners "repaired"
set offsets [report_skew "repaired" $port_pins]
report_slew "repaired"

# legalise the new, resized and moved cells only
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] ||
        [dict get $places $name] ne [$inst getLocation]} {
        lappend changed $inst
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {1000 400}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
puts "close: $edits slew buffers, $removed round delay buffers removed, $delays delay buffers,\
 [llength $changed] cells added, resized or moved"
if {$edits + $removed + $delays + [llength $changed] == 0} {
    puts "close: no edit"
}

# nets to route again
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend touched $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
        lappend touched $net
    }
}
set touched [lsort -unique $touched]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -allow_congestion -congestion_iterations 5 \
    -congestion_report_file [file dirname $::env(OUTPUT)]/close_congestion.rpt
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
    error "close: [llength $unguided] nets have neither wires nor a global route, [lrange $unguided 0 4]"
}
puts "close: [llength $unrouted] nets to route, [llength $touched] of them touched by the stage"
write_db $::env(OUTPUT)
