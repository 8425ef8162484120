Interface
=========

Alassio-DHT takes four 32-bit hit streams, one from each sensor module, and
returns a 32-bit trigger stream of delayed-hit candidates and a 32-bit readout
stream of accepted crossings. It is controlled by a 16-bit command stream. The
design is the top level ``dht_top``, which holds the shared logic and four
copies ``u_part0`` to ``u_part3`` of the hardened partition ``dht_part``.

This document gives everything that can be seen at the ports of both levels.
You can write a testbench from it alone. Internal names appear only where a
rule needs them.

Conventions
-----------

Every stream is valid/ready. A transfer takes place on a rising clock edge at
which both ``valid`` and ``ready`` are high. A cycle is one period of
``clk_core`` unless it is named as a ``clk_link`` cycle. Bit ranges are written
most significant first. Signed fields are two's complement. All counters wrap
at their width unless they are said to saturate.

Cycle numbers in this document count the cycles of ``clk_core`` after a core
reset. Cycle 0 is the first cycle in which ``cmd_ready`` is high after the
release of ``rst_core_n``, and an edge "at the end of cycle t" is the rising
edge of ``clk_core`` that closes cycle t. A transfer "in cycle t" takes place
at that edge.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 120.24 MHz (8.3167 ns)
   * - ``clk_link``
     - in
     - 1
     -
     - Trigger link clock, 160.32 MHz (6.2375 ns), asynchronous to
       ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core domain reset, active low
   * - ``rst_link_n``
     - in
     - 1
     - async
     - Link domain reset, active low
   * - ``hitK_valid``, ``hitK_ready``, ``hitK_data``
     - in, out, in
     - 1, 1, 32
     - ``clk_core``
     - Hit stream of module K (K = 0 to 3), served by ``u_partK``
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data``
     - in, out, in
     - 1, 1, 16
     - ``clk_core``
     - Command stream
   * - ``ro_valid``, ``ro_ready``, ``ro_data``
     - out, in, out
     - 1, 1, 32
     - ``clk_core``
     - Readout stream
   * - ``trg_valid``, ``trg_ready``, ``trg_data``
     - out, in, out
     - 1, 1, 32
     - ``clk_link``
     - Trigger stream
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs

Partition ports
---------------

Every partition port is registered inside the partition, inputs and outputs
alike, except ``rd_ready``, which the top holds high. The partition holds
``rd_*`` while ``rd_ready`` is low. The top drives all four copies from the same registers' copies, so the
four partitions see every broadcast signal in the same cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Description
   * - ``clk_core``
     - in
     - 1
     - north
     - Core clock
   * - ``rst_core_n``
     - in
     - 1
     - north
     - Core reset, active low, asserted asynchronously and released
       synchronously to ``clk_core`` by the top. ``hit_ready`` falls with
       it; the other registers are cleared once two rising edges of
       ``clk_core`` have sampled it low, or at once in test mode
   * - ``hit_valid``, ``hit_ready``, ``hit_data``
     - in, out, in
     - 1, 1, 32
     - south
     - Hit stream
   * - ``xing_start``
     - in
     - 1
     - north
     - High in the first cycle of each crossing
   * - ``xing_num``
     - in
     - 12
     - north
     - Crossing number at the hit pins
   * - ``xing_resync``
     - in
     - 1
     - north
     - High with ``xing_start`` in the first cycle of the first crossing
       after a resynchronization, and in cycle 0 after a core reset
   * - ``cfg_run``
     - in
     - 1
     - north
     - Run enable
   * - ``cfg_tot_break``
     - in
     - 9
     - north
     - Time-over-threshold segment break
   * - ``cfg_clu_tol``
     - in
     - 8
     - north
     - Clustering time tolerance
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 11, 16
     - north
     - Table write. ``cfg_addr`` is bits 10:0 of the table's address in
       the address map (walk entry e at e, time-of-flight word a, quarter z
       at 0x400 + 4a + z); 0x200 to 0x3FF are not used
   * - ``acc_valid``, ``acc_xing``
     - in
     - 1, 12
     - north
     - Accept
   * - ``clu_valid``, ``clu_last``, ``clu_data``
     - out
     - 1, 1, 80
     - north
     - Cluster stream
   * - ``rd_valid``, ``rd_ready``, ``rd_data``, ``rd_last``
     - out, in, out, out
     - 1, 1, 32, 1
     - north
     - Readout record stream
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - north
     - Test controls
   * - ``scan_in``
     - in
     - 8
     - west
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - east
     - Scan chain outputs

