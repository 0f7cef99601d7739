.. ======================================================================
.. verification.rst
.. Cluster testbench, reference model and runs
.. ======================================================================

==========================================
Ocelot-RXE Match Cluster: Verification
==========================================

1 Testbench
===========

The cluster is verified by one self-checking testbench, ``rxe_cluster_tb``
(``tb/rxe_cluster_tb.sv``), which holds ``rxe_cluster`` as ``dut`` and checks it
against a reference model written from the specification alone
(``tb/rxe_model_pkg.sv``). The bench has no hierarchical reference into the
design, overrides no parameter, uses no DPI and writes no file. It runs in
Verilator (``--binary --timing``) and in the four-state simulator.

The bench contains the parts below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Part
     - Function
   * - payload sources
     - One a lane. Beats are driven at the falling edge of ``clk_core``, with
       random data on idle cycles and on the lanes past the end of a short end
       beat, unless a case sets those lanes. A beat counts as taken when
       ``ready`` is high at that falling edge and the core is not in reset.
   * - verdict monitors
     - One a lane, sampled at the falling edge. Every ``verdict_valid`` pulse
       is compared in order with the model (flow tag and action). A verdict
       with no packet outstanding, or before its packet's end beat was taken,
       is an error.
   * - register host
     - One process on ``clk_reg`` that performs the four-phase handshake of
       interface section 4.1, one access at a time. It also checks that
       ``reg_ack`` never rises without a request and that ``reg_rdata`` is 0
       outside a read acknowledge.
   * - rule loader
     - Writes the tables through ``TABLE_ADDR``, ``TABLE_DATA_LO`` and
       ``TABLE_DATA_HI`` and updates the model at the same time. Every run
       first clears all five tables with the fill mode, because the memories
       power up random in gate-level runs.
   * - stimulus
     - A class of the model package with its own generator, seeded by
       ``+seed``, so that Verilator and the four-state simulator see the same
       traffic.

``clk_core`` has the period given by ``+period_ns`` (1.22 ns when absent).
``clk_reg`` has a 10 ns period and starts 3.37 ns into the run, so that its
edges sweep 61 phases of the core clock. Both resets are asserted at time 0
and released at falling edges. Outputs are first judged three core cycles after
the start, when the asserted resets have acted. A watchdog ends every run.

2 Reference model
=================

The model takes the bytes of a packet and the tables and gives the ordered
event list, the correlation result, the matches and the verdict, as in
specification sections 3.2 to 3.8 of release 1.3. It works on true packet
offsets and has no length limit. Beat ``k`` of a packet holds bytes ``4k`` to
``4k+3``, which fixes the beat of each checker event.

The detection pass keeps, for each checker and byte, the class membership,
the last byte at or before it that breaks the runs (a byte out of class, or
the first byte after a setting write) and the candidate triggers, that is,
the string events at the trigger node. An open is a byte in class with a
candidate trigger ``min`` bytes back and no break since. Each beat that holds
an open gives one checker event a checker, at the checker node and after all
string events of the beat, in checker order, and the event carries the lanes
of its opens. A string event visits its node and then each node of its
sibling chain.

The correlation pass takes the events in that order. When the event of a
candidate trigger has made all its visits, the candidate is marked a trigger
of its checker if the checker node is first or one of the visits passed at a
node, not final, whose next node is the checker node. A checker event passes
only when one of its opens has a trigger ``min`` bytes back, and its end
offset is then the first such open. A checker event without one fails but
still counts as a visit.

Each node keeps its anchor and the checker whose event last activated it, or
none after a string activation. A string event at a node with such a checker
passes when the byte before its first byte is a window byte of that checker:
the byte is in class and a trigger lies ``min`` to ``max`` bytes back with no
break since, after the last setting write. The model judges this rule as
section 3.4 of the specification defines it, and not through the window bits
and open marks of its section 3.7. Every other event of a node that is not
first passes on the distance from the anchor. A string of a checker event's
own beat can anchor the checker node after the event's end offset. The model
then takes the anchor as lying far back, where the offsets modulo 65,536
place it, so that it meets an unbounded distance and fails a bounded one. The
history check fails for ``h`` above 768 and for a byte before the packet
start.

The cluster part of the model keeps, for each lane, the packets taken and not
yet retired, and for each engine the counter increments of the packets taken
and of those retired, and the alerts raised in order. A core reset clears all of them, as
it clears the design.

3 Rule set
==========

Strings must be 4 to 6 bytes (specification section 3.9), and a checker's
trigger is a string. The review cases that use shorter literals or a bare
repetition are therefore carried by rules that give the same result on the
payloads of the cases, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Rule loaded
   * - ``abc[a-z]{3,5}op``
     - ``abcx[a-z]{1,2}xxop``, which agrees with it where the letters
       between ``abc`` and ``op`` are four or more ``x``
   * - ``ABCDE[a-z]{3}bar`` on ``ABCDEfoobar``
     - ``ABCDE[a-z]{2}obar``, sharing ``ABCDE`` with ``ABCDE[a-z]{3}FGHIJ``
       through a sibling node
   * - ``[0-9]{1,3}`` on ``10.1.2.3``
     - ``addr[0-9]{1,3}\.1\.2``
   * - ``login.*passwd``, ``login.*shadow``
     - ``login`` at node 20 for ``passwd``, the later rule at sibling node 50

The checker of ``login[a-z]{3,5}token`` takes its triggers from the same
``login`` node. Its checker node is a first node, because node 20 already
activates the ``passwd`` node. The checker node of ``num=[0-9]{2,4}`` is
final. Every checker node has ``dmin`` 0, no upper bound and no history
check (specification section 3.9). All rules are written as node records in
the bench (``build_*_rules``).

3.1 Repetition rules
--------------------

The ``tables`` run ends with three rule sets that are aimed at the checkers
and at the window rule of section 3.7 of the specification. All use a class
map in which every lower-case letter is in all 64 classes and every other
byte is in none, so each checker can be given its own class index.

In the checker sweep, checker ``c`` has the trigger string of four equal
capital letters at node ``73c xor 4``, its checker node at ``73c xor 2`` and
a follow string (``ENDA`` to ``ENDH``) at ``73c xor 1``, so that the nodes
take every value of each octal digit. The checker node activates the follow
string, which is final with ``dmin`` 4 and no upper bound, so a match of the
follow string needs the byte before it to be a window byte. Four rounds give
the checkers the (min, max) pairs below, class indices 0 to 31 and a checker
node that is first in every other round. Every checker meets a maximum of 1,
2 and 3, so that a window ends in the trigger's beat for the trigger in each
lane that allows it, and one run that crosses beats. The checkers of one row
take the pairs in a different order.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Checkers
     - (min, max) over the four rounds
   * - 0, 3, 6
     - (1, 1), (1, 3), (2, 2), (4, 6)
   * - 1, 4, 7
     - (1, 1), (3, 3), (1, 2), (7, 9)
   * - 2, 5
     - (1, 1), (2, 3), (2, 6), (5, 5)

