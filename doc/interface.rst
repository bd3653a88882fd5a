Mawlamyine-FQS interface
========================

Mawlamyine-FQS accepts vertex activations on eight lanes at the west edge,
keeps one 4-bit state for every vertex of a 64K-vertex window, orders the
surviving work by bucket and dispatches it on four credit-based lanes at the
east edge. A barrier handshake on the south edge moves the current bucket.
Everything runs on one clock, ``clk``, at 850 MHz (1.176 ns).

This document gives everything that is visible at the ports. Cycle numbers
count rising edges of ``clk``. A signal "in cycle t" is the value that the
block drives or samples at the rising edge that ends cycle t.

Ports
-----

============  ===============  =====  =====  ==============================================
Edge          Port             Dir    Width  Function
============  ===============  =====  =====  ==============================================
west          ``act_valid``    in     8      lane ``i`` offers a word
west          ``act_data``     in     512    lane ``i`` at bits ``64i+63:64i``
west          ``act_ready``    out    8      lane ``i`` takes the word offered (registered)
east          ``disp_valid``   out    4      lane ``j`` carries a dispatched word
east          ``disp_data``    out    256    lane ``j`` at bits ``64j+63:64j``
east          ``disp_credit``  in     4      one credit to lane ``j`` per cycle high
east          ``disp_live``    out    1      the dispatch side is out of reset and cleared
south         ``bar_req``      out    1      the current bucket is drained here
south         ``bar_next``     out    32     lowest bucket holding work, all ones when none
south         ``bar_empty``    out    1      no work is held or in flight
south         ``bar_ack``      in     1      one-cycle pulse: advance the current bucket
south         ``bar_bucket``   in     32     the new current bucket, valid with ``bar_ack``
south         ``clk``          in     1      clock
south         ``rst_n``        in     1      reset, active low, asynchronous to ``clk``
south         ``scan_en``      in     1      scan shift enable
south         ``scan_mode``    in     1      scan test mode
south         ``scan_in``      in     16     one bit per scan chain
south         ``scan_out``     out    16     one bit per scan chain
============  ===============  =====  =====  ==============================================

In functional operation ``scan_en`` and ``scan_mode`` are held at 0.

Activation word
---------------

Every activation lane and every dispatch lane carries the same 64-bit word.

=======  ============  ==========================================================
Bits     Field         Meaning
=======  ============  ==========================================================
63:48    ``vertex``    vertex ID inside the window
47:16    ``distance``  tentative distance, unsigned
15:2     ``tag``       carried to dispatch unchanged
1:0      ``type``      0 activation, 1 configuration, 2 and 3 reserved
=======  ============  ==========================================================

The vertex is owned by bank ``vertex[2:0]``, at index ``vertex[15:3]`` inside
that bank.

A word offered stays offered, unchanged, until it is taken. A word of type 0
is an activation on any lane. A word of type 1 on lane 0 is a
configuration word. A word of type 1 on lanes 1 to 7, and a word of type 2 or
3 on any lane, is accepted and discarded. It has no other effect.

A dispatched word is the activation as it was accepted: the same vertex,
distance and tag, with type 0.

Configuration word
------------------

=======  ============  ==========================================================
Bits     Field         Meaning
=======  ============  ==========================================================
47:16    ``value``     operand
5:2      ``op``        0 set shift, 1 set start bucket, 2 clear, 3 to 15 no effect
1:0      ``type``      1
=======  ============  ==========================================================

Other bits are ignored.

==========================  ==================================================
Register                    Function
==========================  ==================================================
shift (5 bits, reset 0)     bucket of an activation is ``distance >> shift``;
                            op 0 loads ``value[4:0]``
current bucket B (reset 0)  op 1 loads ``value``; ``bar_ack`` loads
                            ``bar_bucket``
==========================  ==================================================

A configuration word accepted in cycle t stops acceptance: ``act_ready`` is
low on every lane from cycle t+1 until the configuration has been applied.
Every activation accepted in or before cycle t is handled under the old
configuration, and every activation accepted later under the new one.

- Set shift and set start bucket wait until no activation is in flight and no
  work is held anywhere in the block (``bar_empty`` would read 1), then apply.
- Clear waits until no activation is in flight between the west edge and the
  state pipelines, then empties every bank's state and rings. The lanes stay
  stopped until every bank has finished. Work that had already left the rings
  for dispatch is still dispatched. Work accepted before the clear and not yet
  dispatched may be dispatched or discarded, depending on timing. A clear does
  not change shift, B, the dispatch credits or ``disp_live``.
- An op of 3 to 15 has no effect. It applies as soon as lane 0's earlier
  words have left the lane.

A set-shift or set-start-bucket word that waits for held work is not itself
work: it does not hold ``bar_req`` low, and neither does a word offered on a
lane stopped by a configuration word. So the barrier can still advance the
window while the configuration waits. A clear holds ``bar_req`` low as given
under "Barrier".

Buckets and the window
----------------------

