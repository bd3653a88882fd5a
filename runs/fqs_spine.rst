Top spine routing demand, second pass
=====================================

The second pass of the top (build/fqs_pass2, the databases of the record
"Top clock tree, global route and detailed route", second pass) stopped in
detailed route with 12,991 violations. This record measures why, with
scripts/spine_counts.py on the placed, globally routed and detail-routed
databases of that pass. Nothing was rebuilt or routed again for it::

    openroad -python -exit -threads 2 scripts/spine_counts.py build/fqs_pass2/4_place.odb
    openroad -python -exit -threads 2 scripts/spine_counts.py build/fqs_pass2/5_1_grt_route.odb \
        --congestion build/fqs_pass2/congestion.rpt --drc build/fqs_pass2/route_drc.rpt \
        --picture runs/fqs_congestion.png
    openroad -python -exit -threads 2 scripts/spine_counts.py build/fqs_pass2/5_1_grt.odb
    openroad -python -exit -threads 2 scripts/spine_counts.py build/fqs_pass2/5_2_route.odb \
        --drc build/fqs_pass2/route_drc.rpt

In the RTL of this pass the arbiter in the west strip registers the eight
lane entries (8 x 59 bits) and their grants, and each lane bit runs along
the whole spine to eight taps, the column muxes of the two banks of each
column. The partition outputs (8 x 60 with ``out_valid``) run to the merge
in the east strip, and the status (8 x 39) runs to the advance controller at
the spine centre. The spine lies between the partition rows at y 105.84 to
117.72 um.

Nets across the spine
---------------------

A cut is a vertical line through the middle of a partition column or of a
column channel. A net crosses it when its pins (cell pins, partition pins,
ports) lie on both sides. Each net is given a kind from the buffer and
inverter tree it belongs to: the partition pins on it, the registers that
drive it, or the register whose logic cone holds it. The counts below are
from 5_1_grt.odb, the database that the detailed route read:

===========  =====  ======  ======  =====  ======  =========  =====  =====
Cut (x um)   lane   select  output  merge  status  broadcast  rest   total
===========  =====  ======  ======  =====  ======  =========  =====  =====
col 0 (75)   187    282     0       1      59      9          144    682
ch 0-1       177    310     119     1      135     42         76     860
col 1 (197)  70     228     120     1      132     42         73     666
ch 1-2       0      240     240     3      141     44         83     751
col 2 (320)  0      119     239     5      56      41         31     491
ch 2-3       0      120     272     114    54      41         57     658
col 3 (443)  0      0       190     201    51      33         38     513
===========  =====  ======  ======  =====  ======  =========  =====  =====

``lane`` is the arbiter's lane registers and grants to the column muxes,
``select`` the logic cone of the column registers, ``merge`` that of the
merge and dispatch registers. ``rest`` holds credits, clock, scan, the
column registers' short nets to the partitions and 4 to 83 unattributed
nets. The lane nets stop at column 1: the placer pulled every column's muxes
west of x = 259 um and sent the selected entries east instead, 120 nets for
each column still to be reached. The counts on the placed database are
within 5% of these.

Tracks across the cut
---------------------

The tracks are those of the platform's track grid, less those within a
spacing of a supply wire or supply via pad of the top that crosses the cut.
The spine has 308 M2 tracks (267 free of the M2 rails), 248 M4 tracks and
186 M6 tracks (162 free of the strap pair centred on the spine). Over each
partition row M6 has 1,636 tracks, 1,402 free of the straps. Along a whole
column only 172 of the 248 M4 tracks are free, since the M2 to M5 supply
vias at every M5 strap (2.7 um pitch) cut the other 76. With the global
route script's adjustments (M2 0.5, M4 0.25, M6 0) and the router's own
halving of M6 over the partitions, 482 tracks are left in the spine and
1,402 on M6 over the two rows, 1,884 in all (1,854 at column 3, where a via
stack sits on the cut). That is 2.2 to 3.8 times the crossing nets, so the
cuts have tracks enough. The shortage is in the spine alone.

The guides of 5_1_grt.odb, given as nets through the cut against tracks
left:

===========  ========  ========  ========  ========
Cut          Spine M2  Spine M4  Spine M6  Rows M6
===========  ========  ========  ========  ========
column 0     101/134   177/186   176/162   186/1402
ch 0-1       126/134   187/186   149/162   329/1402
column 1     102/134   176/186   152/162   197/1402
ch 1-2       35/134    171/186   168/162   295/1402
column 2     82/134    179/186   162/162   57/1402
ch 2-3       51/134    172/186   152/162   214/1402
column 3     58/134    178/156   148/162   101/1402
===========  ========  ========  ========  ========

