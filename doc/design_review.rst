==============================
Trentonite-L1D design review
==============================

The plan of the design, Trentonite-L1D architecture, was reviewed against the
requirements before any design work. Each finding was shown with a concrete
failing case and was fixed in the plan (rows R1 to R15). The design was then
reviewed again after the decisions that followed the plan (rows S1 to S4),
and those fixes are part of Trentonite-L1D specification. The model check of
the ordering and replay rules changed or sharpened two more rules (rows M1 and
M2). Bench runs are named by their ``+test`` argument, and case files are
replayed by bench run ``cases``.

Each bench run named below passed on the RTL of the commit that records this
table. A row marked "planned" names a run that is not yet in place.


Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A load misses and opens an entry, a store to the line marks the entry
       "no install", and a second load to the line joins the entry and gets
       the bytes from before the store. An acquire in place of the store lets
       a load after the acquire join a miss opened before it.
     - high
     - A load joins only an entry that is not marked "no install" and whose
       fill has not begun. Otherwise it takes its own entry, whose line read
       follows the store. An epoch change marks all open entries.
     - bench runs ``store``, ``order``, ``epoch`` (load, acquire, load),
       ``tests/cases/r1_store_after_open_miss.txt``,
       ``tests/cases/r1_acquire_after_open_miss.txt``,
       ``tests/cases/murphi_join_after_store.txt``,
       ``tests/cases/murphi_join_after_acquire.txt``
   * - R2
     - A load to word 0 joins after beat 0 has been written and is never
       answered. A store reads the tags one cycle before the tag write,
       misses, and marks the entry too late, so the line installs without
       the store.
     - high
     - On the first beat the slice stops issuing until all requests past their
       tag read has done its lookup. A request to the line being filled waits
       before the tag stage until the tag write can be read.
     - bench run ``fill_race``, ``tests/cases/r2_fill_race.txt``,
       ``tests/cases/murphi_fill_line_wait.txt``
   * - R3
     - Two loads to one line granted back to back both miss. The second does
       not see the entry that the first is allocating and opens another, so
       the line lands in two ways and a later hit is not one-hot.
     - high
     - The miss lookup sees entries being allocated ahead of it, and a way
       claimed by an open miss is never a victim.
     - bench run ``fill_race`` (two ports load one line in one cycle),
       ``tests/cases/r3_two_ports_one_line.txt``,
       ``tests/cases/murphi_miss_ahead.txt``, the assertion
       ``single_matching_way`` in the tag stage
   * - R4
     - The PDK's macro models OR each write into the old word and start
       unknown. The tag clear leaves the valid bits unknown, and no sweep,
       invalidation, merge or fill can clear a bit in simulation.
     - high
     - All simulations use the project's macro models, with the PDK's ports
       and read timing and a write that replaces the word.
     - every bench run, bench run ``reset_core`` (tag clear)
   * - R5
     - A miss opens at epoch 5 and the L2 answers after 256 acquires. The
       epoch is 5 again, and the fill installs data read 255 acquires
       earlier.
     - high
     - All open miss entries are marked "no install" when the slice's epoch
       changes.
     - bench run ``epoch`` (a fill held while 256 acquires pass),
       ``tests/cases/r5_held_fill_across_wrap.txt``,
       ``tests/cases/murphi_join_after_acquire.txt``, ``make model``
   * - R6
     - With eight misses open, a ninth load misses at edge 4 with no entry
       and no way to replay. With the store queue full, a store merges into
       the line but never reaches the L2.
     - high
     - A request enters the tag stage only with its response credit, miss
       entry and store queue entry reserved, counting the loads in flight.
     - bench runs ``miss`` (nine lines missing in one slice, slow L2) and
       ``store`` (store queue full, ``l2_req_ready`` low),
       ``tests/cases/r6_miss_and_store_queues_full.txt``
   * - R7
     - The response link has one buffer entry a slice for a loop of 3 to 4
       cycles, so four lanes on four slices get 16 to 21 B per cycle instead
       of 64. The 4-entry request buffer covers its loop only without a spine
       stage.
     - high
     - Each credited buffer holds at least its loop on the placed design,
       6 entries in the slice input buffer and at first 4 in the response
       crossbar (raised to 6 by S2).
     - bench run ``workload``, ``FIGURE hit_bytes_per_cycle`` 64.00,
       ``tests/cases/review_streaming_hits.txt``; the same run passes on
       the routed netlists of both levels in the sign-off command's
       ``gatesim`` (``final/test=workload``), and it fails below 64 B a
       cycle
   * - R8
     - The busiest spine cut carries about 2,435 wires, and a 60 um spine
       offers only 2,187 tracks of M4 and M6 at full use.
     - high
     - The spine height is set from that cut at 70% of the tracks, about
       100 um, and the die grows to about 434 x 494 um (99.808 um and
       420.864 x 483.3 um as built).
     - top placement run: global route overflow 27 tracks, 0.0% of the die
       above 100%, 73% of the M4 and M6 tracks used at the busiest cut;
       routed top of release 1.0 (layout r5, ``runs/row_crossings.rst``):
       573 tracks over the adjusted capacity on 502 gcells, 568 of them on
       M7 at the slices' pin edges and the north edge, where half the M7
       tracks are offered, and 5 on M2, M3 and M6, and detailed
       routing clean; map in ``doc/images/l1d_congestion.png``
   * - R9
     - A producer stores data to slice 0 and a flag to slice 1. The flag
       reaches the L2 first and a consumer reads stale data, and the LSU has
       no way to wait for its stores.
     - medium
     - A release holds all later grants until the earlier stores have been
       accepted on the L2 port, and the L2 performs requests in the order it
       accepts them.
     - bench run ``order`` (release order checked by the L2 model),
       ``tests/cases/r9_release_order.txt``,
       ``tests/cases/murphi_release_order.txt``
   * - R10
     - The data macros put about 2.9 W/mm2 under the top's mesh. At that
       density the top's share of the static drop in the first split, 2%,
       cannot be met with a single source point per bump.
     - medium
     - The drop is split 0.75% in the slice and 2.25% at the top, M8 and M9
       are denser over the macro bands, and the strap area under each bump's
       pad is a source.
     - slice sign-off run, static drop 0.599% (0.596% on VDD) after the
       tag macros got their own strap grid; top sign-off run, 0.54% on VDD
       and 0.86% on VSS from the bump points, with the slices' supply pins
       given as segments at their own vias (``runs/top_routing.rst``)
   * - R11
     - A strap wider than the minimum beside a reserved track reaches into
       the space that the track needs, so the reserved-track count is not
       zero.
     - medium
     - Straps are groups of minimum-width wires on the three free tracks of
       each group of four.
     - rule check ``checks/rule_check.tcl`` on the routed databases, 0 shapes
       on the slice's 729 reserved M6 tracks and 0 on the top's 1,644
       reserved M7 tracks, with the supply straps as groups of three
       minimum-width wires (243 VDD and 246 VSS M7 wires at the top)
   * - R12
     - A 192 um slice mirrored about x at a grid origin puts its M6 tracks
       0.032 um off the top's grid, so no chip net can use the reserved
       tracks of the south row.
     - medium
     - The south row is placed so that its mirrored tracks, the reserved ones
       included, lie on the top's grid and in phase with the north row.
     - floorplan check in CI (track phase of the south row), top placement
       run; floorplan check on the placed top of the routed run of record,
       reserved M6 phase 0.016 um modulo 0.256 in both rows
       (``runs/top_routing.rst``)
   * - R13
     - A request refused for want of a credit in the acquire's cycle is given
       the new epoch, while the order table placed requests "in the acquire's
       cycle" before the acquire.
     - medium
     - The order table speaks of requests granted in the acquire's cycle.
     - bench run ``order``, ``tests/cases/r13_acquire_cycle.txt``
   * - R14
     - A counter read as two words tears across a carry, and up to eight
       events arrive in one cycle.
     - low
     - The high word is latched by the read of the low word, and the counters
       add 0 to 8 a cycle.
     - bench run ``ahb`` (counter tear)
   * - R15
     - Parity over "each quarter of 42 bits" does not divide evenly, and the
       request link is driven through the spine-stop select, not straight
       from a register.
     - low
     - Parity bit k covers the bits i with i mod 4 = k. The select is stated
       as the one link driven through logic.
     - bench run ``parity``, slice placement run (port budgets)


Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A store stamped with the old epoch skips a line installed under the
       new one. The store, granted just before an acquire, waits in its slice
       behind requests held for miss entries. A fill opened after the slice
       took the new epoch installs its line first. The store's old stamp does
       not match the line, so it merges nothing, and a load after the acquire
       hits the line and returns the bytes from before the store.
     - high
     - The case holds for the plan. The design fixes it: a hit compares the
       line epoch with the slice's current epoch, and the request carries no
       epoch.
     - ``tests/cases/review_epoch_change_with_queued_store.txt`` in bench
       run ``cases``, which passes
   * - S2
     - Four response slots for a six-cycle loop. The slot is taken when a
       load enters the tag stage and returns six cycles later, so four slots
       let a slice stream only four loads in six cycles, about 43 B per cycle
       over four lanes.
     - high
     - The case holds for the plan. The design fixes it with
       ``RSP_BUFFER_DEPTH`` = 6 for each slice.
     - bench run ``workload``, each port on its own slice, which measures
       64 B per cycle
   * - S3
     - A tag bit error that makes two ways match. The corrupted way's tag
       equals the tag of a line in another way of the set. Both ways match
       and both data macros are read, but parity is checked only on one way,
       so a load may return the wrong way's word and a store may merge into
       it.
     - high
     - The case holds for the plan. The design fixes it: parity is checked
       on all matching ways. On an error all matching ways are invalidated, a
       load becomes a miss, and a store merges nothing and still goes to the
       L2.
     - bench run ``parity`` (two matching ways), which passes
   * - S4
     - A core reset during an AHB counter read. The core half of the
       handshake is cleared and never answers, so ``ahb_hreadyout`` stays 0
       and the fabric bus hangs.
     - high
     - The case holds for the plan. The design fixes it: a waiting
       core-register read ends with the two-cycle ERROR response when the
       core reset is seen, and a core-register read issued during the core
       reset or the tag clear gets the same response.
     - bench run ``reset_core``, which passes, and ``reset_both`` (each
       cycle of a transfer between the clocks)


