=============
Release 1.6
=============

Release 1.6 mends two faults at the ports that both products shared, and lays out both levels of both
products again from their patched sources (Trentonite-L1D specification, section Patched sources).
``make handoff`` delivers ``l1d_slice_base`` with ``l1d_base`` as the 1.0 GHz product and
``l1d_slice_1100`` with ``l1d_1100`` as the 1.1 GHz grade, and ``make signoff`` signs off these four
configurations and runs the own checks of both products. The layouts of the release 1.3 ECO
(``tools/eco.mk``) and the release 1.5 metal change (``tools/hold.mk``) are no longer needed by any
delivered product. Their scripts, configurations and start digests stay in the tree, outside ``make
signoff`` and CI, and run at commit ``6a118a6``; their patches of the RTL, model and bench are part of
both products' sources.

The faults
==========

A request taken at the edge at which the core reset clears the lanes
--------------------------------------------------------------------

The registers that drive ``lsu_req_ready`` (``l1d_lsu_port``) and ``l2_fill_ready``
(``l1d_fill_router``) were cleared by the fan-out resets ``west_reset_n`` and ``centre_reset_n``,
which clear the queues behind them at the same edge, the 4th after ``rst_core_n`` falls. A sample at
that edge still saw 1, so each lane took one more load and the fill router one more beat, which the
reset then dropped. The two ready registers now also clear from the synchronizer's output
``core_reset_sync_n``, one edge earlier, in a process of their own (``eco/ports/rtl.patch``). They still
leave reset with the fan-out stage, so nothing changes after the rise.

The sweep's write taking a request's tag cycle
----------------------------------------------

``l1d_macro_arb`` granted the sweep's read when the slice input buffer was empty, without looking at a
request being written into the buffer in the same cycle. The sweep's write in the next cycle then held
that request's issue through ``issue_block``, so it entered the tag stage one edge late and every later
hit of a stream at one a cycle took 9 cycles. The grant now also needs ``req_valid`` low. The path from
the slice input through the grant to the tag macros' enables is new; the slices' setup slack is given
below.

Tests
=====

``eco/ports/bench.patch`` adds two tests, which run with ``reset_fabric`` and ``reset_both`` as one entry
of each design file, since sign-off takes at most twelve entries. The list is handled by the patch's own
dispatch, which takes the tests that both products' benches share, because only the 1.0 GHz product's
bench takes lists of its own.

.. list-table::
   :header-rows: 1

   * - Test
     - Checks
   * - ``reset_ready``
     - eight core resets, the fall at 0.02 to 0.98 of a cycle after an edge and the pin low for 20.9
       to 23.5 ns, with a load on every lane in every cycle and a fill beat on offer at edge 4, from an
       L2 model that clears at edge 4 as the cache does (``l2_reset_lag``, 0 in every other test):
       ``lsu_req_ready`` 0 on all lanes at every edge from the 4th after the fall until it rises after
       the tag clear, and ``l2_fill_ready`` 0 from the 4th edge after the fall to the 4th after the rise
   * - ``sweep_latency``
     - the epoch brought to 127 and then to 255, one miss a lane installing a line in its own slice
       after each crossing, then 300 hits a lane at one a cycle and at one every 3 cycles while
       ``STATUS`` shows the sweep busy: every hit returns at edge 8, and the hit and miss counters move
       by exactly 1,200 and 4

The scoreboard's wrap stall check of release 1.3 took the mended ready's 0 at edge 4 of a core reset
for a stall and failed ``epoch``, ``reset_core``, ``reset_both`` and the hold entry. It now leaves out
that sample.

Without ``eco/ports/rtl.patch`` the merged entry fails on both products. The lines below are from the
1.1 GHz grade's copy; the 1.0 GHz product's gave the same eight resets and 6 per-hit lines.

