.. ======================================================================
.. specification.rst
.. Ocelot-RXE match cluster functional specification
.. ======================================================================

==========================================
Ocelot-RXE Match Cluster: Specification
==========================================

1 Overview
==========

The Ocelot-RXE match cluster scans four reassembled payload streams of
4 bytes a cycle each and returns one verdict per packet on each stream. Each
stream has its own match engine (``rxe_engine``), and the cluster top
(``rxe_cluster``) holds the verdict spine, the hit counters, the alert log, the
table loader and the register port. All four engines hold the same rule set.

Matching follows the lookahead finite automaton of *Hardware Implementation for
Scalable Lookahead Regular Expression Detection* (sections II and III). Exact
strings are found first and become events. A correlation unit checks each event
against per-rule order and distance records, and repetition components are
confirmed by repetition checkers that count class bytes after a trigger string.
The paper's dual-port buffers and its contents lookup, frequent repetition and
short string modules are not implemented.

The ports and the register map are given in *Ocelot-RXE Match Cluster:
Interface*, and every case in which two requests meet in its section 7. This
document gives the matching function, the tables that the loader writes, the
pipeline and the sizes.

2 Terms
=======

The terms below are used throughout.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Term
     - Meaning
   * - beat
     - One accepted transfer on a payload port: up to 4 bytes, lane 0 (bits
       7:0) first in stream order.
   * - packet offset
     - Position of a byte in its packet, from 0. A packet has no length
       limit, and every check of section 3.7 is made on true packet offsets.
       Events carry the offset modulo 65,536 (section 3.7 says how the checks
       stay exact).
   * - event
     - One node visit in the correlation unit: a string hit, a checker event,
       or the repeated visit of a sibling node.
   * - node
     - One of 512 correlation records, numbered 0 to 511.
   * - anchor
     - The end offset of the hit that last activated a node.
   * - trigger
     - A string event at the trigger node of a checker (a candidate trigger)
       that passes its own node's conditions. Its run starts at the byte
       after it.
   * - window
     - The bytes that a checker's runs cover between ``min`` and ``max``
       (section 3.4). A string that starts right after a window byte follows
       the repetition.

3 Engine function
=================

3.1 Packets
-----------

A packet starts with a beat that has ``start`` set and ends with a beat that has
``end`` set (a one-beat packet has both). Every beat but the last carries 4
bytes. The last carries ``bytes`` bytes (1 to 4) in the low lanes. The flow tag
is the same on every beat of a packet. All per-packet state of the engine
(packet offset, string window, checkers, active nodes, verdict priority) starts
clear for each packet, so no match spans two packets.

3.2 String detector
-------------------

Each byte position of a beat (lane 0 to 3) has its own hash lane with its own
copy of the signature table (256 buckets of 64 bits). For the byte at packet
offset ``x``, the lane hashes the 4 bytes ``b0`` (at ``x``), ``b1`` (at
``x-1``), ``b2`` and ``b3``::

    hash = b0 ^ rotl8(b1, 1) ^ rotl8(b2, 2) ^ rotl8(b3, 3)

where ``rotl8`` rotates a byte left. The bucket ``hash`` holds at most one
string, laid out as below.

.. list-table:: Signature table entry (select 0)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 47:0
     - String bytes, last byte in 7:0, the byte before it in 15:8, and so on.
       Bytes beyond the length are 0.
   * - 50:48
     - Length ``L``, 4, 5 or 6.
   * - 51
     - Valid.
   * - 60:52
     - Node of the string (its first node).
   * - 63:61
     - Reserved, 0.

A string hit is reported at ``x`` when the entry is valid, its ``L`` bytes
equal the bytes at ``x-L+1`` to ``x``, and ``x-L+1`` is not before the first
byte of the packet. The hit is a string event with the entry's node, end offset
``x`` and length ``L``. Each byte gives at most one string event.

3.3 Class filter
----------------

Each lane has its own copy of the class bitmap (256 words of 64 bits, addressed
by the byte value). Bit ``c`` of word ``b`` is set when byte value ``b`` belongs
to class ``c``. The lane gives a 64-bit class vector for every byte.

3.4 Repetition checkers
-----------------------

The engine has ``REPETITION_CHECKERS`` checkers (8 in this design). Each has
the setting word below, written by the loader with select 4 and the checker's
number as index.

