Model check of the ordering and replay rules
============================================

The ordering, invalidation and replay rules of the slice are checked in two Murphi models before the RTL relies on
them. Both are explicit-state models for Rumur (Debian package ``rumur``) and cover every interleaving at the smallest
size at which requests collide. ``l1d_messages.m`` treats each request, line read, fill and sweep as one message that
is handled in one atomic step. ``l1d_pipeline.m`` runs the slice one clock edge at a time, with its registers and
tables, so that the hazards between a lookup and a later write show up. Both live in ``model/murphi`` and run with
``make model``.

Message model
-------------

Loads, stores, acquires and releases are granted on each LSU port in any order. A granted load or store enters the
slice input buffer, and the slice takes the buffer head in one step: tag compare against the current epoch, hit answer
or store merge, miss lookup with the join rule, victim choice, "no install" marks, and the entry into the slice's L2
order. The L2 takes the head of that order at any time, performs stores at once and captures line data at acceptance,
and returns lines in any order. A fill is two steps. The first beat invalidates the victim, writes the word and
answers the waiting loads, and the tag write ends the fill. Other steps run in between, and a request to the line
being filled waits at the buffer head. Another compute unit writes the L2 at any time. The acquire moves the epoch,
marks every open miss and, when it enters a half, sends the sweep start, and the slice reports the sweep done. The
slice takes the new epoch in the acquire's own step, ahead of every later request. The pipeline model checks the
timing that makes this true. Every receive is a rule that raises an error on a state that does not expect the message,
for example a fill for an entry without an accepted line read, a sweep start while one is pending, or a sweep done
without a sweep.

Pipeline model
--------------

One rule is one clock edge of the slice and the top together. The other rules are the inputs between edges: an LSU
request at a port head, the L2 accepting the head of the slice's order, a line returned into the fill buffer, and a
write by another unit. The registers follow the load hit pipeline of the specification.

.. list-table::
   :header-rows: 1

   * - register
     - model contents
   * - port head
     - one request a port (the port queue cut to one entry)
   * - request bus
     - the granted load or store, one a cycle for the one slice
   * - input buffer
     - the request with its load slot and release mark
   * - tag stage
     - the request and the tag words read at its entry edge
   * - data stage
     - lookup result (hit, join, allocate, store), hit way and word read, victim and "no install"
   * - miss entries
     - state (open, sent, first beat, filling), line, claimed way, "no install"
   * - store queue and L2 order
     - stores and line reads in the order they leave the data stage
   * - fill
     - fill buffer (one beat) and the fill phase (stop, invalidate, data, tag)
   * - epoch
     - manager register, one stage, and the slice's ``epoch_current``

The tag stage compares against ``epoch_current``, reads the hit way's word, and looks up the miss entries as written
plus the entry that the data stage will open at the next edge and the mark of a store to the same line in the data
stage (the first finding below). The data stage writes at the next edge: store merge, miss entry allocation or join,
marks, and the push into the L2 order. A request enters the tag stage only with a miss entry (loads) or a store queue
entry (stores) reserved, counting the allocation or store that the data stage holds. After a store hit no request
enters the tag stage at the next edge. When the first beat arrives the slice stops issuing until the tag and data
stages are empty. The fill then invalidates the victim in one cycle, writes the word and answers the waiting loads in
the next, and writes the tag in the third. A request to the line being filled waits before the tag stage until the tag
write has happened, and the tag macros take no request in the invalidate and tag cycles. The victim is any way that no
open miss claims, an invalid or stale way first, and a miss that finds both ways claimed is marked "no install". When
``epoch_current`` changes every open miss is marked, and when it enters a half the slice starts its sweep of the other
half, which runs on an idle tag cycle (or ahead of requests while an acquire waits for it at wrap) and clears the ways
in one step.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - design
     - message model
     - pipeline model
   * - LSU ports, slices
     - 4, 8
     - 2, 1
     - 2, 1
   * - sets, ways
     - 32, 4
     - 1, 2
     - 1, 2
   * - line addresses, words a line, data values
     - all, 8, all
     - 2, 1, 2
     - 2, 1, 2
   * - miss entries, store queue entries
     - 8, 8
     - 2, 2
     - 2, 2
   * - input buffer entries, loads in flight
     - 6, 6
     - 2, 2
     - 2, 2
   * - epoch values (two halves)
     - 256
     - 4
     - 4
   * - fill beats a line
     - 4
     - 1
     - 1
   * - loads, stores and releases a run
     - unbounded
     - 5
     - 3
   * - acquires a run
     - unbounded
     - 4, from epoch 0
     - 3, from epoch 1
   * - writes by another unit a run
     - unbounded
     - 1
     - 1

Stores of this L1 write the value 1 and the other unit writes 0 or 1. The lines, ways and load slots are symmetric
(scalarsets), and every field that a free entry or an invalid way does not use is undefined. The budgets make every
path finite, so a pending request that can never finish shows up as a state without an enabled rule.

