======================
Top through placement
======================

These runs took the top ``l1d`` from its first synthesis to timing repair on the placed design, with
the eight slices as hard macros. Timing is at the slow corner with 5% OCV, 30 ps of setup uncertainty
and ideal clocks. Until the slice's own views existed, a scratch abstract of a 96 x 192 um slice and a
budget model stood in for them (runs 1 to 13, not kept). The figures of record come from the slice's
placed abstract and its slow view.

Floorplan
=========

The first grid blocked the spine. pdngen's M7 groups sat off the free tracks, 8,282 M2 to M7 via
stacks a net blocked M4 and M6 in the spine, and neighbouring cuts stood 0.032 um apart, under the V6
and V7 spacing. Global routing overflowed by 588 tracks, mostly on M6 at the pin edge of the north
slices. The grid was rebuilt with rails and M5 and M6 straps in the spine, M8 and M9 meshes, and the M7
groups and their staggered cuts drawn by script. Overflow fell to 46 tracks.

The south row is placed at y = 5.152 um, which is 0.032 + 0.064 x 80. A mirrored slice of height
186.624 um puts its local M6 track k on the top's track 2996 - k there, so its reserved tracks
(k divisible by 4) fall on the top's grid in phase with the north row at y = 291.584 um. Every slice's
supply-pin wire lands on top tracks 1 to 3 of a group of four.

Port buffers and edge rows
==========================

With no rows near the north and south edges, the port buffers of the L2 and AHB ports sat in the spine,
and ``l2_req_ready`` carried 220 ps of wire across a slice row (-29 ps). Rows were added in the edge
margins. Left open during global placement, they pulled about 3,000 logic cells out to the pins
(-165 ps), so they are blocked while placing and opened afterwards for the port buffers alone. Fencing
the L2 port registers at the edge (run 11) moved the wire to the registers' inputs and lost 816 ps,
and was taken out again.

The fill bus
============

The placer left the fill router's data register 300 um from slices 6 and 7 on a 300 ps budget. The
fill and epoch output registers (277) are now held within 25 um of the spine's middle, which took the
total negative slack at global placement from -15,178 ps to -8,864 ps.

Run of record
=============

Run 21, with the slice's abstract and slow view of the placed slice and the flow's cell list equal to
the slice's:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Overflow (tracks)
   * - global placement, flow report
     - -101.6
     - -5,310
     - n/a
   * - detailed placement, placement parasitics
     - -112.5
     - -6,647
     - n/a
   * - detailed placement, global-route parasitics
     - -37.7
     - -147
     - 39
   * - timing repair on the placed design, placement parasitics
     - -11.8
     - -42.9
     - n/a
   * - timing repair on the placed design, global-route parasitics
     - -15.9
     - -59.5
     - 3

Synthesis gave 30,682 cells and 14,328 registers, most of them the response crossbar's six entries a
slice (7,308 flops). After repair the top holds 44,062 cells (8,300 um2) besides taps and slices on a 420.864 x 483.3 um die.
At the busiest cut, 2,673 nets cross the middle of the spine, 73% of its M4 and M6 tracks, against the
estimate of about 2,410 at 70%. Global routing still leaves no gcell over 100% in more than 0.0% of the
die.

The last failing ends are four ``lsu_req_ready`` registers in the port queues. Their path runs 22
levels, from the head's operation through the acquire and release ordering, the grant and the pop, to
the registered ready.

Not run here: the clock tree, routing, hold at the fast corner and the IR drop.
