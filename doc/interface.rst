.. ======================================================================
.. interface.rst
.. Ocelot-RXE ports, registers and shared resources
.. ======================================================================

==========================================
Ocelot-RXE Match Cluster: Interface
==========================================

1 Cluster ports
===============

The cluster top ``rxe_cluster`` has the ports below. Lane ``n`` (0 to 3) of
the west edge feeds engine ``n``, and the east edge follows the same lane
order. All payload and verdict ports are on ``clk_core`` and sampled or
launched on its rising edge. The register port is on ``clk_reg``.

.. list-table:: Cluster ports
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Edge
     - Function
   * - ``ingress<n>_valid``
     - in
     - west
     - beat offered
   * - ``ingress<n>_ready``
     - out
     - west
     - beat taken when valid and ready are both high at an edge
   * - ``ingress<n>_start``
     - in
     - west
     - first beat of a packet
   * - ``ingress<n>_end``
     - in
     - west
     - last beat of a packet
   * - ``ingress<n>_bytes[2:0]``
     - in
     - west
     - valid bytes in the beat, 1 to 4; below 4 only with ``end``
   * - ``ingress<n>_flow[15:0]``
     - in
     - west
     - flow tag, the same on every beat of a packet
   * - ``ingress<n>_data[31:0]``
     - in
     - west
     - payload, first byte in bits 7:0
   * - ``verdict<n>_valid``
     - out
     - east
     - one-cycle pulse, one for each packet, in packet order
   * - ``verdict<n>_flow[15:0]``
     - out
     - east
     - flow tag of the packet
   * - ``verdict<n>_action[31:0]``
     - out
     - east
     - action of the packet's winning match, 0 if none
   * - ``reg_req``
     - in
     - north
     - register request level
   * - ``reg_write``
     - in
     - north
     - 1 for a write, 0 for a read
   * - ``reg_addr[15:0]``
     - in
     - north
     - byte address, 32-bit aligned
   * - ``reg_wdata[31:0]``
     - in
     - north
     - write data
   * - ``reg_ack``
     - out
     - north
     - register acknowledge level
   * - ``reg_rdata[31:0]``
     - out
     - north
     - read data, valid while ``reg_ack`` is high after a read, else 0
   * - ``clk_core``
     - in
     - north
     - core clock, 820 MHz (847 MHz after the timing ECO)
   * - ``rst_core_n``
     - in
     - north
     - core reset, asserted low, asynchronous
   * - ``clk_reg``
     - in
     - north
     - register clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_reg_n``
     - in
     - north
     - register reset, asserted low, asynchronous
   * - ``scan_en``
     - in
     - north
     - scan shift enable, 0 in functional use
   * - ``test_mode``
     - in
     - north
     - test mode, 0 in functional use
   * - ``scan_in[8:0]``
     - in
     - north
     - scan chain inputs
   * - ``scan_out[8:0]``
     - out
     - north
     - scan chain outputs

The verdict ports have no back-pressure. The policy block must take one verdict
a cycle on every lane.

2 Engine ports
==============

The engine ``rxe_engine`` is a hardened partition placed four times. Every
input and output is registered inside the engine, so the cluster adds one port
register stage on the east side and none on the west side.

.. list-table:: Engine ports
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Function
   * - ``clk_core``
     - in
     - core clock
   * - ``rst_core_n``
     - in
     - core reset, asserted low, synchronous to ``clk_core``
   * - ``payload_valid``, ``_ready``, ``_start``, ``_end``, ``_bytes[2:0]``,
       ``_flow[15:0]``, ``_data[31:0]``
     - in, out
     - the fields of one west lane, ``payload_ready`` out
   * - ``verdict_valid``, ``verdict_flow[15:0]``, ``verdict_action[31:0]``
     - out
     - packet verdict
   * - ``hit_valid``, ``hit_counter[6:0]``
     - out
     - increment of hit counter ``hit_counter``
   * - ``alert_valid``, ``alert_rule[7:0]``, ``alert_flow[15:0]``,
       ``alert_offset[15:0]``
     - out
     - alert: action index, flow tag and end offset of the match, modulo
       65,536
   * - ``table_valid``, ``table_select[2:0]``, ``table_index[8:0]``,
       ``table_data[63:0]``
     - in
     - table write, one cycle
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - scan

