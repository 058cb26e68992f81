===========
Release 1.3
===========

Release 1.3 adds the read-only register ``WRAP_STALL`` at offset 0x020 as a functional ECO on release
1.2's routed top (Trentonite-L1D specification, section Release 1.3 ECO). The RTL, the bench and every
script that builds release 1.2 are unchanged. The change to the RTL, the reference model, the bench and
the cases is in ``eco/``, and ``make -f tools/eco.mk final`` makes the ECO's top in ``build/l1d_eco``
from release 1.2's routed database. The slice is release 1.2's. The ECO itself (cones, cells, nets,
trials, repair, and the flow's timing against sign-off's) is recorded in ``runs/eco_wrap_stall.rst``.

Release 1.3 is commit ``0c9f9c8``. Its release run below gave SIGNOFF PASS for the slice, release 1.2's
top and the ECO, and every own check passed. The commits after it add records and two analysis scripts
(``tools/timing_gap.mk``, ``flow/scripts/flat_worst_path.sh``) that ``make signoff`` does not run.

Release run
===========

A clean clone of commit ``0c9f9c8`` in a new folder, with ``build`` linked to an empty folder under
``/var/cache``, ran ``make signoff SIGNOFF_FLAGS=--release`` end to end with nothing else on the
machine. It started at 12:38:42 UTC and ended at 14:34:56 UTC, a wall time of 6,974 s (1 h 56 min), with
exit status 0. It laid out all three levels from committed files, passed the start check
(``eco/start.sha256``), gave the three verdicts below, and ran every own check and the ECO's checks.
Its slice, release 1.2 top and ECO DEFs and the ECO's netlist equal those of the working build byte for
byte, so the figures of the working build's runs stand for the release's.

.. code-block:: text

   ECO START PASS l1d.def 9f07cfeb00de39be33fd96f7c3ee2458679976cc09b88aa7109805a947cd22f0
   SIGNOFF PASS l1d_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS l1d: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  frozen       7 of 7 items passed, 210 s
           note: placement: frozen.except allows 79 changes
           note: clock_tree: frozen.except allows 36 changes
   PASS  goals        14 of 14 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS l1d_eco: 31 passed; not applicable: antenna, rebuilt, faults
   RULE CHECK l1d_slice PASS / RULE CHECK l1d PASS / SHARE CHECK PASS
   CLOCK TREE l1d_slice SS PASS / CLOCK TREE l1d SS PASS
   CLOCK TREE l1d_slice FF PASS / CLOCK TREE l1d FF PASS
   SCAN SHIFT PASS l1d_slice / SCAN SHIFT PASS l1d (chain 33 length 2100, mismatches 0)
   RESET X PASS l1d_slice / RESET X PASS l1d / FLAT TIMING PASS
   MODEL CHECK slow PASS / MODEL CHECK typical PASS / MODEL CHECK fast PASS
   SDC CHECK PASS l1d_func: worst setup slack at SS 53.374 ps resolved against 53.374 ps original (+0.000)
   WRAP STALL SATURATION PASS rtl / netlist build/l1d_eco/synth/l1d.v / netlist build/l1d_eco/final/l1d.v

(Excerpt of the run's log, lines joined with ``/``. Every planted fault of the own checks was refused
as well; the fault runs print FAIL lines for the faults they plant, such as ``ECO START FAIL`` and
``MODEL CHECK fast FAIL``, and pass.)

Earlier attempts in this release's work did not complete: one stopped in the hand-off on 27 clock-trunk
lengths below M6 (trial e5, fixed), and one when the disk filled with other runs beside it. Each call of
``make signoff`` after the first in one build rewrites the slice's views and so lays out the top and the
ECO again; the release run is a single call in an empty build.

.. image:: ../doc/images/l1d_routed.png
   :width: 560

The ECO's routed top, drawn by ``make -f tools/top.mk picture`` from the release run's final DEF and
scaled to 560 pixels. The pink vertical wires over the second slice of the north row are nets that run
from the north edge's L2 pins to the spine, the fill data among them (finding L5). The slice's routed
picture is release 1.2's (``doc/images/l1d_slice_routed.png``), since the slice did not change.

Worst paths
===========

The worst setup path at SS and the worst hold path at FF in the functional mode, from the release run's
``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt`` of each level (times in ns):

