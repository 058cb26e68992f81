==========================
Slice through placement
==========================

These runs took ``l1d_slice`` from its first synthesis to detailed placement at 1.0 GHz. Timing is at
the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on the typical-only macros, 30 ps of setup
uncertainty, scan flops swapped and stitched, and ideal clocks. Every tool run was pinned to four
threads.

Scripts tried on the first netlist
==================================

Three faults of the first flow scripts showed on the first pass and were fixed in the scripts:

* The database refused to swap a plain flop for its scan twin in place (ODB-0045, the pins differ), so
  the swap creates each scan flop under the old name and moves the D, CLK and QN nets across.
* The grid generator found no V5 via between a 0.12 um M5 strap and a minimum-width M6 wire (PDN-0110
  at every crossing) and removed every M6 strap as floating (PDN-0200). Cuts on neighbouring M6
  tracks stand 0.032 um apart, below the 0.034 um V5 spacing. The M6 straps, three minimum-width wires
  on the free tracks of each group of four, their staggered cuts and the supply pins are now drawn by
  their own script.
* check_power_grid found both macro bands cut off (PSM-9098), because the cell grid stops where the
  rows of the macro band are removed. The M5 straps that miss the macros now run through the channels
  to the north edge.

Outline and store queue depth
=============================

The first synthesis gave 2,264 um2 of cells. With 5,890 um2 of macros at 50% that needs 16,308 um2
of core, and the first 2:1 die on a 1.728 um width grid that holds it is 93.312 x 186.624 um, with a
91.152 x 184.464 um core. Its height is a whole number of groups of four M6 tracks (729 x 0.256 um),
so a copy mirrored about x keeps its reserved tracks in phase.

The slice came out far below the specification's 22,000 cells. The store queue depth was measured on
scratch copies of the package:

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells
     - Registers
     - Area with macros (um2)
   * - 4
     - 10,754
     - 4,418
     - 7,723.8
   * - 6
     - 11,134
     - 4,799
     - 7,855.7
   * - 8
     - 12,057
     - 5,177
     - 8,009.3
   * - 10
     - 12,401
     - 5,561
     - 8,137.6

Ten entries, the deepest that the specification allows, come nearest 22,000 and were set.

The fill state into the tag address
===================================

With eight entries, global placement missed by 28 ps on one net::

   u_fill.state[2] -> g_way[0].u_tag_ram.u_macro/addr_in[0]          -28.05 ps
     AND3x1 into 11 loads (22 fF, 346 ps slew, 207 ps), then one BUFx4f into 39 fF of tag
     macro address pins spread over the four tag macros, 70 um apart

The miss was inside the 5% target, and the resizer split and sized that tree in the next stage
(+27.69 ps after detailed placement), so nothing was changed.

Run of record
=============

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS at FF (ps)
     - Overflow
     - Area with macros (um2)
   * - global placement
     - +97.99
     - 0
     - +11.25
     - 0.0984
     - 8,876
   * - detailed placement
     - +102.47
     - 0
     - +11.17
     - n/a
     - 8,876

The worst path runs from the ``epoch_current`` input (300 ps budget) through the epoch-change compare
into the replacement tree (+102.47 ps). The edge-4 path from the tag macros to the data macro enable
has +227 ps. The placed slice holds 15,406 instances in four scan chains of 1,391, 1,391, 1,391 and
1,388 flops. The placed netlist proved equivalent to the RTL, and ``signoff run --early`` on the placed
DEF gave SIGNOFF PARTIAL with lock, placement, sdc, constrained and exceptions passing.

Not run here: the clock tree, routing, extraction and a whole sign-off run.
