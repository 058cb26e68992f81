=======================
Cells added at the top
=======================

The top ``l1d`` grew from 30,674 cells at synthesis to 62,024 placed cells at the end of the flow in
the run of commit 361b96b. ``make -f tools/top.mk cell-breakdown`` (then ``flow/scripts/top_cell_breakdown.py``
and ``.tcl``, now ``flow/scripts/cell_breakdown.py`` and ``.tcl`` for both levels) reads the stage databases of a layout and sorts every cell by the name that the step
which made it gives, by the interface that it serves (traced from the net it drives to a port, a slice
pin or a named register), and each hold buffer by the corner, mode and path group of the check that
needs it. Fill, decap, tap cells and the eight slices are counted apart.

Breakdown
=========

Counts of the layout of record before this work (361b96b) and of the layout of record now (r5, commit
8ae78f7), at the end of placement repair, after the clock tree and at the end:

.. list-table::
   :header-rows: 1

   * - Class
     - 361b96b, place repair
     - 361b96b, final
     - r5, place repair
     - r5, clock tree
     - r5, final
     - r5 um2
   * - synthesis logic, registers and clock gates
     - 30,412
     - 30,412
     - 30,824
     - 30,807
     - 30,807
     - 7,170.7
   * - port buffers (``input``, ``output``, ``port_buffer``)
     - 1,790
     - 1,788
     - 1,765
     - 1,763
     - 1,763
     - 124.2
   * - repair buffers (``rebuffer``, ``load_slew``, ``max_length``, ``wire``)
     - 12,068
     - 13,775
     - 11,842
     - 11,511
     - 12,164
     - 1,209.6
   * - logic rebuilt by repair (``remap``)
     - 212
     - 212
     - 407
     - 423
     - 423
     - 45.9
   * - clock tree (``clkbuf``)
     - 0
     - 1,498
     - 0
     - 1,340
     - 1,340
     - 250.5
   * - hold buffers of the flow (``hold``)
     - 0
     - 14,305
     - 0
     - 6,726
     - 12,244
     - 959.7
   * - hold buffers of the ECO stage (``eco_hold``)
     - 0
     - 30
     - 0
     - 0
     - 100
     - 7.3
   * - tie cells
     - 4
     - 4
     - 4
     - 4
     - 4
     - 0.2
   * - total
     - 44,486
     - 62,024
     - 44,842
     - 52,574
     - 58,845
     - 9,768.1

The synthesis count is 30,674 cells in 361b96b and 31,237 in r5, with the skid register of the L2
arbiter (``runs/l2_inputs.rst``). The 44,062 cells quoted earlier after placement repair came from
run 21 of ``runs/top_placement.rst``; the run of record gave 44,486. The ECO stage of r5 sized 26
cells for setup, and at the end 8,360 synthesis cells stand on another master than at the floorplan.

By interface in r5, the repair buffers serve the L2 request (2,804), the LSU responses (2,544) and the
slice links (4,009 on single slices, 1,192 shared). The hold buffers sit on the LSU request lanes
(4,752), the LSU responses (4,222) and the L2 request (2,907). Of the 12,344 hold buffers, 7,060
protect scan links from register to register on ``clk_core``, and 2,963 the LSU request inputs at their
queue registers, which the 0 ps minimum input delay of the interface's budget makes hold paths.

Defect found: shift-mode hold between the clocks
================================================

In 361b96b, 134 hold buffers were needed only by the shift mode, on paths from ``clk_fabric``
registers to ``clk_core`` registers' data inputs. The chain that the sign-off report showed on the AHB
register select is of this kind:

.. code-block:: text

   u_ahb_regs.request_select[2]/CLK  (clk_fabric)   0.0000
   ... hold21630 hold21631 hold20956 ... hold20963 hold33233 hold33234 ... hold37683 hold37684
   u_ahb_regs.counter_busy/D         (clk_core)     0.8321

   hold20878 (request_select[1] to u_perf_counters.capture_counter): SS shift, slack 193.1 ps,
   -93.1 ps without its chain of 8; SS func, no hold check (set_false_path -hold)

``constraints/l1d_func.sdc`` has no hold check between ``clk_core`` and ``clk_fabric``. The shift mode
timed the two clocks as one synchronous pair at 10 ns, so the capture clock's lead of ``clk_core`` over
``clk_fabric`` (284 ps at SS) became a hold requirement on every crossing, and the flow repaired it in
its shift scene. In shift every scan flop takes its scan input, so these paths end on deselected inputs,
and ``clk_fabric``'s registers form scan chain 39 alone, so no chain link crosses between the clocks.
``constraints/l1d_shift.sdc`` now has ``set_false_path -hold`` in both directions, with that reason.

.. list-table::
   :header-rows: 1

   * - Figure
     - 361b96b
     - r5
   * - hold buffers needed only by shift, on functional inputs
     - 134
     - 0
   * - hold buffers of the flow and the ECO stage
     - 14,335
     - 12,344
   * - placed cells of the top
     - 62,024
     - 58,845

The fall of about 2,000 hold buffers is more than the 134 of this class. The rest comes from the new
layout, whose scan chains and LSU inputs needed fewer, and was not traced further.

Not checked
===========

The analysis keeps the four worst hold paths of each endpoint. 2,321 hold buffers in r5 show no path
among those that needs them, and none of those was taken out, so the split by need is a lower bound.
The buffers' own delay is taken from the path, without the load they add. The slacks come from the
flow's extraction and Liberty files, not the sign-off's. The stock sequential Liberty gives the clock
gates' clock arc only when ``ENA`` or ``SE`` is 1, so with ``scan_en`` at 1 the timer lost every gated
clock in shift; the script times with copies of those libraries without that condition
(``build/.../cells/liberty``), which the flow did not do.