.. code-block:: text

   l1d_slice, setup at SS
   Startpoint: epoch_current[0] (input port clocked by clk_core)
   Endpoint: u_replace.tree[28][1]$_SDFFE_PP0P_
                                           1.1092   data required time
                                          -0.9602   data arrival time
                                           0.1490   slack (MET)

   l1d_slice, hold at FF
   Startpoint: u_tag.tag_wdata[112]$_DFF_P_
   Endpoint: u_data.data_wdata[78]$_DFF_P_
                                           0.1224   data required time
                                          -0.1296   data arrival time
                                           0.0073   slack (MET)

   l1d (release 1.2, the ECO's start), setup at SS
   Startpoint: l2_req_ready (input port clocked by clk_core)
   Endpoint: u_l2_arb.l2_req_id[3]$_DFFE_PP_
                                 0.5500    1.0115 v input external delay
                                           1.3424   data required time
                                          -1.2882   data arrival time
                                           0.0543   slack (MET)

   l1d (release 1.2), hold at FF
   Startpoint: u_fill_router.gen_entry[0].stored_data[87]$_DFF_P_
   Endpoint: u_fill_router.fill_data[87]$_DFF_P_
                                           0.3137   data required time
                                          -0.3160   data arrival time
                                           0.0023   slack (MET)

   l1d_eco (release 1.3), setup at SS
   Startpoint: l2_req_ready (input port clocked by clk_core)
   Endpoint: u_l2_arb.l2_req_id[3]$_DFFE_PP_
                                 0.5500    1.0124 v input external delay
                                           1.3425   data required time
                                          -1.2891   data arrival time
                                           0.0534   slack (MET)

   l1d_eco (release 1.3), hold at FF
   Startpoint: u_fill_router.gen_entry[0].stored_data[87]$_DFF_P_
   Endpoint: u_fill_router.fill_data[87]$_DFF_P_
                                           0.3137   data required time
                                          -0.3160   data arrival time
                                           0.0023   slack (MET)

At SS the slice's worst hold path is the input ``req_wdata[67]`` into ``u_in.g_entry[1].wdata[67]``
(+10.3 ps), and the top's is the input ``l2_fill_data[156]`` into
``u_fill_router.gen_entry[1].stored_data[156]`` (+10.0 ps in release 1.2, +10.1 ps in the ECO). The
top's setup paths at SS are release 1.2's: the ECO moved the arrival that the input's budget refers to
by 0.9 ps.

Bench
=====

The patched bench reads ``WRAP_STALL`` against the patched model in four of its twelve runs. The model
bounds each read by the counts at its start and end. Run ``epoch`` plays row E1's sequence: 255
acquires on lane 0 while lane 1's missing stores hold slice 5's sweep, 1,000 cycles with the sweep busy
and the count unchanged, then one acquire that waits 77 cycles, counted cycle for cycle. Run ``ahb``
reads all 1,015 offsets from 0x024 to 0xFFC (0 with no wait state) and ``STATUS`` and ``WRAP_STALL``
back to back in both orders at four clock ratios. Runs ``reset_core`` and ``reset_fabric`` reset each
domain in mid-count and mid-read and read in the first cycle after each reset. All runs together take
4.6 s of simulation.

The sign-off bench may not reach inside the design, so saturation has a bench of its own,
``tb/l1d_wrap_stall_tb.sv`` in the patch, run by ``make wrap-stall-saturation``. It loads 0xFFFF_FFF0
into the count by register name, on the RTL and on the synthesized and routed netlists, and reads
0xFFFF_FFFF after a wait of 78 cycles. Its fault run refuses a count that wraps and a routed netlist with
the top flop's D pin tied low (both read 0000003e).

Coverage of the patched copy reached 99.7% of lines and 99.4% of branches. The saturating arm of the
count (``l1d_perf_counters.sv`` line 140) is one of the two branches left, since only the saturation
bench reaches it. The mutants check caught 29 of 30 and 20 of 20. Its draw put no mutant in the new
logic, so 14 were built by hand and run once, outside the checks. The 12 that break the counting rule,
the decode, the answer's select, the reset or enable, or a count bit were caught. Two survive the
sign-off bench and are caught only by the saturation bench: the saturation test removed, and its
all-ones constant changed.

Sign-off
========

The ECO's whole run, in the working build on commit ``6a2b6d6`` and again in the release run with the
same figures:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 79 changes
           note: clock_tree: frozen.except allows 36 changes
   figures: ... setup_slack_ns=0.053374 hold_slack_ns=0.002261 ... cell_power_mw=12.787
   SIGNOFF PASS l1d_eco: 31 passed; not applicable: antenna, rebuilt, faults

The own checks on the same layout, with release 1.2's slice, include flat timing across the hierarchy:
setup +63.2 ps and hold +2.0 ps at SS in the functional mode (+0.1 ps in release 1.2, finding L4), hold
+2.3 ps at FF, and +5.5 ps at FF in the shift mode. Flat timing read the top's hand-off parasitics,
which are extracted as sign-off extracts them. ``make own-checks TOP_BUILD=build/l1d_eco`` ended with
status 0 in the working build and again in the release run (every check and every planted fault, the
clock gates' verdict with 87 gates among them), and ``make eco-checks`` passed the start digests, the
saturation bench on the RTL and both netlists, and both their fault runs.

.. list-table::
   :header-rows: 1

   * - Goal
     - Bar
     - ECO
   * - start cells moved
     - 0
     - 0
   * - cells added
     - at most 528 (1.5 x 352 cells of the cones)
     - 429
   * - setup at SS
     - at least +31.1 ps
     - +53.4 ps
   * - hold at SS and FF, both modes
     - met
     - +2.3 ps at FF, +10.1 ps at SS
   * - placed cells
     - at most 50,000
     - 48,548 (48,198)
   * - block cell power at TT
     - at most 40.13 mW
     - 40.03 mW on the patched bench's workload (goal met), 40.12 mW on release 1.2's (section Power)

Power
=====

Sign-off's power runs the bench's workload run on the final netlist. The patched bench ends that run
with one more register read, of ``WRAP_STALL``, which adds quiet cycles and lowers the average. On the
last layout sign-off read the top's cells at 12.787 mW with the patched bench, and 12.878 mW in a run
of its ``power`` check alone with release 1.2's bench and the patched RTL, outside the checks. The rise
over release 1.2's 12.857 mW, counted on the same workload, is 0.021 mW, and the block's 40.12 mW is
within the 40.13 mW of the goal. The goal itself is judged on the patched bench's run (40.03 mW). The
layout of trial e4 read 12.874 mW on release 1.2's bench.

The ``frozen`` check kept ports, pins, pin order, outline, the placement of every start cell and the
clock tree, apart from the 79 removed gates and the 36 new cells of the clock tree (two gates, two clock
buffers, 32 flops). In the whole run of trial e4, ``equiv`` proved the final netlist equal to the
resynthesized patched RTL and ``rtl`` matched it to the patched Verilog.

Findings of the reading of release 1.2
======================================

* **L1** (``make signoff`` never run end to end from a clean checkout): closed by the release run
  above, with its wall time, exit status and the three verdicts.
* **L2** (no worst-path excerpts or picture in the release record): this record has both, for each
  level, in sections Release run and Worst paths.
* **L3** (the flow's figure up to 14 ps above sign-off's): the ECO's timing agrees with sign-off's
  within 0.1 ps. The parts of the gap, measured on release 1.2's final top, are in
  ``runs/eco_wrap_stall.rst``, section The flow's timing against sign-off's: the router's extraction
  reads the worst setup path 13.4 ps better and hold at FF 6.7 ps better, the flow's written port
  references read it 12.1 ps worse, and derates and the slice model add nothing.
* **L4** (flat timing hold at SS of +0.1 ps): the path is the L2 fill input ``l2_fill_data[156]``,
  through its input buffer ``input96`` and ``rebuffer5141``, into
  ``u_fill_router.gen_entry[1].stored_data[156]``, whose clock arrives at 477.9 ps behind the fill
  entry's clock gate. The input's hold budget is referred to a register at the mean clock arrival; in
  flat timing of release 1.2 that was ``u_slice_6/u_store.mreq_wdata[112]`` at 389.5 ps, and of the ECO
  ``u_req_xbar.gen_bus[3].stored_addr[22]`` at 391.3 ps, since the ECO's 32 later-clocked flops raise the
  mean. The path's own delays did not change, and its slack went from +0.1 to +2.0 ps by that 1.8 ps.
  (``flow/scripts/flat_worst_path.sh`` on the release run's sign-off folders, func at SS.)
* **L5** (9,116 gcell edges over the adjusted capacity in release 1.2's global route): row b8 of
  ``runs/runs.rst`` gives where they lie. Seven in eight are vertical, over the north row's second
  slice, where nets of the north edge's L2 pins cross the slice to the spine; the rest lie in
  the spine. The ECO's own routing left 64 (row e6).