3 Payload transfer
==================

A beat is taken at a rising edge of ``clk_core`` at which ``ingress<n>_valid``
and ``ingress<n>_ready`` are both high. ``ingress<n>_ready`` is a register
output and does not depend on ``ingress<n>_valid``. The sender keeps the framing
of section 3.1 of the specification: a packet starts with ``start``, ends with
``end``, and the next packet starts with the beat after the end beat. The
sender may leave gaps between beats at any point.

``ingress<n>_ready`` is low while the core is in reset, for one cycle when an
engine takes a detection table write (section 6), while the event queue of
engine ``n`` has fewer than 8 free groups or its packet ring fewer than 6 free
entries, and while its oldest waiting beat is 48 beats old (specification,
section 5.3). Within the burst bound of the specification (section 3.5), in
which each node or action write counts as one event, only the first two cases
occur.

4 Register port
===============

4.1 Handshake
-------------

The register port is a four-phase handshake on levels, on ``clk_reg``.

1. The host drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``, and holds all four until ``reg_ack`` rises.
2. The cluster performs the access in ``clk_core`` and raises ``reg_ack``. For
   a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host lowers ``reg_req``.
4. The cluster lowers ``reg_ack``. The host raises ``reg_req`` again only
   after it has seen ``reg_ack`` low.

An access takes about 8 ``clk_reg`` cycles. Unused address bits must be 0, and
an address outside the map reads 0 and ignores writes.

4.2 Register map
----------------

The registers are listed below. Writes to read-only registers are ignored.

.. list-table:: Register map
   :header-rows: 1
   :widths: 18 22 10 12 38

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x52584531
     - design identifier
   * - 0x0008
     - ``SCRATCH``
     - RW
     - 0
     - free for software
   * - 0x0010
     - ``TABLE_ADDR``
     - RW
     - none
     - 31 fill, 18:16 table select, 8:0 index, other bits read 0
   * - 0x0014
     - ``TABLE_DATA_LO``
     - RW
     - none
     - bits 31:0 of the table word
   * - 0x0018
     - ``TABLE_DATA_HI``
     - RW
     - none
     - bits 63:32 of the table word; a write issues the table write
   * - 0x0020
     - ``ALERT_HEAD``
     - RO
     - 0
     - alerts written to the log, modulo 65,536
   * - 0x0024
     - ``ALERT_TAIL``
     - RW
     - 0
     - alerts released by software, modulo 65,536 (bits 31:16 read 0 and
       are ignored)
   * - 0x0028
     - ``ALERT_DROPPED``
     - RO
     - 0
     - alerts dropped, modulo 2^32
   * - 0x1000 + 0x400 e + 8 i
     - ``COUNT_LO[e][i]``
     - RO
     - 0
     - bits 31:0 of hit counter ``i`` (0 to 127) of engine ``e`` (0 to 3);
       the read also takes bits 63:32 into the snapshot
   * - 0x1004 + 0x400 e + 8 i
     - ``COUNT_HI[e][i]``
     - RO
     - 0
     - the snapshot
   * - 0x2000 + 8 j
     - ``LOG_LO[j]``
     - RO
     - none
     - bits 31:0 of log entry ``j`` (0 to 255)
   * - 0x2004 + 8 j
     - ``LOG_HI[j]``
     - RO
     - none
     - bits 63:32 of log entry ``j``

``TABLE_ADDR``, ``TABLE_DATA_LO`` and ``TABLE_DATA_HI`` have no reset, so that
an access repeated after a core reset (section 8) writes the same word.

4.3 Table select
----------------

The table selects are listed below. The layout of each word is in the
specification, sections 3.2 to 3.8.

