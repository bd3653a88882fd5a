Second revision: the ceded east strip
=====================================

``make rev2`` on the first revision's routed layout of the fifth pass
after the ECO stage's second round (build/fqs/6_final.odb, runs/fqs_route.rst),
into build/fqs_rev2: the outline cut by ``eco/cede_strip.py``, the repair of
``eco/repair.tcl`` on the first revision's parasitics, the detailed route
of the changed nets with the route stage's script at the pinned 12
threads, and the flow's finish and GDS.

Cede
----

The script's lines (``5_1_cede.log``)::

    eco: reserved strip from x = 518.832 to 535.032 um, 16.200 um or 3.02% of the 536.112 um die
    eco: die 519.912 x 223.560 um, core to x = 518.832 um
    eco: power grid cut at x = 519.052 um
    eco: VDD grid: 41 shapes cut, 378 shapes and 3 pin shapes removed
    eco: 265 east pins moved west by 16.200 um
    eco: wires of 460 nets removed, 265 of them on moved pins

On this floorplan a VDD strap on M7, one of the top's supply pins (x =
518.508 to 519.052 um), crosses the new core edge at 518.832 um while
lying inside the new die. The script stopped there at first, since it cut
only horizontal shapes; it now keeps such a strap whole and cuts the
horizontal straps and rails at its east side instead (a first run on the
first round's layout, in a scratch folder, showed the stop, and with the
change it ran through).

Repair and route
----------------

::

    eco: routed, ss setup wns -43.4 tns -516.2, hold wns -8.6 tns -8.6 ps
    eco: clknet_3_3_0_u_merge.g_fifo\[6\].g_entry\[1\].entry_clk, 3 clock pins over 70 ps at SS, buffer at 513.4 56.2
    eco: clknet_leaf_32_clk_regs, 2 clock pins over 70 ps at SS, buffer at 395.8 110.8
    eco: clknet_3_1_0_u_merge.g_fifo\[4\].g_entry\[0\].entry_clk, 2 clock pins over 70 ps at SS, buffer at 508.2 47.4
    eco: repaired, new and changed nets estimated, ss setup wns 25.2 tns 0.0, hold wns 25.7 tns 0.0 ps
    eco: repaired, new and changed nets estimated, ff setup wns 214.3 tns 0.0, hold wns 8.0 tns 0.0 ps
    eco: 173 cells added or resized, 133 more cells
    eco: 795 nets to route, 795 of them touched by the repair or cut at the edge

The repair found three of the merge's clock nets over its 70 ps slew bar
again and buffered them, which changes the clock tree that the second
revision's sign-off holds as frozen. The detailed route ended clean after
9 iterations, 1 h 41 min at 12 threads (run beside the first revision's
sign-off)::

    iteration     0      1      2    3    4   5   6   7   8   9
    violations    9,477  1,109  739  123  69  60  60  11  11  0

    Total wire length = 686875 um.

After iteration 6, 54 of the 60 violations lay at x = 500 to 510 um, y =
110 to 120 um, where the moved east pins' nets leave the spine.

Finish and the revision's own checks
------------------------------------

::

    finish: ss setup wns -45.7 tns -109.9, hold wns 24.8 tns 0.0 ps
    finish: ff setup wns 215.1 tns 0.0, hold wns -6.9 tns -86.6 ps

    pins: west edge                    528 pins before, 528 after                                             pass
    pins: south edge                   103 pins before, 103 after                                             pass
    pins: east order                   265 pins before, 265 after                                             pass
    pins: east layer, size and place   265 of 265 moved by exactly 16.200 um                                  pass
    pins: east spacing                 264 gaps                                                               pass
    changes: added, moved or removed 144 of 25334 (0.6%), limit 40% pass
    utilization: region west                          48.0% (11395 cells, 1756 of 3658 um2)                    limit 50%                pass
    utilization: region spine                         41.4% (8320 cells, 1074 of 2591 um2)                     limit 50%                pass
    utilization: region east                          32.6% (9281 cells, 1551 of 4758 um2)                     limit 50%                pass
    slvt: SLVT share 0.0% (0 of 25467)   limit 25%   pass

