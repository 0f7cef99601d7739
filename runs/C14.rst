.. ======================================================================
.. C14.rst
.. Run C14, cluster on the views of engine E13
.. ======================================================================

=========================================
Run C14: Cluster on the Views of E13
=========================================

1 Cause
=======

The cluster RTL is that of C13. The engine ports did not change, and the
cluster was laid out again with the flow of C13 on the abstract and timing
views of engine E13.

2 Result
========

The router's estimate at SS after the final stage is -126.1 ps of setup
(TNS -1,679.3 ps) and +29.1 ps of hold; C13 read -26.3 ps. The worst paths
are the hit counters' high-word carries into their register files (22 OR
gates), whose launch clock came 62 ps after the capture clock of the
memory. The study of run T01 found the estimate 118 to 177 ps below
sign-off on C13, and the trial sign-off of C14 (``signoff run --only
slack,electrical``) passed with setup +0.106 ns and hold +0.0113 ns at
1.22 ns (C13: +0.108 and +0.0092 ns). The routed top has 24,409 cells
(8,042 buffers), 3,472.0 um2 of cells. The reports are in ``runs/C14/``.
