===================================
Trentonite-L1D integration notes
===================================

Trentonite-L1D is delivered to chip integration as one hard block, the top
``l1d`` with its eight ``l1d_slice`` partitions placed inside it. The die is
420.864 x 483.3 um. The block routes its signals on M2 to M7, carries only
supply on M8 and M9, and leaves one M7 track in four over the whole block and
one M6 track in four over each slice row free for nets of the compute unit
that cross it. Its ports are specified in Trentonite-L1D interface, and its
design in Trentonite-L1D specification.

The RTL is frozen, and an RTL change now needs a reason from a report, a
review or a failing test. The slice has been routed and has passed sign-off,
and its views are delivered. The top has been routed and closes timing with
the slice's views, but it has not been signed off and its views are not yet
delivered. Figures of the top below come from its routed database, and items
still open are marked planned or estimated.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Clock
     - ``func``
     - ``shift``
     - Notes
   * - ``clk_core``
     - 1.0 GHz
     - 100 MHz
     - Core, slices, L2 port, LSU and writeback lanes.
   * - ``clk_fabric``
     - 250 MHz
     - 100 MHz
     - AHB slave only, asynchronous to ``clk_core``.

Both clock pins are on M7 on the south edge. The block's insertion delay from
the ``clk_core`` pin to any register is at most 600 ps, and its skew at most
100 ps. The routed block measures 489 ps of insertion and 51 ps of skew at SS,
and 307 ps and 42 ps at FF. The chip's clock tree must balance the block's
neighbours on ``clk_core`` against that insertion, because the port budgets are
counted from the clock edge at the pin. The two clocks are asynchronous, and
each crossing between them inside the block goes through a two-flop
synchronizer. Setup uncertainty is 30 ps and hold uncertainty 8 ps.


Resets
======

``rst_core_n`` and ``rst_fabric_n`` are active low and may be asserted
asynchronously, alone or together, at any time. Each must be held low for at
least 20 ns. The block synchronizes each reset into its domain and into
the other domain where a crossing needs it, so no reset sequencing is needed
outside.

The L2 neighbour must share ``rst_core_n``, because a transfer outstanding on
the L2 port at a core reset is abandoned by both sides. The AHB master must
share ``rst_fabric_n``. After ``rst_core_n`` rises the block clears its tags
and raises ``lsu_req_ready`` about 45 ``clk_core`` cycles later (est.). The LSU
must wait for ``lsu_req_ready`` rather than count cycles. What each reset does
at the ports is given in Trentonite-L1D interface, section Resets.


Ports and pin edges
===================

Each group of ports lies on the edge that faces its neighbour.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 12 38

   * - Edge
     - Neighbour
     - Pins
     - Layers
     - Clock
     - Budget outside the block (``func``)
   * - west
     - LSU
     - 816
     - M4, M6
     - ``clk_core``
     - inputs 450 ps, ``lsu_req_ready`` 400 ps
   * - east
     - register file
     - 548
     - M4, M6
     - ``clk_core``
     - outputs 400 ps
   * - north
     - L2
     - 465
     - M5
     - ``clk_core``
     - 550 ps each way
   * - south
     - AHB master
     - 86
     - M5
     - ``clk_fabric``
     - 2.0 ns each way
   * - south
     - clocks, resets, scan
     - 85
     - M5, clocks on M7
     - both
     - scan ports 2.0 ns in ``shift``

The block assumes that each input is driven by a ``BUFx2_ASAP7_75t_L`` and
that each output drives 10 fF. Each output is driven from a register inside
the block, and no path runs from an input port to an output port. The
writeback lanes have no ready, so the register-file neighbour must take a
writeback in each cycle in which ``wb_valid`` is 1.

The LSU and writeback pins lie on the west and east edges within the height
of the spine (y = 191.776 to 291.584 um), where their queues are placed. The
816 west pins take 8.2 pins per um of that span. The L2 pins lie on the north
edge within 110 um of its middle, over the columns of the L2 arbiter and fill
router, and the AHB, reset and scan pins on the south edge within 150 um of
its middle. ``clk_core`` and ``clk_fabric`` are at x = 211.216 um and
211.728 um, in the centre channel of the south row. The exact pin positions
will be given in the block's LEF.


Routing over the block
======================

Nets of the compute unit may cross the block on the reserved tracks.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Layer
     - Direction
     - Free for chip nets
   * - M6
     - horizontal
     - One track in four over each slice row, at y = 0.016 + 0.256 k um in
       the block's frame (729 tracks a row). Each slice reserves
       y = 0.016 + 0.256 k um in its own frame, and both rows put these on the
       same top tracks.
   * - M7
     - vertical
     - One track in four over the whole block, at x = 0.208 + 0.256 k um
       (1,644 tracks).
   * - M8, M9
     - horizontal, vertical
     - None. They carry the block's supply mesh.

The top keeps the same M6 tracks free across the channels and the west and
east margins of each row by routing obstructions, so a net can cross a whole
slice row on M6. The spine between the rows has no reserved M6 tracks. The
rule check counts 0 shapes on the slice's reserved M6 tracks and 0 on the
top's reserved M7 tracks. It does not count the top's M6 shapes in the
channels and margins, so those have not been checked on the routed top.

Integration hazards
-------------------

The routing obstructions that keep the reserved tracks free during routing
are deleted by the flow's final stage (the slice's final report reads
"Deleted 729 routing obstructions", and the routed block holds none on M7).
The routed shapes still leave the tracks empty. The slice's abstract is
written from the routed database with every occupied layer covered, however,
so its obstruction covers M6 over the slice, from 1 um above its pin edge, and
shows no free track. The
block's abstract, written in the same way, would cover M6 and M7 whole as
well. A chip router that reads such an abstract cannot use the reserved
tracks at all.

