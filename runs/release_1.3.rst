===========
Release 1.3
===========

Release 1.3 adds the read-only register ``WRAP_STALL`` at offset 0x020 as a functional ECO on release
1.2's routed top (Trentonite-L1D specification, section Release 1.3 ECO). The RTL, the bench and every
script that builds release 1.2 are unchanged. The change to the RTL, the reference model, the bench and
the cases is in ``eco/``, and ``make -f tools/eco.mk final`` makes the ECO's top in ``build/l1d_eco``
from release 1.2's routed database. The slice is release 1.2's.

The ECO's last layout was built from commit ``6c9729b``. Its figures below come from the ECO's own
reports, from a sign-off run of that layout with ``--only`` (size, slack, placement, routing, power,
ir, frozen and goals) and ``--record``, and from a whole sign-off run of it in the working build on
commit ``6a2b6d6``, which gave SIGNOFF PASS with 31 checks passed, the record among them. An earlier
whole run judged the layout of trial e4 below. The release run of
``make signoff`` from a clean checkout is described in section Release run.

Start
=====

Make rebuilt release 1.2's top from the frozen scripts. Its DEF, netlist and SPEF equal the digests in
``eco/start.sha256``, and ``make -f tools/eco.mk start-fault`` shows the check refusing a DEF with one
planted line:

.. code-block:: text

   ECO START FAIL l1d.def: 10d5546b32e0..., release 1.2 has 9f07cfeb00de...
   ECO START PASS l1d.v 68973645ea3c...
   ECO START PASS l1d.spef 80afec0829022...
   ECO START FAULT PASS: the check refused a DEF with one planted line

Netlist, placement and routing
==============================

Synthesis of the patched RTL gave 31,505 cells (31,237 for release 1.2). The cones of the 34 added
registers and clock gates and of the 39 changed registers hold 318 gates, so the ECO may add 528 cells.
79 gates of the old cones were left without a load and removed. All 355 new cells were placed within
7.1 um of their targets with no start cell moved, and the router closed the 563 nets that were routed
again with no violation.

Five trials decided the method:

* With the targets held 3 um from the slices' pin edges, the AHB cones' cells filled the spine's first
  rows above the south-west slice, where the channel's nets come up to its pins. The router stopped with
  902 violations, all between (90, 190) and (110, 210) um. With 10 um it closed with none.
* Taken from the roots of their buffer trees, the leaves ran far. The reset register's net reached the
  counter over hundreds of microns, and the first ECO missed setup at the counter by 278 ps. Each new
  load now takes the nearest branch of its leaf's buffer tree.
* The first whole sign-off run failed ``electrical`` and ``clocks``. The 34 scan-enable pins of the new
  flops and gates gave the counters' branch of the scan-enable tree 0.45 ns of slew, and each clock gate
  driving its 16 flops alone gave their clock pins 81 ps at TT against 60 ps. A buffer of their own
  for the scan enable and a clock buffer behind each gate mended both.
* A fan-out of 31 in the counter's cone came to 0.353 ns. The repair now mends slew over 270 ps at the
  new cells, as the flow's own stages aim.
* With the gates on the counters' leaf net, the gate and its clock buffer left the new flops 54 ps
  after the latest of the other registers, and the project's clock check read 102.6 ps of skew across
  the hierarchy at SS against 100 ps. On the net ahead of that leaf's buffer the skew was 68.8 ps.
* That net is a clock trunk, and the router ran 27 lengths of it below M6, which the rule check
  refuses and which stopped the first release run in its hand-off. Every routing stage of the ECO now
  holds the trunks to M6 and M7 as the flow does. The rule check then found none, and the skew is
  72.5 ps at SS and 43.0 ps at FF, with 503.2 ps and 309.9 ps of insertion (48.7 ps and 479.3 ps at SS
  in release 1.2).

