Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, and a second time later. Each finding below gives the failing case
that showed it, its severity, what the design does about it and the
testbench run or flow step that covers it. Bench runs are named by their
``+test`` argument in the testbench. Findings R16 to R20 come from the second
review.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A BFS level of more than 176 distinct vertices of one bank in bucket
       B+1 fills the ring and the far ring, holds the bank input and stops
       every lane, while ``bar_req`` stays low, so the window never advances.
       The old spill into ring B+7 also lost entries.
     - serious
     - No spill into B+7. An activation held for far-ring space does not hold
       ``bar_req`` low. Far space is reserved at S0.
     - bench ``rings``, ``held``; message model deadlock check
   * - R2
     - Near-ring overflow leaves near work in the far ring with a far minimum
       that is already near, so it never recirculates and the barrier skips
       it.
     - serious
     - Recirculate one pass at a time whenever the far minimum is at or below
       B+7 and its ring has room. ``bar_req`` is low while the far minimum
       is at or below B.
     - bench ``rings``, ``cases``
   * - R3
     - A superseded far entry is dispatched a second time after it
       recirculates.
     - serious
     - Far-pending state code. A recirculating entry whose vertex is idle is
       discarded.
     - bench ``window``, ``cases``
   * - R4
     - ``bar_req`` rose while the last current-bucket entry was still between
       RET and dispatch, or waiting for a credit. An activation accepted just
       before an advance took its slot from the old B.
     - serious
     - ``bar_req`` stays low for every entry from RET to the dispatch
       register and while it waits for a credit. Bucket and slot are
       computed in S1 with that cycle's B, and an advance blocks operation
       select for two cycles.
     - bench ``window``, ``credits``
   * - R5
     - A reset of this block alone left the credit counters at zero with a
       receiver that had returned all its credits, so nothing could dispatch.
     - serious
     - ``disp_live``. The receiver returns its free entries when it rises.
     - bench ``credits``
   * - R6
     - A clear reopened the lanes while the walk ran and could wipe a seed
       activation. A shift or start-bucket write reinterpreted queued slots.
     - serious
     - A clear keeps the lanes stopped until every bank has finished. Shift
       and start bucket apply only when nothing is held.
     - bench ``config``
   * - R7
     - A 4.5 um channel could not carry a ring macro's 146 nets.
     - serious
     - Channels sized at no more than 70% of their tracks, at least 6 um for
       a ring macro.
     - partition global route; floorplan check of channel widths
   * - R8
     - The west strip could not reach 50% at 7 um.
     - serious
     - Each top region sized for its own contents.
     - per-region utilization on the routed top
   * - R9
     - Levels sized on the synthesized netlist read 56 to 67% once routed.
     - serious
     - Sizes from the expected routed area, corrected by the first runs.
     - utilization on each routed level
   * - R10
     - Ports kept handshaking for about three edges after ``rst_n`` fell.
     - minor
     - The synchronized port reset forces every handshake output low on a
       clock edge, two cycles before the logic enters reset (see R20).
     - bench ``reset``
   * - R11
     - A synchronous reset behind a closed clock gate left valid bits set.
     - minor
     - Reset forces every gate's enable.
     - bench ``reset``
   * - R12
     - ``bar_next`` of all ones was also a legal bucket, and the near and far
       tests wrapped above 0xFFFFFFF8.
     - minor
     - ``bar_empty``, and saturating tests.
     - bench ``window``, ``cases``
   * - R13
     - The payload dispatched for a vertex with several entries in one ring
       was not stated.
     - minor
     - The oldest entry is dispatched and later ones are discarded.
     - bench ``merge``, ``cases``
   * - R14
     - South pins did not fit a 4 um channel mouth.
     - minor
     - South pins on M7, spread over about 15 um centred on the centre
       channel.
     - floorplan check of pin sides and layers
   * - R15
     - The locked cell counts are twice the estimates.
     - minor
     - None. ``HEAD_DEPTH`` is set against the estimate and the counts are
       reported.
     - head-depth trial counts in the runs table

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - A bank's full far ring back-pressures the crossbar until an activation
       waits in a lane's skid, and another is offered on that lane. Both
       held ``bar_req`` low, so the far ring, which drains only after an
       advance, hung the barrier.
     - serious
     - Everything stalled behind a held bank is exempt: every word of a lane
       whose oldest word targets it, its crossbar entries, its input, and
       words offered on such a lane.
     - bench ``rings``
   * - R17
     - A held input released while ``bar_req`` was high could take its slot
       from the old B and land eight buckets late after a legal ``bar_ack``.
     - serious
     - A bank whose far ring gains room first ends its exemption, so
       ``bar_req`` falls, and releases the held activation only after 12
       cycles, when any ``bar_ack`` in flight has been applied.
     - bench ``held``; message model (a held input is released only in a
       bank that has applied every advance)
   * - R18
     - Credits freed by the receiver during the post-reset clear were counted
       once as a pulse and again when ``disp_live`` rose.
     - serious
     - Credit counters are zero and held at zero while ``disp_live`` is low.
       A configured clear does not lower ``disp_live``.
     - bench ``credits``
   * - R19
     - A state read of a word that S2 writes on the same edge, for another
       vertex of that word, used undefined macro data.
     - serious
     - Forwarding compares the word address and forwards the whole 64-bit
       word from the two writes ahead.
     - bench ``merge``; pipeline model; SRAM model returns inverted data on
       such a read
   * - R20
     - The port reset asserted asynchronously, so neighbours could sample a
       handshake output as it changed. ``bar_req`` was not gated at all.
     - serious
     - Reset assertion is synchronized too. Every handshake output,
       ``bar_req`` included, is forced low on a clock edge two cycles before
       the logic enters reset, and a ``bar_ack`` in that time is ignored.
     - bench ``reset``