.. list-table::
   :header-rows: 1
   :widths: 12 30 18 40

   * - Select
     - Table
     - Index
     - Written
   * - 0
     - signature table
     - bucket, 0 to 255
     - all 4 lane copies of every engine
   * - 1
     - class bitmap
     - byte value, 0 to 255
     - all 4 lane copies of every engine
   * - 2
     - node records
     - node, 0 to 511
     - every engine
   * - 3
     - rule actions
     - action index, 0 to 255
     - every engine
   * - 4
     - checker settings
     - checker, 0 to 7
     - every engine

Selects 5 to 7 and indexes beyond a table are ignored and refuse no beat (the
checker table has 8 entries). With the fill bit set, the write of
``TABLE_DATA_HI`` writes the same word to every index from
``TABLE_ADDR[8:0]`` to the end of the table, one index a cycle, and is
acknowledged after the last. Software uses it to clear a table at start-up,
because the memories have no reset.

5 Hit counters and alert log
============================

Each engine has 128 hit counters of 64 bits. A match whose action has the count
bit increments counter ``hit_counter`` of its engine by one. Counters are
cleared by the core reset and wrap at 2^64.

A read of ``COUNT_LO[e][i]`` returns the low half of the counter at one cycle
between the request and the acknowledge, and copies the high half of that same
value into the snapshot. A read of any ``COUNT_HI`` returns the snapshot. A
64-bit value read low half first is therefore never torn.

The alert log holds 256 entries of 64 bits, laid out as below.

.. list-table:: Log entry
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 7:0
     - action index of the match
   * - 9:8
     - engine
   * - 15:10
     - 0
   * - 31:16
     - flow tag
   * - 47:32
     - end offset of the match in its packet, modulo 65,536 (a packet has no
       length limit)
   * - 63:48
     - sequence number, the value of ``ALERT_HEAD`` before the write

Alert number ``k`` (counting from 0 after reset) is written to entry
``k mod 256``, and ``ALERT_HEAD`` then becomes ``k + 1``. Entries
``ALERT_TAIL`` to ``ALERT_HEAD - 1`` are valid. Software reads them and then
writes ``ALERT_TAIL`` to release them. An alert that arrives while
``ALERT_HEAD - ALERT_TAIL`` is 256 is dropped and counted in
``ALERT_DROPPED``.

6 Tables and traffic
====================

A write of ``TABLE_DATA_HI`` sends one table write to all four engines in the
same cycle, and is acknowledged after that. A table write takes effect in each
engine at one point in its stream.

- Signature table, class bitmap and checker settings: between two beats. The
  engine holds ``payload_ready`` low for one cycle to take the write. Beats
  taken before see the old contents, beats taken after see the new.
- Node records and rule actions: between two events. The correlation unit
  pauses one cycle to take the write, and the pause counts as one event in
  the burst bound (specification, section 3.5). A lane whose events alone
  reach the bound can therefore be refused beats, and no event or verdict is
  lost. Events taken before see the old contents, events taken after see the
  new.

A checker's events that are still queued when its setting word is written
take the new checker node ``O`` and are judged with the new ``min`` and
``max``, because the queue stores the checker number and not its settings.
String events carry the window bits computed with the settings in force when
their beat passed the checker. A packet in flight
during a write can thus be detected with old tables and correlated with new
ones. To change rules consistently, software stops the traffic of the lanes
and waits for their verdicts before it writes.

7 Concurrent requests
=====================

Where two requests meet on one address or resource, in the same cycle or in
overlapping cycles, the outcome is as given below. Each table names the module
that decides the outcome and the bench run that drives the case
(*Ocelot-RXE Match Cluster: Verification*, sections 4 and 8), or "not tested"
where no run does. "Never meet" means that the design keeps the two requests
apart, and "order free" means that neither changes the result of the other.

7.1 Register port
-----------------

The register port performs one access at a time, and the core starts an access
only from idle. The cases below arise where an access that a register reset
withdrew meets the next one, and where the counter reads share one snapshot.

