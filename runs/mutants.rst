=======
Mutants
=======

The sign-off command's mutants check draws 30 mutants over all of each level's logic and 20 more in
its control logic, with a fixed seed, and runs the bench on each. The whole runs of both levels passed it
but left 17 survivors. A first round of bench checks caught 9 of them. A second round adds two bench
checks, which catch 3 more, and proves 2 of the slice's survivors equal to the design at the ports. One
survivor of the top and two of the slice are left, and the ports do not show them.

.. list-table::
   :header-rows: 1

   * - Level
     - All logic, whole run
     - All logic, first round
     - All logic, now
     - Control logic, whole run, first round and now
     - Survivors now
     - Of them proved equal
   * - ``l1d_slice``
     - 26 of 30
     - 28 of 30
     - 28 of 30
     - 15, 17 and 18 of 20
     - 6, 21, 92, 94
     - 6, 92
   * - ``l1d``
     - 26 of 30
     - 29 of 30
     - 29 of 30
     - 16, 18 and 20 of 20
     - 28
     -

The sign-off command still counts a proved mutant as a survivor, so its figures for the slice stay at 28
of 30 and 18 of 20. The numbers below name the mutants as drawn at the start of the second round. The
RTL of the L2 arbiter and of the fill router changed during the round (a skid register behind the round
robin, and clock gates that the late L2 inputs no longer reach), and the top's later draw moved the
register read mutant from 104 to 105. The slice's draw did not move.

Runs
====

Each run was pinned to four cores, with its own folder under ``build/mut``.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Folder
     - Time
     - Result
   * - slice mutants, start
     - ``signoff run signoff/l1d_slice.toml --only coverage,mutants -v``
     - ``slice1``
     - 3 min 10 s
     - 28 of 30, 17 of 20; survivors 6, 21, 91, 92, 94
   * - top mutants, start
     - ``signoff run signoff/l1d.toml --only coverage,mutants -v``
     - ``top1``
     - 9 min 22 s
     - 29 of 30, 18 of 20; survivors 28, 93, 104
   * - slice bench, new checks
     - ``signoff run signoff/l1d_slice.toml --only bench -j 4``
     - ``bench_slice2``
     - 1 min 10 s
     - 15 of 15 items, hit latency 8 cycles, 64 B a cycle
   * - top bench, new checks
     - ``signoff run signoff/l1d.toml --only bench -j 4``
     - ``bench_top2``
     - 1 min 15 s
     - 16 of 16 items, hit latency 8 cycles, 64 B a cycle
   * - slice mutants, new checks
     - ``signoff run signoff/l1d_slice.toml --only coverage,mutants -v -j 4``
     - ``slice3``
     - 4 min 39 s
     - 28 of 30, 18 of 20; survivors 6, 21, 92, 94
   * - top mutants, new checks
     - ``signoff run signoff/l1d.toml --only coverage,mutants -v -j 4``
     - ``top3``
     - 8 min 25 s
     - 29 of 30, 20 of 20; survivor 28
   * - proofs
     - ``make -f tools/equiv.mk mutant-proofs``
     - ``proofs``
     - 52 s
     - 6 and 92 equal, the control differs