Each checker gets packets with the trigger after 0 to 3 gap bytes, a run of
0, ``min - 1`` to ``min + 1`` and ``max - 1`` to ``max + 1`` class bytes, and
one of these endings: the follow string at once, a gap byte and the follow
string, ``wxy.`` (a string whose last byte ends the run) and the follow
string, or the packet end. With the follow string at once the verdict must be
the rule's action exactly when the run is ``min`` to ``max`` bytes, which the
bench checks besides the model. Further packets carry one or two more trigger
letters, each a trigger of its own, and a second trigger after a run of
``min`` or ``max + 1`` class bytes, followed by ``max``, ``min`` or
``min - 1`` class bytes and the follow string. ``wxyz`` is placed inside some
runs as a string event between open and follow string. A packet that ends
with the trigger is followed on the same lane by one that opens with class
bytes, which must not count. Every packet is sent on all four lanes.

Setting writes are then made while every lane carries 200-byte class runs
with no trigger, with the checker nodes first and final. A checker that kept
or made a trigger at the write would match.

The open-record cases take each checker ``c`` in turn. ``ROOT`` activates
``TAIL`` (no upper bound) and is the trigger of checker ``c`` (min 2, max 6,
checker node 151, which activates ``TAIL``) and of checker ``c + 3`` (min 3,
max 3, checker node final), whose opens fall inside the runs of ``c``. With
node 151 not first ``ROOT`` is no trigger of ``c``, because node 150 leads to
``TAIL``, so no event of ``c`` passes and ``TAIL`` keeps the distance rule
from ``ROOT``. With node 151 first ``TAIL`` is judged by the window rule of
``c``, also when a string event or an open of the other checker falls between
the open and ``TAIL``. In ``ROOTabcdTAIL`` only the window of ``c`` holds,
and in ``ROOTab.ROOT.TAIL`` the second ``ROOT`` takes the record of ``c``
away, so ``TAIL`` matches by distance. A last packet of 66,001 bytes places
``TAIL`` 62,000 bytes after ``ROOT``, past the wrap of the offset at 65,536.

3.2 Table writes inside traffic
-------------------------------

The ``tables`` run ends with three detection table writes, each made while
lane 0 offers a beat every cycle and the other lanes are idle. The traffic is
500 two-beat packets of ``TRIG`` (checker 0, class 5, min 2, max 4, checker
node first and final), ``pear``, ``kiwi`` and class runs, with ``kiwi`` also
across the two beats. Lower-case letters but ``q`` are in classes 5 and 6.
The writes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Write
     - Change
     - Probe on every lane afterwards
   * - signature bucket
     - ``kiwi`` added (action 70)
     - ``..kiwi..`` matches
   * - class word
     - ``q`` joins class 5
     - ``TRIGqq..`` matches (action 72)
   * - checker setting
     - checker 0 class 5 to 6, same counts and node
     - ``TRIGqq..`` gives 0

Lane 0 must refuse exactly one beat for each write (interface section 3). The
refused beat marks the place of the write: the model evaluates the beats
taken before it with the old tables and the rest with the new, and a packet
cut by a setting write loses the triggers of that checker at that beat. Every
verdict of lane 0 is then checked, and the counters of actions 70 to 72 must
read exactly, so a lost lookup fails. The setting write changes only the
class, which the checker alone reads. The correlation unit judges a checker
event with the ``min`` and ``max`` of the setting at the time it takes the
event (specification section 3.7), so a write of either would give the
events of the last beats before it a result that depends on the pipeline,
which the model does not follow. The checker node is left unchanged for the
same reason.

3.3 Signature address lines
---------------------------

Every byte lane of an engine has its own copy of the signature table, and an
entry holds the whole string, so an address line of one copy held at 0 or 1
is seen only when two loaded strings sit in buckets that differ in that bit
alone. The ``tables`` run then loads a base string of five letters and eight
partners, partner *b* + 1 made by flipping one bit of one of the last four
bytes so that its bucket differs from the base's in address bit *b* alone.
The base is drawn again until all nine buckets are free and no loaded string
occurs in the nine texts, and the run fails if a pair differs in any other
bit. Each string has its own final node and action. Every string is sent on
every ingress lane four times, with its last byte on each byte lane of a
beat, and each verdict is checked (144 packets). A copy of the RTL with lane
0's address bit 7 held at 0 passes the bench without this case and fails it
with it, once on each ingress lane; a copy with lane 3's bit 0 held at 1
fails it too.

3.4 Node chains
---------------

Each random run ends with a sweep of the node numbers. A chain is 32 nodes,
each with the next one as both its next node and its sibling, all with
``dmin`` 0 and no upper bound. One string event at the head walks the chain,
and each visit activates the node visited straight after it, so the last node
matches only if every member was activated and seen active. A key string at a
first node activates the head. Eight chains take one half of the node numbers
as members (0 to 255 with ``+seed`` odd, 256 to 511 with ``+seed`` even),
with their keys in the other half, so the two random runs decode every node
as a visited node and as an activated one. Each chain gets three packets on
every lane: key and head (match), key, head and the head of the next chain
(only the first chain may match), and the head alone (no match). In the
second packet no member of the second chain may pass, so a node of the first
chain that is seen in place of another, or a member that an unrelated
activation set, makes the second chain match.

3.5 Repetitions after every trigger
-----------------------------------

The ``directed`` run then loads the rules below one at a time, each in a
cleared table set, and sends every text on every lane after 0 to 3 dots, so
that the bytes take every place in the beat. Each verdict is checked against
the written outcome and against the model. The first and the last rule are
loaded as literal table words (``9abc`` and ``XYZ1`` in buckets ``0xEB`` and
``0x22``, ``start``, ``end!`` and ``ABC#`` in ``0xB6``, ``0x7B`` and
``0xA6``). In the others the trigger's own bytes are in the class, so that a
later trigger falls inside the run of an earlier one.

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - Rule
     - Texts that match
     - Texts that must not match
   * - ``9abc[a-z]{2,8}XYZ1``, action ``0x4242``
     - ``9abcdefg9abcqqXYZ1``, ``9abcdefgXYZ1``
     - ``9abcdefg9abcqXYZ1``, ``9abcdefghijklXYZ1``
   * - ``user[a-z]{6,8}1234``
     - ``userqquservwxyzz1234``, ``userxuseryz1234``, ``useruseruser1234``
     - ``useruservwxyz1234``, ``userxyzuserab1234``, ``userabcde1234``
   * - ``user[a-z]{1,5}abcd``
     - ``userxuserabcd``, ``useruserabcd``, ``useruseruserabcd``
     - ``userabcd``, ``userxxxxxxabcd``
   * - ``user[a-z]{2,3}WXYZ12``, whose first byte lies up to two beats
       before its last
     - ``userabWXYZ12``, ``userabcWXYZ12``, ``useruserabWXYZ12``
     - ``useraWXYZ12``, ``userabcdWXYZ12``
   * - ``qaze[a-z]{250,255}Z1Z1``
     - 250 and 255 letters, 10 letters with ``qaze`` and 252 letters, 2
       letters with ``qaze`` and 245 letters
     - 249 and 256 letters
   * - ``start`` then ``end!`` (action ``0x99``, priority 5), beside
       ``ABC#[a-z]{2,}`` with a final checker node (action ``0x77``, whose
       index 7 is ``end!``'s node)
     - ``start..ABC#xyz....end!``, ``start..ABC#x..end!`` and
       ``ABC#xy..start..end!`` give ``0x99``, ``ABC#xy..end!`` gives
       ``0x77``
     -

3.6 Long packets
----------------