.. list-table:: Register port cases
   :header-rows: 1
   :widths: 20 13 39 14 14

   * - Requests
     - Resource
     - Outcome
     - Decided in
     - Check
   * - a new access, and an access withdrawn by a register reset that the
       core is still performing
     - register bank
     - The withdrawn access is completed and its effect stands, but it is not
       acknowledged. The new request is taken once the bank is idle again,
       and only the new access is acknowledged. The front end raises the new
       request only after it has seen the acknowledge low.
     - ``rxe_register_bank``, ``rxe_register_port``
     - ``test=reset_reg`` (requests dropped in the reset, then an access in
       the first cycle after it)
   * - a write of ``TABLE_ADDR``, ``TABLE_DATA_LO`` or ``TABLE_DATA_HI``, and
       a table write or fill in progress
     - loader staging registers
     - Never meet. The access to ``TABLE_DATA_HI`` holds the bank until the
       engines have written its last index, and a withdrawn fill holds it
       as well.
     - ``rxe_register_bank``, ``rxe_table_loader``
     - not tested
   * - two table writes
     - table port of each engine
     - Taken in the order of their accesses, because the bank performs one
       access at a time and acknowledges a write only after the engines
       have written its last index.
     - ``rxe_register_bank``, ``rxe_table_loader``
     - every bench run (the rules are loaded as a sequence of writes)
   * - a table write, and the traffic of the four engines
     - table port of each engine
     - The loader drives the write to all four engines in the same cycle.
       Each engine takes it at its own point in its stream (sections 7.2 and
       7.3), so all engines hold the same tables once the write has passed
       them.
     - ``rxe_table_loader``, ``rxe_engine_tables``
     - ``test=tables`` (probes on every lane after each write inside lane 0
       traffic)
   * - ``COUNT_LO`` reads of two counters, then a read of ``COUNT_HI``
     - counter snapshot
     - One snapshot serves every counter of every engine. ``COUNT_HI``
       returns the high half taken by the last ``COUNT_LO`` read, whichever
       counter that was.
     - ``rxe_register_bank``
     - not tested (the bench reads ``COUNT_HI`` only straight after
       ``COUNT_LO`` of the same counter)

7.2 Detection tables and checkers
---------------------------------

A signature, class or checker setting write takes the slot of one refused beat
(section 6). The write reaches the memories in the cycle that the refused beat
would have used, and the checker registers as the empty slot passes them. The
cases are listed below.

.. list-table:: Detection table and checker cases
   :header-rows: 1
   :widths: 20 13 39 14 14

   * - Requests
     - Resource
     - Outcome
     - Decided in
     - Check
   * - a signature or class word write, and the lookups of beats, on any
       entry including the one written
     - signature tables and class bitmaps, 4 lane copies each, single-port
     - Never in the same cycle. The engine holds ``payload_ready`` low for one
       cycle for each index written, and the write takes the memories in the
       cycle that the refused beat leaves empty. Beats taken before the
       refused one read the old word, and beats taken after it read the new
       word. No lookup is lost.
     - ``rxe_engine_tables``, ``rxe_engine_ingress``
     - ``test=tables`` (signature and class writes inside lane 0 traffic)
   * - a checker setting write, and the trigger compare and run update of
       that checker
     - setting register and run state of the checker
     - The settings load as the empty slot reaches the trigger compare, and
       the checker returns to idle one cycle later, as the slot reaches the
       run update. Beats taken before the write use the old settings
       throughout, and beats taken after it start from idle with the new
       ones. The write drops the checker's recorded candidate triggers and
       shuts its window, so no candidate trigger from before the write gives
       an open or a window bit, and the first open after the write is marked
       as the start of a run.
     - ``rxe_engine_tables``, ``rxe_repetition_checker``
     - ``test=tables`` (setting writes in class runs, and the setting write
       inside lane 0 traffic)
   * - a checker setting write, and that checker's events still in the
       event queue
     - checker node register, and the checker's trigger node, ``min`` and
       ``max`` in the correlation unit
     - The queue keeps the checker number, and a checker event takes the
       checker's node as it enters the queue output register. Events that
       enter it after the checker has returned to idle take the new node
       ``O``, and earlier ones keep the old node. The correlation unit reads
       the trigger node, ``min`` and ``max`` as it judges an event, so an
       event judged after the return to idle uses the new ones.
     - ``rxe_repetition_checker``, ``rxe_event_queue``
     - not tested
   * - two string events with the trigger node in one beat, or a trigger
       while a run of the checker goes on
     - trigger record of the checker
     - Every candidate trigger is recorded and followed, at any lane of the
       beat and also inside an earlier trigger's run. The checker reports at
       most one checker event a beat, with all its opens, and the window bit
       of each string event covers every candidate trigger. The correlation
       unit keeps the opens and windows of triggers (specification, sections
       3.4 and 3.7).
     - ``rxe_repetition_checker``
     - ``test=directed`` (repetition rules whose trigger repeats inside the
       run, at every lane placement), ``test=latency`` (a trigger at every
       lane) and ``make retrigger-check``