The saturating counter's logic was written twice. With the saturation found from each half (two gate
levels), synthesis read -1.8 ps where the plain compare read -44.6 ps, but the layout's repair needed
130 cells against 97, so the plain compare stayed.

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

Timing and repair
=================

The ECO times each mode at each corner in a session of its own, in OpenROAD's timer on the stage's DEF,
with OpenRCX's extraction of that DEF and the constraints read as sign-off reads them. Three
differences had to go before its figures agreed with sign-off's:

* The flow's sessions read the stage's own constraints before the project's, and read hold at the L2
  fill ports 10 ps better than sign-off.
* The router's extraction of its own database read hold at FF 7 ps better than OpenRCX on the DEF.
* The router's timer takes a different register as the reference of the output ports, and read the L2
  outputs 8.5 ps worse.

The kit's clock gate passes no rising edge while its test enable holds it open, so the registers behind
the gates go untimed in the shift mode. The sessions read copies of the register libraries without that
arc's condition (``make -f tools/eco.mk liberty``), and then agreed in the shift mode as well.

The repair ran two rounds. The first found the counter 230 ps short at SS, 34 pins of new cells over
270 ps of slew, and the first added scan flop 15.6 ps short of hold at FF, behind the chain's last flop
on a free-running leaf. It buffered and sized the new cells alone and put two BUFx2 ahead of that flop.
The second round found the counter at +31.1 ps and sized it again, and the third timing found nothing
to repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2, the ECO's sessions
     - ECO, its own sessions
     - ECO, sign-off
   * - setup at SS, func
     - +54.3 ps
     - +53.4 ps
     - +53.374 ps
   * - hold at SS, func
     - +10.0 ps
     - +10.1 ps
     - +10.092 ps
   * - setup at FF, func
     - +173.9 ps
     - +174.0 ps
     - +174.035 ps
   * - hold at FF, func
     - +2.3 ps
     - +2.3 ps
     - +2.261 ps
   * - setup at SS, shift
     - +7,331.3 ps
     - +7,224.9 ps
     - +7,224.928 ps
   * - hold at SS, shift
     - +10.0 ps
     - +10.1 ps
     - +10.092 ps
   * - setup at FF, shift
     - +7,622.4 ps
     - +7,567.3 ps
     - +7,567.296 ps
   * - hold at FF, shift
     - +2.3 ps
     - +2.3 ps
     - +2.261 ps

Every figure of the ECO's sessions is within 0.1 ps of sign-off's (finding L3 allows 5 ps). The worst
paths are release 1.2's own: ``l2_req_ready`` into the L2 arbiter for setup and the L2 fill registers
for hold.

Sign-off
========

The whole run of the last layout:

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
status 0 (every check and every planted fault, the clock gates' verdict with 87 gates among them), and
``make eco-checks`` passed the start digests, the saturation bench on the RTL and both netlists, and
both their fault runs.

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

Release run
===========

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout did not complete in this release's work,
and release 1.3 is not signed off as a release:

* A clean clone of commit ``94f51ee`` built every level with ``make signoff-layout`` (16 minutes). Its
  slice and release 1.2 top equal the working build's and ``eco/start.sha256``, and its ECO's DEF,
  netlist and SPEF equal the working build's byte for byte.
* ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit ``656f592`` laid out every level
  and stopped in the hand-off, where the rule check found 27 lengths of a clock trunk below M6 on the
  ECO's top (trial e5). Its second call of the slice's hand-off had rewritten the slice's views, so the
  top and the ECO were laid out again, as every second ``make signoff`` in one build does.
* The same in a clean clone of commit ``6c9729b`` passed the start check and rebuilt the ECO's DEF and
  netlist equal to the working build's, then stopped when the disk filled while it copied the ECO's
  GDS, with other runs of this work beside it.

The sign-off verdicts of the last layout therefore come from the working build, where the whole run
of the ECO gave SIGNOFF PASS. The slice and release 1.2's top were not run again there, and their
verdicts are those of release 1.2.
