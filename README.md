# Mawlamyine-FQS

Mawlamyine-FQS is the frontier queue and vertex scheduler of one compute
cluster of a graph-analytics accelerator. It takes vertex activations on
eight 64-bit lanes at the west edge, keeps a 4-bit state for every vertex of a
64K-vertex window in eight bank partitions of eight 128x64 two-port SRAMs
each, orders the surviving work by bucket, and dispatches it on four
credit-based lanes at the east edge. A barrier handshake on the south edge
moves the current bucket. The design is built in ASAP7 at 850 MHz as eight
copies of one hardened partition (`fqs_bank`) under a shared top (`fqs`).

![Routed top level, seventh pass, RTL of fde3356: first revision after its ECO stage, closing round, threshold swaps, port swaps and clock closing stage, built by make at commit a123ea0 (make top-route-picture; flow/fqs/picture.py on build/fqs/6_final.def)](runs/fqs_route.png)

The ports and their behaviour are specified in `doc/interface.rst`, the
units, pipeline, floorplan and clocking in `doc/plan.rst`, and the review
findings with the tests that cover them in `doc/design_review.rst`.

## Status

The RTL was last changed at commit fde3356: a configuration word's ops 0
to 2 are judged from the third cycle after the word is taken, so that
activations accepted in its own cycle and the cycle before are handled
under the old configuration (doc/design_review.rst, F8). The testbench,
coverage and mutant checks pass on that RTL (also in CI).