A hit is judged with ``cfg_run`` and ``cfg_tot_break`` of the cycle in which
it is at the pins. Crossing C is clustered with ``cfg_clu_tol`` of cycle
close(C). Cluster k of C leaves only if ``cfg_run`` is 1 in every cycle from
close(C) to close(C) + 6 + k. A table write is accepted if ``cfg_run`` is 0
in its cycle and in the seven before it, or since the reset, and otherwise
dropped and counted in ``other_drops``.

Sizes
-----

The window depth D (``WINDOW_DEPTH``, crossings) is a parameter of
``dht_part`` with the default 16, and the partition is always instantiated
with its default. Every rule below that names D holds for the value in the
RTL. The hit pipeline depth P, from the hit pins to the window, is 4 cycles.

Crossings
---------

A crossing is three cycles. Crossing starts fall on cycles 0, 3, 6 and so on,
and a resynchronization never moves them. The crossing number at the hit ports
in cycle t is ``(t / 3) mod 4096`` (integer division), counted from cycle 0
after a core reset, and from the start of the resynchronization crossing after
a resynchronization. The number wraps at 4096.

Each partition sees the same number at its own pins in the same cycle.
Inside the top, the crossing timer runs ahead of the hit ports by the number
of registers between the timer and the partitions.

Hit stream
----------

``hitK_ready`` is high in every cycle from cycle 0 until the next core reset.
A hit stream therefore never stalls, and every transferred hit is either stored
or dropped. ``hitK_ready`` is low while the core domain is in reset.

.. list-table:: Hit word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 31:27
     - ``xing``
     - Low five bits of the hit's crossing number
   * - 26:19
     - ``pad``
     - Pad, ``{sensor, row[3:0], column[2:0]}``
   * - 18:9
     - ``toa``
     - Arrival time, unsigned
   * - 8:0
     - ``tot``
     - Time over threshold, unsigned

A module has two sensors of 128 pads. Two pads are adjacent when their rows
differ by at most one and their columns differ by at most one, whatever their
sensors. A pad is adjacent to itself.

Storing a hit
~~~~~~~~~~~~~

For a hit transferred in cycle t, let X be the crossing number at the hit
ports in cycle t and d = ``(X[4:0] - xing) mod 32``. The hit's crossing is
C = ``(X - d) mod 4096``. The hit is handled by the first rule that applies:

1. The partition's run enable is 0: the hit is discarded and not counted.
2. X is in the first D crossings after a resynchronization or a core reset:
   the hit is dropped and counted in ``other_drops``.
3. d is D or more: the hit is late, dropped and counted in ``late_hits``.
   This includes hits whose tag lies ahead of X.
4. Crossing C already holds four hits: the hit is an overflow, dropped and
   counted in ``overflow_hits``.
5. Otherwise the hit is stored in crossing C, behind the hits stored before
   it. A hit's slot number (0 to 3) is its position in arrival order.

A hit is therefore always stored if it reaches the ports while its crossing
is one of the D most recent, D - 1 crossings late at most.

Walk correction
~~~~~~~~~~~~~~~

Each stored hit gets a corrected time from the walk-correction table
(512 entries of 16 bits). The entry is ``{pad, segment}``, where ``segment`` is
1 when ``tot`` is at or above the configured segment break ``TOT_BREAK`` and 0
otherwise.

.. list-table:: Walk-correction entry
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 15:10
     - ``slope``
     - Signed
   * - 9:0
     - ``offset``
     - Signed