The ``latency`` run then sends eight packets of more than 65,536 bytes, two
on each lane, made of dots with the texts below at the offsets given. Node 12
matches ``H3CC`` (bucket ``0x4B``) when the byte 10 back is ``k``, with
action ``0x9002``. ``TTT#[a-z]{1,255}S2S!`` uses checker 1, and
``D1D1.{0,10}D2D2`` gives ``D2D2`` ``dmin`` 4 and ``dmax`` 14. Every beat is
full and taken on consecutive edges, and no beat may be refused. The matches
of ``S2S!`` and ``D2D2`` raise alerts, whose end offsets the log check reads
modulo 65,536.

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Bytes
     - Texts at offsets
     - Outcome
   * - 65,600
     - ``k`` at 65,527, ``H3CC`` at 65,534
     - ``0x9002``
   * - 65,600
     - ``D1D1`` at 40,000, ``k`` at 65,527, ``H3CC`` at 65,534
     - ``0x9002``
   * - 65,600
     - ``TTT#`` at 65,517, ``q`` from 65,521 to 65,534, ``S2S!`` at 65,540
     - no match
   * - 65,600
     - ``TTT#`` at 65,513, ``q`` from 65,517 to 65,530, ``S2S!`` at 65,536
     - no match
   * - 65,600
     - ``TTT#`` at 65,517, ``q`` from 65,521 to 65,539, ``S2S!`` at 65,540
     - ``S2S!``
   * - 65,700
     - ``D1D1`` at 100, ``D2D2`` at 65,640
     - no match
   * - 65,700
     - ``D1D1`` at 100, ``TTT#`` at 30,000 and 60,000, ``j`` at 65,527,
       ``H3CC`` at 65,534, ``D2D2`` at 65,640
     - no match
   * - 65,700
     - ``D1D1`` at 65,530, ``D2D2`` at 65,537
     - ``D2D2``

The first two packets check the history of an event at 65,537, which lies
in its packet although its offset modulo 65,536 is 1. In the first the event
carries the far mark of the queue, and in the second the event at 40,003
before it does. ``D2D2`` at 65,643 is 4 bytes from ``D1D1`` modulo 65,536,
and 65,540 bytes in truth. In the seventh packet the events at 30,003 and
60,003 lie less than 8,193 beats apart, so no group carries the far mark and
the anchor's age must come from the offsets.

3.7 Anchor ages at every node
-----------------------------

The anchor age of section 3.7 of the specification is held for each of the
512 nodes, so the ``latency`` run ends by checking it at every node. Each
of two rule sets has strings ``Aga#`` to ``Agh#``, each visiting a chain of
32 first nodes (a node and its 31 siblings), and strings ``Bg0#`` to
``Bg7#``, each visiting a chain of 32 final nodes with ``dmin`` 4, ``dmax``
500 and one counted action (index 100, priority 6). Node ``k`` of the
chain of ``Ag`` string ``j`` activates node ``k`` of the chain of ``Bg``
string ``j``. The first set puts the final chains on nodes 0 to 255 and the
first chains on 256 to 511, and the second set swaps them.

Every lane then takes one packet of 32,900 bytes of dots for each set. Its
first event is ``Bg0#`` at 200, which visits inactive nodes only. ``Ag``
string ``j`` stands at 16,384 - 400 + 12j and ``Bg`` string ``j`` at 16,384 +
8 + 12j, and the same again around 32,768, so that every final node is
activated a few hundred bytes before an epoch edge, from an even and from
an odd epoch, by an event that is not the first of its packet, and checked
408 bytes later across the edge. Every final node must match at both edges:
the counter of action 100 must read 512 more on every engine for each
packet, and a node that fails its check leaves a hit out.

3.8 Repetitions after a later component
---------------------------------------

A string at a checker's trigger node is a trigger only when it meets its own
node's conditions (specification section 3.4). The ``directed`` run ends with
rules whose trigger is the second component, loaded as literal table words.
The bench first checks every word against the model's field layout. Class 0
holds ``a`` to ``z`` and ``0`` to ``9``. The words are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Write
     - Word
     - Content
   * - signature ``0xCC``
     - ``0x001C000041414141``
     - ``AAAA``, node 1
   * - signature ``0xDE``
     - ``0x002C000075736572``
     - ``user``, node 2
   * - signature ``0x13``
     - ``0x004C000031323334``
     - ``1234``, node 4
   * - node 1
     - ``0x0000000000040002``
     - first, next 2
   * - node 2
     - ``0x00000001C0700003``
     - next 3, ``dmin`` 7, ``dmax`` 14
   * - node 3
     - ``0x0000003FE0000004``
     - checker node, next 4
   * - node 4
     - ``0x0000000160480000``
     - final, action 0
   * - checker 0
     - ``0x8000000801000602``
     - trigger node 2, checker node 3, class 0, min 1, max 8
   * - action 0
     - ``0x0000810300005151``
     - verdict ``0x5151``, priority 3, counted
   * - checker 0, second form
     - ``0x8000000806000602``
     - as above with min 6
   * - node 1, with sibling
     - ``0x0000000000040E02``
     - first, next 2, sibling 7
   * - node 2, with sibling
     - ``0x00000001C0700C03``
     - as node 2, sibling 6
   * - node 7
     - ``0x0000000000040006``
     - first, next 6
   * - node 6
     - ``0x00000001C0700005``
     - next 5, ``dmin`` 7, ``dmax`` 14
   * - node 5
     - ``0x0000003FE0080002``
     - checker node, final, action 2
   * - checker 1
     - ``0x800000FF01000A02``
     - trigger node 2, checker node 5, class 0, min 1, max 255
   * - action 2
     - ``0x0001820500007272``
     - verdict ``0x7272``, priority 5, counted, alert

The first nine words give ``AAAA.{3,10}user[a-z0-9]{1,8}1234``. The second
form of checker 0 puts 6 as ``min``, more than the 4 bytes between two
``user`` strings in one class run. The last seven words add
``AAAA.{3,10}user[a-z0-9]{1,}`` through sibling nodes 7 and 6, with its
checker node final. The last rule set also loads ``CCCC`` at node 8 (first,
next 6), which activates node 6 alone, and ``mnop`` and ``nopq`` at node 2.
The texts and their outcomes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Rule set
     - Text
     - Outcome
   * - min 1
     - ``AAAAuseruser1234``
     - 0
   * - min 1
     - ``AAAA...user!``, 24 dots, ``userqqqqqq1234``
     - 0
   * - min 1
     - ``AAAA...userqq1234``, ``AAAAuseruseruser1234``
     - ``0x5151``
   * - min 6
     - ``AAAA``, 10 dots, ``useruserab1234``
     - ``0x5151``
   * - min 6
     - ``AAAA``, 10 dots, ``useruserabcdef1234``
     - 0
   * - min 6
     - ``AAAAuseruserab1234``
     - 0
   * - min 6
     - ``AAAAuseruserabcdef1234``
     - ``0x5151``
   * - both rules
     - ``AAAA...user!``, 24 dots, ``userqq``, and ``AAAAuserq``
     - 0
   * - both rules
     - ``AAAA...userq``
     - ``0x7272``, match at 11
   * - with ``CCCC``
     - ``CCCC...userq``
     - ``0x7272``, match at 11
   * - with ``CCCC``
     - ``CCCC...user!``, 24 dots, ``userqq``, and ``CCCCuserq``
     - 0
   * - with ``CCCC``
     - ``AAAA..mnopqz``
     - ``0x7272``, match at 11

