====
Runs
====

Every run is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on the typical-only macros and
30 ps of setup uncertainty, pinned to four threads. Slack is in ps, area in um2 (cells and macros
within the level, slices excluded at the top), overflow in global-route tracks. Hold is the worst hold
slack at the fast corner with ideal clocks. A dash marks a figure that the stage does not give. The
records behind the rows are Slice through placement, Slice sign-off and Top through placement.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Decided
   * - l1d_slice
     - 4
     - detailed placement
     - +84.1 (global placement)
     - 0
     - -
     - 0.0986 (density)
     - -
     - 8,732
     - outline 93.312 x 186.624 um from the first synthesis
   * - l1d_slice
     - 8
     - detailed placement
     - +27.69
     - 0
     - +4.95
     - -
     - -
     - 8,717
     - the fill state into the tag address is left to repair
   * - l1d_slice
     - 9
     - detailed placement
     - +102.47
     - 0
     - +11.17
     - -
     - -
     - 8,876
     - store queue of 10 entries, placement of record
   * - l1d_slice
     - backend 1
     - routed
     - +102.9 (sign-off)
     - 0
     - +12.4
     - 0
     - 0
     - 9,247
     - first whole sign-off fails the drop at the tag macros (1.05%)
   * - l1d_slice
     - backend 3
     - sign-off
     - +102.6 (sign-off)
     - 0
     - +12.4
     - 0
     - 0
     - 9,246
     - own grid for the tag macros, SIGNOFF PASS
   * - l1d
     - 5
     - detailed placement
     - +4.1 (global route)
     - 0
     - -
     - 588
     - -
     - -
     - the first grid blocks the spine, rebuilt
   * - l1d
     - 8
     - detailed placement
     - +1.7 (global route)
     - 0
     - -
     - 46
     - -
     - -
     - script-drawn M7 strap groups
   * - l1d
     - 11
     - detailed placement
     - -221 (global route)
     - -2,465
     - -
     - -
     - -
     - -
     - port registers fenced at the edge, reverted
   * - l1d
     - 15
     - placement repair
     - -21.3 (global route)
     - -172
     - -
     - 23
     - -
     - -
     - fill and epoch registers held at the spine's middle
   * - l1d
     - 21
     - placement repair
     - -15.9 (global route)
     - -59.5
     - -
     - 3
     - -
     - 8,300
     - run of record, on the slice's own views
