Top clock tree and global route, first pass
===========================================

The top was rebuilt three times from its floorplan in this pass, since the
partition's views were replaced twice (clock-tree database, then the routed
partition at 7ac44d5), with ``make THREADS=4 top-cts`` and ``top-grt`` in build/fqs. The figures below are from the last rebuild, with
views written from the routed partition's extracted database, each in a
session with one corner. Timing uses SS and FF in one session with
placement or global-route parasitics, so every figure is an estimate. The
top was not detail-routed, filled or streamed, and no sign-off run was made.

Clock tree
----------

The first tree from the stock tree builder put every top register at 720 ps
(SS). The builder takes the 76 clock gates as macro sinks and clustered gates
of the west strip, the spine and the east strip onto shared leaves. One
gate in the spine was clocked through a leaf buffer at the die's north edge
and two long-wire buffers, and every other branch was delayed to match it
(99 delay buffers). Macro clusters of 20 um, a buffer every 60 um and hard
blockages over the rowless channels while the tree is built brought the
mean to 487 ps. The partitions hang on a branch of their own along the
spine, tapped so that their registers (pin arrival plus the view's clock
tree path) meet the top registers' mean.

==========================================  ===========  ===========
Arrival (placement wires)                    SS           FF
==========================================  ===========  ===========
top registers (5,385), min/mean/max          426/487/552  253/294/344
partition clock pins                         331          197
partition insertion from its view            166          98
partition registers, implied                 498          295
==========================================  ===========  ===========

Hold repair with plain buffers stopped at the 30% cap (RSZ-0060, 7,872
buffers, -65 ps left). With the HB delay cells freed for hold repair it
closed with 4,918 cells, of which about 80% fix scan hops (QN to SI) between
leaves of different branches. After the tree::

    cts: ss setup wns -170.1 tns -1971.2, hold wns 21.4 tns 0.0 ps
    cts: ff setup wns 102.8 tns 0.0, hold wns 11.7 tns 0.0 ps

The setup misses are ``rst_n`` to the synchronizer (its input delay takes
the reference register's 487 ps, so the 500 ps bound fails at any tree
latency above about 330 ps) and the enables of the arbiter's clock gates,
which are clocked about 200 ps ahead of the registers they feed.

Global route
------------

With the stock settings, FastRoute left 344,111 of overflow after two
iterations. The overflow formed bands 20 um above and below the spine:
every west-east net starts in the 5 um spine, and each iteration moves the
overflowing ones only a few microns further over the partitions. Two causes
were measured. The router halves M6 over the partitions (M6 counts as a
transition layer for its wide M6-M7 via), so M6's resource is 1,357,114
with the partitions and 2,794,906 without them. And with overflow left, the
router dropped the tree's non-default rules one net at a time, restarting
its ten iterations for each. The stage now takes the rules off first, sets
no adjustment on M6, and keeps the route with its overflow after ten
iterations (15 minutes)::

    M2   335812   91229  27.17%   3 / 0 / 212
    M4   467253  109729  23.48%   4 / 0 / 204
    M6  1348304  491469  36.45%   3 / 0 / 1386
    Total                       12 / 3 / 1827

Of it, 1,164 is horizontal over the partitions and 620 in the spine. The
strips have none. On the global routes timing fell apart::

    route: global route: ss setup wns -959.2 tns -92781.7, hold wns -346.9 ps
    route: global route: ff setup wns -266.2 tns -1402.6, hold wns -390.7 tns -94304.3 ps

Long west-east nets routed low take 500 ps a buffer, and one register leaf
(``clkbuf_leaf_40_clk_regs``) read 520 ps at FF. repair_design ran for over
20 minutes on these routes and was stopped, so the detailed route was not
started.

=========================  ===========  ==========  =========  =====================
Stage                      Setup (SS)   Hold (FF)   Overflow   Top cells, area
=========================  ===========  ==========  =========  =====================
placement, ideal clock     +3.7 ps                             20,744, 3,558 um2
tree, stock clustering     latency 720  -65 ps
tree, repaired             -170.1 ps    +11.7 ps               27,500, 4,476 um2
global route, stock        not timed                344,111
global route, kept         -959.2 ps    -390.7 ps   1,827
=========================  ===========  ==========  =========  =====================

Taps are not counted. The tree row with stock clustering is from the
earlier netlist and views, with hold repair stopped at its cap.

Not done
--------

The detailed route, fill, hand-off files, GDS and picture of the top were
not made. The GDS script was run on the placed DEF: with the routed
partition's GDS the partition cell matched it on all 30 layers (83 cells
shared, no via renamed), and with no partition GDS it stopped unless the
cell is allowed to be empty.

Next
----

The top floorplan needs horizontal room near the spine that the present plan
lacks: a taller spine with routing channels, partition pins spread along
more of their edge, or crossbar registers placed near their columns so that
fewer nets run the spine's length. The strips sit at 56 to 63% after the
hold cells, against the plan's 50%. The arbiter's clock gates need their enables
from registers or a later tap, and the top's chains stitched by clock leaf
would remove most of the hold cells.

After this record, ``rst_n``'s input delay lost its reference register
(commit dcf912f). Timed again on the clock-tree database with the SS views,
the path to the synchronizer went from -181.5 ps to +356.4 ps against its
500 ps bound. The top has not been rebuilt with it.