Protocol models
---------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R21
     - A vertex goes far at distance 10, is queued at 1 and dispatched, then
       goes far again at 12. The next far pass takes the superseded entry of
       10 as live and merges the entry of 12, so the vertex is dispatched with
       distance 10.
     - minor
     - None in the design, since the 4-bit state has no code left for it. The
       interface specification states the outcome: one dispatch each time the
       vertex leaves idle, carrying an accepted activation, in a bucket no
       higher than the one owed.
     - bench ``cases`` (far_revive); message model with the weaker payload
       rule
   * - R22
     - An ack one cycle after the first low cycle of ``bar_req`` lets an
       activation accepted three cycles earlier reach S1 with the old B, so it
       waits eight buckets.
     - serious
     - The interface allows an ack only up to the first cycle in which
       ``bar_req`` reads low. The pipeline keeps S0 at least four cycles after
       acceptance, which is exactly enough.
     - message model (timing rule); bench ``held``

Top floorplan review
--------------------

The top floorplan was redesigned after the first routed top (per-bank entry
selection in the west strip, a spine with pin bands free of rows, narrow
column channels, the merge FIFOs held in the east strip) and reviewed again
from the requirements and the new floorplan section alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R23
     - The strips need 22.5 um and 16.4 um at 50% with the planned growth,
       and the area goal leaves 35.3 um, so both are planned at about 55%,
       and the second revision adds its ECO buffers on top.
     - serious
     - The growth figures are upper bounds from a layout with about 5,000
       hold cells for scan hops. The placed layout reads 31.7% west and
       37.6% east, and the regions are judged on the routed layout of each
       revision.
     - scripts/measure_utilization.py on the routed top and on the second
       revision
   * - R24
     - About 750 nets cross the busiest column cut against about 700 usable
       spine tracks, so some run on M6 over the partitions, where there are
       no rows for repeaters. An entry bit for bank 6 unrepeated over 363 um
       of M6 has a slew of about 246 ps, past the 320 ps table edge at
       about 413 um.
     - serious
     - Judged at global route: overflow, the nets routed over the
       partitions and the slew after repair are read before the detailed
       route starts.
     - global route and repair of the top (runs/fqs_route.rst), sign-off
       electrical check
   * - R25
     - The output credit from a merge FIFO 96 um off the spine to bank 0 runs
       about 577 um, about 569 ps against the 529 ps input budget of
       ``out_credit``.
     - minor
     - None in the plan. The top times the path against the partition's
       timing view, so a miss shows in the top's slack.
     - top sign-off slack; flat timing across both levels
   * - R26
     - The reserved strip was only a placement blockage, so the router could
       detour through it, and the second revision would cut those wires.
     - minor
     - The global route closes M2 to M5 and M7 over the strip and leaves M6
       open for the wires to the east pins.
     - global route of the top (flow/fqs/grt.tcl); pin comparison of the
       two revisions
   * - R27
     - The advance controller and reset stages were said to sit in the
       centre channel, which has no rows.
     - minor
     - They start in the spine rows where those cross the centre channel.
     - flow/fqs/seed.py, placed top
   * - R28
     - The width formula left out the margins and halos and stood in for the
       reserved strip with a factor, 3.6 um less than the floorplan's die.
     - minor
     - The formula names every term.
     - doc only