7.3 Correlation unit
--------------------

A node record or action write holds the correlation unit for one cycle, in
which no event is taken and no node record is read. The cases of the
correlation pipeline are listed below.

.. list-table:: Correlation unit cases
   :header-rows: 1
   :widths: 20 13 39 14 14

   * - Requests
     - Resource
     - Outcome
     - Decided in
     - Check
   * - a node record write, and the record read of an event or a sibling
       visit
     - node record memories, single-port
     - The write takes the memory in its cycle, and no record is read then.
       Events taken before the write use the old record, and events taken
       after it the new one. A sibling visit due in the write cycle reads its
       record one cycle later, so the visits of one event can fall on both
       sides of the write (specification, section 3.5).
     - ``rxe_correlation_unit``
     - ``test=tables`` (writes and fills of unused nodes during traffic, no
       event lost). A write to a node in use is not tested.
   * - an action write, and the action read of a match
     - action memory, single-port
     - The write is delayed by three cycles, so that it meets the empty slot
       that the pause leaves at the action read. Matches of events taken
       before the pause read the old action, and later matches the new one.
     - ``rxe_correlation_unit``
     - ``test=tables`` (writes and fills of unused actions during traffic,
       every verdict checked). A write to an action in use is not tested.
   * - the last-hit write of a visit, and the read of the same node by the
       visit behind it
     - last-hit register files, two-port, two nodes a word
     - A word read and written on one edge returns the old word, as the
       register file model gives. The check then uses the anchor and
       checker number that the visit ahead has just written in place of the
       word read. Earlier writes are already in the memory, and a write to
       the other node of the word changes only its own half.
     - ``rxe_correlation_unit``
     - ``test=directed``, ``test=tables`` and ``test=random`` (events right
       behind the visit that activated their node)
   * - the clear of the active bits at the first event of a packet, and an
       activation by that event
     - active bits
     - The clear acts first and the activation then sets its node, so the
       first event of a packet can activate. A bit set by one visit is seen
       by the next visit.
     - ``rxe_correlation_unit``
     - ``test=directed`` (review cases whose first string starts the rule)
   * - the history write of the newest beat, and the history read of a check
     - history buffer, two-port, two beats a word
     - Order free. A byte that a check may read lies within the 768-byte
       reach, so it is never in the half being written (specification,
       section 6). A check that reads the word being written gets the old
       word, and the half it needs was written earlier.
     - ``rxe_history_buffer``, ``rxe_event_queue``
     - not tested
   * - the first match of a packet, and the move of the previous packet's
       best match into its ring entry
     - verdict priority register
     - When the previous packet completes on the edge on which the next
       match arrives, its ring entry takes the old best match and the
       register takes the new match. A packet that retires on the edge on
       which it completes takes its action straight from the register. Of
       matches with equal priority the first wins.
     - ``rxe_correlation_unit``, ``rxe_packet_ring``
     - ``test=latency`` (packets retired as they complete), ``test=alerts``
       (one-beat alert flood)

7.4 Event queue and packet ring
-------------------------------

The queue store and the packet ring are flip-flop arrays with at most one write
and one read a cycle. Their cases are listed below.