.. code-block:: text

   ERROR at core cycle 14960: reset_ready round 0, rst_core_n fell 0.018 ns and rose 0.882 ns after an
     edge: lsu_req_ready 1111 at edge 4 after the fall with lsu_req_valid 1111, so those lanes took a
     load; l2_fill_ready 1 at edge 4 after the fall, and the beat offered there was taken
   (rounds 1 to 7 alike)
   ERROR at core cycle 17215: sweep_latency crossing 0: 900 of 1200 hits took other than 8 cycles beside the sweep
   ERROR at core cycle 18611: sweep_latency crossing 1: 56 of 1200 hits took other than 8 cycles beside the sweep
   BENCH FAIL 14 errors in reset_fabric,reset_both,reset_ready,sweep_latency

With the mend ``lsu_req_ready`` is first sampled 1 at edge 46 after the rise and ``l2_fill_ready`` at
edge 5, in all eight resets on both products, and ``STATUS`` showed the sweep busy in every read during
the streams.

Layout
======

Each level was laid out again from its patched copy with the flow of release 1.5. Two layouts failed
sign-off items on the first run, and each was traced to its cause.

* The grade's slice left five ``epoch_current`` inputs with no port buffer, which ``electrical``
  refused (``port_buffers``). Port buffering passed them over, and setup repair after the tree took
  out the buffers that a first hook put there. ``flow/scripts/slice_port_buffers.tcl`` now buffers
  every unbuffered input beside its pin after global placement and keeps that buffer from repair. The
  1.0 GHz slice had every input buffered, and its layout came out byte for byte the same with the hook.
* The 1.0 GHz top read +28.7 ps of setup at sign-off against its goal of +31.1 ps, on
  ``l2_fill_data[49]`` into the fill router. Its wire from the north edge row to the spine ran the north
  slice row on M5 at x = 204.06 um, inside the first 0.16 um of the channel between ``u_slice_2`` and
  ``u_slice_4``, and its far end read 300 ps of slew. The strips beside the slice rows are closed below
  M7 for the global router, but a gcell of 0.57 um across the slice's edge was not. ``ROW_CLOSE_MARGIN``
  (1 um for both products' tops) makes each strip reach over the slices, whose obstructions close those
  layers anyway.

Hand-made faults
================

The mutants check of the 1.0 GHz product's copy caught 29 of 30 mutants in CI (20 of 20 in control
logic); the survivor is release 1.3's constant bit of ``allocate_id`` (``rtl/l1d_miss_queue.sv``,
line 92). The draw put no mutant into the mended logic, so three faults were made by hand on copies of
the grade's patched RTL and run with the merged entry. All three were caught.

.. list-table::
   :header-rows: 1

   * - Fault
     - First error
   * - the lanes' ready cleared by ``west_reset_n`` alone
     - ``reset_ready round 0 ... lsu_req_ready 1111 at edge 4 after the fall``, 8 errors
   * - the fill router's ready cleared by ``centre_reset_n`` alone
     - ``reset_ready round 0 ... l2_fill_ready 1 at edge 4 after the fall``, 8 errors
   * - the sweep's grant without ``req_valid`` (the sweep half of the mend left out)
     - ``sweep_latency crossing 0: ... returned after 9 cycles, expected 8``

Release run
===========

A clean clone of commit ``72d3136`` in a new folder, with ``build`` linked to an empty folder under
``/var/cache``, ran ``make signoff SIGNOFF_FLAGS=--record`` end to end. It started at 12:06:58 UTC and
ended at 15:10:10 UTC, a wall time of 10,997 s (3 h 3 min), with exit status 0. The layouts moved every
figure that ``runs/signoff.csv`` records, and the sign-off command takes ``--record`` or ``--release``
but not both, so this run wrote the figures of its four whole runs instead of comparing them:
``record`` is N/A in each verdict, and ``runs/signoff.csv`` is committed from the run. The release bars
were not applied. No row of ``signoff/pending`` names any of the four configurations and no verdict
shows an open item, but no ``--release`` run was made. Beside it ran CI on the same commit, at the
lowest priority, a partial sign-off run of the working build (the function and deck checks of
``l1d_slice_1100``, which passed, with ``gatesim`` 22 of 22), another that was stopped, and the bench
runs of the hand-made faults below.

The two products were laid out side by side in about 13 minutes. All four DEFs and routed netlists
equal the working build's byte for byte.