.. list-table:: Checker setting word (select 4)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 8:0
     - Trigger node: a string event with this node records a trigger.
   * - 17:9
     - Checker node ``O``: the node of the checker's events.
   * - 23:18
     - Class ``c``.
   * - 31:24
     - Minimum count ``min``, 1 to 255.
   * - 39:32
     - Maximum count ``max``, ``min`` to 255.
   * - 62:40
     - Reserved, 0.
   * - 63
     - Enable.

A write of the setting word also returns the checker to idle: it drops every
recorded trigger and shuts its window. An enabled checker works on the bytes
of a packet in order and starts every packet idle.

Triggers. A string event at ``x`` whose node is the trigger node is a
candidate trigger at ``x``. It is a trigger when the checker node ``O`` is
first, or when a visit of its event passes at a node whose next node is ``O``
(section 3.7), that is, when its string meets the order, distance and history
conditions of its own node. A trigger's run starts at ``x+1``. The checker
follows every trigger, at any lane of any beat, also while a run of an
earlier trigger goes on and also where the trigger's own bytes are in class
``c``. A run is broken by the first byte after its trigger that is not in
class ``c``; a candidate trigger recorded before a setting write, or in an
earlier packet, has no run.

Window. Byte ``x`` is a window byte when it is in class ``c`` and some
trigger ``t`` has ``min <= x - t <= max`` with every byte from ``t+1`` to
``x`` in class ``c``. A string that starts at ``s`` follows the repetition
exactly when byte ``s-1`` is a window byte, that is, when ``t [c]{min,max}``
ends at ``s-1`` for some trigger ``t``. This is the regular expression's rule
for a repetition after any component of a rule, wherever the bytes fall in
the beat.

Opens and checker events. An open of the checker is a byte ``x`` in class
``c`` at which the run of a candidate trigger at ``x - min`` reaches ``x``
(every byte from ``x - min + 1`` to ``x`` in class ``c``). The checker gives
one checker event, at node ``O``, for each beat that holds an open. The event
carries the beat's opens, marks each open that a byte outside class ``c``
separates from the checker's open before it, and comes after the beat's
string events (section 3.5). The correlation unit passes it when at least one
of its opens is that of a trigger, and its end offset is then the first such
open. The pass activates the node after ``O`` for the window rule of section
3.7, and is the match of a rule that ends with the repetition (``O`` final).
Such a rule therefore gives one match for each beat in which the run of a
trigger meets its count; its verdict does not depend on where the bytes fall
in the beat.

The checker keeps the candidate triggers of the last 256 bytes (one bit a
byte) and counts the length of the current in-class stretch, so that a
candidate trigger at ``x - min`` is seen at ``x`` for any ``min`` up to 255.
Whether a candidate trigger is a trigger is known only when the correlation
unit judges its event, after the checker has seen the bytes that follow it.
The checker therefore works on candidate triggers, and the correlation unit
keeps the part that depends on triggers. For each string event the checker
gives one window bit: whether byte ``s-1`` before the string's first byte is
a window byte of the candidate triggers. The string event carries the window
bits of all checkers, and section 3.7 keeps only the windows of triggers.

3.5 Event order and the burst bound
-----------------------------------

Events reach the correlation unit in order of end offset, and the checker
events of a beat come after all string events of that beat, in checker order.
For this order a checker event stands at the beat's last byte. A node with a
sibling is visited again, with the same event, straight after it. A node or
action table write can fall between two visits of one event. Sibling chains
must not form a loop. The end of a packet is not an event and takes no place
in this order (section 5.2).

The burst bound is counted from the last cycle at which the engine held no
event and no packet. In the ``n`` beats of a stream taken after that cycle,
events and sibling visits together must not exceed ``n + 32``, for every
``n``. Each node or action write pauses the correlation unit for one cycle
and counts as one event in the bound. Under that bound no beat is refused,
except the one beat that each signature, class or checker setting write
takes (interface, section 6). Above it ``payload_ready`` falls and no event
is lost.

3.6 Node records
----------------

The correlation unit has 512 node records of 64 bits, written with select 2.

