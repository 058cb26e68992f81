===========
Release 1.1
===========

Release 1.1 is commit ``9454ff5``; later commits change documents, a test's planted fault, a report
script and the make target of the congestion map only. It recovers the hold buffers and area of release 1.0
(``runs/hold_recovery.rst``), hands off the sign-off's extraction as SPEF, and writes timing models that
pass the model check at every corner. The release run cloned that commit into a new folder, linked its
``build/`` to an empty folder under ``/var/cache``, and ran::

   make signoff SIGNOFF_FLAGS=--release

which builds both levels from synthesis to GDS, writes the hand-off folders, runs the sign-off command
with the release bars on the whole slice and then on the whole top, and runs the project's own checks.
It started at 23:27 and ended at 00:41 on one machine with 15 cores, 74 minutes 16 s in all. The slice's
whole sign-off run took about 6 minutes and the top's about 27, of which DRC took most.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS l1d_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS l1d: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both whole runs judged the outline goals and release 1.1's cell targets (``goals``) and agreed with
``runs/signoff.csv`` (``record``). ``lock`` had nothing to compare in the clone, whose parent holds no
locked limits; the whole runs of the working checkout passed it. The layouts of the clean checkout equal those of the
working build, from which ``runs/signoff.csv`` was recorded, byte for byte: the DEF and netlist of both
levels, the slice's abstract and the top's timing models. The hand-off SPEFs differ in their date line
only.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``l1d_slice``
     - ``l1d``
   * - setup slack, SS
     - +142.1 ps
     - +22.1 ps
   * - hold slack, FF
     - +5.9 ps
     - +4.8 ps
   * - worst slew, SS
     - 0.191 ns
     - 0.259 ns
   * - static drop, VDD and VSS
     - 0.595%, 0.599%
     - 0.588%, 0.758%
   * - cell power at TT, macros excluded
     - 3.40 mW
     - 12.72 mW, 39.88 mW for the whole block
   * - cells at synthesis, placed
     - 12,393, 14,703
     - 31,237, 49,177
   * - hold buffers
     - 70
     - 2,066

Own checks
==========

``make own-checks`` ran every check to its end and failed on two, so ``make signoff`` ended with an
error after both verdicts.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the release layouts
     - Planted fault
   * - rule check, both levels
     - 0 trunk shapes, 0 reserved-track shapes, 0 unpadded cells
     - 4 of 5 faults refused; the clock-trunk fault was missed (see below)
   * - shares, channels, utilization, summed drop
     - SLVT 0% at both levels, channels 10.368 um, slice 49.2% at the start; VDD 1.183%, VSS 1.357%
     - a slice at 33.33% SLVT refused
   * - clock across the hierarchy
     - 447.5 ps and 43.8 ps at SS, 281.3 ps and 37.3 ps at FF
     - a register on the tree's root refused (147.8 ps of skew)
   * - scan shift, both levels
     - every chain shifts (14,528 scan flops at the top, 5,561 in the slice)
     - a broken link and a broken chain refused at each level
   * - reset check, both levels
     - no control output unknown after reset
     - a sweep flag without reset refused
   * - flat timing across the hierarchy
     - func SS setup +25.5 ps, hold +15.0 ps; func FF hold +4.8 ps; shift FF hold +9.8 ps
     - a missing netlist, missing constraints and a 900 ps clock refused
   * - top abstract read back
     - pins, supply straps, reserved M7 and M6 tracks open, no obstruction beside a pin
     - obstructions on reserved tracks and beside a pin refused
   * - slice abstract read back
     - **fails**: 52 pin shapes within minimum spacing of an obstruction, 343 within the wide-metal
       spacing, 12 at a line end, 2,183 routed shapes open near the band
     - an obstruction beside ``fill_data[132]`` raised the count by one
   * - resolved SDC against the original, both levels and modes
     - equal worst setup and hold slack at SS
     - raised uncertainty and the helper's source line refused
   * - timing model against the routed netlist
     - passes at SS, TT and FF, largest difference 1.24 ps (``l2_ready`` hold 259.74 ps netlist,
       259.92 ps model at SS)
     - an arc moved by 20 ps refused

The rule check's planted fault moves a clock trunk wire of the slice's root net from M6 to M3. Its
script chose the wire by comparing the x of its start with the y, and on the layouts of release 1.1 that
fell on a 0.036 um wire within pin access, which the check rightly lets pass. Commit ``db8ee67`` chooses
the first wire over 0.5 um long, and the check then refuses the fault on the release layouts
(``clock_trunk 0 before, 1 after``).

.. code-block:: text

   RULE FAULT FAIL: the check missed a clock trunk wire moved to M3 (exit 0, clock_trunk 0 before, 0 after)
   FAIL slice_pin_spacing: 52 of 4942 pin shapes with the layer's minimum spacing of an obstruction (M3 8, M4 36, M5 8, V3 0, V4 0)
   MODEL CHECK slow PASS
   MODEL CHECK typical PASS
   MODEL CHECK fast PASS

Open items
==========

``signoff/pending`` lists three items against release 1.1's targets, each with its figures: the top's
setup slack, which fell 14.0 ps where 5 ps were allowed, the block's cell power of 39.88 mW against
38.0 mW, and the slice abstract's pin shapes within minimum spacing of its obstruction, on which the
project's slice abstract check fails. The sign-off command's own checks have no open item.

Not run
=======

CI was not part of the release run. ``make ci`` passed in another clean clone of commit ``8bad029``, with
an empty build folder and an empty ``HOME``, in 10 minutes 7 s; that commit differs from the release
commit in the sign-off record and the pending list only. The package installation of ``.ci/run`` was
not run there. The sign-off's DRC ran on the windows that the command draws, not on the whole die.
