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

``make handoff`` writes the views below from the routed databases of the
1.0 GHz product's slice and top (``l1d_slice_base``, ``l1d_base``) and of the
1.1 GHz grade's (``l1d_slice_1100``, ``l1d_1100``), and ``make signoff`` signs
off all four from a clean checkout (``runs/release_1.6.rst``). Figures marked
(est.) rest on an abstract or on the typical-only SRAM models.


Release 1.3
===========

Release 1.3 adds the read-only register ``WRAP_STALL`` at offset 0x020
(Trentonite-L1D interface, section Wrap stall count), in both products. A read
of 0x020 waits and crosses to ``clk_core`` like a ``STATUS`` read, where
release 1.2 answered 0 with no wait state. The count's 32 flops are on the
``clk_core`` chains and reset to 0.


The 1.1 GHz grade
=================

Release 1.4 adds a second implementation of release 1.3's function for compute units that run
``clk_core`` at 1.1 GHz. It is closed at 909 ps at SS in the same die, floorplan and layers, and its
signal pins are release 1.2's, box for box, so either grade drops into the same place of the compute
unit's floorplan. ``make handoff`` writes the grade's views under ``build/handoff_1100``, with the same
files and names as ``build/handoff``. For integration:

* ``clk_core`` is signed off at 909 ps and ``clk_fabric`` at 3.636 ns, four ``clk_core`` periods, as
  the bench runs it. The AHB budgets stay 2.0 ns each way, so those paths keep 1.636 ns inside the
  block, and the crossings between the clocks are bounded by one ``clk_core`` period, 909 ps.
* The ``clk_core`` port budgets keep the 1.0 GHz product's share of the cycle: 409.05 ps outside on the
  LSU inputs, 363.6 ps on ``lsu_req_ready`` and the writeback outputs, 499.95 ps each way on the L2
  port (``constraints/l1d_1100_func.sdc``). Scan shift stays at 10 ns.
* The timing models are written from ``constraints/l1d_1100_views.sdc``. Their arcs are the grade's
  own; a model of one grade must not stand in for the other.
* The slice is the grade's own layout in the same outline, with the same pin edge. Its outside budgets
  are derived bus by bus (``constraints/l1d_slice_budgets.rst``, section The 1.1 GHz grade).
* Repair may use SLVT cells: 7.3% of the slice's cells and 11.4% of the top's are SLVT, against none in
  the 1.0 GHz product, so leakage and the power at TT are higher. The SRAMs' power for the drop
  analysis is the sheet's 4 and 1 mW scaled to 4.4 and 1.1 mW.
* Ports, resets, the 40 scan chains and their ports, reserved tracks and supply straps are the 1.0 GHz
  product's; the order of the flops in each chain follows the grade's own placement.


Release 1.6
===========

Release 1.6 mends two faults at the ports in both products, and both levels of
both products are laid out again from their patched sources (Trentonite-L1D
specification, section Patched sources). For integration:

* ``lsu_req_ready`` and ``l2_fill_ready`` take their reset value at the 3rd
  ``clk_core`` edge after ``rst_core_n`` falls, one edge ahead of the queues
  behind them, so no request or beat is taken at the 4th edge, where the
  queues clear (Trentonite-L1D interface, section Resets). ``wb_valid`` and
  ``l2_req_valid`` still clear at the 4th.
* A hit returns 8 cycles after it is accepted while a sweep runs too. The
  sweep reads a set only in a cycle in which no request arrives at the slice.
* Ports, pins, pin order, outline, supply straps, reserved tracks and layers
  are those of release 1.5 in each product. Every netlist, GDS, abstract,
  timing model and parasitics file is new, and the flops of each scan chain
  follow the new placement.
* The 1.0 GHz product's top synthesizes ``COUNTER_HOLD`` with the rest of its
  logic, so all its spare cells are free again: 136 in each slice and 423 at
  the top.


Release 1.5
===========

Release 1.5 adds the read-write register ``COUNTER_HOLD`` at offset 0x008, whose bit ``HOLD`` stops
the hit and miss counters so that both can be read from one instant (Trentonite-L1D interface, section
Counter hold). Offset 0x008 was unmapped: its read now returns ``HOLD``, and a write to it takes effect.
For integration:

