Mawlamyine-FQS design plan
==========================

Mawlamyine-FQS is the frontier queue and vertex scheduler of one compute
cluster of a graph-analytics accelerator. It accepts activations on eight
lanes at the west edge, keeps a 4-bit state for each vertex of a 64K-vertex
window in eight bank partitions, orders the surviving work by bucket and
dispatches it on four credit-based lanes at the east edge. Its ports and
their behaviour are given in the interface specification (doc/interface.rst
is the reference for everything seen from outside). This plan gives the
units, the pipeline, the floorplan and the clocking.

The design is built in ASAP7 at 850 MHz as eight copies of one hardened
partition, ``fqs_bank``, under the top level ``fqs``.

Units
-----

====================  ==========  ======================================================
Unit                  Level       Function
====================  ==========  ======================================================
``fqs_bank_input``    partition   input register and credit-returning input FIFO,
                                  bucket computation (``distance >> shift``)
``fqs_state_pipe``    partition   TAS and RET arbitration, three-stage state pipeline
                                  with word forwarding
``fqs_ring_ctrl``     partition   near and far ring pointers, ring writes, prefetch into
                                  the head buffers, far recirculation, far minimum
``fqs_head_buffer``   partition   one per near ring, ``HEAD_DEPTH`` entries in flops
``fqs_bank_output``   partition   output register and credits toward the merge
``fqs_sram``          partition   wrapper of ``fakeregfile_128x64``
``fqs_ingress``       top, 8      input register, 2-entry skid, registered
                                  ``act_ready``, type decode
``fqs_config``        top         lane 0 configuration registers, stop and clear
``fqs_xbar_arbiter``  top         per-bank round robin over lanes, credit counter per
                                  bank, the granted lane's entry selected and
                                  registered per bank
``fqs_xbar_column``   top, 4      column ``c``: registers for banks ``2c`` and
                                  ``2c+1`` next to their pins
``fqs_merge``         top         one FIFO per bank, 8-to-4 round-robin merge
``fqs_dispatch``      top, 4      dispatch register and credit counter per lane
``fqs_advance``       top         gathers status, drives ``bar_req`` and
                                  ``bar_empty``, applies ``bar_ack``, broadcasts B;
                                  the four-stage minimum behind ``bar_next`` sits
                                  in ``fqs`` along the spine
``fqs_reset_sync``    top         reset synchronizer and reset stages
``fqs_clock_gate``    both        wrapper of ``ICGx1_ASAP7_75t_R``
====================  ==========  ======================================================

Pipeline
--------

Cycle 0 is the cycle in which ``act_valid`` and ``act_ready`` are both high.

=====  =====================================================================
Cycle  Stage
=====  =====================================================================
1      ingress register, type and bank decode, arbitration, entry selection
2      bank entry registers in the west strip, driven along the spine
3      column register, driven into the bank's ``in_valid`` and ``in_entry``
4      TAS S0: bank input register, operation select, state read address
5      TAS S1: state read data, forwarding, bucket and slot with this cycle's B,
       decision
6      TAS S2: state write, entry written straight into the empty head buffer
7      RET S0: head entry of the current ring, state read address
8      RET S1: stale check, dispatch decision
9      bank output register (``out_valid``)
10     merge FIFO in the east strip, lane selection
11     dispatch register, ``disp_valid`` high
=====  =====================================================================

The bank therefore answers ``in_valid`` in cycle c with ``out_valid`` in
cycle c+6, and the top turns ``out_valid`` in cycle c into ``disp_valid`` in
cycle c+2.

Bank partition ports
--------------------

The eight copies are identical and have no parameter override, so a bank
does not know its own number. Its entries carry the 13-bit index, and the
top adds the bank number back at the merge.

Entry format (59 bits): ``index[12:0]`` at 58:46, ``distance[31:0]`` at
45:14, ``tag[13:0]`` at 13:0.

=================  =====  =====  ==============================================
Port               Dir    Width  Function
=================  =====  =====  ==============================================
``clk``            in     1      clock
``rst_n``          in     1      synchronous reset, active low, from the top's
                                 reset stages
``scan_en``        in     1      scan shift enable
``scan_in``        in     2      scan chain inputs
``scan_out``       out    2      scan chain outputs
``in_valid``       in     1      an entry from the crossbar column
``in_entry``       in     59     the entry
``in_credit``      out    1      one pulse for each input entry taken into the
                                 state pipeline
``out_valid``      out    1      an entry for dispatch
``out_entry``      out    59     the entry
``out_credit``     in     1      one pulse for each merge FIFO entry freed
``cfg_shift``      in     5      shift, static while work is held
``clear_start``    in     1      pulse: clear the states and empty the rings
``adv_valid``      in     1      pulse: load B from ``adv_bucket``
``adv_bucket``     in     32     the new B
``stat_clearing``  out    1      a clear (post-reset or configured) is running
``stat_inflight``  out    1      an activation is in the input or in TAS,
                                 held ones included