In the 16-byte packet the first ``user`` ends 4 bytes after ``AAAA``, and in
the 50-byte packet the second ``user`` ends 36 bytes after it, so neither is
a trigger and neither gives a window. With min 6 the byte before ``1234`` lies
in the window of one of the two ``user`` strings alone, the first of which
ends 14 or 4 bytes after ``AAAA`` and passes or fails node 2, and the second 4
bytes later, which fails or passes. Where the failing candidate's run meets
the count of the final checker node, no match may follow. In ``CCCC...userq``
the string fails node 2 and passes its sibling node 6, so it is a trigger of
checker 1 alone. In ``AAAA..mnopqz`` the string ``mnop`` fails node 2 and
``nopq`` one byte later passes it. Their opens share a beat at the placements
with 0, 2 or 3 leading bytes, and the checker event must end at the open of
``nopq``.

Every text is sent on every lane after 0 to 3 dots (240 packets). Each
verdict is checked against the model and against the outcome above, which
the model must give too. For action 2 the model must give one match at the
written end offset plus the leading bytes, or none, and the alert of each
match is read from the log with the rest of the run's alerts.

The run then checks the trigger marks of specification section 3.7 with two
candidates 256 bytes apart, whose marks take the same one of the 256 slots.
Capitals join class 0, so that ``AAAA`` can stand inside a run, and checker
0 is disabled. Checker 1 is written with ``min`` 255, 254 and 253 in turn
(``AAAA.{3,10}user[a-z0-9]{min,255}``), with the words below.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Write
     - Word
     - Content
   * - checker 1, ``min`` 255
     - ``0x800000FFFF000A02``
     - trigger node 2, checker node 5, class 0, min 255, max 255
   * - checker 1, ``min`` 254
     - ``0x800000FFFE000A02``
     - as above with min 254
   * - checker 1, ``min`` 253
     - ``0x800000FFFD000A02``
     - as above with min 253

Each ``min`` takes the two texts below.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Text
     - Outcome
   * - ``AAAA...user``, 252 ``q``, ``user!``
     - ``0x7272``, match at 10 + ``min``
   * - ``AAAA``, 12 dots, ``user``, 241 ``q``, ``AAAA``, 7 ``q``, ``user!``
     - 0

In the first text the first ``user`` passes node 2 and opens ``min`` bytes
on, and the second fails node 2. In the second text the first ``user`` ends
16 bytes after ``AAAA`` and fails, and the second passes, 11 bytes after the
later ``AAAA``, but has no run. With ``min`` of 253 to 255 the open of the
first candidate lies 1 to 3 bytes before the second, in its beat at some
placements. Each text is sent on every lane after 0 to 3 dots, and each
verdict and match offset is checked as above.

The three settings are then sent again with the inactive siblings 9 and 10
after node 6, so that each ``user`` makes four visits. The mark of the second
candidate is then written two visits before the checker event of its beat
looks up the slot, and the four marks that it displaced must serve that
lookup and outlast the later visits of the beat. Last, checkers 0 and 2 to 7
take the place of checker 1 in turn, with the other checkers disabled so that
none can hide another. Checkers 0, 4 and 7 take ``min`` 255, checkers 2 and 5
take 254, and checkers 3 and 6 take 253. These seven sets add a third text,
``AAAA...user``, 10 ``q``, a dot and 250 ``q``, which must give 0. Its dot
breaks the run 11 bytes after the trigger, so no open may follow for the
next ``min`` bytes, and the byte ``min`` bytes after the trigger lies 12
bytes before the end of that reach. In these seven sets each text is sent once on each
lane, after as many dots as the lane number (248 packets with marks 256
bytes apart in all, and 28 with the broken run).

The design before review DR-29, with 256 slots and no saved marks, failed 126
of the 248 packets with marks 256 bytes apart in Verilator, with these files
in a work tree of that revision, and gave every other packet of this section
as written. With checker 1 it failed the placements below, on every lane and
with two and four visits alike, and in the seven other sets it failed 30 of 56
packets at the same placements. Action 2's alerts then no longer matched the
log, and its counter read wrong on every engine. A design with 512 slots and
the present design pass every packet.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - ``min``
     - First text (match missed), leading dots
     - Second text (false match), leading dots
   * - 255
     - 0, 1, 3
     - 0, 2, 3
   * - 254
     - 0, 1
     - 0, 3
   * - 253
     - 1
     - 0

Before these cases the log is read and released, because the log holds 256
entries and the cases raise 124 alerts.

The section ends with ``AAAA.{3,10}user[a-z0-9]{1,255}1234`` on each
checker in turn (trigger node 2, checker node 3, class 0, min 1, max 255),
with the other checkers disabled.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Text
     - Outcome
   * - ``AAAA...userq``, 8 dots, ``userq``, 14 ``q``, ``userq1234``
     - 0
   * - ``AAAA...userq``, 8 ``q``, ``userq``, 14 ``q``, ``userq1234``
     - ``0x5151``
   * - ``AAAA...user``, 255 ``q``, ``1234``
     - ``0x5151``
   * - ``AAAA...user``, 256 ``q``, ``1234``
     - 0

In the first text the second ``user`` ends 20 bytes after ``AAAA`` and is no
trigger, and its open after the dots starts a run without one. The byte
before ``1234`` is then no window byte, although the trigger's open lies 32
bytes back and within the span. The third ``user`` and its open come more
than two beats after the open that started the run, so the run state of the
correlation unit has taken that open in before ``1234`` reads it. In the
second text no byte breaks the run of the trigger, and ``1234`` matches.
In the last two texts the byte before ``1234`` lies 255 and 256 bytes after
the trigger, at the last byte of its window and one past it. These two are
sent once on each lane, after as many dots as the lane number, and the
first two on every lane after 0 to 3 dots (320 packets).

4 Runs
======

Each run is selected by ``+test`` and is independent of the others. The runs
are listed below with the findings of *Ocelot-RXE Match Cluster: Review*,
section 1, that they cover.

