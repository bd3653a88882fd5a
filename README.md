# Mawlamyine-FQS

Mawlamyine-FQS is the frontier queue and vertex scheduler of one compute
cluster of a graph-analytics accelerator. It takes vertex activations on
eight 64-bit lanes at the west edge, keeps a 4-bit state for every vertex of a
64K-vertex window in eight bank partitions of eight 128x64 two-port SRAMs
each, orders the surviving work by bucket, and dispatches it on four
credit-based lanes at the east edge. A barrier handshake on the south edge
moves the current bucket. The design is built in ASAP7 at 850 MHz as eight
copies of one hardened partition (`fqs_bank`) under a shared top (`fqs`).

![Routed top level, sixth pass: detailed route and threshold swaps, before its ECO stage (make top-final TOP_ECO_REPAIR=0; flow/fqs/picture.py on build/fqs/6_final.def)](runs/fqs_route.png)

The ports and their behaviour are specified in `doc/interface.rst`, the
units, pipeline, floorplan and clocking in `doc/plan.rst`, and the review
findings with the tests that cover them in `doc/design_review.rst`.

## Targets and results

The design is not signed off. The partition is signed off (SIGNOFF PASS,
runs/fqs_bank_signoff.rst, sixth run). Its timing views, which the top
reads, had been written after an extraction that the timer never read, so
until this pass they carried pin loads alone: clock to output about 54 ps
short (up to 125 ps), insertion 54.5 ps short (runs/fqs_route.rst, sixth
pass). Every top figure of the fifth pass below rests on those views and is
optimistic on the paths from the partitions: its routed layout, timed again
with corrected views, misses setup at SS by 112.7 ps where its sign-off run
read 43.4 ps. The view script now reads the extraction back, and the top is
being rebuilt from global placement on the corrected views (sixth pass):
placed met, +8.8 ps setup and +11.5 ps hold after the tree, 267 of overflow
and +3.5 ps setup (SS) / -2.1 ps hold (FF) after the global route's
repair. Its detailed route ended with no router violation (iteration 43,
3 h 25 min at 12 threads), and a new threshold-swap stage (eco/vt_swap.tcl:
R and L cells of the same abstract, timed on the extracted wires, no wire
moved) took setup from -34.9 to -25.8 ps. Sign-off's timing groups on that
layout (runs/fqs_signoff.rst, fourth run; the layout groups were not run):
hold met in both modes at every corner, setup -25.8 ps at SS on one
endpoint, and open: 197 pins over the slew limit, one port register 72.3 ps
ahead of the mean, and clock slew of 92.9 ps at TT on 13 pins of a merge
entry clock. Those are what the ECO stage buffers, and it has not yet run
on this pass (the layout was built with `TOP_ECO_REPAIR=0` to measure the
route alone; the flow's default runs the ECO stage before the swaps). Flat
timing across both levels now reads the top's own setup figure (-25.8 ps at
SS) and misses hold at FF by 0.4 ps on one partition input. The second revision
(`make rev2`) was last built and signed off on the fifth pass and fails
there (runs/fqs_rev2.rst); it has not been built on the sixth pass. Release
1.0 is not declared, and signoff/pending lists every open item with its
figure.