``stat_busy``      out    1      work in flight that holds ``bar_req`` low
``stat_held``      out    1      the input is held for far-ring space and its
                                 release has not started
``stat_current``   out    1      the current bucket's ring holds an entry
``stat_far_due``   out    1      the far ring's lowest bucket is at or below B
``stat_empty``     out    1      nothing is held or in flight in the bank
``stat_next``      out    32     lowest bucket held in the bank, all ones when
                                 none
=================  =====  =====  ==============================================

Every ``stat_`` output is a flip-flop output and describes the bank in the
previous cycle.

The top grants at most ``IN_DEPTH`` = 8 entries to a bank beyond those it
has returned as ``in_credit``. The bank sends at most ``OUT_DEPTH`` = 4
entries beyond those returned as ``out_credit``. Both counts start full when
reset ends.

``adv_valid`` in cycle c blocks operation select in cycles c and c+1, and B
takes its new value at the end of cycle c+1. An operation therefore never
sees one B in S1 and another in S2.

Bank state pipeline
-------------------

The four state macros hold 16 vertices to a 64-bit word: macro
``index[12:11]``, word ``index[10:4]``, nibble ``index[3:0]``. A state write
uses the bit mask, so it changes one nibble.

The macro's read during a write to the same word on the same edge is
undefined. An operation in S0 reads its word at the same edge as the write of
the operation two ahead of it, and one cycle before the write of the
operation just ahead. S1 therefore compares the word address (macro and word)
of its operation with those of the two writes ahead, and takes the whole
64-bit word from the nearest match: from S2 (the operation one ahead) or from
the register that holds the word written one cycle earlier (the operation two
ahead). Each S2 carries the full updated word for this purpose. Data read
during a colliding write is never used, and back-to-back operations on one
vertex or one word never stall.

State codes: idle 0000, far-pending 0001, queued in slot ``s`` 1sss. A queued
slot stands for the bucket ``B + ((s - B) mod 8)``.

Far-ring space is reserved when a TAS of a new activation enters S0: the
count of far entries plus TAS operations in flight stays at most 128. An
entry popped for recirculation keeps its place. So no entry ever finds the
far ring full once it has left the input.

A held bank (its next activation cannot reserve far space) reports
``stat_held``. When the far ring gains room the bank clears ``stat_held`` and
waits ``RELEASE_WAIT`` = 12 cycles before it takes the held activation into
S0. The wait covers the status register (1 cycle), the top's gathering
register and ``bar_req`` register (2), the barrier's one cycle of sight of the
old ``bar_req`` (1), the ``bar_ack`` register and the B broadcast (2), and the
bank's two blocked cycles (2), with 4 cycles of margin.

Memory map
----------

Each bank holds eight ``fakeregfile_128x64`` macros (1R1W, 128 words of 64
bits, 8.36 x 33.6 um, every pin on one M4 edge), all behind ``fqs_sram``.

==============  ======  ===========================================================
Macros          Count   Contents
==============  ======  ===========================================================
state           4       16 states a word: macro ``index[12:11]``, word
                        ``index[10:4]``, nibble ``index[3:0]``
near ring       3       eight rings of 48 entries as one 384-word space, ring ``s``
                        from word ``48s``, macro ``word / 128``
far ring        1       one ring of 128 entries
==============  ======  ===========================================================

A ring word holds one entry in its low 59 bits. A near ring holds at most 48
entries, counting those in its head buffer. The head buffer holds the
ring's oldest entries. An entry written to a ring whose macro part is empty
goes straight into the head buffer when it has room, and otherwise into the
macro. Prefetch moves entries from the macro into the head buffer, one read a
cycle for the whole bank, current ring first, and never reads a word in the
cycle in which it is written.

Window advance and far recirculation
------------------------------------

The advance controller takes ``bar_ack`` with ``bar_bucket`` in cycle a, and
drives ``adv_valid`` and ``adv_bucket`` to every bank in cycle a+2. Each bank
blocks operation select in cycles a+2 and a+3 and loads B at the end of
a+3, so no operation computes its slot with one B and writes it with another.
``bar_req`` is held low in cycles a+1 to a+8, long enough for every bank's
status to show the new B.

Because ``bar_next`` counts stale entries and the far minimum counts stale
far entries, the barrier never moves B past a ring that still holds entries.
A jump of more than eight buckets therefore finds every skipped ring empty,
and the slot of an entry left in a ring still names its bucket.

A far pass starts when the far minimum is at or below B+7 and the ring of
that bucket has room. The pass pops the entries that were in the far ring
when it started. Each goes through TAS ahead of new activations. An entry
whose vertex is idle is discarded. The others land in a near ring or back in
the far ring. The far minimum is recomputed from the entries written since
the pass started, so it can only rise at the end of a pass.

