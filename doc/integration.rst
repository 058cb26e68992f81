===================================
Trentonite-L1D integration notes
===================================

Trentonite-L1D is delivered to chip integration as one hard block, the top
``l1d`` with its eight ``l1d_slice`` partitions placed inside it. The die is
about 434 x 494 um (est.). The block routes its signals on M1 to M7, carries
only supply on M8 and M9, and leaves one M7 track in four and one M6 track in
four over each slice free for nets of the compute unit that cross it. Its
ports are specified in Trentonite-L1D interface, and its design in
Trentonite-L1D specification.

The RTL is in trial, and no layout of the block has been built yet. Each view
and figure below is therefore planned or estimated, as marked.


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

Both clock pins are on the south edge. The block's insertion delay from
the ``clk_core`` pin to any register is at most 600 ps, and its skew at most
100 ps. The chip's clock tree must balance the block's neighbours on
``clk_core`` against that insertion, because the port budgets are counted
from the clock edge at the pin. The two clocks are asynchronous, and each
crossing between them inside the block goes through a two-flop synchronizer.
Setup uncertainty is 30 ps and hold uncertainty 8 ps.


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
   :widths: 12 24 10 12 42

   * - Edge
     - Neighbour
     - Pins
     - Clock
     - Budget outside the block (``func``)
   * - west
     - LSU
     - 816
     - ``clk_core``
     - inputs 450 ps, ``lsu_req_ready`` 400 ps
   * - east
     - register file
     - 548
     - ``clk_core``
     - outputs 400 ps
   * - north
     - L2
     - 465
     - ``clk_core``
     - 550 ps each way
   * - south
     - AHB master
     - 86
     - ``clk_fabric``
     - 2.0 ns each way
   * - south
     - clocks, resets, scan
     - 85
     - both
     - scan ports 2.0 ns in ``shift``

The block assumes that each input is driven by a ``BUFx2_ASAP7_75t_L`` and
that each output drives 10 fF. Each output is driven from a register inside
the block, and no path runs from an input port to an output port. The
writeback lanes have no ready, so the register-file neighbour must take a
writeback in each cycle in which ``wb_valid`` is 1.

The 816 pins of the west edge need 1.7 pins per um of its 494 um, and the
465 pins of the north edge 1.1 per um of its 434 um. The pin layers and the
exact pin positions are set in the top floorplan (planned) and will be given
in the LEF.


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
     - One track in four over each slice, in the same phase in both slice
       rows, on the top's M6 grid (y = 0.016 + 0.064 j um).
   * - M7
     - vertical
     - One track in four over the whole top, on the top's M7 grid
       (x = 0.016 + 0.064 j um).
   * - M8, M9
     - horizontal, vertical
     - None. They carry the block's supply mesh.

The phase of the reserved tracks, and whether the reserved M6 tracks are also
kept free across the 12 um channels and the edge margins so that a net can
cross a whole slice row on M6, are set in the top floorplan (planned). The LEF
will leave the reserved tracks out of its obstructions.


Power
=====

The block has one supply and one ground net (``VDD`` and ``VSS``, pin names
planned), with pins on M9. Supply enters from bumps at a 50 um pitch for each
rail, and the block's power sources are the strap areas under the bump pads,
so the chip's bump map must place bumps of both rails at that pitch over the
block (positions planned).

The static drop limit is 3% per rail inside the block, measured from its bumps,
shared as 0.75% in each slice and 2.25% at the top. Any drop ahead of the bumps
belongs to the chip. For IR analysis each of the 32 data macros counts 4 mW and
each of the 32 tag macros 1 mW at 1 GHz, 160 mW in all. The power of the logic
will be taken from the workload run's activity (planned).


Scan
====

The block has 40 scan chains. ``scan_in[n]`` and ``scan_out[n]`` are the two
ends of chain n.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Chains
     - Registers
   * - 4s to 4s+3
     - slice s, for s = 0 to 7
   * - 32 to 39
     - the top's registers, with the ``clk_fabric`` registers on chains
       of their own

In ``shift`` both clocks run at 10 ns and ``scan_en`` is 1, and the scan ports
have a 2.0 ns budget outside the block. ``scan_en`` is also the test enable of
each clock gate, so it must be held at 0 in ``func``. Which of chains 32 to 39
take the ``clk_fabric`` registers, and the length of each chain, are fixed
when the chains are stitched (planned). In the trial RTL each ``scan_out``
bit is tied to 0.


Delivered views
===============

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
     - planned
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
     - planned
   * - SPEF
     - Parasitics extracted from the routed block.
     - SS, TT, FF
     - planned
   * - SDC
     - Clocks, port budgets and exceptions, each exception with its reason.
     - ``func``, ``shift``
     - planned

The repository's build will produce these views from a clean checkout. The
views of the slice are used inside the block only and are not delivered.


Not yet delivered
=================

The following items are planned and not yet in place:

* the views listed above, and the routed databases they come from,
* the exact die outline, pin positions and pin layers,
* the phase of the reserved M6 and M7 tracks,
* the supply pin names and the bump positions,
* the stitched scan chains, their lengths and the chains of ``clk_fabric``,
* the power figures of the logic,
* the sign-off result of the block, which has not been run.
