Partition back end, first pass
==============================

The bank partition was taken from its placed database (``make bank-place``,
HEAD_DEPTH 6) through clock tree synthesis, global and detailed routing with
``make THREADS=8 bank-route``. Timing uses the slow (SS, 0.63 V, 100 C) and
fast (FF) libraries in one session, 5% derates, 35 ps of setup and 8 ps of
hold uncertainty. The SRAM has a typical-only view with a 10% derate, so every
figure here is an estimate.

Clock tree
----------

The tree is built from ``clk`` at the middle of the north edge with LVT
buffers (BUFx16f at the root, BUFx4 to BUFx12 below, clusters of 20 sinks
within 30 um), and clock wires are estimated at M5 resistance. The tree
builder puts the 15 clock gates on one branch and balances the flops against
them with a chain of delay buffers at the root. The macro clock pins are
taken off the clock before the tree is built. They then get a branch of their
own (a BUFx16f trunk over the middle of the macro row and one BUFx8 at each
macro), which is hung on the register tree at the tap whose arrival puts the
macros 15 ps before the registers' mean.

The first attempt hung every macro on its nearest register leaf. Six macro
clock pins (25 fF each) landed on one leaf 20 to 35 um away, the macros were
clocked 220 ps after the clock gates, and hold repair started at -152 ps on
4,722 endpoints. It was stopped.

==================================  ===========  ===========
Clock figure (placement wires)      SS           FF
==================================  ===========  ===========
register insertion, min/mean/max    235/250/270  134/144/160
macro insertion, mean               234          138
clock gate pins (earliest)          103          n/a
==================================  ===========  ===========

``report_clock_skew`` reads 211 ps of setup skew, which is the clock gates
against the flops they feed. Between flops the spread is 35 ps at SS.

Hold was repaired with a margin of 15 ps. The scan shift paths (QN to SI)
bind, since a flop's QN at FF is faster than the skew between neighbouring
leaves plus the margin. A margin of 20 ps took 4,551 buffers and 15 ps took
1,795. The scan enable is left free in the flow, so its net (4,607 pins, left
unbuffered by placement) was buffered with 224 cells.

Global route
------------

The first global route read the constraints afterwards, so it found no clock
nets and routed the tree as signal nets. Constraints are now read before it,
and the tree routes on M4 and M5. Adjustments are 0.5 on M2 and 0.25 on M3
to M5. No layer overflows, so no macro channel does either::

    M2  166649  84621  50.78%  0 / 0 / 0
    M3  329700 165367  50.16%  0 / 0 / 0
    M4  260960 100540  38.53%  0 / 0 / 0
    M5  238524  36144  15.15%  0 / 0 / 0

Setup read -134 ps at global route, mostly from 33 long nets over their slew
limit. Repair on the global routes (61 buffers, a few resizes) brought it to
+1.6 ps. Hold reads -10.8 ps at FF after the incremental reroute, at the far
ring macro's read address. The routed macro branch is slower than its
estimate: the trunk and the macro buffers take 46 and 61 ps at FF, so the
macros are clocked about 30 ps after their registers instead of 15 ps before.

Detailed route
--------------

The first detailed route stopped in its first iteration::

    Failed to find a path between pin u_rings.g_near_ram\[1\].u_ram.u_macro/rdata_out[10] and source aps:
    [ERROR DRT-0255] Maze Route cannot find path of net u_rings.g_near_ram\[1\].u_ram.read_data\[10\] ...

Sixteen nets failed, every one at the pin edge of three macros. The macro row
stands at y = 1.080 um, which is half an M4 pitch off the M4 track grid
(0.012 um plus multiples of 0.048 um). Every 24 nm macro pin then lies
between two tracks, so no pin has a planar access point (``macroValidPlanarAp
= 0``), and each must be reached by a via from M5 in a column shared by 146
pins. ``flow/fqs_bank/eco_macro_track.tcl`` now moves each macro up by
0.024 um before routing, with the 264 to 308 M4 to M5 supply vias over it,
so that every pin is on a track. The floorplan should place the row on the
grid instead.

==========================  ===========  ===========  ========  ==========
Stage                       Setup (SS)   Hold (FF)    Overflow  Area
==========================  ===========  ===========  ========  ==========
placement, ideal clock      +0.050 ns                           5,795 um2
clock tree, repaired        +0.021 ns    +0.014 ns              6,086 um2
global route, unrepaired    -0.134 ns    -0.003 ns    0
global route, repaired      +0.002 ns    -0.011 ns    0
==========================  ===========  ===========  ========  ==========

With the macros on the grid, the detailed route runs to M5 with 8 threads
and no DRT-0255. Its violations fell from 7,184 after the first iteration to
1,515, 1,096, 82 and 51, where they stayed (50) through the stubborn-tile
iterations. The first iteration alone took 16 minutes and the second 15.

Not run yet
-----------

When this record was written the detailed route was still on its
stubborn-tile iterations, so fill, ``6_final.odb``, the GDS, the partition's
views (``make top-views``) and the ``signoff`` run had not been done, and no
extracted or sign-off figure exists. ``flow/fqs_bank/finish.tcl`` has not run
on a routed database. ``flow/fqs_bank/gds.py`` was tried on the placed DEF
only, where it wrote a GDS with the macro as an empty cell.

Next
----

- Place the macro row on the M4 track grid in the floorplan, and remove the
  macro move from the route stage.
- Hang the macro branch with the routed wire in view (or tap it 30 to 40 ps
  earlier), so the macros are clocked ahead of their registers after routing.
  This removes the hold misses at the macro inputs.
- Read the 51 remaining router violations once the route ends.

Macro row on the track grid
---------------------------

After this pass the floorplan was changed to stand the macro row 0.024 um
higher, on the M4 tracks, so the route stage's macro move finds nothing to
do. The placed partition then had +0.054 ns of setup slack at SS
(build/fqs_bank_grid), and the partition was sent through clock tree and
routing again from that floorplan. The first pass's detailed route had not
ended when it was stopped, with 50 router violations left, so this pass gives
no routed figures.
