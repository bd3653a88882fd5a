Top clock tree and global route, first pass
===========================================

The top was taken from placement through clock tree synthesis with the
partition's views from its clock-tree database (``make THREADS=4
top-cts``, build/fqs), and its global route was tried on that database. No
detailed route, GDS or sign-off run of the top exists yet.

Clock tree
----------

The partitions' clock pins are taken off ``clk`` before the tree is built
and hung on a branch of their own along the spine (a trunk, a buffer for
each half and one at each column for the facing north and south pins). The
branch is tapped so that the partitions' registers, at the insertion that
their views give, meet the top's registers. The channels and margins have
no rows, so they are blocked while the tree is built. With the tree
builder's default clustering, clock gates of the west strip, the spine and
the east strip shared leaves, and every branch was delayed to 720 ps at SS.
Clusters of 20 sinks within 30 um keep the regions apart.

===========================================  ============  ============
Clock figure (placement wires)               SS            FF
===========================================  ============  ============
top registers (5,385), min/mean/max          407/487/604   247/295/393
partition clock pins                         302           178
partition insertion from its view            174           103
partition registers, implied                 476           280
===========================================  ============  ============

The top's registers spread over 197 ps at SS, from the strips at the die's
edges to the spine. Timing after the tree's repair::

    cts: ss setup wns -177.1 tns -4010.6, hold wns 27.8 tns 0.0 ps
    cts: ff setup wns 97.0 tns 0.0, hold wns 12.6 tns 0.0 ps

Hold repair added 3,769 buffers, and the top holds 27,946 cells after the
tree (15,835 synthesized). Setup at SS is 177 ps short.

Global route
------------

Diagnostic global routes of the clock-tree database, with 0.5 on M2 and 0.25
above and two congestion iterations, overflowed on every horizontal layer::

    M2   348394  133652  38.36%  13 / 0 / 47186
    M4   483232  153518  31.77%  20 / 1 / 60134
    M6   980210  419672  42.81%  36 / 0 / 212351
    M7  1905328  307291  16.13%   1 / 8 / 7115

The overflow lies between y = 70 and 140 um, along the spine (18,388
congested cells in the report). Every partition's 207 pins face the spine,
and the crossbar's west-to-east nets run along it: over the partitions only
M6 is free for horizontal wires, and the spine itself is 5.13 um high. With
no adjustment on M6 the overflow fell to 147,573 on M6 and 205,632 in all
(41 minutes, five iterations), so the layer settings do not remove it. The
flow's global route stage now keeps a route with its overflow and reports
it, and was still running when this record was written.

Next
----

The top floorplan needs horizontal room near the spine that the present
plan lacks: a taller spine with routing channels, partition pins spread
along more of their edge, or crossbar registers placed near their columns so
that fewer nets run the spine's length. The clock tree needs the strips'
registers closer to the spine's latency, and setup at SS needs the 177 ps
back before routing is worth a detailed route.
