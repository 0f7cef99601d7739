.. ======================================================================
.. T01.rst
.. Run T01, sign-off estimate terms against sign-off on C13
.. ======================================================================

=====================================================================
Run T01: Router's Sign-Off Estimate against Sign-Off on Cluster C13
=====================================================================

1 Run
=====

The 820 MHz cluster layout C13 (engine E12) was rebuilt by the layout
flow, and its final database was then only read. On this cluster the
router's sign-off estimate reads setup -26.3 ps at SS and hold +1.8 ps at
FF, where sign-off reads +108.4 ps and +9.2 ps (run S21). This run splits
the difference path by path into the terms of the estimate.

Sign-off slack was run into a folder of its own
(``signoff run signoff/rxe_cluster.toml --only slack -j 4 --out
build/study/c13_slack``, 294 s for the check) and gave the figures of run
S21 again (``runs/T01/signoff_slack.txt``). Its facts file for each mode
and corner (``timing/func/SS/sta.tsv`` and ``timing/func/FF/sta.tsv``)
lists every endpoint with its worst slack and start point. These lines
are the sign-off slack (s) below.

``make study-aim-terms`` (``tools/aim_terms.tcl``, four threads, 19 s)
reads the final database in the router with the corners, engine views,
SDC, wire RC and extraction of the final stage, and writes nothing back.
It takes the ten worst setup endpoints at SS and the ten worst hold
endpoints at FF of the full estimate, and reads the slack of the same
path (same start and end) in the settings below.

- (a) The full estimate as the flow sets it: a late-data share of 1.04,
  coupling as the router expects sign-off to find it, and input stacking
  and the port term at full weight.
- One term at a time at its neutral value, the others as in (a): share 1,
  no coupling, no stacking, no port term.
- All terms neutral.
- (z) The estimate off, which leaves the delay tables on the router's
  extraction.

The early-data factor and two further terms are neutral at the flow's
setting and were not varied. The factors are read from the final stage's
own log. A reading with these factors stated, and a reading after the
flow's estimate has been set again at the end, must both match (a) within
0.01 ps, or the run fails. The table is written to
``build/study/aim_terms/aim_terms.tsv``, and a copy is kept in
``tools/logs/T01/``.

The share of a term in the difference (a)-(s) is (a) less the slack with
that term neutral, so a negative share is slack that the term takes.
Others is what the four shares leave of (a)-(z), which is their
interaction. The residue (z)-(s) comes from extraction and delay
calculation. The last column is the sign-off slack with the router's
coupling term added.

2 Paths
=======

The twenty paths are listed below, in ps. A hit counter's register or
memory pin is shortened to its engine and name (``e3 wdata_in[60]`` is
the pin ``wdata_in[60]`` of ``u_hit_counters.g_engine[3].u_high_words.u_macro``),
and every hold endpoint is the scan input (SI) of the register named.