The self-tests of the pin comparison and the change count fail on their
bad copies as they should (``make rev2-checks-selftest``: a ceded width of
16.136 um, 41% of the cells moved, one partition moved).

The repair again read setup as met (+25.2 ps) and the routed layout missed
it by 45.7 ps, on fewer endpoints than the first revision (TNS -109.9 ps
against -516.2 ps). The new nets are now estimated, but the nets that the
repair resizes are estimated again too, and on the long nets across the
spine the placement estimate is shorter than the routed wire. The regions
stay far under the specification's 50% for this revision: the ceded strip
lies outside them, and the east strip keeps its area.

Sign-off
--------

``make signoff-rev2 SIGNOFF_JOBS=12`` (``signoff run signoff/fqs_rev2.toml
-D base=build/fqs -D revision=build/fqs_rev2 --out build/signoff/fqs_rev2
-j 12 --record``), the tool's lines, shortened::

    FAIL  electrical   11 of 13 items passed, 249 s
            fail slew/func/SS: 4 pins over; worst _21286_/A2 0.3363 ns (at most 0.32), _23045_/B1 0.3362 ns (at most 0.32)
    FAIL  slack        27 of 30 items passed, 252 s
            fail setup/func/SS: -0.045747 ns (at least 0), g_lane[2].u_ingress.read_q[2]/QN to g_column[2].u_xbar_column.spine_valid[1]/D; 7 of 11611 endpoints miss, by 0.1099 ns in all
            fail hold/func/FF: -0.006949 ns (at least 0), u_bank6/out_entry[56] to u_merge.g_fifo[6].g_entry[0].stored_q[56]/D; 40 of 11609 endpoints miss, by 0.08659 ns in all
    FAIL  frozen       3 of 4 items passed, 380 s
            fail clock_tree: 10 changes: eco_clkbuf_017809 (added), eco_clkbuf_117810 (added), eco_clkbuf_217811 (added), next_pair_q[127] (was on clkbuf_leaf_32_clk_regs.Y, is on eco_clkbuf_117810.Y), ... and 5 more
    FAIL  clocks       7 of 10 items passed, 767 s
            fail port_skew/func/SS/clk: 0.08701 ns (at most 0.0588), u_merge.g_fifo[6].g_entry[1].stored_q[0]/CLK at 0.6056, mean 0.5186; 1 of 1928 port registers over
    PASS  ir           2 of 2 items passed, 809 s
    PASS  lvs          7 of 7 items passed, 950 s
    PASS  drc          3 of 3 items passed, 2332 s
            note: the deck ran on 240 of the die's 1196 windows; --seed draws others
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF FAIL fqs_rev2 (not signed off): 26 passed; failed: frozen, slack, clocks, electrical; not applicable: antenna, rebuilt, faults, record