The corrected time is the 12-bit signed value

``time = toa - offset - floor(slope * tot / 32)``

computed exactly. ``toa`` and ``tot`` are unsigned and ``floor`` rounds toward
minus infinity. The result always lies between -1006 and 2047, so it never
overflows. The table entry used is the one that the table holds when the hit
is transferred. Tables are written only while the partition is quiet (see
Configuration), so the order of a hit and a table write is never in doubt.

Window close
~~~~~~~~~~~~

The window closes crossing C at the end of cycle

``close(C) = 3 (C + D) + P``

in the numbering of the crossing's own epoch, that is P cycles after crossing
C + D starts at the ports. A hit of crossing C transferred in the last cycle of
crossing C + D - 1 is stored before the close. A hit of crossing C + D
transferred in the first cycle of that crossing is written in the same cycle
as the close, into the entry that the close empties, and becomes that
crossing's slot 0. No other hit can meet a close.

The closed crossing goes to the latency buffer and to clustering. Crossing C
is written to the latency buffer and clustered only if no resynchronization
takes effect, and no core reset ends, in cycles 3C + 1 to close(C) of its
epoch. Entries emptied by a
resynchronization are neither written nor clustered. Crossings with no hits
are written (all slots invalid) and give no clusters.

Latency-buffer memory map
~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition keeps the last 512 written crossings in two banks of
512 x 64 bits, ``u_lb0`` and ``u_lb1``. Crossing C lives at address
``C mod 512`` in both banks. Bank 0 holds slots 0 and 1, and bank 1 holds
slots 2 and 3. A slot is 28 bits, because the crossing's low bits are the
address. Both banks are written in the same cycle, one cycle after the close.

.. list-table:: Latency-buffer word (both banks)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:59
     - zero
   * - 58:56
     - crossing number bits 11:9
   * - 55
     - slot 2B + 1 valid
   * - 54:47
     - slot 2B + 1 ``pad``
   * - 46:37
     - slot 2B + 1 ``toa``
   * - 36:28
     - slot 2B + 1 ``tot``
   * - 27
     - slot 2B valid
   * - 26:19
     - slot 2B ``pad``
   * - 18:9
     - slot 2B ``toa``
   * - 8:0
     - slot 2B ``tot``

B is the bank number. With every slot invalid, the slot's other fields are
zero. The partition keeps the number of the last written crossing and the
number of crossings written since the last resynchronization or core reset,
saturating at 512.

Clustering
~~~~~~~~~~

Two stored hits of one crossing are neighbours when their pads are adjacent
and their corrected times differ by at most ``CLU_TOL``. A cluster is a set of
hits connected through neighbours, so every hit belongs to exactly one
cluster. Clusters are ordered by the lowest slot number among their hits. A
cluster's seed is its hit with the largest ``tot``, the lowest slot number
winning a tie. The cluster takes the seed's pad and corrected time. The first
three clusters of a crossing continue, and a fourth (four hits, none of them
neighbours) is dropped and counted in ``other_drops``.

Time of flight
~~~~~~~~~~~~~~

The time-of-flight table (256 words of 64 bits) holds, for each pad, the
expected time E(z) of a prompt hit for each of four vertex-z hypotheses
z = 0 to 3, as a 12-bit signed value in bits ``16z + 11`` to ``16z`` of the
word at address ``pad``. Bits ``16z + 15`` to ``16z + 12`` are stored and not
used. Each cluster reads the word of its seed pad and gets four residuals

``R(z) = sat(time - E(z))``

where ``sat`` limits the exact difference to the 12-bit signed range
-2048 to 2047.

Cluster stream (partition)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Cluster k (k = 0 to 2) of crossing C leaves the partition with ``clu_valid``
high in cycle ``close(C) + 8 + k``. ``clu_last`` is high on the crossing's last
cluster and low in every other cycle. A crossing without clusters sends
nothing. No cluster leaves while the run enable is 0 (see Run enable). The top
does not use ``clu_last``.