.. list-table:: Event queue and packet ring cases
   :header-rows: 1
   :widths: 20 13 39 14 14

   * - Requests
     - Resource
     - Outcome
     - Decided in
     - Check
   * - a group written to the queue store, and the head reload from the store
     - event queue store, 47 entries beside the head register
     - Never on one entry. The refusal level (specification, section 5.3)
       keeps at most 46 groups in use, so a write never reaches the entry
       being read.
     - ``rxe_event_queue``
     - ``test=burst`` (queue filled to its refusal level, every verdict
       checked)
   * - a new group, and the last event of the head group leaving on the same
       edge
     - queue head and output register
     - The head moves first and the new group joins behind it. With the
       queue empty, the group's first event goes straight to the output
       register. Event order is kept.
     - ``rxe_event_queue``
     - ``test=workload``, ``test=burst``
   * - an end-beat write, and the retire of the oldest entry
     - packet ring entries
     - Never on one entry. The refusal level keeps the ring at 48 entries or
       fewer (specification, section 5.3), so a write always finds a free
       entry.
     - ``rxe_packet_ring``
     - ``test=burst`` (90 one-beat packets waiting behind the ``wide``
       burst)

7.5 Hit counters
----------------

Each engine has its own 128 counters, so increments from different engines
never meet. A counter keeps its low 3 bits in flip-flops and its high 61 bits in
a two-port register file, which a read-modify-write updates on each carry. The
cases are listed below.

.. list-table:: Hit counter cases
   :header-rows: 1
   :widths: 20 13 39 14 14

   * - Requests
     - Resource
     - Outcome
     - Decided in
     - Check
   * - increments of one counter in consecutive cycles, and the carries of
       the counters of one engine
     - low bits and high-word register file, two-port
     - An engine gives at most one increment a cycle, and the low bits take it
       on the next edge. A counter carries at most once in 8 of its
       increments, and its high word is written two cycles after its read, so
       a carry never reads a word that an earlier carry has still to write.
       No increment is lost.
     - ``rxe_hit_counters``
     - ``test=counters`` (hit flood on 8 counters of every engine, exact
       counts at the end)
   * - a ``COUNT_LO`` read, and increments of that counter and carries of its
       engine
     - register file read port and the counter's low bits
     - The read waits for a cycle in which no carry reads the register file
       and no carry of the same counter waits to write. It then takes the
       low bits, the word valid flag and the high word at one edge, and
       returns the exact count of that cycle. An increment in the hit port
       register on that edge is counted after it. The wait is bounded,
       because a counter carries only once in 8 of its increments.
     - ``rxe_hit_counters``
     - ``test=counters`` (every counter read during a hit flood, each value
       between the counts before the request and before the acknowledge)

7.6 Alert log
-------------

Each engine has a 4-entry alert FIFO in the top. An arbiter moves one alert a
cycle from the FIFOs to a write stage, which writes the single-port log memory.
The cases are listed below.

