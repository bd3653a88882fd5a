# Mawlamyine-FQS

Mawlamyine-FQS is the frontier queue and vertex scheduler of one compute
cluster of a graph-analytics accelerator. It takes vertex activations on
eight 64-bit lanes at the west edge, keeps a 4-bit state for every vertex of a
64K-vertex window in eight bank partitions of eight 128x64 two-port SRAMs
each, orders the surviving work by bucket, and dispatches it on four
credit-based lanes at the east edge. A barrier handshake on the south edge
moves the current bucket. The design is built in ASAP7 at 850 MHz as eight
copies of one hardened partition (`fqs_bank`) under a shared top (`fqs`).

![Routed top level, sixth pass after its ECO stage and threshold swaps (make top-final; flow/fqs/picture.py on build/fqs/6_final.def)](runs/fqs_route.png)

The ports and their behaviour are specified in `doc/interface.rst`, the
units, pipeline, floorplan and clocking in `doc/plan.rst`, and the review
findings with the tests that cover them in `doc/design_review.rst`.

## Targets and results

The design is not signed off. The partition is signed off (SIGNOFF PASS,
runs/fqs_bank_signoff.rst, sixth run). The top (sixth pass,
runs/fqs_route.rst) was rebuilt from global placement on partition timing
views that carry their extracted wires (the earlier views had carried pin
loads alone), routed without router violation (iteration 43, 3 h 25 min at
12 threads), then taken through the ECO stage (repair on the route's
extracted wires and the route of the 3,165 nets that it touched, clean in
1 h 05 min) and threshold swaps. Its full sign-off run (runs/fqs_signoff.rst,
fifth run) gives SIGNOFF OPEN with 26 checks passing, DRC, LVS, routing,
IR (0.60% per rail) and port-register skew (48.1 ps against 58.8 ps) among
them, and three small misses open: setup -10.0 ps at SS on one endpoint,
one pin 2.9 ps over the slew limit at SS, and clock slew of 63.0 ps
against 60 ps at TT on five registers of one merge entry clock. That
run's hold miss at TT (-13.7 ps) was read on a partition TT view written
before the view fix; on the view written again, hold at TT reads +17.8 ps
(runs/fqs_signoff.rst, fifth and seventh runs). A closing ECO round at all
three corners (eco/repair2.tcl, `TOP_ECO_ROUND2=1`) cleared the slew pin
but read setup -20.4 ps and 132.6 ps of clock slew on one register (sixth
run), so it is not the flow's default. Flat timing across both levels
misses setup at SS by 20.5 ps on a scan input path inside a partition and
meets hold. The second revision (`make rev2`) was last built and signed
off on the fifth pass and fails there (runs/fqs_rev2.rst); its build on
this pass was stopped in its route when the closing round changed the
base. Release 1.0 is not declared, and signoff/pending lists every open
item with its figure.

