Mawlamyine-FQS integration notes
================================

Mawlamyine-FQS is delivered as one hard block, ``fqs``, in two revisions of
the same netlist. The first revision is the block as planned. The second
cedes the east strip of the die to the edge-fetch cluster, whose floorplan is
decided at the next chip review, and the chip takes whichever revision that
review selects. Both revisions have the same ports, the same function and the
same timing constraints. This note gives what chip integration needs to place,
connect, time and check the block. The behaviour at the ports is given in the
interface specification.

The figures below come from the runs named beside them, on the RTL of
commit fde3356 and the flow of commit a123ea0. The first revision is the
seventh pass after its ECO stage, closing round, threshold swaps, port
swaps and clock closing stage (SIGNOFF PASS, top sign-off's eleventh run),
and the second revision is built from it by ``make rev2`` (SIGNOFF PASS,
runs/fqs_rev2.rst, "On the seventh pass with the clock closing stage").
The hand-off views are those that ``make handoff-views`` wrote from these
two layouts.

Revisions
---------

The second revision is made from the routed database of the first by a
scripted change (``make rev2``). The partitions and the registers are
left as they are, the clock tree is kept as the first revision built it,
and the netlist differs only by buffers, cell sizes and threshold flavours
at the top level.

==================================  ==========================  ==========================
Item                                First revision (``fqs``)    Second revision
                                                                (``fqs_rev2``)
==================================  ==========================  ==========================
die (x by y)                        536.112 x 223.560 um        519.912 x 223.560 um
core                                1.080 to 535.032 um in x    1.080 to 518.832 um in x
reserved east strip                 16.200 um, empty of cells   none
east pins, x                        535.920 to 536.112 um       519.720 to 519.912 um
west and south pins                 as listed below             identical
M7 supply straps (VDD, VSS)         99 of each, x = 2.808 to    96 of each, x = 2.808 to
                                    535.252 um                  519.052 um
top cells added, moved or removed   none                        103 of 25,434 (0.4%,
                                                                ``changes.txt``)
==================================  ==========================  ==========================

The first revision's figures are those of the routed seventh pass
(runs/fqs_route.rst), and the second revision's those that
``eco/cede_strip.py`` wrote on that database (its log:
``eco: reserved strip from x = 518.832 to 535.032 um, 16.200 um or 3.02% of
the 536.112 um die``). The ceded width is 3.02% of the first revision's die
width. It is the strip that the
first revision's floorplan keeps free under a placement blockage, read
from that database, so no cell of the first revision lies in it. The global
route keeps M2 to M5 and M7 out of it, so only the wires to the east pins
on M6 and the power grid cross it there.

Pins
----

Signal pins are on the west, east and south edges. The north edge has none.
Every pin is a rectangle on the die edge, 0.192 um deep and 0.032 um wide.

=====  =====  ======  ==================================================================
Edge   Layer  Pins    Order
=====  =====  ======  ==================================================================
west   M6     528     ``act_`` lanes 0 to 7 north to south, each lane's ``act_valid``,
                      ``act_ready`` and ``act_data`` bits together in an equal slice of
                      the edge
east   M6     265     ``disp_`` lanes 0 to 3 north to south in the same way, in a
                      band of 100 um centred on the spine's height, with
                      ``disp_live`` at the end of lane 1
south  M7     103     ``scan_in``, ``bar_ack``, ``bar_bucket``, ``rst_n``, ``clk``,
                      ``scan_en``, ``scan_mode``, ``bar_req``, ``bar_empty``,
                      ``bar_next``, ``scan_out``, west to east over about 15 um
                      centred on the channel between the second and third
                      partition columns
=====  =====  ======  ==================================================================

Pins on M6 lie on M6 tracks in y, and pins on M7 on M7 tracks in x. The
exact place of every pin is in the pin table of each revision
(``fqs_pins.csv``), written from the routed database. The second revision's
east pins are the first revision's, in the same order and at the same y,
moved west by the ceded width (16.200 um on the floorplan of the fourth pass
and later).
Its west and south pins have the same names, layers and shapes as the first
revision's. ``scripts/compare_pins.py`` checks both
statements on the two databases, and ``make rev2`` runs it.

Clock
-----

The block has one clock, ``clk``, at 1.176 ns (850 MHz) in functional mode
and 10 ns in scan shift. It enters at the south pin in the middle of the
south group, rises through the centre channel to the spine and branches to
the eight partitions and the top's registers. The tree is built and
propagated inside the block, and each partition carries its own tree from its
clock pin.

The timing models carry the insertion delay of the tree, so the chip must
time the block with the clock arriving at ``clk``, without adding a latency of
its own.

==================  ==============  ==============  ==============
Latency at ``clk``  SS              TT              FF
==================  ==============  ==============  ==============
first revision      336 to 529 ps   260 to 420 ps   216 to 357 ps
second revision     338 to 530 ps   261 to 422 ps   217 to 358 ps
==================  ==============  ==============  ==============

The figures are the rising-edge latencies from ``clk`` to the top's own
register clock pins, least and most, from the ``report_clock_latency``
lines of each model's log (``make handoff-views`` on the seventh pass's
first revision and on the second revision built from it); the models are
timed without derates. The partitions' registers are clocked at 491 to
537 ps at SS, their mean 19.1 ps after the mean of the top's registers
(496.0 ps; ``make own-checks``, scripts/measure_clock.py on the first
revision's sign-off parasitics, eleventh run).

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers. The
chip must deliver inputs and take outputs within the share of the period
that the block leaves outside.

=============================================  ========  ==========  ==========
Ports                                          Dir       Functional  Shift
=============================================  ========  ==========  ==========
``act_valid``, ``act_data``                    in        530 ps      4.5 ns
``act_ready``                                  out       530 ps      4.5 ns
``disp_credit``                                in        470 ps      4.0 ns
``disp_valid``, ``disp_data``, ``disp_live``   out       470 ps      4.0 ns
``bar_ack``, ``bar_bucket``                    in        590 ps      5.0 ns
``bar_req``, ``bar_next``, ``bar_empty``       out       590 ps      5.0 ns
``scan_in``                                    in        590 ps      5.0 ns
``scan_out``                                   out       590 ps      5.0 ns
=============================================  ========  ==========  ==========

The figure is the external delay, the part of the cycle used outside the
block. Minimum external delays are 0. The block is constrained with a
``BUFx2_ASAP7_75t_R`` driving every input and 4 fF on every output, setup
uncertainty 35 ps, hold uncertainty 8 ps and 5% derates on cells and nets,
early and late. ``rst_n`` is asynchronous and has no budget. Its path to the
reset synchronizer is bounded to 500 ps in functional mode.

The reference register differs between the two ways the block is timed.
On the top with the partitions' timing models, which hold no register, the
mean is that of the top's own registers: 496.0 ps at SS over 5,358
register clock pins. Flat, the partitions' 36,792 registers join it, and
their mean lies 19.1 ps later (scripts/measure_clock.py, eleventh
sign-off run), so the reference comes later, each input has less time
flat and each output as much more; on the sixth pass, where the
partitions lagged by 35.9 ps, the reference's late arrival lay 34.6 ps
later flat, a figure not measured again on this layout. The first
revision meets its input budgets both ways (flat timing in ``make
own-checks``). A chip flow
that times the block by its Liberty model sees the top's view of it; the
models' clock-to-port arcs are absolute and need no reference register.

Reset
-----

``rst_n`` is active low and asynchronous to ``clk``. It must stay low for at
least 8 rising edges of ``clk`` with ``clk`` running. The block synchronizes
it with two flip-flops and takes up to 150 cycles after it rises to clear its
state, after which ``act_ready`` and ``disp_live`` rise (interface
specification, Reset). In scan shift the tester holds ``rst_n`` high.

Scan
----

Every flip-flop but the two of the reset synchronizer is on one of 16 scan
chains, from ``scan_in[i]`` to ``scan_out[i]``. ``scan_en`` high selects
shift. ``scan_mode`` is held high for the whole scan test, which makes the
reset bypass the synchronizer, and low in functional operation together with
``scan_en``. Every stage of a chain inverts, since the kit's scan flip-flop
has only an inverted output, so a chain inverts when its length is odd.
Shift runs at 100 MHz. In the first revision's final netlist the 16 chains
hold 2,630 to 2,631 flip-flops each (26.3 us of shift), four of them
inverting, as the scan shift simulation traced them (``make own-checks``
on the seventh pass's first revision). The second revision adds and removes
no flip-flop, so its chains are the same; its own simulation has not been
run.

Supply and IR drop
------------------

The block has one supply pair, VDD and VSS. Its supply pins are the M7
straps, 0.544 um wide and repeated every 5.4 um over the whole die with VDD
and VSS 2.7 um apart. The second revision keeps every strap that lies
inside its die, the last VDD strap (x = 518.508 to 519.052 um) among them,
so the grid's horizontal straps end at x = 519.052 um there. The block's
drop is analysed with the supply fed on these straps, so the chip's grid
connects to every one of them from M8.

The block's limit of 2.5% of the supply per rail is shared between its
levels, since their drops add: 1.5% for the top level and 1.0% for each
partition. Their sum is counted from the M7 straps, so the drop of the chip's
grid down to the straps comes on top and belongs to the chip's budget.
In the first revision the top level drops 0.60% on VDD (4.21 mV) and 0.60% on VSS
(4.23 mV), and each partition 0.25% on VDD and 0.27% on VSS, 0.87% in all
on the worse rail (the ``ir`` checks of the top's and the partition's
eleventh sign-off runs; the SRAMs' power is their Liberty figure,
so these are estimates). The second revision's top level drops the same,
0.60% on each rail (its own sign-off run).

Layers and keep-outs
--------------------

The block uses M1 to M7: signal wires on M2 to M7, clock wires on M4 to M7,
the supply mesh on M1, M2, M5, M6 and M7, and the partitions up to M5. M8 and
M9 are free over the whole die, apart from the vias from the chip's grid to
the M7 straps. The LEF abstract obstructs M1 to M7 over the die and leaves
the pins open.

No keep-out is needed outside the die. Chip wires reach the west and east
pins on M6 and the south pins on M7 from outside the edge. Inside, the block
keeps 1.08 um free of rows at every edge and 0.54 um around each partition.

Views
-----

``make handoff-views`` writes the views of both revisions to
``build/handoff/fqs`` and ``build/handoff/fqs_rev2``, each from its routed
database. The file names below are those of the first revision, and the
second revision's begin with ``fqs_rev2``. The cell is called ``fqs`` in
every view of both revisions.

======================  ==============================================================
File                    Content and how it is made
======================  ==============================================================
``fqs.gds``             layout, with the partitions' own GDS and the library cells
                        merged in (the flow's GDS stage)
``fqs.lef``             abstract: size, pins and obstructions
                        (``write_abstract_lef -bloat_occupied_layers``)
``fqs_ss.lib``,         timing models at SS, TT and FF (``write_timing_model``), each
``fqs_tt.lib``,         written in a session with that corner alone, with the
``fqs_ff.lib``          partition's view of the same corner, the extracted
                        parasitics and a propagated clock, and without a driving
                        cell on ``clk``
``fqs_pins.csv``        every signal pin with its edge, order, layer and rectangle
                        (``scripts/compare_pins.py --table``)
``fqs.v``               netlist without fill and taps, partitions as instances of
                        ``fqs_bank``
``fqs.spef``            parasitics extracted from the routed layout
``fqs_func.sdc``,       constraints of the functional and the scan shift mode
``fqs_shift.sdc``
======================  ==============================================================

The kit has one set of extraction rules, so one SPEF serves every corner.
The timing models are written without case analysis, so they hold the arcs
of both modes, timed at the functional period. The SRAMs inside the
partitions have a typical-only timing view, so every timing figure of the
partition's views, and of the models built on them, is an estimate.

Open items
----------

- Both revisions were built by make, but not by one ``make signoff`` from
  an empty build folder: both levels were built from an empty folder at
  commit 5ff0680, and the clock closing stage, the finish, the second
  revision and the views continued from those stage databases at commit
  a123ea0. Release 1.0 is not declared.
- The first revision holds hold at FF by +0.8 ps, in sign-off and in flat
  timing, on the path from a partition's ``out_credit[3]`` into the
  dispatch ``live`` register, whose clock the clock closing stage delays
  to bring it within the port-skew limit. The second revision's repair
  takes that path to more; its worst hold at FF is +6.4 ps.
- Flat timing across both levels (the project's own check) has been run
  on the first revision only: functional setup +14.4 ps at SS, hold
  +13.1 ps at SS and +0.8 ps at FF.
- The top's own regions stay under 50% utilization in the second revision
  (47.7%, 43.0%, 32.3%: the ceded strip lies outside them), against the
  specification's 50%.
- 38 of the first revision's top cells (0.1%) are SL cells, put there by
  the threshold swaps after the route; the second revision has the same
  38.
- Both SDC files read ``/opt/signoff/sdc.tcl`` for the mean clock arrival
  at the block's registers (``at_mean_arrival``). A chip flow without that
  script must replace the reference with the figure that it gives on the
  final database.
- The models carry the arcs of the scan paths and of the reset bypass
  together with the functional ones, which makes them pessimistic in
  functional mode.
