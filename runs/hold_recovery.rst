==========================================
Hold buffer and area recovery, release 1.1
==========================================

Release 1.0 (commit ``3fef908``) carried 43,368 hold buffers: 12,344 at the top and 3,878 in each slice,
18% of the block's cells. This record follows each cause from the reports of release 1.0 and of trial
runs, the fixes that went into release 1.1, and the figures before and after. The cells are counted by
``make -f tools/top.mk cell-breakdown`` (``flow/scripts/cell_breakdown.py`` and ``.tcl``) and the power
by the sign-off's power check at TT on the workload (``flow/scripts/cell_power.py`` sums its instance
table by class).

Causes
======

Hold repair after the tree, slice
---------------------------------

With the repair turned off after the tree (trial x0, the release's flow and placement), 4,746 ends of the
slice were under the 15 ps margin at FF on placement parasitics:

.. code-block:: text

   scan SI                 3103 slack med   11.87 worst    0.73  capture-launch med  17.74 max  27.04
   port:fill_data:D         779 slack med    5.93 worst   -4.40  capture-launch med  17.12 max  19.87
   port:req_wdata:D         695 slack med    0.11 worst  -16.57  capture-launch med  18.09 max  24.49
   port:req_mask:D           81 slack med    2.55 worst   -3.11  capture-launch med  17.24 max  24.07

No scan link missed hold outright. 3,098 of them lay under 15 ps and only 47 under 6 ps, so the margin and
the chain order made nearly all of the slice's scan buffers. The inputs missed because their budget starts
at 0 ps against the mean clock arrival.

Margins
-------

The hold margins were 15 ps in the slice, 10 ps at the top and 18 ps in the ECO stage, where the
specification's uncertainty is 8 ps. The differences measured on release 1.0 were:

.. list-table::
   :header-rows: 1

   * - Difference, release 1.0 layout
     - Worst
     - 1st percentile
     - Median
   * - slice scan links, sign-off extraction against the placement estimate
     - -7.1 ps
     - -3.9 ps
     - -0.4 ps
   * - slice, flat timing against the slice alone (worst hold at FF)
     - -1.3 ps
     -
     -
   * - top LSU input registers, sign-off extraction against the router's
     - -8.9 ps
     - -5.8 ps
     - -2.5 ps
   * - top scan links, the same
     - -6.4 ps
     - -2.9 ps
     - -0.4 ps
   * - top, other ends, the same
     - -3.7 ps
     - -2.9 ps
     - -0.4 ps

The slice's margin is now 8 ps and the top's 9 ps, and the ECO stage buffers ends under 9 ps on the
router's extraction. The sources are written beside each value in ``flow/l1d_slice/config.mk`` and
``flow/l1d/config.mk``.

The router's repair
-------------------

With the 8 ps margin the slice's repair at global route inserted 332 buffers for 26 ends under the margin,
because the router's hold repair also pads ends that meet it. ``tools/hold_repair.tcl`` keeps it to the
ends under the margin (``-hold_missed_only``): 26 buffers for the same 26 ends (trial x4).

Scan links
----------

The chains were stitched by place after the first global placement, before any clock tree, so each link
ran between two registers of unrelated clock groups. ``flow/scripts/scan_restitch.tcl`` stitches each
chain again once the tree is built: the flops of one leaf net follow each other from the latest clock
arrival to the earliest, and the next group is the nearest one, a later arrival at its first flop counted
as distance. Each chain keeps its flops, its first flop and its last flop, which reset sets. The scan
shift simulation passes through every chain of both levels.

.. list-table::
   :header-rows: 1

   * - Scan links under the margin after the tree, FF
     - Stitched by place
     - Stitched by clock group
   * - slice, under 15 ps
     - 3,098
     - 273
   * - top, under 10 ps
     - 3,605
     - 260
   * - top, under 0 ps
     - 293
     - 24

In release 1.1, 4,898 of the slice's 5,553 links lie inside one clock net, and 13,164 of the top's 14,512.

Slice input budgets
-------------------

The slice timed its inputs from 0 ps after the mean clock arrival, while the top drives them from
registers across the spine. ``make slice-input-arrivals`` reads the earliest arrival of each input group
on the routed top: at FF 42.8 ps for the request link and 55.6 to 98.0 ps for the others. The minimum
input delays are now these less 20 ps, rounded down to 5 ps (``constraints/l1d_slice_budgets.rst``),
and the slice's sign-off configuration gives the same budgets. The LSU, L2 and AHB inputs of the top
keep 0 ps.

Derate on divergent branches
----------------------------

The budget of each class of hold buffer in release 1.0, at FF, median and worst in ps, from the cell
breakdown's hold session:

.. list-table::
   :header-rows: 1

   * - Class
     - Hold time
     - Uncertainty
     - Derate after common-path removal
     - Skew
     - Margin
   * - slice scan link
     - 9.0 / 10.0
     - 8.0
     - 7.3 / 8.2
     - 5.5 / 15.3
     - 15
   * - slice request input
     - 1.5 / 7.2
     - 8.0
     - 10.3 / 10.5
     - 9.9 / 13.4
     - 15
   * - slice fill input
     - 7.3 / 8.2
     - 8.0
     - 10.2 / 10.3
     - 7.8 / 10.3
     - 15
   * - top scan link
     - 8.5 / 10.0
     - 8.0
     - 7.7 / 17.2
     - 5.5 / 21.4
     - 10 / 18
   * - top LSU request input
     - 1.2 / 7.3
     - 8.0
     - 25.5 / 25.7
     - 13.2 / 17.8
     - 10 / 18

A port counts from the register that the constraints take as its reference, and the timer removes no
common path between that register and the capturing one, so the derate covers both clock paths whole: 25.5
ps at the top's LSU inputs, against 7.7 ps on a scan link. Grouping registers under one gate by the
interface that they serve would therefore remove nothing of the port classes. Of the scan link class it
would remove the part that the new chain order already removes, since a link inside one leaf net has only
the leaf wire as its divergent part. No separate change was made for the derate.

Hold cells
----------

The platform bars every xp cell, the hold cells ``HB1xp67`` to ``HB4xp67`` among them, so each LSU input
took about three BUFx2 (3,740 hold buffers after the top's tree in trial y1). ``HB4xp67`` gives about the
delay of three BUFx2 at FF (34 against 13 ps). Freed for the whole flow (y2), the repairs also took
``HB1xp67`` as port and repair buffers on long wires, and sign-off read 43 pins over the 0.32 ns slew
limit. Freed for the repair steps of the tree and global route (y4), 106 pins. ``tools/hold_repair.tcl``
now runs setup repair with them barred and frees them for the hold repair alone (y7): no slew miss.

The router's timer
------------------

The router's timer counts the inputs of a gate that are tied to one net as switching together and takes a
few ps off the gate's delay. On release 1.0 this put the timing model's ``l2_req_ready`` hold arc 5.2 ps
above the routed netlist at SS, over the model check's 5 ps tolerance, and in trial y7 the flow read the
``l2_req_ready`` setup paths at +38.9 ps where sign-off read +22.1 ps. The flow and the views now time by
the library tables alone (``tools/table_delays.tcl``), and the model check passes at SS, TT and FF.

Trial runs
==========

Each trial ran the flow of its level from the floorplan on the synthesized netlist of release 1.0. The
sign-off figures come from ``signoff run --only slack,clocks,electrical,power`` on the trial's layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Placed cells
     - Sign-off setup SS, hold FF (ps)
     - Outcome
   * - slice x2
     - chains by clock group, input budgets, margin 8 ps
     - 360
     - 15,109
     -
     - 332 of them pad ends that met the margin
   * - slice x4
     - and repair kept to the ends under the margin
     - 49
     - 14,790
     - +80.9, +6.3
     - setup more than 5 ps under release 1.0's +91.4
   * - slice x6
     - and setup margin 100 ps
     - 38
     - 14,600
     - +186.3, +6.3
     - taken
   * - slice x10
     - and the router's power recovery on the spare setup slack
     - 38
     -
     -
     - no move kept
   * - slice x12
     - and clock gates inferred by synthesis
     -
     -
     -
     - cell power 3.40 to 3.25 mW, not taken
   * - top y1
     - the slice of x6, chains by clock group, margin 9 ps, no placement repair
     - 4,038
     - 52,010
     -
     - hold cells barred
   * - top y2
     - with placement repair, hold cells free in the whole flow
     - 1,792
     - 48,846
     - +50.0, +6.4
     - 43 pins over the slew limit
   * - top y4
     - hold cells free in the repair steps
     - 1,744
     - 48,946
     - +32.2, +6.0
     - 106 pins over the slew limit
   * - top y5, y6
     - slice abstract cut back around each pin shape
     -
     -
     -
     - detailed routing left 210 and 43 violations
   * - top y7
     - hold cells for hold repair alone, after setup repair
     - 1,661
     - 49,724
     - +22.1, +6.3
     - slew met, flow read setup 17 ps better than sign-off
   * - top w4
     - a clock buffer ahead of the L2 payload gate
     -
     -
     - +11.4, +6.0
     - worse on ``l2_fill_valid``, taken out

Release 1.1 against release 1.0
===============================

Both levels were built by ``make handoff`` at commit ``9454ff5`` and signed off whole (SIGNOFF PASS at
both levels, ``runs/release_1.1.rst``). Cells of the final layouts, fill, decap, taps and macros apart:

.. list-table:: Cells of ``l1d_slice``
   :header-rows: 1

   * - Class
     - Release 1.0
     - Release 1.1
   * - synthesis logic, registers and clock gates
     - 12,293
     - 12,293
   * - port buffers
     - 814
     - 814
   * - repair buffers
     - 1,102
     - 1,017
   * - logic rebuilt by repair
     - 73
     - 57
   * - clock tree
     - 337
     - 452
   * - hold buffers
     - 3,878
     - 70
   * - total
     - 18,497
     - 14,703

.. list-table:: Cells of ``l1d``
   :header-rows: 1

   * - Class
     - Release 1.0
     - Release 1.1
   * - synthesis logic, registers and clock gates
     - 30,807
     - 30,689
   * - port buffers
     - 1,763
     - 1,733
   * - repair buffers
     - 12,164
     - 12,644
   * - logic rebuilt by repair
     - 423
     - 655
   * - clock tree
     - 1,340
     - 1,386
   * - hold buffers of the flow
     - 12,244
     - 2,046
   * - hold buffers of the ECO stage
     - 100
     - 20
   * - tie cells
     - 4
     - 4
   * - total
     - 58,845
     - 49,177

The hold buffers of release 1.1 by the cause of their binding check:

.. list-table::
   :header-rows: 1

   * - Cause
     - ``l1d_slice``
     - ``l1d``
   * - scan link, Q to SI
     - 34
     - 328
   * - input port, slice request link
     - 36
     - -
   * - input port, LSU request lanes
     - -
     - 1,721
   * - input port, L2 fill
     - -
     - 15
   * - register to register
     - 0
     - 2
   * - total
     - 70
     - 2,066

The hold repair also swaps existing buffers for hold cells where that mends an end: 825 of the top's LSU
port buffers are ``HB1xp67`` to ``HB4xp67``. These count with the port buffers above. The LSU inputs keep
their 0 ps minimum, and each needs the derate of both clock paths (24.7 ps at FF) and 15.5 ps of skew
against its reference register, which leaves them the largest class.

Power by class at TT on the workload, in mW, without macros:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0, whole block
     - Release 1.1, top
     - Release 1.1, one slice
     - Release 1.1, whole block
   * - clock tree and clock gates
     - 11.203
     - 3.148
     - 1.015
     - 11.268
   * - registers
     - 14.961
     - 4.283
     - 1.358
     - 15.148
   * - combinational synthesis logic
     - 2.692
     - 1.061
     - 0.204
     - 2.692
   * - repair buffers
     - 7.144
     - 3.633
     - 0.449
     - 7.226
   * - hold buffers
     - 0.663
     - 0.013
     - 0.000
     - 0.014
   * - port buffers
     - 3.355
     - 0.565
     - 0.367
     - 3.500
   * - other
     - 0.027
     - 0.013
     - 0.002
     - 0.032
   * - total
     - 40.044
     - 12.717
     - 3.395
     - 39.879

Figures that moved, from the sign-off runs of both releases:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - slice setup at SS, hold at FF
     - +91.4 ps, +10.6 ps
     - +142.1 ps, +5.9 ps
   * - top setup at SS, hold at FF
     - +36.1 ps, +6.9 ps
     - +22.1 ps, +4.8 ps
   * - slice, top placed cells
     - 18,497, 58,845
     - 14,703, 49,177
   * - slice, top cell area
     - 3,329.8, 9,768.1 um2
     - 3,045.3, 8,976.3 um2
   * - hold buffers of the block
     - 43,368
     - 2,626
   * - cell power of the block at TT
     - 40.04 mW
     - 39.88 mW
   * - worst slew at SS, slice and top
     - 0.220, 0.249 ns
     - 0.191, 0.259 ns
   * - static drop, slice and top, VDD
     - 0.596%, 0.534%
     - 0.595%, 0.588%
   * - static drop, slice and top, VSS
     - 0.599%, 0.760%
     - 0.599%, 0.758%

Misses
======

Top setup
---------

The top's setup slack fell from +36.1 to +22.1 ps at SS, where release 1.1 allows 5 ps. The worst path
runs from ``l2_req_ready`` to the L2 output registers:

.. code-block:: text

   0.4238 ^ u_l2_arb.gen_buffer[2].gen_entry[1].stored_wdata[112]$_DFF_P_/CLK   (reference of the input delay)
   0.5500    0.9738 v input external delay
   1.2922 ^ remap17318/Y (AO22x2_ASAP7_75t_L)
   1.2822 ^ u_l2_arb.u_payload_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
   1.3758 ^ u_l2_arb.l2_req_wdata[36]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_R)
            0.0221   slack (MET)

The output registers behind the payload gate are clocked at 375.8 ps, 48 ps before the register that the
port's budget counts from. The ECO stage now reads the constraints again on the routed wires and sizes
cells on paths under 40 ps, which took the flow's own reading of the path from +35.3 to +30.0 ps, but
sign-off still reads +22.1 ps. A clock buffer ahead of the payload gate (trial w4) moved the worst path to
``l2_fill_valid`` at +11.4 ps, and was taken out. The miss is listed in ``signoff/pending``.

Cell power
----------

The block's cell power is 39.88 mW against the target of 38.0 mW. The hold buffers took 0.66 mW in release
1.0, so removing them could not reach the target alone, and the repair and clock buffers that the new
layouts added took most of it back. Registers and clock trees take 26.4 mW of the 39.88. In the slice of
trial x6 the 657 registers on the ungated clock took 1.25 uW each and the 4,904 behind the RTL's clock
gates 0.11 uW. Three attempts missed:

* the hold recovery above, 40.04 to 39.88 mW;
* power recovery by the router's repair on the slice's spare setup slack (trial x10), which kept no move;
  the flow's own recovery step stops on a power report that asks for one corner;
* clock gates inferred by synthesis for registers with an enable (trial x12, slice only), 3.40 to 3.25 mW
  a slice. It was not taken: the inferred gates tie their test enable low, so the scan insertion would
  have to join them to ``scan_en``, and the block would still read about 38.6 mW.

The miss is listed in ``signoff/pending``.

Slice abstract
--------------

A cut-back of the slice's obstruction around every pin shape by its layer's clearance cleared the 71 pin
shapes of release 1.0, but joined the pins' own wires up to 72 um into the slice. The top's global router
then routed into the slices, where they offer no track (4,055 overflowed track crossings in run w1), and
detailed routing left 210 and 43 violations in trials y5 and y6, M5 shorts along the joined wires among
them. The hand-off keeps release 1.0's abstract script, whose abstract of release 1.1 has 52 pin shapes
within minimum spacing. The slice abstract check fails on it, and the miss is listed in
``signoff/pending``.

Not checked
===========

The trials ran with 6 or 8 threads, the release layouts with 4. The routed netlists hold xp cells that the
flow's cell list bars, besides the hold cells: 3,583 at the top of release 1.0 (and 1,576 hold cells,
before they were freed), and in release 1.1 3,388 at the top and 614 in each slice, which had none
before. They come from the router's repair steps, and their cause was not traced. Sign-off judges them with the rest. The hold budget tables come from the flow's extraction at FF,
not from the sign-off's timing. The power figures rest on the typical-only SRAM views, as in release
1.0.
