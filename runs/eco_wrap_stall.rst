=============================
ECO: the wrap stall counter
=============================

The record of the functional ECO that makes release 1.3's top from release 1.2's routed top
(Trentonite-L1D specification, section Release 1.3 ECO). ``make -f tools/eco.mk final`` runs it stage by
stage; ``runs/release_1.3.rst`` gives the bench, the sign-off runs and the release run. The layout
below was built from commit ``6c9729b``, and the release run of commit ``0c9f9c8`` rebuilt it byte for
byte. Its sign-off figures come from that release run's whole run of the ECO
(``build/signoff/l1d_eco.full``) and of release 1.2's top (``build/signoff/l1d.full``).

Cells and nets
==============

.. list-table::
   :header-rows: 1

   * - Figure
     - Count
     - Source
   * - registers and clock gates added
     - 34 (32 count flops, 2 clock gates)
     - ``build/l1d_eco/reports/cones.txt``
   * - registers changed
     - 39 (``eco/changed_registers.txt``)
     - ``cones.txt``
   * - gates in the cones of both
     - 318, so the cones hold 352 cells and the ECO may add 528
     - ``cones.txt``
   * - cells added by the netlist stage
     - 355: the 352 of the cones and three buffers, one behind each clock gate and one for the new
       cells' scan enable
     - ``build/l1d_eco/reports/netlist.txt``
   * - cells added by the repair
     - 74, two of them hold buffers
     - sign-off's count less the netlist stage's
   * - cells added
     - 429
     - sign-off ``cells_added``
   * - cells removed
     - 79 gates of the old cones left without a load
     - sign-off ``cells_removed``, ``netlist.txt``
   * - start cells resized
     - 0 (the repair sized new cells only)
     - sign-off ``cells_resized``
   * - start cells moved
     - 0
     - sign-off ``cells_moved``
   * - nets rerouted
     - 1,048 nets whose wires differ from the start's. The ECO's routing stage routed 563 again; the
       others changed in the repair rounds' routing or as neighbours of new wires, which this record
       does not tell apart
     - sign-off ``nets_rerouted``, ``netlist.txt``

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
registers and clock gates and of the 39 changed registers hold 318 gates, 352 cells with the added ones,
so the ECO may add 528 cells.
79 gates of the old cones were left without a load and removed. All 355 new cells were placed within
7.1 um of their targets with no start cell moved, and the router closed the 563 nets that were routed
again with no violation.

Six trials decided the method:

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


Before and after
================

Both columns come from the release run's whole sign-off runs of release 1.2's top and of the ECO.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3 (ECO)
   * - synthesized cells, registers
     - 31,237, 14,528
     - 31,505, 14,560
   * - placed cells, cell area
     - 48,198, 9,130.5 um2
     - 48,548, 9,172.3 um2
   * - wire length, vias
     - 1,457,779 um, 714,045
     - 1,464,204 um, 723,096
   * - setup at SS, func
     - +54.263 ps
     - +53.374 ps
   * - hold at SS and FF, func
     - +10.016 ps, +2.258 ps
     - +10.092 ps, +2.261 ps
   * - setup at SS, shift
     - +7,331.3 ps
     - +7,224.9 ps
   * - clock skew, port skew (sign-off)
     - 47.0 ps, 24.4 ps
     - 64.7 ps, 36.8 ps
   * - worst clock slew
     - 28.3 ps
     - 28.3 ps
   * - top cell power at TT
     - 12.857 mW
     - 12.787 mW on the patched bench's workload, 12.878 mW on release 1.2's
   * - IR drop
     - 0.842%
     - 0.839%
   * - router violations, rule-check violations
     - 0, 0
     - 0, 0

The flow's timing against sign-off's (finding L3)
=================================================

On the layouts of release 1.2's work the flow's own setup figure lay up to 14 ps above sign-off's. The
trial tops of that work were not kept, so the parts were measured on release 1.2's final top.
``make -f tools/timing_gap.mk`` times it in the functional mode at SS and at FF, one session a corner,
and changes one input at a time against sign-off's way of reading it (``build/timing_gap/timing_gap.txt``,
run on commit ``0c9f9c8``'s working build, whose release 1.2 top equals the release run's):

.. list-table::
   :header-rows: 1

   * - Session
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - sign-off's way: OpenROAD's timer, OpenRCX on the DEF, the project's SDC
     - +54.3 ps
     - +10.0 ps
     - +2.3 ps
   * - the router's own extraction of its database
     - +67.7 ps
     - +11.5 ps
     - +9.0 ps
   * - the flow's written SDC, with its own port reference pins
     - +42.2 ps
     - +18.4 ps
     - +2.3 ps
   * - the router's timer, with or without the flow's table delay setting
     - +45.5 ps (the L2 request outputs)
     - +9.9 ps
     - +2.2 ps
   * - the flow's final report (both corners in one session, its own extraction, SDC and timer)
     - +57.1 ps
     -
     - +9.0 ps
   * - sign-off
     - +54.263 ps
     - +10.016 ps
     - +2.258 ps

As far as this comparison shows it, the gap consists of:

* **Parasitics**, the largest part. The router's extraction of its own database reads the
  ``l2_req_ready`` path 13.4 ps better than OpenRCX on the DEF, which sign-off's extraction matches, and
  hold at FF 6.7 ps better. The flow's final report reads hold at FF at exactly that figure (+9.0 ps).
* **The port references.** The flow's written SDC refers each input delay to one register's clock pin
  (for ``l2_req_ready``, a response buffer's register) where the project's SDC takes the mean arrival
  of the registers. That reads the same path 12.1 ps worse, and hold at SS 8.4 ps better.
* **The timer.** The router's timer reads the L2 request outputs 8.8 ps worse, through its own choice
  of reference register. The flow's table delay setting changed no figure on this top.
* **Derates**: none. Every session reads the same derates (5% on cells and nets, 10% on the macros),
  in the project's and the flow's SDC alike.
* **The slice model**: none. Every session reads the slice's Liberty views that sign-off reads, each
  written in a session of its own corner.

On this top the first two nearly cancel, and the flow's final report lies 2.8 ps above sign-off; on the
trial tops the balance differed. The ECO therefore times every stage in sign-off's way, and its own
figures agree with sign-off's within 0.1 ps (section Timing and repair).
