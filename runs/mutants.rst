Mutant draws
============

Sign-off draws 30 mutants over all modules and 20 more in control logic, and
the testbench must catch 26 and 14 of them. A mutant changes one bit of one
operator, condition, constant or register in the RTL. The top and the bank
partition each have their own draw. In the partition's draw the mutated bank
module stands for every bank of the top's testbench, and the bank's unit
testbench runs beside it.

Top
---

The top's draw was run again on the current testbench. Both draws pass
their bars, with one survivor each, and the tool's own proof set aside two
more control mutants as equivalent::

    signoff run signoff/fqs.toml --only lock,design,bench,coverage,mutants --out build/s4/mut_top -j 3
    all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
    note: survivor 21 (all): rtl/fqs_ring_ctrl.sv:209: u_bank6.u_rings.macro_write stuck at 1 in 'macro_write & (macro_write_word[8:7] == 2'(m))', in the logic of u_bank6.u_rings.g_near_ram[1].u_ram.write_enable
    note: survivor 97 (control): rtl/fqs_state_pipe.sv:194: '~rst_n' stuck at 0 in 'select | ~rst_n', in the logic of u_bank2.u_state.u_s1_gate.enable

Both survivors change the bank partition's RTL in one bank instance of the
flattened top. The tool's own proof of each left an empty log under its CPU
limit, so neither was decided by the tool. Each is now decided by a solver
on the partition's modules, which covers every bank instance.

========  =======  ==============================================  ==========  ==============================
Mutant    Draw     Change                                          Proof       Result
========  =======  ==============================================  ==========  ==============================
21        all      near macro 1 of bank 6 written in every cycle   near_write  equivalent after a reset
                   in which the push slot's write word lies there
97        control  S1 clock gate of bank 2 not opened in reset     s1_gate     equivalent with ``scan_en`` low
========  =======  ==============================================  ==========  ==============================

Mutant 21 writes the S2 push entry to the next free word of the push slot's
ring while no entry goes to a macro. The word is free as long as a ring never
holds 48 entries in its macros, or 47 with a prefetch read in flight. The
head buffer and the landing word of a ring at 48 entries never both stand
empty, because the current ring takes the prefetch whenever it wants one and
only the current ring is popped. ``near_write`` runs the bank from a reset
and follows one freely chosen word of macro 1. The word is marked when the
mutant's extra write lands on it and cleared when the design writes it, and
a read of it while marked, or while the mutant writes it, marks the macro's
read data. The proof shows that no head buffer ever takes marked read data,
and that a marked word lies outside its ring's entries and is not being
read. The ring-count invariants of ``ring_full`` support it.

Mutant 97 leaves the S1 registers unloaded in reset. ``s1_valid`` is reset
outside the gate, and S1 is loaded on every select, so the S1 registers of
the two designs agree whenever ``s1_valid`` is high. ``s1_gate`` is a pair of
the state pipeline and the output stage of each design, in the pattern of
``s2_gate``. The S1 and S2 registers are compared while their valid bits are
high, ``resolved_entry`` while ``s1_valid`` is high, and every other output
of the pipeline, and the credits, ``out_valid`` and ``out_entry`` of the
output stage, in every cycle. The push fields are compared only with a push,
as in ``s2_gate``, which rests on ``ring_idle``. Scan enable is held low, as the interface
requires in functional operation. With it left free the output register
loads ``resolved_entry`` in every cycle, and the ``out_entry`` compare
failed in the induction step.

The two proofs are tasks of ``formal/mutants.sby`` and run with
``make formal-mutants``. The last runs gave::

    [build/h_mutants_top/proof_s1_gate] summary: successful proof by k-induction.
    [build/h_mutants_top/proof_s1_gate] DONE (PASS, rc=0)
    [build/h_mutants_top/proof_near_write] summary: successful proof by k-induction.
    [build/h_mutants_top/proof_near_write] DONE (PASS, rc=0)

They took 148 s and 368 s. Each was also run once on a bad input and did
not pass. The ``s1_gate`` pair with ``resolved_entry`` compared in every
cycle ended ``DONE (FAIL, rc=2)``, with the compare failing in step 1 of the
base case, where a reset without a select loads S1 in the design only. The
``near_write`` proof with the extra write moved to the ring's newest entry
ended ``DONE (UNKNOWN, rc=4)``, with the check that a marked word lies
outside the ring's entries failing in the induction step. A base case cannot
reach that write, because the clear walk after a reset takes 128 cycles.

