# The edits of the first revision's closing ECO round (eco/repair2.tcl), found by query on the swapped
# layout's extracted wires, and written as a Tcl file of three lists that the round sources (generated:
# the file says so). The sixth pass's edits were named by hand from one build (eco/closing_edits.tcl);
# a top rebuilt on other partition views has other names, so each kind of edit is a rule here, read from
# the reasons given for those edits:
# - join: a register that the ECO stage gave a clock buffer of its own (eco_clkbuf_*), which lies more
#   than ECO2_JOIN_UM from the other registers on that buffer's parent clock net, and whose data pins
#   have at least ECO2_JOIN_SLACK ps of setup slack at SS, joins the parent net at their centroid, and
#   the buffer goes. (Sixth pass: a register 125 um from its entry, its parent net laid over 239 um, the
#   registers left on it at 63.0 ps of clock slew at TT.)
# - repeat: on the paths under ECO2_SETUP_MARGIN ps of setup slack at SS, a path pin on a net whose driver
#   lies at least ECO2_REPEAT_UM from it and whose slew reads at least ECO2_REPEAT_SLEW ps marks that net;
#   a repeater halfway to the centroid of the net's far loads drives them (eco/far_loads.tcl). (Sixth pass:
#   net11570, 127 um to seven loads whose far pins read 194 ps.)
# - resize: on those paths, a buffer smaller than x6 whose net spans at least ECO2_RESIZE_UM (half the
#   perimeter of its pins' box) and whose output slew reads at least ECO2_RESIZE_SLEW ps becomes
#   BUFx6f at L. (Sixth pass: a BUFx3 over 140 um at 113 ps, a BUFx5 to 21 loads over 107 um.)
# - clock repeat: a clock net with a load pin whose slew reads at least ECO2_CLOCK_SLEW ps at SS gets a
#   clock buffer (BUFx16f at L, the tree's own cell for such nets) at the centroid of its far loads,
#   which move to it; far loads are those at least half as far from the driver as the nearest such pin.
#   The centroid, not halfway as for data nets, since the driver's side then keeps only near loads and
#   one input. (Seventh pass: clknet_2_3__leaf_clk_regs, a BUFx16f to ten loads, leaf buffers up to
#   150 um away read 344 and 323 ps at SS against the 320 ps limit, which repair_design does not touch
#   on a clock net; the slew was 423 ps before the ECO stage.)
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
source $::env(RC_TCL)
foreach corner {ss ff} {
    read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set ss [sta::find_scene ss]
source eco/far_loads.tcl

set join_um $::env(ECO2_JOIN_UM)
set join_slack $::env(ECO2_JOIN_SLACK)
set setup_margin $::env(ECO2_SETUP_MARGIN)
set repeat_um $::env(ECO2_REPEAT_UM)
set repeat_slew $::env(ECO2_REPEAT_SLEW)
set resize_um $::env(ECO2_RESIZE_UM)
set resize_slew $::env(ECO2_RESIZE_SLEW)
set clock_slew $::env(ECO2_CLOCK_SLEW)

proc um {dbu} {
    return [expr {$dbu / double($::micron)}]
}
proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
# a name as the round's lookups take it
proc plain {name} {
    return [string map {\\ {}} $name]
}

# join
set join_registers {}
set join_notes {}
foreach inst [$block getInsts] {
    if {![string match eco_clkbuf_* [$inst getName]]} {
        continue
    }
    set own [[$inst findITerm Y] getNet]
    set parent [[$inst findITerm A] getNet]
    if {$own eq "NULL" || $parent eq "NULL" || [$own getITermCount] != 2} {
        continue
    }
    set reg ""
    foreach iterm [$own getITerms] {
        if {[$iterm getInst] ne $inst && [[[$iterm getInst] getMaster] isSequential]} {
            set reg [$iterm getInst]
        }
    }
    if {$reg eq ""} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$parent getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        continue
    }
    set centroid [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set distance [um [far_loads_distance [$reg getLocation] $centroid]]
    if {$distance < $join_um} {
        continue
    }
    set slack ""
    foreach iterm [$reg getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
            continue
        }
        set pin_slack [get_property [get_pins [pin_name $iterm]] slack_max]
        if {$pin_slack ne "" && ($slack eq "" || $pin_slack < $slack)} {
            set slack $pin_slack
        }
    }
    if {$slack eq "" || $slack < $join_slack} {
        puts [format "rules: %s on %s lies %.1f um from its clock net's registers, data slack %s ps: not joined" \
            [$reg getName] [$inst getName] $distance $slack]
        continue
    }
    lappend join_registers [list [plain [$reg getName]] [plain [$inst getName]]]
    lappend join_notes [format "%s (%s) lies %.1f um from the %d registers of %s; data slack %.1f ps at SS" \
        [plain [$reg getName]] [plain [$inst getName]] $distance [llength $xs] [$parent getName] $slack]
}

