Partition route to GDS
======================

The bank partition was built from RTL to GDS with ``make THREADS=11
bank-route`` and ``make THREADS=8 bank-final`` at commit 4ad42b0 (RTL of
7734c15), in build/fqs_bank. Timing uses the SS and FF libraries in one
session with 5% derates, 35 ps of setup and 8 ps of hold uncertainty. The
SRAM has a typical-only view, which serves both corners.

.. image:: fqs_bank_route.png

Output register clock gate
--------------------------

The first global route of this floorplan missed setup by 32.5 ps after
repair, on the clock gate of the partition's output register::

    Startpoint: u_state.s1_macro_select[0]
    Endpoint: u_output.u_entry_gate.u_icg (rising clock gating-check end-point clocked by clk)
     1250.7   data arrival time
     1218.2   data required time
      -32.5   slack (VIOLATED)

The gate's enable was the dispatch decision, which comes from the SRAM read
data, while the gate is clocked about 140 ps ahead of the flip-flops. The
gate now opens on every retire (commit 7734c15). After that change the
global route read -16.2 ps on the read path into ``u_state.s2_write``, and
the run below +1.1 ps.

Detailed route
--------------

Two detailed routes stalled before this one. The first stood with its macro
row half an M4 pitch off the tracks (DRT-0255 on 16 SRAM pins); the
floorplan now puts the row on the grid. The second kept 51 violations after
four iterations, every one at the north edge::

    Short M5 85.02 104.48 net:stat_next[24] net:VSS
    Metal Spacing M5 33.94 104.5 net:in_entry[5] net:VDD
    Lef58EolKeepOut M5 42.01 104.5 net:in_entry[29] net:VDD

The M5 supply straps run to the die edge, and pins stood on them or 24 nm
beside them. The pin script now skips each strap pair with 0.1 um of
clearance, which widens the pin span from 77.6 to 87.3 um. The route then
converged in 51 iterations (57 minutes at 11 threads, 13.3 GB peak)::

    iteration   0     1     2    3   4  5  ...  10  ...  50
    violations  9485  1567  1061 34  5  5       2        0

The last two, at iteration 10, were a tie-high net into the obstruction of a
mirrored SRAM (``_21892_``, one TIEHI for all 256 write-mask pins of four
SRAMs). They cleared in the stubborn-tile iterations.

Results
-------

==============================  ============  ============  ========  =========
Stage                           Setup (SS)    Hold (FF)     Overflow  Area
==============================  ============  ============  ========  =========
placement, ideal clock          +0.029 ns                             5,795 um2
clock tree, repaired            +0.011 ns     +0.011 ns
global route, before repair     -0.110 ns     -0.006 ns     0
global route, repaired          +0.001 ns     +0.006 ns     0
routed, extracted (finish)      +0.017 ns     +0.005 ns               6,080 um2
==============================  ============  ============  ========  =========

Global route used 49.4% of M2, 48.6% of M3, 40.0% of M4 and 14.8% of M5.
The tree put the SRAMs at 233.5 ps and the registers at 249.0 ps (SS, on
placement wires). Repair added 1,353 hold buffers at the tree and 98 at
global route. The routed partition has 225,660 um of signal wire and
308,444 vias, two pins over the 320 ps slew limit (``_30908_/B`` by 39.8 ps
and ``_30831_/B`` by 12.3 ps) and 217 ps of setup skew as
``report_clock_skew`` counts it, clock gates included. The figures of the
finish stage come from OpenROAD's own extraction and timer. The sign-off
figures are in ``fqs_bank_signoff.rst``.

Second pass
-----------

The first sign-off run (``fqs_bank_signoff.rst``) called for three changes,
made at commit 3699d77: flip-flops that drive an output port keep generated
names, every port is buffered at placement, and the repair at global route
keeps 15 ps of slew margin. The partition was rebuilt from synthesis with
them (``make THREADS=10 bank-route``, then ``bank-final``).

Its global route then missed hold by 9.7 ps at FF on the far ring SRAM's
write address once the repaired nets were rerouted, since the SRAM clock
branch grew from its estimate (``clkbuf_macro_4`` took 75 ps at FF). Hold is
now repaired once more on the new routes, which added 60 buffers and left
+10.4 ps of hold and -5.0 ps of setup at global route.

The detailed route ended after 55 iterations with two violations on one
net, ``net3507``, a write-data net shared by two state SRAMs, whose M4 wire
at the pins of the mirrored ``u_state.g_state_ram[2]`` reaches 0.2 um into
the SRAM's obstruction::

    violation type: Short
      srcs: inst:u_state.g_state_ram\[2\].u_ram.u_macro net:net3507
      bbox = (67.2850, 12.5280) - (67.4980, 12.5520) on Layer M4