The bucket of an activation is ``distance >> shift``. Buckets B to B+7 are
near. A higher bucket is far. An activation whose bucket is below B is
placed in bucket B. The near test saturates at 2^32-1, so a bucket never
wraps. The bucket is computed in the bank's state pipeline with the value of
B that holds in that cycle, not at acceptance.

Each bank keeps, for each of its 8,192 vertices, one of three states: idle,
far-pending, or queued in near bucket b. A bank handles one state operation
per cycle.

Test-and-set (TAS), applied to each activation in the order it reaches its
bank:

==============================  ===================  ==========================
State before                    Near activation      Far activation
==============================  ===================  ==========================
idle                            queued, kept         far-pending, kept in far
far-pending                     queued, kept         far-pending, kept in far
queued in a higher bucket       queued, kept         dropped (merged)
queued in the same bucket       dropped (merged)     dropped (merged)
queued in a lower bucket        dropped (merged)     dropped (merged)
==============================  ===================  ==========================

"Kept" means that the activation is written to the ring of its bucket. An
entry already in a ring for that vertex is then superseded, and is discarded
as stale when it retires, except in the cases given at the end of "Where
requests meet". When the near
ring of the bucket is full (48 entries), the activation is kept in the far
ring instead and the state becomes far-pending.

Each bank has eight near rings, one for each bucket of the window (ring
``bucket mod 8``), of 48 entries each, and one far ring of 128 entries.

Retire (RET) takes the oldest entry of the current bucket's ring. If the
vertex is queued in the current bucket, the entry is dispatched and the
state becomes idle. Otherwise the entry is stale and is discarded. When a
ring holds several entries of one vertex, the oldest is the one dispatched
and the later ones are discarded.

Far recirculation: whenever the lowest bucket in a bank's far ring is at or
below B+7, and the ring of that bucket has room, the bank passes every far
entry through TAS again, one pass at a time. An entry whose vertex is idle was
superseded and dispatched, and is discarded. Otherwise TAS places it near, or
back in the far ring. The far ring's lowest bucket counts stale entries, so it
can be lower than the lowest live far work.

Every TAS of a new activation reserves a far-ring place when it enters the
state pipeline, whether or not it will need one, so that no entry finds the
far ring full later. A bank whose far ring, counting these reservations, is
full holds its input. Such a bank is "held". The crossbar then stops sending
it work, and lanes whose oldest word targets it stop accepting. A held bank is
released only after its far ring has room, as described under "Barrier".

Dispatch order: every dispatch of bucket b happens before any dispatch of a
higher bucket, and after the advance that made b current. Inside one bucket
the order of dispatches is free.

Barrier
-------

``bar_req`` is a level. It is low in each of these cases, and high otherwise:

1. while reset or the post-reset clear is in progress, and from cycle t+2
   after a clear word is accepted in cycle t until every bank has finished
   its walk, except while some bank is held (a clear that waits for an
   activation stalled behind a held bank must not stop the advance that
   releases it);
2. in the 8 cycles after each cycle in which ``bar_ack`` is taken (the
   gathering time);
3. in cycle t+2 and later, while ``act_valid`` was high in cycle t on a lane
   that is open (not stopped by a configuration word and whose oldest word
   does not target a held bank);
4. while any activation is between the west edge and its TAS, except one
   stalled behind a held bank: every word of a lane whose oldest word targets
   a held bank, words in the crossbar for a held bank, and the held bank's
   input;
5. while any entry is between RET and the dispatch register, or waits there
   for a dispatch credit;
6. while the current bucket's ring of any bank holds an entry, stale entries
   included;
7. while the lowest far bucket of any bank is at or below B.

``bar_req`` rises no earlier than two cycles after every case has ended. So
``bar_next`` and ``bar_empty`` are valid in every cycle in which ``bar_req``
is high.

``bar_next`` is the lowest bucket held anywhere in the block: the lowest
bucket whose ring holds an entry (stale entries included) in any bank, or the
lowest far bucket of any bank. It is all ones when the block holds no entry.
While ``bar_req`` is high, ``bar_next`` never falls, but it can rise when a
far pass discards stale entries. ``bar_empty`` is high when every ring is
empty (stale entries count as held) and nothing is in flight between the west
edge and the dispatch register or waiting for a dispatch credit. Words offered
but not yet accepted do not count. Since all ones is also a legal bucket,
``bar_empty`` tells the two apart.

``bar_ack`` is taken in every cycle outside reset. The barrier may raise it
only when ``bar_req`` of every scheduler was high in the previous cycle, with
``bar_bucket`` greater than B and no greater than ``bar_next`` of any
scheduler that is not empty. A ``bar_ack`` that breaks this rule leaves the
block's later behaviour undefined. An ack in the first cycle in which
``bar_req`` reads low is legal, because the barrier saw it high in the
cycle before, and is taken. An ack in any later cycle of a low period breaks
the rule.

