=======
Mutants
=======

The sign-off command's mutants check draws 30 mutants over all of each level's logic and 20 more in
its control logic, with a fixed seed, and runs the bench on each. The whole runs of both levels passed it but left 17
survivors. New checks in the bench catch 9 of them, and the other 8 change nothing that the
specification makes visible at the ports.

.. list-table::
   :header-rows: 1

   * - Level
     - All logic, before
     - All logic, now
     - Control logic, before and now
   * - ``l1d_slice``
     - 26 of 30
     - 28 of 30
     - 15 and 17 of 20
   * - ``l1d``
     - 26 of 30
     - 29 of 30
     - 16 and 18 of 20

The figures come from ``signoff run signoff/LEVEL.toml --only mutants`` with the new bench (176 s for
the slice, 526 s for the top, 4 cores). The bench runs of both levels pass with the new checks, with 8
cycles of hit latency and 64 B a cycle.

Caught by the new checks
========================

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

The replacement round rests on the victim order of Trentonite-L1D specification, section Miss lookup
and victim choice (the lowest free way first, then the tree PLRU way), and on the property of any
tree PLRU that the two ways touched last are not its victim. The lane check rests on the round robin
of responses from two slices on one lane in Trentonite-L1D interface, section Order table.

Survivors left
==============

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why the ports do not show it
   * - slice 6
     - the fill's line-write flag loses one condition
     - the register is loaded again with the same value when the fill leaves its drain state, and
       nothing reads it before that
   * - slice 94
     - the second word of a beat is written again while loads of that beat are answered
     - same address and data, with requests held meanwhile
   * - slice 92
     - the sweep's set counter loses its reset
     - every sweep start sets it to 0, and it is read only during a sweep
   * - slice 21
     - the miss-entry reservation counts one load too many
     - it delays a load only with six or seven entries open; the latency and throughput targets
       cover uncontended hits (specification, section Hit latency and throughput)
   * - slice 91
     - issue stops one cycle later when a fill beat lands
     - the fill still waits for the pipeline to empty (specification, section Line fill)
   * - top 28
     - entry 7 is taken when entry 6 is the lowest free one
     - at most seven entries are open, so the identifiers stay unique; the interface does not fix
       which entry, and so which ``l2_req_id``, a miss takes
   * - top 93
     - every request waits between the beats of a fill, not only those to the filled line
     - performance only; the specification lets such requests issue, and its targets do not cover
       a filling slice (section Line fill)
   * - top 104
     - a register read request is raised before the previous acknowledge falls
     - at 1 GHz and 250 MHz the acknowledge has fallen by then; only the wait states of a
       back-to-back read can change, which the interface leaves to the clock phase

The reasons for slice 6, 92 and 94 and top 104 come from reading the RTL, not from a proof. The
kill of slice 97 relies on the mutants run filling unread tag data with ones, and that of slice 0 on
the random gaps between fill beats, caught at the run's seed.