.. list-table::
   :header-rows: 1
   :widths: 13 62 25

   * - Run
     - Stimulus and checks
     - Findings
   * - ``workload``
     - Every lane offers a beat every cycle for a window of 6,000 cycles.
       Packets are 64 to 1,500 bytes of text or numbers with checker rules,
       some with a second trigger inside or after the run of the first, and
       about 1 packet in 10 is event-free. The generator keeps the model's
       node visits near 0.97 a beat in each packet and aims at most 24 above
       the beat count in any window. Checks: the stimulus within the burst
       bound, every verdict, no source idle and no beat refused in the
       window, visits 0.9 to 1.0 a beat, counters in use.
     - DR-02, DR-03, DR-08
   * - ``latency``
     - On each lane alone, eight packets whose only event is ``evil`` in the
       end beat (end beats of 1 to 4 bytes), stream idle after each. Latency
       must be 16 cycles or less on every lane. Then packets whose last events
       come from checkers in the end beat, and an event-free packet. Then the
       long packets of section 3.6 and the node ages of section 3.7.
     - DR-06
   * - ``directed``
     - Register basics (``ID``, ``SCRATCH``, read-only and unmapped
       addresses, ``TABLE_*`` read-back). The review cases of DR-01, DR-02
       and DR-04 on every lane and alignment, each also checked against a
       written expectation. No match across two packets. ``evil`` and
       ``admin`` with their last one to three bytes in the lanes past a short
       end beat, for end beats of 1 to 3 bytes and every lane the string can
       end in, none of which may match. History at exactly
       768 bytes and at 769 on four lanes of 1,500-byte packets with the
       queue held full (back-pressure must occur). Eight back-to-back
       40-byte packets a lane with history checks on bytes 0 to 19. An open
       of ``login`` in the beat before a lane-0 ``=`` that ends ``host=`` or
       ``num=``, whose own checker opens in the string's beat: the model must
       place the events so, and the rule of the string must match. Then the
       repetition rules of sections 3.5 and 3.8, with trigger marks 256
       bytes apart and runs broken after a trigger on every checker. All
       logged alerts are read.
     - DR-01, DR-02, DR-04, DR-05, DR-12, DR-17, DR-28, DR-29
   * - ``reset_core``
     - Three core resets in mid-traffic with traffic offered through the
       release. A core reset in mid-packet with the stream idle after it.
       Core resets swept across the acknowledge of reads of ``ID``,
       ``TABLE_DATA_LO`` and ``SCRATCH`` and writes of ``SCRATCH``, with
       pulses of 34 and 68 cycles, and across ``ALERT_TAIL`` writes that
       release one alert, with the reset 0 to 15 cycles after the request.
       Action fills of 3 and 4 entries with a core reset 12 to 19 cycles
       after the ``TABLE_DATA_HI`` request, and the request in each eighth
       of the core cycle (64 fills). Table writes (rule action, signature)
       requested during the reset and performed after it, with traffic
       offered from the release, then checked by traffic. An access in the
       first register cycle after a release.
     - DR-06, DR-07, DR-26, DR-27
   * - ``reset_reg``
     - Traffic on all lanes throughout. Register resets swept across writes
       of ``SCRATCH`` and reads of ``ID`` with the request held across the
       release, which must be acknowledged within 200 ns of the release;
       requests dropped in the reset followed by an access in the first
       cycle after it; table writes cut by a register reset.
     - DR-07
   * - ``tables``
     - Writes and fills to signature buckets, class words, node records,
       actions, checker settings, select 5 and indexes past a table, all on
       entries the traffic never uses, against running traffic. New rules
       after the lanes are quiet, then traffic that uses them. Then the
       repetition rules of section 3.1, used by traffic as soon as
       they are written. Then the writes of section 3.2 inside the
       traffic of lane 0, and last the signature address cases of
       section 3.3.
     - (section 6 of the interface)
   * - ``burst``
     - Blocks of 24 beats at two visits a beat and 24 quiet beats, and 32
       such beats with 40 quiet ones (exactly at the bound): no beat may be
       refused. A burst that leaves 32 visits queued, 32 one-beat
       event-free packets, a second such burst and 60 more one-beat
       event-free packets. The burst is 32 beats of two visits, 12 beats with
       44 visits, or one beat of 33 visits (a string with 32 siblings). The
       bench computes the largest excess over all windows (32), and no beat
       may be refused. Then 200 beats at four visits a beat, and 12 beats
       of ``wide`` (396 visits) followed by 90 one-beat packets, which wait
       for their verdicts behind them: ``ready`` must fall in both, and
       every verdict and count must be right.
     - DR-08
   * - ``counters``
     - First one hit on counter 5 of every engine, which must read 1 in
       ``COUNT_LO`` and 0 in ``COUNT_HI``, because the counter memory powers
       up random in gate-level runs. One-beat packets on every lane every
       cycle while every counter of every engine is read (``COUNT_LO``, and
       ``COUNT_HI`` where in use).
       Each value must lie between the count retired before the request and
       the count taken before the acknowledge, never fall, and be
       acknowledged within 24 register cycles. Exact counts at the end.
       Last, counter 5 is brought to 13 and a core reset alone is applied:
       both halves must read 0, and 1 after one more hit.
     - DR-09
   * - ``alerts``
     - Four lanes alerting in the same cycles within the FIFOs: the log must
       hold every alert, in order for each engine, with none dropped. On
       lane 0, ``wide`` (33 visits) and 96 one-beat alert packets behind
       it, so that every group is stored in the event queue and the write
       pointer passes each entry twice. Their flows alternate between a
       value and its complement, and the log must hold every alert with its
       flow. A one-beat alert flood that overflows the FIFOs and the log: logged
       entries must follow each engine's alerts in order, and
       ``ALERT_HEAD`` plus ``ALERT_DROPPED`` must equal the alerts raised.
       After ``ALERT_TAIL`` releases the log, new alerts are all logged.
       Then a 40-cycle flood on every set of one to three lanes, after each
       of which the totals must again equal the alerts raised, so that full
       FIFOs drain while other engines are idle.
     - DR-09
   * - ``scan``
     - ``test_mode`` and ``scan_en`` high for 400 shift cycles at 10 ns with
       random ``scan_in``, then both resets, a full table load and traffic.
     - DR-06
   * - ``random``
     - A random rule set (16 rules of strings, distances, checkers, shared
       strings and history checks over 15 symbols) and 150 random packets a
       lane with random gaps. About half of the checker rules take as trigger
       a second string that must end 4 to 26 bytes after the first, so that
       a trigger can fail its node. Rule nodes step through 1 to 511 by 149, so
       that every digit of the node number varies. Then the node chains of
       section 3.4.
     - (model cross-check)

In every run the verdicts of all packets must arrive, the counters in use
must read exactly (high halves on one engine, chosen by ``+seed``), and
``ALERT_HEAD`` plus ``ALERT_DROPPED`` must equal the alerts raised. While the
core reset is asserted, ``ready`` and ``verdict_valid`` must be 0 at every
falling edge. The bench asserts the reset 0.3 to 0.4 cycle after a falling
edge, so a rising edge always passes before the first check. After a release
without a pending register access, ``ready`` must rise within 4 cycles. While
the register reset is asserted, ``reg_ack`` must be 0.

A core reset around an access is judged by when ``reg_ack`` rose, as below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``reg_ack`` rose
     - Read of ``SCRATCH`` returns
     - ``SCRATCH`` after a write
   * - before the assertion
     - the old value
     - 0
   * - during the reset
     - the old value or 0
     - 0 or the new value
   * - after the release
     - 0
     - the new value

An acknowledge that rises more than 35 ns into the reset is an error. Reads of
``ID`` and ``TABLE_DATA_LO`` must return their value in every case.

``ALERT_TAIL`` must read 0 after a write across a core reset, whenever
``reg_ack`` rose. The reset clears the log, and a write that the reset held or
made repeat is not performed (interface section 7.7). One alert is then
raised, and it must be read from the log. After each action fill, whenever
``reg_ack`` rose, a packet on one lane must take the new verdict, because an
acknowledged table write is never lost to a core reset (interface section
8.1).

The bench cannot see the acknowledge inside the core, so the placing of these
resets was traced once on the present RTL, outside the bench. Resets 0 and 5
cycles after an ``ALERT_TAIL`` request held the write, a reset 10 cycles after
it made the write repeat, and a reset 15 cycles after it came after the write.
The core acknowledged the fills 15 to 18 cycles after the request, so in each
eighth two to four resets fell after that acknowledge and the others before
it.

5 Figures
=========

