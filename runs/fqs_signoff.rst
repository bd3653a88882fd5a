Top sign-off, eleventh run: the seventh pass with the clock closing stage
==========================================================================

The seventh pass's layout of the tenth run, with the clock closing stage
(eco/clock_close.tcl, commit a123ea0; runs/fqs_route.rst, "Clock closing
stage on the seventh pass") between the port swaps and the finish, built
by ``make top-final`` from the stage database of the tenth run's build.

A first run (``signoff run signoff/fqs.toml --out build/signoff/fqs -j 3
--record``, 62 min) passed every check but one, clocks among them::

    FAIL  levels       0 of 1 items passed, 0 s
            fail fqs_bank: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL fqs (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

``make top-final`` had written the partition's GDS again from the same
database, since the GDS rule names ``flow/fqs_bank/gds.py`` itself and
the script's date in a new checkout is newer than the GDS; the merge
writes its date into the file, so the partition's sign-off no longer
named this GDS, and the top's power left the partitions out (13.7 mW).
The partition was signed off again on it (runs/fqs_bank_signoff.rst,
eleventh run, SIGNOFF PASS with the tenth run's figures), and the top's
run repeated (``-j 5``, 43 min, beside the second revision's)::

    PASS  clocks       10 of 10 items passed, 635 s
    PASS  mutants      2 of 2 items passed, 1975 s
    PASS  drc          3 of 3 items passed, 2568 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... synth_cells=15730 ... cell_area_um2=4275.8 wire_length_um=6.874e+05 power_mw=448.48 period_ns=1.176 setup_slack_ns=0.014427 hold_slack_ns=0.000795 ...
    SIGNOFF PASS fqs: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The clock items (build/signoff/fqs/report.json)::

    port_skew/func/SS/clk pass 0.044626 ns (at most 0.0588), _24022_/CLK at 0.4514, mean 0.496; 0 of 1928 port registers over
    port_skew/func/TT/clk pass 0.03576 ns (at most 0.0588), u_merge.g_fifo[6].read_q[0]/CLK at 0.413, mean 0.3772; 0 of 1928 port registers over
    port_skew/func/FF/clk pass 0.032561 ns (at most 0.0588), u_merge.g_fifo[6].read_q[0]/CLK at 0.3435, mean 0.3109; 0 of 1928 port registers over
    slew/func/TT pass 47.137 ps (at most 60), next_half_q[50]/CLK; 0 of 5358 pins over

Setup is +14.4 ps at SS (was +6.3). Hold is +0.8 ps at FF and +7.2 ps at
TT, on the path from the partition output ``out_credit[3]`` into
``g_dispatch[0].u_dispatch.live``, whose clock the stage's two delay
buffers made later; the tenth run read +6.5 ps at FF. IR drop 0.60% on
VDD and VSS, power 448.5 mW, coverage 99.7% of lines and 99.3% of
branches, mutants 96.7% and 95.0%, DRC (258 rules) and LVS clean.

``make own-checks`` on this layout and the sign-off's netlists and
parasitics (build/s17/own.log) passes every item::

    utilization: region west  47.6%   spine 42.5%   east 32.2%   limit 50%   pass
    slvt: SLVT share 0.1% (38 of 25434)   limit 25%   pass
    clock: partition offset func SS  +19.1 ps   TT +7.4 ps   FF +1.6 ps   limit 58.8 ps   pass
    scan: PASS 2 chains, PASS 16 chains (2,630 to 2,631 flops, 4 inverting); four_state: PASS
    flat: func SS setup 14.4 ps, hold 13.1 ps; func FF setup 230.7 ps, hold 0.8 ps; shift SS hold 16.9 ps, FF hold 0.8 ps
    own-checks: PASS

Top sign-off, tenth run: the seventh pass
=========================================

The seventh pass (RTL of commit fde3356) was built again by ``make`` from
an empty build folder on a new machine, at commit 5ff0680: the partition
(``make bank-final``, 38 min from synthesis to GDS), its views, then
``make top-final`` (THREADS=8, routes at their pinned 12 threads, 2 h
10 min from the views to GDS). Every stage printed the figures of the
stage-by-stage build in runs/fqs_route.rst (seventh pass): 15,738 cells
after synthesis, -3.2 ps at SS after the global-route repair, route,
ECO route and the round's route without router violation, and the finish
at +6.3 ps setup (SS) and +6.2 ps hold (FF).

``signoff run signoff/fqs.toml --out build/signoff/fqs -j 4 --record``
on that layout (60 min, beside the second revision's build)::

    FAIL  clocks       7 of 10 items passed, 916 s
            fail port_skew/func/SS/clk: 0.066147 ns (at most 0.0588), g_dispatch[0].u_dispatch.live/CLK at 0.4303, mean 0.4964; 2 of 1928 port registers over
            fail slew/func/TT: 69.383 ps (at most 60), u_merge.g_fifo[4].g_entry[0].stored_q[5]/CLK; 2 of 5358 pins over
            fail slew/shift/TT: 69.383 ps (at most 60), u_merge.g_fifo[4].g_entry[0].stored_q[5]/CLK; 2 of 5358 pins over
    PASS  drc          3 of 3 items passed, 3376 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL fqs (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passes: setup +6.3 ps (SS) and hold +6.5 ps (FF) in
both modes, no pin over its slew or capacitance limit, DRC, LVS, routing,
IR drop 0.60% on VDD and VSS, power 448.5 mW, bench, coverage (99.7% of
lines, 99.3% of branches), mutants (96.7%, 95.0%) and gate simulation.
Port skew passes at TT (54.2 ps) and FF (47.3 ps).

``make own-checks`` on this layout and the sign-off's netlists and
parasitics (build/s16/own.log) passes every item::

    utilization: region west  47.6%   spine 42.5%   east 32.2%   limit 50%   pass
    slvt: SLVT share 0.1% (38 of 25431)   limit 25%   pass
    clock: partition offset func SS  +18.7 ps   TT +7.1 ps   FF +1.3 ps   limit 58.8 ps   pass
    scan: PASS 2 chains, PASS 16 chains; four_state: PASS
    flat: func SS setup 6.3 ps, hold 13.1 ps; func FF setup 230.7 ps, hold 7.4 ps; shift SS hold 30.2 ps, FF hold 8.0 ps
    own-checks: PASS

Its clock-slew line is information only and judges no register pin:
240.6 ps at TT at ``clkbuf_leaf_40_clk_regs/A``, a clock buffer's input.

Port skew
---------

The dispatch ``live`` register of lane 0 is clocked at 430.3 ps at SS,
66.1 ps ahead of the port registers' mean of 496.4 ps, while the rest of
its dispatch lane is clocked at 523 to 526 ps. The ECO stage gives a delay
buffer to every port register that it finds more than 50 ps ahead
(eco/repair.tcl, 49 buffers on this pass), but its list holds 1,923
registers against sign-off's 1,928, and this register is not on it. The
list takes one path per output port (``-endpoint_path_count 1``), and the
worst path to ``disp_live`` starts at the reset synchronizer's register
``u_reset_sync.sync_q``, which gates that port directly (285.3 ps of slack
at TT, build/s16/probe_live.log), so the ``live`` register behind it is
never seen. The
sixth pass's sign-off named the same register at 50 ps. A list from the
output ports' whole fan-in would take it. A probe with that list on the
sign-off's SS parasitics (build/s16/probe_ports.tcl: registers reached
from the inputs by path, and the sequential cells in ``get_fanin -to
[all_outputs] -startpoints_only``) found 1,929 clock pins against
sign-off's 1,928, a mean of 496.4 ps, the same as sign-off's, and these
registers more than 45 ps from it::

    g_dispatch[0].u_dispatch.live/CLK          66.1 ps ahead   (fan-in of an output only)
    bar_empty_raw/CLK                          45.5 ps ahead   (fan-in of an output only)
    g_dispatch[3].u_dispatch.credit_q/CLK      51.2 ps late
    g_dispatch[3].u_dispatch.disp_valid/CLK    51.6 ps late
    u_merge.g_fifo[6].read_q[0]/CLK            59.6 ps late

So the second register over the limit is most likely
``u_merge.g_fifo[6].read_q[0]``, 0.8 ps too late; sign-off's report names
only the worst. The ECO stage delays early registers only, and no stage
brings a late one forward.

The ECO stage's repair was run again on the routed database with that
fan-in list in place of the one path per output (build/s16/repair_probe.log,
eco/repair.tcl changed in the work tree only and put back afterwards). It
counted 1,929 port-register clock pins and chose the same 49 delay buffers:
at that stage, before the closing round's clock repeater and delay buffers
moved the mean, the ``live`` register is not more than 50 ps ahead. So the
list alone does not mend the miss; the port skew has to be measured again
after the closing round's clock edits, with late registers included.

Clock slew at TT
----------------

``clkbuf_3_1_0_u_merge.g_fifo[4].g_entry[0].entry_clk`` (BUFx12 at 506,
92 um) drives the ECO stage's clock buffer ``eco_clkbuf_216496``, 80 um to
the north, and two registers of the same entry, ``stored_q[5]`` and
``stored_q[9]``, 46 um to the south. The driver's output reads 35 ps; the
two register pins read 69.4 and 69.3 ps at TT (build/s16/probe_tt.log,
the sign-off's TT parasitics). The entry's registers lie over 126 um of
the east strip's height. The ECO stage's split took the northern loads
away but left the southern pair on the long net, and the closing round's
clock rule looks only for loads over 250 ps at SS. A round rule for a
register clock pin over the TT limit, with a buffer at the centroid of the
pins on the far side only, would take both.

Both misses are in the clock checks only; neither was fixed in this
working session, and the first revision is not signed off on the RTL of
fde3356.

Top sign-off, ninth run: the port swaps
=======================================

``signoff run signoff/fqs.toml --out build/signoff/fqs -j 4 --record`` on
build/fqs/6_final.odb after the new port swaps (eco/port_swap.tcl, stage
5_7_ports; runs/fqs_route.rst, "Threshold swaps on the input ports' paths"),
which changed 25 cells of the eighth run's layout to a faster threshold
twin and no wire (the eighth run's folder is kept as
build/signoff/fqs_p6_sl). The verdict::

    PASS  lock, size, placement, design, grid, structure, crossings, equiv, macros
    PASS  parasitics   3 of 3 items passed, 796 s
    PASS  electrical   13 of 13 items passed, 796 s
    PASS  corners      11 of 11 items passed, 800 s
    PASS  slack        30 of 30 items passed, 802 s
    PASS  bench, rtl
    PASS  lvs          7 of 7 items passed, 838 s
    PASS  routing      6 of 6 items passed, 1002 s
    PASS  clocks       10 of 10 items passed, 1466 s
    PASS  exceptions, constrained, sdc
    PASS  ir           2 of 2 items passed, 1607 s
    PASS  gatesim      24 of 24 items passed, 1788 s
    PASS  mutants      2 of 2 items passed, 4091 s
    PASS  drc          3 of 3 items passed, 6208 s
            note: the deck ran on 249 of the die's 1242 windows; --seed draws others
            note: 187067 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  levels, goals
    SIGNOFF PASS fqs: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal the eighth run's: setup +10.8 ps
(``g_lane[2].u_ingress.entry_q[112]`` to
``g_column[3].u_xbar_column.spine_valid[0]`` at SS), hold +7.9 ps, power
448.92 mW, wire 701,430 um, 23,841 timed endpoints; port skew 48.1 ps at SS
(46.0 TT, 44.0 FF), clock slew 55.5 ps at TT, IR 0.60% on VDD (4.21 mV) and
0.60% on VSS (4.23 mV). The run took longer than the eighth (DRC 6,208 s
against 3,696 s) since it ran beside the second revision's route and a
partition route.

The project's own checks on this layout and this run's parasitics (``make
own-checks``, build/s12/own_checks.out)::

    utilization: region west    48.3% (11512 cells, 1768 of 3658 um2)   limit 50%   pass
    utilization: region spine   42.1% (8484 cells, 1091 of 2591 um2)    limit 50%   pass
    utilization: region east    32.5% (9212 cells, 1546 of 4758 um2)    limit 50%   pass
    slvt: SLVT share 0.0% (0 of 26967)     limit 25%   pass
    slvt: SLVT share 0.5% (141 of 25679)   limit 25%   pass
    clock: partition offset func SS   +35.9 ps (partition mean minus top mean)   limit 58.8 ps   pass
    scan: PASS 2 chains
    scan: PASS 16 chains
    four_state: PASS
    flat: func SS setup worst slack 2.5 ps   limit 0 ps   pass
    flat: func SS hold worst slack 29.5 ps   limit 0 ps   pass
    flat: func FF setup worst slack 219.0 ps   limit 0 ps   pass
    flat: func FF hold worst slack 9.9 ps   limit 0 ps   pass
    flat: shift SS setup worst slack 4418.5 ps   limit 0 ps   pass
    flat: shift SS hold worst slack 30.4 ps   limit 0 ps   pass
    flat: shift FF setup worst slack 4661.5 ps   limit 0 ps   pass
    flat: shift FF hold worst slack 12.3 ps   limit 0 ps   pass
    own-checks: PASS

Flat timing across both levels passes in both modes at SS and FF for the
first time (the eighth run's layout failed functional setup at SS by 20.9
ps on six paths from the inputs). The margin it leaves at SS is 2.5 ps.
The clock across levels is +35.9 ps at SS, +17.0 ps at TT and +7.6 ps at FF
(limit 58.8 ps), and the top holds 141 SL cells (137 before the port swaps).
The eighth run's text below says that the flat reference register was
clocked at 607.5 ps "while the top's own registers average 535.2 ps"; those
two figures are a late arrival and a mean, and the offset between the two
references is 34.6 ps (runs/fqs_route.rst, threshold swaps on the input
ports' paths).

Top sign-off, eighth run: the closing round and the SL swaps
============================================================

``signoff run signoff/fqs.toml --out build/signoff/fqs -j 5 --record`` on
build/fqs/6_final.odb after the closing ECO round's second attempt and the
swaps with the SL step (runs/fqs_route.rst, "Closing ECO round, second
attempt, and the SL step of the swaps"; ``TOP_ECO_ROUND2=1``,
``TOP_SWAP_SLVT=1``), with the pending rows fqs:slack, fqs:electrical and
fqs:clocks removed before the run. A first start of this run read LVS as
failing: 708 cells not at their place in the GDS, the SL cells and SL
fillers, because the GDS merge had read the DEF without the SL abstracts
and made empty stand-ins of no size (the GDS script now fails on a master
without a LEF abstract, and the flow gives it the SL LEF); it was stopped
and run again on the rebuilt GDS. The verdict::

    PASS  lock, placement, size, structure, grid, design, crossings, equiv, macros, rtl, bench
    PASS  routing      6 of 6 items passed, 707 s
    PASS  power        3 of 3 items passed, 726 s   (448.91 mW)
    PASS  gatesim, coverage, parasitics
    PASS  electrical   13 of 13 items passed, 746 s
    PASS  slack        30 of 30 items passed, 752 s
    PASS  corners      11 of 11 items passed, 757 s
    PASS  lvs          7 of 7 items passed, 824 s
    PASS  ir           2 of 2 items passed, 1002 s  (0.60% on VDD, 0.60% on VSS)
    PASS  clocks       10 of 10 items passed, 1197 s
    PASS  constrained, exceptions, sdc
    PASS  mutants      2 of 2 items passed, 2535 s
    PASS  drc          3 of 3 items passed, 3696 s
    PASS  levels       1 of 1 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS fqs: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The clocks group reads port skew 48.1 ps at SS (46.0 TT, 44.0 FF; bar
58.8 ps, ``_24017_``) and clock slew 55.5 ps at TT at worst
(``u_merge.g_fifo[4].g_entry[0].stored_q[9]/CLK``; 0 of 5,356 pins over
60 ps). Its figures (runs/signoff.csv): setup slack +10.8 ps and hold slack
+7.9 ps over both modes and all corners, 23,841 timed endpoints, wire
701,430 um, power 448.91 mW, die 119,853 um^2. DRC ran on 249 of the
die's 1,242 windows, as in every earlier run, and does not judge 16 rules
that stock blocks break too. The project's own checks on this layout and this run's parasitics (``make
own-checks``, build/s11/own_checks.out): regions west 48.3%, spine 42.1%,
east 32.5%; SLVT 0% in the partition and 0.5% in the top (137 of 25,679
cells); clock across levels +35.9 ps at SS, +17.0 ps TT, +7.6 ps FF against
58.8 ps; scan shift through the 16 top chains (2,629 to 2,631 flip-flops,
six inverting) and both partition chains; four-state; flat timing passes
hold everywhere and shift at SS and FF, and fails functional setup at SS
by 20.9 ps on input-port paths (``scan_in[5]`` into ``u_bank2``'s first
scan register, ``act_valid[1]`` at -11.4 ps, ``scan_in[15]`` at -9.4 ps),
whose external delays count from the register that the SDC's mean-arrival
reference picks, clocked at 607.5 ps in the flat run; the top's own
registers average 535.2 ps. So ``own-checks: FAIL flat_func_SS``, and
flat_timing stays in signoff/pending.

This is the first SIGNOFF PASS of the top. It
comes from stages run one at a time on the databases in build/ (the
route of the sixth pass, its ECO stage, the closing round and the swaps),
not from one ``make signoff`` on an empty build folder; the partition's
own clean rebuild still differs from its signed-off run (pending row
bank_clean_rebuild).

Top sign-off, seventh run: timing groups on the written TT view
===============================================================

``signoff run signoff/fqs.toml --only timing --out build/signoff/fqs -j 12``
on build/fqs/6_final.odb written again from the ECO stage's swapped layout
(``TOP_ECO_ROUND2=0``; the finish of the fifth run's layout, which gives the
same -10.0 ps), after the partition's TT view had been written again. Only
the timing groups ran, so the verdict is PARTIAL::

    PASS  parasitics   3 of 3 items passed, 138 s
    OPEN  electrical   11 of 13 items passed, 138 s
            fail slew/func/SS: 1 pins over; worst u_merge.g_fifo[5].g_entry[0].stored_q[45]/D 0.3229 ns (at most 0.32)
    OPEN  slack        29 of 30 items passed, 138 s
            fail setup/func/SS: -0.01004 ns (at least 0), u_merge.nonempty[0]/QN to _23785_/D; 1 of 11611 endpoints miss, by 0.01004 ns in all
    PASS  corners      11 of 11 items passed, 138 s
    OPEN  clocks       8 of 10 items passed, 504 s
            fail slew/func/TT: 63.006 ps (at most 60), u_merge.g_fifo[6].g_entry[1].stored_q[51]/CLK; 5 of 5356 pins over
    PASS  constrained, exceptions, sdc
    SIGNOFF PARTIAL fqs (not signed off): 5 passed; open: slack, clocks, electrical

Hold now passes at TT in both modes: the fifth run's TT miss came from the
old TT view. What is open on the first revision's layout is setup
(-10.0 ps, one end), one slew pin (2.9 ps over at SS) and clock slew at TT
(63.0 ps on five pins). scripts/measure_clock.py on this run's parasitics
(build/s10/clock_check.log): partitions +35.9 ps after the top's mean at
SS (+17.0 ps TT, +7.6 ps FF), under the 58.8 ps bar.

Top sign-off, sixth run: the closing ECO round (stopped before DRC ended)
=========================================================================

``signoff run signoff/fqs.toml --out build/signoff/fqs -j 12 --record`` on
build/fqs/6_final.odb after the closing ECO round (runs/fqs_route.rst,
"Closing ECO round on the sixth pass"; ``TOP_ECO_ROUND2=1``), with the
partition's TT view written again. The run was stopped while DRC ran, once
every other group had ended, so it has no verdict and DRC was not judged on
this layout; its folder was kept as build/signoff/fqs_p6eco2 (removed
since) and the layout as build/fqs_round2. The groups that ended, shortened::

    PASS  lock, size, placement, design, structure, crossings, grid, bench, equiv, macros, coverage, rtl, parasitics
    FAIL  electrical   13 of 14 items passed, 180 s
            fail pending/*: nothing fails under the pending row fqs:electrical: remove the row
    OPEN  slack        29 of 30 items passed, 180 s
            fail setup/func/SS: -0.020404 ns (at least 0), u_merge.nonempty[0]/QN to _23797_/D; 2 of 11611 endpoints miss, by 0.03974 ns in all
    PASS  corners, routing, gatesim, power, ir, exceptions
    OPEN  clocks       8 of 10 items passed, 594 s
            fail slew/func/TT: 132.62 ps (at most 60), u_merge.g_fifo[6].g_entry[1].stored_q[0]/CLK; 1 of 5356 pins over
    PASS  constrained, sdc, lvs, mutants

Against the fifth run: no pin over the slew limit (the electrical group
fails only on its pending row), hold met in both modes at every corner,
TT included, on the written TT view; but setup at SS is -20.4 ps on two
ends (-10.0 ps on one before), and the register that the moved clock
buffer drives alone, ``u_merge.g_fifo[6].g_entry[1].stored_q[0]``, 95 um from
the rest of its entry, reads 132.6 ps of clock slew at TT (the five
registers that read 63.0 ps are under 60 ps). Moving the buffer to the
driver put the long wire on the buffer's output; that register needs to
stand with its entry, or a repeater on the branch. Since two of three
misses are larger here, the flow's result stays the fifth run's layout
(``TOP_ECO_ROUND2`` defaults to 0), and the round is a stage to run by
choice.

Top sign-off, fifth run: the sixth pass after its ECO stage
===========================================================

``signoff run signoff/fqs.toml --out build/signoff/fqs -j 6 --record`` on
build/fqs/6_final.odb of the sixth pass after the ECO stage, its route and
the threshold swaps (runs/fqs_route.rst, "ECO stage on the sixth pass";
flow at commit 3bd6380). Every group ran. The run's folder was kept as
build/signoff/fqs_p6eco1. The tool's lines, shortened::

    PASS  lock, size, placement, structure, grid, crossings, design, equiv, rtl, parasitics
    OPEN  electrical   11 of 13 items passed, 411 s
    OPEN  slack        27 of 30 items passed, 413 s
    PASS  corners, macros, routing, bench, coverage, gatesim, lvs, power, ir, exceptions
    OPEN  clocks       8 of 10 items passed, 1031 s
    PASS  constrained, sdc, mutants
    PASS  drc          3 of 3 items passed, 3706 s
    PASS  levels, goals
    SIGNOFF OPEN fqs (not signed off): 26 passed; open: slack, clocks, electrical

    fail setup/func/SS: -0.01004 ns (at least 0), u_merge.nonempty[0]/QN to _23785_/D; 1 of 11611 endpoints miss, by 0.01004 ns in all
    fail hold/func/TT: -0.013702 ns (at least 0), u_bank6/out_entry[0] to u_merge.g_fifo[6].g_entry[1].stored_q[0]/D; 1 of 11609 endpoints miss, by 0.0137 ns in all
    fail slew/func/SS: 1 pins over; worst u_merge.g_fifo[5].g_entry[0].stored_q[45]/D 0.3229 ns (at most 0.32)
    fail slew/func/TT: 63.006 ps (at most 60), u_merge.g_fifo[6].g_entry[1].stored_q[51]/CLK; 5 of 5356 pins over
    pass port_skew/func/SS/clk: 0.048088 ns (at most 0.0588), _24017_/CLK at 0.4871, mean 0.5352; 0 of 1930 port registers over
    pass drop/VDD: 0.60157 % (at most 1.5), 4.21 mV at u_bank7 (436.704, 53.46)
    pass drop/VSS: 0.60471 % (at most 1.5), 4.23 mV at u_bank6 (436.512, 170.1)
    pass shorts: 0 shorts; opens: 0 of 26543 nets open
    pass deck: ran 258 rules (249 of the die's 1242 windows)
    pass total: 448.9 mW on the run test=workload, mode func, corner TT
    pass all: 96.667 % (at least 85), 29 of 30 caught; control: 95 %, 19 of 20 caught

(the shift mode's items read the same). Against the fourth run, the ECO
stage cleared 196 of the 197 slew pins (one is left 2.9 ps over, at SS
only), brought the port registers inside the budget (48.1 ps against
58.8 ps; the delay buffer on ``_24017_``), the clock slew from 92.9 ps on
13 pins to 63.0 ps on 5, and setup from -25.8 to -10.0 ps on one endpoint.
DRC, LVS, routing and IR pass on this layout.

The TT hold miss is not the layout's: the partition's TT timing view,
build/fqs_bank/views/fqs_bank_tt.lib, which sign-off reads as the typical
view, was written at 05:04 that day, before the view script read its
extraction back (08:24), and had not been written again, since the top's
stages name only the SS and FF views as their inputs; ``make signoff``
writes all three (``top-views``), but ``make top-final`` alone ran without
it. So this run, and the fourth, timed TT on a partition view without
wires. Written again (the closing round's stage asks for it), the TT view
gives +17.8 ps of hold at TT on the same layout (eco/repair2.tcl's
report, build/fqs/5_5_repair.log). The fourth run's TT figures (port
skew 63.2 ps at TT, hold at TT) rest on the same old view.

Top sign-off, fourth run: the sixth pass's timing groups
========================================================

``signoff run signoff/fqs.toml --only timing --out build/signoff/fqs_p6_timing -j 12``
on build/fqs/6_final.odb of the sixth pass (runs/fqs_route.rst: the top
rebuilt on partition views with their wires, detailed route, threshold
swaps, finish; built by ``make top-final TOP_ECO_REPAIR=0``, without the ECO
stage). Only the timing groups ran; DRC, LVS, IR, routing and the rest were
not run on this layout, so the verdict is PARTIAL and nothing here is
signed off. The tool's lines, shortened::

    PASS  parasitics   3 of 3 items passed, 177 s
    OPEN  electrical   7 of 13 items passed, 177 s
    OPEN  slack        29 of 30 items passed, 178 s
    PASS  corners      11 of 11 items passed, 178 s
    PASS  exceptions   3 of 3 items passed, 664 s
    OPEN  clocks       6 of 10 items passed, 664 s
    PASS  constrained  19 of 19 items passed, 664 s
    PASS  sdc          20 of 20 items passed, 666 s
    SIGNOFF PARTIAL fqs (not signed off): 5 passed; open: slack, clocks, electrical

    fail setup/func/SS: -0.025781 ns (at least 0), u_merge.nonempty[0]/QN to g_dispatch[1].u_dispatch.u_gate.u_icg/ENA; 1 of 11611 endpoints miss, by 0.02578 ns in all
    fail slew/func/SS: 197 pins over; worst _21231_/C2 0.6647 ns (at most 0.32), _21398_/C2 0.6632 ns (at most 0.32)
    fail slew/func/TT: 35 pins over; worst _21398_/C2 0.6037 ns (at most 0.32), _21231_/C2 0.6026 ns (at most 0.32)
    fail slew/func/FF: 24 pins over; worst _21398_/C2 0.5722 ns (at most 0.32), _21231_/C2 0.5693 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.072282 ns (at most 0.0588), _24017_/CLK at 0.4704, mean 0.5427; 1 of 1930 port registers over
    fail port_skew/func/TT/clk: 0.063188 ns (at most 0.0588), _24017_/CLK at 0.3433, mean 0.4065; 1 of 1930 port registers over
    fail slew/func/TT: 92.875 ps (at most 60), u_merge.g_fifo[2].g_entry[0].stored_q[6]/CLK; 13 of 5356 pins over

(the shift mode's items read the same). This is the first sign-off timing
of the top on partition views with their wires. Hold passes in both modes
at every corner, and setup misses on one endpoint by 25.8 ps, a dispatch
clock gate's enable, where the fifth pass's layout on the same views
missed by 112.7 ps after its ECO stage. What is open is what the ECO stage
was written for and did not get to do on this pass: 197 pins over the slew
limit left by the route (the swaps cleared part of 418), one port register
(``_24017_``) clocked 72.3 ps ahead of the port registers' mean, and 13
register clock pins over 60 ps of slew at TT on a merge entry clock.

Top sign-off, third run: the second ECO round
=============================================

``signoff run signoff/fqs.toml --out build/signoff/fqs -j 4 --record`` on
build/fqs/6_final.odb and its GDS after the ECO stage's second round
(runs/fqs_route.rst, "ECO stage, second round"), with the partition's GDS
from its sixth run (runs/fqs_bank_signoff.rst), run beside the second
revision's detailed route. The tool's verdict lines, shortened::

    OPEN  electrical   11 of 13 items passed, 712 s
    OPEN  slack        23 of 30 items passed, 716 s
    PASS  routing      6 of 6 items passed, 818 s
    PASS  lvs          7 of 7 items passed, 818 s
    OPEN  clocks       5 of 10 items passed, 1401 s
    PASS  ir           2 of 2 items passed, 1613 s
    FAIL  drc          3 of 4 items passed, 5853 s
            fail pending/*: nothing fails under the pending row fqs:drc: remove the row
            note: the deck ran on 249 of the die's 1242 windows; --seed draws others
    SIGNOFF FAIL fqs (not signed off): 25 passed; failed: drc; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

DRC now passes on its windows: the M4.S.2 markers of the second run are
gone with the partition's SRAM rail cuts, and the row fqs:drc is removed.
The open items, the tool's lines::

    fail setup/func/SS: -0.043428 ns (at least 0), g_lane[3].u_ingress.read_q[2]/QN to g_column[2].u_xbar_column.spine_entry[75]/D; 47 of 11611 endpoints miss, by 0.5162 ns in all
    fail hold/func/FF: -0.012281 ns (at least 0), u_merge.g_fifo[2].count_q[1]/QN to u_merge.g_fifo[4].g_entry[0].stored_q[26]/SI; 4 of 11609 endpoints miss, by 0.03739 ns in all
    fail slew/func/SS: 4 pins over; worst u_merge.g_fifo[5].g_entry[0].stored_q[34]/D 0.3716 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.107 ns (at most 0.0588), u_merge.g_fifo[6].g_entry[1].stored_q[0]/CLK at 0.6256, mean 0.5186; 1 of 1928 port registers over
    fail slew/func/TT: 132.52 ps (at most 60), u_merge.g_fifo[4].g_entry[0].stored_q[9]/CLK; 7 of 5356 pins over

Hold misses the same way at SS (-8.6 ps, 1 endpoint) and TT, and in the
shift mode. IR drop is 0.60% on VDD and 0.60% on VSS, power 448.6 mW at TT.

===========================  ==========================  ==========================
Figure                       Second run (first round)    Third run (second round)
===========================  ==========================  ==========================
setup (SS)                   -82.7 ps, 122 endpoints     -43.4 ps, 47 endpoints
hold (FF)                    +7.7 ps                     -12.3 ps, 4 endpoints
slew over 320 ps (SS)        7 pins, 354.4 ps            4 pins, 371.6 ps
clock slew over 60 ps (TT)   11 pins, 245.6 ps           7 pins, 132.5 ps
port skew (SS)               68.5 ps                     107.0 ps
DRC rule items               1 (M4.S.2, 12 markers)      0
checks passed                22                          25
===========================  ==========================  ==========================

``make own-checks`` on this layout, its lines::

    utilization: region west                          47.9% (11371 cells, 1753 of 3658 um2)                    limit 50%                pass
    utilization: region spine                         40.9% (8238 cells, 1059 of 2591 um2)                     limit 50%                pass
    utilization: region east                          32.5% (9254 cells, 1547 of 4758 um2)                     limit 50%                pass
    slvt: SLVT share 0.0% (0 of 25334)   limit 25%   pass
    clock: partition offset func SS       +56.8 ps (partition mean minus top mean)                   limit 58.8 ps (5% of the period)         pass
    scan: PASS 16 chains
    four_state: PASS
    flat: func SS setup worst slack -123.5 ps   limit 0 ps   FAIL
    flat: func SS hold worst slack -8.6 ps   limit 0 ps   FAIL
    flat: func FF setup worst slack 232.5 ps   limit 0 ps   pass
    flat: func FF hold worst slack -12.3 ps   limit 0 ps   FAIL

The hold margin at the partitions' clock pins cleared the first round's
flat hold misses into the partitions (-31.5 ps at FF); what flat timing now
finds in hold is the top's own scan input above. Its setup miss is the
first round's path from ``u_bank0/_39566_`` (clocked at 628.1 ps in the
partition) to ``u_advance.merge_busy_g`` (449.2 ps), 10.9 ps better.


Top sign-off, second run: the fifth pass after the ECO stage
============================================================

``signoff run signoff/fqs.toml --out build/signoff/fqs -j 11 --record``
on build/fqs/6_final.odb and its GDS: the fifth pass of runs/fqs_route.rst
after ``make top-eco top-final`` (repair on the routed parasitics, a
detailed route that ended with no router violation, fill, GDS with the
signed-off partition), against the partition's views written from the
partition that make built (runs/fqs_bank_signoff.rst, fourth run). Started
at 00:59 on 27 December; the tool's verdict lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 28 s
    PASS  placement    4 of 4 items passed, 58 s
    PASS  grid         7 of 7 items passed, 71 s
    PASS  structure    7 of 7 items passed, 78 s
    PASS  crossings    3 of 3 items passed, 86 s
    PASS  design       14 of 14 items passed, 93 s
    PASS  bench        15 of 15 items passed, 112 s
    PASS  equiv        6 of 6 items passed, 115 s
    PASS  macros       7 of 7 items passed, 117 s
    PASS  coverage     3 of 3 items passed, 128 s
    OPEN  electrical   11 of 13 items passed, 256 s
    PASS  parasitics   3 of 3 items passed, 258 s
    PASS  corners      11 of 11 items passed, 259 s
    OPEN  slack        29 of 30 items passed, 264 s
    PASS  rtl          6 of 6 items passed, 310 s
    FAIL  routing      6 of 7 items passed, 558 s
    PASS  gatesim      24 of 24 items passed, 568 s
    PASS  power        3 of 3 items passed, 716 s
    PASS  exceptions   3 of 3 items passed, 838 s
    OPEN  clocks       6 of 10 items passed, 838 s
    PASS  constrained  19 of 19 items passed, 838 s
    PASS  sdc          20 of 20 items passed, 845 s
    FAIL  ir           2 of 3 items passed, 854 s
    PASS  mutants      2 of 2 items passed, 899 s
    FAIL  lvs          7 of 8 items passed, 913 s
    OPEN  drc          3 of 4 items passed, 2545 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared

    SIGNOFF FAIL fqs (not signed off): 22 passed; failed: routing, ir, lvs; open: drc, slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, faults, record

Routing, IR and LVS now pass on the layout: each failed only its
``pending/*`` item ("nothing fails under the pending row ...: remove the
row"), and those rows (fqs:routing, fqs:ir, fqs:lvs) are removed from
signoff/pending after this run. Static drop is 0.60% on VDD (4.21 mV
worst) and 0.60% on VSS (4.23 mV), against 1.5%, with the grid of
doc/plan.rst; LVS traces the GDS without a short or open (no device
extraction: the kit has no LVS deck).

The misses, the tool's lines (shortened where the pending row's text is
repeated)::

    fail rule/M4.S.2: 12 of 'Min. horizontal spacing between M4 : 40nm' at (471.79, 3.39) in fqs, (471.83, 3.39) in fqs, (471.79, 5.69) in fqs and 9 more; stock blocks have none
    fail slew/func/SS: 7 pins over; worst u_merge.g_fifo[5].g_entry[0].stored_q[24]/D 0.3544 ns (at most 0.32)
    fail setup/func/SS: -0.082681 ns (at least 0), u_merge.nonempty[6]/QN to _23888_/D; 122 of 11611 endpoints miss, by 2.643 ns in all
    fail port_skew/func/SS/clk: 0.068462 ns (at most 0.0588), g_dispatch[0].u_dispatch.live/CLK at 0.4488, mean 0.5173; 1 of 1928 port registers over
    fail slew/func/TT: 245.55 ps (at most 60), u_merge.g_fifo[6].read_q[0]/CLK; 11 of 5356 pins over
    fail port_skew/func/TT/clk: 0.063051 ns (at most 0.0588), g_dispatch[0].u_dispatch.live/CLK at 0.3278, mean 0.3909; 1 of 1928 port registers over

DRC (249 of the die's 1,242 windows) fails one rule item where the first
run failed 14: M4.S.2, 12 markers in two pairs 38 nm apart at x = 111.50
and 471.79 um, y = 3.38, 5.69 and 7.99 um (``drc/violations.txt``). Both
lie inside a south-row partition (u_bank1 starts at x = 18.144 um and
u_bank7 at 378.432 um), at the same place in each: x = 93.36 um,
y = 2.30, 4.61 and 6.91 um of the partition: at the east edge of
``u_rings.g_near_ram[2]``'s SRAM (which ends at x = 93.41 um), under the
partition's VDD strap on M5 (x = 93.312 to 93.432 um), every 2.304 um in y
(build/fqs_bank/6_final.odb read with OpenDB). The top has no M4 shape
there, so this is the partition's own layout; its sign-off run passed DRC
on the windows that it drew. Which two M4 shapes meet there was not read
in this session.

Hold is met at FF in both modes (the second pass missed it by 18.7 ps). All
that is left sits at the east strip: the worst setup path starts at the
merge (``u_merge.nonempty[6]``), whose clock leaf ``clkbuf_leaf_28_clk_regs``
takes 161 ps (the launch clock arrives at 583 ps against 480 ps at the
capturing dispatch register), and crosses the strip through three buffers
on long wires (``place11573``, ``wire16491``, ``place11572``: 289 ps); the
slew misses are the data pins of one merge FIFO entry and the clock pins of
another FIFO's read registers, on the leaf where the router's last
violations had been. The flow's own timing at finish read the same figure
(``finish: ss setup wns -82.7``).

The repair of the ECO stage had brought setup to +5.6 ps on the routed
parasitics, timed with the new nets unwired. This record first put the
loss down to the detailed route routing every net again; the wires show
that it kept them, and that the repair's new nets, timed without wire, were
the cause (runs/fqs_route.rst, "ECO stage, second round").

The project's own checks on this layout
---------------------------------------

``make own-checks`` after this run (build/fqs/6_final.odb,
build/fqs_bank/6_final.odb, and the sign-off runs' netlists and
parasitics), its lines::

    utilization: partition core                       51.9% (3947 + 2247 of 11923 um2)                         limit 52%                pass
    utilization: region west                          47.6% (11344 cells, 1741 of 3658 um2)                    limit 50%                pass
    utilization: region spine                         37.1% (7767 cells, 961 of 2591 um2)                      limit 50%                pass
    utilization: region east                          32.1% (9204 cells, 1527 of 4758 um2)                     limit 50%                pass
    utilization: spine height                         11.880 um                                                limit 12.0 um            pass
    slvt: SLVT share 0.0% (0 of 24786)   limit 25%   pass
    clock: insertion top func SS          445.6 to 560.9 ps, mean 517.3 ps over 5356 pins
    clock: insertion partitions func SS   546.3 to 600.1 ps, mean 575.1 ps over 36792 pins
    clock: skew both levels func SS       154.5 ps
    clock: partition offset func SS       +57.8 ps (partition mean minus top mean)                   limit 58.8 ps (5% of the period)         pass
    scan: PASS 2 chains
    scan: PASS 16 chains
    four_state: PASS
    flat: func SS setup worst slack -134.4 ps   limit 0 ps   FAIL
    flat: func SS hold worst slack -14.8 ps   limit 0 ps   FAIL
    flat: func FF setup worst slack 207.2 ps   limit 0 ps   pass
    flat: func FF hold worst slack -31.5 ps   limit 0 ps   FAIL
    flat: shift SS setup worst slack 4447.8 ps   limit 0 ps   pass
    flat: shift SS hold worst slack 1.6 ps   limit 0 ps   pass
    flat: shift FF setup worst slack 4651.8 ps   limit 0 ps   pass
    flat: shift FF hold worst slack -16.5 ps   limit 0 ps   FAIL
    own-checks: FAIL flat_func_SS flat_func_FF flat_shift_FF

Utilization, SLVT, the clock offset across the levels, scan shift through
all 16 top chains and both partition chains, and four-state pass. Flat
timing fails. Its worst setup path at SS (-134.4 ps) starts in u_bank0 and
crosses the top through five buffers on long wires (``place12645`` to
``place12643``, 442 ps) into ``u_advance.merge_busy_g``, clocked at 627.5 ps
in the partition against 448.7 ps at the top's register: 179 ps of skew
against the path, which the top's own run, reading the partition's timing
view, does not see in full. The hold misses are the crossbar column's
entry registers into a partition's input register
(``g_column[1].u_xbar_column.g_bank[1].entry_q[29]`` to
``u_bank3/u_input.input_entry[29]``: 467.4 ps launch clock against 606.6 ps
capture, -14.8 ps at SS and -31.5 ps at FF on that bus); the partitions'
registers sit 57.8 ps after the top's on average, but some of their input
registers are clocked 139 ps after the column registers that feed them.


Top sign-off, first run
=======================

``signoff run signoff/fqs.toml --out build/signoff/fqs -j 12 --record`` ran
whole on the top's second pass: the routed database of runs/fqs_route.rst
(12,991 router violations left, 93% of them in the spine), its GDS with the
signed-off partition, and the partition's views written from that
partition. It is the top's first sign-off run, and the layout is known to
be dirty, so most of its misses were expected; each one stands in
signoff/pending with its figure.

Verdicts
--------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 25 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 47 s
    PASS  crossings    3 of 3 items passed, 60 s
    FAIL  structure    5 of 6 items passed, 65 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  grid         7 of 7 items passed, 82 s
    PASS  equiv        6 of 6 items passed, 84 s
    PASS  macros       7 of 7 items passed, 94 s
    PASS  bench        15 of 15 items passed, 98 s
    PASS  coverage     3 of 3 items passed, 107 s
    PASS  rtl          6 of 6 items passed, 132 s
    FAIL  electrical   7 of 13 items passed, 158 s
    PASS  parasitics   3 of 3 items passed, 159 s
    PASS  corners      11 of 11 items passed, 160 s
    FAIL  slack        26 of 30 items passed, 161 s
    PASS  power        3 of 3 items passed, 415 s
    PASS  gatesim      24 of 24 items passed, 418 s
    FAIL  ir           0 of 2 items passed, 547 s
    PASS  exceptions   3 of 3 items passed, 553 s
    PASS  constrained  19 of 19 items passed, 553 s
    FAIL  clocks       5 of 10 items passed, 554 s
    PASS  sdc          20 of 20 items passed, 558 s
    FAIL  routing      4 of 40 items passed, 627 s
    FAIL  lvs          6 of 7 items passed, 668 s
    PASS  mutants      2 of 2 items passed, 748 s
    FAIL  drc          3 of 17 items passed, 1727 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared

    SIGNOFF FAIL fqs (not signed off): 21 passed; failed: structure, routing, ir, drc, lvs, slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, faults, record


Misses
------

The tool's lines::

    fail constant_output: 8 constant outputs not listed under [[allow]] what = "constant_output": disp_data[0], disp_data[128], disp_data[129], disp_data[192], disp_data[193] and 3 more
    fail slew/func/SS: 24 pins over; worst _21201_/B 0.7807 ns (at most 0.32), _13978_/A 0.7805 ns (at most 0.32)
    fail setup/func/SS: -0.15186 ns (at least 0), g_column[3].u_xbar_column.spine_grant[10]/QN to g_column[3].u_xbar_column.g_bank[1].u_gate.u_icg/ENA; 41 of 11723 endpoints miss, by 1.204 ns in all
    fail output_setup/func/SS: -0.02248 ns (at least 0), u_reset_sync.sync_q/QN to act_ready[0]; 2 of 311 endpoints miss, by 0.03048 ns in all
    fail hold/func/FF: -0.018686 ns (at least 0), g_lane[0].u_ingress.entry_q[133]/QN to g_lane[0].u_ingress.read_q[2]/SI; 133 of 11721 endpoints miss, by 0.457 ns in all
    fail drop/VDD: 2.9821 % (at most 1.5), 20.9 mV at hold12334 (1.377, 113.13)
    fail drop/VSS: 16.76 % (at most 1.5), 117 mV at place7718 (85.05, 106.38)
    fail port_skew/func/SS/clk: 0.087019 ns (at most 0.0588), g_lane[6].u_ingress.write_q[1]/CLK at 0.6417, mean 0.5546; 50 of 1927 port registers over
    fail slew/func/TT: 129.29 ps (at most 60), g_column[0].u_xbar_column.spine_entry[424]/CLK; 67 of 5412 pins over
    fail shorts: 349 shorts: VDD to VSS to _00018_ to _00029_, _05417_ to _09871_ to clknet_leaf_42_clk_regs to net10439, ... and 344 more

Routing fails 36 of its 40 items, one for each rule and layer of the
router's violations (shorts, cut shorts, spacing, end-of-line). LVS traces
349 shorts in the GDS, one of them joining VDD and VSS, which the router's
shorts and cut shorts on the supply explain in part; the static drop of
16.8% on VSS was computed on that layout and on a grid that was not
changed when the spine grew to 40 rows, so it is not yet a figure of the
grid alone.

The constant outputs are bits 1:0 of each dispatch lane: a dispatched word
is the accepted activation with type 0 (interface, "Activation word"). They
are listed under ``[[allow]]`` in signoff/fqs.toml after this run, with that
reason; ``signoff run signoff/fqs.toml --only structure`` then passed
(7 of 7 items, "constant outputs that are listed: 8").

DRC, run on 249 of the die's 1,242 windows, fails 14 of 17 rule items, all
at the spine's rows: M4 bends and spacing (805, 600 and 1,009 markers), M5
and M6 spacing (74 and 78), V3 (57) and V4 spacing (119). 163,380 markers of
16 rules that stock blocks also break are not judged by the tool.

Setup misses at the crossbar columns' clock-gate enables, whose gates are
clocked ahead of the registers they feed; the output miss is ``act_ready``
gated by the reset synchronizer at the centre channel, 250 um from the
west edge. Hold misses are scan hops between clock branches at FF.

Passed
------

Equivalence, gate-level simulation, bench (4.000 in and 4.000 out per
cycle, latency 11), coverage, mutants, power (each partition at the
54.37 mW of its own run; 449.4 mW in all for the workload), parasitics,
corners, SDC, exceptions, crossings
(the reset synchronizer), grid, placement and macros pass on this layout.

Not judged here
---------------

The partitions are timed by their Liberty views, not flat (the project's
flat timing, scripts/flat_timing.tcl, is the check for that). DRC and LVS
take the SRAM as its LEF pins and trace the partition to its pins only.

The project's own checks
------------------------

``make own-checks`` ran after the sign-off runs of both levels, on the
routed databases and the sign-off netlists and parasitics (log lines)::

    utilization: region west   53.3% (11189 cells, 1645 of 3085 um2)   limit 50%   FAIL
    utilization: region spine  39.9% (13136 cells, 2098 of 5265 um2)   limit 50%   pass
    utilization: region east   25.8% (6589 cells, 857 of 3324 um2)     limit 50%   pass
    utilization: spine height  11.880 um                               limit 12.0 um   pass
    slvt: SLVT share 0.0% (0 of 27315)   limit 25%   pass
    clock: insertion top func SS          467.3 to 641.8 ps, mean 554.6 ps over 5412 pins
    clock: insertion partitions func SS   585.4 to 657.9 ps, mean 619.5 ps over 36792 pins
    clock: skew both levels func SS       190.5 ps
    clock: partition offset func SS       +64.9 ps   limit 58.8 ps (5% of the period)   FAIL
    scan: PASS 2 chains
    scan: PASS 16 chains
    four_state: PASS
    flat: func SS setup worst slack -245.0 ps   FAIL
    flat: func SS hold worst slack -31.6 ps     FAIL
    flat: func FF setup worst slack 131.2 ps    pass
    flat: func FF hold worst slack -42.4 ps     FAIL
    flat: shift SS hold worst slack -19.7 ps    FAIL
    flat: shift FF hold worst slack -23.8 ps    FAIL
    own-checks: FAIL utilization_top clock flat_func_SS flat_func_FF flat_shift_SS flat_shift_FF

The "below 50%" regions pass the script, which holds each region to 50% at
most; the specification's 50% is a target for the second revision, and the
low spine and east figures stand in signoff/pending with the west's miss.
Flat timing is worse than the top's sign-off slack (-245.0 against
-151.9 ps at SS) because it adds the partitions' own paths and their real
clock arrival, which is 64.9 ps later than the top's registers at SS.