The goals pass: die width 519.91 um, height 223.56 um, and 0.57% of the
top's cells changed against the 40% bar. Routing, LVS, DRC and IR pass
(0.60% on VDD and on VSS, as in the first revision). The clock slew at TT
passes here, since the repair buffered the merge's slowest clock pins once
more, and that is what the frozen clock tree fails: three clock buffers
added and seven registers moved onto them. Port skew stays over on the
same merge register as in the first revision (87.0 ps at SS), and hold at
FF now misses on 40 of the merge's inputs from ``u_bank6``, by 6.9 ps at
worst. The second revision's repair must leave the clock tree as it is
(the first revision's tree is the one that it is judged against); that
needs a setting in eco/repair.tcl, whose edit reruns the first
revision's ECO stage, and was not made in this run.

On the sixth pass after its ECO stage (stopped)
-----------------------------------------------

``make rev2`` on build/fqs/6_final.odb of the sixth pass after its ECO
stage (runs/fqs_route.rst), with the repair's clock switch off
(``ECO_CLOCK_REPAIR=0``). The cut (build/fqs_rev2/5_1_cede.log)::

    eco: blockage from x = 518.832 um removed
    eco: VDD grid: 41 shapes cut, 378 shapes and 3 pin shapes removed
    eco: VSS grid: 41 shapes cut, 378 shapes and 3 pin shapes removed
    eco: 265 east pins moved west by 16.200 um

and the repair (5_2_repair.log), with no clock net buffered::

    eco: 469 nets without wires
    eco: routed, ss setup wns -10.0 tns -10.0, hold wns 29.0 tns 0.0 ps
    eco: repaired, new and changed nets estimated, ss setup wns 25.3 tns 0.0, hold wns 29.0 tns 0.0 ps
    eco: 118 cells added or resized, 94 more cells
    eco: 702 nets to route, 702 of them touched by the repair or cut at the edge

Its detailed route (12 threads) read 8,921 violations after iteration 0
(40 minutes) and was stopped in iteration 1, since the first revision's
closing ECO round (eco/repair2.tcl) was to change the base database and
the two routes could not run side by side on the machine's 15 cores. The
second revision has not been built again since that round.

On the sixth pass after its ECO stage (built, superseded)
---------------------------------------------------------

``make rev2`` again on the same base (the ECO stage's layout after its
R-to-L swaps). The cut and the repair read as above; the route
(12 threads) ended clean after 10 iterations in 1 h 09 min::

    iteration   0     1     2    3    4   5   6   7  8  9
    violations  8163  1006  679  143  52  37  13  5  5  0

The swaps (R to L only) then read (5_4_swap.log, 6_final.log)::

    swap: routed, ss setup wns -68.8 tns -199.7, hold wns 29.7 tns 0.0 ps
    swap: setup swaps, ss setup wns -29.5 tns -54.7, hold wns 29.7 tns 0.0 ps
    finish: ff setup wns 212.5 tns 0.0, hold wns 8.6 tns 0.0 ps

with the pin comparison and the change count passing (265 of 265 east pins
moved by exactly 16.200 um; 102 of 25,673 cells added, moved or removed,
0.4%). The repair had read +25.3 ps. The worst end (``_23974_``,
``g_dispatch[0].u_dispatch.word[21]``) is reached through net ``_11670_``,
whose cells did not move: 53.0 um in the first revision, 137.7 um after
the second revision's route, four um from the new east edge (a probe script
under build/s11 read both databases). A repair with the touched nets
estimated at M3's resistance and M2's capacitance instead of the platform's
mean wire (a scratch run, build/s11/rev2test) read the same +25.3 ps with
126 cells instead of 118, so the estimate is not where the loss comes from;
that setting was not kept.

Sign-off on this layout (``make signoff-rev2``, base copied to
build/fqs_round1, -j 3, build/signoff/fqs_rev2_r1) was stopped during DRC
once the first revision changed, so it has no verdict; the groups that had
ended::

    FAIL  frozen       4 of 5 items passed   (only its stale pending row: the clock tree is now kept)
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    FAIL  electrical   13 of 14 items passed (only its stale pending row)
    OPEN  slack        29 of 30 items passed (setup -29.5 ps at SS, 4 of 11,611 ends)
    PASS  ir           2 of 2 items passed
    OPEN  clocks       8 of 10 items passed  (clock slew 63.7 ps at TT on 5 pins, as in the first revision)

A closing round on this layout (``REV2_ROUND2=1``, build/fqs_rev2c: three
cells, eight nets) was stopped in its route for the same reason.

On the signed-off first revision
--------------------------------