# the failing paths at SS: their nets and drivers, read before any edit
set marked [dict create]
set resizes {}
set resize_notes {}
set repeat_notes {}
set seen_buffers [dict create]
set ends 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $setup_margin -scenes $ss] {
    incr ends
    foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL" || [get_full_name $inst] eq ""} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {[$iterm isInputSignal]} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
                continue
            }
            set distance [um [far_loads_distance [far_loads_pin_xy $driver] [far_loads_pin_xy $iterm]]]
            if {$distance >= $repeat_um && $slew >= $repeat_slew} {
                dict set marked $net $iterm 1
            }
        } elseif {[$iterm isOutputSignal]} {
            set odb_inst [$iterm getInst]
            set master [[$odb_inst getMaster] getName]
            if {![regexp {^BUFx([0-9]+)f?_ASAP7_75t_(R|L)$} $master -> size flavour] || $size >= 6} {
                continue
            }
            set box [$net getTermBBox]
            set span [um [expr {[$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]}]]
            if {[dict exists $seen_buffers $odb_inst]} {
                continue
            }
            dict set seen_buffers $odb_inst 1
            if {$span < $resize_um || $slew < $resize_slew} {
                puts [format "rules: %s (%s) on a path, %d pins over %.1f um, %.1f ps at its output: not resized" \
                    [plain [$odb_inst getName]] $master [expr {[$net getITermCount] - 1}] $span $slew]
            } else {
                lappend resizes [list [plain [$odb_inst getName]] BUFx6f_ASAP7_75t_L]
                lappend resize_notes [format "%s (%s) drives %d pins over %.1f um, %.1f ps at its output at SS" \
                    [plain [$odb_inst getName]] $master [expr {[$net getITermCount] - 1}] $span $slew]
            }
        }
    }
}
set repeaters {}
dict for {net pins} $marked {
    set iterms [dict keys $pins]
    set plan [far_loads_plan $net $iterms [expr {$repeat_um * $micron}]]
    if {[llength $plan] == 0} {
        continue
    }
    lassign $plan driver far
    lappend repeaters [list [$net getName] BUFx6f_ASAP7_75t_L [lmap iterm $far {plain [pin_name $iterm]}]]
    lappend repeat_notes [format "%s: driver %s, %d far loads; marked path pins %s" [$net getName] \
        [plain [pin_name $driver]] [llength $far] [join [lmap iterm $iterms {
            format "%s (%.1f ps)" [plain [pin_name $iterm]] [get_property [get_pins [pin_name $iterm]] slew_max]}] {, }]]
}

# clock repeat
set clock_repeat_notes {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
        continue
    }
    set drivers {}
    set marked {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        } elseif {[$iterm isInputSignal]} {
            set slew [get_property [get_pins [pin_name $iterm]] slew_max]
            if {$slew ne "" && $slew >= $clock_slew} {
                lappend marked $iterm
            }
        }
    }
    if {[llength $marked] == 0} {
        continue
    }
    if {[llength $drivers] != 1} {
        puts "rules: clock net [$net getName] has pins over $clock_slew ps and [llength $drivers] drivers: no repeater"
        continue
    }
    set driver_xy [far_loads_pin_xy [lindex $drivers 0]]
    set nearest ""
    foreach iterm $marked {
        set distance [far_loads_distance $driver_xy [far_loads_pin_xy $iterm]]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [far_loads_distance $driver_xy [far_loads_pin_xy $iterm]] >= $nearest / 2.0} {
            lappend far $iterm
        }
    }
    lappend repeaters [list [$net getName] BUFx16f_ASAP7_75t_L [lmap iterm $far {plain [pin_name $iterm]}] centroid]
    lappend clock_repeat_notes [format "%s: driver %s, %d of %d loads far; pins over %s ps at SS: %s" [$net getName] \
        [plain [pin_name [lindex $drivers 0]]] [llength $far] [expr {[$net getITermCount] - 1}] $clock_slew \
        [join [lmap iterm $marked {format "%s (%.1f ps)" [plain [pin_name $iterm]] \
            [get_property [get_pins [pin_name $iterm]] slew_max]}] {, }]]
}
set repeat_notes [concat $repeat_notes $clock_repeat_notes]

# the generated file
set out [open $::env(OUTPUT) w]
puts $out "# Generated by eco/closing_rules.tcl from [file tail $::env(INPUT)] and its extraction; not edited by hand."
puts $out [format "# %d path ends under %s ps of setup slack at SS." $ends $setup_margin]
foreach {name notes} [list join_registers $join_notes repeaters $repeat_notes resizes $resize_notes] {
    puts $out "# $name:"
    foreach note $notes {
        puts $out "#   $note"
    }
    puts $out "set $name [list [set $name]]"
}
close $out
puts "rules: $ends path ends under $setup_margin ps at SS; [llength $join_registers] registers joined,\
 [llength $repeaters] repeaters ([llength $clock_repeat_notes] on clock nets), [llength $resizes] resizes"
foreach note [concat $join_notes $repeat_notes $resize_notes] {
    puts "rules: $note"
}