.. list-table:: Node record (select 2)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 8:0
     - Next node. In a final node, bits 7:0 are the action index.
   * - 17:9
     - Sibling node, visited with the same event. 0 means none.
   * - 18
     - First: the node needs no activation and has no distance check.
   * - 19
     - Final: a pass is a match of the rule.
   * - 28:20
     - Minimum distance ``dmin``.
   * - 37:29
     - Maximum distance ``dmax``. 511 means no upper bound.
   * - 47:38
     - History distance ``h``. 0 means no history check.
   * - 55:48
     - History low byte ``lo``.
   * - 63:56
     - History high byte ``hi``.

A checker node ``O`` has no sibling, and its sibling field is ignored. It has
``dmin`` 0, ``dmax`` 511 and no history check (section 3.9).

3.7 Correlation
---------------

The unit holds, for each packet, an active bit and a last-hit record for each
node. The record holds the anchor and, when the node was last activated by a
checker event, the number ``k`` of that event's checker. All active bits are
clear at the first event of each packet.

A string event or a checker event at node ``n`` with end offset ``e`` passes
when both of the conditions below hold.

1. Node ``n`` is first, or it is active and

   - for a string event at a node last activated by a checker event of
     checker ``k``: the string starts right after a window byte of ``k``
     (section 3.4);
   - for a checker event: no distance condition, because a trigger later in
     its beat can already have moved the anchor of ``O`` past ``e``;
   - otherwise: ``dmin <= e - anchor(n)`` and (``dmax = 511`` or
     ``e - anchor(n) <= dmax``).

2. If ``h`` is not 0, the byte at packet offset ``e - h`` lies in the packet,
   ``h`` is at most the history reach of 768 bytes, and ``lo <= byte <= hi``.

When the event passes:

- a final node gives a match with action index ``next[7:0]``;
- any other node activates node ``next``: its active bit is set and its anchor
  becomes ``e``. A checker event of checker ``k`` also records ``k``, and a
  string event clears it.

A checker event passes condition 1 only when at least one of its opens is
that of a trigger, and its end offset ``e`` is the first such open. For this
the unit keeps, for each checker, one bit for each of the last 256 bytes,
written when the event of a candidate trigger is judged: the bit is set when
a visit of the event passes at a node whose next node is ``O``. An open at
``x`` is that of a trigger when ``O`` is first or the bit of ``x - min`` is
set. The candidates of the open's own beat, up to 3 bytes after ``x``, are
judged before its checker event, so with ``min`` of 253 to 255 the bits in
use span up to 259 bytes. A bit written for a candidate of the beat then
takes the place of one that the beat's opens still need, and the unit keeps
the four bits that it displaced until an event of a later beat.

For the window rule the unit keeps, for each checker, the latest open of a
trigger and whether a marked open has come since, from the checker events.
A string that starts at ``s`` reads them up to byte ``s-1`` only, so events
after ``s-1`` do not change its result. Byte ``s-1`` is a window byte of the
checker when the string's window bit of the checker is set, no marked open
lies after that open ``y`` up to ``s-1``, and ``s-1 - y <= max - min``. The
window bit puts ``s-1`` in the run of the checker's latest open before it,
the marks put ``y`` in the same run, and the latest open of a trigger gives
the latest trigger that has met its count and so the shortest repetition. A
checker event is judged with the checker's settings at the time the unit
takes it.

Both conditions are judged on true packet offsets, whatever the length of the
packet. Events carry offsets modulo 65,536, and the unit keeps the checks
exact as follows. The queue marks an event group that comes at least 8,193
beats after the previous group of its packet, or after the packet's first
byte. The unit counts 16,384-byte epochs between events from the offsets and
those marks, and ages each anchor: an anchor written two or more epochs before
the event lies more than 16,384 bytes back, so it fails every bounded
distance (``dmax`` up to 510) and meets every unbounded one. A younger anchor
lies less than 32,768 bytes back, where the difference modulo 65,536 is the
true one. For condition 2, an event lies 1,024 bytes or more into its packet
when its offset modulo 65,536 does, when it carries the mark, or when an
earlier event of the packet did.

A sibling visit is an event of the same kind, end offset, length and window
bits at the sibling node, and is judged by the same rules.

3.8 Rule actions and verdicts
-----------------------------

The action table has 256 words of 64 bits, written with select 3.

.. list-table:: Action word (select 3)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:0
     - Verdict action.
   * - 39:32
     - Priority.
   * - 46:40
     - Hit counter index.
   * - 47
     - Count: the match increments the hit counter.
   * - 48
     - Alert: the match writes an alert.
   * - 63:49
     - Reserved, 0.