One beat a line is enough. The beats of a line arrive in order, never interleaved with another line, and carry
disjoint words, so a line of one word in one beat loses only the order in which the words of one line are written. The
window that the fill rules protect, from the first beat to the tag write, is kept whole with its own cycles. Four
acquires from epoch 0 (three from epoch 1 in the pipeline model) reach the wrap at the start of the first half again,
with its stall for an unfinished sweep.

Checks
------

Data. Each load carries the set of values it may return, fixed at its grant and widened while it is in flight.

* At grant the set is the line's current view. The view is the value of the latest store of this L1 to the line
  granted so far, widened by every L2 write of another unit performed after that store reached the L2. An acquire
  resets the view of every line without such a pending store to the L2's value at its grant.
* While the load is in flight a write by another unit joins its set, unless a store of this L1 to the line granted
  before the load has still to reach the L2 (that store overwrites it first).

This is stronger than the order table at one slice, because every store of this L1 to a word goes through the one
slice and its order. A load that returns a value outside its set fails the check.

Order. A request, acquire or release granted while a store granted up to a release's cycle has not been accepted at
the L2 fails the check. The slice's stores and line reads enter the L2 order as they leave the data stage, which is
tag-stage order, so a line read that passes a store shows up as a data failure.

Ownership. No two valid ways may hold one line with one epoch, and once the sweep of a half is done no valid way may
hold an epoch of the other half. At the tag write the fill's way must be invalid and claimed by no other open miss.

Deadlock. Rumur's check for a state with no enabled rule (``--deadlock-detection stuck``), with the budgets above. A
quiet state (nothing queued, no miss open, no load in flight) keeps one idle rule enabled. The pipeline model disables
its clock rule after an edge at which nothing moved, until an input changes, so a slice that waits forever leaves no
rule enabled.

Findings and decisions
----------------------

The miss lookup must see the marks of stores ahead. With only the bypass that the specification states (entries being
allocated ahead), the pipeline model fails. Load A to line X misses and opens entry 0, store S to X is granted next
and load B after it, all from one port. B looks up while S sits in the data stage. Entry 0 is open and its "no
install" mark from S is only written at the next edge, so B joins it and returns the word read before S. The decision
is that the lookup treats a store to the same line in the data stage as a mark already written, so B opens its own
entry behind S in the L2 order. Variant 4 of the pipeline model keeps the rule as first stated.

A line can sit in two ways, one of them stale. Load X installs X at epoch e in way 0. A load of X granted before an
acquire reaches the slice after the epoch change, misses, and takes the invalid way 1 as its victim, so X lies in both
ways with epochs e and e+1. Only one of them matches, and the sweep clears the stale one before its epoch comes back.
Message model variant 6 checks the tighter rule and shows this trace. The rule checked is therefore "no two valid ways
hold one line with one epoch", which gives at most one matching way, and the testbench's assertion must count matching
ways (tag, valid and current epoch), not valid ways.

A fill of a "no install" entry writes nothing. The specification (Stores and misses) says that such a fill leaves the
line invalid, but an entry that found every way claimed has no victim, and the victim of another entry may still hold
a valid line. The decision is that an entry marked before its first beat writes neither the data words nor the tag and
leaves its victim as it was. An entry marked after the invalidation (an epoch change during the fill) writes its data
words and skips the tag write.

The first-beat stop is not needed under the fill timing above. With it taken out (pipeline variant 3) every check
still passes (3,202,855 states). A request that is past its tag read at the first beat finishes its lookup within two
edges, and the fill spends one cycle on the invalidation before it answers a waiting load, so a load that joins at the
first beat is always waiting by then. The stop is kept, because it is what keeps this margin when the fill controller
writes the first beat sooner.

The epoch path has one edge of margin. The slice's ``epoch_current`` must hold the new epoch by the edge at which the
first request granted after the acquire can enter the tag stage, three edges after the acquire's grant. The specified
path (manager register, one stage, the slice's register) delivers it after two. With one more register (pipeline
variant 7) every check passes (3,745,870 states), and with two more (variant 5) a load granted in the cycle after the
acquire hits a line filled before it.

The sweep start travels with the epoch. The slice starts its sweep when its own ``epoch_current`` enters a half,
rather than on a pulse that may arrive earlier, so that no fill can install the old half's epoch behind the sweep.
This was decided in the model and not varied.

The miss entry reservation counts the data stage. A load may enter the tag stage only while the free entries, after
the edge's own allocation and fill end, outnumber the allocations that the data stage will make at the next edge.

Variants with a rule taken out
------------------------------

The constant ``CUT`` takes one rule out. ``make model_cut`` builds each variant below and passes only when each of
them ends in a counterexample, except pipeline variants 3 and 7, which must pass. The state counts at the error vary
from run to run with two threads, and so can the check that fails first.