Reset and clearing
------------------

``rst_n`` passes through a two-flop synchronizer in ``fqs_reset_sync``, which
``scan_mode`` bypasses. Its output is the port reset: it forces
``act_ready``, ``disp_valid``, ``disp_live``, ``bar_req`` and ``bar_empty`` low
through gates after their flip-flops, so these ports change only on clock
edges. One more register (``stage_q``) and the distribution register
(``unit_rst_n``) follow the synchronizer. Every unit of the top and each
partition's ``rst_n`` take ``unit_rst_n`` directly, and the layout adds no
register on the way. So the logic enters reset two cycles after the ports
fell, and every unit and partition leaves reset in the same cycle. No
flip-flop has an asynchronous reset.

The synchronizer takes at most three edges to show a fall of ``rst_n``, and
the two registers after it two more, so reset reaches every flip-flop at most
five edges after the fall. Each flip-flop then sees reset for about as many
cycles as ``rst_n`` is low, one more or less for the synchronizer. The
minimum low time of 8 cycles therefore gives every flip-flop at least seven
cycles of synchronous reset.

When reset ends, every bank writes zeros to the 128 words of its four state
macros in parallel and clears its ring pointers, counts and head buffers.
``act_ready`` and ``disp_live`` rise when every bank has finished. A
configured clear runs the same walk, with the lanes stopped.

Clock gates
-----------

Each near ring's head buffer and the wide pipeline registers are clocked
through ``fqs_clock_gate`` (``ICGx1_ASAP7_75t_R``). The test enable is tied
to ``scan_en``, and the synchronous reset forces every enable, so a reset
reaches every flip-flop behind a closed gate.

A gate's enable must come from registers or shallow logic, because the gate
is clocked ahead of the flip-flops it feeds. The partition's output register
therefore opens on every retire, stale ones included, and ``out_valid``
alone says whether ``out_entry`` holds a dispatched entry. Its first enable,
the dispatch decision, comes from the SRAM read data and missed setup by
32 ps at the partition's global route.

Credit loops
------------

Each credit loop is sized to its round trip at the rate it must carry.

======================  =================================================  =========  =====
Loop                    Round trip                                         Cycles     Depth
======================  =================================================  =========  =====
crossbar to bank input  grant in cycle 1, S0 pop in cycle 4,               5          8
                        ``in_credit`` high in cycle 5, usable by the
                        arbiter in cycle 6
bank output to merge    RET S0 reserves in cycle 7, merge pops in cycle      5          4
                        10, ``out_credit`` high in cycle 11, usable by
                        RET S0 in cycle 12
dispatch lane           ``disp_valid`` in cycle t, credit pulse in cycle   4 or more  15
                        t+2 at the earliest, registered, counted in t+3,
                        usable for a word in t+4
======================  =================================================  =========  =====

A bank takes at most one TAS a cycle, so ``IN_DEPTH`` = 8 covers the
five-cycle crossbar loop with three entries to spare for the cycles in which
RET holds the state pipeline. A bank retires at most one entry every other
cycle when its input is busy, so ``OUT_DEPTH`` = 4 covers the five-cycle
merge loop at that rate and absorbs bursts of four when the input is idle.
A dispatch lane keeps sending one word a cycle with five credits, and the
interface asks the receiver for six so that its own turnaround may take a
cycle more.

Bank floorplan
--------------

The partition is sized from its synthesized netlist with scan flops, so that
the routed layout reads 52% utilization (standard cells with taps and
buffers, plus macros, over the core). Cell area is expected to grow by 8 to
24% from that netlist to the routed layout, and the core is sized for the
middle of that range. The figures below are from the flow's floorplan stage
at ``HEAD_DEPTH`` = 6, and the first routed run corrects the growth.

======================================  ===========================
Item                                    Value
======================================  ===========================
cells, synthesized                      22,398 (4,591 flip-flops)
standard cell area, synthesized         3,017 um^2
with scan flops, then +16% growth       3,888 um^2 expected routed
macros (8 of 8.36 x 33.6 um)            2,247 um^2
core                                    116.208 x 102.600 um
die (1.08 um margin)                    118.368 x 104.760 um
utilization at placement                49%
======================================  ===========================

The width is set by the macro row and the height by the area. The eight
macros stand upright in one row along the south edge, away from the pins,
with the state macros in the middle and the ring macros at the ends. The
west four face their pins west and the east four east, so the two middle
state macros stand back to back and every channel serves exactly one macro.
A north-row copy is mirrored by the top, so its macro row lies along its
north edge. The row stands 0.024 um above the core edge, which puts every
macro pin on an M4 track, so that an M4 wire can leave each pin in its own
direction.