Every match is handled in event order. It increments its hit counter if the
count bit is set, and raises an alert (action index, flow tag, end offset) if
the alert bit is set. The verdict of a packet carries the action of its match
with the highest priority. Of matches with equal priority the first wins. A
packet with no match has action 0. Each packet gives exactly one verdict, and
verdicts leave in packet order.

3.9 Rule-set limits
-------------------

The limits below follow from the tables and are for the rule compiler to keep.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Limit
   * - strings
     - 4 to 6 bytes, one for each hash bucket (256)
   * - nodes
     - 512, including sibling and checker nodes
   * - rule actions
     - 256
   * - repetition components
     - one for each checker, with a count of 1 to 255
   * - checker nodes
     - ``dmin`` 0, ``dmax`` 511, no history check
   * - distance between components
     - end to end, up to 510 bytes, or unbounded
   * - history checks
     - one byte range a node, up to 768 bytes back
   * - classes
     - 64

4 Pipeline and latency
======================

The engine is a pipeline from the payload port to the verdict port. The edges
from the capture of the last beat to the launch of its verdict are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Stage
   * - 1
     - engine ingress register, fed from the west pins through port buffers
   * - 2
     - hash, signature and class addresses taken by the memories, history
       write
   * - 3
     - signature compare to string hit, class vectors registered
   * - 4
     - checker select, window update and trigger record, from the string hits
       of edge 3
   * - 5
     - events written to the queue, or passed straight through when it is
       empty
   * - 6
     - queue head to node record address
   * - 7
     - node record registered, last-hit and history addresses taken
   * - 8
     - distance check, active check and set, last-hit write, history check
   * - 9
     - action address taken
   * - 10
     - action registered, verdict priority update, event counted
   * - 11
     - packet complete, retired from the packet ring to the engine verdict
       register
   * - 12
     - top verdict spine register, east pins

The specified bound is 16 cycles from the end beat at the west pins to its
verdict at the east pins, with an empty queue and one event from the last beat.
A packet whose events have all passed edge 10 when its end beat reaches the
packet ring (edge 5), such as a packet without events, retires on edge 6 when
no packet is ahead of it in the ring.

5 Throughput
============

Each engine takes one beat a cycle while the burst bound of section 3.5 holds,
apart from the beat refused for each detection table write.
At 847 MHz that is 27.1 Gb/s an engine and 108.4 Gb/s a cluster. The sustained
workload must therefore reach at least 99.6% of the peak rate, 31.87 bits a
cycle on every engine.

5.1 Event queue
---------------

The event queue holds 48 beat groups and releases one event a cycle. Only a
beat with events takes a group. Each group carries the packet ring entry of its
packet, a flag for the first group of the packet, which clears the active bits
at the first event (section 3.7), and a far mark for a group that comes at
least 8,193 beats after the group before it. Each queue entry has its own
clock gate, opened only by a write to that entry or by the reset.

5.2 Packet ring
---------------

The packet ring holds one entry for each packet from its end beat to its
verdict, in packet order. The end beat of every packet writes an entry at
edge 5, with or without events. The entry holds the flow tag and the number of
events that have entered the queue up to and including that beat. The
correlation unit counts each event once at edge 10, after its last sibling
visit. A packet is complete when that count has reached the count of its entry.
Both counts are 11 bits wide and are compared modulo 2,048 by the sign of
their difference. This holds because fewer than 1,024 events lie between the
queue input and edge 10 (at most 46 groups of at most 12 events).

The best match of the packet whose events pass edge 10 is kept with its entry
number. When the packet is complete, the match is written into its entry and
the search starts again. A retire pointer sends one complete entry a cycle to
the engine verdict register, in packet order. An entry without a match gives
action 0. Each entry has its own clock gates, one for the flow tag and count
and one for the action.

The depth follows from the time between the write of an entry and its verdict.
With an empty queue the last event of the packet passes edge 10 five cycles
after the write, and the verdict register takes the entry on the next edge.
Each visit waiting ahead of that event adds a cycle. Within the burst bound at
most 32 visits wait ahead, so an entry leaves at most 38 cycles after its write.
Entries are written at most one a cycle and leave one a cycle. For any edge,
take the last edge at or before it at which no entry left. There the ring was
empty or its oldest entry was incomplete, so every entry held had been written
within the 38 cycles up to that edge, at most 38 entries. After it every edge
retires one entry and writes at most one, so the ring holds at most 38 entries
within the burst bound.

