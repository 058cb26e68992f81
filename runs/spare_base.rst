=============================
The base with spare cells
=============================

Release 1.5 lays out the 1.0 GHz product afresh as a base that carries spare cells, so that a later
change can be made in metal only. The configurations ``l1d_slice_base`` and ``l1d_base``
(``flow/l1d_slice_base/config.mk``, ``flow/l1d_base/config.mk``) take everything from the 1.0 GHz
configurations but the spare groups, the top's sources (release 1.3's patched copy under
``build/eco/source``), release 1.2's 2,002 top pins box for box from ``flow/l1d_1100/pins.txt``, and the
routed ECO's extraction (section Extraction of long wires). ``make base`` builds both levels at eight
threads. The slice's script gave release 1.2's pins: the PINS sections of the two slice DEFs are equal,
and every top pin has release 1.2's layer, box, place and orientation. The spare plan is given in
Trentonite-L1D specification, section Spare cells. The figures below come from the working build of
the commit that records them and its sign-off runs (``build/signoff/l1d_slice_base.full``,
``build/signoff/l1d_base.full``).

Spare plan
==========

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Flops
     - Share of placed cells
   * - slice
     - 12 on a 30 x 22 um grid
     - 136
     - 4, on ``clk_core``, in the middle column
     - 0.93% of 14,621
   * - top
     - 30 on a 42 x 33 um grid, 3 beside the AHB slave, 2 beside the counters
     - 423
     - 38: 35 on ``clk_core``, 3 on ``clk_fabric``
     - 0.87% of 48,899

Each group stands in one row, and the groups are fixed in place before the second global placement,
so that the placer and the legalizer work round them. The flops join the chains stitched by place: the
top's ``clk_fabric`` chain 39 holds 51 flops, 48 of the slave and three spares.

Attempts
========

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
     - Cause and fix
   * - a1
     - first slice, a flop in each of 12 groups
     - sign-off could not read the netlist; 12 tie nets without parasitics
     - each tie cell had the name of its net, which a Verilog netlist cannot hold. The tie cells are
       named ``spare_GROUP_tielo_0`` and ``spare_GROUP_tiehi_0``, and the nets keep ``spare_GROUP_tie_low``
       and ``spare_GROUP_tie_high``.
   * - a2
     - first top
     - the detailed placement check failed on the padding of ``spare_ahb*_flop_1``
     - two flops side by side need two free sites between them, one of padding each. Every cell of a
       group now has two free sites on each side.
   * - a3
     - slice and top as planned, a flop in every group
     - SIGNOFF PASS at both levels; top setup +37.4 ps, hold +8.7 ps; block cell power 40.40 mW, over
       the 40.33 mW bar
     - the slice's cells drew 3.442 mW against release 1.2's 3.405 mW on the same bench, and the top's
       12.864 mW against release 1.3's 12.787 mW. In the slice the clock tree took 0.045 mW more (347
       buffers against 331, 84 ``BUFx6f`` against 52) while the flops and logic took 0.022 mW less.
   * - a3x
     - the slice's groups without flops, in a build of its own (not kept)
     - slice cells 3.419 mW
     - the spare flops, on the ungated tree, cost 0.024 mW a slice, and the rest of the groups' place
       0.014 mW
   * - a4
     - a flop in every third grid group of the slice (``SPARE_FLOP_STEP = 3``), four a slice
     - SIGNOFF PASS at both levels; slice cells 3.404 mW; top setup +35.7 ps, hold +9.0 ps, cells
       13.029 mW; block 40.26 mW
     - the base as released. The top's cells drew 0.165 mW more than in a3 on a layout that differs
       only through the new slice views, which gives the spread of the top's clock tree and repairs.

The slice of a4 is the same layout at four and at eight threads (equal DEFs).

Before and after
================