.. list-table::
   :header-rows: 1
   :widths: 7 4 17 15 6 6 6 7 7 6 7 5 6 6 8

   * - Check
     - No.
     - Endpoint
     - Start
     - (a)
     - (z)
     - (s)
     - (a)-(s)
     - Coupling
     - Share
     - Stacking
     - Ports
     - Others
     - (z)-(s)
     - (s)+coupling
   * - setup
     - 1
     - e3 wdata_in[60]
     - e3 carry3_high[0]
     - -26.3
     - +95.6
     - +108.4
     - -134.7
     - -69.0
     - -44.5
     - -10.8
     - 0.0
     - +2.4
     - -12.8
     - +39.4
   * - setup
     - 2
     - e2 wdata_in[60]
     - e2 carry3_high[3]
     - +1.9
     - +112.6
     - +120.4
     - -118.5
     - -58.3
     - -42.4
     - -13.0
     - 0.0
     - +3.0
     - -7.8
     - +62.1
   * - setup
     - 3
     - ingress0_ready
     - ``u_engine0/payload_ready``
     - +2.3
     - +129.6
     - +179.1
     - -176.8
     - -99.7
     - -31.5
     - 0.0
     - 0.0
     - +3.8
     - -49.4
     - +79.4
   * - setup
     - 4
     - e2 wdata_in[59]
     - e2 carry3_high[3]
     - +10.0
     - +120.4
     - +128.2
     - -118.2
     - -58.3
     - -42.1
     - -13.0
     - 0.0
     - +3.0
     - -7.8
     - +69.9
   * - setup
     - 5
     - e1 wdata_in[60]
     - e1 carry3_high[1]
     - +12.4
     - +133.6
     - +142.7
     - -130.4
     - -69.8
     - -42.2
     - -13.0
     - 0.0
     - +3.8
     - -9.1
     - +72.9
   * - setup
     - 6
     - e1 wdata_in[59]
     - e1 carry3_high[1]
     - +25.9
     - +147.0
     - +156.3
     - -130.3
     - -70.2
     - -41.7
     - -13.0
     - 0.0
     - +3.8
     - -9.2
     - +86.1
   * - setup
     - 7
     - e1 wdata_in[58]
     - e1 carry3_high[1]
     - +33.0
     - +153.7
     - +163.0
     - -129.9
     - -70.0
     - -41.4
     - -13.0
     - 0.0
     - +3.8
     - -9.3
     - +92.9
   * - setup
     - 8
     - e1 wdata_in[57]
     - e1 carry3_high[1]
     - +35.4
     - +155.7
     - +164.8
     - -129.4
     - -69.8
     - -41.3
     - -13.0
     - 0.0
     - +3.8
     - -9.1
     - +95.0
   * - setup
     - 9
     - e1 wdata_in[55]
     - e1 carry3_high[1]
     - +37.9
     - +157.8
     - +166.7
     - -128.7
     - -69.5
     - -41.2
     - -13.0
     - 0.0
     - +3.8
     - -8.8
     - +97.2
   * - setup
     - 10
     - e0 wdata_in[60]
     - e0 carry3_high[3]
     - +45.2
     - +169.7
     - +178.7
     - -133.5
     - -74.1
     - -40.9
     - -13.0
     - 0.0
     - +3.6
     - -9.1
     - +104.6
   * - hold
     - 1
     - e2 low_bits[165] SI
     - e3 low_bits[116]
     - +1.8
     - +10.5
     - +9.2
     - -7.4
     - -8.7
     - -0.2
     - 0.0
     - 0.0
     - +0.2
     - +1.3
     - +0.4
   * - hold
     - 2
     - e2 word_valid[72] SI
     - e3 low_bits[285]
     - +2.0
     - +10.1
     - +9.2
     - -7.3
     - -8.1
     - -0.2
     - 0.0
     - 0.0
     - +0.2
     - +0.8
     - +1.1
   * - hold
     - 3
     - e2 carry2_index[6] SI
     - e3 low_bits[357]
     - +2.2
     - +12.0
     - +10.8
     - -8.7
     - -9.8
     - -0.2
     - 0.0
     - 0.0
     - +0.2
     - +1.1
     - +1.1
   * - hold
     - 4
     - e2 carry1_index[2] SI
     - e3 low_bits[278]
     - +2.8
     - +10.5
     - +9.6
     - -6.7
     - -7.7
     - -0.1
     - 0.0
     - 0.0
     - +0.1
     - +1.0
     - +1.9
   * - hold
     - 5
     - e2 word_valid[75] SI
     - e3 low_bits[280]
     - +3.0
     - +10.8
     - +10.0
     - -7.0
     - -7.8
     - -0.1
     - 0.0
     - 0.0
     - +0.1
     - +0.8
     - +2.2
   * - hold
     - 6
     - e2 carry3_index[0] SI
     - e3 carry2_index[1]
     - +3.2
     - +10.5
     - +9.7
     - -6.5
     - -7.3
     - -0.1
     - 0.0
     - 0.0
     - +0.1
     - +0.8
     - +2.3
   * - hold
     - 7
     - e2 low_bits[58] SI
     - e3 low_bits[176]
     - +3.2
     - +17.4
     - +15.5
     - -12.3
     - -14.3
     - -0.2
     - 0.0
     - 0.0
     - +0.2
     - +1.9
     - +1.2
   * - hold
     - 8
     - e2 word_valid[65] SI
     - e3 low_bits[349]
     - +3.6
     - +13.1
     - +11.9
     - -8.4
     - -9.5
     - -0.2
     - 0.0
     - 0.0
     - +0.2
     - +1.1
     - +2.4
   * - hold
     - 9
     - e2 word_valid[100] SI
     - e3 low_bits[279]
     - +3.7
     - +13.2
     - +12.3
     - -8.6
     - -9.5
     - -0.2
     - 0.0
     - 0.0
     - +0.2
     - +1.0
     - +2.8
   * - hold
     - 10
     - e2 carry3_index[1] SI
     - e3 word_valid[90]
     - +3.8
     - +15.3
     - +14.0
     - -10.2
     - -11.5
     - -0.2
     - 0.0
     - 0.0
     - +0.2
     - +1.3
     - +2.5