.. list-table:: Alert log cases
   :header-rows: 1
   :widths: 20 13 39 14 14

   * - Requests
     - Resource
     - Outcome
     - Decided in
     - Check
   * - alerts from several engines in one cycle
     - log write stage and memory
     - Each alert enters the FIFO of its engine. The arbiter serves the FIFOs
       in turn, starting after the engine served last, and the log takes one
       alert a cycle. The order of each engine's alerts is kept. The order
       between engines is not specified.
     - ``rxe_alert_log``
     - ``test=alerts`` (four lanes alerting in the same cycles)
   * - an alert, and the pop of its engine's FIFO when the FIFO is full
     - alert FIFO of the engine
     - A full FIFO refuses the alert even if it pops in the same cycle, and
       the alert is dropped and counted in ``ALERT_DROPPED``. In a FIFO that
       is not full, a push and a pop in one cycle use different entries. An
       alert that enters an empty FIFO leaves it on the next cycle at the
       earliest.
     - ``rxe_alert_log``
     - ``test=alerts`` (flood, totals only, which alert is dropped is not
       checked)
   * - an alert, and a full log (``ALERT_HEAD - ALERT_TAIL`` = 256)
     - log write stage
     - The alert is dropped without the memory and counted in
       ``ALERT_DROPPED``, so it never waits.
     - ``rxe_alert_log``
     - ``test=alerts`` (flood, totals only)
   * - a ``LOG_LO`` or ``LOG_HI`` read, and alert writes
     - log memory, single-port
     - The read takes the memory in the cycle after its request. An alert
       write due in that cycle waits one cycle in the write stage, and the
       FIFOs fill behind it, which can drop alerts. The read returns the
       entry with every write made before its cycle. Entries ``ALERT_TAIL``
       to ``ALERT_HEAD - 1`` do not change until software releases them, and
       other entries have no defined contents.
     - ``rxe_alert_log``
     - not tested (the bench reads the log only with the cluster quiet)
   * - an ``ALERT_HEAD`` read, and an alert write
     - ``ALERT_HEAD`` and log memory
     - ``ALERT_HEAD`` and the entry change on the same edge, so every entry
       below the value read is in the memory.
     - ``rxe_alert_log``
     - not tested
   * - an ``ALERT_DROPPED`` read, and drops
     - drop count
     - A drop reaches ``ALERT_DROPPED`` two cycles after the alert was
       refused, and up to five drops are counted in one cycle. A read
       returns the drops up to two cycles before it.
     - ``rxe_alert_log``
     - not tested
   * - an ``ALERT_TAIL`` write, and an alert that meets a full log in the same
       cycle
     - ``ALERT_TAIL``
     - The alert is judged against the old ``ALERT_TAIL``, so it is dropped
       although the write frees entries.
     - ``rxe_alert_log``
     - not tested

7.7 Resets
----------

A core reset clears the core state of the top and the pipelines of the engines,
and leaves the tables (section 8.1). The cases in which a reset meets a
register access are listed below.

.. list-table:: Reset cases
   :header-rows: 1
   :widths: 20 13 39 14 14

   * - Requests
     - Resource
     - Outcome
     - Decided in
     - Check
   * - a register access, and a core reset in force when it is requested
     - register bank
     - The request is held and the access is performed after the release,
       from the 32nd ``clk_core`` cycle on.
     - ``rxe_register_port``, ``rxe_register_bank``
     - ``test=reset_core`` (action and signature writes requested in the
       reset, and an access in the first register cycle after a release)
   * - a register access, and a core reset between the access and the
       front end taking its acknowledge
     - register bank
     - The access is performed again after the release. A read then returns
       the value after the reset (0 for ``SCRATCH`` and the counters), and a
       write sets its value again. An access whose acknowledge the front end
       has taken is not repeated.
     - ``rxe_register_port``, ``rxe_register_bank``
     - ``test=reset_core`` (reads of ``ID``, ``TABLE_DATA_LO`` and
       ``SCRATCH`` and writes of ``SCRATCH`` swept across the acknowledge),
       ``make setting-reset`` (checker setting writes)
   * - a table fill, and a core reset before its acknowledge
     - tables of every engine
     - The fill stops with part of its range written, and the repeated
       access writes the whole range again from ``TABLE_ADDR[8:0]``.
     - ``rxe_table_loader``, ``rxe_register_bank``
     - not tested
   * - an action or checker setting write, and a core reset asserted after
       its acknowledge rises
     - action memory and checker setting registers
     - The engines write each index on the fifth ``clk_core`` edge after the
       table loader issues it, and the loader reports busy until the last
       index is written, so the acknowledge rises one edge after every write
       of the access has landed. A core reset before that edge leaves the
       access unacknowledged, and it is performed again after the release; a
       reset after it finds every write done (review DR-27).
     - ``rxe_table_loader``, ``rxe_register_bank``
     - ``make dr27-check`` (2,476 writes, fills and single writes, with a
       core reset swept across the acknowledge, at 1.22 ns and 1.18 ns),
       ``test=reset_core`` (64 action fills)
   * - an ``ALERT_TAIL`` write, and a core reset that holds it or makes it
       repeat
     - ``ALERT_HEAD`` and ``ALERT_TAIL``
     - The register front end marks a request stale when it sees the core in
       reset while the request is pending, from the request until it takes
       the acknowledge. A stale ``ALERT_TAIL`` write is acknowledged and not
       performed, because the reset has cleared the log that the written
       index refers to: ``ALERT_HEAD`` and ``ALERT_TAIL`` both restart at 0
       and every alert after the release is read or counted (review DR-26).
       The front end sees the release within two ``clk_reg`` cycles, before
       the core takes any access, so every marked write was requested before
       software could read an alert of the new log.
     - ``rxe_register_port``, ``rxe_register_bank``
     - ``make dr26-check`` (50 core reset positions around an
       ``ALERT_TAIL`` write: held, repeated and performed once),
       ``test=reset_core`` (four positions)
   * - a register access, and a register reset while the core performs it
     - register bank
     - The core completes the access and its effect stands, but it is not
       acknowledged. The host may repeat it.
     - ``rxe_register_bank``
     - ``test=reset_reg`` (writes of ``SCRATCH``, reads of ``ID``, and action
       writes, of which only the staging registers are read back)