All three layouts are signed off on the RTL as it stands, with the flow
of commit a123ea0: the partition (SIGNOFF PASS, runs/fqs_bank_signoff.rst,
eleventh run), the first revision of the top (SIGNOFF PASS, 29 checks,
runs/fqs_signoff.rst, eleventh run) and the second revision (SIGNOFF PASS,
30 checks, runs/fqs_rev2.rst). The project's own checks pass on both
revisions (`make own-checks`, `make rev2-checks`), and `make
handoff-views` wrote the views of both. The layouts were built by make:
both levels from an empty build folder at commit 5ff0680
(runs/fqs_route.rst, "The seventh pass built again by make"), then, from
those stage databases, the clock closing stage that commit a123ea0 added
after the port swaps (eco/clock_close.tcl; runs/fqs_route.rst, "Clock
closing stage on the seventh pass"), the finish, the second revision and
the views. It mends the two clock misses of the tenth sign-off run (port
skew 66.1 ps at SS, clock slew 69.4 ps at TT) from measurements on the
extracted route, and leaves the first revision's hold at FF at +0.8 ps,
on the path into the dispatch `live` register whose clock it delays; the
second revision's repair takes that path to +6.4 ps or more.

No single `make signoff` from an empty build folder has been run to its
end, so release 1.0 is not declared. signoff/pending lists every open
item with its figure.

## Targets and results

Figures with placement or global-route parasitics are estimates, and every
figure that involves the SRAM uses its typical-only timing view.
runs/runs.csv lists every decisive run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Activations in per cycle | 4 | 4.000 | signoff bench, `+test=workload` (RTL of fde3356) |
| Dispatches per cycle | 4 | 4.000 | signoff bench, `+test=workload` (RTL of fde3356) |
| Empty-bucket latency | 13 cycles at most | 11 cycles | signoff bench, `+test=latency` (RTL of fde3356) |
| Line and branch coverage | 90% | 99.7% and 99.3% | signoff coverage (RTL of fde3356; top sign-off eleventh run; also in CI) |
| Mutants | signoff bars | top 96.7% and 95.0% (93.3% and 90.0% by the top's own bench alone); partition 93.3% and 90.0%; every survivor proved equivalent by a solver | signoff mutants (RTL of fde3356; top sign-off eleventh run), runs/mutants.rst, `make formal-mutants` |
| Partition cells | about 25,000 | 22,367 synthesized at `HEAD_DEPTH` = 6 | partition sign-off, ninth run |
| Partition setup and hold, routed | met at SS and FF | +0.0142 ns setup (SS), +0.0093 ns hold (FF) | partition sign-off, ninth run |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass | runs/fqs_bank_signoff.rst, ninth to eleventh runs (`make bank-final` from an empty folder, commits 2d4d869 and 5ff0680, same figures; eleventh run on its GDS written again) |
| Partition IR drop | 1.0% at most | 0.25% VDD, 0.27% VSS | partition sign-off, ninth run |
| Partition utilization | 52% routed | 51.95% of the core | partition sign-off, fourth run (same floorplan) |
| Top cells | about 16,000 | 15,738 synthesized, 25,434 placed after the ECO stage, closing round, swaps and clock closing stage (RTL of fde3356) | seventh pass; sign-off eleventh run |
| Top global route | no overflow | 209 of overflow before repair; setup -0.0032 ns (SS, one endpoint) and hold +0.013 ns (FF) after repair | seventh pass, 5_1_grt_route.log and 5_1_grt.log |
| Top routed | no router violation | 0 after the detailed route (8 iterations, 1 h 08 min at 12 threads), the ECO route, the closing round's route and the clock closing stage's route (8 nets, 17 min) | seventh pass, 5_2_route.log, 5_3_eco.log, 5_5_eco.log, 5_8_eco.log |
| Top setup and hold, routed | met at SS and FF | +0.0144 ns setup (SS), +0.0008 ns hold (FF), met at every corner and mode | sign-off eleventh run (commit a123ea0) |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | runs/fqs_signoff.rst, eleventh run (commit a123ea0) |
| Top IR drop | 1.5% at most | 0.60% VDD, 0.60% VSS | sign-off eleventh run |
| Top clocks | port skew 58.8 ps, clock slew 60 ps at TT | port skew 44.6 ps at SS (35.8 ps TT, 32.6 ps FF), clock slew 47.1 ps at TT; tenth run before the clock closing stage: 66.1 ps and 69.4 ps (missed) | sign-off eleventh run; tenth run |
| Clock across levels | partitions within 5% of the period of the top | +19.1 ps at SS, +7.4 ps TT, +1.6 ps FF against 58.8 ps; sign-off levels check PASS | scripts/measure_clock.py (make own-checks) on sign-off's eleventh run |
| Flat timing, both levels | met | func SS +0.0144 ns setup, +0.0131 ns hold; func FF +0.0008 ns hold; shift SS +0.0169 ns and FF +0.0008 ns hold | make own-checks on sign-off's eleventh run |
| Second revision | SIGNOFF PASS; west and south pins unchanged, east pins in order, moved by the ceded width; at most 40% of the top's cells changed | SIGNOFF PASS, 30 checks (frozen ports, logic, clock tree and pin order unchanged; setup +0.0270 ns SS, hold +0.0064 ns FF, port skew 44.2 ps, clock slew 47.8 ps); pin comparison PASS; 103 of 25,434 cells changed (0.4%) | runs/fqs_rev2.rst, "On the seventh pass with the clock closing stage" (commit a123ea0) |
| Top regions | 50% routed (second revision) | west 47.7%, spine 43.0%, east 32.3% (missed) | make rev2-checks (commit a123ea0) |
| Outline | about 2.4:1, 120,000 um^2 at most | 536.112 x 223.560 um (2.40:1), 119,853 um^2 | top floorplan (unchanged since the fourth pass) |
| SLVT share | 25% at most | partition 0%; top 0.1% (38 of 25,434 cells); second revision 0.1% (38 of 25,535) | scripts/measure_slvt.py (make own-checks, make rev2-checks) |

The flow that builds the top is the one the seventh pass runs. It differs
from the flow that built the signed-off sixth pass: `optimize_mirroring`
is out of both levels, the partition's ECO has a second pass, the top's
tree delays its register tree at the root when the partitions lag, the
top's closing edits come from rules (eco/closing_rules.tcl), a clock
closing stage follows the port swaps (eco/clock_close.tcl), and the
global-route repair calls repair_timing outside any incremental route of
its own (runs/fqs_route.rst). The sixth pass's hand-named closing edits,
eco/closing_edits.tcl, are kept outside the build and CI; they ran at
commit 6c077dc.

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
| `make top-swap` | the top's first threshold-swap stage (R to L) on the routed database's extracted wires; the swaps after the closing round (`TOP_ECO_ROUND2=1`, the default) may also take L cells to SL (`TOP_SWAP_SLVT=1`) |
| `make top-final` | the top to its finished database and GDS: after the last swaps, the port swaps (eco/port_swap.tcl: paths from the input ports get the margin that flat timing takes from them), the clock closing stage (eco/clock_close.tcl, `TOP_CLOCK_CLOSE=1`: register clock-pin slew at TT and the port registers' clock offsets from the mean at every corner, measured on the extracted route and mended by clock buffers, then the route of the nets it touched), fill and the GDS merge |
| `make top-clock-measure` | the clock closing stage's measurement alone on the finished top (eco/clock_close.tcl with `CLOSE_MEASURE_ONLY=1`; writes nothing) |
| `make route-selftest` | the top's route stage on two bad cases (violations left; a stop on a pin without access point) with the router replaced by a stand-in, on the routed top (outside CI) |
| `make twins-selftest` | the swap stage's comparison of a cell with its other threshold flavour, on good and bad pairs (in CI) |
| `make bank-final` | the partition from RTL to its routed database, GDS, netlist and SPEF |
| `make top-views` | the partition's LEF and its SS, TT and FF timing views, one corner a session |
| `make signoff` | both levels to GDS and the second revision, `signoff` on `fqs_bank`, `fqs` and `fqs_rev2`, the project's own checks, then the hand-off views (outside CI) |
| `make own-checks` | the project's own measurements on the newest databases |
| `make rev2` | the second revision from the routed first revision: the ECO, route, swaps, closing round (`REV2_ROUND2=1`), port swaps, slew swaps (eco/slew_swap.tcl), GDS, pin comparison and change count |
| `make signoff-rev2` | `signoff` on the second revision (signoff/fqs_rev2.toml) |
| `make handoff-views` | GDS, LEF, Liberty at SS, TT and FF, east pin order, netlist, SPEF and SDC of both revisions under build/handoff |
| `make formal-mutants` | the proofs of the surviving mutants (outside CI) |
| `make model` | the two Murphi protocol models (outside CI) |
| `python3 -m pytest model` | the reference model's tests |

Build results go to `build/`, which is not part of the repository.
