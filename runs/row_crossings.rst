=========================
Wires across a slice row
=========================

590 nets run between an edge row and the spine across a slice row, with no row for a repeater on the
way (the channels are plain, Trentonite-L1D specification, section Floorplan). In the whole run of
commit 361b96b the worst of them reached 0.317 ns at SS against the 0.32 ns limit, and the ECO stage
had upsized 18 of their drivers. ``make -f tools/top.mk crossings`` lists these nets with their port,
driver and loads and the worst slew at their loads on the sign-off command's slow extraction
(``flow/scripts/crossing_nets.tcl``), and ``flow/scripts/crossing_summary.py`` adds the layer of each
net's longest vertical run from the routed DEF.

Which nets
==========

Every crossing net is a two-point wire between buffers: a port buffer in the edge row beside the pin
and a buffer in the spine row beside the slice row, since ``top_port_buffers.tcl`` and
``top_pre_route.tcl`` place both ends there.

.. list-table::
   :header-rows: 1

   * - Row
     - Interface
     - Nets
     - Direction
   * - north
     - ``l2_fill_data``, ``l2_fill_id``, ``l2_fill_valid``
     - 263
     - edge to spine
   * - north
     - ``l2_req_wdata``, ``l2_req_addr``, ``l2_req_mask``, ``l2_req_id``, ``l2_req_valid``, ``l2_req_write``
     - 200
     - spine to edge
   * - north
     - ``l2_req_ready``, ``l2_fill_ready``
     - 2
     - both
   * - south
     - ``scan_in``, ``scan_out``, ``scan_en``
     - 81
     - both
   * - south
     - ``ahb_hrdata``, ``ahb_haddr`` and the other AHB ports, both resets
     - 40
     - both
   * - south
     - nets whose port lies behind a logic gate in the south edge row, not a buffer
     - 4
     - both

Causes
======

Two kinds of net made the slow crossings. In the run of record the pin placer packed the 465 L2 pins
between x = 147 and 279 um, up to 172 in 20 um over the fill router.

* 89 nets ran down a channel or a side strip on M5, which the channels offer, at about 26 ohm/um
  against 15.5 on M7 (4.90 kohm over 192 um for the worst, 2.95 kohm over 190 um on M7). They gave
  the five worst slews, 0.317 ns on ``l2_fill_id[1]`` first.
* On M7 the packed nets ran side by side for the whole row. With the channels closed below M7 (layout
  r1), the worst crossing read 0.320 ns on M7, with 52.4 fF on the net and 46.1 fF of it to its
  neighbours.

.. code-block:: text

   reference, layer of the longest vertical run
   layer   nets  mean ps  worst ps
   M5        89    170.8     317.3
   M7       497    120.3     301.5

Fixes
=====

* ``top_pre_route.tcl`` offers no tracks below M7 in the three channels and two side strips of each
  slice row, 2 um short of the row's ends, so that the crossings take M7.
* ``top_pre_global_place.tcl`` spreads the 448 L2 data pins (``l2_fill_data``, ``l2_req_wdata``,
  ``l2_req_addr``, ``l2_req_mask``) evenly over 300 um of the north edge in the pin placer's order, one
  each 0.647 um, about ten M7 tracks. The handshake and id pins stay where the placer put them, over
  their logic (``runs/l2_inputs.rst``).
* The ECO stage keeps its 0.27 ns threshold for the slew at the slow corner.

Taking fewer nets across the row was not needed. Registers in the edge rows would have cost a cycle on
the fill and request paths.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Worst crossing
     - Mean
     - Longest run on M5
     - Worst slew of the top
   * - 361b96b
     - run of record before this work
     - 0.317 ns (M5)
     - 0.128 ns
     - 89 nets
     - 0.317 ns
   * - r1
     - channels closed below M7
     - 0.320 ns (M7)
     - 0.127 ns
     - 60 nets
     - 0.3203 ns, over the limit
   * - r2
     - L2 pins spread over 300 um
     - 0.259 ns (M7)
     - 0.105 ns
     - 34 nets
     - 0.259 ns
   * - r5
     - data pins spread, handshake pins kept, layout of record
     - 0.224 ns (M7)
     - 0.098 ns
     - 51 nets
     - 0.249 ns, inside the spine

.. code-block:: text

   r5, layer of the longest vertical run
   layer   nets  mean ps  worst ps
   M5        51    116.3     198.5
   M7       536     94.7     223.6

The 51 nets whose longest run is still on M5 are south-row nets whose spine end lies by a channel
(``ahb_hrdata[9]`` at x = 108.4 um, 0.199 ns), so the region adjustment did not close every channel
track to them. None of them is among the four worst.

ECO stage on the layout of record: no driver upsized for slew (18 before), 26 cells sized for setup,
101 hold buffers, and no pin over 0.27 ns at the slow corner in the flow's own extraction
(``eco:`` lines of ``5_3_fillcell.log``).

Not checked
===========

The slew of the crossings was judged at SS only, where it is worst. The coupling of neighbouring
crossings is counted as grounded capacitance, as the command's timing does, and no crosstalk delay or
noise analysis was run.