The full estimate and sign-off start the worst path at the same register
on 18 of the 20 endpoints. On ``e2 wdata_in[60]`` and ``e2 wdata_in[59]``
(setup 2 and 4) the worst path of sign-off starts at ``carry3_high[2]``
and not at ``carry3_high[3]``, as do the router's readings without
coupling, with all terms neutral and with the estimate off. A read-only
re-run of sign-off's own SS timing script on its own parasitics gives
+120.7 ps and +128.5 ps on the ``carry3_high[3]`` paths, 0.3 ps above the
endpoint slack in the table (``runs/T01/signoff_same_start.txt``). On
``e0 wdata_in[60]`` (setup 10) sign-off agrees with the full estimate, and
only the router's readings without coupling start at ``carry3_high[2]``,
within 0.2 ps of the path in the table. The table keeps the worst slack
of the endpoint for (s). All ten hold paths keep their start in every
reading and in sign-off.

3 Shares
========

The mean of each term over the ten paths of each check is given below,
with its part of the difference.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Term
     - Setup at SS, ps
     - Part
     - Hold at FF, ps
     - Part
   * - Difference (a)-(s)
     - -133.0
     - 100%
     - -8.3
     - 100%
   * - Coupling
     - -70.9
     - 53%
     - -9.4
     - 114%
   * - Late-data share
     - -40.9
     - 31%
     - -0.2
     - 2%
   * - Input stacking
     - -11.5
     - 9%
     - 0.0
     - 0%
   * - Port term
     - 0.0
     - 0%
     - 0.0
     - 0%
   * - Others
     - +3.5
     - -3%
     - +0.2
     - -2%
   * - Residue (z)-(s)
     - -13.2
     - 10%
     - +1.1
     - -14%

Coupling is the largest term. It takes 58.3 to 99.7 ps from each setup
path, 49% to 56% of that path's difference, and most on the output
``ingress0_ready``. The late-data share comes next, at 31.5 to 44.5 ps,
and input stacking takes 10.8 to 13.0 ps on the counter carries and
nothing on the port path. The port term is zero on all twenty paths. For
hold, coupling takes 7.3 to 14.3 ps, more than the whole difference,
because the delay tables on the router's extraction read hold 0.8 to
1.9 ps better than sign-off does.

4 Coupling Alone
================

No path of the 820 MHz cluster goes below zero by the coupling term
alone. The sign-off slack with that term added is at least +39.4 ps for
setup (``e3 wdata_in[60]``, +108.4 ps less 69.0 ps) and at least +0.4 ps
for hold (``e2 low_bits[165]`` SI, +9.2 ps less 8.7 ps). The hold margin
is thin, as the ten hold paths keep only 0.4 to 2.8 ps. Sign-off models
no crosstalk, so nothing here shows whether the coupling that the router
adds is real.

5 Notes
=======

The router chooses its default late-data share from the other terms: 1.04
with coupling, because one memory library measures slews between other
marks, and 0.94 once coupling is off. Every reading therefore states all
factors, and the reading without coupling keeps 1.04. Had only coupling
been switched off, the share would have moved as well, and the worst path
would have read +147.3 ps instead of +42.7 ps, making coupling look 105
ps larger than it is (``tools/logs/T01/share_default.log``, from a
session by hand).

The residue of the output ``ingress0_ready`` is -49.4 ps, four to six
times that of the counter paths. Its output budget counts from a register
chosen at the mean clock arrival, and the two sessions choose different
ones (``low_bits[195]`` in the router, ``low_bits[66]`` in sign-off). The
required time is 1155.4 ps in the router with the estimate off and 1223.5
ps in sign-off, and sign-off's data arrive 18.6 ps later. The final stage
reads the SDC before extraction, which may explain the other choice, but
this was not followed further. The two path reports are in
``tools/logs/T01/ingress0_ready_off.rpt`` and
``runs/T01/signoff_ingress0_ready.rpt``.

6 Checks of the Study
=====================

``make study-aim-terms-selftest`` runs the study on three spoiled copies
of the sign-off facts: the worst setup endpoint taken out, the end line
of the FF file taken out, and the first slack line cut short. It passes
only when each run fails with its own message, and it passed in 47 s
(``tools/logs/T01/selftest.log``). Two readings were repeated by hand in
fresh sessions, without coupling and with the estimate off, each set
before extraction, and they matched the readings of the study at the four
worst setup and hold endpoints (``tools/logs/T01/fresh_sessions.log``).
The final database, DEF and netlist had the same SHA-256 sums after the
study as before it.

7 Not Checked
=============

- Only late paths at SS and early paths at FF in the functional mode
  were studied. TT and the shift mode were not.
- Only the ten worst endpoints of each check were split.
- The residue was not split into extraction and delay calculation, which
  would need sign-off's parasitics read in the router.
- Others (+3.5 ps on setup) was not split into the interactions of pairs
  of terms.
- The cause of the different reference registers on the port path was
  not followed.
- Whether the router's coupling is real was not checked, because sign-off
  models no crosstalk.
- The re-run of sign-off's timing script on the same start points was
  done by hand and has no make target.