Every net of a macro leaves through the channel on its pin side, on M3 and
M5. A micron of channel holds 27.8 M3 tracks and 20.8 M5 tracks. The M5
straps block about 0.36 um of M5 in each 2.7 um pitch, which leaves 18.1 M5
tracks. With the global router's adjustment of 0.25, 34.4 tracks are usable
in each micron. A channel is as wide as the nets of its macro need at 70% of
those tracks, and never narrower than 6 um for a ring macro and 4.5 um for a
state macro (R7), rounded up to whole sites.

==============  =====  ====  ===========  ==========  ===========
Macros          Kind   Nets  Needed (um)  Width (um)  Track share
==============  =====  ====  ===========  ==========  ===========
near rings 0-2  ring   142   5.90         6.048       68%
far ring        ring   142   5.90         6.048       68%
state 0-3       state  101   4.20         4.536       65%
==============  =====  ====  ===========  ==========  ===========

A state macro has fewer distinct nets because its write data repeats one
nibble and its mask is shared by the four bits of a nibble. The channels
carry soft placement blockages, so global placement leaves them free for the
macros' nets while repair and legalization may put hold buffers there. Rows
are cut 0.54 um around each macro, and each short row in a channel has its
own end caps and taps.

All 207 signal pins are on the north edge on M5, 0.336 um apart, with 2.016
um between groups, in data-flow order from west to east: the crossbar entry
and its credit, configuration, reset and scan inputs, ``clk`` at the middle
of the edge (at the same place in every copy), scan outputs and the advance
inputs, the status outputs, and the output entry with its credit, which leave
toward the east strip.

The partition's M1 and M2 rails follow the rows, and M5 straps of 0.12 um
repeat every 2.7 um over the whole partition. They are its supply pins for
the top's M6 and M7 mesh. The pitch is below the narrowest row in a channel,
so every short row beside a macro reaches a strap, and the straps that cross a
macro connect to its M4 supply pins.

Partition port budgets
----------------------

Every input of the bank comes from a register of the top and every output
goes to one, so each cycle is split between the two levels. Budgets count
from the mean clock arrival at the registers.

============================================================  ================  ================
Ports                                                         Input arrives by  Output leaves by
============================================================  ================  ================
``in_valid``, ``in_entry``, ``scan_in``                       40% (470 ps)
``cfg_shift``, ``clear_start``, ``adv_valid``,                45% (529 ps)
``adv_bucket``, ``rst_n``, ``out_credit``
``in_credit``, ``out_valid``, ``out_entry``, ``stat_*``,                        40% (470 ps)
``scan_out``
============================================================  ================  ================

The shift mode uses the same shares of its 10 ns period. The earliest input
arrives 30 ps after the clock, and outputs have no hold requirement beyond
the top's. Every input is driven by a BUFx4_ASAP7_75t_R and every output
drives 4 fF.

Top floorplan
-------------

The top holds the eight partitions in two rows of four. Bank ``k`` sits in
column ``k >> 1`` (0 is west) and row ``k & 1`` (0 is north), and the north
row is mirrored about the x axis, so every partition's pins face the spine
between the rows and its clock pin sits at the same place. The top's own
cells lie in three regions: the west strip (ingress, configuration, the
crossbar arbiter with its per-bank entry selection and registers), the spine
(column registers, the status minimum, advance controller and reset stages)
and the east strip (merge FIFOs, merge and dispatch). A strip of 3% of the
die width stays empty at the east edge under a placement blockage, so that
the second revision can cede it by moving only the east pins.

Wires across the spine
~~~~~~~~~~~~~~~~~~~~~~

Every west-east net passes the partition columns, either along the spine or
on M6 over the partitions, the only horizontal layer the top has there. The
first plan sent the eight lane entries (472 bits) and the grants along the
whole spine and selected each bank's entry at its column. Every lane bit then
had eight taps spread over the spine, and with the bank outputs running east
about 950 nets crossed each column cut. The spine was full of select logic,
merge FIFOs that the placer moved to the partitions' output pins, and 1,650
partition pins, and its detailed route stopped at 12,060 violations on M2 to
M4 (runs/fqs_route.rst, runs/fqs_spine.rst).

The arbiter now selects the granted lane's entry for each bank in cycle 1
and registers it in the west strip, so only registered per-bank entries run
east, each to one column, where the column register stands over the
partition's input pins. The latency stays at 11 cycles. A cut between
columns ``k - 1`` and ``k`` is crossed by the entries of the banks east of it
and the outputs of the banks west of it, plus the broadcasts:

==============================  ============  ===================================
Nets                            Per bank      At a column cut ``k`` (1 to 3)
==============================  ============  ===================================
entry, valid, input credit      61            ``61 (8 - 2k)``
output entry, valid, credit     61            ``61 * 2k``
status flags to the centre      7             ``7 * 2k`` west of the centre
status minimum (per column)     32 a column   ``32 k`` west of the centre
B, shift, clear (broadcast)     39 in all     39
==============================  ============  ===================================