8 Resets
========

8.1 Core reset
--------------

``rst_core_n`` is asserted asynchronously and released through a two-stage
synchronizer in ``clk_core``. Every core flip-flop, in the top and in the
engines, leaves reset on the same edge. While the core is in reset,
``ingress<n>_ready`` and ``verdict<n>_valid`` are low, and no register access is
performed. The core reset clears the packets in flight, the event queues, the
hit counters, the alert log (``ALERT_HEAD``, ``ALERT_TAIL`` and
``ALERT_DROPPED``) and ``SCRATCH``. It leaves the tables, the checker settings
and the ``TABLE_*`` registers as they are. ``ingress<n>_ready`` falls as the
reset is asserted, so no beat is taken by logic that is about to reset.
``verdict<n>_valid`` falls within 2 ``clk_core`` cycles of the assertion,
because the logic behind the synchronizer resets synchronously; a verdict in
those cycles belongs to a packet that ended before the reset. After the release, ``ingress<n>_ready`` rises within 4
``clk_core`` cycles, and register requests are taken from the 32nd cycle on.
The wait lets the register front end see the core's acknowledge fall before a
repeated access can change the read data.

A core reset alone, with ``clk_reg`` running, does not disturb the register
front end. A request that is waiting, or arrives, while the core is in reset is
held and performed after the release. If the core reset falls on an access
that the core has performed but not yet acknowledged, the access is performed
again after the release. Writes set the same value again, and reads have no
effect but the counter snapshot. ``ALERT_TAIL`` is the one exception: the
reset clears ``ALERT_HEAD``, so a write of ``ALERT_TAIL`` that is pending while
the core is in reset is acknowledged and not performed (section 7.7, review
DR-26). Each index of a table write that the core reset cuts before its
acknowledge is written in every engine or in none, and the whole write is
performed again after the release. In particular a checker's setting word and
the node of its events change together, so a checker never runs new settings
with its old node (review DR-25). The acknowledge of a table write rises only
after every engine has written its last index, so an acknowledged write is
never lost to a later core reset (section 7.7, review DR-27).

8.2 Register reset
------------------

``rst_reg_n`` is asserted asynchronously and released through a two-stage
synchronizer in ``clk_reg``. While it is asserted ``reg_ack`` is low and no
request is taken. A register reset alone does not disturb the core: an access
that the core has begun is completed, and its effect stands, but it is not
acknowledged. A request held high across the release is taken as a new request
in the first ``clk_reg`` cycle after the release.

8.3 Reset pulse width
---------------------

Each reset pin must be held asserted for at least 40 ns, four ``clk_reg``
cycles, so that both domains see it. A shorter core reset can be missed by the
register front end, which then completes an access with the acknowledge from
before the reset.

8.4 Test mode
-------------

With ``test_mode`` high, both synchronizers are bypassed and the reset pins act
directly, so that the tester controls reset. ``scan_en`` high shifts every
scan chain by one bit a clock. Both are 0 in functional use.
