==========================
The 1.1 GHz speed grade
==========================

The grade is release 1.3's function closed at 909 ps at SS (0.63 V, 100 C, 5% OCV, 30 ps setup and
8 ps hold uncertainty) in release 1.2's outline, die, floorplan, pin edges and layers. Its levels are the
configurations ``l1d_slice_1100`` and ``l1d_1100`` (``flow/l1d_slice_1100/config.mk`` and
``flow/l1d_1100/config.mk``), which take everything from the 1.0 GHz configurations but the sources
(release 1.3's patched copy under ``build/eco/source``), the constraints, SLVT cells for repair, and the
top's synthesis effort and release 1.2's pins at the top. ``make grade`` builds both levels. The
figures below come from the working build of commit ``457a47c`` and its sign-off runs; a clean clone
of commit ``e857349``, before the top took release 1.2's pins, laid out the same slice and top as the
working build byte for byte.

Synthesis
=========

Synthesis maps to LVT and RVT, as in the 1.0 GHz product; the flow's repair may take SLVT cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Cells
     - Registers
     - Estimate at 909 ps
   * - l1d_slice
     - default effort
     - 12,356
     - 5,561
     - missed by 13 ps on ``u_sweep.active`` to ``sweep_done``
   * - l1d
     - default effort (trial A)
     - 31,588
     - 14,560
     - missed by 7 ps on ``u_l2_arb.l2_req_valid`` to ``l2_req_valid``
   * - l1d
     - high effort (trial B on)
     - 31,397
     - 14,560
     - met with 0 ps; the default effort's build rated 1.6% worse

Trial at placement
==================

Each class is the worst setup slack at SS over the paths that start and end at the named kind of point
(``make -f tools/top.mk path-classes STAGE=3_place``), with ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0 GHz top, 1,000 ps
     - Trial A, 909 ps
     - Trial B, 909 ps
     - Trial B routed
     - Release routed
   * - port to register
     - +34.3
     - -36.2
     - -5.0
     - +50.9
     - +40.7
   * - register to port
     - +44.9
     - +5.2
     - +12.6
     - +61.4
     - +16.9
   * - register to register
     - +15.3
     - -35.1
     - +6.7
     - +37.8
     - +74.0
   * - register to slice
     - +81.2
     - +58.8
     - +66.5
     - +94.5
     - +100.4
   * - slice to register
     - +238.9
     - +95.2
     - +114.3
     - +125.5
     - +135.0
   * - slice to port
     - +185.3
     - +108.0
     - +124.2
     - +198.3
     - +202.7

Trial A synthesized the top at the default effort and placed it against the 1.0 GHz slice's routed views.
Two classes missed. The port class is ``l2_req_ready`` into the L2 arbiter's data registers
(``u_l2_arb.l2_req_wdata[102]``): the input keeps 55% of the cycle outside, so 379 ps are left, and the
path spent 137 ps on the wire from the north edge to the spine and 210 ps on the accept logic that
drives some 200 data enables. The register class is ``gen_port[1].u_lsu_port.read_pointer`` to
``gen_port[3].u_lsu_port.lsu_ready``, 24 levels of logic. The port class lost 71 ps against the 1.0 GHz
top, 41 ps of it the shrinking budget and the rest the lower repair margin (20 ps in place of 55 ps);
the register class lost 50 ps. Both paths are logic depth before they are wire, so the lever was
synthesis for the target: trial B synthesized the top at high effort and placed it against the grade's
first routed slice. Both classes came within 5 ps of zero, inside the 5% of the period (45 ps) at which
the clock tree and routing start, and routing took them to +50.9 and +37.8 ps. The top's SLVT share was
8.7% at trial A's placement, 9.6% at trial B's and 12.0% when routed.

Trial B let the pin placer place the top's pins along release 1.2's edges, and 1,957 of its 2,002 pins
came out elsewhere than release 1.2's, so a compute unit wired for the 1.0 GHz product would have had
to be wired again. The release layout takes every signal pin from a table of release 1.2's routed DEF
(``flow/scripts/pin_table.py``, ``flow/l1d_1100/pins.txt``), box for box, before the pin placer, which
then has none to place (``flow/scripts/top_pins_release.tcl``). Its pins equal release 1.2's in the
final DEF. Setup at SS fell from +40.2 to +28.8 ps in sign-off's way of timing, still on the
``l2_req_ready`` cone, and hold at FF from +3.3 to +2.0 ps in the shift mode. The last column gives
its classes by the router's own extraction, which reads the L2 outputs 12 ps worse and the
``l2_req_ready`` paths 12 ps better than sign-off.

The first whole sign-off run of the layout with release 1.2's pins passed every check but
``electrical``: one pin, ``load_slew21290/A``, read 325 ps of slew at SS against the 320 ps limit. Its
net runs 193 um from the input buffer of an L2 pin on the north edge across the north slice row to the
spine, among the parallel L2 wires on M7, and the router's own extraction read it at 191 ps, so the
routed ECO, which upsizes drivers over 270 ps on that extraction, left it. Sign-off read that wire 70%
slower, where the 1.0 GHz product's setting allows 15%. The grade's routed ECO now upsizes every driver
whose pin reads over 180 ps (``ECO_SLEW_PS``), which keeps such a wire under 320 ps by that ratio; the
release layout is the one built with it.

The later levers of the plan (placement of the spine by data flow, useful skew on the crossing links,
more repair) were not needed, and the grade carries none of them. No port register got useful skew; the
only skew at the top is the 1.0 GHz product's buffer behind the L2 payload gate.

Slice budgets
=============

The grade's slice budgets are derived bus by bus from trial B's placed top (``constraints/
l1d_slice_budgets.rst``, section The 1.1 GHz grade). The first grade slice, built with the 1.0 GHz
product's outside budgets, met 909 ps with +110.9 ps at routing; with the derived budgets the routed
slice's worst bus slack is +51.6 ps (``req_tag``), and sign-off reads the slice at +57.9 ps.

SLVT share and hold buffers by stage
====================================

``make -f tools/tools.mk LEVEL=l1d_slice_1100 stage-cells`` and ``make -f tools/top.mk TOP_LEVEL=l1d_1100
stage-cells``. Cells exclude taps, fillers and decaps; hold buffers are the flow's ``hold*`` and the
routed ECO's ``eco_hold_*`` cells.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice cells
     - Slice SLVT
     - Slice hold
     - Top cells
     - Top SLVT
     - Top hold
   * - floorplan
     - 12,350
     - 1.65%
     - 0
     - 31,445
     - 0.34%
     - 0
   * - placement
     - 14,097
     - 6.26%
     - 0
     - 45,808
     - 9.24%
     - 0
   * - clock tree
     - 14,518
     - 5.15%
     - 64
     - 48,657
     - 9.15%
     - 1,562
   * - global route
     - 14,519
     - 3.42%
     - 74
     - 48,942
     - 12.81%
     - 1,649
   * - routed, after the routed ECO
     - 14,519
     - 3.42%
     - 74
     - 48,985
     - 12.80%
     - 1,692

The share stays well under the 28% bar at both levels, and under it for the whole block (8 x 496 +
6,268 SLVT of 8 x 14,519 + 48,985 cells, 6.2%). The slice's share falls from 6.3% after placement to
3.4% at global routing; which step of that stage swapped the cells back was not traced. The
routed ECO at the top (``flow/scripts/top_eco.tcl``) added 43 hold buffers, ahead of the fill router's
data registers and of the scan inputs of the response crossbar's buffers, whose hold the detailed routes
took to -8.3 ps (functional) and -22.3 ps (shift) at SS and -13.0 ps at FF.

The flow against sign-off
=========================

The flow's own timing of each routed stage is that of release 1.3's ECO sessions: OpenROAD's timer on the
stage's DEF, with OpenRCX's extraction as sign-off extracts it and the grade's constraints, one mode and
corner a session (``make -f tools/eco.mk timing ECO_BUILD=build/l1d_1100
ECO_CONFIG=flow/l1d_1100/config.mk ECO_FUNC_SDC=constraints/l1d_1100_func.sdc
SLICE_VIEWS=build/l1d_slice_1100/abstract ECO_STAGE=STAGE``). Sign-off's figures on the release layout
come from a run of its parasitics and slack checks alone (``signoff run signoff/l1d_1100.toml --only
parasitics,slack``); the whole runs are trial B's and the release run's (``runs/release_1.4.rst``).

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Detailed route (``5_2_route``)
     - Routed ECO (``5_route``)
     - Final (``6_final``)
     - Sign-off
     - Trial B final, sign-off
   * - func SS setup
     - +28.8
     - +28.4
     - +28.4
     - +28.35
     - +40.2, +40.16
   * - func SS hold
     - -8.3
     - +13.5
     - +13.5
     - +13.46
     - +7.6, +7.59
   * - func FF setup
     - +127.0
     - +133.9
     - +133.9
     - +133.91
     - +151.9, +151.86
   * - func FF hold
     - +2.3
     - +6.7
     - +6.7
     - +6.70
     - +3.3, +3.32
   * - shift SS hold
     - -22.3
     - +9.5
     - +9.5
     - +9.51
     - +7.6, +7.59
   * - shift FF hold
     - -13.0
     - +2.4
     - +2.4
     - +2.37
     - +3.3, +3.32

From the routed ECO on, the flow's timing agrees with sign-off's within 0.05 ps in all eight figures of
the release layout (the shift mode's setup, +7,289 and +7,611 ps, among them), and on trial B. The router's own extraction, which the flow's repairs read, differs by class: on the release
layout it reads the ``l2_req_ready`` paths at +40.7 ps where sign-off's way reads +28.8 ps, 11.9 ps
better, and the L2 outputs at +16.9 ps, some 12 ps worse (10.7 ps better and about 9 ps worse on trial
B). The setup margins of the grade's top (``SETUP_SLACK_MARGIN`` and ``ECO_SETUP_PS``, 20 ps,
``flow/l1d_1100/config.mk``) are that measured gap of 12 ps and some 8 ps for the draw of the layout.
The hold margin (9 ps) is the 1.0 GHz product's, and the grade's detailed routes needed the routed ECO's
hold buffers, as release 1.2's did.

Spread
======

A second top, which differs from the release layout only in the global placement density (0.36 in
place of 0.35, chosen before it was run, not for its timing), reads +42.5 ps of setup at SS and +6.1 ps
of hold at FF in the same sessions, against +28.8 and +2.0 ps on the release layout before the slew
fix
(``make -f tools/top.mk TOP_LEVEL=l1d_1100 TOP_BUILD=build/l1d_1100_spread PLACE_DENSITY=0.36 final``).
Its worst setup path is ``u_l2_arb.l2_req_wdata[62]``, in the same ``l2_req_ready`` cone, so one small
input moves the top's setup by 13.7 ps. On trial B's inputs the same change moved it by 8.9 ps (+40.2 to
+49.1 ps). The top built with eight threads in place of four gave a DEF equal byte for byte. The release
layout is the first one built with the grade's final inputs; no layout was chosen from a set.

Stages by content
=================

Each stage of both products now follows a content stamp of its inputs (``flow/scripts/content_stamp.py``):
the sources, constraints and synthesis script for synthesis; the netlist, the level's configuration with
every script and constraint file that it names, the slice's views and GDS at the top, and the flow's
settings for the layout; the routed database and parasitics for the views. A view or final file is
copied only where its content differs, and the GDS merge, which ran on every call because of a phony
prerequisite and wrote a GDS with a new date, now runs only when its inputs change.

A clean clone of commit ``afc4cb2`` laid out every level of both products, with one fix of the ECO
repair's stamp between its first two calls. The DEFs and netlists of release 1.2's slice and release
1.3's ECO top equal their digests (``checks/release_1.3.sha256``, ``make release-digests``), and the
grade's DEFs equal the working build's. After the fix of the GDS merge (commit ``500ca50``) one call
merged the GDS once more; the call after it took 44 s, printed every stamp unchanged and ran no stage
of synthesis or layout. In the working build the first call with stamps laid out the 1.0 GHz product
again from scratch and gave the same digests.

Against the 1.0 GHz product
===========================

Sign-off figures of the release run of release 1.3 (commit ``0c9f9c8``) against the grade's runs in the
working build. The grade top's setup and hold come from the release layout's run of the slack checks;
its other figures from the whole run of the layout before the slew fix, whose only difference is 43
drivers sized up. ``runs/release_1.4.rst`` gives the release run's figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz slice
     - Grade slice
     - 1.0 GHz top (ECO)
     - Grade top
   * - period (ps)
     - 1,000
     - 909
     - 1,000
     - 909
   * - setup at SS (ps)
     - +149.0
     - +57.9
     - +53.4
     - +28.4
   * - hold (ps)
     - +7.3
     - +5.3
     - +2.3
     - +2.4
   * - placed cells
     - 14,658
     - 14,519
     - 48,548
     - 48,989
   * - cell area (um2)
     - 3,073.1
     - 3,044.7
     - 9,172.3
     - 9,181.3
   * - SLVT share
     - 0%
     - 3.4%
     - 0%
     - 12.8%
   * - cell power at TT (mW)
     - 3.405
     - 3.541
     - 12.787
     - 14.538
   * - IR drop (% of the rail)
     - 0.60
     - 0.66
     - 0.84
     - 0.95
   * - clock skew, insertion (ps)
     - 15.8, 174.8
     - 14.0, 177.5
     - 64.7, 430.9
     - 47.3, 440.3

Across the hierarchy, the own clock check reads 35.3 ps of skew and 490.6 ps of insertion at SS on the
release layout (41.9 and 302.2 ps at FF), against 72.5 and 503.2 ps for the 1.0 GHz product's ECO: the
wrap stall counter's 32 flops are balanced with the rest. Flat timing at 909 ps reads +28.8 ps of setup
and +11.5 ps of hold at SS, and +5.3 ps of hold at FF (``make flat-timing PRODUCT=1100``, with the slack
run's parasitics). The block's cell power at TT is 14.538 + 8 x 3.541 = 42.87 mW, 2.75 mW over the
1.0 GHz product's 40.12 mW, for 10% more frequency; the grade has no power bar.

Not checked here
================

Only the functional mode's paths were read by class; the shift mode was read by its worst slack alone.
The spread rests on one other layout, built before the slew fix. The slice's whole sign-off run in the
working build judged the slice before the working build laid it out again with stamps; the DEF is the
same, and the release run judges it whole.