* Ports, pins, pin order, outline, supply straps, reserved tracks and layers are release 1.2's. The
  top's signal pins are release 1.2's box for box, and the slice's pin edge is the same.
* Both levels of the 1.0 GHz product carry spare cells in groups fixed on a grid (specification,
  section Spare cells): 136 in each slice and 423 at the top, about 1% of each level's cells. The spare
  gates have their inputs tied low and their outputs open, and the spare flops are scan flops on their
  domain's chains and clock trees with their data input tied low, so that a used spare is scanned and
  balanced. The spare flops are on ``clk_core``, except for one of each group beside the AHB slave,
  which is on ``clk_fabric``.
* The 1.1 GHz grade (``build/handoff_1100``) does not carry ``COUNTER_HOLD``: offset 0x008 reads 0 there
  and ignores writes, and the counters always count. It has no spare cells.


Hand-off files
==============

``make handoff`` writes one folder for each level under ``build/handoff`` for
the 1.0 GHz product and under ``build/handoff_1100`` for the 1.1 GHz grade,
with the same files in each. ``make signoff`` builds the same folders before
its sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - File
     - Content
     - Corners, modes
   * - ``l1d/l1d.gds``
     - Layout of the block with the eight slices merged in, the south row
       mirrored.
     -
   * - ``l1d/l1d.lef``
     - Abstract of the block: outline, 2,000 signal pins where the routed
       block has them, ``VDD`` and ``VSS`` as the M8 and M9 straps, and
       obstructions. M1, M2, M8 and M9 are covered whole. M3 to M7 are
       covered but for a 1 um band at each edge, where the drawn shapes are
       given (each pin's own wires as part of the pin, slots in the
       obstruction where a pin wire runs on past the band), and but for a
       0.096 um slot on each reserved track (section Routing over the
       block).
     -
   * - ``l1d/l1d_slow.lib``, ``l1d_typical.lib``, ``l1d_fast.lib``
     - Timing model of the block at its ports, each corner written in a
       session of its own from the hand-off parasitics of that corner and
       ``constraints/l1d_views.sdc``, which sets no driving cell. Its clock
       pins carry the insertion delay.
     - SS, TT, FF
   * - ``l1d/l1d.v``
     - Routed netlist with the scan chains stitched.
     -
   * - ``l1d/l1d_SS.spef``, ``l1d_TT.spef``, ``l1d_FF.spef``
     - Parasitics of the routed block, extracted as sign-off extracts them
       (section Parasitics).
     - SS, TT, FF
   * - ``l1d/l1d_func.sdc``, ``l1d_shift.sdc``
     - Constraints resolved on the routed netlist at SS: clocks, port
       budgets as numbers, drivers, loads, derates and exceptions.
     - ``func``, ``shift``
   * - ``l1d/bumps.csv``
     - Bump centres of each rail and the pad size, written by
       ``signoff/bump_sources.py --bumps``.
     -
   * - ``l1d/clock_figures.txt``
     - Clock entry points, latencies and the skew at the port registers.
     - SS, TT, FF
   * - ``l1d/rule_check.txt``
     - Manufacturability rule check of the routed block.
     -
   * - ``l1d/abstract_check.txt``, ``model_check_*.txt``, ``sdc_check.txt``
     - The abstracts of both levels read back, the timing model against
       the routed netlist, and the resolved SDC against the original, written by
       ``make handoff-checks``, which ``make signoff`` runs among the own
       checks.
     - SS, TT, FF
   * - ``l1d_slice/l1d_slice.gds``
     - Routed layout of the slice.
     -
   * - ``l1d_slice/l1d_slice.lef``
     - Abstract of the slice: its M5 pin stubs, the supply pins on M6, and
       one obstruction a layer from the end of the pin-edge band (section
       Slice pin edge).
     -
   * - ``l1d_slice/l1d_slice_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing model of the slice, one corner a session, from the hand-off
       parasitics of that corner.
     - SS, TT, FF
   * - ``l1d_slice/l1d_slice.v``
     - Routed netlist.
     -
   * - ``l1d_slice/l1d_slice_SS.spef``, ``l1d_slice_TT.spef``, ``l1d_slice_FF.spef``
     - Parasitics of the routed slice, extracted as the block's.
     - SS, TT, FF
   * - ``l1d_slice/l1d_slice_func.sdc``, ``l1d_slice_shift.sdc``
     - Constraints of the slice, resolved as the block's.
     - ``func``, ``shift``
   * - ``l1d_slice/rule_check.txt``, ``sdc_check.txt``
     - Rule check of the routed slice, and the resolved SDC against the
       original.
     -