``make rev2`` on build/fqs/6_final.odb after the closing round and the SL
swaps (top sign-off's eighth run, SIGNOFF PASS), with ``REV2_ROUND2=0``
(the second revision's closing round is a stage to run by choice and was
not run here) and ``TOP_SWAP_SLVT=1``. The cut (5_1_cede.log)::

    eco: reserved strip from x = 518.832 to 535.032 um, 16.200 um or 3.02% of the 536.112 um die
    eco: power grid cut at x = 519.052 um
    eco: 265 east pins moved west by 16.200 um
    eco: wires of 476 nets removed, 265 of them on moved pins

The repair, the clock tree left as it is (5_2_repair.log)::

    eco: routed, ss setup wns 10.8 tns 0.0, hold wns 28.7 tns 0.0 ps
    eco: repaired, new and changed nets estimated, ss setup wns 25.3 tns 0.0, hold wns 28.7 tns 0.0 ps
    eco: 103 cells added or resized, 91 more cells
    eco: 670 nets to route, 670 of them touched by the repair or cut at the edge

The route (12 threads, beside the first revision's sign-off run) ended
clean after 9 iterations in 1 h 02 min::

    iteration   0     1     2    3    4   5   6   7   8
    violations  7728  1045  637  193  20  12  11  11  0

The swaps, with the SL step (5_4_swap.log, 6_final.log)::

    swap: routed, ss setup wns -62.2 tns -62.2, hold wns 28.6 tns 0.0 ps
    swap: 1 pins over their slew limit, 1 drivers one step faster, 0 pins over after
    swap: setup round 0, 1 ends under the margin, 5 cells one step faster
    swap: setup swaps, ss setup wns 4.2 tns 0.0, hold wns 28.6 tns 0.0 ps
    swap: 6 cells changed flavour, 4 to SL, 2 to L and 0 to R; 141 SL cells of 29299
    finish: ss setup wns 4.2 tns 0.0, hold wns 28.6 tns 0.0 ps
    finish: ff setup wns 211.6 tns 0.0, hold wns 8.0 tns 0.0 ps

The route again cost one end 72 ps against the repair's estimate; six swaps
recovered it without a route. The GDS stage stopped once on this build:
its make had started before the flow gave the GDS merge the SL abstracts,
and the new check of flow/fqs/gds.py refused the 36 SL masters
(``gds: ERROR 36 masters of build/fqs_rev2/6_final.def have no LEF
abstract``); run again, the merge found all 132 masters. Pin comparison
and change count (pins.txt, changes.txt)::

    pins: west edge                    528 pins before, 528 after                                             pass
    pins: south edge                   103 pins before, 103 after                                             pass
    pins: east order                   265 pins before, 265 after                                             pass
    pins: east layer, size and place   265 of 265 moved by exactly 16.200 um                                  pass
    pins: east spacing                 264 gaps                                                               pass
    pins: PASS
    changes: added 91, removed 0, moved 5, resized 17 (12 of them in place)
    changes: added, moved or removed 96 of 25679 (0.4%), limit 40% pass
    changes: PASS

Its sign-off (``make signoff-rev2 SIGNOFF_JOBS=8``, build/signoff/fqs_rev2,
against build/fqs as the frozen base), with the stale pending rows
fqs_rev2:* removed before the run::

    PASS  lock, placement, size, structure, design, grid, equiv, parasitics, macros, crossings, corners, bench, rtl, coverage, gatesim
    PASS  electrical, slack (setup +4.2 ps at SS, hold +7.7 ps at FF), exceptions, constrained, sdc
    PASS  frozen       ports, logic, clock_tree and pin_order: 0 changes each
    PASS  clocks       port skew 47.7 ps at SS (bar 58.8 ps); clock slew 58.0 ps at TT at worst, 0 of 5,356 pins over
    PASS  power        448.94 mW
    PASS  routing, lvs, mutants
    PASS  ir           0.60% on VDD (4.21 mV), 0.60% on VSS (4.23 mV)
    PASS  drc          3 of 3 items passed, 2465 s
    PASS  levels
    PASS  goals        8 of 8: die 519.91 x 223.56 um (116,230 um^2), 0.37% of the top's cells changed, bench rates and latency
    SIGNOFF PASS fqs_rev2: 30 passed; not applicable: antenna, rebuilt, faults, record

The second revision is signed off on these databases, like the first. The
top's own regions stay under the specification's 50% (pending row
top_region_utilization), and the whole flow has not been run by one ``make
signoff`` from an empty folder (pending row clean_signoff_run).

On the first revision after the port swaps
------------------------------------------

``make rev2`` on build/fqs/6_final.odb after the port swaps (top sign-off's
ninth run), first with ``REV2_ROUND2=0`` as before, and with the new port
swap stage (5_7_ports) after the swaps. The cut removed the wires of 476
nets (265 on moved pins); the repair, the clock tree left as it is
(5_2_repair.log)::

    eco: routed, ss setup wns 10.8 tns 0.0, hold wns 28.7 tns 0.0 ps
    eco: repaired, new and changed nets estimated, ss setup wns 25.3 tns 0.0, hold wns 28.7 tns 0.0 ps
    eco: 102 cells added or resized, 90 more cells
    eco: 668 nets to route, 668 of them touched by the repair or cut at the edge

The route (12 threads, beside the first revision's sign-off run and a
partition route) ended clean after 8 iterations in 1 h 23 min::

    iteration   0     1    2    3    4   5   6   7
    violations  8973  994  642  182  57  10  10  0

The swaps with the SL step, the port swaps and the finish (5_4_swap.log,
5_7_ports.log, 6_final.log)::

    swap: routed, ss setup wns -49.2 tns -49.2, hold wns 28.8 tns 0.0 ps
    swap: 2 pins over their slew limit, 1 drivers one step faster, 1 pins over after
    swap: setup swaps, ss setup wns 2.0 tns 0.0, hold wns 28.8 tns 0.0 ps
    swap: 6 cells changed flavour, 4 to SL, 2 to L and 0 to R; 145 SL cells of 29298
    port_swap: before, ss setup wns 2.0 ps, from the inputs 45.8 ps, ff hold wns 8.5 ps, 1 ends under their limit
    port_swap: 7 cells changed flavour, 5 of them to SL; 0 ends from the inputs still under their limit
    finish: ss setup wns 2.0 tns 0.0, hold wns 28.8 tns 0.0 ps
    finish: ff setup wns 214.0 tns 0.0, hold wns 8.5 tns 0.0 ps

Pin comparison PASS (528 west and 103 south pins unchanged, 265 east pins in
order, moved by exactly 16.200 um); change count 95 of 25,679 (0.4%; added
90, moved 5). ``make rev2-checks``: regions west 48.4%, spine 42.6%, east
32.6%; SLVT 0.6% (150 of 25,769).

Its sign-off (``make signoff-rev2 SIGNOFF_JOBS=4``, kept as
build/signoff/fqs_rev2_p6_ports1) passed every group that had ended,
frozen (0 changes to ports, logic, clock tree and pin order), slack, clocks,
routing, LVS, IR and gatesim among them, but failed electrical::

    FAIL  electrical   11 of 13 items passed, 528 s
            fail slew/func/SS: 1 pins over; worst wire18154/A 0.3247 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst wire18154/A 0.3247 ns (at most 0.32)

and was stopped before DRC and mutants had ended. The pin lies on the net of
the input port ``bar_bucket[4]``, driven by the SDC's BUFx2 driving cell
through 112 um of wire (31.2 fF) to its first buffer at (247.5, 112.3) um;
the first revision has the same wire to its buffer ``wire17594`` at the same
place and reads it under the limit, so the repair's rebuffering of the net
left it 4.7 ps over. The swap stage's slew step had nothing to swap there.
A new stage, eco/slew_swap.tcl (5_8_slew), repeats that step on the drivers
of pins still over; on this pin it names the port and swaps nothing::

    slew_swap: 1 pins over their slew limit: wire18154/A
    slew_swap: round 0, 0 drivers one step faster, 1 pins over after

(the line that names the port was added to the script after this run).
So the second revision's closing round, which repairs slew on the extracted
wires and routes the nets that it touches, is now on by default
(``REV2_ROUND2 ?= 1``).

With the closing round (``make rev2``, ``REV2_ROUND2=1``): the swaps before
the round stay R to L (5_4_swap.log), the round repairs on the route's
extracted wires at SS, TT and FF (5_5_repair.log; eco/rev2_closing_edits.tcl
names no edit), and its 10 nets are routed again::

    swap: routed, ss setup wns -48.6 tns -48.6, hold wns 28.8 tns 0.0 ps
    swap: 2 pins over their slew limit, 0 drivers one step faster, 2 pins over after
    swap: hold swaps, ss setup wns -12.7 tns -12.7, hold wns 28.8 tns 0.0 ps
    swap: 4 cells changed flavour, 0 to SL, 4 to L and 0 to R; 141 SL cells of 29298
    eco2: edited, touched nets estimated, ss setup wns -22.2 tns -22.2, hold wns 28.8 tns 0.0 ps
    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 2 nets.
    eco2: repaired, new and changed nets estimated, ss setup wns 13.6 tns 0.0, hold wns 28.8 tns 0.0 ps
    eco2: repaired, new and changed nets estimated, ff setup wns 214.0 tns 0.0, hold wns 8.2 tns 0.0 ps
    eco2: 4 cells added, resized or moved, 1 more cells
    eco2: 10 nets to route, 10 of them touched by the round

The route (12 threads) ended clean after 5 iterations in 49 min 43 s::

    iteration   0    1  2  3  4
    violations  115  5  4  2  0

and this time the route cost nothing against the estimate. The swaps with
the SL step, the port swaps, the slew stage and the finish (5_6_swap.log,
5_7_ports.log, 5_8_slew.log, 6_final.log)::

    swap: routed, ss setup wns 11.8 tns 0.0, hold wns 28.9 tns 0.0 ps
    swap: 0 pins over their slew limit, 0 drivers one step faster, 0 pins over after
    swap: 0 cells changed flavour, 0 to SL, 0 to L and 0 to R; 141 SL cells of 29299
    port_swap: before, ss setup wns 11.8 ps, from the inputs 45.7 ps, ff hold wns 8.1 ps, 1 ends under their limit
    port_swap: 7 cells changed flavour, 5 of them to SL; 0 ends from the inputs still under their limit
    slew_swap: 0 pins over their slew limit:
    finish: ss setup wns 11.8 tns 0.0, hold wns 28.9 tns 0.0 ps
    finish: ff setup wns 212.4 tns 0.0, hold wns 8.1 tns 0.0 ps

Pin comparison PASS; change count 97 of 25,679 (0.4%; added 91, moved 6,
resized 23, 17 of them in place). ``make rev2-checks`` PASS: regions west
48.4%, spine 42.6%, east 32.6%; SLVT 0.6% (146 of 25,770).

Its sign-off (``make signoff-rev2 SIGNOFF_JOBS=8``, build/signoff/fqs_rev2,
against build/fqs as the frozen base)::

    PASS  frozen       ports, logic, clock_tree and pin_order: 0 changes each
    PASS  electrical   0 pins over at every corner (worst 0.287 ns at SS, at most 0.32)
    PASS  slack        setup +11.8 ps at SS, hold +8.2 ps
    PASS  clocks       port skew 48.2 ps at SS (bar 58.8 ps); clock slew 57.8 ps at TT at worst, 0 of 5,356 pins over
    PASS  ir           0.60% on VDD (4.21 mV), 0.60% on VSS (4.23 mV)
    PASS  drc          3 of 3 items passed, 2575 s
    PASS  goals        die 519.91 x 223.56 um (116,230 um^2), 0.38% of the top's cells changed, bench rates and latency
    PASS  lock, placement, size, structure, design, grid, equiv, parasitics, macros, crossings, corners, bench, rtl,
          coverage, gatesim, routing, lvs, mutants, power (448.93 mW), exceptions, constrained, sdc, levels
    SIGNOFF PASS fqs_rev2: 30 passed; not applicable: antenna, rebuilt, faults, record

The second revision is signed off again, on the first revision with the port
swaps. Its regions stay under the specification's 50% (pending row
top_region_utilization), flat timing has not been run on it, and the whole
flow has not been run by one ``make signoff`` from an empty folder (pending
row clean_signoff_run).

On the seventh pass (RTL of fde3356)
------------------------------------

``make rev2`` (THREADS=8, routes at 12 threads) built the second revision
from the seventh pass's first revision, both built by make from an empty
folder at commit 5ff0680, in 1 h 06 min: the cut, its repair and a route
without violation (8,497 755 501 109 34 30 30 0), the swaps, the closing
round and its route, the port and slew swaps, and the finish at +23.5 ps
setup (SS) and +6.6 ps hold (FF). The revision's own checks (``make
rev2-checks``) pass: east pins 265 of 265 moved by exactly 16.200 um, west
and south pins unchanged, 107 of 25,431 cells changed (0.4%), regions
west 47.7%, spine 43.0%, east 32.3%, SLVT 0.1%.

