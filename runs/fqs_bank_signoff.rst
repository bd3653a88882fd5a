Partition sign-off, first full run
==================================

``signoff run signoff/fqs_bank.toml --out build/signoff/fqs_bank -j 7
--record`` ran whole on the routed partition of ``fqs_bank_route.rst``
(commit 4ad42b0) in 19 minutes. Its verdict::

    SIGNOFF FAIL fqs_bank (not signed off): 23 passed; failed: power, ir, parasitics, electrical;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every check of function, logic and layout but power passed: bench, gatesim
(24 runs on both netlists), coverage (99.5% lines and branches), mutants
(93.3% and 90.0%), equivalence, RTL match, structure, crossings, placement,
macros, grid, routing, DRC (36 of 132 windows), LVS, and every timing check
but electrical. Slack is met in both modes at every corner: +17.4 ps setup
and +4.7 ps hold, with 20,350 timed endpoints.

Misses
------

``parasitics``, ``power`` and ``ir`` fail on one cause::

    fail SS: 91 of 26269 loaded nets have no or partial parasitics (unrouted or open?):
      out_entry[0], out_entry[10], out_entry[11], out_entry[12], out_entry[13] and 86 more
    error run: the parasitics do not fit the layout (pin out_entry[10]:14 not found)

The 91 nets are the output ports ``out_entry`` and ``stat_next``, each
driven straight by a flip-flop. Synthesis named each of those flip-flops
after the port's net (``rename -wire -move-to-cell``), so the instance and
the net have one name. In the extracted SPEF an inner node of the net
(``out_entry[10]:14``) then reads as a pin of the flip-flop, the timer drops
it, and the net counts as unannotated. Synthesis now leaves a flip-flop that
drives an output port with a generated name.

``electrical`` fails on two slew pins and on port buffers::

    fail slew/func/SS: 2 pins over; worst _30908_/B 0.3598 ns (at most 0.32), _30831_/B 0.3323 ns (at most 0.32)
    fail port_buffers: 6 ports meet logic with no buffer or pad between: adv_valid, cfg_shift[0],
      cfg_shift[1], in_valid, out_credit and 1 more

The placement stage now buffers every input and output port, and the repair
at global route keeps 15 ps of slew margin.

Not judged
----------

``power`` and ``ir`` gave no figure, so the partition's power and static
drop are unknown from this run. The DRC deck ran on 36 of the die's 132
windows, and 18,314 markers of 10 rules that stock blocks also break were
not judged. The SRAM has no layout, so DRC and LVS take it as its LEF pins.
The mutant survivors 21, 99 and 105 are the ones that ``mutants.rst``
lists.

Second run
----------

The same command ran whole on the second pass of ``fqs_bank_route.rst``
(commit 3699d77) in 13 minutes::

    SIGNOFF FAIL fqs_bank (not signed off): 25 passed; failed: routing, electrical;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Parasitics, power and IR now pass, as do the port buffers. Slack is met in
both modes at every corner (+11.5 ps setup, +8.2 ps hold). The workload
gives 54.4 mW for one partition, with the SRAMs at the 1.5 mW each that the
configuration states, and a static drop of 0.27% (1.87 mV) on a supply fed
over its 129 M5 pin shapes, against the limit of 1.0%. Coverage, mutants,
bench, gatesim, equivalence, DRC and LVS pass as before.

The two misses, both in ``signoff/pending``::

    fail rules/Short/M4: 2 in .../routing/violations.txt: inst:u_state.g_state_ram[2].u_ram.u_macro
      and net3507 at 67.392 12.540 um, inst:u_state.g_state_ram[2].u_ram.u_macro and net3507 at 67.392 26.316 um
    fail slew/func/SS: 35 pins over; worst _30877_/B 0.4917 ns (at most 0.32), _30758_/B 0.4071 ns (at most 0.32)