Findings from runs
------------------

Faults that a run found after the reviews, with what now covers them.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Finding
     - Severity
     - Resolution
     - Covered by
   * - F1
     - The partition's timing views were written after an extraction that
       the timer never read, so they carried pin loads alone: clock to
       output about 54 ps short (up to 125 ps), insertion 54.5 ps short.
       Every top run before the sixth pass, and the resolution of R25
       above, rested on them; the top's sign-off read -43.4 ps where the
       layout gives -112.7 ps.
     - serious
     - The view script reads the extraction back as SPEF; the top is
       rebuilt from global placement on the corrected views.
     - flat timing across both levels (make own-checks), which found it;
       runs/fqs_route.rst, sixth pass
   * - F2
     - The ECO stage's clock-slew bar (70 ps at SS) was looser than the
       specification's 60 ps at TT on the merge's entry clocks, where slew
       at SS reads about 8% above TT: six registers at 68.9 ps (SS) were
       left unbuffered and failed sign-off at TT.
     - moderate
     - The bar is 60 ps at SS (eco/repair.tcl). The centroid buffers then
       moved the excess to the registers left on the split nets (65.7 to
       73.4 ps at SS after the ECO route; 63.0 ps at TT on five pins), and
       moving the buffer beside the driver (the closing round's first
       attempt) left 132.6 ps on the one far register. The second attempt
       moves that register to its entry's registers and removes the buffer
       (eco/closing_edits.tcl): 36.6 ps at TT on the entry in a probe.
     - runs/fqs_route.rst, ECO stage on the sixth pass; sign-off's clocks
       group (runs/fqs_signoff.rst, fifth and sixth runs)
   * - F3
     - The ECO stage's detailed route stopped with DRT-1231 on a pin of a
       net that the repair had not touched (``start_bucket[2]/D``), beside
       a scan input that it had buffered.
     - moderate
     - eco/unwire.py removes the named nets' wires before the ECO route
       (``TOP_ECO_UNWIRE_NETS``); the route then ended clean.
     - runs/fqs_route.rst, ECO stage on the sixth pass; eco/unwire.py
       fails on a name that is no net
   * - F4
     - The partition's TT timing view was not written again after the view
       script's fix, since the top's stages named only the SS and FF views
       as inputs; two sign-off runs timed TT on the old view and read a
       hold miss at TT (-13.7 ps) that the layout does not have (+17.8 ps
       on the written view).
     - moderate
     - The closing ECO round (eco/repair2.tcl) times all three corners and
       asks for the TT view, so ``make top-final`` writes it; ``make
       signoff`` writes all three views first (``top-views``).
     - runs/fqs_signoff.rst, fifth and sixth runs
   * - F5
     - Every ECO round that rerouted nets in the merge's east area lost
       30 ps or more of setup at SS against its own estimate, however the
       touched nets were estimated: the router laid them 1.5 to 2.3 times
       their pins' span (``net11570`` 131.6 um for 58 um), and in the
       second revision a net next to the new east edge went from 53 to
       138 um (-68.8 ps).
     - serious
     - The swap stage's SL step (eco/vt_swap.tcl, ``TOP_SWAP_SLVT``) fixes
       the last setup misses without any route: SL twins of cells on the
       failing paths, hold kept. The closing round still makes the clock
       and slew edits, whose setup cost the SL step then repays.
     - runs/fqs_route.rst, closing ECO round, second attempt;
       runs/fqs_rev2.rst; ``make twins-selftest``
   * - F6
     - Flat timing across both levels failed functional setup at SS on six
       paths from input ports (-20.9 ps at worst) that the top, timed on
       the partitions' views, reads met. The port budgets count from a
       register at the mean arrival of the block's registers: on the views
       that mean is the top's own (535.2 ps), flat it takes in the
       partitions' 36,792 registers (566.6 ps), so every input has 34.6 ps
       less time flat. Into a partition the view also gives 42.4 ps more
       than flat timing reads (``scan_in[5]`` into u_bank2; 49.5 ps on
       ``scan_in[11]`` into u_bank5).
     - serious
     - eco/port_swap.tcl (5_7_ports, both revisions): one-step threshold
       swaps on the paths from the inputs until each has that much more
       setup margin at SS (38 ps at the top's registers, 80 ps at the
       partitions); 25 cells on the first revision. The partition margin
       was set from the u_bank2 path, and flat timing leaves +2.5 ps on the
       u_bank5 one. Why the view reads more time than the partition's own
       netlist was not traced.
     - runs/fqs_route.rst, threshold swaps on the input ports' paths;
       flat timing in ``make own-checks`` (runs/fqs_signoff.rst)
   * - F7
     - A partition built from an empty folder does not repeat its earlier
       build at the same thread count: synthesis to placement come out
       byte-identical, but the clock-tree stage's ``optimize_mirroring``
       mirrored 12,211 cells in one run and 12,212 in another (HPWL
       162,462.3 against 162,463.2 um), and every later stage differs;
       two runs of that stage without it, from the same placement, gave
       the same bytes. The
       top's flow calls it after its tree too, and its closing round names
       instances and nets of one build, so a top built again that differs
       stops at the first name that it does not find.
     - serious
     - Changed in the flow: ``optimize_mirroring`` is left out of both
       levels' placement and tree stages, the partition's route runs at a
       pinned thread count, and the top's closing edits, delay-buffered
       clock pins and unwired nets are found by rules (runs/fqs_route.rst,
       "Rules in place of named ECO objects"). Two builds of the partition
       from the same commit wrote the same bytes from synthesis to global
       route; the routed stages were not run twice. Open until both levels
       are built again by one make and signed off.
     - runs/fqs_bank_signoff.rst, fifth, seventh and ninth runs (the
       partition rebuilt by make on a new machine and signed off); pending
       row clean_signoff_run
   * - F8
     - A configuration word on lane 0 judged the block's status from the
       cycle after it was taken, while that status showed the lanes two
       cycles late. Activations accepted on lanes 1 to 7 in the word's own
       cycle or the cycle before were missed: a set shift or set start
       bucket applied before they were placed, and a clear fired before
       they reached their banks, so they survived it.
     - serious
     - Changed in the RTL: ``fqs_config`` judges ops 0 to 2 from the third
       cycle after the word is taken (commit fde3356). Both revisions are
       laid out from that RTL and signed off (runs/fqs_signoff.rst,
       eleventh run; runs/fqs_rev2.rst).
     - ``+test=config``: activations on lanes 1 to 7 taken 0 to 3 cycles
       before a word of each op, one activation on lane 0 taken 1 to 4
       cycles before it, lane 0 backed up behind contention for one bank,
       and a word of each op while activations stall behind a held bank
       (``bar_req`` must rise and one advance must free the bank). Every
       case is checked dispatch by dispatch, bucket by bucket. Each new
       case was seen to fail on a copy of the RTL with a fault in the
       judging wait, the clear's held-bank exemption or the drained
       status. Not covered: no check ties the two-cycle wait to the status
       path's depth in ``fqs_advance``, since the bench may not reach
       inside the design; nothing checks that ``bar_req`` stays low
       through a clear's walk once a bank has been held; the scoreboard
       treats every activation taken before a clear as optional, so only
       the per-bucket check catches work that survives a clear.
   * - F9
     - A lane whose oldest word targets a held bank must stop accepting
       (interface specification, "Buckets and the window"). In one bench
       run outside the testbench, lane 1 took a word in the cycle after
       its oldest words began to wait for held bank 3, and ``act_ready``
       of that lane fell one cycle later. The specification gives no
       latency for that fall, so whether this is a miss was not decided.
     - minor
     - None. The RTL and the specification are unchanged.
     - Not covered by any test.
   * - F10
     - The closing ECO round balanced its clock repeater's registers with
       delay buffers timed on estimated clock wires (16.5 ps ahead of the
       mean); on the route, port registers below them read up to 59.6 ps
       late at SS, a register on the repeater's near side 66.1 ps ahead,
       and two merge entry registers 69.4 ps of clock slew at TT, so the
       seventh pass failed sign-off's clock checks (tenth run).
     - serious
     - The clock closing stage (eco/clock_close.tcl, commit a123ea0)
       measures both on the extracted route at SS, TT and FF, to sign-off's
       figures, and mends them by clock buffers before the finish; the
       route of its 8 nets was clean. Its new delay buffers leave hold at
       FF at +0.8 ps into ``g_dispatch[0].u_dispatch.live``.
     - runs/fqs_route.rst, "Clock closing stage on the seventh pass";
       ``make top-clock-measure``; runs/fqs_signoff.rst, eleventh run
