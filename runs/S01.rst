.. ======================================================================
.. S01.rst
.. Run S01, whole sign-off of the routed engine
.. ======================================================================

==========================================
Run S01: Whole Sign-off of the Engine
==========================================

1 Cause
=======

The routed engine of run E10 was judged by a whole sign-off run of
``signoff/rxe_engine.toml`` in both modes at SS, TT and FF, with the
testbench of commit 0328a8e, and the figures were recorded into
``runs/signoff.csv`` with ``--record``. An earlier whole run, on the
testbench of commit cc7bb06, had failed the core-reset bench run on a
beat taken while the core was entering reset, which the ready fix of
commit 55419bc mended.

2 Result
========

Of the 32 checks, 27 passed, five were not applicable (frozen, antenna,
rebuilt, levels, faults), the mutant check is open in
``signoff/pending`` and the record check failed only on a pending row
that the recorded figures made stale, which is now removed. The report's
last line read:

.. code-block:: text

   SIGNOFF FAIL rxe_engine (not signed off): 27 passed; failed: record;
   open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The main figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Bound
   * - setup slack, func, SS
     - +0.162 ns
     - >= 0
   * - hold slack, worst over modes and corners (FF)
     - +0.0075 ns
     - >= 0
   * - clock skew, latency at SS
     - 27.7 ps, 218.7 ps
     -
   * - clock slew at TT
     - 34.1 ps
     - <= 60 ps
   * - port skew
     - 13.9 ps
     - <= 30 ps
   * - static IR drop, worst rail
     - 0.63% (4.4 mV)
     - <= 1.0%
   * - power on the workload
     - 83.1 mW, of which 78.3 mW in the memories
     -
   * - lines and branches covered
     - 99.6% and 98.6%
     - >= 90%
   * - mutants caught, all and control
     - 24 of 30, 18 of 20
     - 85%, 70%
   * - DRC violations beyond the stock markers
     - 0
     - 0
   * - engine throughput at 847 MHz
     - 27.04 Gb/s
     - >= 27 Gb/s

3 Not checked
=============

The run does not judge flat timing through the cluster, nor the sum of
the engine's and the top's static drop. The memory timing rests on the
kit's typical-only views with a 10% derate, so memory paths are
estimates.
