# clock gates delayed to their registers' place in the tree
# The tree builder takes the clock gates as macro sinks and clocks them early: their registers came
# about 150 ps before the ungated ones, and every path into a gate's enable lost that time (up to
# -456 ps at the dispatch gates). A chain of buffers ahead of each gate's clock pin brings its
# registers to the mean of the ungated registers at the slow corner. Sourced by cts.tcl after the tree.

set gate_step 17e-12
set gate_buffer BUFx4_ASAP7_75t_L

proc gated_registers {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential]} {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $pins
}

proc gate_chain {block gate count master} {
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    lassign [$gate getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set name "gatedelay_[incr ::gate_buffers]"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set next [odb::dbNet_create $block "${name}_clk"]
        $next setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $next
        set net $next
    }
    $clock_pin disconnect
    $clock_pin connect $net
}

set gates [lsearch -all -inline -glob [lmap inst [$block getInsts] {
    expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : ""}
}] ?*]
set gated {}
foreach gate $gates {
    dict set gated $gate [gated_registers [[$gate findITerm GCLK] getNet]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set behind_gates [concat {*}[dict values $gated]]
set ungated {}
foreach pin [get_pins -hierarchical */CLK] {
    set name [get_full_name $pin]
    set inst [[ord::get_db_block] findInst [file dirname $name]]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
    if {$name in $behind_gates} continue
    lappend ungated $name
}
set target [mean_arrival $ungated ss]

set ::gate_buffers 0
foreach round {1 2} {
    set changed 0
    foreach gate $gates {
        set pins [dict get $gated $gate]
        if {![llength $pins]} continue
        set early [expr {$target - [mean_arrival $pins ss]}]
        set count [expr {int(round($early / $gate_step))}]
        if {$count > 0} {
            gate_chain $block $gate $count $gate_buffer
            incr changed
        }
    }
    estimate_parasitics -placement
    puts [format "cts: gate delay round %d, %d gates delayed, %d buffers in all" $round $changed $::gate_buffers]
    if {!$changed} break
}

set spread {}
foreach gate $gates {
    set pins [dict get $gated $gate]
    if {[llength $pins]} {
        lappend spread [expr {([mean_arrival $pins ss] - $target) * 1e12}]
    }
}
puts [format "cts: ungated registers at %.1f ps, gated registers from %.1f to %+.1f ps of it" [expr {$target * 1e12}] \
    [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