A scripted ECO stage that destroyed that net's wires and routed again was
tried and stopped: with ``global_route -start_incremental`` and
``-end_incremental`` around the change, the detailed router took every net
in again, had 127 violations after its first iteration and needed 8 minutes
an iteration. The partition was finished from the routed database with the
two violations, and the ECO stage was dropped from the flow.

==============================  ============  ============  ========  =========
Stage (second pass)             Setup (SS)    Hold (FF)     Overflow  Area
==============================  ============  ============  ========  =========
placement, ideal clock          -0.025 ns
clock tree, repaired            +0.009 ns     +0.008 ns
global route, before repair     -0.036 ns     -0.017 ns     0
global route, repaired          -0.005 ns     +0.010 ns     0
routed, extracted (finish)      +0.011 ns     +0.008 ns               6,188 um2
==============================  ============  ============  ========  =========

The placement slack is lower than in the first pass because the new input
buffers sit on the configuration inputs, which drive the bucket compare;
the tree stage's repair recovered it. The tree took 2,335 hold buffers
(1,353 in the first pass). After routing 22 pins exceed the 320 ps slew
limit at SS, worst ``_30877_/B`` at 491.7 ps: two single-fanout OA21x2
outputs and a BUFx5 that drives 27 loads (``net3540``). The slew margin at
global route did not prevent them.

Wire-length bound, not kept
---------------------------

Two runs tried to remove the slew misses with ``repair_design
-max_wire_length 60``, since the offending nets cross the SRAM row and run
about twice their span once routed (``_16805_``: 109.7 um of span, 212.2 um
of wire). Applied at placement, the bound added 471 buffers, and the global
route overflowed by 3,133 (M2 at 58.2%) and stopped. Applied only at global
route, it added 1,027 buffers in 667 nets, took cell area to 6,321 um2 (53%
of the core, over the 52% target) and left setup at -21.7 ps after repair,
against -5.0 ps without it. Neither was taken further, and the flow keeps
the second pass's settings.

Third pass: scripted ECO on the routed database
-----------------------------------------------

The second pass's routed database (5_2_route.odb) went through a new stage,
flow/fqs_bank/eco.tcl (commit c7d7600), before fill: parasitics extracted in
a session of their own (flow/fqs_bank/extract.tcl, since extraction drops
the router's patches), slew repair with a 30 ps margin and hold repair with
8 ps on the extracted wires, and for each net under a router marker that
joins several pins of one macro, one BUFx2 in the channel beside those pins.
Unchanged cells stay locked through legalisation; the marked nets and every
net whose pins changed lose their wires and are routed again incrementally.
Run in build/fqs_bank_eco at 6 threads (44 min, 12.8 GB) and copied into
build/fqs_bank. From its log::

    eco: 1 nets under router markers: net3507
    eco: 3 pins of net3507 on u_state.g_state_ram\[2\].u_ram.u_macro get a buffer at 68.598 18.924
    [INFO RSZ-0034] Found 43 slew violations.
    [INFO RSZ-0038] Inserted 50 buffers in 41 nets.
    eco: 57 cells added or resized, 53 more cells
    eco: wires of 103 nets removed
    [INFO DRT-0199]   Number of violations = 1528.    (iteration 0)
    [INFO DRT-0199]   Number of violations = 0.       (iteration 6)
    worst slack max 11.74
    worst slack min 7.33

Routing net3507 again without the buffer (first try, 50 min) left the same
two shorts at new places on the same SRAM edge: the router ran M5 over the
macro and dropped vias into its M4 obstruction, which has no M5 blockage.
A slew margin of 20 ps left 5 pins up to 3.2 ps over; 40 ps added about 200
buffers and took hold to +5.7 ps. The router's first three iterations walk
the whole partition although few nets changed (12 to 18 minutes each).

==============================  ============  ============  =========  ============
Third pass (ECO)                Setup (SS)    Hold (FF)     Slew pins  Area
==============================  ============  ============  =========  ============
routed, before the ECO          +0.011 ns     +0.008 ns     35         6,188 um2
after the ECO, extracted        +0.012 ns     +0.007 ns     0          6,194 um2
==============================  ============  ============  =========  ============

The utilization is 51.95% of the 11,923 um2 core against 52%. The DRT-1231
fallback in the script (removing the wires of a net whose pin has no access
point, up to three times) never triggered and is untested.