The RTL was last changed at commit d6e17af (per-bank entry selection in
the west strip, for the spine's routing, runs/fqs_spine.rst). The figures
below come from the runs named beside them: "sixth pass" is the top of
runs/fqs_route.rst rebuilt on the corrected partition views, placement to
route from the flow at commit 2eda49f, swaps and finish at commit 409e60f
(build/fqs); "fifth pass" is the top built from the flow at commit
77b1661 on views without wires; "ECO, second round" is the fifth pass
after the ECO stage of eco/repair.tcl at commit 76eb8d2 and the finish, its
sign-off figures recorded at commit 25ef389 (that build is kept as
build/fqs_eco2); the second revision is built from the second round's
layout by `make rev2` with the flow at commit 76eb8d2. Figures with
placement or global-route parasitics are estimates, and every figure that
involves the SRAM uses its typical-only timing view. runs/runs.csv lists
every decisive run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Activations in per cycle | 4 | 4.000 | signoff bench, `+test=workload` |
| Dispatches per cycle | 4 | 4.000 | signoff bench, `+test=workload` |
| Empty-bucket latency | 13 cycles at most | 11 cycles | signoff bench, `+test=latency` |
| Partition cells | about 25,000 | 22,367 synthesized at `HEAD_DEPTH` = 6 | partition sign-off, second run |
| Top cells | about 16,000 | 15,747 synthesized; 24,227 after global-route repair, 1,744 of them hold cells (sixth pass); fifth pass 23,825 and 1,452, 25,334 routed after the ECO stage's second round | sixth and fifth pass |
| Partition setup and hold, routed | met at SS and FF | +0.0078 ns setup (SS), +0.0099 ns hold (FF) | partition sign-off, sixth run (built by make) |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass | runs/fqs_bank_signoff.rst, sixth run (built by make; the finish removes the SRAM rails' single V4 cuts) |
| Partition IR drop | 1.0% at most | 0.25% VDD, 0.27% VSS | partition sign-off, sixth run |
| Top setup slack at SS, placed | met | met (0.000 ns worst); fifth pass +0.024 ns | sixth pass, 4_place.log |
| Top setup and hold after the tree | met at SS and FF | +0.009 ns setup (SS), +0.012 ns hold (FF); fifth pass +0.006 and +0.014 ns | sixth pass, 5_1_cts.log |
| Top global route | no overflow | 267 of overflow before repair, -0.225 ns setup (SS) before and +0.004 ns after repair, -0.002 ns hold (FF, 3.4 ps in all) after repair; fifth pass 323, -0.110, +0.002 and +0.010 ns | sixth pass, 5_1_grt_route.log and 5_1_grt.log |
| Top routed | no router violation | 0 after the detailed route (iteration 43, 3 h 25 min at 12 threads); fifth pass 0 after its first route (28 iterations, 3 h 03 min) and after the second ECO round's route | sixth pass, runs/fqs_route.rst |
| Top setup and hold, routed | met at SS and FF | -0.043 ns setup (SS, 47 of 11,611 endpoints), -0.012 ns hold (FF, 4 scan inputs at the merge) on views without wires; -0.113 ns setup with corrected views on the same layout; first round -0.083 ns and +0.008 ns | fifth pass, ECO second round; sign-off third run; runs/fqs_route.rst, sixth pass |
| Top setup and hold, routed, corrected views | met at SS and FF | -0.026 ns setup (SS, 1 of 11,611 endpoints), hold met in both modes at every corner; -0.035 ns before the threshold swaps | sixth pass before its ECO stage; sign-off fourth run (timing groups) |
| Top sign-off timing groups, corrected views | pass | PARTIAL: parasitics, corners, sdc, constrained, exceptions pass; slack (above), electrical (197 slew pins, 664.7 ps) and clocks (port skew 72.3 ps, clock slew 92.9 ps at TT on 13 pins) open; layout groups not run | sixth pass before its ECO stage; runs/fqs_signoff.rst, fourth run |
| Top sign-off | SIGNOFF PASS | FAIL: 25 checks pass, among them routing, LVS, IR and DRC (which fails only its stale pending row, since removed); slack, clocks and electrical open; timed with partition views without wires | fifth pass, ECO second round; runs/fqs_signoff.rst, third run |
| Top IR drop | 1.5% at most | 0.60% VDD, 0.60% VSS | fifth pass, ECO second round; sign-off third run |
| Second revision | SIGNOFF PASS; west and south pins unchanged, east pins in order, moved by the ceded width; at most 40% of the top's cells changed | not built on the sixth pass; on the fifth pass (views without wires): FAIL: 26 checks pass, among them routing, LVS, DRC, IR (0.60%) and the goals; setup -0.046 ns (SS, 7 endpoints), hold -0.007 ns (FF, 40 endpoints), 4 slew pins, port skew 87.0 ps, and the frozen clock tree (3 clock buffers added); pin comparison PASS; 144 of 25,334 cells changed (0.6%) | runs/fqs_rev2.rst |
| Top clocks | port skew 58.8 ps, clock slew 60 ps at TT | port skew 72.3 ps (1 of 1,930 port registers, `_24017_` early), clock slew 92.9 ps at TT on 13 of 5,356 pins (a merge entry clock); fifth pass after its ECO stage 107.0 ps and 132.5 ps on 7 pins | sixth pass before its ECO stage; sign-off fourth run (timing groups) |
| Flat timing, both levels | met | func SS -0.026 ns setup, +0.030 ns hold; func FF +0.197 ns setup, -0.0004 ns hold (one partition input); shift met; fifth pass (views without wires) func SS -0.124 ns | sixth pass before its ECO stage; make flat-timing on sign-off's fourth run |
| Clock across levels | partitions within 5% of the period of the top | sixth pass: +30.2 ps at SS in the tree's estimate (5_1_cts.log), not measured routed; fifth pass +56.8 ps at SS against 58.8 ps (partitions 575.4 ps, top 518.6 ps mean) | sixth pass 5_1_cts.log; fifth pass, ECO second round, make own-checks |
| Partition utilization | 52% routed | 51.95% of the core | partition sign-off, fourth run |
| Top regions | 50% routed (second revision) | routed first revision, sixth pass: west 47.6%, spine 36.4%, east 31.7%; fifth pass west 47.9%, spine 40.9%, east 32.5%; second revision (fifth pass): west 48.0%, spine 41.4%, east 32.6% (the ceded strip lies outside the regions) | sixth and fifth pass; scripts/measure_utilization.py |
| Outline | about 2.4:1, 120,000 um^2 at most | 536.112 x 223.560 um (2.40:1), 119,853 um^2; column channels 1.728 um, spine 11.88 um | fourth and fifth pass floorplan |
| SLVT share | 25% at most | 0% in the routed partition and in the top | scripts/measure_slvt.py |
| Line and branch coverage | 90% | 99.5% and 99.5% | signoff coverage (also in CI) |
| Mutants | signoff bars | partition 93.3% and 90.0%, top 96.7% and 95.0%; the five survivors are proved equivalent by a solver | signoff mutants, runs/mutants.rst, `make formal-mutants` |

The partition is routed and streamed to GDS (runs/fqs_bank_route.png) and
signed off after a scripted ECO on its routed database
(runs/fqs_bank_signoff.rst).

The top's second pass did not route in its spine: 12,991 router violations
after two iterations, 93% of them between the partition rows, where the
global route had filled M4 and M6 to 91% to 114% of their tracks
(runs/fqs_spine.rst). Its one sign-off run failed routing, DRC, LVS, IR,
slack, clocks and electrical on that layout (runs/fqs_signoff.rst). The
third pass changed what those counts pointed at: the arbiter registers
each bank's entry in the west strip, the spine holds cells only in its
middle rows with bands free for pin access, the merge stands in a wider
east strip, a buffer chain ahead of each clock gate brings its registers to
the tree's mean, and the top's chains are stitched again by clock leaf
after the tree. Its global route kept 1,043 of overflow at the spine's two
ends. The fourth pass gave those ends room (a notch without rows where the
entries turn into the spine, the arbiter's registers spread over the west
strip's height, column channels of 1.728 um so that the strips are wider)
and cut the overflow to 343 with setup at -10.8 ps after repair. Its
detailed route brought the violations from 27,342 to about 130 in fifteen
iterations and then slowed (73 after iteration 21); after the second they lay in the strips rather
than the spine (runs/fqs_route_drc.png), and after the sixth only at the
east strip's turn from the spine; it did not finish. The fifth pass
(runs/fqs_route.rst) found the cause at that turn: the merge's registers
were seeded at 50% in a 10 um column beside the spine's end, and with a
notch there the rows beside it reached 95% after the tree. The seed now
keeps every row's cells on that row and spreads the merge at 25% over the
strip; the top reads the partition that make builds. The global route
keeps 323 of overflow, none at the east turn, and setup and hold are met
after repair (+2.2 ps SS, +9.8 ps FF hold). Its detailed route ended with no
router violation after 28 iterations (3 h 03 min at 12 threads; the fourth
pass stalled at 73). The ECO stage's first round repaired setup on the
routed parasitics to +5.6 ps, but timed its new buffers without wire, and
the routed layout missed setup by 82.7 ps. Its second round times new and
changed nets on placement estimates beside the extracted wires, buffers the
slowest register clock pins and adds hold margin at the partitions' pins;
its detailed route kept the routed wires and ended clean in 1 h 19 min,
and setup now misses by 43.4 ps. The partition's finish removes the single
V4 cuts that its grid put on the SRAM rails under one pin edge, which
cleared the top's last DRC rule item (runs/fqs_bank_signoff.rst, sixth run).
The second revision is a scripted ECO (`make rev2`, eco/) on that
layout: the outline is cut by the reserved strip, the east pins move in by
16.200 um (the pin comparison passes), 0.6% of the top's cells change, and
its route ended clean in 9 iterations (runs/fqs_rev2.rst).
The sixth pass (runs/fqs_route.rst) found that the partition's timing views
had carried pin loads alone, rebuilt the top from global placement on
corrected views, routed it without router violation, and measured it after
threshold swaps alone; its ECO stage and the second revision on it are the
next runs.

![Routed top level, fifth pass, detailed route without router violations, before the ECO stage (flow/fqs/picture.py on a DEF written from build/fqs/5_2_route.odb)](runs/fqs_route_p5.png)

![Detailed-route violations after two iterations, fourth pass](runs/fqs_route_drc.png)

![Placed top level, fifth pass](runs/fqs_place.png)

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. It also uses Yosys (with the
built-in `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, and rumur for the protocol models. The ASAP7
kit comes from the OpenROAD flow's platform folder (`$FLOW_HOME`).

## Use

| Command | What it does |
|---|---|
| `make ci` | the CI checks (the test command) |
| `make bank-place` | the partition from RTL through placement |
| `make top-place` | the top from RTL through placement, with the partition's views |
| `make top-eco` | the top's ECO stage: repair on the routed database's extracted wires, then the route of the nets that it touched |
| `make top-swap` | the top's threshold-swap stage on the routed database's extracted wires (after the ECO stage with `TOP_ECO_REPAIR=1`, after the route by default) |
| `make twins-selftest` | the swap stage's comparison of a cell with its other threshold flavour, on good and bad pairs (in CI) |
| `make bank-final` | the partition from RTL to its routed database, GDS, netlist and SPEF |
| `make top-views` | the partition's LEF and its SS, TT and FF timing views, one corner a session |
| `make signoff` | both levels to GDS and the second revision, `signoff` on `fqs_bank`, `fqs` and `fqs_rev2`, the project's own checks, then the hand-off views (outside CI) |
| `make own-checks` | the project's own measurements on the newest databases |
| `make rev2` | the second revision from the routed first revision: the ECO, route, GDS, pin comparison and change count |
| `make signoff-rev2` | `signoff` on the second revision (signoff/fqs_rev2.toml) |
| `make handoff-views` | GDS, LEF, Liberty at SS, TT and FF, east pin order, netlist, SPEF and SDC of both revisions under build/handoff |
| `make formal-mutants` | the proofs of the surviving mutants (outside CI) |
| `make model` | the two Murphi protocol models (outside CI) |
| `python3 -m pytest model` | the reference model's tests |

Build results go to `build/`, which is not part of the repository.