What these proofs do not cover: ``near_write`` starts from a reset and
computes the mutant's enable in the harness from the design's signals, so a
change of the RTL line means the draw must be read again. ``s1_gate`` holds
with scan enable low only, and its macro and clock-gate models are those of
the partition's proofs.

Bank partition
--------------

The first run of the partition's draw passed both bars, with four survivors
in each draw. Mutant 5 loses an output credit when a stale entry returns its
credit while no retire takes one. Mutants 9, 14 and 98 turn off the bypass
into the head buffer of one ring, so an entry into an empty current bucket
goes through the macro and a prefetch and leaves three cycles later. Mutant
101 keeps the far minimum through a configured clear. The testbench had
measured the latency in ring 0 only, had printed the workload's rates without
judging them, and had never cleared a bank that held far entries.

These tests were added:

- The latency run sends one activation to every bank with the current bucket
  in each of the eight rings, and fails unless ``disp_valid`` comes exactly
  in cycle 11 after acceptance.
- The workload run fails when either rate of its steady window is below 4.0.
  With the receiver returning credits after 12 cycles it reported 2.133 and
  failed.
- The configuration run clears the block while every bank holds far entries,
  checks that ``bar_next`` is all ones and ``bar_empty`` is 1 once ``bar_req``
  is high, and then checks ``bar_next`` for new far entries above the old far
  minimum. On a copy of the RTL whose far-ring count survives a clear, the
  first check failed with ``bar_empty`` at 0.
- The unit testbench measures its latency in each ring, and after a bucket of
  stale entries between live ones it requires 24 words to leave within 33
  cycles, the rate of four output credits.

The added tests catch all five::

    9,all,caught,test=latency,"rtl/fqs_ring_ctrl.sv:92: '~landing[r]' stuck at 0 ...
    BENCH FAIL: lane 0 to bank 6 with the current bucket in ring 5: disp_valid 14 cycles after acceptance, not 11
    101,control,caught,test=config,"rtl/fqs_ring_ctrl.sv:360: ... flush stuck at 0 in '!rst_n || flush' ...
    far entries after a clear, bucket 0000005d: bar_req 1 bar_next 00000071 bar_empty 0, expected bar_next 00000085
    5,all,caught,fqs_bank_unit_tb.test=directed,"rtl/fqs_bank_output.sv:30: ...
    BENCH FAIL: credit rate: 24 words took 67 cycles, not 33, so an output credit was lost

=======  ====  ==================================  ========================
Draw     Bar   First run                           With the added tests
=======  ====  ==================================  ========================
all      26    26 of 30 (5, 9, 14, 21 left)        29 of 30 (21 left)
control  14    16 of 20 (98, 99, 101, 105 left)    18 of 20 (99, 105 left)
=======  ====  ==================================  ========================

The run was::

    signoff run signoff/fqs_bank.toml --only bench,mutants --out build/mut_bank -j 5

The draw was run again after the proofs below were written, with the
testbench unchanged, and gave the same verdicts: 29 of 30 and 18 of 20, of
which the design's own testbench alone catches 28 and 18::

    signoff run signoff/fqs_bank.toml --only bench,mutants --out build/mut_bank -j 3
    PASS  mutants      2 of 2 items passed, 265 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: survivor 21 (all): rtl/fqs_ring_ctrl.sv:146: bit 0 of 'ring_count[r]' stuck at 0, ...
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 99 (control): rtl/fqs_state_pipe.sv:237: u_state.select stuck at 1 in ...
            note: survivor 105 (control): rtl/fqs_state_pipe.sv:356: '~rst_n' inverted in 's1_valid | ~rst_n', ...

The twelve runs of the top's testbench take 1.97 s of CPU time together and
the three unit runs 0.14 s.

The three survivors change no output of the bank, so no test can catch them.
Each is now proved by a solver (see "Proofs of the partition's survivors"):

- 21 holds bit 0 of the count of ring 4 at 0 in the ring-full compare. The
  compare against 48 then also matches 49, and the count never exceeds 48: it
  is zeroed by reset and by a clear, rises only by a near push, and S1 sends
  an entry to the far ring when its ring is at 48, or at 47 with a push to it
  in S2.