.. list-table:: Cluster word, ``clu_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 79:68
     - crossing number C
   * - 67:60
     - seed pad
   * - 59:48
     - cluster time (signed)
   * - 47:36
     - R(3)
   * - 35:24
     - R(2)
   * - 23:12
     - R(1)
   * - 11:0
     - R(0)

Trigger path
------------

Vertex test
~~~~~~~~~~~

The top holds sixteen vertex times V(z, v), four per hypothesis z (v = 0 to
3), and a lateness threshold ``LATE_THR``, all 12-bit signed. A cluster is late
when, for every z and v,

``R(z) - V(z, v) > LATE_THR``

computed exactly. Only late clusters become candidates.

Merge
~~~~~

For each crossing the merge takes the late clusters of the four partitions in
partition order, and within a partition in cluster order. The first four
become the crossing's candidates. The rest are dropped and counted in
``candidate_drops``.

Trigger FIFO
~~~~~~~~~~~~

A crossing with at least one candidate is written as one entry into the
trigger FIFO, which crosses into ``clk_link`` and holds at least four entries.
A crossing is always written when fewer than four earlier entries were
waiting or being sent six cycles before it is judged (at the end of
close(C) + 14). When the FIFO is full the whole crossing is dropped and its candidates are
counted in ``candidate_drops``. While the link side is held in reset the core
side writes nothing, and drops and counts every candidate in the same way.

Trigger stream
~~~~~~~~~~~~~~

Entries leave in crossing order. The candidates of one entry leave on
``trg_*`` in merge order, one per transfer, and while ``trg_ready`` stays high
they take consecutive ``clk_link`` cycles. ``trg_data`` is held while
``trg_valid`` is high and ``trg_ready`` is low. ``trg_valid`` and ``trg_data``
change only on rising edges of ``clk_link``, except in a link reset.

.. list-table:: Candidate word, ``trg_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 31:20
     - crossing number
   * - 19:18
     - partition
   * - 17:16
     - cluster index within the partition's crossing (0 to 2)
   * - 15:8
     - seed pad
   * - 7:0
     - cluster time bits 11:4

The link has no spare rate: four candidates per crossing take four
``clk_link`` cycles, which is one crossing while ``clk_link`` runs at four
thirds of ``clk_core``.

Commands
--------

``cmd_ready`` is high in every cycle from cycle 0 until the next core reset,
and low while the core domain is in reset. The decoder takes one command word
per transfer.

.. list-table:: Command word, ``cmd_data``
   :header-rows: 1

   * - Bits 15:12
     - Command
     - Bits 11:0
   * - 0
     - no operation
     - ignored
   * - 1
     - accept
     - crossing number
   * - 2
     - resynchronization
     - ignored
   * - 3
     - configuration write
     - ignored
   * - 4 to 15
     - ignored
     - ignored

A configuration write is a packet of three words: the command word, then the
16-bit address, then the 16-bit data. The two words that follow the command
word are taken as address and data whatever their bits. Words with
``cmd_valid`` low do not count.

Resynchronization
~~~~~~~~~~~~~~~~~

A resynchronization transferred in cycle t takes effect at the first crossing
start s with s at least t + 8. From cycle s the crossing number at the hit
ports is 0, 1, 2 and so on. At s every partition empties its window without a
buffer write, clears its last-written crossing and its count of written
crossings, and drops every hit transferred while the crossing number at the
hit ports is 0 to D - 1. The top counts the resynchronization in ``resyncs``. Resynchronizations that
take effect at the same crossing start act as one, and each is counted.

When the resynchronization is decoded, every accept that came before it on
the command stream and has not yet been sent to the partitions is dropped and
counted in ``accept_drops``. Accepts already sent, including one sent in the
cycle in which the resynchronization is decoded, are answered, one record
each. Each is judged at its bank read by the rule in Serving an accept, so a
read in or after cycle s finds only crossings written since, and otherwise
gives an empty, flagged record.

Hits transferred before s are judged by the storing rules against the window
as it stands before s, overflow included. Crossings of the old numbering that
close before s are written and clustered as usual. Those that would close at or after s are neither written nor
clustered.

