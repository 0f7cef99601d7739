.. ======================================================================
.. S02.rst
.. Run S02, whole sign-off of the engine at RTL freeze
.. ======================================================================

==============================================
Run S02: Whole Sign-off of the Frozen Engine
==============================================

1 Cause
=======

The engine of run E11 (packet ring RTL, outline 259.2 x 110.97 um) was
judged by a whole run of ``signoff/rxe_engine.toml`` in both modes at SS,
TT and FF, at commit 1a68f63, with ``--out build/signoff/rxe_engine`` and
``--record``. The testbench was that of commit 1a68f63, before the
directed cases of the second plan review were added.

2 Result
========

Of the 33 checks, 27 passed, six were not applicable (frozen, antenna,
rebuilt, levels, faults, record) and the mutant check is open. The last
line read:

.. code-block:: text

   SIGNOFF OPEN rxe_engine (not signed off): 27 passed; open: mutants;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are listed below, against run S01 on the first outline.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - S01
     - S02
     - Bound
   * - setup slack, func, SS
     - +0.162 ns
     - +0.189 ns
     - >= 0
   * - hold slack, worst over modes and corners
     - +0.0075 ns
     - +0.0096 ns
     - >= 0
   * - port skew at SS
     - 13.9 ps
     - 13.2 ps
     - <= 61 ps
   * - clock slew at TT
     - 34.1 ps
     - 27.2 ps
     - <= 60 ps
   * - static drop, VDD and VSS
     - 0.63%
     - 0.51%, 0.50%
     - <= 1.0%
   * - power on the workload, TT
     - 83.1 mW
     - 83.4 mW
     -
   * - lines and branches covered
     - 99.6%, 98.6%
     - 99.2%, 98.5%
     - >= 90%
   * - mutants caught, all and control
     - 24 of 30, 18 of 20
     - 24 of 30, 18 of 20
     - 26 of 30, 14 of 20
   * - synthesized cells
     - 24,913
     - 27,938
     - <= 48,000
   * - engine throughput at 847 MHz
     - 27.04 Gb/s
     - 27.04 Gb/s
     - >= 27 Gb/s

Gate simulation passed every bench run on the synthesized and the final
netlist from three random starts and from all ones, and equivalence,
LVS, DRC, routing and crossings passed.

The surviving mutants are a one-node decode of the correlation unit
(nodes 154 and 158), the length-6 term of the string detector's room
check, an inverted clock on a queue entry's gate that zero-delay
simulation cannot see, the end-beat term of the string lane valid, one
bit of the packet ring's fill threshold, and two control mutants in the
checker (a close due at maximum in the arming beat, and a setting clear).

3 Not checked
=============

Flat timing through the cluster and the summed static drop are judged by
the project's own scripts on the routed cluster, not by this run. Memory
paths rest on the kit's typical-only views with a 10% derate.