The new B reaches every bank's state pipeline four cycles after the cycle in
which ``bar_ack`` is taken. Operations already in a bank's state pipeline
finish with the old B, and later ones use the new B. A word accepted on an
open lane in cycle t holds ``bar_req`` low from cycle t+2, so under a legal
``bar_ack`` in cycle a no such word was accepted before cycle a-2. A word
accepted in cycle a-2 or later reaches its state pipeline no earlier than
cycle a+2 and is placed with the new B. An activation whose bucket falls
below the new B is placed in bucket B.

A held bank whose far ring gains room first lowers ``bar_req`` (its input
is no longer exempt under case 4). Its held activation enters the state
pipeline no earlier than 12 cycles later, so ``bar_req`` has been low for at
least two cycles by then, and any ``bar_ack`` that was already on its way has
been applied in the bank. The held activation is placed with the new B.

Dispatch credits
----------------

Each dispatch lane has a credit counter of 4 bits (at most 15 credits). A lane
sends a word, with ``disp_valid`` high for one cycle, only while its counter
is above zero, and each word takes one credit. Each cycle in which
``disp_credit[j]`` is high adds one credit to lane ``j``. The receiver must
never hold more than 15 credits outstanding on one lane.

The counters are zero, and held at zero, while ``disp_live`` is low, so a
credit pulse in a cycle in which ``disp_live`` is low is ignored. Whenever the
receiver sees ``disp_live`` high after seeing it low, it returns one credit
for each entry that it has free, and afterwards one credit for each entry
that it frees. A reset of this block alone therefore loses no credit, and
counts none twice.

For full throughput a lane needs at least six credits: the counter is
updated in the cycle after a pulse, so credits returned two cycles after
each word arrives keep the lane busy with six.

Reset
-----

``rst_n`` may fall and rise at any time. It is synchronized to ``clk`` by two
flip-flops. ``rst_n`` must stay low for at least 8 rising edges of ``clk``,
with ``clk`` running.

In the second or third cycle after ``rst_n`` falls, ``act_ready``,
``disp_valid``, ``disp_live``, ``bar_req`` and ``bar_empty`` fall together, on
a clock edge, and they stay low. The logic behind them enters reset two cycles
later, so a transfer that completed before they fell has either been taken in
by the logic or belongs to work that the reset discards. No port accepts a
transfer while the logic behind it is in reset, and a ``bar_ack`` in these
cycles is ignored.

All state and ring contents are lost. After ``rst_n`` rises, every bank
clears its 8,192 states and empties its rings. This clear takes 128 cycles.
When it ends, ``act_ready`` rises on every lane and ``disp_live`` rises, both
at most 150 cycles after ``rst_n`` rises. A word offered in the first cycle of
``act_ready`` is taken like any other. ``bar_req`` and ``bar_empty`` rise
after the gathering described above.

After reset, shift and B are 0 and every credit counter is zero.

Where requests meet
-------------------

========================================  ==================================================
Case                                      Outcome
========================================  ==================================================
two words on one lane                     taken in lane order
two activations of one vertex, one lane   reach their bank in lane order
two activations of one vertex, two lanes  order at the bank is free (round robin per bank)
several lanes to one bank in one cycle    one per cycle, round robin over the lanes
activations to one bank from one lane     reach the bank in lane order
operations on one vertex, back to back    every operation sees every earlier one; no stall
operations on one state word              independent; no stall
TAS and RET ready in one bank             they alternate
far recirculation and new activations     recirculation first
one ring, several entries of a vertex     oldest dispatched, later ones discarded
superseded far entry of a vertex that     the far entry counts as live when it
left idle again                           recirculates (see below)
one dispatch lane, several banks ready    round robin; order inside a bucket is free
configuration word among activations      see "Configuration word"
``bar_ack`` among acceptances              old or new B; see "Barrier"
``bar_ack`` and a held input's release     release placed with the new B
set-start-bucket word and ``bar_ack``      a start bucket is written only while the barrier
                                           raises no ``bar_ack``; otherwise B may end with
                                           either value
``disp_credit`` while ``disp_live`` low     ignored
reset during a transfer                   see "Reset"
========================================  ==================================================

The 4-bit state cannot tell a superseded entry, near or far, from a live one.
When a vertex is queued again in a bucket whose ring still holds an older
entry of it, the older entry is dispatched, with its own distance and tag, and
the later one is discarded. When a vertex leaves idle again while a superseded
far entry of it is still in the far ring, that entry is treated as live when
it recirculates, so the vertex can be dispatched with the older entry's
distance and tag, in the older entry's bucket, and the later activation is
then discarded as stale. In every case each dispatch carries an activation
accepted for that vertex, the vertex is dispatched exactly once each time it
leaves idle, and the dispatch comes in a bucket no higher than that of the
activation that made it leave idle.

Performance
-----------

=============================================  ==========================================
Figure                                         Value
=============================================  ==========================================
activations in per cycle, sustained            4, with IDs spread evenly over the banks
dispatches per cycle, sustained                4, in the same workload
uncontended latency into an empty current      ``disp_valid`` in cycle 11 after the
bucket                                         cycle of acceptance (cycle 0)
=============================================  ==========================================

"Uncontended" means that no other traffic is present and every credit is
available. The specification's bound for that latency is 13 cycles.