Release 1.3's block is release 1.2's slice under release 1.3's ECO top. Its top power is that of the
patched bench's run, the same workload as the base top's (40.03 mW in all).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Base
     - Bar
   * - slice placed cells
     - 14,658
     - 14,621
     - at most 16,000
   * - slice setup / hold
     - +149.0 / +7.3 ps
     - +147.8 / +5.6 ps
     - met
   * - top placed cells
     - 48,548
     - 48,899
     - at most 50,000
   * - top setup at SS
     - +53.4 ps
     - +35.7 ps
     - at least +31.1 ps
   * - top hold, both modes, SS and FF
     - +2.3 ps
     - +9.0 ps (FF), +15.1 ps (SS)
     - met
   * - slice cell power at TT (release 1.2's bench)
     - 3.405 mW
     - 3.404 mW
     -
   * - top cell power at TT (release 1.3's patched bench)
     - 12.787 mW
     - 13.029 mW
     -
   * - block cell power at TT
     - 40.03 mW
     - 40.26 mW
     - at most 40.33 mW

Extraction of long wires
========================

The grade's routed ECO read the north row's M7 L2 wires up to 70% faster than sign-off (finding N5 of
the reading of release 1.4). The two extractions give such a wire the same resistance and nearly the
same capacitance, but build different networks. Sign-off's extraction keeps each straight wire as one
resistor, splits its ground capacitance between the ends and puts all of its coupling on the far node.
The router's own extraction, which the routed ECO used, cuts the wire into pieces of under 50 ohm and
spreads the coupling along them. On a 187 um M7 run between two L2 wires at the minimum spacing,
sign-off therefore has about 45 fF behind 2.34 kohm, which about doubles the wire's delay. Net
``net21168`` (``load_slew21289/Y`` to ``load_slew21290/A``) of the grade's detailed route before the slew
fix:

.. list-table::
   :header-rows: 1

   * - Figure
     - Router's extraction
     - Sign-off's extraction
   * - total capacitance
     - 48.5 fF
     - 52.0 fF
   * - ground capacitance
     - 7.3 fF
     - 7.0 fF
   * - coupling capacitance
     - 41.2 fF, 20.5 to each neighbour
     - 45.0 fF, 22.3 to each neighbour
   * - resistance
     - 2,610 ohm in 55 pieces, the largest 49.9 ohm
     - 2,617 ohm in 9 pieces, one of 2,343.8 ohm on 187.33 um
   * - slew at ``load_slew21290/A``, SS
     - 191.7 ps
     - 325.2 ps

The timers were crossed to rule them out: OpenROAD's timer reads the router's SPEF at 191.7 ps, and the
router's session reads sign-off's SPEF at 325.16 ps. With the coupling of the 2,343.8 ohm resistor split
half to each end in sign-off's SPEF, and nothing else changed, the slew fell to 201.7 ps. The per-layer
figures agree: M7 is 12.53 ohm/um in the flow's estimate against 12.51 in the rules and on the net, and
over the 697 nets with an M7 run of over 50 um the median ratios of capacitance and resistance are 0.975
and 1.002, while sign-off's slew is higher by a median of 1.12 and up to 1.92.

The fix is at the cause: the base's routed ECO extracts the wires as sign-off does
(``ROUTED_PARASITICS_TCL``, ``flow/scripts/routed_parasitics.tcl``), by the hand-off script that runs
sign-off's extraction on the stage's DEF, and repairs on that. Tried on a copy of the grade's detailed
route with a 288 ps aim, it read the one pin that sign-off failed at 325.16 ps, upsized its driver and
left no pin over the aim. The released configurations keep the router's own extraction, and their
layouts their digests. The estimates before routing need no change, since the per-layer figures agree.
On sign-off's network an upsized driver alone takes that pin only from 325.2 to 312.0 ps, because the
wire dominates; the release's own fix worked through the reroute of the touched net, which moved it off
the track between the two L2 wires.

What was not checked
====================

The power figures of a3x come from a sign-off power run alone on a scratch build. The spare flops'
cost is read from three layouts, whose clock trees differ by more than the flops alone explain.