Between 50% and 86% of the crossing nets stay in the spine, where M4 and M6
are at 91% to 114% of the tracks left, while M6 over the rows carries 4% to
24% of its own. The router's own route before the repair (5_1_grt_route.odb,
191 of overflow) had 105 to 140 nets on spine M4 and 121 to 145 on spine M6.
The repair's buffers and its incremental route added 37 to 77 nets on spine
M4 and 4 to 41 on spine M6. The GCell usage that the repair session wrote
reads no overflow at all, which the guides contradict, so it is not used
here. The detailed route then put 63 to 146 nets on spine M2 (above the 134
that the M2 adjustment leaves at two cuts), 178 to 207 on spine M4 and 136
to 151 on spine M6.

Spine by column
---------------

Each partition has 207 signal pins on its spine edge, over 87 um of its
118.4 um (1.75 pins per um of edge). The pin density is the same in every
column, the cell load is not (5_1_grt.odb, spine rows 106.38 to 117.18 um):

========  ==========  ===========  =====  =======
Column    Cell pins   Pins per um  Cells  Density
========  ==========  ===========  =====  =======
0         11,191      92.4         3,191  35%
1         7,680       62.6         2,573  26%
2         10,425      85.0         3,324  40%
3         13,560      112.0        4,048  58%
========  ==========  ===========  =====  =======

On the placed database the densities were 29%, 21%, 32% and 43%. The clock
tree, hold cells and repair buffers added the rest.

Where the overflow and the violations lie
-----------------------------------------

The 191 of global overflow in 5_1_grt_route.odb's GCells lie 126 in the
spine, 39 within 5 um of it over the partitions and 26 on M6 further out,
and 124 of them in column 1. The congestion report in the same folder (166
of overflow) was written at 17:33, before this route (19:55), by an earlier
route of the same floorplan. It is read by the script but not used.

Of the 12,991 detailed-route violations 11,819 lie in the spine band. Of the
other 1,172, 780 lie in the west strip, 322 in the east strip and 70 over
the partitions, 63 of those within 5 um of the spine:

==========  ======  =====  =====  =====  =====  ========  ======
Spine band  West    Col 0  Col 1  Col 2  Col 3  Channels  East
==========  ======  =====  =====  =====  =====  ========  ======
violations  427     4,325  2,494  1,968  2,039  302       264
==========  ======  =====  =====  =====  =====  ========  ======

By layer they are M4 4,999, M2 3,812, M3 2,080, M6 623, V3 505, M5 450 and
V4 328. By type they are end-of-line keep-out 5,760, short 2,797, metal
spacing 1,848, end-of-line spacing 1,283 and cut spacing 941, with 84% or
more of each type in the spine band. Column 0, with the most crossing nets
in the spine (454 against 482 tracks left), has the most violations, while
column 3, with the densest rows (58%), has fewer than half of its count.

runs/fqs_congestion.png draws the die with the partitions outlined, the
horizontal GCell usage of 5_1_grt_route.odb as a grey scale (M2 and M4 only
outside the partitions) and the violations as dots coloured by layer.

What the numbers show
---------------------

The top does not route in its spine because the spine is given more through
traffic than its own tracks hold. At each cut 491 to 860 nets cross, against
482 spine tracks left after the adjustments. The global router keeps most of
them there, loading spine M4 and M6 to their limit, and uses 4% to 24% of
the M6 tracks left over the partition rows. The detailed route's violations lie
where that load is: 91% in the spine band, on M4, M2 and M3 first, and most
in column 0, which carries the most crossing nets in its spine. In the west half the crossbar's lane and select nets are the
largest kind (469 and 487 nets at the two cuts west of column 1), in the
east half the partition outputs and the merge logic (up to 391), and around
the centre the status (132 to 141).

Not checked
-----------

The net kinds rest on register and net names and logic cones, and 4 to 83
nets per cut are left unattributed. The router's halving of M6 over the
partitions is taken from the route record and was checked by a one-off
probe at one column only, where the GCells of 5_1_grt_route.odb keep about
5 of 9 M6 tracks as blockage. The tracks are counted on the cut line and,
in the spine, over each column's whole stretch. A guide
counts as crossing only where it reaches one GCell beyond the cut on both
sides. The script stops with exit code 1 on a missing or unreadable database
or report, and did so on a report with one unparsed line::

    spine_counts: build/h_measure/bad_drc.rpt:5: unparsed line: something unexpected