The figures below are printed as ``FIGURE`` lines.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Figure
     - Run
     - Measurement
   * - ``cluster_bits_per_cycle``
     - workload
     - Payload bytes taken by the four lanes in the window, times 8, over
       the window cycles.
   * - ``engine_bits_per_cycle``
     - workload
     - The same for the lowest lane.
   * - ``events_per_cycle``
     - workload
     - Node visits counted by the model for the beats taken in the window,
       over the window cycles, mean of the four lanes.
   * - ``workload_start_ns``, ``workload_end_ns``
     - workload
     - Times of the window, for the power window.
   * - ``verdict_latency_cycles``
     - latency
     - Largest number of cycles, over all lanes, from the rising edge that
       takes the end beat to the rising edge that launches its verdict.

A short end beat carries fewer than 4 bytes, so the bits a cycle stay slightly
below 32 even when every beat is taken.

6 Running
=========

The plusargs of the bench are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Plusarg
     - Meaning
   * - ``+test=NAME``
     - run of section 4 (``directed`` when absent)
   * - ``+seed=N``
     - stimulus seed (1)
   * - ``+period_ns=P``
     - ``clk_core`` period in ns (1.22)
   * - ``+cycles=N``
     - workload window (6,000)
   * - ``+packets=N``
     - packets a lane of the random run (150)
   * - ``+shift=N``
     - shift cycles of the scan run (400)
   * - ``+watchdog_us=N``
     - watchdog, about three times the simulated time of a passing run
       (50 to 950 us)
   * - ``+max_errors=N``
     - errors before the run stops (20)
   * - ``+verbose``
     - packet and reset trace, and the model's alerts next to a log mismatch

A passing run ends with the line ``BENCH PASS``. Every error prints a line
with ``BENCH FAIL``, and a failing run ends with ``$error``.

7 Limits
========

The points below are not checked by the bench.

- Counter wrap at 2^64 and a torn read are out of reach: no count passes
  2^32 in a run, so ``COUNT_HI`` always reads 0.
- Which alerts a full FIFO drops is not predicted. The log is checked as an
  ordered subsequence of each engine's alerts, and in the flood of the
  ``alerts`` run only every eighth entry and the last eight are read.
- The order of alerts between engines is not checked (it is free).
- When a held table write takes effect after a core reset is not checked.
  Packets offered from the release avoid the written entries, and the write
  is checked by traffic sent after its acknowledge.
- A core reset around the acknowledge of a table write is swept only for
  action fills at 1.22 ns. Checker setting writes, single writes that the
  core takes late and the 1.18 ns period are covered by ``make dr27-check``
  alone (section 8.4). The edge on which the acknowledge rises is not
  checked, only that no acknowledged write is lost.
- The scan chains are not checked, only the functional reset after a shift.
- The cycle in which ``ready`` falls is not predicted, only that no beat is
  refused within the burst bound and that it falls above it.
- Each random run decodes only its half of the node numbers as chain
  members, so a single run does not cover all 512. Its key nodes are first
  nodes and are never activated, so they are covered by the other run.
- The beat in which a setting write takes effect is predicted only for the
  writes of section 3.2, from the refused beat of lane 0. Elsewhere events
  of a checker in the beats around its write are not checked.
- Which queued checker events take a new checker node (interface section 6)
  is not checked, nor which take the ``min`` and ``max`` of a new setting in
  the correlation unit. The setting writes of the bench inside traffic
  change neither.
- The window rule for a string whose first byte follows a setting write of
  its checker while the byte before it precedes the write is not checked.
  The model gives no window byte, as the write shuts the window
  (specification section 3.4).
- The bench cannot count the events of the design, and sees a wrong count
  only as a refusal within the burst bound or a latency above 16 cycles. A
  checker event with no open of a trigger is therefore checked only through
  its effect on verdicts, counters and alerts.
- The far mark and the epoch count of specification section 3.7 are checked
  only on the packets of sections 3.6 and 3.7 and the 66,001-byte packet of
  section 3.1. No packet of the bench is longer than 66,001 bytes. An
  anchor that must age out over two or more epoch edges is checked at node
  49 (``D2D2``) only, because a wrong age there shows only against an
  anchor about 65,536 bytes back, which takes a packet of that length for
  each node.
- The stimulus is held to the burst bound over every window of beats, which
  contains the windows counted from an empty engine (specification section
  3.5). Node and action writes, which count as events in the bound, are made
  only in runs that do not require every beat to be taken.
- A signature length other than 4, 5 or 6 and a beat below 4 bytes without
  ``end`` are outside the specification and are never driven.