.. code-block:: text

   SIGNOFF PASS l1d_slice_base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS l1d_base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS l1d_slice_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS l1d_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   BLOCK POWER PASS: 8 x 3.409 + 12.941 = 40.216 mW of cells at TT (at most 40.33, -0.114)
   BLOCK POWER FAULT PASS: the check refused 8 x 3.409 + 13.065 = 40.340 mW of cells at TT (at most 40.33, +0.010)
   WRAP STALL SATURATION PASS rtl / netlist build/l1d_base/synth/l1d.v / netlist build/l1d_base/final/l1d.v
   FLAT TIMING PASS (each product)
   SDC CHECK PASS l1d_func: worst setup slack at SS 66.776 ps resolved against 66.776 ps original (+0.000)
   SDC CHECK PASS l1d_func: worst setup slack at SS 12.292 ps resolved against 12.292 ps original (+0.000)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``l1d_slice_base``
     - ``l1d_base``
     - ``l1d_slice_1100``
     - ``l1d_1100``
   * - setup at SS
     - +155.6 ps
     - +66.8 ps
     - +42.2 ps
     - +12.3 ps
   * - hold, worst of SS and FF
     - +7.7 ps (FF)
     - +9.1 ps (FF)
     - +3.0 ps (SS)
     - +4.2 ps (FF)
   * - placed cells
     - 15,211
     - 49,019
     - 14,854
     - 49,744
   * - cell power at TT
     - 3.409 mW
     - 12.941 mW
     - 3.597 mW
     - 14.239 mW
   * - static drop, worse rail
     - 0.599%
     - 0.836%
     - 0.656%
     - 0.912%

Against release 1.5's working build (``runs/release_1.5.rst``) the 1.0 GHz slice has 590 more placed
cells, since synthesis of the mended slice gave 12,865 cells where release 1.2's RTL gave 12,393, and
its cells draw 0.006 mW more. The top's setup went from +35.7 ps to +66.8 ps. Its five worst paths lie
within 3 ps of each other: ``l2_req_ready`` into the L2 arbiter, ``l2_fill_valid`` into the fill
router's ready and count, and ``lsu_req_valid`` into the lanes' ready (+69.5 ps), which was release
1.5's worst at +35.7 ps and now also takes the new reset input. The cause of that gain was not traced. Against release 1.4's release run the grade's slice lost 15.7 ps of setup, on
``epoch_current[7]`` into the replacement tree through one of the kept port buffers, and the grade's
top lost 16.1 ps, on ``l2_fill_data[28]`` into the fill router across the north row on M7 (193.6 um),
where release 1.4's worst was ``l2_req_ready`` at +28.4 ps. That path had +24.0 ps in the flow's own
reading at the routed ECO, over the ECO's 20 ps aim, so it was not sized.

Worst paths:

* ``l1d_base``, setup at SS: ``l2_req_ready`` into ``u_l2_arb.l2_req_wdata[125]``, +66.8 ps; hold at FF
  +9.1 ps at ``u_fill_router.fill_data[219]``, at SS +14.2 ps at
  ``u_fill_router.gen_entry[0].stored_data[68]``.
* ``l1d_slice_base``: setup +155.6 ps from ``u_data.data_addr[35]`` to ``u_miss.miss_free[2]``; hold
  +7.7 ps at FF into ``u_in.g_entry[2].wdata[95]``.
* ``l1d_1100``, setup at SS: ``l2_fill_data[28]`` into ``u_fill_router.gen_entry[1].stored_data[28]``,
  +12.3 ps; hold at FF +4.2 ps at ``gen_port[0].u_lsu_port.gen_entry[0].stored_wdata[66]``.
* ``l1d_slice_1100``: setup +42.2 ps from ``epoch_current[7]`` to ``u_replace.tree[21][0]``; hold
  +3.0 ps at SS into ``u_in.g_entry[5].wdata[127]``.
* Flat timing across the hierarchy (``make flat-timing``): the 1.0 GHz product setup +70.8 ps, hold
  +11.9 ps at SS and +7.7 ps at FF; the grade setup +17.0 ps, hold +7.4 ps at SS and +4.2 ps at FF.

Own checks
==========

