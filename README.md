# Mawlamyine-FQS

Mawlamyine-FQS is the frontier queue and vertex scheduler of one compute
cluster of a graph-analytics accelerator. It takes vertex activations on
eight 64-bit lanes at the west edge, keeps a 4-bit state for every vertex of a
64K-vertex window in eight bank partitions of eight 128x64 two-port SRAMs
each, orders the surviving work by bucket, and dispatches it on four
credit-based lanes at the east edge. A barrier handshake on the south edge
moves the current bucket. The design is built in ASAP7 at 850 MHz as eight
copies of one hardened partition (`fqs_bank`) under a shared top (`fqs`).

![Placed top level](runs/fqs_place.png)

The ports and their behaviour are specified in `doc/interface.rst`, the
units, pipeline, floorplan and clocking in `doc/plan.rst`, and the review
findings with the tests that cover them in `doc/design_review.rst`.

## Targets and results

The RTL is frozen at commit 7734c15: a later change to it needs a reason
from a report, a review or a failing test, named in its commit. The figures
below come from the runs named beside them. "Placed" figures use an ideal
clock, and every figure that involves the SRAM uses its typical-only timing
view. runs/runs.csv lists every decisive run, and runs/*.rst record them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Activations in per cycle | 4 | 4.000 | signoff bench, `+test=workload` |
| Dispatches per cycle | 4 | 4.000 | signoff bench, `+test=workload` |
| Empty-bucket latency | 13 cycles at most | 11 cycles | signoff bench, `+test=latency` |
| Partition cells | about 25,000 | 22,367 synthesized at `HEAD_DEPTH` = 6 | partition sign-off, second run |
| Top cells | about 16,000 | 15,876 synthesized (27,315 routed, 5,055 of them hold cells) | top sign-off, first run |
| Partition setup and hold, routed | met at SS and FF | +0.0117 ns setup (SS), +0.0073 ns hold (FF) | partition sign-off, third run |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS: 27 checks pass | runs/fqs_bank_signoff.rst, third run (after the routed ECO) |
| Partition IR drop | 1.0% at most | 0.27% | partition sign-off, third run |
| Top setup slack at SS, placed | -0.059 ns or better | +0.003 ns with the routed partition's views | `make top-place` at 0510da1 (4_place.log) |
| Top setup and hold after the tree | met at SS and FF | -0.009 ns setup (SS), -0.022 ns hold (FF) | `make top-cts` at 0510da1, runs/fqs_route.rst, second pass |
| Top global route | no overflow | 191 of overflow; -0.053 ns setup (SS), -0.007 ns hold (FF) after repair | `make top-grt` at 0510da1, runs/fqs_route.rst, second pass |
| Top setup and hold, routed | met at SS and FF | -0.152 ns setup (SS), -0.019 ns hold (FF), OpenROAD extraction, 12,991 router violations left | finish of the second pass, runs/fqs_route.rst |
| Top sign-off | SIGNOFF PASS | FAIL: 21 checks pass; structure (since listed), routing, DRC, LVS, IR, slack, clocks, electrical fail | runs/fqs_signoff.rst, first run |
| Flat timing, both levels | met | func SS -0.245 ns setup, -0.032 ns hold; FF -0.042 ns hold; shift hold -0.024 ns | scripts/flat_timing.tcl, runs/fqs_signoff.rst |
| Clock across levels | partitions within 5% of the period of the top | +64.9 ps at SS (58.8 ps allowed), skew 190.5 ps | scripts/measure_clock.py, runs/fqs_signoff.rst |
| Partition utilization | 52% routed | 51.95% of the core | partition sign-off, third run |
| Top regions | 50% routed (second revision) | routed west 53.3%, spine 39.9%, east 25.8% (open) | scripts/measure_utilization.py on the routed top, runs/fqs_signoff.rst |
| Outline | about 2.4:1 | 534.8 x 223.6 um (2.39:1) | top floorplan at d62a748 |
| SLVT share | 25% at most | 0% in the routed partition, 0% in the top's clock-tree database | scripts/measure_slvt.py |
| Line and branch coverage | 90% | 99.5% and 99.5% | signoff coverage, runs/fqs_bank_signoff.rst (also in CI) |
| Mutants | signoff bars | 93.3% and 90.0% by the partition's own bench (96.7% and 90.0% with the top's), survivors 21, 99, 105 listed | signoff mutants, runs/mutants.rst |

The partition is routed and streamed to GDS (runs/fqs_bank_route.png), and
`signoff` has run whole on it three times. The first run failed
parasitics, power, IR and electrical; the second pass carried the changes
that it called for and failed only routing (two shorts at one SRAM's pins)
and electrical (slew on long nets). A scripted ECO on the routed database
(`flow/fqs_bank/eco.tcl`) cleared both, and the third run is SIGNOFF PASS
(runs/fqs_bank_signoff.rst).
The top's second pass has a spine sized for its west-east routing, its
clock nets routed ahead of the rest, and the reset stage's per-unit copies
kept apart (runs/fqs_route.rst): its global route keeps 191 of overflow,
all of it in the spine, and setup misses by 53 ps at SS after repair. Its
detailed route does not converge in the spine: 35,008 router violations
after the first iteration and 12,991 after the second, 93% of them between
the two partition rows. The routed database and its GDS therefore carry
those violations (runs/fqs_route.rst, picture below). `signoff` has run
whole on that top once: SIGNOFF FAIL, 21 checks pass (among them
equivalence, gate-level simulation, bench, coverage, mutants, power and
levels), and structure, routing, DRC, LVS, IR, slack, clocks and
electrical fail (runs/fqs_signoff.rst). Structure passed once the dispatch
words' constant type bits were listed; every other miss is in
signoff/pending with its figure.
The design as a whole is not signed off, and signoff/pending lists what is
open.

![Routed partition](runs/fqs_bank_route.png)

![Routed top level, cells only](runs/fqs_route.png)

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
| `make bank-final` | the partition from RTL to its routed database, GDS, netlist and SPEF |
| `make top-views` | the partition's LEF and its SS, TT and FF timing views, one corner a session |
| `make signoff` | both levels to GDS, `signoff` on each, then the project's own checks (outside CI) |
| `make own-checks` | the project's own measurements on the newest databases |
| `make model` | the two Murphi protocol models (outside CI) |
| `python3 -m pytest model` | the reference model's tests |

Build results go to `build/`, which is not part of the repository.