The shorts are the two router violations that the detailed route left. The
slew misses come from long nets that the repair at global route did not
buffer, so the next pass needs a wire-length bound in repair or an ECO of
the routed database. Both chains of this netlist shift clean
(``scripts/scan_shift.py --level bank``), and scripts/measure_utilization.py
gives 51.9% of the core for cells.

Third run: SIGNOFF PASS
-----------------------

The same command (``signoff run signoff/fqs_bank.toml --out
build/signoff/fqs_bank -j 5 --record``) ran whole on the third pass of
``fqs_bank_route.rst``, the routed database after the scripted ECO (commit
c7d7600), in 21 minutes::

    SIGNOFF PASS fqs_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

A run just before it, on the same layout, failed parasitics and gatesim on
one net: the ECO's buffer and its output net were both named
``macro_feed7027``, so the extracted SPEF and the written netlist could not
tell them apart::

    fail SS: 1 of 27475 loaded nets have no or partial parasitics (unrouted or open?): macro_feed7027
    error final/build: yosys exited with 1: .../layout/final.v:125646: ERROR: Failed to detect width for identifier \macro_feed7027!

eco.tcl now names the net ``macro_feed_out``; the database of this run had
that one net renamed by a one-off script (no cell, wire or via changed),
and the run was repeated whole. Its figures:

======================================  ================================
Figure                                  Third run
======================================  ================================
setup slack (worst, func SS)            +0.0117 ns
hold slack (worst, func FF)             +0.0073 ns
power (workload, TT)                    54.37 mW (49.66 mW of it SRAMs)
static IR drop                          0.27% (1.87 mV), limit 1.0%
router violations, DRC violations       0, 0
utilization                             51.95%
clock latency, skew (SS)                240 ps, 53 ps
lines, branches                         99.5%, 99.5%
mutants (all, control), own bench       93.3%, 90.0% (96.7% all with the top)
======================================  ================================

What signoff notes it did not judge stays as in the earlier runs: the DRC
deck ran on 36 of 132 windows and 18,501 markers of 10 rules that stock
blocks also break were not judged; the SRAM has no layout and a typical-only
timing view, so DRC and LVS take it as its LEF pins and paths through it are
estimates; the IR drop is static with ideal supplies on the partition's 129
M5 pin shapes.

Clean rebuild
-------------

The partition was built again from synthesis in an empty folder, with
``make BANK_DIR=build/fqs_bank_r4 THREADS=4 bank-cts`` and then
``bank-final``, so that its database comes from the flow alone: eco.tcl names
the feed buffer's net apart, and no net was renamed by hand. The SRAM clock
branch is tapped earlier than in the third run (below). ``signoff run
build/fqs_bank_r4/fqs_bank.toml --out build/fqs_bank_r4/signoff -j 4`` ran
whole on it in 25 minutes, with a copy of the configuration whose ``[files]``
point to that folder::

    FAIL  routing      5 of 6 items passed, 858 s
            fail rules/Short/M4: 1 in .../routing/violations.txt: inst:u_rings.g_near_ram[0].u_ram.u_macro and net7070 at 10.762 10.572 um
    SIGNOFF FAIL fqs_bank (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults

The detailed route converged to 0 violations in 18 iterations (1 h 52 min at
4 threads, 10.6 GB peak). The ECO stage found no router markers, inserted 67
slew buffers in 56 nets and found no hold violation. Its incremental route
then stopped after 46 iterations with one short: net7070, the output of the
new slew buffer ``wire7070`` into write pins of the near ring SRAMs, runs on
M4 into the obstruction of the mirrored ``u_rings.g_near_ram[0]``. eco.tcl
gives a feed buffer only to nets under the detailed route's markers, so a
marker left by its own route stays. Every other check passes, among them
parasitics, gatesim and electrical, which failed on the renamed net before.

ECO rounds on its own markers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

eco.tcl now reads its own route's report after the route, gives each net
that a marker joins to a macro a feed buffer beside that macro, and routes
the touched nets again, for up to three rounds. It ran on a copy of the
clean rebuild's routed database (build/fqs_bank_r5, ``make
BANK_DIR=build/fqs_bank_r5 THREADS=4 bank-final``; the stages before the
ECO were not redone, since their inputs had not changed)::

    eco: 71 cells added or resized, 67 more cells
    eco: 1 router violations
    eco: round 2, 1 nets under the ECO route's markers: net7070
    eco: 1 pins of net7070 on u_rings.g_near_ram\[0\].u_ram.u_macro get a buffer at 9.638 13.884
    eco: round 2, 1 router violations
    eco: round 3, 1 nets under the ECO route's markers: net7070
    eco: round 3, 1 router violations