The original SDC files, with the written reason of each exception, are
``constraints/LEVEL_MODE.sdc``. They read the port references from a helper
of this project's sign-off, and the resolved files hold the numbers that it
gave on the routed netlists.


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

Both clock pins are on M7 on the south edge, ``clk_core`` at x = 211.200 to
211.232 um and ``clk_fabric`` at x = 211.712 to 211.744 um, each 0.5 um long
from the die edge. The trunk rises in the centre channel of the south row to
the spine. Setup uncertainty is 30 ps and hold uncertainty 8 ps. The two clocks
are asynchronous, and each crossing between them inside the block goes through
a two-flop synchronizer.

The figures below are from the timing model sessions of release 1.1
(``clock_figures.txt``), with no driving cell on the clock pins.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Latency from the pin, ps
     - SS
     - FF
   * - ``clk_core`` at the block's 14,480 registers, late
     - 388.0 to 434.0
     - 237.5 to 275.3
   * - ``clk_core`` at the block's registers, early
     - 340.1 to 378.4
     - 208.6 to 241.4
   * - ``clk_core`` at the eight slices' clock pins, late
     - 225.0 to 236.6
     - 142.7 to 161.8
   * - ``clk_fabric`` at its 48 registers, late
     - 187.4 to 188.2
     - 128.7 to 129.5
   * - skew at the port registers: LSU, writeback, L2, AHB
     - 13.3, 18.7, 37.4, 0.8
     - 13.6, 14.8, 27.1, 0.8

Inside each slice the clock takes another 166 to 188 ps at SS to its registers
and macros (Trentonite-L1D specification, section Clocking). Across the
hierarchy, with the SDC's driving cell on the clock pins, ``make check-clock``
gives 447.5 ps of insertion and 43.8 ps of skew at SS, and 281.3 ps and
37.3 ps at FF, against the 600 ps and 100 ps of the specification. The chip's
clock tree must balance the block's neighbours on ``clk_core`` against the
latency at the port registers (mean 406.3 ps at SS for the LSU lanes), because
the port budgets are counted from the clock edge at those registers.


Resets
======

``rst_core_n`` and ``rst_fabric_n`` are active low and may be asserted
asynchronously, alone or together, at any time. Each must be held low for at
least 20 ns. The block synchronizes each reset into its domain and into the
other domain where a crossing needs it, so no reset sequencing is needed
outside.

The L2 neighbour must share ``rst_core_n``, because a transfer outstanding on
the L2 port at a core reset is abandoned by both sides. The AHB master must
share ``rst_fabric_n``. After ``rst_core_n`` rises the block clears its tags
and raises ``lsu_req_ready`` about 45 ``clk_core`` cycles later (est.). The LSU
must wait for ``lsu_req_ready`` rather than count cycles. What each reset does
at the ports is given in Trentonite-L1D interface, section Resets.


Ports and pin edges
===================

Each group of ports lies on the edge that faces its neighbour. The exact pin
positions are in ``l1d.lef``.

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
448 L2 data pins (``l2_fill_data``, ``l2_req_wdata``, ``l2_req_addr``,
``l2_req_mask``) are spread evenly over 300 um about the middle of the north
edge, one each 0.647 um, so that their wires cross the north slice row apart
from each other. The 17 L2 handshake and id pins lie among them, above the
L2 arbiter and the fill router. The AHB, reset and scan pins lie on the south
edge within 150 um of its middle.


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
       the block's frame (729 tracks a row, 1,458 in all).
   * - M7
     - vertical
     - One track in four over the whole block, at x = 0.208 + 0.256 k um
       (1,644 tracks).
   * - M8, M9
     - horizontal, vertical
     - None. They carry the block's supply mesh.

The block's abstract leaves each of these tracks open as a slot of 0.096 um,
the track and the minimum spacing on each side, and the abstract check finds
no shape of the block in any slot. A chip router that reads ``l1d.lef``
therefore keeps chip nets over the block on the reserved tracks without
blockages of its own. The routed block has no shape on the reserved tracks
(rule check, 0 shapes on the slices' M6 tracks and 0 on the block's M7
tracks). The spine between the rows has no reserved M6 tracks.