The RTL was last changed at commit d6e17af (per-bank entry selection in
the west strip, for the spine's routing, runs/fqs_spine.rst). The figures
below come from the runs named beside them: "sixth pass" is the top of
runs/fqs_route.rst rebuilt on the corrected partition views, placement to
route from the flow at commit 2eda49f, its ECO stage, swaps and finish
from the flow at commit 3bd6380 (build/fqs), its closing ECO round at
commit f9f0813 (kept as build/fqs_round2); "fifth pass" is the top built from the flow at commit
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
| Top cells | about 16,000 | 15,747 synthesized; 24,227 after global-route repair, 1,744 of them hold cells (sixth pass), 25,673 routed after its ECO stage; fifth pass 23,825 and 1,452, 25,334 routed after the ECO stage's second round | sixth and fifth pass |
| Partition setup and hold, routed | met at SS and FF | +0.0078 ns setup (SS), +0.0099 ns hold (FF) | partition sign-off, sixth run (built by make) |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass | runs/fqs_bank_signoff.rst, sixth run (built by make; the finish removes the SRAM rails' single V4 cuts) |
| Partition IR drop | 1.0% at most | 0.25% VDD, 0.27% VSS | partition sign-off, sixth run |
| Top setup slack at SS, placed | met | met (0.000 ns worst); fifth pass +0.024 ns | sixth pass, 4_place.log |
| Top setup and hold after the tree | met at SS and FF | +0.009 ns setup (SS), +0.012 ns hold (FF); fifth pass +0.006 and +0.014 ns | sixth pass, 5_1_cts.log |
| Top global route | no overflow | 267 of overflow before repair, -0.225 ns setup (SS) before and +0.004 ns after repair, -0.002 ns hold (FF, 3.4 ps in all) after repair; fifth pass 323, -0.110, +0.002 and +0.010 ns | sixth pass, 5_1_grt_route.log and 5_1_grt.log |
| Top routed | no router violation | 0 after the detailed route (iteration 43, 3 h 25 min at 12 threads); fifth pass 0 after its first route (28 iterations, 3 h 03 min) and after the second ECO round's route | sixth pass, runs/fqs_route.rst |
| Top setup and hold, routed | met at SS and FF | -0.010 ns setup (SS, 1 of 11,611 endpoints), hold met at SS and FF; TT hold -0.014 ns on a partition TT view written before the view fix, +0.018 ns on the view written again; closing ECO round -0.020 ns (2 endpoints); before the ECO stage -0.026 ns | sixth pass after its ECO stage; sign-off fifth, sixth and seventh runs |
| Top setup and hold, fifth pass | met at SS and FF | -0.043 ns setup (SS) on views without wires, -0.113 ns with corrected views on the same layout | fifth pass, ECO second round; sign-off third run; runs/fqs_route.rst, sixth pass |
| Top routed, ECO stage | no router violation | 0 after the ECO route of 3,165 nets (10 iterations, 1 h 05 min at 12 threads); 0 after the closing round's route of 33 nets (7 iterations, 56 min) | sixth pass, runs/fqs_route.rst |
| Top sign-off | SIGNOFF PASS | OPEN: 26 checks pass, among them DRC, LVS, routing, IR and port skew; slack (setup -10.0 ps SS), electrical (1 pin, 322.9 ps against 320 ps at SS) and clocks (clock slew 63.0 ps at TT on 5 pins) open | sixth pass after its ECO stage; runs/fqs_signoff.rst, fifth run |
| Top IR drop | 1.5% at most | 0.60% VDD, 0.60% VSS | sixth pass after its ECO stage; sign-off fifth run |
| Second revision | SIGNOFF PASS; west and south pins unchanged, east pins in order, moved by the ceded width; at most 40% of the top's cells changed | its build on the sixth pass after the ECO stage was stopped in its route (runs/fqs_rev2.rst); on the fifth pass (views without wires): FAIL: 26 checks pass, among them routing, LVS, DRC, IR (0.60%) and the goals; setup -0.046 ns (SS, 7 endpoints), hold -0.007 ns (FF, 40 endpoints), 4 slew pins, port skew 87.0 ps, and the frozen clock tree (3 clock buffers added); pin comparison PASS; 144 of 25,334 cells changed (0.6%) | runs/fqs_rev2.rst |
| Top clocks | port skew 58.8 ps, clock slew 60 ps at TT | port skew 48.1 ps (SS); clock slew 63.0 ps at TT on 5 of 5,356 pins (one merge entry clock); closing ECO round 132.6 ps on 1 pin; before the ECO stage 72.3 ps and 92.9 ps on 13 pins | sixth pass after its ECO stage; sign-off fifth and sixth runs |
| Flat timing, both levels | met | func SS -0.0205 ns setup (scan_in[5] into u_bank2's first scan register, through its input hold buffers), +0.030 ns hold; func FF +0.219 ns setup, +0.010 ns hold; shift met; before the ECO stage func SS -0.026 ns, FF hold -0.0004 ns | sixth pass after its ECO stage; make own-checks on sign-off's fifth run |
| Clock across levels | partitions within 5% of the period of the top | +35.9 ps at SS (partitions 571.1 ps, top 535.2 ps mean), +17.0 ps TT, +7.6 ps FF against 58.8 ps | sixth pass after its ECO stage; scripts/measure_clock.py on sign-off's seventh run |
| Partition utilization | 52% routed | 51.95% of the core | partition sign-off, fourth run |
| Top regions | 50% routed (second revision) | routed first revision, sixth pass after its ECO stage: west 48.3%, spine 42.1%, east 32.5%; second revision (fifth pass): west 48.0%, spine 41.4%, east 32.6% (the ceded strip lies outside the regions) | sixth and fifth pass; scripts/measure_utilization.py |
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
threshold swaps alone. Its ECO stage (clock-slew bar of 60 ps at SS, a
delay buffer on the early port register, and the wire of one untouched net
removed after the router stopped on it with DRT-1231) routed clean and
leaves three small misses at sign-off; a closing round at all three
corners traded them for two larger ones and is not the default.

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