Model check
===========

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Load A to line X misses and opens an entry, and a store S to X and a
       load B to X follow on one port. B looks up while S is in the data
       stage, before the "no install" mark of S is written. B joins the
       entry and returns the word from before S.
     - high
     - The miss lookup treats a store to the same line in the data stage as
       a mark already written. In the slice this holds because each store
       blocks issue in the next cycle.
     - ``tests/cases/murphi_store_mark_ahead.txt``,
       ``tests/cases/murphi_store_hit_bubble.txt``, ``make model``
   * - M2
     - A load of X granted before an acquire misses after the slice has taken
       the new epoch and installs X in a free way beside the stale copy. X
       then lies in two valid ways, with epochs e and e+1, and the rule that
       no line sits in two valid ways fails although only one way matches.
     - low
     - The ownership property is that no two valid ways hold one line with
       one epoch. The assertion counts matching ways, and the sweep clears
       the stale copy before its epoch comes back.
     - ``tests/cases/murphi_stale_copy.txt``, the assertion
       ``single_matching_way``, ``make model``


Closure review
==============

The routed and signed-off design was read again for the causes of its small margins. Each row names
the run record that holds the reports and the before-and-after figures.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - ``l2_req_ready`` arrives 550 ps into the cycle after crossing the
       north slice row and set the enable of the L2 payload's clock gate,
       whose clock pin is 107 ps ahead of its registers (+15.2 ps). Without
       the gate it set the round robin, the pops and the buffer counts
       (+14.9 ps), and ``l2_fill_valid`` set the fill router's entry gates.
     - medium
     - A skid register behind the L2 round robin, so that the ready only
       selects the output register's source and sets the valid flags. The
       fill router's entry gates open on the registered ready. Worst paths
       from the ready and the fill valid +36.2 ps and +90.2 ps.
     - ``runs/l2_inputs.rst``, bench runs of both levels, sign-off
       ``equiv`` and ``rtl``
   * - C2
     - 590 nets cross a slice row unrepeated. 89 ran down a channel on M5 at
       26 ohm/um, and the L2 nets crossed side by side on M7, with 46 of a
       net's 52 fF to its neighbours. The worst read 0.317 ns against
       0.32 ns, and each run's ECO stage found new misses of this kind.
     - medium
     - No tracks below M7 in the channels and side strips along the rows,
       and the 448 L2 data pins spread evenly over 300 um of the north edge.
       Worst crossing 0.224 ns, no driver upsized for slew by the ECO stage.
     - ``runs/row_crossings.rst``, ``make -f tools/top.mk crossings``
   * - C3
     - The top's figures moved by about 30 ps between runs with small
       changes of the flow, so a margin of 15 ps could vanish on the next
       change.
     - low
     - The ECO stage sizes the cells of paths under 25 ps of setup slack and
       buffers endpoints under 18 ps of hold. The layout was built again at
       another thread count and came out the same.
     - ``runs/top_stability.rst``
   * - C4
     - Eight mutants survived the bench, four of them on reasons read from
       the RTL, and two of them (a request to another line held between
       fill beats) on a rule that the specification gave only in words.
     - low
     - The specification gives issue beside a fill edge by edge, and the
       bench checks each hit's latency against it; the AHB reads run at
       other clock ratios; slices 6 and 92 are proved equal at the ports.
       Slices 21 and 94 stay open, their proofs undecided, and top 28 stays
       with its reason.
     - ``runs/mutants.rst``, bench runs ``fill_race`` and ``ahb``,
       ``make -f tools/equiv.mk mutant-proofs``
   * - C5
     - The shift mode timed ``clk_core`` and ``clk_fabric`` as one
       synchronous pair, and hold repair put about 134 buffers, in chains of
       up to 14, on crossing paths that end on deselected inputs in shift.
     - low
     - ``set_false_path -hold`` between the two clocks in
       ``constraints/l1d_shift.sdc``, with its reason.
     - ``runs/top_cells.rst``
   * - C6
     - The integration notes did not say which power the drop analyses
       count for the SRAM macros.
     - low
     - Stated in Trentonite-L1D integration notes, section Power.
     - ``doc/integration.rst``