The marker stayed where it was in every round: a short on M4 from (10.738,
10.560) to (10.787, 10.584) um between net7070 and the obstruction of
u_rings.g_near_ram[0]. net7070 runs from the slew buffer wire7070 at (37.0,
24.9) um to the write pin wdata_in[22] of g_near_ram[1] at (25.06, 13.87) um
and, after round 2, to the feed buffer at (9.63, 13.83) um; the short lies
3.3 um below the pin that the feed buffer took over, so it does not come from
that pin's access, and the feed buffer does not cure it. Each round took
about 40 minutes at 4 threads, since the router's first iteration visits
the whole partition. The partition from make is therefore still one short
from SIGNOFF PASS; the cause at that obstruction edge is not found. The
signed-off partition (third run) stays the one that the top uses.

Sign-off run on the ECO rounds' database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's marker of the third round names net7070, but the routed
database holds no net7070 wire near it: after round 2 the net runs from
wire7070 at (37.0, 24.9) um to g_near_ram[1]'s wdata_in[22] at x = 25.07 um
and to the feed buffer at (9.66, 13.85) um, and its only shapes near
x = 10.7 um are M2 and M3 at y = 0.6 to 0.7 um (read from the DEF of
build/fqs_bank_r5). The M4 obstruction of g_near_ram[0] (orientation R0)
starts 0.1 um inside the macro's west edge, at x = 10.738 um, where the
marker begins; the macro's wdata_in pins lie outside it at x = 10.638 to
10.662 um. ``signoff run`` on that database, with a copy of the partition's
configuration whose ``[files]`` point to build/fqs_bank_r5 (``-j 3``, 36
minutes, run beside the top's detailed route), found the routing clean and
passed every check but the record, which has no row for the copy's name::

    PASS  routing      6 of 6 items passed, 901 s
    PASS  slack        36 of 36 items passed, 992 s
    PASS  drc          3 of 3 items passed, 2080 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for fqs_bank_r5_probe: run once with --record, and commit it
    figures: ... die_area_um2=12400 ... power_mw=54.358 period_ns=1.176 setup_slack_ns=0.007765 hold_slack_ns=0.009895 ...
    SIGNOFF FAIL fqs_bank_r5_probe (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

So the router's last marker is its own and not in the written layout; the
partition that make builds (synthesis to the ECO rounds, with no hand edit)
passes every judged check.

Fourth run: the make-built partition signed off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Since the top was placed again from its floorplan for other reasons
(runs/fqs_route.rst, fifth pass), the make-built partition became the
partition: build/fqs_bank_r5 moved to build/fqs_bank (the third run to
build/fqs_bank_run3), its stamps matched the committed flow, and the top
reads its views. ``signoff run signoff/fqs_bank.toml --out
build/signoff/fqs_bank -j 4 --record``::

    PASS  routing      6 of 6 items passed, 470 s
    PASS  ir           2 of 2 items passed, 1130 s
    PASS  gatesim      24 of 24 items passed, 1156 s
    figures: ... die_area_um2=12400 core_area_um2=11923 cell_area_um2=3857.8 wire_length_um=2.221e+05 power_mw=54.358 period_ns=1.176 setup_slack_ns=0.007765 hold_slack_ns=0.009895 ...
    SIGNOFF PASS fqs_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

======================================  ================================
Figure                                  Fourth run (make-built)
======================================  ================================
setup slack (worst, func SS)            +0.0078 ns
hold slack (worst, func FF)             +0.0099 ns
power (workload, TT)                    54.36 mW
static IR drop                          0.27% (1.86 mV on VSS), limit 1.0%
router violations, DRC violations       0 (signoff's routing), 0
utilization                             51.95%
port-register skew (SS), clock slew     25.5 ps (bar 58.8 ps), 35.5 ps at TT
======================================  ================================

It was built by make in two runs: synthesis to the routed database from an
empty folder (build/fqs_bank_r4), then the ECO stage with its rounds on a
copy of that folder, whose earlier stages make did not redo since their
inputs had not changed. One make from an empty folder through the ECO
rounds has not been run since eco.tcl gained them (signoff/pending).

SRAM clock branch
~~~~~~~~~~~~~~~~~

The tree stage used to hang the SRAM branch where the SRAMs meet the
registers' mean arrival at SS less 15 ps. That put them 12.5 ps ahead of the
mean at SS but only 5.7 ps ahead at FF, since the branch is mostly wire, and
in the routed database of the third run they were 9.5 ps (SS) and 11.2 ps
(FF) behind it. With the SRAM's 50 ps input hold, 24 SRAM input pins were
within the 15 ps hold margin before repair at FF, the worst at -14.7 ps.
Each tap of the tree was tried on the placed database of this run. Input hold
at FF follows the branch's arrival at FF, and so does read-data setup at SS,
while the address setup into the state SRAMs (from ``u_input.read_pointer``,
30.7 ps in the third run) loses what the branch gains. The branch now hangs
where the SRAMs meet the registers' mean at FF less 15 ps, and cts.tcl tries
every tap and keeps the nearest, because the branch's own delay depends on
where its source sits::

    cts: macro branch on clknet_leaf_3_clk, macros at 218.8 ps, registers at 246.3 ps (SS)
    cts: macro branch on clknet_leaf_3_clk, macros at 125.8 ps, registers at 141.7 ps (FF)

The old rule gives the third run's tree exactly (the same log line and 2,335
hold buffers), so its figures after the tree were read on that rebuild. The
routed arrivals and the slack at the SRAMs were read with OpenROAD on the
finish stage's own SPEF. The other figures are signoff's.

===========================================  =====================  =====================
Figure                                       Third run              Clean rebuild
===========================================  =====================  =====================
SRAM clock after the tree, SS and FF         233.7, 136.0 ps        218.8, 125.8 ps
registers' mean after the tree, SS and FF    246.2, 141.7 ps        246.3, 141.7 ps
SRAM inputs under 15 ps hold at FF, tree     24, worst -14.7 ps     4, worst -4.5 ps
SRAM clock routed (mean), SS and FF          249.4, 150.8 ps        221.8, 129.6 ps
registers' mean routed, SS and FF            239.9, 139.6 ps        240.6, 139.9 ps
hold buffers at the tree, at global route    2,335, 66              2,298, 97
SRAM input hold (FF), routed                 +10.2 ps               +28.1 ps
SRAM input setup (SS), routed                +30.7 ps               +59.1 ps
read-data setup (SS), routed                 +32.9 ps               +70.1 ps
setup slack (worst, func SS)                 +0.0117 ns             +0.0078 ns
hold slack (worst, func FF)                  +0.0073 ns             +0.0099 ns
static IR drop                               0.27% (1.87 mV)        0.27% (1.86 mV)
power (workload, TT)                         54.37 mW               54.36 mW
utilization                                  51.95%                 51.95%
router violations after the ECO              0                      1
===========================================  =====================  =====================

The worst setup path is now ``cfg_shift[1]`` to ``u_state.s1_bucket[4]``,
which does not touch an SRAM. The pins are those of the third run, since
pins.py did not change: a comparison of the two final databases found all
209 ports on the same shapes. What signoff did not judge is as in the third
run: the DRC deck ran on 36 of 132 windows, and 18,530 markers of 10 rules
that stock blocks also break were not judged.


Fifth run: one make from an empty folder
----------------------------------------

``make BANK_DIR=build/fqs_bank_clean bank-final`` from an empty folder at
the default 4 threads, beside the top's ECO stage, to see whether one make
rebuilds the signed-off partition (pending row bank_clean_rebuild).

- Synthesis, floorplan, pins, grid, global placement, scan stitching and
  placement: the same bytes as the fourth run's (``1_synth.v`` and every
  ``.odb`` to ``4_place.odb`` compared by md5).
- The tree (``5_1_cts.odb``) differs: the same log but for the legalized
  wirelength (``HPWL after 162462.5 u`` against ``162463.2 u``) and latencies
  0.2 ps apart; both logs say ``Using 4 thread(s)``. From there the runs
  diverge: after the global route's repair the fourth run read -7.48 ps
  setup and this one -32.90 ps (``5_1_grt.log``).
- The detailed route ended at 1 violation, as the fourth run's did.
- The ECO stage: round 1 fed a buffer to 64 pins of one net on
  ``u_rings.g_near_ram[2]``, and its route then held at 177 violations
  (1,583 after iteration 0, 181 from iteration 6 on); round 2 ended at 179;
  round 3 was still running when this record was written. The markers are
  spread over the partition, mostly M2 metal spacing (91 of 179), with
  shorts to VDD and VSS on clock nets (``eco_drc_2.rpt``).

So the partition flow is not reproducible run to run at the tree, and its
ECO stage does not converge on this run's layout; the signed-off partition
stays the fourth run's. Why the ECO route stalls here was not read in this
session.

Sixth run: the SRAM rail vias under the pin edge
------------------------------------------------

The top's second sign-off run failed one DRC rule item, M4.S.2, with 12
markers in u_bank1 and u_bank7 at the same partition-local place, x =
93.36 um beside the east (pin) edge of ``u_rings.g_near_ram[2]``
(runs/fqs_signoff.rst, second run). Read on the partition's own layout
(build/fqs_bank/6_final.odb and its GDS), each marker pairs two M4 shapes
38 nm apart:

- the 46 nm M4 landing of a single V4 cut (``VIA45``) that the grid put
  where a VDD strap on M5 (x = 93.312 to 93.432 um) crosses the end of the
  SRAM's VDD rail on M4, whose end lies 0.048 um inside the pin edge;
- a routed M4 pin wire, for example ``read_data[8]`` from pin
  ``rdata_out[8]`` (x = 93.398 um).

The router takes the landing as part of the macro's rail pin, so to it
there is no line end. In the GDS the macro's cell is empty, and the landing
stands alone. A KLayout run of the kit's M4.S.2 rule alone, over the whole
partition GDS (a diagnosis, not a project check), found 12 pairs, all at
that edge, at every pin that lines up with a rail (every 2.304 um in y),
and 96 pairs over the whole top GDS, 12 in every partition; sign-off's
drawn windows had held 6 of them. No other SRAM edge has a strap within
0.5 um of a pin wire.

Fix: the partition's finish removes the single V4 cuts that lie over an
SRAM (``finish: 44 single V4 cuts removed from the SRAM rails``); each rail
keeps its double-cut vias under the other straps. The finish is the only
stage that ran again. Its parasitics differ from the fourth run's only in
the date line, and the three timing views and the abstract written from
it are byte-identical to the fourth run's, so no top stage had to run
again for them. The same M4.S.2 run on the new partition GDS finds no
marker. A floorplan change that moves the macro off the strap (the macro
one step east) would remove the cause at its source; it changes the
placement and every stage after it, and is left to the partition's next
rebuild.

``signoff run signoff/fqs_bank.toml --out build/signoff/fqs_bank -j 3
--record`` on it::

    PASS  routing      6 of 6 items passed, 583 s
    PASS  ir           2 of 2 items passed, 1792 s
    PASS  drc          3 of 3 items passed, 2183 s
            note: the deck ran on 36 of the die's 132 windows; --seed draws others
    figures: ... power_mw=54.358 period_ns=1.176 setup_slack_ns=0.007765 hold_slack_ns=0.009895 ...
    SIGNOFF PASS fqs_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The recorded figures equal the fourth run's. Static drop is 0.249% on VDD
and 0.265% on VSS (1.86 mV, the recorded figure, as in the fourth run); the
fourth run's VDD figure was not kept, so the removed cuts' share of the VDD
drop is not known.


Seventh run: ``make signoff`` from an empty folder
--------------------------------------------------

``make signoff THREADS=4`` on a clean clone of commit 97321bd, its build
folder empty (/var/cache/fqs-clean, outside the work tree), started at
01:51 and run beside the top's work at a lower priority (nice 15 from
02:17). It builds the partition first. What it gave before it was stopped
when this work was landed:

- Synthesis to placement: the same bytes as the signed-off partition's
  (``1_synth.v`` and every ``.odb`` to ``4_place.odb``, compared with cmp),
  as in the fifth run.
- The tree (``5_1_cts.odb``) differs again. The two logs differ first at
  the line of ``optimize_mirroring``, the last command of the stage::

      [INFO DPL-0020] Mirrored 12211 instances       (this run)
      [INFO DPL-0020] Mirrored 12212 instances       (signed-off run)
      [INFO DPL-0022] HPWL after           162462.3 u   (this run; fifth run 162462.5 u)
      [INFO DPL-0022] HPWL after           162463.2 u   (signed-off run)

  and then only in latencies 0.2 ps apart. The slack after the tree is the
  same (+8.76 ps setup, +7.77 ps hold), but after the global route's repair
  it reads -36.33 ps (signed-off run -7.48 ps, fifth run -32.90 ps).
- A probe ran the tree stage twice from the signed-off ``4_place.odb``
  with ``optimize_mirroring`` left out (build/s12/cts_nomirror.tcl, a
  copy of flow/fqs_bank/cts.tcl without that line, 4 threads each, side by
  side): the two databases are byte-identical. So the stage's mirroring is
  what makes the partition differ from run to run; the rest of the stage
  repeats.
