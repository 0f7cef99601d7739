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
     - alert: action index, flow tag and end offset of the match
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
section 5.3). Within the burst bound of the specification (section 3.5) only
the first two cases occur.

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
     - 31 fill, 18:16 table select, 8:0 index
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
     - alerts released by software, modulo 65,536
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

Selects 5 to 7 and indexes beyond a table are ignored (the checker table has
8 entries). With the fill bit set,
the write of ``TABLE_DATA_HI`` writes the same word to every index from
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
     - end offset of the match in its packet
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
  pauses one cycle to take the write. Events retired before see the old
  contents, events after see the new.

A checker's open and close events that are still queued when its setting
word is written take the new checker node ``O``, because the queue stores the
checker number and not its node. A packet in flight during a write can thus be
detected with old tables and correlated with new ones. To change rules consistently, software stops the
traffic of the lanes and waits for their verdicts before it writes.

7 Shared resources
==================

Where two requests meet on one resource, the outcome is as below.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - counter read against an increment of the same counter
     - The read returns the exact count at one cycle between request and
       acknowledge. No increment is lost. Increments take the counter memory
       first, and a read waits for a cycle in which the memory is free.
   * - log read against alert writes
     - The register port has a reserved read slot. The read returns the entry
       as it is at the time of the read. An entry outside ``ALERT_TAIL`` to
       ``ALERT_HEAD - 1`` has no defined contents.
   * - alerts from several engines in one cycle
     - Each engine has a 4-entry alert FIFO in the top, and the log writes one
       alert a cycle, taking the engines in turn. An alert that finds its FIFO
       full is dropped and counted in ``ALERT_DROPPED``. The order of alerts
       from one engine is kept. The order between engines is free.
   * - table write against traffic
     - As section 6. No beat and no event is lost.
   * - two table writes
     - Taken in order. The register port gives one access at a time.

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
again after the release. Every register access is safe to repeat: writes set
the same value, and reads have no effect but the counter snapshot.
A table write that the core reset cuts is either performed in full or not at
all. In particular a checker's setting word and the node of its events change
together, so a checker never runs new settings with its old node (review
DR-25).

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
