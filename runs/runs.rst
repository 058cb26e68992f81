====
Runs
====

Every run is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on the typical-only macros and
30 ps of setup uncertainty, pinned to four threads. Slack is in ps, area in um2 (cells and macros
within the level, slices excluded at the top), overflow in global-route tracks. Hold is the worst hold
slack at the fast corner with ideal clocks. A dash marks a figure that the stage does not give. The
records behind the rows are Slice through placement, Slice sign-off, Top through placement and Top
through routing. From the routed runs on, the thread count is 8 or 12, which gives the same layout.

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
   * - l1d_slice
     - backend 4
     - sign-off
     - +91.4 (sign-off)
     - 0
     - +10.6
     - 0
     - 0
     - 9,220
     - scan chains end on reset registers, trunks held to M5 and M6, SIGNOFF PASS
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
   * - l1d
     - fed732c
     - sign-off
     - +33.4 (sign-off)
     - 0
     - +7.8
     - -
     - stopped
     - 9,781
     - first whole run: slew, drop and pin-edge spacing fail
   * - l1d
     - t4
     - routed
     - +15.7 (staged)
     - 0
     - +8.1
     - -
     - 0
     - -
     - pin wires whole in the abstract's band, slots above it
   * - l1d
     - t7
     - routed
     - +13.8 (staged)
     - 0
     - -1.4 (SS)
     - 795
     - 0
     - -
     - crossing buffers at the row edge, M7 estimate and spreading
   * - l1d
     - t9
     - sign-off
     - +15.2 (sign-off)
     - 0
     - +9.0
     - 795
     - 0
     - 9,984
     - ECO stage, SIGNOFF PASS
   * - l1d
     - r1
     - routed
     - +1.9 (staged)
     - 0
     - +10.9
     - 566
     - 0
     - -
     - channels closed below M7; ready as the payload's data select
   * - l1d
     - r2
     - routed
     - -15.6 (staged)
     - -203.4
     - +9.5
     - -
     - 0
     - -
     - L2 pins spread over 300 um: slew met, ready pin 80 um from the arbiter
   * - l1d
     - r3
     - routed
     - -4.0 (staged)
     - -7.3
     - +4.9
     - 573
     - 0
     - -
     - L2 skid register, handshake pins kept in place
   * - l1d
     - r5
     - sign-off
     - +36.1 (sign-off)
     - 0
     - +6.9
     - 573
     - 0
     - 9,768
     - ECO stage with setup sizing and 18 ps of hold, layout of record
   * - l1d_slice
     - x4
     - sign-off
     - +80.9 (sign-off)
     - 0
     - +6.3
     - 0
     - 0
     - -
     - hold repair kept to the ends under the 8 ps margin: 49 hold buffers
   * - l1d_slice
     - x6
     - sign-off
     - +186.3 (sign-off)
     - 0
     - +6.3
     - 0
     - 0
     - -
     - setup margin 100 ps
   * - l1d_slice
     - 1.1
     - sign-off
     - +142.1 (sign-off)
     - 0
     - +5.9
     - 0
     - 0
     - 3,045
     - layout of release 1.1: table delays, hold cells for hold repair alone, 70 hold buffers
   * - l1d
     - y2
     - sign-off
     - +50.0 (sign-off)
     - 0
     - +6.4
     - 0
     - 0
     - -
     - hold cells free in the whole flow: 43 pins over the slew limit
   * - l1d
     - y4
     - sign-off
     - +32.2 (sign-off)
     - 0
     - +6.0
     - 0
     - 0
     - -
     - hold cells free in the repair steps: 106 pins over the slew limit
   * - l1d
     - y5
     - detailed route
     - -
     - -
     - -
     - 0
     - 210
     - -
     - slice abstract cut back around every pin shape; shorts on the joined wires
   * - l1d
     - y6
     - detailed route
     - -
     - -
     - -
     - 0
     - 43
     - -
     - the same without hold cells
   * - l1d
     - y7
     - sign-off
     - +22.1 (sign-off)
     - 0
     - +6.3
     - 0
     - 0
     - -
     - hold cells for hold repair alone: slew met
   * - l1d
     - w1
     - global route
     - -
     - -
     - -
     - 4,055
     - -
     - -
     - table delays with the cut-back slice abstract: overflow into the slices
   * - l1d
     - 1.1
     - sign-off
     - +22.1 (sign-off)
     - 0
     - +4.8
     - 589
     - 0
     - 8,976
     - layout of release 1.1: ECO reads the constraints again, sizes paths under 40 ps
   * - l1d_slice
     - p1
     - global route
     - -
     - -
     - -
     - 851
     - -
     - -
     - M3 and M5 stubs, pin layers closed across the whole width past the stubs: no way out of the band
   * - l1d_slice
     - p2
     - detailed route
     - -
     - -
     - -
     - 0
     - 11,063
     - -
     - blockages touching the stubs, M3 and M5 closed between neighbouring stubs
   * - l1d_slice
     - p3
     - detailed route
     - -
     - -
     - -
     - 0
     - 4,042
     - -
     - M5 stubs alone, 0.8 um: the router leaves each stub past its end, M4 landings side by side
   * - l1d_slice
     - p4
     - global route
     - -
     - -
     - -
     - 572
     - -
     - -
     - stubs staggered by 0.096 um, band to 0.944 um
   * - l1d_slice
     - p5
     - detailed route
     - -
     - -
     - -
     - 0
     - 0
     - -
     - 0.600 and 0.504 um stubs, band to 0.744 um: 188 via overhangs open in the abstract
   * - l1d_slice
     - p6
     - handoff
     - -
     - -
     - -
     - 0
     - 0
     - -
     - M5 closed 0.036 um past each stub's end, open band 0.2 um: every slice check passes, slice setup +149.0 at sign-off; taken
   * - l1d_slice
     - p7
     - handoff
     - -
     - -
     - -
     - 0
     - 0
     - -
     - open band 0.4 um: two clock trunk shapes on M4, rule check fails
   * - l1d_slice
     - p8
     - detailed route
     - -
     - -
     - -
     - 0
     - 1
     - -
     - open band 0.3 um: one V5 cut spacing miss
   * - l1d_slice
     - p9
     - handoff
     - -
     - -
     - -
     - 0
     - 0
     - -
     - open band 0.36 um: every slice check passes, but slice setup +133.0 at sign-off
   * - l1d
     - b2
     - sign-off timing
     - +59.2 (sign-off)
     - 0
     - +5.6
     - 444 (adjusted)
     - 0
     - -
     - slice p7 with the payload clock buffer: 13.09 mW of cells
   * - l1d
     - b3
     - sign-off slack
     - +18.2 (sign-off)
     - 0
     - -14.8 (shift, SS)
     - 8,960 (adjusted)
     - 0
     - -
     - slice p6: the ECO times the functional mode alone
   * - l1d
     - b4
     - sign-off slack
     - +18.9 (sign-off)
     - 0
     - -0.5
     - 8,960 (adjusted)
     - 0
     - -
     - b3 with the ECO's hold repair in both modes
   * - l1d
     - b5
     - sign-off slack
     - +8.5 (sign-off)
     - 0
     - +7.5
     - 578 (adjusted)
     - 0
     - -
     - slice p9, setup repair to zero
   * - l1d
     - b6
     - sign-off slack
     - +24.7 (sign-off)
     - 0
     - +7.0
     - 370 (adjusted)
     - 0
     - -
     - setup margin 40 ps, flow's final figure +39.0
   * - l1d
     - b7
     - sign-off slack
     - +43.8 (sign-off)
     - 0
     - +0.4 (shift)
     - 412 (adjusted)
     - 0
     - -
     - slice p9, setup margin and ECO sizing 55 ps: 12.76 mW of cells
   * - l1d
     - b8
     - sign-off
     - +54.3 (sign-off)
     - 0
     - +2.3
     - 9,154 (adjusted)
     - 0
     - 9,130
     - slice p6 with the margins of b7: 12.86 mW of cells; layout of release 1.2. Its global route's
       report lists 8,904 gcells over the adjusted capacity with the 9,154 tracks (9,116 edges in the
       log). 7,920 of them (7,935 tracks) are vertical, over the north row's second slice
       (``u_slice_2``, x 140 to 200 um, the row's full height), where the nets of the north edge's L2
       pins run to the spine (the fill data among them), and a gcell's adjusted capacity is one or two
       vertical tracks, against a use of two or three; 984 (1,219 tracks, 897 horizontal) lie in the
       spine. None lie over the south row, in the channels between slices or at the die's edge
       (``flow/scripts/congestion_regions.py``)
   * - l1d_eco
     - e1
     - detailed routing
     - -
     - -
     - -
     - 104 (adjusted)
     - 902
     - -
     - targets 3 um from the slices' pin edges: the router stopped beside the south-west slice's pins;
       10 um closed with none (``runs/eco_wrap_stall.rst``)
   * - l1d_eco
     - e2
     - sign-off
     - +53.5 (sign-off)
     - 0
     - +2.3
     - 80 (adjusted)
     - 0
     - 9,171
     - leaves from their buffer trees' nearest branch; sign-off failed the new flops' scan-enable slew
       (0.45 ns) and their clock-pin slew at TT (81 ps), and the ECO's own timing read hold 7 to 10 ps
       better than sign-off
   * - l1d_eco
     - e3
     - sign-off (part)
     - +53.1 (sign-off)
     - 0
     - +2.3
     - -
     - -
     - 9,171
     - a scan-enable buffer and a clock buffer behind each gate: clocks passed, a fan-out of 31 in the
       counter's cone still read 0.353 ns
   * - l1d_eco
     - e4
     - sign-off
     - +53.6 (sign-off)
     - 0
     - +2.3
     - 64 (adjusted)
     - 0
     - 9,172
     - slew repair of the new cells and timing in sign-off's order and timer: SIGNOFF PASS, the ECO's
       figures within 0.1 ps of sign-off's; the own clock check read 102.6 ps of skew against 100
   * - l1d_eco
     - e5
     - sign-off (part)
     - +53.7 (sign-off)
     - 0
     - +2.3
     - 64 (adjusted)
     - 0
     - 9,172
     - gates ahead of the counters' leaf buffer: skew 68.8 ps; the release run's rule check then found
       27 trunk lengths below M6
   * - l1d_eco
     - e6
     - sign-off (part)
     - +53.4 (sign-off)
     - 0
     - +2.3
     - 64 (adjusted)
     - 0
     - 9,172
     - trunks held to M6 and M7 in every routing stage: rule check clean, skew 72.5 ps; layout of
       release 1.3, rebuilt byte for byte by the release run of ``0c9f9c8`` (SIGNOFF PASS at all three
       levels)
   * - l1d_slice_1100
     - g1
     - detailed route
     - +110.9 (router)
     - 0
     - -
     - 1
     - 0
     - -
     - the 1.1 GHz grade's slice at 909 ps with the 1.0 GHz product's outside budgets: the first routed
       slice, whose views the grade's placed top read for the budgets (``runs/speed_grade_1100.rst``)
   * - l1d_1100
     - g2
     - placement
     - -36.2 (placement)
     - -
     - -
     - -
     - -
     - -
     - trial A: the top synthesized at the default effort, the 1.0 GHz slice's views: ``l2_req_ready``
       into the L2 arbiter and the LSU ready logic missed
   * - l1d_1100
     - g3
     - placement
     - -5.0 (placement)
     - -
     - -
     - -
     - -
     - -
     - trial B: synthesis at high effort, the grade's first slice: within 5% of the period, on to the
       tree
   * - l1d_slice_1100
     - g4
     - sign-off
     - +57.9 (sign-off)
     - 0
     - +5.3
     - 1
     - 0
     - 3,045
     - the slice's budgets by bus from trial B's placed top: SIGNOFF PASS
   * - l1d_1100
     - g5
     - sign-off
     - +40.2 (sign-off)
     - 0
     - +3.3
     - -
     - 0
     - 9,152
     - trial B routed: sign-off passed every check but levels, which a rebuilt slice GDS had left
       without a run of its own; 1,957 of 2,002 pins off release 1.2's places
   * - l1d_1100
     - g6
     - sign-off
     - +28.8 (sign-off)
     - 0
     - +2.0
     - 7,254 (adjusted)
     - 0
     - 9,181
     - release 1.2's pins box for box: every check passed but electrical, one pin at 325 ps of slew
       where the router read 191 ps
   * - l1d_1100
     - g7
     - sign-off (part)
     - +28.4 (sign-off)
     - 0
     - +2.4
     - 7,254 (adjusted)
     - -
     - -
     - the routed ECO's slew aim at 180 ps: electrical and slack pass; the release layout
   * - l1d_slice_base
     - h1
     - sign-off
     - -
     - -
     - -
     - -
     - -
     - 3,074
     - a flop in every spare group: sign-off could not read the netlist, each tie cell named as its net
   * - l1d_base
     - h2
     - detailed placement
     - -
     - -
     - -
     - -
     - -
     - -
     - two spare flops side by side one site apart failed the padding check; two sites between cells
   * - l1d_base
     - h3
     - sign-off
     - +37.4 (sign-off)
     - 0
     - +8.7
     - -
     - 0
     - 9,237
     - every check passed; block cells 40.40 mW over the 40.33 mW bar, the slice's tree 0.045 mW up
   * - l1d_slice_base
     - h4
     - sign-off (power)
     - -
     - -
     - -
     - -
     - -
     - -
     - a scratch slice without spare flops: 3.419 mW, so the flops cost 0.024 mW a slice
   * - l1d_base
     - h5
     - sign-off
     - +35.7 (sign-off)
     - 0
     - +9.0
     - -
     - 0
     - 9,259
     - a spare flop in every third slice group: every check passed at both levels, block 40.26 mW; the
       base as released
   * - l1d_metal
     - h6
     - sign-off
     - +36.5 (sign-off)
     - 0
     - +9.0
     - -
     - 0
     - 9,259
     - the metal change: frozen, equivalence and timing passed, and the bench-based checks failed on
       release 1.3's bench, which took 0x008 as unmapped
   * - l1d_metal
     - h7
     - sign-off
     - +36.5 (sign-off)
     - 0
     - +9.0
     - -
     - 0
     - 9,259
     - with release 1.5's bench: every check passed; the change as released
   * - l1d_slice_base
     - p1
     - sign-off, without the function and deck checks
     - +155.6 (sign-off)
     - 0
     - +7.7
     - -
     - 0
     - 3,097
     - release 1.6's patched RTL: every check run passed; with the port buffer hook of p3 the layout
       came out byte for byte the same, the product's slice as released
   * - l1d_slice_1100
     - p1
     - sign-off, without the function and deck checks
     - +46.0 (sign-off)
     - 0
     - +2.7
     - -
     - 0
     - 3,043
     - ``electrical`` failed: five ``epoch_current`` inputs had no port buffer, which port buffering
       had passed over
   * - l1d_slice_1100
     - p2
     - sign-off, without the function and deck checks
     - +46.0 (sign-off)
     - 0
     - +2.7
     - -
     - 0
     - 3,043
     - a hook buffered the five inputs after global placement, and setup repair after the tree took
       the buffers out again: the same netlist as p1
   * - l1d_slice_1100
     - p3
     - sign-off, without the function and deck checks
     - +42.2 (sign-off)
     - 0
     - +3.0
     - -
     - 0
     - 3,041
     - the hook's buffers kept from repair: every check run passed; the grade's slice as released
   * - l1d_base
     - p1
     - sign-off, without the function and deck checks
     - +28.7 (sign-off)
     - 0
     - +9.0
     - -
     - 0
     - 9,210
     - ``goals`` failed against +31.1 ps on ``l2_fill_data[49]``, whose wire ran the north row on M5
       in the edge of a channel
   * - l1d_base
     - p2
     - sign-off, without the function and deck checks
     - +66.8 (sign-off)
     - 0
     - +9.1
     - -
     - 0
     - 9,238
     - the strips closed below M7 reach 1 um over the slices: every check run passed; the product's top
       as released
   * - l1d_1100
     - p1
     - sign-off, without the function and deck checks
     - +12.3 (sign-off)
     - 0
     - +4.2
     - -
     - 0
     - 9,198
     - on the slice of p3 with the strips of l1d_base p2: every check run passed, the worst path
       ``l2_fill_data[28]`` across the north row on M7; the grade's top as released