Configuration
-------------

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Reset
     - Description
   * - 0x0000
     - ``RUN``
     - 3:0
     - 0
     - Run enable of partition p in bit p
   * - 0x0001
     - ``LATE_THR``
     - 11:0
     - 0
     - Lateness threshold, signed
   * - 0x0002
     - ``CLU_TOL``
     - 7:0
     - 0
     - Clustering time tolerance, unsigned
   * - 0x0003
     - ``TOT_BREAK``
     - 8:0
     - 0
     - Walk-correction segment break, unsigned
   * - 0x0010 + 4z + v
     - ``VTX(z, v)``
     - 11:0
     - 0
     - Vertex time, signed (z, v = 0 to 3)
   * - 0x8000 + 0x2000 p + e
     - walk table
     - 15:0
     - none
     - Entry e (0 to 511) of partition p's walk-correction table
   * - 0x8400 + 0x2000 p + 4 a + z
     - time-of-flight table
     - 15:0
     - none
     - Bits ``16z + 15`` to ``16z`` of word a (0 to 255) of partition p's
       time-of-flight table

Writes to other addresses, and register bits above those listed, are
ignored. A register write takes effect within four cycles of the transfer of
the packet's data word. From the fourth cycle after it, ``TOT_BREAK`` applies
to every hit transferred, ``CLU_TOL`` to every crossing that closes, and
``VTX`` and ``LATE_THR`` to every cluster that leaves the partitions. Those
in the first three cycles after the transfer get either value. Table contents survive a core reset and are
undefined after power-up.

Run enable
~~~~~~~~~~

While its run enable is 0 a partition keeps taking hits at the ports and
discards them, closes its crossings on time and writes them to the latency
buffer, and serves accepts as usual. It makes no table reads and sends no
clusters, including clusters of crossings that were being clustered when the
enable fell. Whether the fourth cluster of such a crossing is counted in
``other_drops`` is free.

A partition accepts a table write only when it is quiet, that is when its run
enable has been 0 for at least eight cycles. After a core reset, a table write
whose data word is transferred in cycle 16 or later is accepted. A table write whose data word is
transferred at least 16 cycles after the data word of the ``RUN`` write that
cleared the partition's bit is always accepted. One transferred while the bit
is 1, that is, after the data word of the ``RUN`` write that set it, or
within 4 cycles of the ``RUN`` write that cleared it, is dropped and counted
in ``other_drops``. Between 4 and 16 cycles the order is free. A table write
that is not accepted is counted in ``other_drops``. A
table write, once accepted, has priority over every read of its table.

When the run enable rises, hits transferred from the fifth cycle after the
transfer of the ``RUN`` data word are processed. Crossings that close after
that are clustered again.

Readout
-------

An accept asks for the hits of one crossing from all four partitions. Accepts
wait in a queue of eight in the top. An accept is outstanding from the cycle
it is sent to the partitions until the transfer of its frame's last word on
``ro_*``. The accept at the head of the queue is sent when fewer than two
accepts are outstanding. Each lane's readout FIFO holds two whole records, so
it never overflows. An accept that finds the queue empty and fewer than two
accepts outstanding is sent at once. An accept that finds eight accepts
waiting is dropped and counted in ``accept_drops``, even when the head is sent
in the same cycle. A command transferred with the last word of an
outstanding frame is decoded in the cycle in which the next head is sent. With ``ro_ready`` held
low from reset, the first two accepts are sent and the next eight wait.

Serving an accept
~~~~~~~~~~~~~~~~~

Each partition holds up to two accepts that wait for their bank read, besides
the one whose record it is sending, and serves them in order. An idle
partition therefore takes three accepts in consecutive cycles, although the
top never has more than two outstanding. ``acc_xing`` is ignored while
``acc_valid`` is low. The partition reads both banks at the accepted
crossing's address in the first cycle without a bank write in which the
previous record's last word is on ``rd_*`` or has left. It serves crossing
A when, at that read,