The engine's mutant draw of the present RTL, with the saved marks of
specification section 3.7, caught 23 of its 30 mutants with the bench before
the cases of section 3.8 on trigger marks 256 bytes apart and broken runs and
the queued alerts of the ``alerts`` run. Those cases catch three more. Engine
14 never saves the marks that checker 0 displaces, engine 17 holds bit 12 of
the flow in event queue entry 22 at 0, and engine 18 sets the live bit of one
checker's run at every event, so that a run broken by an open without a
trigger comes back. A sign-off mutant run of the engine with the present bench
catches 26 of 30, the bar, and all 20 control mutants, of which the saved
marks, the reach after a break and the window of 255 bytes in section 3.8
catch three that the earlier bench missed. The cluster's draw of the
present RTL (run S34) caught 27 of its 30 mutants and 19 of its 20 control
mutants. The survivors of both draws are listed below, with the reason each
survives. None has a test that catches it in the sign-off bench.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Mutant
     - Change
     - Why it survives
   * - engine 3
     - the reset term of the clock gate of packet ring entry 46's action
       held off (``rxe_packet_ring.sv`` line 121)
     - An entry's action is read only when its matched bit is set, and the
       write that sets that bit also loads the action, so the reset value
       never reaches a verdict.
   * - engine 5
     - ``length == 3'd6`` held at 1 in the exact compare of one lane
       (``rxe_string_detector.sv`` line 128)
     - The term then adds matches only for an entry whose length is not 4,
       5 or 6, or whose bytes beyond its length are not 0, and the
       specification (section 3.2) permits neither, so no permitted table
       shows it.
   * - engine 6, cluster 8
     - the clock of a clock gate inverted (``rxe_clock_gate.sv`` line 13)
     - The gate then captures on the falling edge, which zero-delay
       simulation cannot tell from the rising one at the design's ports.
       ``make clock-gate-check`` (section 8.2) catches the same change
       with a bound edge check, which the sign-off bench does not take.
   * - engine 24
     - bit 12 of the low end of the unbounded distance window held at 1
       (``rxe_correlation_unit.sv`` line 428)
     - It removes from the window only anchors 61,440 to 65,535 bytes
       before the event on the 16-bit circle, where no young anchor lies
       (specification section 3.7), and it leaves the wrap of the window
       unchanged.
   * - cluster 9
     - read data of the register bank no longer forced to 0 for a write
       (``rxe_register_bank.sv`` line 264)
     - The register port forces the read data of a write to 0 again where
       it crosses to ``clk_reg`` (``rxe_register_port.sv`` line 118), so
       ``reg_rdata`` is the same. The bench checks that ``reg_rdata`` is 0
       outside a read acknowledge.
   * - cluster 27
     - the age compare of one node of engine 2 held at 0, so that the
       node's anchor never ages over single epoch edges
       (``rxe_correlation_unit.sv`` line 663)
     - A young anchor that should have aged lies 16,384 bytes or more back
       and fails a bounded distance anyway, unless it lies about 65,536
       bytes back. The bench has such a packet for node 49 alone (section
       7, far mark and epoch count).
   * - cluster 94 (control)
     - bit 1 of the reach count of checker 1 of engine 2 forced to 1 in a
       cycle without a beat (``rxe_repetition_checker.sv`` line 240, the
       hold input of the register's multiplexer)
     - The reach count is the number of class bytes still needed after the
       latest break before a trigger's open counts. A packet start or a
       setting write is a break and reloads it, so the change acts only
       in a gap between two beats of one packet. There it raises the
       count by 2 when its bit 1 is clear, so the first two bytes after
       the gap at which the count lets an open count refuse it. No verdict
       of the sign-off bench depends on such an open of checker 1 on lane
       2, so that bench does not catch it. ``make reach-gap-check``
       (section 8.6) does: with the mutant in that checker its test misses
       6 of its 768 packets.

Two other weaknesses are known. ``make dr27-check`` catches an
acknowledge given with no drain at all (its self-test), but a drain
shortened to one to three cycles stayed ``CLEAN`` at 1.22 ns in a probe,
so it shows only a drain that is removed. And the bench's runs are over
the 40 s above which the sign-off command notes that gate simulation and
mutants slow down. They took 51 to 59 s in all in runs S29 to S32 and the
function lanes of CI. With the present RTL and bench they took 124 s in
the engine mutant run and 115 s in a cluster bench run, on a machine shared
with other sign-off runs. The node ages of
section 3.7 take about a third of it. The cases of section 3.8 on trigger
marks, broken runs and windows of 255 bytes add 32 us of simulated time to
the ``directed`` run (100 us to 132 us, about 3 to 4 s in Verilator), and
the queued alerts add 19 us to the ``alerts`` run (38 us to 57 us, about
2 s), most of it in reading the log.

8 Separate tests
================

8.1 Retrigger
-------------

The regular-expression outcome of two rules whose trigger repeats inside
the run is checked by a testbench of its own,
``tests/cases/retrigger/rxe_retrigger_tb.sv``. It holds ``rxe_cluster``
alone, loads ``user[a-z]{6,8}1234`` and then ``user[a-z]{1,5}abcd`` through
the register port, and sends each text on lane 0 after 0 to 3 dots.
``userxuseryz1234``, ``userqquservwxyzz1234``, ``userxuserabcd``,
``useruserabcd`` and ``useruseruserabcd`` must give the rule's action, and
``userabcd`` must give 0 (24 packets). A passing run ends with ``RETRIGGER
PASS 24 packets``, and each miss prints a ``RETRIGGER FAIL`` line. ``make
retrigger-check`` runs it in the four-state simulator and passes only on
that line with no miss.

The design before the checkers followed every trigger (review DR-17) failed
8 of the 24 packets, ``userqquservwxyzz1234`` and ``useruseruserabcd`` at
every placement, because a trigger inside an armed run was not taken. The
present design gives all 24, and DR-17 is no longer a listed miss.

In both rules the trigger node is first and leads to the checker node, so
every ``user`` is a trigger (specification section 3.4) and the outcomes
hold for release 1.3 unchanged. In ``useruserabcd`` and
``useruseruserabcd`` a later ``user`` ends in the beat of an earlier one's
open, at some placements, and anchors the checker node again before the
checker event is taken (specification section 3.5), which the event must
still pass.

8.2 Clock gate edges
--------------------

``tb/rxe_clock_gate_checks.sv`` is bound into every ``rxe_clock_gate``. It
reports an error when a gated clock rises while its source clock is low, or
at any time other than a rise of the source clock. The sign-off runs do not
compile it, because their bench may not reach inside the design. ``make
clock-gate-check`` runs the ``latency`` and ``directed`` runs with it in the
four-state simulator, and ``make clock-gate-check-selftest`` inverts the
clock into every gate and must see the error. Two copies of the RTL with
one gate's clock inverted (event queue entry 6, packet ring entry 43's
action) also reported the error at the first gated edge, in Verilator and
in the four-state simulator. Such a gate captures on the falling edge,
which zero-delay simulation cannot tell from the rising one at the
design's ports.

8.3 Checker setting write cut by a core reset
---------------------------------------------

``tests/cases/setting_reset/rxe_setting_reset_tb.sv`` holds ``rxe_cluster``
alone. It writes checker 2 240 times, alternating between two setting words
with their own trigger string and checker node, with a core reset swept
across each ``TABLE_DATA_HI`` write. A packet with the new trigger, offered
from the release, must show the old word (no match) or the new one (a match
at the new node), as interface section 6 gives. A packet after the
acknowledge must match at the new node. A passing run ends with
``SETTING RESET PASS``, and each miss prints a ``SETTING RESET FAIL`` line.

The RTL of the freeze failed 28 of the 240 writes, all from the release, in
Verilator and in the four-state simulator alike. When the reset took the
engine in the cycle after the setting register loaded, the trigger, class
and counts were new but the events kept the old checker node until the
write was repeated. The clear of the setting slot, which loads the node,
now takes no reset (review DR-25). ``make setting-reset`` runs the test in
the four-state simulator and passes with all 240 writes, and ``make
setting-reset-selftest`` puts the reset back on the clear and must see the
28 failures.

8.4 Core reset around ``ALERT_TAIL`` and table writes
-----------------------------------------------------

``tests/cases/dr26_alert_tail/rxe_dr26_alert_tail_tb.sv`` holds
``rxe_cluster`` alone. Each of 50 cases logs 120 alerts and releases 100 of
them with an ``ALERT_TAIL`` write, while a core reset of 42 ns is asserted at
one of 50 positions 2 ns apart, from 50 ns before the request to beyond the
acknowledge. After the release 360 alerts are raised, and each must lie in an
entry from ``ALERT_TAIL`` to ``ALERT_HEAD - 1`` or be counted in
``ALERT_DROPPED`` (interface section 5). The run ends with ``DR26 PROBE
CLEAN`` when no alert is lost uncounted, and with ``DR26 PROBE FAULT``
otherwise.

``tests/cases/dr27_reset_after_ack/rxe_dr27_reset_after_ack_tb.sv`` holds
``rxe_cluster`` alone. It writes the last 1 to 4 entries of the action table
and of the checker settings, with the fill bit for two entries or more. The
``TABLE_DATA_HI`` request is raised in each eighth of the core cycle, and a
core reset of 42 ns is asserted 7 to 20 cycles after it, 0.2 or 0.7 of a
cycle after a falling edge (1,792 writes). 684 single writes follow, each
requested in a first core reset, so that the core takes it out of step with
``clk_reg``, and the swept reset comes 30 to 48 cycles after that release.
Once the host has the acknowledge, a packet must take the new word. The run
ends with ``DR27 PROBE CLEAN`` when every write of the 2,476 is in effect,
and with ``DR27 PROBE FAULT`` otherwise.

