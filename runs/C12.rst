.. ======================================================================
.. C12.rst
.. Run C12, engine clock pins aimed at the top's registers
.. ======================================================================

===================================================
Run C12: Engine Clock Pins Aimed at the Top's Mean
===================================================

1 Cause
=======

In the closing layout C11 the clock arrival check across the levels
failed at SS: a top port register (``u_alert_log.alert_q[48]``) stood
63.7 ps from the mean of all port registers, against the 61 ps bar. The
tree builder balances each engine's clock pin against the top's
registers with the latency of the engine's view (219.3 ps), but the
engines' registers still came 19 to 25 ps ahead of the top's mean on
the tree's own estimate and 41 to 47 ps ahead once routed and extracted.
The long nets from the root to the engine pins are routed on M6 and M7,
so extraction takes more delay off them than off the top's short leaf
nets, which the estimate prices at the M5 resistance.

2 Fix
=====

After the tree is built and the memories are back on it, each engine
whose registers the estimate puts ahead of the top's mean gets a short
chain of buffers in front of its clock pin (``aim_engine_clocks`` in
the cluster's clock procedures). Of seven chains (one or two of BUFx2
to BUFx6f), the one that brings the estimate nearest to the top's mean
is kept. The lightest, a single BUFx6f, added about 29 ps, so every
engine got one:

.. code-block:: text

   u_engine0  before   -24.8 ps, after    +4.1 ps, aim +0.0 ps, chain {BUFx6f_ASAP7_75t_L}
   u_engine1  before   -23.9 ps, after    +5.0 ps, aim +0.0 ps, chain {BUFx6f_ASAP7_75t_L}
   u_engine2  before   -23.9 ps, after    +5.0 ps, aim +0.0 ps, chain {BUFx6f_ASAP7_75t_L}
   u_engine3  before   -18.8 ps, after   +10.1 ps, aim +0.0 ps, chain {BUFx6f_ASAP7_75t_L}

An earlier trial on C11 with two buffers on each pin (about 45 ps) left
the engines 7 to 13 ps from the top's mean, but the engine-to-top paths
lost as much setup slack (+57.8 to +8.3 ps in the flow). Aiming at the
mean on the estimate leaves the routed engines about 20 ps ahead, which
halves the gap and keeps most of that margin.

3 Result
========

The cluster was rebuilt from its scan chain stage on engine E12 (5.7
minutes to GDS at 8 threads). The clock arrival check and flat timing
were run on the parasitics of a ``--only timing`` sign-off run of the
new layout and on those of engine sign-off run S06.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - C11
     - C12
   * - Engine registers against the top's mean, routed (flow), ps
     - -41.1 to -47.1
     - -13.3 to -22.9
   * - Clock arrival, worst from the mean at SS, ps (bar 61)
     - 63.7
     - 52.0
   * - Clock arrival, worst from the mean at FF, ps (bar 61)
     - 40.4
     - 36.4
   * - Flow setup slack at SS, ps
     - +57.8
     - +28.2
   * - Sign-off setup slack, ns
     - +0.173
     - +0.152
   * - Sign-off hold slack, ns
     - +0.0130
     - +0.0104
   * - Flat timing, setup and hold, ps
     - +115.0, +10.5
     - +151.7, +10.4
   * - Cells after routing (buffers)
     - 24,535 (7,785)
     - 23,954 (7,296)

The worst port register is still ``u_alert_log.alert_q[48]``, now
against a mean that the engines no longer pull down. The reports are
kept in ``runs/C12/``.