Every own check of both products passed, each planted fault refused. The 1.0 GHz product's ran
beside the grade's sign-off runs (``build/own_checks_1000.log`` of the release run).

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0 GHz product
     - 1.1 GHz grade
   * - skew and insertion across the hierarchy, SS
     - 30.1 ps, 468.4 ps
     - 43.8 ps, 471.3 ps
   * - skew and insertion across the hierarchy, FF
     - 23.4 ps, 290.9 ps
     - 35.4 ps, 296.6 ps
   * - static drop, VDD and VSS (slice plus top)
     - 1.099%, 1.435%
     - 1.203%, 1.568%
   * - SLVT share, slice, top and block
     - 0%
     - 7.27%, 11.41%, 8.49%
   * - block cell power at TT
     - 40.216 mW (bar 40.33 mW)
     - 43.018 mW (no bar)
   * - wrap stall saturation, RTL and both top netlists
     - pass, both faults refused
     - pass, both faults refused
   * - scan chains
     - 5,565 flops in the slice, 14,602 at the top, each on one chain
     - 5,561 and 14,560

The routed pictures are drawn from the working build's DEFs, which equal the release run's:
``doc/images/l1d_base_routed.png``, ``doc/images/l1d_slice_base_routed.png``,
``doc/images/l1d_1100_routed.png``, ``doc/images/l1d_slice_1100_routed.png``, and the spare groups in
``doc/images/l1d_base_spares.png`` and ``doc/images/l1d_slice_base_spares.png``.

CI
==

CI (``.ci/run``, ``make ci``) passed on commit ``72d3136`` in a clean clone with an empty HOME, in
1,496 s. It ran at the lowest priority beside the release run, so its time on an idle machine is still
not measured. The mutants check of the 1.0 GHz product's copy caught 29 of 30 mutants.

Open and weak
=============

* The release run wrote ``runs/signoff.csv`` (``--record``) rather than comparing against it, and no
  run with ``--release`` followed, so the release bars were not applied to these layouts.
* CI's time on an idle machine is not measured (finding N4); the only figure, 1,496 s, was taken beside
  the release run.
* The grade's top has +12.3 ps of setup, 16.1 ps less than in release 1.4, on an ``l2_fill_data`` wire
  that the flow read at +24.0 ps. Its slice has +42.2 ps, 15.7 ps less, through a kept port buffer.
* The 1.0 GHz top's lane ready path gained 33.8 ps over release 1.5 for no traced cause, and the mended
  slice synthesized to 472 more cells than release 1.2's RTL for a one-term change of the sweep's
  grant, also not traced.
* The block's cell power is 0.114 mW under its 40.33 mW bar. Release 1.5's record gives 0.165 mW as the
  spread of the top's cells between layouts that differ only in their slice views, so a later layout
  can miss the bar; ``make block-power`` then fails.
* Each product's ``cases`` run reads its cases from the copy of release 1.5 or 1.3, which the bench's
  patches name, so ``make ports-source`` and ``make ports-1100-source`` write those copies too.
* The port tests' list handling takes only the tests that both products' benches share, and the hunk
  that calls it after reset has no context lines of its own, so it is the part of
  ``eco/ports/bench.patch`` most likely to break on a later change of the bench.
* ``reset_ready`` covers eight phases of the fall. A rise too close to an edge to be sampled (the
  first ready at edge 47) does not occur in the simulation without delays, and a beat at edge 4 is
  offered only by the L2 model's reset lag. ``sweep_latency`` covers two crossings, four slices and two
  rates. The bench stops after 20 errors, and the merged entry gives 14 without the mend.
* No drawn mutant fell into the mended logic; the three hand-made faults were caught.
* With ``ROW_CLOSE_MARGIN`` unset the script sets the same strips as before, which was read in the
  script, not shown by rebuilding release 1.2's top. ``make eco`` and the release 1.3 digests were not
  run in this release; release 1.4's and 1.5's layouts are rebuilt against their digests only at
  commit ``6a118a6``.
* Findings M4 and M5 stay listed, and ``signoff/pending`` keeps release 1.1's two power misses,
  unchanged.
* No locked limit misstates a requirement.