The slices stand on the column step of 2.304 um and the south row at the track
phase given in Trentonite-L1D specification, section Sizes and margins. With
the M3 pins of release 1.1, a slice column at x = 7.680 um put each M3 pin
0.012 um off the block's M3 tracks, and the router found no access point for
6,512 pins.


Slice pin edge
==============

Every signal pin of ``l1d_slice`` is a stub on M5 at the slice's south edge,
0.024 um wide and on an M5 track, two tracks (0.096 um) from the next. The
stubs are 0.600 um and 0.504 um long in turn, since the M4 landings of two
neighbouring stubs at one height break the M4 end-of-line rules. The 815 pins
keep the sides and order of earlier releases.

The slice routes nothing of its own in a band along that edge. Routing
blockages, put in before global routing and taken off after detailed routing
(``flow/scripts/slice_pin_edge.tcl``), close every layer below 0.200 um and
close M5 up to 0.744 um except for each stub, the layer's spacing at its
sides and 0.036 um past its end. The router therefore leaves each stub by a
via to the last M4 track inside it and goes on by M3. The via overhangs the
stub's end by 0.011 um, and the pin shape in the abstract includes it.

The abstract holds the stubs and one obstruction for each layer.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Layers
     - Open to the level above
   * - M1 to M4, M6, V1 to V5
     - Below y = 0.200 um along the whole south edge.
   * - M5
     - Below y = 0.200 um, and up to 0.744 um within 0.048 um (one track
       pitch) of a stub's sides, except from 0.096 um beyond the stub's end.
   * - M7 to M9
     - The whole slice. The slice has no shape there.

The level above can reach a stub straight on M5 from outside the slice, or
by a via from M4 or M6 within the lower 0.200 um, which holds four M4
tracks. Every routing layer's obstruction carries ``DESIGNRULEWIDTH`` at the
layer's least width (0.018 um on M1 to M3, 0.024 um on M4 and M5, 0.032 um
on M6). Without it a router takes a whole-layer obstruction at its drawn
width and keeps the wide-metal spacing of 0.072 um on M4 to M6 from it,
although the obstruction stands for wires of least width. The top's router
reads it so. On the routed top of release 1.2, ``make check-edge-spacing``
finds no top wire within the least spacing of a slice obstruction and 313
wire shapes (M4 49, M5 41, M6 223) closer than 0.072 um, and detailed
routing of the top reports no violation.

``make check-abstract-l1d`` reads the slice's abstract back beside the routed
slice. It passes when no pin shape lies within the least spacing, the
wide-metal spacing (by ``DESIGNRULEWIDTH`` where one is given) or an
end-of-line rule of an obstruction, when every pin has a shape on the edge,
and when every routed shape in an open area lies within the pin of its own
net. ``make check-abstract-fault`` plants one fault for each of these five
items and requires each to fail its own item alone
(``checks/slice_abstract_fault.sh``).


Power
=====

The block has one supply and one ground net, ``VDD`` and ``VSS``, with pins
on the M8 and M9 straps. Supply enters on M9 from bumps at a 50 um pitch for
each rail, VDD at (25 + 50 i, 25 + 50 j) um and VSS at (50 + 50 i, 50 + 50 j)
um, 80 VDD and 72 VSS bumps over the block (``bumps.csv``). Each bump is taken
as a 16 um pad that lies wholly on the die. The pad size is this design's
assumption, since the specification gives only the pitch. The drop analysis
feeds each rail at points on its M9 straps under each pad, four along each
strap (``signoff/bump_sources.py``).

The static drop limit is 3% per rail inside the block, measured from its
bumps, shared as 0.75% in each slice and 2.25% at the top. Any drop ahead of
the bumps belongs to the chip.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - SRAM power counted by the drop analysis
     - Drop, VDD and VSS
   * - ``l1d_slice``
     - each macro's Liberty power on the workload (22.70 mW for the slice's
       eight macros), plus the specification's 4 mW for each 256x128 macro
       and 1 mW for each 32x46 macro (20 mW), 42.70 mW in all
     - 0.596%, 0.599%
   * - ``l1d``
     - each slice as one block at its own run's power, 46.13 mW, which holds
       the 42.70 mW above
     - 0.534%, 0.760%
   * - both levels, summed
     - the two rows above
     - 1.130%, 1.359%

