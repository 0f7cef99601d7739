.. ======================================================================
.. C13.rst
.. Run C13, the cluster rebuilt on the corrected register bank
.. ======================================================================

=======================================================
Run C13: Cluster Rebuilt on the Corrected Register Bank
=======================================================

1 Cause
=======

Review findings DR-26 and DR-27 were fixed in the top's RTL (the stale
mark of a register request across a core reset, and the table loader's
wait for the engines' last write). The engine's RTL did not change, so
the engine's layout E12 was kept, and the cluster was rebuilt from
synthesis with the flow of run C12, unchanged.

2 Result
========

Synthesis gave 16,135 cells for the top (16,258 in C12): the fix adds a
few registers, and the netlist around them came out a little smaller.
The engine clock pins got one BUFx6f each again, as in C12. The figures
below are the router's own at the final stage, on its extraction.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - C12
     - C13
   * - Top cells, synthesized
     - 16,258
     - 16,135
   * - Cells after routing (buffers)
     - 23,954 (7,296)
     - 23,693 (7,300)
   * - Flow setup slack at SS, ps
     - +28.2
     - -26.3
   * - Flow hold slack at FF, ps
     - +3.9
     - +1.8
   * - Engine registers against the top's mean, routed (flow), ps
     - -13.3 to -22.9
     - -19.5 to -23.7

The worst setup path in the router's estimate is the carry of engine 3's
hit counter into the write data of its counter memory
(``u_hit_counters.g_engine[3].carry3_high[0]`` to ``wdata_in[60]``, 21
gates, 895 ps of logic), the same family of paths as in C12. Sign-off
reads setup about 130 ps better than this estimate on this cluster, and
its figures are those of the sign-off runs recorded with run S12. The
stage reports are kept in ``runs/C13/`` and the log excerpts in
``tools/logs/C13/``.
