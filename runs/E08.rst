.. ======================================================================
.. E08.rst
.. Run E08, engine on the shared flow scripts
.. ======================================================================

==========================================
Run E08: Engine on the Shared Flow Scripts
==========================================

1 Cause
=======

The engine and the cluster top had grown two copies of the synthesis
script, two pictures and the same outline arithmetic, placement checks
and timing reports in each level's scripts. The scan swap of the engine
kept a flip-flop plain when its path matched the name pattern
``_sync\.``, which holds only while every synchronizer instance is named
that way. The engine instantiates neither ``rxe_synchronizer`` nor
``rxe_reset_synchronizer``, and in run E07 the pattern matched nothing,
so no synchronizer stage was swapped by mistake.

2 Fix
=====

Both levels now use one synthesis script, which takes the slow views of
hardened blocks as extra arguments, and one stage script for the scan
swap. Synthesis also lists the instances of the two synchronizer modules
from the elaborated RTL, and the swap keeps their registers plain. A new
check at the end of the scan stage fails on a register outside the
synchronizers that is not a scan flip-flop, on an SE pin not fed from
``scan_en``, on a scan flip-flop inside a synchronizer and on a listed
synchronizer without a register. The core inset, the checks of a placed
level, the timing reports and the picture are shared procedures or
scripts in ``flow/common``. The engine picture now shows cells and macro
outlines only, as the cluster picture did.

3 Result
========

The run used the RTL of run E07. The netlist, the register record and
the placed DEF came out byte for byte equal to those of run E07, which
was repeated from the unchanged scripts before the change. The figures
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Run E07
     - Run E08
   * - Setup slack, ps
     - 94.6
     - 94.6
   * - Setup TNS, ps
     - 0
     - 0
   * - Hold slack, ps
     - -6.7
     - -6.7
   * - Sign-off estimate, setup slack and TNS, ps
     - -125.1 and -9,909.2
     - -125.1 and -9,909.2
   * - Cells after placement, taps excluded
     - 27,083
     - 27,083
   * - Utilization
     - 58.4%
     - 58.4%
   * - Synchronizer instances listed
     - not listed
     - 0
   * - Flip-flops swapped
     - 9,583
     - 9,583

The scan check reported the following line.

::

    scan flip-flops 9583, synchronizers 0, plain stages 0, faults 0

The self-test of the checks passed 22 of 22 cases, among them five new
scan cases: a clean pass, a group of scan flip-flops named as a
synchronizer, a synchronizer with no register, an open SE pin and an
added plain flip-flop. Each faulty case was caught.

4 Not checked
=============

The run was made in a build folder of its own, so that the placed views
under ``build/`` stayed in use by other checks. Paths in the log excerpts
are shown as ``build/``. Routing, the clock tree, hold repair and the
sign-off command were not run, and the netlist was not proved equal to
the RTL here.
