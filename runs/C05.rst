.. ======================================================================
.. C05.rst
.. Run C05, scan flip-flops in the cluster top
.. ======================================================================

============================================
Run C05: Scan Flip-flops in the Cluster Top
============================================

1 Cause
=======

Up to run C04 the cluster top kept all 4,061 of its own flip-flops plain,
while section 7 of *Ocelot-RXE Match Cluster: Specification* scans every
flip-flop but the synchronizer stages. The engine swapped its flip-flops
after the floorplan, and the cluster had no such stage.

2 Fix
=====

The cluster flow has a scan stage between the floorplan and placement,
with the same stage script and check as the engine (run E08). Synthesis
lists the instances of ``rxe_synchronizer`` and ``rxe_reset_synchronizer``
from the elaborated RTL, and their registers stay plain. The six
instances found are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Instance
     - Module
     - Plain stages
   * - ``u_core_reset_sync``
     - ``rxe_reset_synchronizer``
     - 2
   * - ``u_reg_reset_sync``
     - ``rxe_reset_synchronizer``
     - 2
   * - ``u_register_bank.u_register_reset_sync``
     - ``rxe_synchronizer``
     - 2
   * - ``u_register_bank.u_request_sync``
     - ``rxe_synchronizer``
     - 2
   * - ``u_register_port.u_acknowledge_sync``
     - ``rxe_synchronizer``
     - 2
   * - ``u_register_port.u_core_reset_sync``
     - ``rxe_synchronizer``
     - 2

The four reset synchronizer stages have an asynchronous reset and no
scan twin in the kit. The eight others are ``DFFHQN`` cells, which the
swap would otherwise take. With the list left out of the swap on a copy
of the floorplan, the check failed with those eight stages. The first
line of its report is given below.

::

    scan flip-flops 4049, synchronizers 6, plain stages 12, faults 8

The listing script stops when it reads no instance of a module that it
kept. That stop was seen once, with its instance pattern spoiled in a
copy of the script.

3 Result
========

The run used the netlist and engine views of run C04, which was repeated
from the unchanged scripts before the change with equal figures. The
figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run C04
     - Run C05
   * - Scan flip-flops
     - 0
     - 4,049
   * - Plain flip-flops
     - 4,061
     - 12
   * - Worst setup slack, ``clk_core``, ps
     - 93.7
     - 62.4
   * - Setup TNS, ps
     - 0
     - 0
   * - Hold slack, ps
     - 15.6
     - 25.0
   * - Sign-off estimate, worst slack, ps
     - -141.7
     - -294.1
   * - Sign-off estimate, TNS, ps
     - -1,247.7
     - -2,465.5
   * - Cells after placement
     - 17,028
     - 17,303
   * - Cell area, um2
     - 2,556.4
     - 2,879.1
   * - Utilization
     - 81.0%
     - 81.3%
   * - Strip utilization
     - 17.1%
     - 19.3%
   * - Largest move in legalization, um
     - 33.4
     - 59.0
   * - Demand on the tightest area of the trial route
     - 105%
     - 110%
   * - West port buffers in the margin
     - 220 of 220
     - 220 of 220

The worst plain path is of the same kind in both runs, from a carry
register of a hit counter into the read enable of its high-word memory.
Its arrival grew from 1,041.3 to 1,072.6 ps. The scan check of the run
reported the following line.

::

    scan flip-flops 4049, synchronizers 6, plain stages 12, faults 0

4 Sign-off estimate
===================

The worst estimate now starts at ``u_register_bank.command_address[7]``,
an ``SDFHx1`` with 158.8 ps from clock to QN, and runs through five
buffers (568 ps of buffer delay) to the read enable of the engine 0 hit
counter memory. The cluster placement bars ``SDF*`` from repair, so a
scan flip-flop cannot be sized up. A trial with ``SDF*`` allowed gave
69.1 ps of plain slack but -331.8 ps and a TNS of -33,157.2 ps in the
estimate, with the register bank's read data as the worst group, so the
bar was kept. The estimate moves by tens of ps between placements (run
C04), and the read paths of the register bank remain its weak point.

5 Not checked
=============

The chains are not stitched, and the top's scan ports are not yet
connected to the new flip-flops. Routing, the clock tree, hold repair
and the sign-off command were not run, and the netlist was not proved
equal to the RTL after the swap. The run was made in a build folder of
its own, so the placed views under ``build/`` were not replaced. Paths
in the log excerpts are shown as ``build/``.