``make signoff-rev2 SIGNOFF_JOBS=8`` on it::

    FAIL  clocks       7 of 10 items passed, 387 s
            fail port_skew/func/SS/clk: 0.064583 ns (at most 0.0588), g_dispatch[0].u_dispatch.live/CLK at 0.4311, mean 0.4957; 2 of 1928 port registers over
            fail slew/func/TT: 69.282 ps (at most 60), u_merge.g_fifo[4].g_entry[0].stored_q[5]/CLK; 2 of 5358 pins over
            fail slew/shift/TT: 69.282 ps (at most 60), u_merge.g_fifo[4].g_entry[0].stored_q[5]/CLK; 2 of 5358 pins over
    PASS  frozen       4 of 4 items passed, 123 s
    PASS  drc          3 of 3 items passed, 1434 s
    SIGNOFF FAIL fqs_rev2 (not signed off): 29 passed; failed: clocks; not applicable: antenna, rebuilt, faults, record

The revision keeps the first revision's two clock misses
(runs/fqs_signoff.rst, tenth run), since its ECO does not touch those
clock nets; every other check passes, setup +23.5 ps and hold +6.8 ps
among them. The hand-off views were not written from these layouts.

On the seventh pass with the clock closing stage
------------------------------------------------

``make rev2`` (THREADS=8, routes at 12 threads) built the second revision
again from the first revision with the clock closing stage (commit
a123ea0), in 58 min: the cut, its repair and a route without violation
(8,589 657 401 54 44 37 37 3 0; 23 min 48 s), the swaps, the closing round
and its route (19 min 33 s), the port and slew swaps, and the finish at
+27.0 ps setup (SS) and +6.1 ps hold (FF). ``make rev2-checks`` passes:
east pins 265 of 265 moved by exactly 16.200 um, west and south pins
unchanged, 103 of 25,434 cells added, moved or removed (0.4%), regions
west 47.7%, spine 43.0%, east 32.3%, SLVT 0.1% (38 of 25,535).

``make signoff-rev2 SIGNOFF_JOBS=5`` on it (46 min, beside the first
revision's run)::

    port_skew/func/SS/clk pass 0.044154 ns (at most 0.0588), _24022_/CLK at 0.4518, mean 0.4959; 0 of 1928 port registers over
    slew/func/TT pass 47.786 ps (at most 60), next_half_q[50]/CLK; 0 of 5358 pins over
    frozen ports, logic, clock_tree, pin_order: 0 changes each
    figures: ... cell_area_um2=4292.1 wire_length_um=6.7997e+05 power_mw=448.49 period_ns=1.176 setup_slack_ns=0.026957 hold_slack_ns=0.006363 ... eco_changed_share=0.0040497
    SIGNOFF PASS fqs_rev2: 30 passed; not applicable: antenna, rebuilt, faults, record

The revision's own repair gives the ``live`` register's hold path its
margin again: hold reads +6.4 ps at FF, on another path.