This gives about 580 nets at each of the three column cuts, against about
950 before. The spine's own horizontal tracks are 247 on M4 and 185 on M6,
plus about 150 on M2 in the two pin bands, so the rest run on M6 over the
partition rows, each of which offers 1,637 M6 tracks before the straps and
the router's own halving there. runs/fqs_spine.rst gives the measured counts.

Regions
~~~~~~~

Each region is sized for its own cells at 50% of its row area once routed
(R8). With ``A`` the region's synthesized area with scan flops and ``g`` its
growth to the routed layout, the row area is ``A (1 + g) / 0.50`` plus 2% for
taps and end caps. A flip-flop belongs to the unit whose clock gate drives
it, whatever output net synthesis named it after. The outline is capped by
its goal of 120,000 um^2, and with the height set by the partitions the
strips share the width that is left in proportion to their needs:

    H = 2 e + 2 hp + hs
    W = 2 e + 2 h + ww + 4 wp + 3 c + we + r <= 120,000 um^2 / H,  r >= 0.03 W

where ``h`` is the partition halo and ``r`` the reserved strip.

The spine is 40 rows high (11.88 um with its halos, under the 12 um limit
for channels), sized for routing, but only its middle 20 rows hold cells. A
band of 2.7 um along each partition edge has no rows, so the partition pins
and the wires that turn into the spine find M2 to M4 free there. The merge
FIFOs start in the east strip, the bank entry registers at the arbiter and
each column's registers over its partitions' input pins, and all are held
there through global placement.

=====================================  =====================================
Item                                   Value
=====================================  =====================================
partition ``wp`` x ``hp``              118.368 x 104.760 um
edge margin ``e``, partition halo      1.08 um, 0.54 um
column channel ``c``                   1.728 um (no cells, no pins)
top cells, synthesized                 15,747 (5,354 flip-flops)
west strip ``ww`` (growth 45%)         16.362 um
spine ``hs``                           11.88 um, 5.40 um of rows
east strip ``we`` (growth 100%)        21.492 um
reserved east strip                    16.200 um (3.02%)
die                                    536.112 x 223.560 um (2.40:1)
second revision die                    519.912 x 223.560 um
=====================================  =====================================

With the growth above the strips would need 17.2 um and 22.6 um at 50%,
and the area goal leaves 37.9 um for both, so they are planned at about
51%. The growth figures are upper bounds: the east strip is sized for the
merge's wires rather than its cells, since every partition output turns
north or south into it from the spine's end, and the routed figures are
measured on the layout (R23). The column channels were 2.592 um on the
third pass and held no global-route overflow, while the east strip's corner
with the spine held most of it; at 1.728 um they leave the strips 2.6 um
more (runs/fqs_route.rst, fourth pass).

Where the spine starts, the west strip keeps a notch without rows, 4.32 um
wide and 8.1 um beyond each partition edge, for the 472 entries of the
arbiter's bank registers that turn into the spine there; those registers
start over 120 um of the strip's height. On the third pass they and their
logic filled 64% of the strip within 20 um of the spine's height, and the
global route overflowed there. Where the spine ends, the east strip keeps a
notch as well, 6.48 um wide, from 8.1 um below the spine to 24.3 um above
it, where the partitions' outputs turn north into the merge: the fourth
pass's detailed route left all its violations after the sixth iteration in
the east strip's first 10 um there, and with the notch the global route's
overflow fell from 343 to 187 at the same wirelength (runs/fqs_route.rst,
fourth pass). The channels, margins, pin
bands and reserved strip have no rows. The registers of the advance
controller and the reset stages start in the spine rows where they cross
the centre channel, and are held there through global placement.

Pins
~~~~

``act_`` lanes 0 to 7 run north to south on the west edge, each lane's bits
together, and ``disp_`` lanes 0 to 3 north to south on the east edge, both on
M6. ``bar_``, ``clk``, ``rst_n`` and the ``scan_`` ports are on the south
edge on M7, spread over about 15 um centred on the centre channel (R14), and
are routed north on M7 over the partitions. The north edge has no pins. In
the first revision the east pins stand at the die's east edge, beyond the
reserved strip.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Static drop is shared between the levels because their drops add: 1.0% for a
partition and 1.5% for the top, with each macro at 1.5 mW. The top's share
runs from its M7 supply pins down to the partitions' M5 straps and to the
rails of its own rows.

The grid is sized for the sign-off workload (runs/fqs_signoff.rst), 449.4 mW
in all, at 0.63 V. The top then draws 713 mA. A partition draws 86.3 mA
(54.37 mW) over its 12,400 um^2, which is 6.96 uA/um^2, and the top's own
cells draw 22.9 mA, about a third of that density over their rows.

