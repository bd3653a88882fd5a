yosys -import

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top $::env(DESIGN)
set output $::env(SYNTH_NETLIST)
set period_ps $::env(CLOCK_PERIOD_PS)
set work [file dirname $output]
file mkdir $work

# libraries
# abc and dfflibmap read plain Liberty only, so the gzipped views are unpacked beside the netlist
set cell_libs {}
foreach lib $::env(SYNTH_LIB_FILES) {
    if {[file extension $lib] eq ".gz"} {
        set plain [file join $work lib [file rootname [file tail $lib]]]
        file mkdir [file dirname $plain]
        exec gzip -dc $lib > $plain
        set lib $plain
    }
    lappend cell_libs $lib
    read_liberty -lib $lib
}
foreach lib [env_or MACRO_LIB_FILES ""] {
    read_liberty -lib $lib
}

set dont_use {}
foreach pattern [env_or DONT_USE_CELLS ""] {
    lappend dont_use -dont_use $pattern
}
set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}

# design
set parameters {}
foreach assignment [env_or SYNTH_PARAMETERS ""] {
    lappend parameters -G $assignment
}

# black boxes keep their ports and lose their contents, so the level above sees only the boundary
set boxes {}
foreach name [env_or BLACKBOXES ""] {
    lappend boxes --blackboxed-module $name
}
read_slang {*}$parameters {*}$boxes --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# assertions stay in simulation
chformal -remove

# the timer cannot read parameters on a black-box instance
foreach name [env_or BLACKBOXES ""] {
    setparam -unset HEAD_DEPTH t:$name
    setparam -unset k t:$name
}

# registers that the RTL keeps as separate copies stay separate
# This is the partition's script (flow/common/synth.tcl) with this one step added for the top.
# Synthesis otherwise merges registers with the same input into one flop: the reset stage's copy for
# each unit became one flop that drove every unit across the die (-128 ps at the top's global route,
# runs/fqs_route.rst). SYNTH_KEEP_REGISTERS names the registers (the front end has flattened the
# design already); each bit becomes its own flop with the keep attribute before the generic passes,
# which would otherwise narrow the register to one bit.
foreach register [env_or SYNTH_KEEP_REGISTERS ""] {
    yosys proc
    set flops "w:$register %ci1:+\$dff\[Q\] t:\$dff %i"
    yosys select -assert-min 1 {*}$flops
    yosys techmap {*}$flops
    yosys setattr -set keep 1 w:$register %ci1:+\$_DFF_P_\[Q\] t:\$_DFF_P_ %i
    yosys select -assert-min 2 w:$register %ci1:+\$_DFF_P_\[Q\] t:\$_DFF_P_ %i a:keep %i
}

# generic synthesis
synth -top $top -flatten -noabc
memory_map
opt_clean -purge

# flops keep the names of their registers
# A flop that drives an output port keeps a generated name, since a cell named like the port's net
# makes the extracted SPEF ambiguous (its nodes read as pins of the cell).
splitnets
yosys rename -wire -move-to-cell t:\$_*DFF* o:* %ci1 t:\$_*DFF* %i %d
dfflibmap {*}$liberty_args {*}$dont_use
opt

# logic mapped for delay at the clock period
abc -D $period_ps {*}$liberty_args {*}$dont_use
opt_clean -purge

# ties and feedthroughs
set tie_high [split [env_or TIEHI_CELL_AND_PORT "TIEHIx1_ASAP7_75t_R H"]]
set tie_low [split [env_or TIELO_CELL_AND_PORT "TIELOx1_ASAP7_75t_R L"]]
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
setundef -zero
insbuf -buf {*}[split [env_or MIN_BUF_CELL_AND_PORTS "BUFx2_ASAP7_75t_R A Y"]]
opt_clean -purge
check -assert -noinit

# reports
yosys tee -o [file join $work synth_stat.txt] stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $output