The ring is 48 entries deep. The 38 entries and the reserve of 6 in section 5.3
need 44, and 4 are spare. The pause of a node or action write counts as an
event in the burst bound, so it takes the place of one of the 32 visits that
can wait ahead, and the depth holds with writes during traffic. A table fill
(interface, section 4) pauses the correlation unit for one cycle an index and
is meant for start-up.

5.3 Refusal
-----------

``payload_ready`` falls in each of the cases below. On the edge that crosses a
level, five accepted beats can still be on their way to the queue and the ring:
four in the ingress and detection stages, and one that ``payload_ready`` admits
before it follows. The levels leave room for them.

.. list-table::
   :header-rows: 1
   :widths: 40 24 36

   * - Condition
     - Level
     - Within the burst bound
   * - free queue groups
     - fewer than 8 of 48
     - at most 33 groups used
   * - free ring entries
     - fewer than 6 of 48
     - at most 38 entries used
   * - oldest beat waiting for its history check
     - 48 beats old
     - below 40 beats

Within the burst bound no condition refuses a beat. Above it the queue and the
ring fill, and no event or verdict is lost.

6 History reach
===============

The history buffer keeps the last 1,024 bytes of the stream, 4 bytes for each
beat (a short end beat also takes 4). Between the write of a beat and the
history check of its last event at most 54 beats are accepted: the queue
refuses beats once its oldest waiting beat is 48 beats old, and 7 more can be
in flight. So 216 bytes of the buffer are spoken for, and the reach is set at
768 bytes. A check further back fails, as does a check
before the first byte of the packet.

7 Clocks, resets and modes
==========================

The cluster has two clocks, which are asynchronous to each other, and a reset
for each. The clock names are also the SDC clock names.

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 16 34

   * - Clock
     - Period, ``func``
     - Period, ``shift``
     - Reset
     - Domain
   * - ``clk_core``
     - 1.22 ns (1.18 ns after the timing ECO)
     - 10 ns
     - ``rst_core_n``
     - engines and all top logic but the register front end
   * - ``clk_reg``
     - 10 ns
     - 10 ns
     - ``rst_reg_n``
     - register port front end

The sign-off modes are ``func`` (``scan_en`` and ``test_mode`` at 0) and
``shift`` (both at 1, every clock at 100 MHz). Setup is signed off at the SS
corner (0.63 V, 100 C) and hold at SS and FF, with 5% on-chip variation, 35 ps
of setup uncertainty and 8 ps of hold uncertainty.

Each reset is asserted asynchronously at its pin and released through a
two-stage synchronizer in its own domain. The logic behind it uses a
synchronous reset, because the kit's scan flip-flops have no asynchronous
reset. The synchronized core reset reaches each engine's ``rst_core_n`` port,
where one register stage follows, and the top's own core logic takes its reset
through one register stage as well, so every core flip-flop leaves reset on
the same edge. Each synchronized reset is also synchronized into the other
domain for the register handshake.

Every flip-flop but the synchronizer stages is scanned. The engine has 8
chains. Top chain ``n`` (0 to 7) threads chain ``n`` of engines 0 to 3 and then
a top segment, and chain 8 holds the ``clk_reg`` flip-flops alone, so no chain
mixes clocks. The kit's scan flip-flop has only an inverted output, so the
chains invert.

Clock gates sit behind one wrapper around the kit's gate with a test enable.
They gate the checker settings, the class and checker datapath of an idle
engine, the correlation pipeline when it is empty, and the counter and log
pipelines of the top. Each enable is the OR of the reset, the valid bit of
every stage that the gate clocks and the gate's trigger.

8 Floorplan
===========

The plan estimated about 24,000 cells for each engine and 15,000 for the
top, with 8 repetition checkers. The 48-entry packet ring of section 5.2,
added for review DR-16, holds a flow tag and an event count for each
entry in flip-flops and raised the engine to about 28,000 synthesized cells
(27,938 at the RTL freeze). The checkers stay at 8, the planned count, and
the top synthesizes to about 16,000 cells.