``make dr26-check`` runs the first test and ``make dr27-check`` the second,
at 1.22 ns and at 1.18 ns, both in the four-state simulator. A check passes
only on the ``CLEAN`` line and fails on ``FAULT`` or when the line is
missing. Each self-test runs its test on a copy of the RTL with one change
that brings back the design before reviews DR-26 and DR-27, and must see
``FAULT``. The ``make dr26-check-selftest`` copy performs a stale
``ALERT_TAIL`` write, and the ``make dr27-check-selftest`` copy acknowledges a
table write as soon as its last index is issued. The outcomes of these four
targets on the present RTL are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Outcome
   * - ``make dr26-check``
     - ``CLEAN``, 50 of 50 resets
   * - ``make dr26-check-selftest``
     - ``FAULT`` in 33 of 50 resets (write held 30, repeated 3), 3,300
       alerts lost uncounted
   * - ``make dr27-check``
     - ``CLEAN``, 2,476 of 2,476 writes at 1.22 ns and at 1.18 ns
   * - ``make dr27-check-selftest``
     - ``FAULT``, 35 of 2,476 writes lost at 1.22 ns and 40 at 1.18 ns

The ``reset_core`` run of the bench covers both findings in part (section 4).
It failed on both copies, in Verilator and in the four-state simulator. On
the DR-26 copy three ``ALERT_TAIL`` writes (held twice and repeated once) left
``ALERT_TAIL`` at 1, and on the DR-27 copy three of the 64 action fills were
lost in Verilator and five in the four-state simulator.

8.5 Event queue mutant
----------------------

Cluster mutant 23 of the draws of runs S29 and S30, on the RTL before the
judged triggers, holds at 0 bit 0 (lane 0) of the text field at input A of
the multiplexer that writes ``pick_rest.text[pick_lane]``, as the draw's
note names it (``source_pending[32]``, a ``$mux`` of 4 bits, pin A, bit 0).
That input is the value kept for lane 0 when a string event of another lane
is released, that is, in the branch taken when ``pick_text`` is high and
``pick_lane`` is not 0. The picked lane is the lowest lane with any pending
event, so when it is not lane 0, lane 0 has no pending event and its text
bit is already 0. The mutant therefore writes the value that the design
writes. No state is needed to observe it, because none exists: the two
circuits agree for every value of the pending-event record.

``tests/cases/queue_mutant/mutant.patch`` writes the mutant as RTL, a
clear of the lane 0 text bit in that branch. ``make queue-mutant-proof``
proves the event queue and the patched copy equal in the open Yosys
equivalence passes (``equiv_make``, ``equiv_simple``), with registers paired
by name and taken as free inputs, so every output and every next state is
compared in every state, reachable or not. ``make
queue-mutant-proof-selftest`` applies ``observable.patch`` instead, which
clears lane 3's text bit in the same branch and so drops a pending lane 3
string whenever a lower lane's string is released first, and must see an
unproven point. Both targets run in ``make signoff``. The bench has no case
for the mutant, since no input sequence gives an output that differs.

8.6 Reach after a gap
---------------------

The reach count of the checkers across idle cycles inside a packet is
checked by a testbench of its own, ``tests/cases/reach_gap/rxe_reach_gap_tb.sv``.
It holds ``rxe_cluster`` alone and loads one rule for each of the 8
checkers through the register port, as listed below. Every trigger node is
first and leads to the checker node, which activates the follow string or,
where the rule ends with the repetition, is final itself. The triggers
place the break before the run in three ways: before the trigger string,
at its last byte, or at the byte before its last.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Checker
     - Rule
     - Break before the run
   * - 0
     - ``user[a-z]{3,6}1234``
     - before ``user``
   * - 1
     - ``port:8[0-9]{1,4}/tcp``
     - ``:``
   * - 2
     - ``GET [a-z]{1,4}``, checker node final
     - the space
   * - 3
     - ``tag:[A-Z]{4,8}!END``
     - ``:``
   * - 4
     - ``data[a-z0-9]{2,10}<EOF>``
     - before ``data``
   * - 5
     - ``RUN:[0-9]{6}``, checker node final
     - ``:``
   * - 6
     - ``Hdr-X[A-Z]{1,2}done``
     - ``-``
   * - 7
     - ``item[a-z0-9]{13,20}STOP``
     - before ``item``

Each rule gets six packets after 0 to 3 dots, so that byte ``min`` after
the trigger falls on every lane of a beat. They hold a run of ``min``
and of ``max`` class bytes, a run one byte short and one byte over, the
``min`` run after four more dots, and a second trigger whose own run meets
``min``. For ``user``, ``data`` and ``item`` the second trigger lies inside
the first one's run, far past ``min``, and the first one's window ends
before the follow string. The idle cycles (1 to 3) are placed in front of
the beat that holds byte ``min`` after the trigger, and one beat earlier in
the packet with four more dots. The ``max`` run has a second gap of 2 to 5
cycles in front of the next beat. The runs of ``min`` and ``max``
bytes, the earlier gap and the second trigger must give the rule's action,
and the short run must give 0. The run one byte over gives 0, except for
``GET`` and ``RUN:``, whose rules end with the repetition and so match. The
192 packets are sent on all four lanes at once, each lane with its own gap
lengths (768 packets). The expected outcome is stated for each packet and
must also agree with the regular expressions, which the testbench
evaluates on the packet text, so that a slip in the list cannot pass as a
fault of the design. The action and flow tag of every verdict are checked
in order on each lane. A passing run ends with ``REACH GAP PASS 768
packets``, and each miss prints a ``REACH GAP FAIL`` line. ``make
reach-gap-check`` runs the test in the four-state simulator and passes only
on that line with no miss.

``tests/cases/reach_gap/mutant94.patch`` writes cluster mutant 94 of
section 7 as RTL on a copy of ``rxe_repetition_checker.sv``. An enable,
low unless forced, sets bit 1 of the held reach count in a datapath cycle
without a beat. With ``REACH_GAP_MUTANT`` defined the testbench forces the
enable in checker 1 of engine 2, or in the instance that
``REACH_GAP_MUTANT_CHECKER`` names. ``make reach-gap-check-selftest`` runs
the copy three times. With the enable low it must pass, and with the
mutant in checker 1 of engine 2 and then in checker 0 of engine 0 it must
miss packets. The outcomes on the present RTL are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Outcome
   * - ``make reach-gap-check``
     - ``REACH GAP PASS 768 packets``, about 3 s
   * - self-test, enable low
     - ``REACH GAP PASS 768 packets``
   * - self-test, checker 1 of engine 2 (mutant 94)
     - 6 misses, all rule 1 on lane 2
   * - self-test, checker 0 of engine 0
     - 3 misses, all rule 0 on lane 0

A sweep outside make forced the enable in each of the 32 checkers in turn.
Every run missed 3 to 9 packets, all of the forced checker's rule on its
own lane. Each miss is an open that the mutant refuses on the first byte
after the gap, on the second where the byte before the trigger's last is
the break (``port:8``, ``Hdr-X``), on the fourth where the trigger's last
byte is the break and lies in the beat before the gap (``tag:``, ``RUN:``),
or on the first byte of the second beat after the gap (``RUN:``, four more
dots). The mutant only refuses opens, so the packets that must give 0
check the counts of the specification and not the mutant. The test also
passed in Verilator (``--binary --timing``), and with mutant 94 in checker
1 of engine 2 it missed the same 6 packets there.

The test judges verdicts alone, as that of section 8.1 does. Its gaps come
from ``valid`` held low, not from a beat refused for a signature or class
write inside a packet, and no ``min`` is above 13 (the trigger record is
read only for ``RUN:`` and ``item``).