Both analyses count the specification's SRAM figures on top of the SRAM
models' own Liberty power, so the macros draw about twice what the
specification gives (est., typical-only models).

The power at 1 GHz on the sustained workload (bench run ``workload``), at TT in
``func``, from the whole sign-off runs of the slice and of the top, in mW. The
cell columns leave the macros out, and the slice's macro column holds the
SRAMs' Liberty power (22.700 mW) and the specification's figures (20 mW):

.. list-table::
   :header-rows: 1

   * - Level
     - Internal
     - Switching
     - Leakage
     - Clock (of these)
     - Macro
     - Total
   * - ``l1d_slice``, one
     - 1.894
     - 1.530
     - 0.006
     - 1.003
     - 42.700
     - 46.129
   * - ``l1d``, its own cells
     - 6.427
     - 6.147
     - 0.034
     - 3.182
     - 369.036 (the slices)
     - 381.643
   * - whole block
     - 21.579
     - 18.387
     - 0.082
     - 11.206
     - 341.600 (the SRAMs)
     - 381.643

The top counts each slice as one macro at its own run's power, so its total
is the whole block's. Glitch power is left out, since the activity comes from
a run without cell delays.

The slice has its supply pins on M6, as groups of three minimum-width wires on
the three free tracks of each group of four, and the top's M7 straps are drawn
the same way, so no wide wire runs beside a reserved track. The slice's
abstract gives each M6 supply pin wire as abutting segments, one for each via
to the slice's own M5 straps, with the via at the segment's middle, so that a
drop analysis that feeds a pin shape's current at its centre sees the current
where the slice draws it.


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
     - 2,066 to 2,070, and 32 more on chain 33 since release 1.3
   * - 39
     - the top's ``clk_fabric`` registers
     - 48

In ``shift`` both clocks run at 10 ns and ``scan_en`` is 1, and the scan ports
have a 2.0 ns budget outside the block. Chain 39 is timed on ``clk_fabric``
and the other chains on ``clk_core``. Every chain ends on a register that
reset sets, so ``scan_out`` is known after reset in ``func``. ``scan_en`` is
also the test enable of each clock gate, so it must be held at 0 in ``func``.


Parasitics
==========

The hand-off parasitics of each level are extracted from its routed DEF by
OpenRCX (``extract_parasitics`` in OpenROAD) with the platform's rules file
``rcx_patterns.rules``. The technology LEF gives the cuts no resistance, so
they take the platform's via values from ``setRC.tcl``: 17.2 ohm on V1 to V3,
11.8 ohm on V4 and V5, 8.2 ohm on V6 and V7 and 6.3 ohm on V8. This is the
extraction that sign-off makes. ``make -f tools/top.mk spef`` and
``make -f tools/tools.mk LEVEL=l1d_slice spef`` run
``flow/scripts/handoff_spef.tcl`` and write ``build/LEVEL/spef/LEVEL_SS.spef``,
``LEVEL_TT.spef`` and ``LEVEL_FF.spef``. The rules hold one process corner, so
the three files carry the same extraction, as sign-off's own files of the three
corners do. A file is given for each corner so that the chip's timing can name
one for each. The timing models and the model check read the file of their
corner.

The router's own extraction (``build/LEVEL/final/LEVEL.spef``) remains the one
that the flow's timing and repairs read. It reads about 8% more capacitance
than the sign-off's extraction and is no longer handed off.

``make handoff`` was run on the release 1.0 layouts with these scripts, and
again on release 1.1. Each file it wrote equals sign-off's file of the same
level and corner line for line, but for the date line. Total capacitance of
the signal nets on the release 1.0 layouts:

.. list-table::
   :header-rows: 1

   * - Level
     - Hand-off SPEF, pF
     - Sign-off's SPEF, pF
     - Router's SPEF, pF
   * - ``l1d``
     - 233.502
     - 233.502
     - 252.486 (+8.1%)
   * - ``l1d_slice``
     - 39.130
     - 39.130
     - 41.959 (+7.2%)