Hold and area review
====================

Release 1.0 carried 43,368 hold buffers, 18% of the block's cells. Each cause below was confirmed or
ruled out from the reports of release 1.0 and of the trial runs in ``runs/hold_recovery.rst``, which
holds the figures before and after.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - H1
     - The hold margins (15 ps in the slice, 10 ps at the top, 18 ps in the
       ECO stage) lay above what any measured difference asks. On release
       1.0, sign-off's extraction read the slice's scan links at most
       7.1 ps under the placement estimate, flat timing read the slice's
       hold 1.3 ps under the slice alone, and sign-off read the top at most
       8.9 ps under the router's extraction.
     - medium
     - HOLD_SLACK_MARGIN 8 ps in the slice and 9 ps at the top, ECO_HOLD_PS
       9 ps, each with its source in the level's configuration.
     - ``runs/hold_recovery.rst``
   * - H2
     - The router's hold repair also padded ends that already met the
       margin: 332 buffers for 26 ends under it at the slice's global
       route.
     - medium
     - The repair is kept to the ends under the margin
       (``tools/hold_repair.tcl``).
     - ``runs/hold_recovery.rst``
   * - H3
     - Scan links ran across clock groups in place order, so their hold
       slack was set by skew. 3,098 of the slice's 4,746 ends under 15 ps
       after the tree were scan links.
     - medium
     - Each chain is stitched again after the tree, leaf net by leaf net
       from the latest arrival to the earliest
       (``flow/scripts/scan_restitch.tcl``). Count, ends and balance are
       kept, and the scan shift simulation passes through every chain.
     - ``make scan-shift-l1d_slice scan-shift-l1d``
   * - H4
     - The slice timed its inputs with a minimum delay of 0 ps, while the
       top's earliest routed arrival is 42.8 ps or more at FF.
     - medium
     - Minimum input delays from the top's routed arrivals less 20 ps
       (``constraints/l1d_slice_budgets.rst``), checked across the
       hierarchy by flat timing.
     - ``make slice-input-arrivals``, ``make flat-timing``
   * - H5
     - Derate on divergent clock branches. After common-path removal the
       derate of a scan link is 7.3 ps in the slice and 7.7 ps at the top
       (medians at FF). A port has no common path with its capturing
       register in the timer, so its derate covers both clock paths whole:
       10.3 ps at the slice's inputs and 25.5 ps at the top's LSU inputs.
     - low
     - Ruled out as a separate fix. The new chain order puts most links
       inside one leaf net, where the divergent part is the leaf wire, and
       grouping registers under one gate would not shorten the port paths,
       whose derate does not depend on the common part.
     - ``runs/hold_recovery.rst``
   * - H6
     - The router's timer counts the tied inputs of a gate as switching
       together. The timing model's ``l2_req_ready`` hold arc came out
       5.2 ps above the routed netlist at SS, and the flow read the
       ``l2_req_ready`` setup paths 17 ps better than sign-off.
     - medium
     - The flow and the views time by the library tables alone
       (``tools/table_delays.tcl``).
     - ``make handoff-checks``
   * - H7
     - The hold cells ``HB1xp67`` to ``HB4xp67`` were barred with the other
       xp cells, so each LSU input took about three BUFx2 (3,740 hold
       buffers after the top's tree in a trial run).
     - low
     - Freed for the hold repair alone. Freed for setup repair too, they
       served as port and repair buffers on long wires and 106 pins of the
       top went over the slew limit.
     - ``runs/hold_recovery.rst``
   * - H8
     - The whole block's cell power at TT is held by the registers and the
       clock trees (26.6 of 39.9 mW); the hold buffers took 0.66 mW in
       release 1.0. In the slice of trial x6, the 657 registers on the
       ungated clock took 1.25 uW each and the 4,904 behind the RTL's clock
       gates 0.11 uW.
     - low
     - Open against release 1.1's 38.0 mW target after three attempts
       (``signoff/pending``).
     - ``runs/hold_recovery.rst``
   * - H9
     - The slice's abstract had 71 pin shapes within minimum spacing of the
       cut-back obstruction. A cut-back around every pin shape cleared them
       but joined the pins' own wires up to 72 um into the slice, and the
       top's router overflowed or left violations on those deep shapes.
     - low
     - Fixed in release 1.2 at the slice's pin edge (row K1).
     - ``make check-abstract-l1d``


Hand-off review
===============

Release 1.1 was read again for what chip integration would question in its hand-off. The figures
before and after are in ``runs/release_1.2.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - K1
     - The slice's router ran wires of its own and of other nets along the
       1 um pin-edge band on the pin layers, so its abstract had to give
       drawn shapes there, and 52 pin shapes came within minimum spacing of
       the obstruction beside them.
     - medium
     - M5 pin stubs in a band that routing blockages keep free of the
       slice's own wires, and an abstract of the pins and one obstruction a
       layer with ``DESIGNRULEWIDTH``.
     - ``make check-abstract-l1d check-abstract-fault check-edge-spacing``
   * - K2
     - The floorplan step and the top's post-placement repair set no list of
       barred cells, and their repairs left 614 xp cells in each slice and
       3,500 at the top.
     - low
     - Both steps set the list through a hook, and the rule check fails on
       a barred cell without a written reason.
     - ``make check-rules-l1d_slice check-rules-l1d``, ``rule_fault.sh``
   * - K3
     - The top's setup at SS fell 14 ps since release 1.0 on the
       ``l2_req_ready`` paths, 11.8 ps of it in the data path, and sign-off
       read these paths from +8 to +59 ps on layouts that differed only in
       the slice's pin edge.
     - medium
     - One clock buffer behind the payload gate, and setup repair and ECO
       sizing 55 ps past zero.
     - top sign-off ``slack``
   * - K4
     - The ECO stage timed the functional mode alone, and one layout left
       the scan and reset ports 15 ps under hold in the shift mode.
     - medium
     - The ECO buffers hold misses in both modes at both corners.
     - top sign-off ``slack``, ``make flat-timing``



Change 1 review
===============

The plan of change 1, the wrap stall counter made as an ECO on release 1.2's routed top, was reviewed
before the change, with the released project at hand. Each finding was checked against the released
RTL and the sign-off command's notes and fixed in the plan. The ECO's figures are in
``runs/release_1.3.rst`` and ``runs/eco_wrap_stall.rst``, and the bench runs named are those of the
patched bench in ``eco/``. Rows L1 to L5 are the findings of the reading of release 1.2's record.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - E1
     - Lane 0 sends 255 acquires and stops, and lane 1 holds slice 5's sweep with missing stores. For
       1,000 cycles the epoch manager's wait signal is 1 while every lane is ready and no acquire
       waits, and a counter of that signal reads about 1,000 where the definition gives 0.
     - high
     - The count takes an acquire at a lane's head together with the wait signal, the registered form
       of the condition that holds ``lsu_req_ready``.
     - bench run ``epoch`` (that sequence against the patched model), and every read in the runs
       ``ahb``, ``reset_core`` and ``reset_fabric``
   * - E2
     - 32 counter flops on a free-running leaf cost about 0.040 mW against 0.004 mW gated, and load the
       leaf by about 16 fF where the frozen tree allows no buffer.
     - medium
     - Two clock gates of 16 flops each, enabled by the count or the reset, with ``scan_en`` as test
       enable, each driving its flops through a clock buffer of the ECO.
     - ECO sign-off ``clocks``, ``power`` and ``frozen``, ``make check-clock`` on the ECO's top
   * - E3
     - Saturation needs about 4.3e9 wait cycles, so the saturating branch stays uncovered and a
       wrapping mutant survives.
     - medium
     - A bench of its own loads 0xFFFF_FFF0 by register name, since the sign-off bench may not reach
       inside the design, and runs one wait of 78 cycles.
     - ``make wrap-stall-saturation`` on the RTL and both netlists, and its fault run. The sign-off
       bench leaves the saturating branch uncovered, and the two mutants of it built by hand survive
       the sign-off bench.
   * - E4
     - "DEF equal to release 1.2's" has no committed reference, so a clean checkout cannot compare.
     - low
     - SHA-256 digests of release 1.2's top DEF, netlist and SPEF in ``eco/start.sha256``, checked
       before the ECO starts.
     - ``make -f tools/eco.mk start start-fault``
   * - E5
     - Data leaves the counters only by their delayed read port, and 0x020's core select code equals
       ``STATUS``'s, so a decode alone returns ``STATUS``.
     - low
     - The count is a plain output, the slave sends select 010 for 0x020, and the core side's answer
       picks the count for it.
     - bench run ``ahb`` (``STATUS`` and ``WRAP_STALL`` back to back in both orders)
   * - L1
     - ``make signoff`` was never run end to end on release 1.2, nor from a clean checkout, and its exit
       status was shown only with stand-ins.
     - high
     - Release 1.3's release run: a clean clone of the release commit with an empty build folder runs
       ``make signoff SIGNOFF_FLAGS=--release`` end to end, and its wall time, exit status and three
       verdicts are recorded.
     - the release run of commit ``0c9f9c8`` (``runs/release_1.3.rst``, section Release run): exit
       status 0 in 6,974 s, SIGNOFF PASS for ``l1d_slice``, ``l1d`` and ``l1d_eco``
   * - L2
     - ``runs/release_1.2.rst`` has no worst-path excerpts and no picture.
     - low
     - The release record carries both for each level.
     - ``runs/release_1.3.rst``, sections Release run and Worst paths, from the release run's reports
   * - L3
     - Top setup moved from +8.5 to +59.2 ps between tops that differed only in the slice's pin band,
       and the flow's own figure lay up to 14 ps above sign-off's.
     - medium
     - The ECO times every stage as sign-off does (OpenRCX on the DEF, the project's SDC, one corner a
       session) and is held to sign-off's figures within 5 ps. The parts of the gap are measured one
       input at a time.
     - ``runs/release_1.3.rst`` (the ECO within 0.1 ps of sign-off in all eight figures) and
       ``make -f tools/timing_gap.mk`` (``runs/eco_wrap_stall.rst``, section The flow's timing against
       sign-off's)
   * - L4
     - Hold in flat timing at SS is +0.1 ps, on a path not named.
     - medium
     - The path is named and traced in the release record; flat timing stays an own check with hold
       above 0 at SS.
     - ``make flat-timing`` in the release run (hold +2.0 ps at SS) and
       ``flow/scripts/flat_worst_path.sh`` (``runs/release_1.3.rst``, section Findings)
   * - L5
     - The top's global route exceeds the adjusted capacity on 9,116 gcell edges, against 589 in
       release 1.1.
     - low
     - Where they lie is stated in the run table; all have free tracks and detailed routing is clean.
     - ``flow/scripts/congestion_regions.py`` on release 1.2's global-route report (``runs/runs.rst``,
       row b8); sign-off ``routing`` in the release run

Speed grade review
==================

The plan of the 1.1 GHz speed grade and its locked limits were read against the budgets across the
change (rows G1 to G4), and the reading of release 1.3 gave rows M1 to M5. Each row names the run or
check that covers it; the grade's runs are recorded in ``runs/speed_grade_1100.rst``.

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The bench runs ``clk_fabric`` at four ``clk_core`` periods, 3.636 ns at 909 ps, and sign-off's
       power check refuses a workload clock more than 1% faster than its signed-off period, so a grade
       signed off at 4.0 ns fails power and bench.
     - high
     - The grade's constraints create ``clk_fabric`` at four ``clk_core`` periods, and its design file
       gives both clocks at those periods. The bench is unchanged.
     - ``l1d_1100`` sign-off: ``bench``, ``power`` and ``clocks`` pass with ``clk_fabric`` at 3.636 ns
   * - G2
     - Useful skew at the port registers is bounded by 45.5 ps of the mean arrival at 909 ps, and
       release 1.3's port registers already spread over 36.8 ps.
     - medium
     - No useful skew at the port registers; the grade closed without useful skew anywhere beyond the
       1.0 GHz product's buffer behind the L2 payload gate.
     - ``l1d_1100`` sign-off ``clocks``; ``make check-clock PRODUCT=1100``
   * - G3
     - SLVT on a critical cone also shortens the short paths of its launch segment, and hold at FF was
       +2.3 ps at the top and in flat timing.
     - medium
     - Repair takes SLVT cells only where setup needs them, synthesis keeps LVT and RVT, and the hold
       buffers and SLVT share are recorded by stage.
     - ``runs/speed_grade_1100.rst``, section SLVT share and hold buffers by stage; hold at FF +2.4 ps
       at the top, and in flat timing +11.5 ps at SS and +5.3 ps at FF
   * - G4
     - The loss of 91 ps is wrong for port paths, whose budgets shrink with the cycle.
     - low
     - The trial reads the worst slack by class of path, and the levers were aimed at the classes that
       missed.
     - ``make -f tools/top.mk path-classes`` (``runs/speed_grade_1100.rst``, section Trial at placement)
   * - M1
     - A second ``make signoff`` in one build rewrites the slice's views and lays out the top and the
       ECO again.
     - medium
     - Each stage follows a content stamp of its inputs, views and final files are copied only where
       they differ, and the GDS merge no longer runs on every call.
     - a clean clone laid out every level, and a further ``make signoff-layout`` there took 44 s and laid
       out nothing (``runs/speed_grade_1100.rst``, section Stages by content)
   * - M2
     - The ECO raised the hierarchy's clock skew at SS from 48.7 to 72.5 ps, its 32 flops behind a gate
       and a buffer on the counters' branch.
     - low
     - Release 1.3 stays as released; the grade builds its tree afresh with those flops among the rest.
     - ``make check-clock PRODUCT=1100``: 35.3 ps of skew and 490.6 ps of insertion at SS on the
       release layout
   * - M3
     - The ECO's power goal is judged on the patched bench's workload (40.03 mW); on release 1.2's the
       block reads 40.12 mW against 40.13 mW.
     - low
     - Both figures stay side by side in the records.
     - ``runs/eco_wrap_stall.rst`` and ``runs/release_1.3.rst``
   * - M4
     - The global-route report counts 8,904 gcells where the log counts 9,116 edges.
     - low
     - Listed. The report gives one entry a gcell and direction with the capacity and use summed over
       the layers, and its tracks add up to the log's 9,154; the log counts gcell edges layer by layer,
       so 212 edges more would be gcells over capacity on two layers. The router's per-layer counts were
       not read, so this stays unconfirmed.
     - open
   * - M5
     - Two hand-made saturation mutants survive the sign-off bench and only the saturation bench catches
       them.
     - low
     - The saturation bench and its fault run stay in ``make signoff`` (``make eco-checks``).
     - ``make eco-checks`` in the release run

Change 3 review
===============

The plan of change 3, the counter hold made in metal only on a base with spare cells, was read against
the RTL of the AHB slave and the counters, the interface description and the sign-off command's notes
on ECOs (rows H1 to H5), and the reading of release 1.4 gave rows N1 to N5. The base's runs are in
``runs/spare_base.rst``, the change's in ``runs/counter_hold_eco.rst`` and the findings' in
``runs/release_1.5.rst``. Release 1.6 lays out the product again, so the change's configuration and
checks named in rows H1, H2 and H5 run at commit ``6a118a6``.

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - An incremental route of the touched nets on the routed base moves neighbouring wires and clock
       trunks, even fixed ones, and lowering the top routing layer stops at old guides.
     - high
     - Only the change's nets are routed, in a session where every other net is held as special wiring
       and M6 is the top routing layer; a tapped net keeps its wires and gains a branch.
     - ``l1d_metal`` sign-off ``frozen`` (base layers, layers M7 to M9 with their vias, clock tree);
       the change's own comparison with the base, ``make metal-checks``; the rule check's trunk count
   * - H2
     - ``ahb_hwdata[1]`` reaches no logic in the base, and its only way north across the south slice
       row is the held M7.
     - medium
     - ``HOLD`` is bit 0 of a new register at 0x008, written from ``ahb_hwdata[0]``.
     - the patched bench's write and read of 0x008; ``l1d_metal`` sign-off ``electrical``
   * - H3
     - A load is counted between acceptance and writeback, which the bench cannot see.
     - medium
     - The interface gives the effect per load in port events with two bounds in ``clk_core`` edges,
       and the model bounds counter reads by both cases.
     - the patched bench's hold set and cleared under traffic with misses outstanding
   * - H4
     - Two reads under hold differ across a core reset alone.
     - low
     - The rule holds for two reads that both end OKAY with no core reset between them.
     - the patched bench's core reset alone while ``HOLD`` is 1
   * - H5
     - Without the 1.2 and 1.3 configurations, a passing ``make signoff`` would not cover every level.
     - low
     - ``make signoff`` signs off all eight configurations.
     - the release run's eight verdicts (``runs/release_1.5.rst``)
   * - N1
     - The grade's configurations say that LVT gives the hold buffers, but nothing counts it.
     - low
     - The share report gives the flavour of clock-tree buffers, clock gates, hold buffers and
       registers; the hold buffers are RVT, and the record corrects the comment.
     - ``make check-shares`` (``runs/release_1.5.rst``, N1)
   * - N2
     - The grade slice's SLVT share falls from 6.3% to 3.4% between placement and global route,
       untraced.
     - low
     - Traced: the repair before detailed routing swaps SLVT cells back for leakage once setup is met.
     - the saved databases of each stage (``runs/release_1.5.rst``, N2)
   * - N3
     - The grade's spread rests on one layout built before the slew fix.
     - low
     - One more layout at density 0.34 with the release settings, after the routed ECO learned to
       mend an output port.
     - sign-off ``slack`` of ``build/l1d_1100_spread2`` (``runs/release_1.5.rst``, N3)
   * - N4
     - CI's time on an idle machine was not measured for release 1.4.
     - low
     - Open: to be measured once on an idle machine before the release run; CI runs release 1.5's
       patched bench and mutants in place of release 1.3's.
     - open (``runs/release_1.5.rst``, N4)
   * - N5
     - The router reads the north row's M7 L2 wires up to 70% faster than sign-off.
     - medium
     - The cause is the network of the router's extraction, which spreads the coupling that sign-off
       lumps at the far node; the base's routed ECO extracts as sign-off does.
     - ``runs/spare_base.rst``, section Extraction of long wires; ``l1d_base`` sign-off ``electrical``


Port faults review
==================

Two faults at the ports of both products were found by reading the reset fan-out and the macro
arbiter against the requirements' rules on ports in reset and on the sweep (rows P1 and P2). The
reading of release 1.5's checks and documents gave rows P3 to P5, and the layouts of release 1.6 rows
P6 to P8. The runs are in ``runs/release_1.6.rst``.

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Every lane holds a load while ``rst_core_n`` falls: at the 4th ``clk_core`` edge
       ``lsu_req_ready`` is still 1 and each lane takes a load that the reset then drops, and
       ``l2_fill_ready`` is still 1 while the fill router clears.
     - high
     - The two ready registers also clear from the core reset synchronizer's output, one edge ahead
       of the fan-out stage that clears the queues behind them.
     - bench run ``reset_ready`` on both products' patched copies and sign-off ``gatesim``
   * - P2
     - Hits stream to a line while a sweep runs: the sweep's read is granted in the cycle in which a
       request is written into the slice input buffer, its write then holds that request's issue, and
       every later hit takes 9 cycles.
     - medium
     - The sweep's grant also needs no request arriving (``req_valid`` low).
     - bench run ``sweep_latency``
   * - P3
     - A base layout over the block's power bar passes sign-off, since the goals record the cell power
       with no bound and no check adds the block up.
     - medium
     - ``make block-power`` adds eight slices and the top from their sign-off reports against
       40.33 mW, among the 1.0 GHz product's own checks, and refuses planted reports.
     - ``make block-power``, ``make block-power-fault``
   * - P4
     - The base top's configuration said its setup goal was release 1.3's top, where the goal is
       +31.1 ps.
     - low
     - The comment gives the goal.
     - ``signoff/l1d_base.toml``
   * - P5
     - Eight places of the interface and the specification left a reader to guess or stated
       something false: miss entries in use, counter read wait states, the slave's outputs and the
       master's transfers about a fabric reset, rule 4, the LSU and the L2 at a core reset, and the
       loads that see a new ``ENABLE``.
     - low
     - The documents state each case.
     - reading (no behaviour changed)
   * - P6
     - The grade's slice left five ``epoch_current`` inputs without a port buffer: port buffering
       passed them over and setup repair removed the buffers put there by hand.
     - medium
     - A hook after global placement buffers every unbuffered input and keeps that buffer from repair.
     - sign-off ``electrical`` (``port_buffers``) of ``l1d_slice_1100``
   * - P7
     - A north-row wire of the 1.0 GHz top ran on M5 in the first 0.16 um of a channel, where a gcell
       across the slice's edge was left open, and read +28.7 ps against the +31.1 ps goal.
     - medium
     - The strips closed below M7 reach 1 um over the slices (``ROW_CLOSE_MARGIN``).
     - sign-off ``goals`` of ``l1d_base``
   * - P8
     - With the two new tests each design file would list 13 bench runs, where sign-off takes 12.
     - low
     - The two tests run with ``reset_fabric`` and ``reset_both`` as one entry, under the patch's own
       list handling.
     - sign-off ``design`` and ``bench``