A chip net that crosses a slice must therefore be given the reserved tracks by
the integrator's own blockage. The abstract's M6 obstruction over each slice,
and its M7 obstruction over the block, are replaced by routing blockages that
cover every track but the reserved ones listed above, each reserved track
left open for its 0.032 um width. Chip nets over the block are then held to
the reserved tracks, and the chip's routed database should show no chip shape
over the block off them.

The slices must stand on the column step of 2.304 um and the south row at the
track phase given in Trentonite-L1D specification, section Sizes and margins.
A slice column at x = 7.680 um put each M3 pin 0.012 um off the top's M3
tracks, and the router found no access point for 6,512 pins.


Power
=====

The block has one supply and one ground net, ``VDD`` and ``VSS``, with pins
on M9. Supply enters from bumps at a 50 um pitch for each rail, and the
block's power sources are the strap areas under the bump pads, so the chip's
bump map must place bumps of both rails at that pitch over the block
(positions planned). Each slice has its supply pins on M6, as groups of three
minimum-width wires on the three free tracks of each group of four, and the
top's M7 straps are drawn on the free tracks in the same way, so no wide wire
runs beside a reserved track.

The static drop limit is 3% per rail inside the block, measured from its bumps,
shared as 0.75% in each slice and 2.25% at the top. Any drop ahead of the bumps
belongs to the chip. For IR analysis each of the 32 data macros counts 4 mW and
each of the 32 tag macros 1 mW at 1 GHz, 160 mW in all. Each slice measures a
static drop of 0.599% against its 0.75% share, and draws 46.07 mW on the
workload run at TT, 42.69 mW of it in the macros (an estimate on the
typical-only macro views). The drop analysis counts the macros with these
Liberty figures, above the 20 mW a slice given here. The top adds 0.543% on
VDD and 0.863% on VSS from the bump points, 1.139% and 1.462% for both levels
together, and the whole block draws 381.5 mW on the workload run at TT.

The slice's abstract gives each M6 supply pin wire as abutting segments, one
for each via to the slice's own M5 straps, with the via at the segment's
middle. A drop analysis that feeds a pin shape's current at its centre then
sees the current where the slice draws it. A whole wire as one shape put each
slice's 46 mW into the middle of its minimum-width wires and read 3.86% at the
top.


Scan
====

The block has 40 scan chains. ``scan_in[n]`` and ``scan_out[n]`` are the two
ends of chain n.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Chains
     - Registers
     - Flops a chain
   * - 4s to 4s+3
     - slice s, for s = 0 to 7
     - 1,392, 1,390, 1,390, 1,389
   * - 32 to 38
     - the top's ``clk_core`` registers
     - 2,041, 2,039, then 2,040 each
   * - 39
     - the top's ``clk_fabric`` registers
     - 48

In ``shift`` both clocks run at 10 ns and ``scan_en`` is 1, and the scan ports
have a 2.0 ns budget outside the block. Chain 39 is timed on ``clk_fabric``
and the other chains on ``clk_core``. Every chain ends on a register that
reset sets, so ``scan_out`` is known after reset in ``func``. ``scan_en`` is also the test enable of
each clock gate, so it must be held at 0 in ``func``.


Delivered views
===============

The slice's views are delivered to the top's build, which places the slice
eight times.

.. list-table::
   :header-rows: 1
   :widths: 16 54 16 14

   * - View
     - Content
     - Corners, modes
     - Status
   * - GDS
     - Routed layout of the slice, merged into the top's GDS.
     -
     - delivered
   * - LEF
     - Abstract with outline, pins, supply pins and obstructions covering
       M1 to M6 whole (section Integration hazards), but for a 1 um band at
       the pin edge, where M3 to M5 give the drawn shapes: each pin's own
       wires as part of the pin, the others as obstruction.
     -
     - delivered
   * - Liberty
     - Timing model of the slice at its ports.
     - slow, typical, fast
     - delivered
   * - netlist
     - Routed Verilog netlist with the four scan chains stitched.
     -
     - delivered
   * - SPEF
     - Parasitics extracted from the routed slice.
     -
     - delivered
   * - SDC
     - Clock, port budgets and exceptions of the slice.
     - ``func``, ``shift``
     - delivered

The top's GDS, netlist, SPEF and SDC are written by the flow and signed off.
Its abstract LEF and Liberty model have not been written.

.. list-table::
   :header-rows: 1
   :widths: 16 54 16 14

   * - View
     - Content
     - Corners, modes
     - Status
   * - GDS
     - Layout of the top with the eight slices merged in.
     -
     - delivered
   * - LEF
     - Outline, pins, supply pins and obstructions, with the reserved tracks
       left open.
     -
     - planned
   * - Liberty
     - Timing model of the block at its ports.
     - SS, TT, FF
     - planned
   * - netlist
     - Routed Verilog netlist with the scan chains stitched.
     -
     - delivered
   * - SPEF
     - Parasitics extracted from the routed block.
     - one set of RC rules
     - delivered
   * - SDC
     - Clocks, port budgets and exceptions, each exception with its reason.
     - ``func``, ``shift``
     - delivered

The repository's build produces the views of both levels from a clean
checkout. Rebuilding the slice from synthesis gave the same netlist and DEF,
and rebuilding the top at another thread count gave the same netlist, DEF and
parasitics.


Not yet delivered
=================

The following items are not yet in place:

* the top's abstract with the reserved tracks left open, and its Liberty
  model,
* the bump positions.