Worst slack of the block in ``func``, from one sta session for each corner and
SPEF on ``l1d.v`` with ``l1d_func.sdc`` and the slice's model of the corner,
in ps. These are figures of the block with its slices as models, not the
sign-off's own figures.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, hand-off
     - Setup, sign-off's
     - Setup, router's
     - Hold, hand-off
     - Hold, sign-off's
     - Hold, router's
   * - SS
     - 36.073
     - 36.073
     - 25.087
     - 28.396
     - 28.396
     - 25.435
   * - TT
     - 130.742
     - 130.742
     - 136.475
     - 18.510
     - 18.510
     - 19.762
   * - FF
     - 180.669
     - 180.669
     - 188.552
     - 9.605
     - 9.605
     - 12.531


Timing model
============

Each corner's model of either level is written by ``write_timing_model`` in a
session of its own on the routed database, with the hand-off parasitics of the
corner. The sessions time every arc by the library tables alone
(``tools/table_delays.tcl``), as sign-off and the chip's timer do. The router's
timer otherwise counts the inputs of a gate that are tied to one net as
switching together and takes a few ps off that gate's delay. In the models of
release 1.0 this put the hold of ``l2_req_ready`` 5.2 ps above the netlist at
SS, through an ``AO32x1`` of the L2 arbiter with A2 and A3 on one net, and the
hold of the slice's ``sweep_start`` 22.6 ps above it.

The model check compares, for each port group, the model's setup and hold and
its clock-to-output times with the routed netlist and the hand-off parasitics
of the same corner, under the same loads and derates, and allows 5 ps, under
the 8 ps of hold uncertainty. ``make handoff-checks`` on the layouts of
release 1.1 gave:

.. list-table::
   :header-rows: 1

   * - Corner
     - Largest difference, ps
     - ``l2_ready`` hold, netlist and model, ps
     - Result
   * - SS
     - +1.24 (``writeback`` clock to output, max)
     - 259.74, 259.92
     - PASS
   * - TT
     - +0.46 (``writeback`` clock to output, max)
     - 202.07, 202.16
     - PASS
   * - FF
     - +0.58 (``l2_request`` clock to output, max)
     - 169.00, 169.03
     - PASS

On the release 1.0 layouts, the same scripts gave +0.94, -0.41 and +0.64 ps
as the largest differences, where release 1.0's own models failed at SS
(``l2_ready`` hold +5.22 ps).

The model's setup and hold include the 5% on-chip variation derates. Its
clock-to-output times do not, so the chip's timing must apply the same 5%
cell and net derates to the model's arcs. The model leaves out the exceptions
between the two clocks, which the SDC gives as ``set_max_delay`` bounds, so
it is tighter there than the block.


Known limits
============

* The SRAM models have a typical corner only. The slow and fast corners
  derate their arcs by 10%, and their power is an estimate.
* The hand-off of release 1.0 holds the router's extraction and the timing
  models written from it before the change of section Timing model. Release
  1.1 hands off the extraction and models described here.
* The model check judges the worst figure of each port group, not each port.
  In the models of release 1.0 the hold of ``l2_fill_valid`` (7.5 ps off at
  SS) and the setup of ``ahb_hwdata[0]`` (5.8 ps) were not the worst of their
  groups and passed. A port-by-port comparison of the current models, run once
  and not among the checks, found each of the 3,724 port figures within 1.3 ps
  of the netlist at each corner.
* The resolved SDC files hold no comments. The reason of each exception is in
  ``constraints/``.
* The top's abstract check judges signal pins against the obstructions with
  the minimum spacing of each layer, not the wide-metal rules, and does not
  judge the supply pins, which lie under the M8 and M9 obstructions by
  design. The block's abstract has not been read by a chip-level router.
* The slice abstract check takes the parallel-edge condition of the M5
  end-of-line rule as always met, does not apply the corner spacing rules,
  and judges the cut layers by the default cut spacing only.
* Global routing of the top ends with demand over the adjusted capacity on
  some gcell edges, as in every release. The adjustments hold back a quarter
  of each layer and half of M7 over the slice rows, every such edge still
  has free tracks (figures in ``runs/release_1.2.rst``), and detailed routing
  reports no violation.
* The wires across the slice rows were judged for slew at SS. No crosstalk
  delay or noise analysis was run.
