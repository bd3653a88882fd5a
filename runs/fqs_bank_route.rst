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