``(L - A) mod 4096 < min(W, 512)``

where L is the last written crossing and W the count of crossings written
since the last resynchronization or core reset, and when both words hold
A's bits 11:9. Otherwise the record is empty and flagged. This covers a
crossing still in the window, a crossing closed and not yet written, one that
has been overwritten and one from before a resynchronization.

An accept for crossing C transferred in cycle t is served if t is at least
``close(C) + 2``. If it is sent at once, it gives an empty, flagged record
when t is at most ``close(C) - 10``. In between, the order is free, but a
served record always holds exactly crossing C's hits. An accept that waits in
the queue is judged when it is read, by the same rule.

Record (partition)
~~~~~~~~~~~~~~~~~~

A partition answers each accept with one record on ``rd_*``: a count word and
then one hit word for each valid slot, in slot order. ``rd_last`` is high on
the record's last word.

.. list-table:: Count word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - ``late_hits``
   * - 23:16
     - ``overflow_hits``
   * - 15:8
     - ``other_drops``
   * - 7:4
     - zero
   * - 3
     - empty flag
   * - 2:0
     - hit count (0 to 4)

The three counters are the partition's own, 8 bits each, cleared by a core
reset, and taken at the bank read. A counter includes an event by 16 cycles
after it, counted from the transfer that caused it, from the close for a
fourth cluster, from the end of close(C) + 14 for ``candidate_drops`` and
from s for ``resyncs``. A hit word has the hit-word format with
``xing`` set to the accepted crossing's bits 4:0.

Frame (top)
~~~~~~~~~~~

The top answers each accept that was sent with one frame on ``ro_*``, in the
order the accepts were sent.

.. list-table:: Frame
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - header
     - 31:30
     - 2'b10
   * -
     - 29:28
     - zero
   * -
     - 27:24
     - empty flag of partition p in bit 24 + p
   * -
     - 23:12
     - accepted crossing number
   * -
     - 11:0
     - hit count of partition p in bits 3p + 2 to 3p
   * - hit words
     - 31:0
     - partition 0's hit words, then partition 1's, 2's and 3's
   * - trailer 0
     - 31:29
     - 3'b110
   * -
     - 28:24
     - zero
   * -
     - 23:16
     - sum of the four ``late_hits`` fields, mod 256
   * -
     - 15:8
     - sum of the four ``overflow_hits`` fields, mod 256
   * -
     - 7:0
     - sum of the four ``other_drops`` fields, mod 256
   * - trailer 1
     - 31:29
     - 3'b111
   * -
     - 28:24
     - zero
   * -
     - 23:16
     - ``accept_drops``
   * -
     - 15:8
     - ``candidate_drops``
   * -
     - 7:0
     - ``resyncs``

A frame is three words plus the sum of the header's hit counts long. A hit
word can carry a header's or a trailer's top bits, so a receiver delimits
frames by the counts.

``accept_drops``, ``candidate_drops`` and ``resyncs`` are the top's counters,
8 bits each, cleared by a core reset and taken when the trailer is built,
which is after its accept was sent.
``ro_data`` is held while ``ro_valid`` is high and ``ro_ready`` is low.
While ``ro_valid`` is low, ``ro_data`` holds the last word transferred on
``ro_*``, or zero from the fall of ``rst_core_n`` until the first transfer
after it.

Latency
-------

Both bounds hold without contention, with ``ro_ready`` and ``trg_ready`` high
and ``clk_link`` at four thirds of ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Figure
     - From
     - To
     - Bound
   * - trigger latency
     - the close edge of crossing C, the end of cycle ``close(C)``
     - the ``clk_link`` edge of the transfer of C's last candidate
     - 27 core cycles
   * - readout latency
     - the edge of the accept's transfer on ``cmd_*``
     - the edge of the transfer of the frame's header on ``ro_*``
     - 15 core cycles

The trigger latency in cycles is the time between the two edges divided by
the core period, rounded up.

Resets and modes
----------------

Core reset
~~~~~~~~~~

