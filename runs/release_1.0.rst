===========
Release 1.0
===========

Release 1.0 is commit ``3fef908``. The release run cloned that commit into a new folder, linked its
``build/`` to an empty folder under ``/var/cache``, and ran::

   make signoff SIGNOFF_FLAGS=--release

which builds both levels from synthesis to GDS, writes the hand-off folders, runs the sign-off command
with the release bars on the whole slice and then on the whole top, and runs the project's own checks.
It started at 15:40 and ended at 17:02 on one machine with 15 cores, 81 minutes 39 s in all.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS l1d_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS l1d: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The slice's whole run took 6 minutes and the top's 31 minutes, of which DRC took most. Both judged the
outline goals (``goals``, 6 of 6 and 8 of 8 items) and agreed with ``runs/signoff.csv`` (``record``).
``lock`` had nothing to compare in the clone, whose parent holds no locked limits; the same run in the
working checkout passed it. ``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``l1d_slice``
     - ``l1d``
   * - setup slack, SS
     - +91.4 ps
     - +36.1 ps
   * - hold slack, FF
     - +10.6 ps
     - +6.9 ps
   * - worst slew, SS
     - 0.220 ns
     - 0.249 ns
   * - static drop, VDD and VSS
     - 0.596%, 0.599%
     - 0.534%, 0.760%
   * - power at 1 GHz, TT
     - 46.13 mW
     - 381.64 mW, the whole block
   * - cells at synthesis, placed
     - 12,393, 18,497
     - 31,237, 58,845
   * - DRC
     - 0 judged markers on 38 of 190 windows
     - 0 judged markers on 422 of 2,107 windows
   * - mutants survivors
     - 6, 21, 92, 94
     - 28

The layouts of the clean checkout equal those of the working build byte for byte: the top's DEF,
netlist and SPEF those of layout r5 (``runs/top_stability.rst``), and the slice's DEF that of
``runs/slice_signoff.rst``.

Own checks
==========

``make own-checks`` ran every check to its end and failed on one, so ``make signoff`` ended with an
error after both verdicts. Each check's planted fault was refused.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the release layouts
     - Planted fault
   * - rule check, both levels
     - 0 trunk shapes, 0 reserved-track shapes, 0 unpadded cells
     - 5 faults refused
   * - shares, channels, utilization, summed drop
     - SLVT 0% at both levels, channels 10.368 um, slice 49.2% at the start; VDD 1.130%, VSS 1.359%
     - a slice at 33.33% SLVT refused
   * - clock across the hierarchy
     - 460.4 ps and 37.2 ps at SS, 285.9 ps and 27.9 ps at FF
     - a register on the tree's root refused (139.9 ps of skew)
   * - scan shift, both levels
     - every chain shifts (14,528 scan flops at the top)
     - a broken link and a broken chain refused at each level
   * - reset check, both levels
     - no control output unknown after reset
     - a sweep flag without reset refused
   * - flat timing across the hierarchy
     - func SS setup +36.0 ps, hold +26.6 ps; func FF hold +9.3 ps; shift FF hold +13.1 ps
     - a missing netlist, missing constraints and a 900 ps clock refused
   * - top abstract read back
     - pins, supply straps, 1,644 M7 and 1,458 M6 reserved tracks open, no obstruction beside a pin
     - obstructions on an M7 and an M6 reserved track and beside a pin refused
   * - resolved SDC against the original, both levels and modes
     - equal worst setup and hold slack at SS
     - raised uncertainty and the helper's source line refused
   * - timing model against the routed netlist
     - **fails at SS**: hold of ``l2_req_ready`` 308.40 ps in the model against 303.18 ps (+5.22 ps, tolerance
       5 ps); TT and FF pass, every other figure within 1.1 ps
     - an arc moved by 20 ps refused

.. code-block:: text

   l2_ready       hold                     303.18     308.40      +5.22  FAIL
   MODEL CHECK slow FAIL 1
   MODEL CHECK typical PASS
   MODEL CHECK fast PASS

The model check's failure stands as a listed miss (Trentonite-L1D integration notes, section Timing
model). The model asks the chip for more hold on the ready than the block needs, so the miss cannot
hide a hold violation, but it is over the tolerance that the check states, and the check was left as
it is.

Not run
=======

CI was not part of the release run. ``make ci`` passed afterwards in another clean clone of commit
``09198ee`` (documents only after the release), with an empty build folder and an empty ``HOME``, in
9 minutes 21 s; the package installation of ``.ci/run`` was not run there. The sign-off's DRC ran on
the windows that the command draws, not on the whole die.