.. list-table::
   :header-rows: 1

   * - model, CUT
     - rule taken out
     - counterexample
     - failed check
     - directed case
   * - messages, 1
     - a store marks the open miss of its line
     - load X misses, store X, load X joins the miss and returns the word from before the store
     - data
     - ``murphi_join_after_store``
   * - messages, 2
     - an epoch change marks every open miss
     - load X misses and its read is performed, another unit writes X, acquire, load X joins and returns the old word
     - data
     - ``murphi_join_after_acquire``
   * - messages, 3
     - a load never joins a marked miss
     - load X misses, store X marks the miss, load X joins anyway and returns the word from before the store
     - data
     - ``murphi_join_after_store``
   * - messages, 4
     - a release holds later grants until its stores are accepted
     - store X, release, then an acquire granted while the store is still in the slice
     - order
     - ``murphi_release_order``
   * - messages, 5
     - a request to the line being filled waits for the tag write
     - two loads of X, the second taken between the first beat and the tag write, misses and fills X into the other way
     - ownership
     - ``murphi_fill_line_wait``
   * - pipeline, 1
     - the lookup sees entries being allocated ahead
     - loads of X in consecutive cycles from two ports both open an entry and claim the same victim
     - ownership
     - ``murphi_miss_ahead``
   * - pipeline, 2
     - no request enters the tag stage after a store hit
     - X resident, store X and load X granted back to back, the load reads the word at the edge of the merge
     - data
     - ``murphi_store_hit_bubble``
   * - pipeline, 3
     - the slice stops issuing at the first beat
     - none, every check passes
     - none
     - ``murphi_fill_line_wait``
   * - pipeline, 4
     - the lookup sees marks of stores ahead (absent from the first statement of the rule)
     - load X, store X, load X in consecutive cycles, the second load joins and returns the word from before the store
     - data
     - ``murphi_store_mark_ahead``
   * - pipeline, 5
     - ``epoch_current`` two registers later
     - X filled before another unit writes it, acquire, load X in the next cycle hits the old line
     - data
     - ``murphi_epoch_reach``
   * - pipeline, 6
     - a request to the line being filled waits for the tag write
     - a load of X taken during the fill of X opens a second entry and fills the other way, or a store of X reads the
       tags before the tag write and marks the entry after it is freed, so the line installs without the store
     - ownership or data
     - ``murphi_fill_line_wait``

Message model variant 6 (no line in two valid ways) and pipeline variant 7 (``epoch_current`` one register later)
belong to the findings above. The stale second copy has its own case, ``murphi_stale_copy``. Every case lies in
``tests/cases`` and holds only stimulus, with lines X and Y at byte addresses ``0x8000`` and ``0x10000`` (slice 0, set
0, tags 1 and 2).

Runs
----

The runs below were made with Rumur 2025.02.02 on two threads, with the C compiled by ``cc -O2 -mcx16``.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - states
     - rules fired
     - time
   * - messages
     - no error
     - 5,433,116
     - 30,577,521
     - 74 s
   * - pipeline
     - no error
     - 3,132,219
     - 13,833,827
     - 40 s
   * - messages, CUT 1 to 6
     - counterexample each
     - 104 to 329,523
     - up to 1,578,371
     - 4 s or less each
   * - pipeline, CUT 1, 2, 4, 5, 6
     - counterexample each
     - 131,782 to 773,643
     - up to 2,950,736
     - 1 to 8 s each
   * - pipeline, CUT 3
     - no error
     - 3,202,855
     - 14,098,060
     - 41 s
   * - pipeline, CUT 7
     - no error
     - 3,745,870
     - 16,494,032
     - 49 s

``make model model_cut`` took 5 min 14 s in all on two threads. ``make model`` runs both models and fails when
either reports an error or runs past 300 s (``MODEL_TIMEOUT``). ``make model_cut`` runs the variants. Logs and
traces are written to ``build/model``.

What the models leave out
-------------------------

* Tag parity and its invalidation of matching ways, and ``cfg_enable`` at 0.
* Byte masks and partial words (every store writes the whole one-word line), and the order of words within a line.
* More than one slice, so stores to two slices and the arbiter between slices are not modelled. The release check
  still covers stores held in the slice.
* The response crossbar and its credits (a load holds a slot from grant to answer), the request credit delay, and the
  L2 arbiter's buffer, which keeps order and is folded into the L2's acceptance.
* PLRU, which is replaced by a free choice among the ways that the victim rule allows.
* Reset, the tag clear after it, the AHB registers and the counters.
* Longer runs. The budgets bound each run to the few operations in the sizes table. A pipeline run with four loads,
  stores and releases (and a one-entry input buffer) was stopped after 200 s at about 31 million states with its queue
  still growing.
