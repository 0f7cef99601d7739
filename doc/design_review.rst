.. ======================================================================
.. design_review.rst
.. Review findings on the plan and their coverage
.. ======================================================================

====================================
Ocelot-RXE Match Cluster: Review
====================================

1 Findings
==========

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. The findings below give the failing case,
its severity, the fix now in the specification and the test or run that covers
it. Bench runs are named by their plusargs (``test=directed`` and so on) and
are described in the verification document.

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 26 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - serious
     - Free-running checkers report whole runs. ``login[a-z]{3,5}token`` on
       "loginbobtoken" sees one 13-byte letter run and misses.
       ``abc[a-z]{3,5}op`` on "abcxxxxop" misses, and ``ABCDE12xyzFGHIJ``
       gives a false match.
     - A checker follows each hit of its trigger string and counts from the
       next byte, with its open events in end-offset order (specification
       3.4).
     - ``test=directed``
   * - DR-02
     - serious
     - Checker reports on plain text reach 1.64 events a beat with no string
       hit, and ``[0-9]{1,3}`` on "10.1.2.3" gives two reports from one
       checker in one beat.
     - Checkers report only after a trigger, at most one open event a beat,
       counted in the event bound.
     - ``test=workload``, ``test=directed``
   * - DR-03
     - serious
     - A packet with no events takes a correlation slot for its marker, which
       holds a lane to 98.5% with one event-free packet in four.
     - Packet ends leave the event stream: every end beat writes a packet
       ring, from which one verdict a cycle leaves (see DR-16; the first fix,
       a marker that travelled with its beat's events and a 4-entry verdict
       FIFO, failed there).
     - ``test=workload`` (``engine_bits_per_cycle``)
   * - DR-04
     - serious
     - One string names one node, so ``login.*passwd`` and ``login.*shadow``
       cannot both advance.
     - Node records link a sibling node that shares the string, and each node
       visit is one event.
     - ``test=directed``
   * - DR-05
     - serious
     - The history ring is overwritten before the check reads it, and
       back-to-back packets addressed by packet offset overwrite the first
       bytes of the earlier packet.
     - Address by a stream offset, with a reach that the queue depth
       guarantees (specification 6).
     - ``test=directed``
   * - DR-06
     - serious
     - Clock-gate enables that omit in-flight valid bits freeze the last
       verdict, skip the last checker update and leave X after a synchronous
       reset.
     - Each enable is the OR of the reset, every gated stage's valid bit and
       the trigger. Port and verdict registers are never gated.
     - ``test=latency``, ``test=reset_core``, ``make reset-check``
   * - DR-07
     - serious
     - A core reset alone during a register read is acknowledged with
       cleared data, a toggle handshake makes a false request after a
       one-sided reset, and a table write in the first cycle after reset is
       dropped.
     - Each reset is synchronized into the other domain, the crossing is a
       four-phase level handshake, and every core flip-flop leaves reset on
       the same edge.
     - ``test=reset_core``, ``test=reset_reg``
   * - DR-08
     - serious
     - One retire a cycle with 1.0 events a beat and a 16-group queue gives
       95.9% on random traffic and 85.7% on a 24-on, 24-off burst.
     - The event bound of ``n + 32`` in ``n`` beats, a 48-group queue with
       8 groups of reserve, and no space for empty beats.
     - ``test=workload``, ``test=burst``
   * - DR-09
     - serious
     - A counter memory busy with increments never serves register reads, a
       single-port log overruns with four engines alerting, and a 64-bit read
       in halves tears.
     - Low counter bits in flip-flops, a high-half snapshot, an alert FIFO an
       engine, a reserved log read slot and a dropped-alert count.
     - ``test=counters``, ``test=alerts``
   * - DR-10
     - serious
     - A 50 um bump grid on each rail is finer than any package.
     - First a 100 um grid a rail with a second run at 150 um, on which the
       drop stayed over its share (runs C08 and S04). Now the lattice is
       derived at 55 um, the coarsest that meets the share, no finer than
       50 um (DR-20).
     - ``make ir-sum`` (the derived lattice judged, 100 um and 150 um
       recorded)
   * - DR-11
     - minor
     - A west column of top port registers contradicts the east strip and
       costs a latency edge.
     - West pins feed each engine's ingress register through port buffers.
     - ``make ci-targets`` (pin sides), ``make flat-timing`` (the west
       ports through each engine's ingress register)
   * - DR-12
     - serious
     - Found while specifying: a checker close that clears the next string's
       active bit misses ``abc[x]{3,5}op`` on "abcxxxop", because the close
       at the out-of-class "o" retires before the event of "op".
     - Each string event carries a window bit of each checker, taken as its
       beat passes the checker, and the string after a repetition is judged
       by that bit when its event retires (specification 3.4 and 3.7).
     - ``test=directed``
   * - DR-13
     - serious
     - Found while specifying: with a 48-group queue up to 55 beats pass
       between a beat's history write and its last check, so the plan's reach
       of about 900 bytes would read overwritten bytes.
     - The reach is 768 bytes (specification 6).
     - ``test=directed`` (checks at 768 and 769 bytes with the queue full)
   * - DR-14
     - serious
     - Found while specifying: an access that a core reset interrupts is
       performed again after the release, so a table write replayed from
       reset staging registers, or a log pop by read, would corrupt state.
     - The table staging registers have no reset, and the log is released by
       writing ``ALERT_TAIL`` rather than by a read (interface 8.1).
     - ``test=reset_core``
   * - DR-15
     - minor
     - Found while specifying: the memories have no reset, so every signature
       bucket and class word must be written before traffic, which takes over
       1,500 register accesses.
     - A fill bit in ``TABLE_ADDR`` writes one word to a whole table.
     - every bench run (tables are cleared by fill)
   * - DR-16
     - serious
     - From a second review: a packet leaves 32 events queued, then 32
       single-beat packets without events follow, then a new burst within
       the bound. Each event-free end marker took a queue group and an
       output cycle, so the backlog reached about 64 and ``payload_ready``
       fell, which section 5 rules out. A stimulus of the case was refused
       for 21 cycles.
     - Packet ends leave the event stream for a 48-entry packet ring, with
       one verdict a cycle from it (specification 5). The same stimulus is
       now refused for 0 cycles.
     - ``test=burst`` (three backlog shapes, with ``payload_ready`` held
       high whenever a beat is offered)
   * - DR-17
     - serious
     - From a second review: a trigger inside a repetition run. For
       ``user[a-z]{6,8}1234``, ``userqquservwxyzz1234`` is missed, because
       the checker follows only the first trigger and closes at 8 letters.
       Restarting at each trigger would miss ``userxuseryz1234`` instead.
     - A checker records every trigger of the last 256 bytes and reports
       window bits with each string event, so a string that follows any
       trigger's run within min..max passes (specification 3.4 and 3.7).
     - ``test=directed``, ``tests/cases/retrigger/``
   * - DR-18
     - serious
     - From a second review: a table write while engine 0 takes a beat
       every cycle and engine 1 is idle. If the write or the lookup lost
       the memory port, a string would be missed or the engines would hold
       different rules.
     - None needed. Every engine takes the write in the gap of one cycle in
       which it holds ``payload_ready`` low (interface 6), and no beat loses
       its lookup.
     - ``test=tables`` (writes of each detection table inside continuous
       traffic, then traffic on all four engines that hits the new entry)
   * - DR-19
     - serious
     - From a second review: the hit counter memory is not cleared by reset,
       so a counter could read an unknown multiple of 8 after power-up, or 8
       after a core reset at 13.
     - None needed. Each counter has a word valid flip-flop that the core
       reset clears, and a clear flag reads the memory word as 0 (interface
       5).
     - ``test=counters`` (one hit after power-up reads 1; a counter at 13
       reads 0 after a core reset), gate simulation from random memory
       contents
   * - DR-20
     - serious
     - From the bump review: the plan's 100 um bump map was an assumption.
       At 100 um the top's drop at an engine read 3.99% (VDD) and 5.63%
       (VSS) after three grids (run C08), since M8 alone carries current
       east and west over the engines and is at its width and spacing
       limits.
     - The bump map is derived instead, as the cluster's requirement on
       the package: the coarsest regular lattice, no finer than 50 um,
       at which the top's drop meets its 2.0% share at the power of the
       847 MHz revision (specification 9.2).
     - ``make ir-sum`` (the derived lattice, judged: 2.41% and 1.46%
       summed in release run S09); the ir runs at 50 to 70 um (runs C09
       and C10)
   * - DR-21
     - serious
     - From the bump review: the drop depends on where the lattice falls
       on the cluster. A lattice moved by half a pitch, or a mirrored
       cluster, puts a bump column of the other rail nearest an engine's
       middle.
     - Each cluster's origin is on a lattice point and no cluster is
       mirrored (integration notes). The drop at other registrations is
       recorded beside the signed-off one.
     - ``make ir-sum`` (recorded: the lattice moved by a half and a
       quarter pitch)
   * - DR-22
     - serious
     - From the bump review: bumps added on an engine's middle line, or
       engine supply pins reshaped, would meet the analysis's way of
       drawing an engine's current without feeding a real engine better.
     - The lattice stays regular over the whole cluster and the engine's
       pins stay as frozen. The top's grid is made denser over the
       engines instead (specification 9.1).
     - ``make cluster-bumps-check`` (the bump files are generated from the
       floorplan and the lattice alone)
   * - DR-23
     - moderate
     - From the bump review: the grid was sized at 1.22 ns, but the
       847 MHz revision draws at least 3.4% more power, and its ECO may
       add buffers.
     - The lattice is derived at the 1.18 ns power of both levels.
     - the 847 MHz revision's own sign-off run S11 (the top at 1.18 ns
       power, 1.93% and 1.94%) and ``make eco-ir-sum`` (2.45% and 1.49%
       summed)
   * - DR-24
     - moderate
     - From the bump review: the summed drop took the top's drop at each
       engine's middle line only, so a worse point of the top elsewhere
       over an engine would have been missed.
     - The check adds each engine's worst drop to the top's worst drop at
       any terminal on that engine's footprint.
     - ``make hier-selftest`` (``tests/cases/ir_sum/cluster_off_middle``
       fails, a terminal 20 um from an engine's west edge)
   * - DR-25
     - serious
     - Found by a test written for a surviving mutant: a core reset in the
       cycle after a checker's setting register loads clears the slot that
       loads the checker's node, so the new trigger, class and counts run
       with the old node until the write is repeated (28 of 240 writes).
     - The clear of the setting slot takes no reset, so the node always
       follows the setting (an RTL change after the freeze, in the engine).
     - ``make setting-reset`` (240 writes with a core reset swept across
       each) and its self-test
   * - DR-26
     - moderate
     - Found while listing concurrent requests: a write of ``ALERT_TAIL``
       that a core reset holds, or performs again after the release, lands
       after the reset has cleared ``ALERT_HEAD``. With ``ALERT_TAIL``
       written as 100, alerts 0 to 99 after the reset lie below
       ``ALERT_TAIL`` and are never read, and the log reports full only at
       ``ALERT_HEAD`` 356, so alerts 256 to 355 overwrite their entries.
       None of them is counted in ``ALERT_DROPPED``.
     - Fixed in the top's RTL. The register front end marks a request stale
       when it sees the core in reset while the request is pending, and the
       bank acknowledges a stale ``ALERT_TAIL`` write without performing it
       (interface 7.7 and 8.1). Before the fix the probe lost 100 alerts
       uncounted in 32 of 50 reset positions.
     - ``make dr26-check`` (50 reset positions, every alert after the
       release read or counted) and its self-test, which removes the stale
       mark and must see the loss, and the bench's ``test=reset_core``
       (``ALERT_TAIL`` written across a core reset at four positions)
   * - DR-27
     - moderate
     - Found while listing concurrent requests: a core reset asserted in the
       ``clk_core`` cycle after the acknowledge of an action or checker
       setting write rises. The engines wrote the action, and loaded the
       setting, on the third edge after the acknowledge, and the reset
       cleared both on the way, while the register front end could take
       the acknowledge. The write was then acknowledged but never performed
       or repeated.
     - Fixed in the top's RTL. The table loader stays busy until the
       engines have written the last index, so the acknowledge rises one
       edge after every write of the access has landed (interface 7.7 and
       8.1). Before the fix 35 of 2,476 probe writes were acknowledged and
       lost at 1.22 ns, and 40 at 1.18 ns.
     - ``make dr27-check`` (2,476 writes with a core reset swept across
       the acknowledge, at 1.22 ns and 1.18 ns, all performed) and its
       self-test, which restores the early acknowledge and must see the
       loss, and the bench's ``test=reset_core`` (64 action fills with a
       core reset swept across the acknowledge)
   * - DR-28
     - serious
     - Found after release 1.2: a checker took every string at its trigger
       node as a trigger, also one that failed its own node. For
       ``AAAA.{3,10}user[a-z0-9]{1,8}1234``, "AAAAuseruser1234" (the first
       ``user`` ends 4 bytes after ``AAAA``) and a 50-byte packet whose
       second ``user`` ends 36 bytes after ``AAAA`` both gave the rule's
       action instead of 0, and ``AAAA.{3,10}user[a-z0-9]{1,}`` matched on
       ``AAAA...user!``, 24 dots and ``userqq``.
     - The checker works on candidate triggers. The correlation unit marks
       a candidate as a trigger when a visit of its event passes at a node
       whose next node is ``O``, passes a checker event only at an open of
       a trigger, and takes the string window from the runs of triggers
       (specification 3.4, 3.5 and 3.7).
     - ``test=directed`` (repetitions after a later component, on every
       lane after 0 to 3 leading bytes), ``test=random``
   * - DR-29
     - serious
     - From the review of the DR-28 fix: with 256 mark slots a candidate
       of an open's own beat, judged before the beat's checker event,
       overwrote the mark of the candidate 256 bytes back when ``min`` is
       253 to 255. With ``AAAA.{3,10}user[a-z0-9]{255}`` beside the rule
       above, ``AAAA...user``, 252 ``q`` and ``user!`` missed its match,
       and a failing ``user`` 256 bytes before a passing one gave a false
       match, in 12 of 24 runs at ``min`` 253 to 255.
     - A write that takes a slot still needed by its own beat first saves
       the group's old marks, which the beat's lookup reads, and the
       forward paths compare 9 bits of the slot (specification 3.7). 512
       slots also mended it but did not route on the frozen outline.
     - ``test=directed`` (candidates 256 bytes apart at ``min`` 253, 254
       and 255)