The runs at the start were made on the RTL with the first form of the L2 arbiter's change, and the runs
with the new checks on the RTL of commit ``d91b0cc``. Coverage stays at 395 of 397 lines in the slice's
runs and at 781 of 783 in the top's (759 of 761 before the arbiter's skid register), with
``rtl/l1d_fill_ctrl.sv:194`` (the fill state machine's default arm) not reached.

Caught by the bench
===================

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Check
   * - slice 0
     - miss entry 6 keeps a wrong tag bit, so its line read fetches another line
     - ``miss`` run, seventh entry: wrong load data
   * - slice 8, top 16
     - the PLRU tree of one set is cleared every cycle
     - ``miss`` run, replacement round: a line touched last is evicted
   * - slice 97
     - one PLRU tree bit is rewritten every cycle
     - ``miss`` run, second replacement round
   * - slice 103
     - the sweep reads the tags in a cycle in which a request issues
     - case ``sweep_beside_misses``: loads return wrong bytes
   * - top 3
     - a freed miss entry still claims its way
     - ``miss`` run, replacement round
   * - top 100
     - a "no install" fill still invalidates its victim
     - ``miss`` run, replacement round: a resident line misses
   * - top 107
     - miss entry 2 of a slice never installs its line
     - ``miss`` run, replacement round: the joined line misses again
   * - top 18
     - writeback lane 0 always favours slice 6
     - ``order`` run, lane served from two slices: no writeback for 345 cycles
   * - slice 91
     - issue stops one cycle later when a fill beat lands
     - ``fill_race`` run, hits beside a fill: a hit free to issue in the cycle after a beat lands
       returns in 8 cycles, where the issue rule gives 12
   * - top 93
     - every request waits between the beats of a fill, not only those to the filled line
     - ``fill_race`` run, hits beside a fill: a hit between two beats takes 42 cycles instead of 8
   * - top 104 (105 now)
     - a register read request is raised before the previous acknowledge falls
     - ``ahb`` run, reads at other clock ratios: a ``MISS_LO`` read returns the ``HIT_LO`` value

The first eight rows are the first round. The replacement round rests on the victim order of
Trentonite-L1D specification, section Miss lookup and victim choice (the lowest free way first, then the
tree PLRU way), and on the property of any tree PLRU that the two ways touched last are not its victim.
The lane check rests on the round robin of responses from two slices on one lane in Trentonite-L1D
interface, section Order table. The kill of slice 97 relies on the mutants run filling unread tag data
with ones, and that of slice 0 on the random gaps between fill beats, caught at the run's seed.

The check for slices 91 and top 93 follows Trentonite-L1D specification, section Line fill, subsection
Issue beside a fill, which gives cycle by cycle when a request to another line enters the tag stage
around a beat. In every slice the L2 model returns lines with 12 idle cycles between beats, and hits to
a resident line are aimed at each beat, from two edges before it is written into the fill buffer to
nine after. The bench takes the acceptance edge of each beat at the L2 port and each hit's acceptance
and writeback, and a model of the rule gives the exact latency of each hit. The check also fails when
no hit of a slice was free to issue in the cycle after a landing or between two beats. The failing
lines were::

   slice 0: hit ready at edge 1 beside beats landing at 0 13 26 39 took 8 cycles, expected 12
   slice 5: hit ready at edge 11 beside beats landing at 0 13 26 39 took 42 cycles, expected 8

The register read handshake is four-phase across asynchronous clocks, so it must hold at any ratio of
the two. At 1.0 GHz and 250 MHz the acknowledge has always fallen two fabric edges before a back-to-back
request can rise, which is why the mutant survived. The ``ahb`` run now reads ``HIT_LO``, ``MISS_LO``,
``STATUS`` and ``CTRL`` back to back with the fabric clock at 0.45, 0.7 and 1.3 times the core clock's
period, with counters that differ. The mutant raises the next request while the last acknowledge is
still seen high and takes the previous answer::

   AHB read of 018 gave 00000139, expected 00000036 under ffffffff

Proved equal at the ports
=========================

``make -f tools/equiv.mk mutant-proofs`` applies each patch listed in ``tests/equiv/mutants.txt`` to a
copy of ``rtl/``, writes the original and the mutated slice as word-level references, lowers the mutated
one to Yosys's gate cells, and proves the two equal with the equivalence checker. The proof starts from
two cycles of reset, lets the registers of the two designs differ (sequential equivalence, not register
by register), holds ``scan_en`` at 0, and compares the eight macros as boxes at their pins, which is
stricter than the ports alone. An unknown value of the original, such as the read of the store queue's
mask past its tenth entry, may take any value, and the mutated copy has its unknowns set to 0. Only a
proof with the checker's certificate accepted passes. A mutant that does differ at the ports is listed
as different and has to fail. It failed, with a difference at the tag macros' enables, and a list that
called it equal made the target fail.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Patch
     - Result
   * - slice 6
     - the fill's line-write flag loses one condition
     - ``fill_write_line_drain``
     - equal
   * - slice 92
     - the sweep's set counter loses its reset
     - ``sweep_set_no_reset``
     - equal
   * - control
     - every request waits while a fill is in progress (the change of top 93, in the slice)
     - ``hold_every_line``
     - differs, at the tag macros' enables

Survivors left
==============

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why the ports do not show it
   * - slice 21
     - the miss-entry reservation counts one load too many
     - a load waits for it only with seven entries open and no load in the tag stage, or six or more
       open and a load in the data stage, and in both cases all six response credits are held
   * - slice 94
     - the second word of a beat is written again while loads of that beat are answered
     - same way, address and data, and nothing reads the data macros until the beat ends
   * - top 28
     - entry 7 is taken when entry 6 is the lowest free one
     - at most seven entries are open, so the identifiers stay unique; the interface does not fix
       which entry, and so which ``l2_req_id``, a miss takes

Slice 21 cannot be caught by a hit under seven open misses. Each waiting load holds one of the slice's
six response credits, and an open entry without a waiting load is only the one being filled, whose loads
have been answered. With a credit free and no load in the tag stage, at most five loads wait, at most
six entries are open, and at least two are free, one more than the loads in the data stage. The mutant's
count passes there too. A probe outside the bench opened seven entries in slice 0 and in slice 5 (six
held fills and one fill with its beats 300 cycles apart): the hit waited 835 cycles and the eighth miss
sent no line read until the held fills were freed, in the unmutated design. The bench has no such check
for that reason. A proof would need the top's response credits around the slice, because at the slice's
own ports more credits than buffer entries would show the mutant. The same proof over the whole top,
with the change in every slice and both clocks, found no relation between the registers within 1,301 s
of its 1,800 s budget, which is no answer.

Slice 94 was tried with the same proof. With the macros as boxes it cannot pass, since the macro pins do
differ. With the data macros as memories the checker gave no answer within its 1,500 s budget, twice: once
against the word-level original (no relation found in 1,247 s), once with both designs lowered alike (its
runs made the fill's ``writes_done`` register differ with no port showing it, and no relation was found in
1,207 s). The proofs of slices 21 and 94 are open. Top 28 stays
as a survivor for the reason in the table.