The floorplan follows the data flow. Payload enters each engine from the west
pins, detection sits in the west half of each engine and correlation in the
east half, and verdicts, hits and alerts leave each engine eastwards into the
top's strip. The engine macros, from the kit's abstracts, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 14 20 18 18

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
     - Total (um2)
   * - ``fakeram_256x64``
     - 11
     - 16.72 x 42.00
     - 702.2
     - 7,724.6
   * - ``fakeregfile_128x64``
     - 3
     - 8.36 x 33.60
     - 280.9
     - 842.7

The engine's 14 macros take 8,567 um2. The outline was fixed at RTL freeze at
259.2 x 110.97 um (28,763 um2, core 28,365 um2), so that the placed engine's
cells, taps and macros fill 54% of the core (run E11: 6,554 um2 of cells and
182 um2 of taps). ``scripts/engine_outline.py`` solves it from the placed
engine's area report, with the cluster's height at 1.6 times its width. The
first outline, 236 x 104 um, was 58.4% full. The checkers that follow every
trigger, the anchor ages and the trigger marks of section 3.7, added after
the freeze on the same outline, bring the placed engine to 74.47% (layout
E16: 12,555.5 um2 of cells), which misses the 54% and is listed as open.

Inside each engine the macros form a north row and a south row with the logic
between them and in the gaps. The four signature tables are in the north-west
and the four class bitmaps in the south-west, with the hash, compare and
checker logic between them. The node records and rule actions are in the
north-east, and the last-hit register files and the history buffer in the
south-east, around the event queue and correlation logic. The kit's macro pins
lie on one vertical edge, so macros stand in pairs with their pin edges facing
an 8 um channel. The north row (seven 16.72 um macros) takes about 149 um and
the south row (four 16.72 um and three 8.36 um macros) about 124 um of the
259.2 um width. The correlation macros stand about 96 um from the east edge.

The cluster outline follows from the engine. Four engines are stacked north to
south with engine 0 at the north.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Width (um)
     - Height (um)
   * - west margin for pins and port buffers
     - 4
     -
   * - engine
     - 259.2
     - 110.97 each
   * - channels between engines
     -
     - 10 (12 at most)
   * - north and south margins
     -
     - 5 each
   * - halo and east strip
     - 2 + 38
     -
   * - cluster die
     - 303.2
     - 483.88

The height is 4 x 110.97 + 3 x 10 + 2 x 5 = 483.88 um, and the width is
4 + 259.2 + 2 + 38 = 303.2 um, so the die (146,713 um2) is 1.60 times as tall
as it is wide. The engine rows are set on the 48 nm pitch of M4, so a channel
is within 24 nm of 10 um. In
the strip each engine's hit counter register file sits beside its engine, and
the alert log, the loader and the register port are near the north end.

9 Power grid
============

Engines route signals and supplies on M1 to M6 and have their supply pins on
M6 straps, 21 for each rail at a pitch of 5.4 um. The top routes signals on
M1 to M7, and M8 and M9 carry a power mesh over the whole cluster. The 3%
static drop on each rail is split between the levels, 1.0% inside an engine
and 2.0% in the top grid down to the engine pins. Memory power is taken as
3 mW for each 256x64 macro and 2 mW for each two-port macro (61 macros,
167 mW). Note that the sign-off power analysis adds these figures to the
internal power that the memories' own timing views give (2.3 mW for each
256x64 macro and 4.5 mW for each register file on the workload), so memory
power is counted about twice, and memories make up 94% of an engine's
83.4 mW and 93% of the top's 33.8 mW at 1.22 ns.

9.1 Top grid
------------

The drop analysis draws each engine's current at the middle of each of its
M6 pin straps, 133.6 um from the cluster's west edge. Most of the top's drop
lies in the short length of pin strap and the M6 to M7 vias between that
point and the nearest M7 strap, and in M8, which alone carries current east
and west over the engines. The top grid is shown below.

.. list-table::
   :header-rows: 1
   :widths: 14 16 20 50

   * - Layer
     - Width (um)
     - Pitch of a pair (um)
     - Purpose
   * - M1, M2
     - 0.018
     - rows
     - cell rails
   * - M5
     - 0.120
     - 5.4
     - rails to M6, clear of the engines' M5 pins
   * - M6
     - 0.288
     - 5.4
     - top cells, and the M7 straps' landing
   * - M7
     - 0.544
     - 1.344 over the engines, 2.688 over the strip
     - feed of the engines' M6 pins, packed over the engines, where no top
       signal uses M7
   * - M8
     - 2.000
     - 6.08
     - east-west mesh, at the width and spacing limits of the rule deck
   * - M9
     - 2.000
     - 6.0
     - north-south mesh under the bumps, at the same limits