- 99 reads state macro 1 in cycles in which no operation is selected. Its
  read data is used only through S1, and only in a cycle that follows a
  selected operation, which makes its own read. The read of an idle cycle is
  replaced before it is used, and a read does not change the macro.
- 105 opens the S2 clock gate in every cycle outside reset and closes it in
  reset. The S2 registers have no reset, and every use of them inside the
  state pipeline is qualified by ``s2_valid``. The push fields that leave S2
  (``push_slot``, ``push_entry``, ``push_bucket``) do change while no push is
  made, and the ring controller does not read them then.

Proofs of the partition's survivors
-----------------------------------

The proofs are in ``formal/`` and run with ``make formal-mutants``. Three are
SBY tasks on ``smtbmc z3`` (k-induction, depth 3 steps of half a clock
cycle), and one is a Yosys equivalence script. ``formal/mutant.py`` writes a
copy of the bank RTL with the draw's change applied and its modules renamed,
and fails unless the changed text occurs exactly once.

==========  ======  =====================================================================
Proof       Mutant  Claim
==========  ======  =====================================================================
ring_full   21      after a reset, with any inputs, no near ring counts more than 48
                    entries, counting a push to it in S2, so the mutated compare equals
                    the design's in every state
state_read  99      the mutated state pipeline and the design's, started in any common
                    state and given the same inputs, drive the same outputs
s2_gate     105     the same, except that the three push fields agree only with a push
ring_idle   105     the ring controller, from any common state, loads the same value into
                    every register, and drives the same outputs, gate enables and macro
                    writes, whatever the push fields hold while no push is made
==========  ======  =====================================================================

The two designs of a pair run side by side on shared inputs. Each macro is a
register of the read word (``formal/fakeregfile_128x64.sv``), and the two
copies of one macro read a shared free word. That stands for two memories
that start equal and see the same writes, so every write's address, mask and
data and every read address are compared too. The clock gate is modelled as
a latch and an AND gate. Every register of the state pipeline is compared in
every cycle, except those that the mutant changes: the S2 registers are
compared while ``s2_valid`` is high, the word written one cycle earlier while
S1 forwards from it, and for 99 the read data of macro 1 after a read of it.
``ring_idle`` uses Yosys's ``equiv_simple`` and ``equiv_induct`` over one
cycle, with every register loaded on each step and the clock-gate enables
compared, because the same claim as an SBY pair had no verdict when it was
stopped, after 12 minutes with yices and 17 with z3. The RTL's own assertions
are removed in these proofs, and scan enable is left free.

The final run gave::

    [proof_ring_full] summary: successful proof by k-induction.
    [proof_ring_full] DONE (PASS, rc=0)
    [proof_s2_gate] summary: successful proof by k-induction.
    [proof_s2_gate] DONE (PASS, rc=0)
    [proof_state_read] summary: successful proof by k-induction.
    [proof_state_read] DONE (PASS, rc=0)
    ring_idle: Found 8221 $equiv cells in equiv:
      Of those cells 8221 are proven and 0 are unproven.

The four took 151 s, 153 s, 224 s and 45 s. Each was also run once on a bad
input and did not pass. A state pipeline whose S1 gate never opens outside
reset ended ``DONE (FAIL, rc=2)``, with the output compare failing in step 1
of the base case. The ring count proof with bit 4 dropped instead of bit 0
(a compare that also matches 32) ended ``DONE (UNKNOWN, rc=4)``. A ring
controller given other push fields during a far push left 157 ``$equiv``
cells unproven, among them the far macro's write data and ``pass_min``.

What these proofs do not cover: the macro and clock-gate models are written
for them, and the macro's read during a write returns a free word rather than
the undefined value. The base case of ``ring_full`` starts from a reset, and
the pairs from any common state. A change of the RTL text that
``formal/mutant.py`` replaces makes it fail, and the draw must then be read
again.

Unproved survivors
------------------

The tool's own proof decided none of the five survivors of the two draws. For
the partition's 21 it stopped at its limit without a verdict. For 99 and 105
its proof, with the macros cut out, ended in a difference within two cycles,
so neither was set aside. The partition's three are decided by the proofs
above, and the top's 21 and 97 by the proofs of the top section.