======  ==========  ==========  ============================================
Layer   Width (um)  Pitch (um)  Place
======  ==========  ==========  ============================================
M1, M2  0.018       0.54        rails of the top's rows
M5      0.12        2.7         over the top's rows, joined to every rail
M6      0.288       5.4         whole die, a VSS and a VDD strap either side
                                of the spine's middle
M7      0.544       5.4         whole die, the top's supply pins
======  ==========  ==========  ============================================

Pitches are for one net, and VSS and VDD alternate at half the pitch. A
partition's supply pins are its M5 straps (0.12 um, 43 for each net, 2.7 um
apart). An M6 strap of the same net crosses each of them every 5.4 um, 19 or
20 times, with a V5 via of two cuts, and an M7 strap crosses each M6 strap
every 5.4 um with a V6 array of 28 cuts. With the kit's resistances (M5
0.463, M6 0.380 and M7 0.401 ohm a square, V5 11.8 and V6 8.2 ohm a cut) and a
uniform load between feeds, the path down to a partition drops:

=====================  ===========  ===========  ==========  =======
Path                   Current      Resistance   Fed every   Drop
=====================  ===========  ===========  ==========  =======
partition M5 strap     19.2 uA/um   3.86 ohm/um  5.4 um      0.27 mV
V5, 2 cuts             0.103 mA     5.9 ohm                  0.61 mV
M6 strap               37.6 uA/um   1.32 ohm/um  5.4 um      0.18 mV
V6, 28 cuts            0.203 mA     0.29 ohm                 0.06 mV
M7 strap               37.6 uA/um   0.74 ohm/um  its length  0
total                                                        1.12 mV
=====================  ===========  ===========  ==========  =======

This is 0.18% of 0.63 V. In the top's own rows the rails are joined to M5
every 2.7 um and drop 0.02 mV more.

OpenROAD's analysis, which sign-off runs, draws a partition's current at
points of its M5 pins (the middle and the two ends of each strap) rather than
along them, so it reads about four times this estimate. The M7 pitch is 5.4
um rather than 10.8 um for that reason. At 10.8 um the M6 drop is 0.72 mV and
the analysis read 0.89%, against 0.60% at 5.4 um. The M7 straps then cover
20% of M7, whose routing demand was 8% on the second pass, while M6, the
only horizontal layer over the partitions, is left as it was.

Every rail is joined to the M5 straps that cross it, which takes two
measures. The partitions' grid has a halo of only 0.27 um above and below,
so that the M5 straps reach a spine row that starts at the partitions' 0.54
um row halo. A rail of the spine's rows runs on into the strips as separate
pieces, and pdngen keeps only the longer of two M1-M2 via arrays that touch,
so the script gives each strip piece the array of a strip row. On the second
pass both were missing, and the sign-off analysis read 16.8% on VSS at the
spine's south edge.

The top is fed over its M7 straps, as sign-off feeds it. This stands for a
chip grid whose M8 straps cross every M7 strap of their net at least every
10.8 um. Fed only at such points, the M7 straps add 0.40 mV to the estimate
(1.62 mV at 21.6 um).

The figures below are estimates with OpenROAD's analyze_power_grid on the
second pass's routed top, with its grid replaced, at the 0.7 V of the typical
corner that sign-off uses, the kit's resistances and the instance power of
the sign-off run. The first row repeats that run's figures. In every other
row the worst node is a partition's supply pin.

=====================================  ======================  =====  ======
Grid                                   Fed at                  VDD    VSS
=====================================  ======================  =====  ======
second pass, as routed                 M7 straps               2.98%  16.76%
rails joined, M7 every 10.8 um         M7 straps               0.74%  0.89%
this grid                              M7 straps               0.61%  0.60%
this grid                              M7, points every 10.8   0.78%  0.85%
this grid                              M7, points every 21.6   1.12%  1.29%
=====================================  ======================  =====  ======

Clock tree
~~~~~~~~~~

One clock, ``clk``, enters at the south edge, rises through the centre
channel to the spine and branches symmetrically along the spine to the eight
partition clock pins and to the top's registers. Each partition builds its
own tree from its pin, with the SRAM clock pins on the register tree. The
top's tree allows for the partition's internal latency as its timing views
give it, each view written in a session with one corner from the
partition's extracted wires, read back as SPEF (views written before the
sixth pass of the top carried pin loads alone and gave about 54 ps less
insertion and clock-to-output delay, runs/fqs_route.rst).