``rst_core_n`` is asserted asynchronously and released through a reset
synchronizer. It must stay low for at least four cycles of each clock. A core
reset alone clears the whole core domain, partitions included, but not the
SRAM contents. While it is low, and until cycle 0, ``hitK_ready``,
``cmd_ready`` and ``ro_valid`` are low. The partitions' reset is released
through registers, and ``cmd_ready`` and ``hitK_ready`` rise together in
cycle 0, once the release has reached every partition. After a core reset the
partitions start as after a resynchronization at crossing 0, with their run
enables at 0.

A core reset also stops the link side of the trigger FIFO without resetting
it asynchronously. ``trg_valid`` falls on a ``clk_link`` edge, at the latest on
the fourth rising edge of ``clk_link`` after the fall of ``rst_core_n``, an entry being sent is cut
short, and no candidate that was not written before the reset is ever sent.
The link side stays idle until the core domain has left reset. The entries
waiting in the FIFO are lost, a frame partly sent on ``ro_*`` is cut short,
and a configuration packet whose data word was not transferred before the
reset is discarded. A table write whose data word was transferred before the
fall of ``rst_core_n`` is carried out; one that Run enable would drop may be
carried out or dropped.

Link reset
~~~~~~~~~~

``rst_link_n`` is asserted asynchronously and released through a reset
synchronizer. It must stay low for at least four cycles of each clock. A link
reset alone clears the link side of the trigger FIFO, and ``trg_valid`` is low
while it is low. The core side judges crossing C's entry at the end of cycle
``close(C) + 14``. An entry judged from four cycles after the fall of
``rst_link_n`` until four cycles after its release is dropped and its
candidates are counted in ``candidate_drops``. Entries judged earlier that are
still waiting in the FIFO are lost and not counted, but one judged in the four
cycles after the fall may be dropped and counted instead. An entry judged five
cycles after the release is either dropped and counted or sent, and later ones
are sent as usual.
The reset must stay low for at least four cycles of each clock, because a
shorter pulse may leave stale entries.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Description
   * - functional (``func``)
     - 0
     - 0
     - Normal operation
   * - scan shift (``shift``)
     - 1
     - 1
     - Both clock ports carry the same 25 MHz shift clock

In test mode the reset synchronizers are bypassed by their reset ports.
Every clock gate is open while ``scan_en`` is high; in a capture cycle
(``scan_en`` 0, ``test_mode`` 1) each gate follows its functional enable. There are eight scan chains at the top; chain k runs
from ``scan_in[k]`` through chain k of ``u_part0`` to ``u_part3`` and the top's
own segment k to ``scan_out[k]``. Each partition has eight chains of its own
between its ``scan_in`` and ``scan_out``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Hit of the closing crossing and the close
     - Cannot meet: such a hit is late at the ports
   * - Hit of the new crossing and the close
     - The hit becomes slot 0 of the new crossing
   * - Two hits of one crossing in consecutive cycles
     - Slots in transfer order; the fifth is an overflow
   * - Accept and a bank write in the same cycle
     - The write goes first, and the read waits one cycle
   * - Accept for a crossing near its close
     - See Serving an accept
   * - Table write and a table read
     - The write has priority; reads cannot occur while quiet
   * - Table write in run state
     - Dropped and counted in ``other_drops``
   * - Full accept queue
     - The new accept is dropped and counted in ``accept_drops``
   * - Full trigger FIFO
     - The whole crossing is dropped and counted in ``candidate_drops``
   * - Lane readout FIFOs
     - Cannot overflow: at most two accepts are outstanding
   * - Resynchronization and hits in flight
     - Hits of the first D new crossings are dropped and counted; entries
       emptied without a write
   * - Resynchronization and queued accepts
     - Accepts before it that were not sent are dropped and counted
   * - Resynchronization and accepts sent
     - One record each, empty and flagged unless written since
   * - Resynchronization inside a configuration packet
     - Cannot occur: the packet's words are address and data
   * - Core reset and the trigger link
     - See Core reset