- The detailed route converged to 0 violations in 15 iterations (1 h 56
  min at 4 threads and low priority)::

      9570 1656 1100 30 12 12 4 4 4 4 4 4 4 4 0

- The ECO stage found no router marker, added or resized 61 cells and
  removed the wires of 108 nets; its route's first iteration read 1,403
  violations.
- The ECO route ended clean after 4 iterations (1,403, 151, 110, 0), and
  the finish read +13.2 ps setup at SS and +8.4 ps hold at FF (signed-off
  run +8.1 and +9.9 ps). From the same make the top was synthesized (the
  same ``1_synth.v`` as build/fqs's), floorplanned and placed on this
  partition's views, which differ from the signed-off ones, and the make
  was stopped in the top's tree stage after 4 h 11 min.

A sign-off run on that partition, from the clean clone
(``signoff run signoff/fqs_bank.toml --out /var/cache/fqs-clean/signoff_bank
-j 3``, without the lock, which the clone has no copy of, and without
``--record``)::

    FAIL  electrical   7 of 13 items passed, 866 s
            fail slew/func/SS: 2 pins over; worst _30765_/A2 0.4653 ns (at most 0.32), _30772_/A2 0.323 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst _30765_/A2 0.4568 ns (at most 0.32)
            fail slew/func/FF: 1 pins over; worst _30765_/A2 0.454 ns (at most 0.32)
    PASS  drc          3 of 3 items passed, 1978 s
    figures: ... cell_area_um2=3854.9 wire_length_um=2.2274e+05 power_mw=54.369 period_ns=1.176 setup_slack_ns=0.013585 hold_slack_ns=0.008412 ...
    SIGNOFF FAIL fqs_bank (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other check passes, routing, LVS, DRC, IR, slack and gatesim among
them. The two pins are loads of ``net6789``, which in this build runs from
the slew buffer ``load_slew6789`` (BUFx16f, at x = 2.6 um, y = 3.8 um) to
seven loads from x = 2.2 to 71.2 um; in the signed-off partition the same
net has two pins, the buffer at (33.4, 35.4) um beside its one load. So
this make-built partition is one slew repair short of sign-off, and it is
not the partition that the signed-off top uses.

Repeatable flow and the ECO's second pass
-----------------------------------------

Two changes to the partition's flow follow from the seventh run (commit
1c28fcf):

- ``optimize_mirroring`` is left out of the placement and tree stages of
  both levels (design review, finding F7), and the partition's route and
  ECO stages run at a pinned thread count (``BANK_ROUTE_THREADS``, 12), as
  the top's did. Both change every layout, so both levels are built and
  signed off again.
- The ECO stage now estimates the nets that it adds before reading the
  extraction, gives the pins that ``repair_design`` leaves over the slew
  limit on extracted wires a repeater for their net's far loads
  (eco/far_loads.tcl: halfway between the driver and the centroid of the
  loads at least half as far as the nearest pin over the limit), and runs
  a second time (5_4_eco) on the extraction of its own route; with no
  router marker and no pin over a limit that pass writes its input
  unchanged.

The second pass was tried on the seventh run's ECO database
(/var/cache/fqs-clean/build/fqs_bank/5_3_eco.odb, extracted again; a probe
at 4 threads, build/s13/eco), where ``repair_design`` had left ``net6789``
over the limit::

    eco: 2 pins over the slew limit, 0 capacitance or fanout violations
    [INFO RSZ-0034] Found 6 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 6 nets.
    far_loads: net6789: 2 pins over the slew limit, 5_4_eco_far_0 (BUFx6f_ASAP7_75t_L) at 20.3 9.3 drives 4 far loads
    eco: 1 far-load repeaters

``repair_design`` again found the net's six estimated slew violations and
left the two extracted ones; the repeater takes the four loads from 17 um
on. (The probe's repeater name began with a digit, which a Verilog netlist
would have to escape; the stage names them ``farload_<pass>_<n>``.)

Repeatability: the release build (``make signoff`` THREADS=8 from an empty
folder on a clean clone of commit 5c4f7f6, /work/release with its build
folder under /var/cache/fqs-release) and a second build of the partition's
stages to the global route from the same commit in another folder
(``make BANK_DIR=build/s13/bankB THREADS=8 bank-grt``, run beside it) wrote
byte-identical files at every stage compared: 1_synth.v, 2_floorplan.odb,
3_pins.odb, 3_pdn.odb, 4_1_global_place.odb, 4_2_scan.odb, 4_place.odb,
5_1_cts.odb and 5_1_grt.odb (md5). The detailed route and later stages were
not run twice.

Eighth run: the partition of the release build
----------------------------------------------

The release build (``make signoff`` THREADS=8 from an empty build folder on
a clean clone, /work/release, started on commit 5c4f7f6; its partition
stages are the same at a0f0dfb) built the partition to its GDS in 1 h 34
min:

- detailed route at 12 threads, 0 violations in 9 iterations (about 35 min;
  the seventh run took 15 iterations and 1 h 56 min at 4 threads);
- ECO first pass: 9 pins over the slew limit on the route's extraction, one
  far-load repeater (``farload_5_3_eco_0`` on ``net6716``), 66 cells added
  or resized, the wires of 118 nets removed; its route stopped once on a
  pin without an access point (``u_rings.u_recirc.entries[0][18]/SE``),
  took that net off and ended with 0 violations;
- ECO second pass, on the first pass's extraction: 0 router markers, 0 pins
  over the slew limit, 0 capacitance or fanout violations, so it wrote its
  input unchanged;
- finish: +14.6 ps setup at SS, +9.3 ps hold at FF.

Sign-off of that partition, run beside the top's stages as a probe
(``signoff run signoff/fqs_bank.toml --out /var/cache/fqs-release/probe_bank
-j 3``, without ``--record``; the make's own sign-off run repeats it with
``--record`` on the same files)::

    SIGNOFF PASS fqs_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... synth_cells=22367 ... cell_area_um2=3847.9 wire_length_um=2.2255e+05 power_mw=54.341 period_ns=1.176 setup_slack_ns=0.014228 hold_slack_ns=0.009278 ...

The lock check passed (the clone sits beside the locked limits), and
electrical passed on all 13 items, where the seventh run failed.

Ninth run: the partition built by make on a new machine
-------------------------------------------------------

The partition was built again by ``make bank-final`` (THREADS=8, the
route at its pinned 12 threads) from an empty build folder on a new
machine, at commit 2d4d869 (its RTL and flow are those of the eighth run),
in 1 h 27 min from synthesis to GDS. Every stage reported what the eighth
run's did: route 0 violations, ECO first pass with 9 pins over the slew
limit, one far-load repeater (``farload_5_3_eco_0`` on ``net6716``), 66
cells, the same pin without an access point (net4435) routed again, 0
violations; second pass with nothing to repair; finish +14.6 ps setup at
SS and +9.3 ps hold at FF.

Sign-off, with ``--record`` (``signoff run signoff/fqs_bank.toml --out
build/signoff/fqs_bank -j 4 --record``, 24 min)::

    SIGNOFF PASS fqs_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=22367 ... cell_area_um2=3847.9 wire_length_um=2.2255e+05 power_mw=54.342 period_ns=1.176 setup_slack_ns=0.014228 hold_slack_ns=0.009278 ...

runs/signoff.csv now holds this partition's figures. The top that the
earlier sign-offs name was built on the sixth run's partition; the top
laid out from the RTL of commit fde3356 reads this one.

Tenth run: the partition built by make on another new machine
-------------------------------------------------------------

``make bank-final`` (THREADS=8, route at 12 threads) built the partition
again from an empty build folder on a new machine, at commit 5ff0680, in
38 min from synthesis to GDS. Each stage printed what the ninth run's
did: route without violation, the ECO's first pass with 9 pins over the
slew limit and the far-load repeater ``farload_5_3_eco_0`` on ``net6716``,
net4435 routed again, 0 pins over after it. Sign-off (``signoff run
signoff/fqs_bank.toml --out build/signoff/fqs_bank -j 4 --record``,
about 14 min) gave the ninth run's figures to the last digit::

    SIGNOFF PASS fqs_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=22367 ... cell_area_um2=3847.9 wire_length_um=2.2255e+05 power_mw=54.342 period_ns=1.176 setup_slack_ns=0.014228 hold_slack_ns=0.009278 ...

Eleventh run: the same layout, its GDS written again
----------------------------------------------------

In a new checkout ``make top-final`` wrote the partition's GDS again from
the tenth run's database: the GDS rule named ``flow/fqs_bank/gds.py``
itself, whose date a new checkout makes newer, and the merge writes its
date into the file, so the top's sign-off found no partition run on that
GDS (``levels``; runs/fqs_signoff.rst, eleventh run). Sign-off again
(``signoff run signoff/fqs_bank.toml --out build/signoff/fqs_bank -j 8
--record``, 12 min) gave the tenth run's figures::

    SIGNOFF PASS fqs_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=22367 ... cell_area_um2=3847.9 wire_length_um=2.2255e+05 power_mw=54.342 period_ns=1.176 setup_slack_ns=0.014228 hold_slack_ns=0.009278 ...

The GDS rules of both levels now take their scripts through content
stamps, as the other stages do.
