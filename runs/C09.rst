.. ======================================================================
.. C09.rst
.. Run C09, cluster grid from the drop breakdown
.. ======================================================================

==============================================
Run C09: Cluster Grid from the Drop Breakdown
==============================================

1 Cause
=======

Run C08 left the top's static drop at 3.99% (VDD) and 5.63% (VSS) with
bumps on a 100 um map centred on the die. The same layout, rebuilt on
this machine from commit cc96635 and checked with ``--only ir`` on a
lattice through the die's origin (``scripts/bump_sources.py``), read as
below at 1.22 ns power.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Pitch (um)
     - VDD (%)
     - VSS (%)
     - Worst point
   * - 50
     - 2.93
     - 2.96
     - engine 3, middle
   * - 60
     - 3.48
     - 3.09
     - engines 3 and 1
   * - 80
     - 4.72
     - 3.59
     - engine 0
   * - 100
     - 6.13
     - 4.19
     - engine 3

Halving the pitch did not halve the drop, so most of it lay close to
the engines. ``scripts/ir_breakdown.py`` follows the path of least
summed drop from the worst point to a bump through the check's own
segment currents (``ir/NET.current.csv``), with the check's sheet and
cut resistances and the widths and via cuts of the DEF. At 50 um it
read the following.

.. code-block:: text

   VDD: path from (133.632, 60.48) to M9, 130 segments
   layer        mV   share  length um
   M6         5.54   46.1%        1.1
   V6         4.15   34.6%        0.0
   M7         1.46   12.2%        5.6
   V7         0.42    3.5%        0.0
   M8         0.11    0.9%       64.9
   V8         0.31    2.6%        0.0
   M9         0.02    0.1%        5.5
   sum       12.00  (the check reported 20.50 mV, 2.93%)

The path's sum is lower than the check's figure, since the check's own
resistance of a via array and of a block's pin is not known here, so
only the shares are used. Four fifths of the path's drop lay in the
1.1 um of engine pin strap between the point where the analysis draws
the engine's current (the middle of each M6 pin strap) and the nearest
M7 strap of the net, and in the one M6 to M7 via array there. That
array had 6 cuts, because the grid's cut pitch of 0.34 um across the
strap left two columns.

Power was accounted from the check's ``power/instances.tsv`` (engine
run S05, cluster run on this layout), as below. Memories are 94% of the
engine's power and 93% of the top's, since the check adds the
specification's 3 mW and 2 mW to each memory's own internal power. The
buffers of all kinds draw 1.4% of the engine's power and 1.0% of the
top's, so removing buffers cannot move the drop.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - Engine cells
     - Engine mW
     - Top cells
     - Top mW
   * - memories, own views
     - 14
     - 39.30
     - 5
     - 20.49
   * - memories, the specification's figure
     -
     - 39.00
     -
     - 11.00
   * - registers
     - 12,491
     - 2.16
     - 4,061
     - 1.07
   * - clock tree and gates
     - 1,022
     - 1.97
     - 254
     - 0.82
   * - setup repair buffers
     - 2,467
     - 0.41
     - 1,611
     - 0.06
   * - hold buffers
     - 9,789
     - 0.20
     - 5,798
     - 0.08
   * - port and other buffers
     - 92
     - 0.03
     - 933
     - 0.24
   * - logic
     - 15,294
     - 0.30
     - 12,356
     - 0.04
   * - total
     -
     - 83.37
     -
     - 33.80

The engine's 12,530 buffers (the flow's counts) come from the tree
stage: 869 clock buffers, 402 setup buffers, 50 design-repair buffers
and 8,657 hold buffers. Of the hold buffers, 6,365 end on a scan
flip-flop's SI pin, where the chains shift from a neighbouring flop on
the same leaf. The repair log says that 2,652 of the 5,245 endpoints it
repaired met hold and missed only the 5 ps margin. That margin keeps
the 4 to 6 ps that hold inside the engine loses in flat timing (flat
timing passed at +8.1 ps), and the hold buffers draw 0.2 mW in all, so
it was kept.

2 Fix
=====

The top grid was changed where the breakdown pointed.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Layer
     - C08
     - C09
   * - M6 to M7 vias
     - cut pitch 0.34 x 0.08 um, 6 cuts a crossing
     - cut pitch 0.078 x 0.08 um (the deck's 45 nm cut spacing), 18
       cuts a crossing
   * - M7
     - 0.544 um pairs at 5.376 um
     - 0.544 um pairs at 2.688 um
   * - M9
     - 2 um straps, 1.6 um apart, pitch 7.2 um
     - 2 um straps, 1.0 um apart (the deck's limit), pitch 6.0 um

3 Result
========

The cluster routed with no marker, with 23,148 cells (6,712 buffers)
and +71.7 ps of setup at SS in the flow. The drop read as below.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Pitch (um)
     - VDD (%)
     - VSS (%)
     - Worst point
   * - 50
     - 2.37
     - 2.00 or less
     - engine 3
   * - 60
     - 2.44
     - 2.08
     - engines 3 and 1
   * - 70
     - 2.07
     - 2.71
     - engine 3

The breakdown at 50 um then gave 0.82 mV to V6 and 4.84 mV to the
1.3 um of pin strap between the engine's middle and the nearest VDD M7
strap, which was 1.3 um away: the pin strap was now most of the drop.
Run C10 packs the M7 straps over the engines.

4 Not checked
=============

The rule deck was not run on this layout (its DRC run was stopped when
run C10 replaced the layout), and the VSS figure at 50 um is only known
to be within the 2% bar, since the check prints passing items only with
``-v``.