The tree builder takes the top's clock gates as macro sinks and clocks them
early, so their registers came about 150 ps ahead of the ungated ones and
every path into a gate's enable lost that time. After the tree, a chain of
buffers ahead of each gate's clock pin brings the mean arrival of its
registers to that of the ungated registers at the slow corner. The
partitions then hang on a branch of their own along the spine, tapped where
their registers (pin arrival plus the view's insertion) meet the top's mean.

Scan
----

Scan replaces every flip-flop except the reset synchronizer's. ASAP7's scan
flop (SDFH) has only an inverted output, so every stage of a chain inverts.
Each partition has two chains, stitched by location after global placement,
and the top joins each of them with a share of its own flip-flops into one of
16 chains at the south pins. With 4,591 flip-flops a partition and about
5,400 at the top, a chain holds about 2,300 partition flops and 340 of the
top's, so the longest is about 2,650 flops, 26.5 us of shift at 100 MHz.
``scan_mode`` bypasses the reset synchronizer, and no chain ends on its
first stage.

The top's share of each chain is stitched again once the clock tree is
built. Stitched by location before the tree, about 3,000 of the top's scan
hops joined flops on different clock leaves, and hold repair spent about
3,800 delay cells on them. Each chain now takes its sixteenth of the top's
flops west to east in whole leaves, visits the leaves in a short path and
the flops of a leaf by location, which leaves about 645 hops between leaves.

Protocol models
---------------

The advance handshake and the bank state pipeline are checked with two small
Murphi models. ``make model`` translates each
model with rumur (4 threads, deadlock detection on states with no enabled
rule), compiles the verifier with ``cc -O2 -mcx16`` and runs it for at most
five minutes. A model fails on any assertion, invariant, liveness property or
deadlock, and on a time-out. Generated C and verifiers are placed in
``build/model``.

Both models use the same reference. A vertex owes one dispatch from the TAS
that keeps one of its activations to the RET that dispatches it, and the
bucket owed is the lowest placed bucket kept in between. Both models check:

=====================================  ========================================================
Check                                  Failing condition
=====================================  ========================================================
work dispatched twice                  a dispatch of a vertex that owes none
dispatch out of order                  a dispatch outside the current bucket, or after the
                                       bucket that its vertex owes
advance past held work                 ``bar_ack`` to a bucket above one that a vertex owes
queued state and ring                  a vertex queued in slot s without an entry in ring s
                                       (an entry taken by a RET in flight counts)
far-pending state and far ring         a far-pending vertex without an entry in the far ring
                                       (an entry popped for recirculation counts)
work lost                              a vertex that owes a dispatch while its state is idle,
                                       or once the bank has drained
deadlock and livelock                  a reachable state from which no state with every ring,
                                       queue and pipeline empty can be reached
=====================================  ========================================================

Message model
~~~~~~~~~~~~~

The message model (``model/advance.m``) contains 2 lanes, 2 banks and 3
vertices (two in bank 0), a window of 2 near buckets with near rings of 1
entry, a far ring of 2 entries, lane and bank input queues of 1 entry, one
output entry per bank, and buckets 0 to 3 with B as a plain counter that
never wraps. Four activations are accepted in all, each to any vertex and
bucket. Every state operation (TAS, recirculation TAS, RET) is one atomic
step, so the bank pipeline, the head buffers and the credit counts are left
out. A dispatch credit may come at any time. Each message is sent only under
its sender's own rule (credits, ``bar_req``), and its receiver asserts what
it expects: room in the ring written, an owed dispatch, a new B above the
old one. A message that a state does not expect therefore fails.

``bar_req`` is the level of the interface specification ("Barrier"),
evaluated on the current state with the exemption of a held bank, and the
barrier acks only while it is high, with ``bar_bucket`` above B and at most
``bar_next`` (any bucket when ``bar_empty`` is high). Each bank then applies
the new B in its own step. Treating the register latencies of ``bar_req`` as
zero adds no behaviour and removes none, because of two timing facts of the
specification, which the model applies as rules:

- An activation accepted in cycle t lowers ``bar_req`` in cycle t+2, so an
  ack based on the old level comes no later than cycle t+2. Its
  ``adv_valid`` reaches the bank in cycle t+4 and blocks operation select in
  that cycle, which is the first in which the activation can be in TAS S0.
  The model therefore lets no input TAS run in a bank that has not yet
  applied an advance already made. The slack is zero cycles.
- A held input whose far ring gains room lowers ``bar_req`` first and waits
  ``RELEASE_WAIT`` = 12 cycles, which covers an ack already on its way (8
  cycles). The model releases a held input only in a bank that has applied
  every advance.

Recirculation and RET may take place at any point of an advance.

Pipeline model
~~~~~~~~~~~~~~

The pipeline model (``model/state_pipe.m``) is one bank, clocked one edge
per rule, with S0, S1 and S2, the last-written word register, 2 state words
of 2 nibbles holding 3 vertices (two share word 0), a window of 2 near
buckets with rings of 1 entry, a far ring of 2 entries, an input queue of 2
entries, buckets 0 to 3 and 3 activations in all. It contains TAS and RET
alternation, recirculation first, far reservation at S0 for every TAS in
flight and every popped entry, the held input with a release wait (1 cycle
here, and ``adv_valid`` may come in any cycle of it), and the two blocked
cycles after ``adv_valid``. A read in S0 of the word that S2 writes on the
same edge returns any value of the word, chosen freely, and S1 fails an
assertion if it uses that value. ``adv_valid`` may come only while the bank
reports nothing current, no TAS or RET in flight and an input that is empty,
held, releasing or filled in the previous cycle, which is a superset of the
cases the barrier allows. Head buffers are left out (each ring is a FIFO),
and the output register drains in every cycle.

Results
~~~~~~~

=====================  ==========  ===========  ======  ======
Model                  States      Rules fired  Time    Result
=====================  ==========  ===========  ======  ======
message model          5,031,518   20,793,025   179 s   pass
pipeline model         186,285     654,027      97 s    pass
=====================  ==========  ===========  ======  ======

Every check was seen to fail once on a model with one rule of the
specification taken out:

===============================================================  ====================================
Rule taken out                                                   Failure
===============================================================  ====================================
held input exempt from ``bar_req`` (R1)                          deadlock
recirculation whenever the far minimum is at or below B+7 (R2)   deadlock (only when it is exactly
                                                                 B+7)
discard of a recirculating entry whose vertex is idle (R3)       state without owed work
``bar_req`` low while an entry waits for dispatch (R4)           dispatch outside the current bucket
forwarding from the last-written word register                   colliding read data used; with the
                                                                 assertion off, far-pending vertex
                                                                 without a far entry
forwarding from S2                                               queued state without ring entry
blocked select after ``adv_valid``                               dispatch after its bucket
far reservation for a TAS in flight                              far ring overflow
near ring count of the write in S2                               near ring overflow
===============================================================  ====================================

Case 7 of ``bar_req`` (the lowest far bucket at or below B) is not needed
for order, since ``bar_bucket`` is bounded by ``bar_next`` and ``bar_next``
contains the far minimum. It is kept so that a block whose next work is
already due never reports itself drained.

Findings
~~~~~~~~

A superseded far entry can be dispatched. When a vertex goes back from
idle to far-pending or queued while a superseded far entry of it is still in
the far ring, recirculation treats that entry as live. It is dispatched in
its own bucket with its own distance, and the later activation is
discarded as stale. The message model finds this case when it is run with
``STRICT_PAYLOAD`` = 1. The same happens when two lanes deliver a vertex's
activations out of order, so a workload whose distances only decrease per
vertex does not avoid it. Failing case (shift 0, B = 0, vertex v in bank 0):

1. v with distance 10 is accepted. It goes to the far ring.
2. v with distance 1 is accepted. It is queued in bucket 1, and the far entry
   is superseded.
3. ``bar_ack`` with ``bar_bucket`` 1. v is dispatched with distance 1.
4. v with distance 12 is accepted. It goes to the far ring.
5. ``bar_ack`` with ``bar_bucket`` 3. The far ring recirculates, the entry of
   distance 10 is queued in bucket 10 and the entry of distance 12 is merged.
6. ``bar_ack`` with ``bar_bucket`` 10. v is dispatched with distance 10.

v is dispatched once for each time it left idle, in order of buckets, but
the second dispatch carries distance 10 and the activation of distance 12 is
never dispatched. The 4-bit state has no code left to tell a superseded far
entry from a live one. The models check the weaker rule that a dispatch
carries an accepted activation of its vertex in a bucket no higher than the
one owed. The interface specification states this outcome under "Where
requests meet" (R21 in the review table).

The ack timing has no slack. If ``bar_ack`` could come one cycle after the
first cycle in which ``bar_req`` reads low, an activation accepted in cycle
t would reach TAS S1 in cycle t+5 with the old B, one cycle before B
changes. With ``LATE_ACK`` = 1 the message model then fails. Failing case
(B = 0, nothing held, ``bar_req`` high): v with distance 0 is accepted in
cycle 0, ``bar_ack`` with ``bar_bucket`` 1 comes in cycle 3, v is queued in
slot 0 with B = 0, and slot 0 then stands for bucket 8, so v waits 8 buckets
too long. The interface specification therefore allows an ack only up to the first
cycle in which ``bar_req`` reads low.

Decisions
~~~~~~~~~

- A TAS in S1 counts a ring write in S2 as taken and does not count a RET
  pop on the same edge as free, so a near ring never overflows and no bypass
  beyond the plan is needed.
- A RET in S0 sees a ring as it was before the edge, so an entry written by
  TAS S2 in cycle 6 is taken by RET S0 in cycle 7 at the earliest.
- A merged TAS and a RET that discards a stale entry write nothing, and S1
  forwards only from operations that write. Every other operation writes its
  nibble.
- A held input is released when far entries, recirculating entries and TAS
  in flight leave room for one more entry. The crossbar words and lane words
  behind it stay exempt until then.