M6 to M7 vias stand at a cut pitch of 0.078 by 0.08 um, the 45 nm cut spacing
of the rule deck, so that an M7 strap meets each engine pin strap with 18
cuts. The M7 width is the deck's largest. With pairs at 1.344 um every point
of an engine pin strap is within 0.672 um of an M7 strap of its net.

9.2 Bump lattice
----------------

The 100 um bump map of the plan was an assumption, and no grid on M7 to M9
met the top's 2.0% share on it (review DR-20). The bump map is therefore
derived as the cluster's requirement on the package: a square lattice of
VDD bumps through the cluster's origin, and the same lattice of VSS bumps
offset by half a pitch in x and y, at the coarsest pitch that meets the 2.0%
share at the power of the 847 MHz revision, and no finer than 50 um. Each
bump is a 16 um pad that feeds every M9 strap of its net that it overlaps,
and only pads wholly on the die are counted. ``scripts/bump_sources.py``
writes the feed points from the floorplan. The lattice stays regular over
the whole cluster, and no bump is added or moved to suit the engines
(review DR-22).

The top's worst drop on the grid above (run C10, at 1.22 ns power) is shown
below for each pitch at the origin's registration.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Pitch (um)
     - VDD (%)
     - VSS (%)
     - Share met at 1.18 ns power
   * - 50
     - 1.81
     - 1.44
     - yes
   * - 55
     - 1.89
     - 1.87
     - yes, 1.95% at most
   * - 60
     - 1.97
     - 1.70
     - no
   * - 65
     - 1.83
     - 2.47
     - no
   * - 70
     - 1.71
     - 2.32
     - no

Every current of the analysis grows at most in proportion to the clock rate,
so at 1.18 ns each drop is at most 1.034 times its figure at 1.22 ns. Only
the dynamic part grows, about 53% of an engine's power and 67% of the top's,
since the memories' fixed estimates do not, so the 60 um lattice would read
about 2.01% on VDD. The 55 um lattice is therefore the derived pitch, and the
sign-off runs take it. The drop at 1.18 ns power is judged by the
847 MHz revision's own sign-off run: 1.93% and 1.94% in release run S11,
where the 1.22 ns figures were 1.90% and 1.90% (run S09). The drop does not fall steadily
with the pitch, because the distance from an engine's middle or from the
strip's south-east counter memory to the nearest bump of each rail changes
with the pitch. With the engines' middles fed by the packed M7 straps, the
worst point of most maps is that memory, whose current reaches M6 through
one M5 strap crossing.

The drop depends on the registration of the lattice (review DR-21). Each
cluster's origin must be on a lattice point, and no cluster may be mirrored.
``make ir-sum`` judges the derived lattice and records the drop at three
other registrations and at the 100 um and 150 um maps, as shown in the run
records.

10 Timing budgets
=================

The port budgets are shares of the period, as listed below for both
revisions.

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - Ports
     - Share
     - At 1.22 ns
     - At 1.18 ns
   * - ``ingress<n>_*`` in and out
     - 45%
     - 549 ps
     - 531 ps
   * - ``verdict<n>_*`` out
     - 50%
     - 610 ps
     - 590 ps
   * - ``reg_*`` in and out
     - 40% of 10 ns
     - 4.0 ns
     - 4.0 ns
   * - ``scan_in``, ``scan_out`` in ``shift``
     - 40% of 10 ns
     - 4.0 ns
     - 4.0 ns

Every engine input and output is registered inside the engine. On the east
side the top's end of each engine port is a flip-flop and a short wire, so
those ports get half the period on each side. The ``payload_*`` ports carry
the top's west budget less a port buffer and about 10 um of wire. The base
layout is repaired with 40 ps of setup margin, so that the 847 MHz timing ECO
starts near closure and stays within 3% of each level's instances. SLVT cells
stay under 28% at each level. Memory timing rests on typical-only views with a
10% derate, so memory paths are estimates.
