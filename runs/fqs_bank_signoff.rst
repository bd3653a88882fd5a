Partition sign-off, first full run
==================================

``signoff run signoff/fqs_bank.toml --out build/signoff/fqs_bank -j 7
--record`` ran whole on the routed partition of ``fqs_bank_route.rst``
(commit 4ad42b0) in 19 minutes. Its verdict::

    SIGNOFF FAIL fqs_bank (not signed off): 23 passed; failed: power, ir, parasitics, electrical;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every check of function, logic and layout but power passed: bench, gatesim
(24 runs on both netlists), coverage (99.5% lines and branches), mutants
(93.3% and 90.0%), equivalence, RTL match, structure, crossings, placement,
macros, grid, routing, DRC (36 of 132 windows), LVS, and every timing check
but electrical. Slack is met in both modes at every corner: +17.4 ps setup
and +4.7 ps hold, with 20,350 timed endpoints.

Misses
------

``parasitics``, ``power`` and ``ir`` fail on one cause::

    fail SS: 91 of 26269 loaded nets have no or partial parasitics (unrouted or open?):
      out_entry[0], out_entry[10], out_entry[11], out_entry[12], out_entry[13] and 86 more
    error run: the parasitics do not fit the layout (pin out_entry[10]:14 not found)

The 91 nets are the output ports ``out_entry`` and ``stat_next``, each
driven straight by a flip-flop. Synthesis named each of those flip-flops
after the port's net (``rename -wire -move-to-cell``), so the instance and
the net have one name. In the extracted SPEF an inner node of the net
(``out_entry[10]:14``) then reads as a pin of the flip-flop, the timer drops
it, and the net counts as unannotated. Synthesis now leaves a flip-flop that
drives an output port with a generated name.

``electrical`` fails on two slew pins and on port buffers::

    fail slew/func/SS: 2 pins over; worst _30908_/B 0.3598 ns (at most 0.32), _30831_/B 0.3323 ns (at most 0.32)
    fail port_buffers: 6 ports meet logic with no buffer or pad between: adv_valid, cfg_shift[0],
      cfg_shift[1], in_valid, out_credit and 1 more

The placement stage now buffers every input and output port, and the repair
at global route keeps 15 ps of slew margin.

Not judged
----------

``power`` and ``ir`` gave no figure, so the partition's power and static
drop are unknown from this run. The DRC deck ran on 36 of the die's 132
windows, and 18,314 markers of 10 rules that stock blocks also break were
not judged. The SRAM has no layout, so DRC and LVS take it as its LEF pins.
The mutant survivors 21, 99 and 105 are the ones that ``mutants.rst``
lists.

Second run
----------

The same command ran whole on the second pass of ``fqs_bank_route.rst``
(commit 3699d77) in 13 minutes::

    SIGNOFF FAIL fqs_bank (not signed off): 25 passed; failed: routing, electrical;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Parasitics, power and IR now pass, as do the port buffers. Slack is met in
both modes at every corner (+11.5 ps setup, +8.2 ps hold). The workload
gives 54.4 mW for one partition, with the SRAMs at the 1.5 mW each that the
configuration states, and a static drop of 0.27% (1.87 mV) on a supply fed
over its 129 M5 pin shapes, against the limit of 1.0%. Coverage, mutants,
bench, gatesim, equivalence, DRC and LVS pass as before.

The two misses, both in ``signoff/pending``::

    fail rules/Short/M4: 2 in .../routing/violations.txt: inst:u_state.g_state_ram[2].u_ram.u_macro
      and net3507 at 67.392 12.540 um, inst:u_state.g_state_ram[2].u_ram.u_macro and net3507 at 67.392 26.316 um
    fail slew/func/SS: 35 pins over; worst _30877_/B 0.4917 ns (at most 0.32), _30758_/B 0.4071 ns (at most 0.32)

The shorts are the two router violations that the detailed route left. The
slew misses come from long nets that the repair at global route did not
buffer, so the next pass needs a wire-length bound in repair or an ECO of
the routed database. Both chains of this netlist shift clean
(``scripts/scan_shift.py --level bank``), and scripts/measure_utilization.py
gives 51.9% of the core for cells.

Third run: SIGNOFF PASS
-----------------------

The same command (``signoff run signoff/fqs_bank.toml --out
build/signoff/fqs_bank -j 5 --record``) ran whole on the third pass of
``fqs_bank_route.rst``, the routed database after the scripted ECO (commit
c7d7600), in 21 minutes::

    SIGNOFF PASS fqs_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

A run just before it, on the same layout, failed parasitics and gatesim on
one net: the ECO's buffer and its output net were both named
``macro_feed7027``, so the extracted SPEF and the written netlist could not
tell them apart::

    fail SS: 1 of 27475 loaded nets have no or partial parasitics (unrouted or open?): macro_feed7027
    error final/build: yosys exited with 1: .../layout/final.v:125646: ERROR: Failed to detect width for identifier \macro_feed7027!

eco.tcl now names the net ``macro_feed_out``; the database of this run had
that one net renamed by a one-off script (no cell, wire or via changed),
and the run was repeated whole. Its figures:

======================================  ================================
Figure                                  Third run
======================================  ================================
setup slack (worst, func SS)            +0.0117 ns
hold slack (worst, func FF)             +0.0073 ns
power (workload, TT)                    54.37 mW (49.66 mW of it SRAMs)
static IR drop                          0.27% (1.87 mV), limit 1.0%
router violations, DRC violations       0, 0
utilization                             51.95%
clock latency, skew (SS)                240 ps, 53 ps
lines, branches                         99.5%, 99.5%
mutants (all, control), own bench       93.3%, 90.0% (96.7% all with the top)
======================================  ================================

What signoff notes it did not judge stays as in the earlier runs: the DRC
deck ran on 36 of 132 windows and 18,501 markers of 10 rules that stock
blocks also break were not judged; the SRAM has no layout and a typical-only
timing view, so DRC and LVS take it as its LEF pins and paths through it are
estimates; the IR drop is static with ideal supplies on the partition's 129
M5 pin shapes.
