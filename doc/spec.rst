==========================
GERBERA-MQE specification
==========================

GERBERA-MQE is the mass-quote engine of an options matching chip, built on
ASAP7 with the restricted cell list and clocked at 900 MHz. A market maker
sends one message that replaces its quotes on many option series at once. For
each series the engine finds the maker's old quote, takes it out of the book,
crosses the new bid and ask against the other side and rests what is left.
Every series is answered with an acknowledgment in message order, and fills
and purges leave on a separate report stream.

One engine owns 2,048 series. They are spread over eight identical bank
partitions of 256 series each, and the low three bits of the series number
pick the bank, so consecutive series land in different banks. The top level
parses the messages, steers the entries to their banks, puts the results back
into message order and merges the reports. A slow register ring on its own
clock carries the price bands, the maker enables and the hash seeds.

The chip carries four engines, one per product group. This document covers
one engine. What is seen at the ports and registers, with the outcome of every
case where requests meet, is given in the Interface document.


Levels, clocks and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Name
     - What it is
   * - ``mqe_engine``
     - Top level, one instance, routed with eight placed partitions
   * - ``mqe_bank``
     - Bank partition, hardened once and placed as ``u_bank0`` to ``u_bank7``
   * - ``core_clk``
     - Main clock, 1.111 ns (900 MHz) in ``func``, 10 ns in ``shift``
   * - ``ring_clk``
     - Register ring clock, 10 ns, asynchronous to ``core_clk``
   * - ``core_rst_n``, ``ring_rst_n``
     - One active-low reset per clock domain
   * - ``func``, ``shift``
     - Functional mode, and scan shift at 100 MHz

The core targets are met at SS, 0.63 V, 100 C for setup, with 33 ps setup
uncertainty, and at SS and FF for hold, with 8 ps hold uncertainty. A core
register-to-register path therefore has 1.078 ns.


How a message flows
===================

A message is one header beat followed by entry beats on the 256-bit ``in_``
stream. The header carries the maker and the quote count. Each entry beat
carries two 128-bit series entries, so a message of ``N`` quotes has
``ceil(N/2)`` entry beats. The engine handles an entry in this order:

1. The beat is registered at the west edge (``in_`` stage).
2. It moves to a holding register in the middle of the spine, where it is
   decoded and waits for credits and tags.
3. The parse register next to it takes the beat, gives each entry a window
   tag and picks its bank.
4. The entry is written into the two-entry queue beside its bank.
5. The bank takes it through its pipeline (S0 to S7) and presents the result
   on ``res_`` from S6.
6. The result is written into the 32-entry acknowledgment window.
7. The window releases results in tag order, two a beat, into the ``ack_``
   stage at the east edge.

Reports take a separate path. Each bank queues its fill and purge reports,
and a chain of merge hops along the spine carries them to the ``rpt_`` stage
at the east edge.

The table gives the cycle in which an entry reaches each register when nothing
waits. Cycle 0 is the cycle in which the entry is in the parse register.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Register
     - Cycle
     - Place
   * - ``in_`` stage
     - -2
     - West edge
   * - Holding register
     - -1
     - Middle of the spine
   * - Parse register (tag allocated)
     - 0
     - Middle of the spine
   * - Fan-out queue (drives ``ent_``)
     - 1
     - Beside the bank's ports
   * - S0, bank input register
     - 2
     - Bank
   * - S1 to S6
     - 3 to 8
     - Bank, S6 drives ``res_``
   * - Window
     - 9
     - Middle of the spine
   * - ``ack_`` stage
     - 10
     - East edge

An acknowledgment is therefore presented on ``ack_`` about 13 cycles after its
beat was taken on ``in_``. This figure is not a requirement. The limits that are
checked are the bank latency, the series spacing and the throughput, all
derived under Budgets and margins.


Top units
=========

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``mqe_ingress``
     - ``in_`` stage at the west edge, holding register and parse register in
       the middle of the spine, header and entry beat tracking, maker enable
       check, credit and tag checks, tag allocation and steering of both
       entries of a beat
   * - ``mqe_fanout``
     - Drives the two steered entries along the spine, holds a two-entry queue
       beside each bank and returns a credit for every entry a bank takes
   * - ``mqe_ack_seq``
     - 32-entry window indexed by tag, written from the eight ``res_`` buses
       and from the ingress, released in order two a beat on ``ack_``
   * - ``mqe_report_merge``
     - Two merge hops along the spine, each serving two columns of banks,
       with a registered ready at every input, ending in the ``rpt_`` stage
   * - ``mqe_ring_node``
     - The top's ring node, with the maker enable table for 256 makers and
       ``ring_in_ready``
   * - ``mqe_reset_sync``
     - One reset synchronizer per clock domain, bypassed by ``scan_mode``,
       followed by a short register pipeline to each bank

Ingress
-------

The ``in_`` stage holds up to two beats, and ``in_ready`` is driven from a
register there. The decision to take a beat is made about 400 um away in the
middle of the spine and cannot reach the west edge and the port in the same
cycle. The ``in_`` stage therefore hands beats over a hop with a registered
ready to a holding register, which also holds up to two beats. With room for
two beats at each end, a ready that is one cycle old costs no throughput.

The holding register tracks whether its beat is a header or an entry beat.
A header loads the maker and the count and takes no tag. A count of 0 means the
next beat is again a header. Every following entry beat carries two entries,
and with an odd count the second entry of the last beat is ignored. Tags are
handed out in message order, 0 to 31 and around, starting from 0 after a core
reset, one to every entry that gets an acknowledgment. The ignored half of a
beat takes none.

The maker enable is looked up in the top node's shadow once, when the header
is taken, and holds for the whole message. A disabled maker's entries are
written straight into the window with status DISABLED and never reach a bank,
so they need no credit. Any other entry needs a credit of its bank. An entry
beat is taken into the parse register only when the credits for every bank it
needs are there (two when both entries go to one bank) and a tag is free for
each of its entries. A credit or tag returned in the previous cycle counts.

The message decoder that drives ``in_`` is reset by the same ``core_rst_n``.
It drops a message that a core reset interrupts and starts again with a
header. The engine relies on this because ``in_`` carries no marker that tells
a header from an entry beat, and the ingress takes the first beat after a core
reset as a header.

Fan-out and credits
-------------------

The parse register drives both steered entries along the spine. Each bank has
a two-entry queue beside its ports, which writes the entries addressed to it
in beat order and presents the oldest on ``ent_``. A pop (``ent_valid`` and
``ent_ready`` both high) is registered beside the queue and counted back into
the bank's credit counter at the parse register in the next cycle. Each bank
has two credits, one for each queue place.

Acknowledgment window
---------------------

The window has one place per tag, each holding a 48-bit acknowledgment and a
valid bit. Every bank result is written into the window, and so is every
DISABLED answer. Up to eight results and two DISABLED answers can arrive in one
cycle. The window releases the oldest results in tag order, up to two a beat,
into the ``ack_`` stage in the cycle after they were written. The number
released is registered and counted back as free tags in the next cycle.

There is no direct load from ``res_`` into the ``ack_`` stage. A result from
``u_bank0`` or ``u_bank4`` would cross about seven eighths of the spine in one
cycle on that path. The window costs one cycle, which the window budget
absorbs.

The ``ack_`` stage at the east edge holds up to two beats, and the window sees
only its registered ready. This keeps the 500 ps outside budget of
``ack_ready`` off the 400 um path to the window.

Report merge
------------

The merge chain runs west to east in two hops. The west hop sits in the
spine between the first two columns and takes the reports of ``u_bank0``,
``u_bank1``, ``u_bank4`` and ``u_bank5``. The east hop sits between the last two
columns and takes the west hop's output and the reports of ``u_bank2``,
``u_bank3``, ``u_bank6`` and ``u_bank7``. Each hop writes a two-entry queue, and
the east hop feeds the ``rpt_`` stage at the east edge, which holds up to two
reports. Two hops rather than one a column keep the chain short, and no bank is
more than about 150 um from its hop. The ready to each input is a registered grant, given a
cycle ahead when the queue will have room. Grants rotate among the waiting
inputs, so no bank waits forever. Each hop is a queue, so the reports of one
bank stay in order. The order between banks is set by the chain and carries
no meaning.

Top ring node
-------------

The top node holds eight 32-bit maker enable words, one bit a maker, and the
commit register. Its core side gives the 256 enable bits to the ingress. It
also drives ``ring_in_ready``, which is high exactly while every node of the
engine is out of ring reset. The ring is described under Register ring.


Bank units
==========

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - Input register
     - Holds two entries, each with its index set computed ahead of the
       register from (maker, series row, active seed)
   * - Issue control
     - Free-running issue toggle, same-series wait and report queue
       reservation
   * - Index
     - Two 256x64 macros, four 32-bit ways a set, addressed by set
   * - Slot store
     - Four 256x128 macros, macro ``n`` holding way ``n`` of every set
   * - Book
     - ``BOOK_MACROS`` 256x128 macros addressed by series row, two levels of
       one side in each
   * - Pipeline
     - S0 to S7, replace, cross and insert, with bypasses of row, set and slot
   * - Report queue
     - Five records, each with room for one entry's ``BOOK_LEVELS + 2``
       reports, read out one report a cycle onto ``rpt_``
   * - Clear sequencer
     - Writes zero to all 256 index sets and book rows after a core reset
   * - Ring node
     - ``BAND``, ``SEED`` and ``COMMIT`` registers, hold registers, commit
       handshake and the core-side shadows

Every macro is single ported and sits behind a wrapper (``mqe_sram_256x128``,
``mqe_sram_256x64``) with separate read and write enables. The wrapper asserts
in simulation that read and write are never high in the same cycle.

A bank has no port that tells it its own number. The top steers the entries
and the ring addresses nodes by hop count, so one abstract serves all eight
instances.


Function of one entry
=====================

A bank handles its entries as if one at a time, in the order they arrive on
``ent_``. Let the entry carry maker ``m``, series ``s``, bid ``(pb, qb)`` and
ask ``(pa, qa)``. A side is present when its quantity is non-zero. The index
has a hit when a valid way of the set holds maker ``m`` and row ``s[10:3]``.

1. If ``qb`` and ``qa`` are both 0, the entry is a cancel. Every level of maker
   ``m`` is removed from both sides and the way is freed on a hit. The status
   is CANCELLED and there are no reports.
2. If both sides are present and ``pb >= pa``, the status is BAD_QUOTE and
   nothing changes.
3. If there is no hit and all four ways of the set are valid, the status is
   SET_FULL and nothing changes.
4. Every level of maker ``m`` is removed from both sides, without a report,
   and each side is packed.
5. Let ``bb`` and ``ba`` be the best bid and ask after step 4. The entry is
   rejected by the band if the bid is present, the ask side is not empty and
   ``pb > ba + band``, or if the ask is present, the bid side is not empty and
   ``pa + band < bb``. The sums are taken in 25 bits. On a rejection the levels
   removed in step 4 are reported as BAND_PURGE (bid first), the way is freed
   on a hit, the book keeps the row after step 4 and the slot is not written.
   The status is BAND_REJECT.
6. The bid crosses if it is present, the ask side is not empty and
   ``pb >= ba``. The ask crosses if it is present, the bid side is not empty
   and ``pa <= bb``. At most one side can cross, because ``pb < pa`` and the
   book itself is never crossed. The
   crossing side walks the contra levels in rank order while the level crosses
   and its remainder is non-zero. Each step fills ``min(remainder, level
   quantity)``, reports a FILL and reduces both. A level left at 0 is removed.
7. Each present side with a remainder ``r > 0`` is inserted, bid first, then
   ask. Its rank is the number of levels on that side with an equal or better
   price. If the rank is ``BOOK_LEVELS`` the side does not rest and the status
   becomes NOT_RESTED. Otherwise, on a full side, the worst level is pushed out
   with a PUSH_OUT report, and the new level ``(price, r, m)`` is inserted at
   its rank.
8. On a hit the way is kept. Otherwise the lowest-numbered invalid way is
   allocated and written with maker, row and valid. The slot of that way is
   written with the entry's 128 bits. The status is ACCEPTED, or NOT_RESTED
   from step 7.

The acknowledgment carries the status, the series, ``prev`` (the hit) and
``filled``, the sum of this entry's fill quantities. Only one side fills, so
``filled`` fits 32 bits.

A quote that is filled to zero or pushed out keeps its way until its maker's
next entry on that series. Ways are freed only by a cancel or a band rejection,
and both remove all of the maker's levels on the series. A maker therefore has
at most one level on each side of a series, and has none unless it holds a
way there.

.. list-table:: Status codes
   :header-rows: 1
   :widths: 8 20 72

   * - Code
     - Name
     - Meaning
   * - 0
     - ACCEPTED
     - Accepted, every present side filled or rested
   * - 1
     - NOT_RESTED
     - Accepted, but a present side's remainder ranked below a full side and
       did not rest
   * - 2
     - CANCELLED
     - Both quantities were 0, the maker's levels on the series were removed
   * - 3
     - DISABLED
     - The maker is disabled, answered by the ingress without a bank
   * - 4
     - BAD_QUOTE
     - Both sides present with bid at or above ask, nothing changed
   * - 5
     - BAND_REJECT
     - Outside the band around the contra best, the maker's quote was purged
   * - 6
     - SET_FULL
     - New (maker, series) pair and no free way in its index set

An entry makes at most ``BOOK_LEVELS`` fills and two purges, so at most
``BOOK_LEVELS + 2`` reports (6 at the planned 4 levels). The reports of an
entry are either band purges (bid, then ask), or fills in level order
followed by push-outs (bid side, then ask side).

Example
-------

Take series 0x123, which lives in bank 3 at row 0x24, with the default band of
256 ticks. The ask side holds 100 x 10 (maker 3), 101 x 5 (maker 4) and
102 x 8 (maker 5), and the bid side is empty. Maker 7 holds no way there and
sends a bid of 101 x 30 with no ask.

The band passes (101 is not above 100 + 256). The bid crosses at 100 and
fills 10 against maker 3, then 5 against maker 4 at 101, and stops at 102.
Both asks are left at 0 and removed. The remainder 15 rests as the best bid,
and a free way is allocated.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 12 12 14 14 14

   * - Output
     - kind
     - index
     - maker
     - contra
     - price
     - quantity
     - other
   * - Report
     - FILL
     - 0
     - 3
     - 7
     - 100
     - 10
     - 0
   * - Report
     - FILL
     - 1
     - 4
     - 7
     - 101
     - 5
     - 0

The acknowledgment is ACCEPTED, series 0x123, ``prev`` 0, ``filled`` 15.


Bank pipeline
=============

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - S0 accept
     - Head of the two-entry input register, set already computed. On an
       issue cycle all macros are read, index and slot at the set, book at the
       series row.
   * - S1 match
     - Set merged with the bypass from S3, S5 and S7. Four ways compared,
       hit or lowest free way chosen, SET_FULL decided. Book row taken into the
       S2 register from the macros or from the S7 register.
   * - S2 remove
     - Book row from the S2 register or from the S6 register. Maker's levels
       removed and sides packed, band checked, way freed on a cancel or band
       rejection. Slot of the hit way selected (4:1).
   * - S3 cross A
     - New prices compared with every contra level, running contra quantities.
   * - S4 cross B
     - Fill quantities and remainder, emptied levels removed. The fill part
       of the entry's report record (the contra levels before the fills, or
       the purged levels of a band rejection) is written.
   * - S5 insert
     - Remainder ranked and inserted, push-out or NOT_RESTED.
   * - S6 carry
     - Final row, set and slot registered, result presented on ``res_``,
       push-out part of the record written and the record completed. Bypass
       source.
   * - S7 write
     - Book row, index set and slot written in one cycle.

Issue and stalls
----------------

A bank issues from S0 only on the cycles in which a free-running toggle is
high. The toggle starts from a fixed value at core reset and then never stops.
Every macro is therefore read on an issue cycle (S0) and written seven cycles
later (S7), on the opposite phase, so reads and writes never meet. A rule that
only spaced issues by at least two cycles would not be enough (issues at 0, 3,
5 and 7 put a read on the cycle of the first write).

The head entry issues on an issue cycle unless one of two stalls holds.

* Same series one slot behind. If the entry issued on the previous issue cycle
  (now in S2) has the same series, the head waits one issue slot. It then
  takes the row from that entry's S6 register.
* Report queue reservation. Every issued entry reserves one record of
  ``BOOK_LEVELS + 2`` reports until the record has been read out. The head
  issues only while fewer than five records are reserved, so the queue has
  room for the worst case of every entry in flight and of the new one.

Entries in flight are always an even number of stages apart, because they issue
on one phase of the toggle.

Bypasses
--------

A later entry reads the macros before older entries have written, and the
bypass paths below make the result equal to handling the entries one at a
time. The issue control compares the new entry's series, set and pair with the
entries in S2, S4 and S6 when it issues, and registers the selects. When
more than one older entry matches, the youngest one wins.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - State
     - Path
     - Case
   * - Book row
     - S6 register into S2
     - Same series issued two slots ahead, or one slot ahead after the
       one-slot wait
   * - Book row
     - S7 register into the S2 register
     - Same series issued three slots ahead, which writes in the cycle after
       this entry read
   * - Index set
     - S3, S5 and S7 registers into S1
     - Same set issued one, two or three slots ahead. Every way change is
       decided by S2 (allocation in S1, free in S2), so the S3 register
       already holds the final set. The whole set is taken from the youngest
       match.
   * - Slot
     - S5 and S7 registers into S2, beside the 4:1 select of the hit way
     - An older entry of the same (maker, series) pair issued two or three
       slots ahead that writes its slot. A slot's content is that entry's
       quote, known from S0, so the bypass takes its quantities straight from
       the entry registers. One slot ahead can't occur, because of the
       same-series wait. Selecting the way in S2 rather than S1 keeps the S1
       match path near 750 ps.

An entry four or more slots behind reads the macros after the older entry has
written, and needs no bypass. Two entries of one series can't be one slot
apart in flight, so the S6 and S7 row paths never match together.

The row bypass gives the series spacing. The table shows entry B of the same
series arriving right behind entry A.

.. list-table::
   :header-rows: 1
   :widths: 12 11 11 11 11 11 11 11 11

   * - Cycle
     - t
     - t+1
     - t+2
     - t+3
     - t+4
     - t+5
     - t+6
     - t+7
   * - A
     - S0
     - S1
     - S2
     - S3
     - S4
     - S5
     - S6
     - S7
   * - B
     - waits
     - waits
     - waits
     - waits
     - S0
     - S1
     - S2
     - S3

B could issue at t+2 but waits one slot because A is then in S2. At t+6 B's
S2 takes the row from A's S6 register. A starts crossing (S3) at t+3 and B at
t+7, four cycles apart, and their results appear on ``res_`` at t+6 and t+10.

For the band check in S2, note that the maker holds at most one level a
side. The best price after removal is therefore level 0, or level 1 when level
0 is the maker's own, and both band sums can be formed in parallel with the
removal.

Report queue
------------

The queue holds five records, ``5 * (BOOK_LEVELS + 2)`` reports or 30 at the
planned 4 levels. A record keeps the levels that its reports are made from
(price, quantity and maker) rather than whole 128-bit reports, and the reports
are formed as the record is read. Records are read in order, one report a
cycle, skipping positions that hold no report. On an issue cycle the entries in
S2, S4 and S6 still hold their records, and the new entry needs one more, so
four records are the least that can issue at the full rate. A record is only
freed once its reports have left, one a cycle, so with four records a steady
load of about one report an entry already stalls issue: the bank bench's
workload measured 484 series per 1,000 cycles with four records and 499 with
five. A fifth record costs about 900 cells. A deeper queue would not raise the
sustained rate further, because ``rpt_`` carries one report a cycle for the
whole engine while ``in_`` brings up to two entries a cycle. A bank sends its
reports in entry order.


Formats
=======

Fields are listed MSB first. The package ``mqe_pkg`` holds the same layouts as
SystemVerilog types.

Series entry (128 bits)
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Field
     - Bits
     - Meaning
   * - ``series``
     - 127:117
     - Series, bank ``series[2:0]``, book row ``series[10:3]``
   * - ``flags``
     - 116:112
     - Carried into the slot, otherwise ignored
   * - ``bid_price``
     - 111:88
     - Unsigned ticks
   * - ``bid_qty``
     - 87:56
     - Unsigned, 0 when there is no bid
   * - ``ask_price``
     - 55:32
     - Unsigned ticks
   * - ``ask_qty``
     - 31:0
     - Unsigned, 0 when there is no ask

A header beat carries the maker in ``in_data[7:0]`` and the quote count (0 to
255) in ``in_data[15:8]``. The rest is ignored. An entry beat carries the first
entry in ``in_data[127:0]`` and the second in ``in_data[255:128]``.

The top hands an entry to a bank as ``bank_entry_t`` (141 bits): tag [140:136],
maker [135:128] and entry [127:0]. The bank answers with ``bank_result_t`` (53
bits): tag [52:48] and acknowledgment [47:0].

Acknowledgment (48 bits)
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Field
     - Bits
     - Meaning
   * - ``status``
     - 47:44
     - Status code
   * - ``series``
     - 43:33
     - The entry's series
   * - ``prev``
     - 32
     - The index held a way for (maker, series) when the entry was handled,
       0 for DISABLED
   * - ``filled``
     - 31:0
     - Sum of this entry's fill quantities, 0 when rejected or cancelled

Report (128 bits)
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Field
     - Bits
     - Meaning
   * - ``kind``
     - 127:124
     - 1 FILL, 2 PUSH_OUT, 3 BAND_PURGE
   * - ``series``
     - 123:113
     - The entry's series
   * - ``maker``
     - 112:105
     - Maker of the resting level
   * - ``contra_maker``
     - 104:97
     - The entry's maker for a FILL, otherwise 0
   * - ``side``
     - 96
     - Side of the resting level, 0 bid, 1 ask
   * - ``price``
     - 95:72
     - Price of the resting level
   * - ``quantity``
     - 71:40
     - The fill quantity for a FILL, otherwise the level's remaining quantity
   * - ``other_quantity``
     - 39:8
     - For a FILL the resting quantity left after the fill, for a PUSH_OUT 0,
       and for a BAND_PURGE that side's quantity as last sent (from the slot)
   * - ``index``
     - 7:5
     - Position among the entry's reports, 0 first
   * - ``tag``
     - 4:0
     - The entry's window tag

Book level and row
------------------

A level is 64 bits and holds one resting quote: price [63:40], quantity [39:8]
and maker [7:0]. It is empty when the quantity is 0. Levels are kept in price
order and then in time order, so two makers at one price take two levels, and
valid levels are packed ahead of empty ones.

A book row holds ``BOOK_LEVELS`` bid levels and then ``BOOK_LEVELS`` ask
levels, 512 bits at 4 levels. Book macro ``k`` holds levels ``2k`` (bits
[63:0]) and ``2k+1`` (bits [127:64]) of one side. Macros 0 to
``BOOK_MACROS/2 - 1`` hold the bid side and the rest the ask side, with
``BOOK_MACROS = 2 * ceil(BOOK_LEVELS / 2)``. The address is the series row.
With an odd ``BOOK_LEVELS`` the upper half of each side's last macro is unused.

Index way and slot
------------------

A way is 32 bits: valid [31], maker [30:23], row [22:15] and spare [14:0],
which is written 0. Index macro 0 holds ways 0 (bits [31:0]) and 1 (bits
[63:32]), and index macro 1 holds ways 2 and 3. The address is the set::

   set = row ^ {maker[4:0], maker[7:5]} ^ seed

For one maker, different rows give different sets, and for one row, different
makers give different sets. Slot macro ``n`` holds the 128-bit quote of way
``n`` at the same set address, and the slot number is ``set * 4 + way``. A slot
holds the maker's last accepted entry as sent. Only its two quantities are read
back, for the ``other_quantity`` of a band purge. Only the book says what still
rests.

Ring frame (48 bits)
--------------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Field
     - Bits
     - Meaning
   * - ``hop``
     - 47:44
     - Nodes still to pass before the target, decremented by every node
   * - ``op``
     - 43:42
     - 0 write, 1 read, 2 response, 3 no operation
   * - ``addr``
     - 41:32
     - Register address in the target node
   * - ``data``
     - 31:0
     - Write data, or the value read in a response


Register ring
=============

Every node is one ``ring_clk`` register stage. A node passes every frame to
the next with its hop decremented by one (mod 16). It acts on a valid frame
whose hop is 0 at its input. A write updates the register, and a read leaves
as a response (op 2) carrying the register value, or 0 for an unknown address.
Responses and no-operation frames pass unchanged apart from the hop. A node in
ring reset drops every frame.

The ring runs from the top node through the south row west to east and back
through the north row east to west, then through the top's output register to
``ring_out_``.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Node
     - Hop
     - Registers
   * - Top node
     - 0
     - ``MAKER_EN`` words, ``COMMIT``
   * - ``u_bank4`` to ``u_bank7``
     - 1 to 4
     - ``BAND``, ``SEED``, ``COMMIT``
   * - ``u_bank3`` to ``u_bank0``
     - 5 to 8
     - ``BAND``, ``SEED``, ``COMMIT``

A frame with hop 9 to 15 addresses no node. A frame leaves on ``ring_out_``
10 ring cycles after it was taken, with its hop decremented nine times.

.. list-table:: Bank node registers
   :header-rows: 1
   :widths: 12 18 18 52

   * - Address
     - Name
     - Reset value
     - Function
   * - 0x000
     - ``BAND``
     - 0x00000100
     - Price band in ticks, bits [23:0]. Bits [31:24] read 0.
   * - 0x001
     - ``SEED``
     - 0x00000000
     - Hash seed, bits [7:0]. Bits [31:8] read 0.
   * - 0x002
     - ``COMMIT``
     - 0
     - A write commits the node's registers. Reads 0.

.. list-table:: Top node registers
   :header-rows: 1
   :widths: 16 18 18 48

   * - Address
     - Name
     - Reset value
     - Function
   * - 0x000 to 0x007
     - ``MAKER_EN``
     - 0x00000000
     - Word ``k``, bit ``j`` enables maker ``32k + j``. All makers are
       disabled after ring reset.
   * - 0x008
     - ``COMMIT``
     - 0
     - A write commits the node's registers. Reads 0.

Commit
------

The core never uses the ring registers directly. It uses shadow copies that
are loaded by a commit, which crosses into ``core_clk`` as a qualified
crossing with a four-phase handshake. On a commit the node copies its
registers into hold registers and raises a commit valid level. The core side
synchronizes it through ``mqe_sync``, loads its shadows from the hold
registers, pulses ``core_commit_done`` and raises an acknowledge level. The
node drops valid when it sees the acknowledge, and starts its next commit only
when both levels are low again. The hold registers are constant while valid is
high, so only the two levels cross on synchronizers.

A commit is started by a ring write to ``COMMIT`` and by a request from the
core, a level that the core raises after its reset ends and drops when the
commit has landed. Both wait while the node's previous commit is still in its
handshake, and one commit may then serve both. The registers are copied when
the commit starts, one ring cycle after the node takes the ``COMMIT`` frame.

The core loads the shadows within 4 core cycles (4.4 ns) of the valid level
rising, inside the next ring cycle. The whole handshake takes about 7 ring
cycles. A commit at hop ``h`` with the node idle has therefore landed within
``h + 2`` ring cycles of the cycle in which the frame was taken on
``ring_in_``, and a second commit of the node that follows within 7 ring cycles
lands up to 7 ring cycles later. Every commit has landed 20 ring cycles after
its frame was taken.

The band and the maker enables take effect when the commit lands. A new seed
goes only into the seed shadow, and becomes the active seed at the bank's next
clear, because quotes stored under the old hash could not be found again.

A ring reset drops the valid level and any pending commit, and never loads
the shadows by itself. The hold registers have no reset, so a commit that the
core sees before the ring reset still hands it a whole, stable value. A
commit whose handshake is in progress when a core reset ends is completed
after the reset, and it serves as the commit that the core requests.


Reset and clear
===============

Both resets are asynchronous, active low, at the top. Each passes its own
reset synchronizer (``mqe_reset_sync``) and reaches the banks through a short
register pipeline, so the banks see resets that are synchronous to their
clocks. The synchronized reset reaches every unit and every bank through two
register stages, so all of them leave reset in the same cycle. Every other flop
has a synchronous reset or none. Only valids, pointers, counters and state are
reset, and datapath registers are not. Both clocks must run at all times,
during reset too, and each reset must be held for at least 16 cycles of its
own clock.

``in_ready``, ``ack_valid``, ``rpt_valid``, ``ring_in_ready`` and
``ring_out_valid`` are gated with the first register of their reset pipeline
(``core_rst_spine_n`` or ``ring_rst_spine_n``). They go low at the first edge
of their clock after the reset is asserted, one edge before the logic behind
them is reset. A beat or frame taken in on that edge is lost with everything
else in flight, and one that leaves on that edge is whole. The bank's outputs
go low within three cycles.

Core reset alone
----------------

Everything in flight in the core domain is dropped without an acknowledgment or
a report. This covers the ``in_`` stage, the parse register, the queues, the
bank pipelines and report queues, the window, the merge chain and the output
stages. Credits return to two a bank and the tag counters to 0. The maker
enable, band and seed shadows and the active seeds return to their defaults.
The ring domain carries on, and its registers keep their values.

When the reset ends, each bank clears its 256 index sets and 256 book rows,
one address a cycle, and raises its commit request. Its ``ent_ready`` stays low
until the clear has finished and the commit has landed. The seed shadow then
becomes the active seed. The slot store is not cleared, because a slot is read
only through a valid way.

The top raises its own commit request. ``in_ready`` stays low until every bank
has shown ``ent_ready`` high once since the reset and the top's commit has
landed. With the ring running and out of reset, the clear's 256 cycles
outlast the commits, and ``in_ready`` rises 266 ``core_clk`` cycles after
``core_rst_n`` rises. The first beat taken is a header.

Ring reset alone
----------------

The ring registers return to their reset values and frames in the ring are
dropped. ``ring_in_ready`` is low until every node is out of reset, and rises
6 ``ring_clk`` cycles after ``ring_rst_n`` rises. The core's shadows and
active seeds keep their values, and traffic continues without a break. Until
the next commit, a ring read therefore returns the reset value while the core
still uses the value committed before. A core request that arrives during a
ring reset waits until the ring is out of reset, so ``in_ready`` takes longer
to rise when both resets overlap.

When both resets are asserted together, everything starts from its default.
When a ring reset starts after a core reset has ended but before its commit has
landed, the core ends up with either the values that commit had copied before
the ring reset or, through a new commit after it, the ring's defaults. A
``COMMIT`` at every node after the ring reset makes the values definite
again.


Scan and clock gating
=====================

Every functional flop outside the reset synchronizers is a scan flop. The kit
has no scan flop with an asynchronous reset, which is why the design uses
synchronous resets. Chains stay within one clock domain and one level, with at
most 2,000 flops each. ``scan_mode`` bypasses the reset synchronizers so that
the test controls the resets directly. The RTL uses plain flops, which become
scan flops after the floorplan and are stitched by location after global
placement, so that the scan ports can be placed beside the chain ends. Once
the clock tree stands, and before any hold repair, the chains of each level
are stitched again through whole leaf clusters of the tree, west to east, each
chain running north and back south. A link between flops of one leaf driver
sees no clock derate below that driver, so it needs no hold buffer, while a
link between leaves saw the derates on up to 200 ps of separate clock path.
``scan_out`` is tied low in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Chains
     - Clock
   * - ``mqe_bank``
     - 0 to 4
     - ``core_clk``
   * - ``mqe_bank``
     - 5
     - ``ring_clk``
   * - ``mqe_engine`` own logic
     - ``scan_in[4:0]``
     - ``core_clk``
   * - ``mqe_engine`` own logic
     - ``scan_in[5]``
     - ``ring_clk``
   * - ``u_bank<b>``
     - ``scan_in[6+6b+5:6+6b]``
     - As in the bank

Clock gates are the kit's integrated gate (``ICGx3``) behind
``mqe_clock_gate``, with the test enable on ``scan_en``, so every gate is open
during shift. The wide registers that load only with valid data are gated: the
pipeline stage registers by their stage valid, the report queue, window, queue
and input register places by their write enable, and the hold and shadow
registers by the commit. The four slot macros are gated by their chip
enable, since the macro's model draws its clock power on every edge and a
slot macro is enabled on under half of the cycles. The book and index macros
are enabled on nearly every cycle and are not gated. The bank has no
``scan_mode`` port, because it has no reset synchronizer to bypass.


Floorplan
=========

The top is a rectangle of about 2:1. ``u_bank0`` to ``u_bank3`` form the north
row and ``u_bank4`` to ``u_bank7`` the south row, west to east, around a
horizontal spine that holds the top logic. North partitions are placed R0 and
south ones MX, so every partition's port edge faces the spine. Plain channels
between partitions are 10 um wide, under the 12 um limit, and measure 9.96 to
10.01 um once the partitions snap to the placement grid. The spine between the
rows is 80 um high. The parse register, the credit counters and
the window sit in the middle of the spine, so no queue or bank port is more
than half the spine away from them.

The chip's process and voltage monitor has a 30 x 30 um keep-out inside the
spine, between the middle and the east edge. Placement and M1 to M4 routing are
blocked there, and the spine's logic and M1 to M4 routes pass beside it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Ports
   * - West
     - ``in_`` (258 pins)
   * - East
     - ``ack_`` and ``rpt_`` (229 pins)
   * - South
     - Ring, scan, clocks and resets (213 pins), in the three channels
       between the south banks on M5 and M7, so that each pin's buffer
       stands next to it: ring ports in the west channel; clocks, resets,
       scan controls, the top's chains and the western banks' chains in the
       middle one (between ``u_bank5`` and ``u_bank6``); the eastern banks'
       chains in the east one.

In the bank, all ports sit on the south edge of the master, 442 pins on the
edge. The ten macros stand in one orientation with their pins facing west, in
a row along the north edge. The book macros sit in the middle over the crossing
datapath, with a slot pair and an index macro to either side. Each macro has a
channel at its pin edge wide enough for its pins and about five hold buffers an
input. The datapath fills the band between the macros and the port edge.

Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power
only. The bank's grid has M5 and M6 straps and power pins on M6. The top's M7,
M8 and M9 mesh lands on those pins and is fed at the chip's bumps on a 50 um
grid a rail, each modelled as a 16 um pad with feed points on the M9 straps
under it.


Clocking
========

``core_clk`` and ``ring_clk`` enter on the south edge through the channel
between ``u_bank5`` and ``u_bank6`` and are built as trees from the middle of
the spine. The top's tree balances the partition clock pins against the
insertion delay in the partition's timing model. In the bank the macros' clock
pins hang on the same tree as the registers, each through a driver beside a
tree net and one beside its pin. The tree net is picked so that the macro's
late arrival at SS comes 60 ps before the registers' mean arrival (the
mid-point of early and late). The macros want 55 ps of hold on their inputs
and their inputs' paths have over 100 ps of setup slack, so the lead spares
the hold buffers there. A slot macro's clock gate stands beside its clock pin,
after the driver. The gate's delay leaves the slot macros' late arrival 14 to
32 ps after the mean at SS even from the tree's first net (r23), and their
inputs still need no hold buffer.

At the top the ingress registers at the west edge capture ``in_`` with a
0 ps minimum budget, which the early derate on the reference register and the
late derate on the capturing one turn into about 35 ps of hold to find at FF.
Every clock gate of ``u_ingress``, those of the holding registers next to
them included, hangs on the tree like the macros, through a driver beside one
shared tree net, with the mid-point arrival at FF 15 ps before the registers'
mean. The short paths between the two groups and on to the parse register
keep their hold because both groups get the same lead. The skid and main
registers of the report merge's output stage and of its east and west hops
have direct paths between them, so their clock gates hang on one tree net
each, at the mean. Port registers on both sides of a partition boundary, and
at the top's own ports, are checked for skew, within 55.5 ps of the mean (5%
of the period) at every corner.

The two clocks are asynchronous. The only crossings are the commit (valid and
acknowledge levels, each through ``mqe_sync``, and the hold registers) and the
core's commit request, also through ``mqe_sync``. ``ring_in_ready`` stays in
the ring domain.


Budgets and margins
===================

The figures below are derived from the pipeline and the floorplan. Where they
rest on the plan's estimates rather than on a measured run, they say so.

Throughput
----------

A message of 64 series in rotation over at least four banks takes 33 beats,
one header and 32 entry beats. The ideal at the engine is 64 / 33 per cycle,
or 1,939 series per 1,000 cycles. A bank issues on every second cycle, so its
ideal is 500 series per 1,000 cycles. Spread over four banks, each bank gets
64 / 33 / 4 = 0.485 entries a cycle, below its 0.5. A quote that spreads over
fewer banks is limited to 500 per 1,000 cycles for each bank it uses.

The 1,900 series per 1,000 cycles that the engine must reach assume that the
series take their banks in rotation over four or more banks, and that the
rotation runs on from one message to the next. Other orders have no promised
rate. A bank that gets more than one entry every two cycles, or a second
two-entry beat within four cycles, runs out of credit, and the parse register
then waits for every bank. Eight series on each of the eight banks in random
order is such an order.

Bank latency
------------

An entry presented on ``ent_`` in cycle ``c`` is in the input register in
``c+1``. If that is an issue cycle it is in S6 and on ``res_`` in ``c+7``, and
otherwise in ``c+8``. The latency is 7 cycles, or 8 when it waits for the
issue cycle, against the limit of 11, which leaves 3 cycles.

Series spacing
--------------

Two back-to-back replacements of one series issue two slots apart, as shown in
the pipeline table. Their crossing starts and their results are 4 cycles
apart, which is the limit, with no margin. A same-series pair further apart is
not slowed.

Window
------

The window holds a tag from its allocation at the parse register until the
release of its result has been counted back, so that a new beat can take it.
At two tags a cycle, 32 tags allow 16 cycles. The tag is held in:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Register
     - Cycles
   * - Parse register
     - 1
   * - Fan-out queue
     - 1
   * - S0 to S6
     - 7
   * - Window
     - 1
   * - Release count registered and counted at the holding register
     - 1
   * - Subtotal, tag in the parse register again at cycle 11
     - 11
   * - Waiting in the input register behind the other entry of its beat
     - 2
   * - Waiting for the issue cycle
     - 1
   * - Total
     - 14

The ``in_`` stage and the holding register come before the allocation, and the
``ack_`` stage after the release, so none of them counts. The budget closes at
14 of 16 cycles, with 2 to spare. Loading ``ack_`` straight from ``res_`` would
have saved the window cycle, but it is not needed.

Credits
-------

A bank's credit loop is three cycles. The credit is taken at the parse
register (cycle 0), the queue is written (cycle 1), the bank takes the entry
into its input register (end of cycle 1), and the pop is registered beside the
queue and counted by the credit check at the holding register in cycle 2, so a
beat that enters the parse register in cycle 3 can use the credit again. Two credits then carry 2 entries every 3 cycles, more
than the bank's 1 entry every 2 cycles, with a cycle to spare.

Beats that carry two entries for one bank use both credits at once. The second
entry leaves the queue a cycle after the first, so the credits come back in
cycles 3 and 4. Round robin over four banks brings the next such beat for that
bank in cycle 4, exactly in time.

Report queue size
-----------------

Five reservations of ``BOOK_LEVELS + 2`` reports give 30 places at the planned
4 levels and 40 at 6 levels, as derived above. With ``rpt_ready`` held low, a
bank stops issuing once its queue can't take another entry's worst case, and no
report is lost.

Partition port budgets
----------------------

The bank's port budgets follow from the registers and wires that lie outside
each port at the top. We count, at the slow corner, 80 ps for a flop's clock to
output, 50 ps for its setup, 40 ps for a buffer, about 25 ps for a gate and
about 70 ps for 100 um of repeated wire on the top's signal layers. Each budget
is the time spent outside the bank with a tenth added, rounded up to the next
50 ps. The rest of the 1.111 ns period, less the 33 ps uncertainty, is the
bank's. Flat timing across both levels checks them.

.. list-table::
   :header-rows: 1
   :widths: 22 7 9 8 8 46

   * - Ports
     - Dir
     - Outside
     - Share
     - Min
     - What lies outside
   * - ``ent_valid``, ``ent_data``
     - in
     - 250 ps
     - 23%
     - 25 ps
     - Queue register beside the bank (80), head select (30), 50 um of wire
       (35) and a buffer (40), 185 ps
   * - ``ent_ready``
     - out
     - 500 ps
     - 45%
     - 0 ps
     - 50 um of wire (35), the pop gate and its fan-out to both queue places
       and their clock gate enables (230), and the gates' enable check, which
       their earlier clock makes about 150, 415 ps
   * - ``res_valid``, ``res_data``
     - out
     - 800 ps
     - 72%
     - 0 ps
     - Up to 400 um of wire to the window in the middle of the spine, half the
       spine (280), tag match among eight banks and the window place's clock
       gate enable (380), and the gate's setup (50), 710 ps
   * - ``rpt_valid``, ``rpt_data``
     - out
     - 500 ps
     - 45%
     - 0 ps
     - Up to 150 um of wire to the merge hop between the half's two columns
       (105), hop arbitration, grant and queue load (280) and setup (50), 435 ps
   * - ``rpt_ready``
     - in
     - 400 ps
     - 36%
     - 60 ps
     - The hop's ready register (80), the grant's split from its select tree
       over 128 bits (100), 150 um of wire (105) and a buffer (40), 325 ps
   * - ``core_rst_n``
     - in
     - 450 ps
     - 41%
     - 60 ps
     - Last stage of the reset pipeline anywhere along the spine (80), up to
       400 um of wire (280) and a buffer (40), 400 ps
   * - ``ring_*``, ``ring_rst_n``, ``scan_in[5]``, ``scan_out[5]``
     - in, out
     - 5.5 ns
     - 55%
     - 40 ps, 15 ps on ``scan_in[5]``
     - A ring hop of 10 ns gives 4.5 ns inside each node and 1 ns of wire (the
       longest hop, from ``u_bank0`` back to the top's node, is about 500 um)
   * - ``scan_in[4:0]``, ``scan_out[4:0]``
     - in, out
     - 700 ps
     - 63%
     - 30 ps
     - Idle in ``func`` but timed, running to the top's scan ports (400 ps
       outside) over up to 400 um (280)
   * - Every port in ``shift``
     - in, out
     - 4 ns
     - 40%
     - as in ``func``
     - As at the top

The ``res_`` budget leaves the bank 278 ps, so ``res_`` must come straight
from the S6 register. ``scan_en`` is held low in ``func``, and the constraints
set it constant there.

The minimum side of a budget is the earliest time, after the bank's mean
clock arrival, at which a new value can reach the port. A budget of 0 ps has
the bank pad every input path for a top register clocked at the bank's mean
with no delay after it, which no top driver is. The bank's constraints also
count the early derate on its reference register against the late derate on
the capturing one, which flat timing takes back on the clock path that both
share. The minimum budgets therefore come from flat timing of a routed engine
at FF (run r21). For every path through a bank input, the hold slack in the
engine flat is compared with the slack of the same path in the bank alone
with a 0 ps budget. The least difference over all eight banks is what the
top gives, and the budget is that figure less 5 ps, rounded down to 5 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 20 15 35

   * - Ports
     - Flat less alone
     - Budget
     - Fastest driver
   * - ``ent_valid``, ``ent_data``
     - 31 ps
     - 25 ps
     - Queue register and one inverter
   * - ``rpt_ready``
     - 65 ps
     - 60 ps
     - The hop's ready register
   * - ``core_rst_n``
     - 65 ps
     - 60 ps
     - The bank's reset register and one inverter
   * - ``ring_*``, ``ring_rst_n``
     - 46 ps
     - 40 ps
     - The previous node's ring register
   * - ``scan_in[4:0]``
     - 36 ps
     - 30 ps
     - The last flop of the chain before
   * - ``scan_in[5]``
     - 22 ps
     - 15 ps
     - The last flop of the ring chain before

Half of the ``ent_`` paths gain 67 ps or more, and the least figure comes
from the queue registers clocked earliest against their bank. The same
minimum budgets hold in ``shift``, where the same registers drive the ports.
Flat hold timing of the engine with its banks, in both modes at every corner
(``make flat-timing``), is the proof of these budgets, and it must be run
again whenever either level's clock tree changes.

The top's own ports have 450 ps outside on ``in_``, 500 ps on ``ack_`` and
``rpt_`` and 4 ns on the ring in ``func``, and 4 ns on every port in
``shift``, with 0 ps as the minimum on every port.

Spine routing
-------------

The spine's cells are few (about 19,000 cells of the top, about 3,600 um^2 at
0.19 um^2 a cell, in about 64,000 um^2), so it is sized by its wires. Just west
of the middle about 1,000 signals run along the spine: the ``in_`` bus (258),
the two steered entries (about 290), the ``res_`` buses of four banks (216),
the report chain (130) and the ring (98). M4 and M6 give about 2,800
horizontal tracks over the 78 um spine. Beside the keep-out only 48 um of M4
remains, and about 720 signals cross there against about 2,200 tracks. These
counts are estimates from the plan's outline.

Size and outline
----------------

The partition outline follows from the trial synthesis. The core area is
(macro area + placed cell area) / 0.52, with the placed cells including the
hold buffers at the macro inputs. The width ``W`` is then made close to the
height ``H`` plus half the spine's height ``S``, which brings the top near 2:1
with four partitions across and two partitions and the spine down. With the
three 10 um channels counted, the top is exactly 2:1 when::

   4W + 3 * 10 = 2 * (2H + S)    so    W = H + S/2 - 7.5 um

The plan's estimate uses 24,000 placed cells at about 0.19 um^2 each (4,470
um^2) and the ten macros (8 x 1,404 um^2 + 2 x 702 um^2 = 12,640 um^2). That
gives 32,900 um^2 of core and, with a 78 um spine, about 197 x 167 um per bank
and 824 x 412 um (about 825 x 412) at the top. These are estimates, to be
replaced by the figures measured on the trial synthesis and recorded in the run
records. The macros take 38% of the bank's core, so the datapath band below
them is placed at a low density.

The ten macros are 167 um wide in a row, which leaves about 3 um at each
macro's pin edge in a 197 um bank. The macro inputs number 1,252 (138 on each
256x128 and 74 on each 256x64 macro, without the clock). At up to five hold
buffers an input, that is up to about 6,260 cells, which count in the bank's
24,000. Synthesis should therefore aim at about 17,700 cells a bank. Counted
outside, they would have placed a bank near 30,000 cells and the engine near
261,000 against 211,000 (8 x 24,000 + 19,000).

Placed size
-----------

The routed levels of release 1.1 hold the cells below, without taps, fill and
macros, as built in the release run r31 (commit 44b2271). Each kind is counted from the final database by
``make cell-kinds-LEVEL``, which also tells the stage that added each cell.
Release 1.0 (r20) is given beside them.

.. list-table::
   :header-rows: 1
   :widths: 36 11 11 11 11 20

   * - Kind
     - Bank r20
     - Bank 1.1
     - Top r20
     - Top 1.1
     - Added by
   * - Logic, with gates remapped by repair
     - 13,863
     - 13,894
     - 16,728
     - 16,772
     - synthesis, placement, clock tree
   * - Flops
     - 5,721
     - 5,721
     - 7,340
     - 7,340
     - synthesis
   * - Clock gates
     - 18
     - 22
     - 102
     - 102
     - synthesis
   * - Clock buffers, memory clock drivers
     - 412
     - 462
     - 538
     - 820
     - clock tree
   * - Hold buffers
     - 940
     - 126
     - 2,387
     - 2,524
     - clock tree, global route, ECO
   * - Timing repair buffers
     - 1,855
     - 1,920
     - 6,138
     - 3,162
     - placement, clock tree, global route
   * - Repeaters for slew and load
     - 16
     - 18
     - 318
     - 2,669
     - placement, global route, ECO
   * - Port buffers
     - 440
     - 439
     - 629
     - 647
     - placement, global route
   * - Tie cells
     - 68
     - 68
     - 5
     - 4
     - synthesis
   * - Total
     - 23,333
     - 22,670
     - 34,185
     - 34,040
     -

The engine therefore places 8 x 22,670 + 34,040 = 215,400 cells, against
220,849 in release 1.0 and the plan's 211,000 (8 x 24,000 + 19,000). The
bank's hold buffers went at their causes (run records r21 to r25). The
top's went from 1,823 to 334 after its input ports, but it held 2,524 in
all: its ECO judged the paths from the banks with their view arcs derated,
and its tree stage padded the report merge's hops on estimates about 35 ps
tighter than extraction (run r25). The design of release 1.2 (commit
a3d357b, run r33) places 8 x 22,698 + 31,805 = 213,389 cells, with 155 hold
buffers a bank and 965 at the top: flat timing had read the banks' outputs
early because it dropped the wires of the nets they drive, not because of
their views (run r32), so the ECO's derate is gone, and the tree stage
estimates the top's clock wires at their M4 and M5 values. The design of
release 1.3 (commit f453429, run r38) places 8 x 22,695 + 32,312 = 213,872
cells, with 168 hold buffers a bank and 649 at the top, all of the top's
from its ECO but 47 of the tree stage's setup repair and 13 reset delays.
Its 700 pin buffers take the place of the flow's 644 port buffers, their
wires to the logic take repeaters, and its clock tree has 725 buffers where
release 1.2's had 541 (run r37). The top's
timing-driven placement now repairs its final placement only, and its
buffers carry the repeaters' names. The top's repair buffers and repeaters
together came down from 6,456 to 5,831, against the 3,186 that their
routed wires need at the optimum repeater spacing and the 990 that they need
at the slew limit (``make repair-groups-mqe_engine``, run r31). Of the
5,831, 2,678 are slew and load repeaters, which also buffer the fan-out of
the queue and control nets (5,656 loads on the parse-to-queue nets, 7,446 on
``scan_en``), and 3,153 are setup rebuffers of the placement's timing
repair. The saving came from the placement repair pricing the top's long
wires at the M4 and M5 values they are routed on, and from timing-driven
placement keeping only its repair on the final placement (run r23). The
top's clock tree grew from 538 to 820 buffers, because the bank's tree came
out deeper (run r24) and the top balances the bank's clock pins against it.

The top's own logic still synthesizes to 24,235 cells against the 19,000
planned. The top's cells by unit at synthesis, each
unit synthesized with the other units as black boxes (``make synth-units``),
are:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Unit
     - Cells
     - Flops
   * - ``u_ingress``
     - 3,526
     - 1,377
   * - ``u_fanout``
     - 7,350
     - 2,288
   * - ``u_ack_seq``
     - 8,024
     - 1,979
   * - ``u_report_merge``
     - 2,932
     - 788
   * - ``u_ring_node``
     - 2,083
     - 878
   * - Reset synchronizers and spine registers
     - 97
     - 30

The fan-out's sixteen queue entries of a 128-bit series entry and the window's
32 acknowledgment slots with their result notes are flops that the plan's
19,000 did not count in full. The planned size is therefore corrected to about
22,700 placed cells a bank and 33,700 at the top, 215,000 for the engine, with
``BOOK_LEVELS`` at 4. Nothing is padded and no function is cut to reach a
size.

Timing views and repair margins
-------------------------------

Each level's timing views are written by the router from the routed
database, one corner a session, from the functional constraints without
their driving cells. Their clock-to-output arcs take the timer's cell derate
at the level above, and their setup and hold checks hold the level's own
derates already. ``make bound-views-LEVEL`` then times every port bit of
the level twice at each corner, in the routed netlist with its extracted
parasitics (the engine flat, with its banks) and in the router's view under a
wrapper, at each edge of the port's data, three output loads (0.5, 4 and
16 fF) and two clock slews at the clock ports (5 and 40 ps). The netlist is
timed in one session for each load, with the load set before the parasitics
are read, and read once: a second reading in the same session timed the
banks' clock trees about 80 ps late (found after run r33, mended in r34).
Each arc and
check of the view is then moved by the worst difference of that port, edge
and side over the six contexts, less a guard of 0.5 ps, toward the safe
side. Each clock-to-output group is written twice, once moved for early
paths and once for late ones, since the timer takes the earliest of parallel
arcs for hold and the latest for setup. Setup and recovery checks move with
the setup side, hold and removal checks with the hold side. A move of an arc
is divided by the cell derate of the level above (0.95 early, 1.05 late).
The views handed on, and the bank's views that the top is laid out and
signed off against, are the moved ones.

``make port-arcs`` compares every port arc and check of both levels' final
views with their final netlists and sign-off's parasitics, at SS, FF and TT,
in the same six contexts: no figure may be on the optimistic side (an early
arc later, a late arc earlier, a setup or hold check looser than the
netlist's) at SS and FF, and none more than 20 ps pessimistic. TT is shown
for information.

Pins and input drivers
~~~~~~~~~~~~~~~~~~~~~~

The router writes an input's checks from an ideal source at the port, with
the wire from the port to the first cell in the tables and that wire's whole
capacitance on the pin, so a driver ahead of a view counts the wire as a
lumped load on top of the wire's delay in the tables. The raw views' input
checks followed the pin capacitance by about 0.5 ps a femtofarad at SS and
0.3 at FF (``scripts/port_wire_offsets``, run r35). In release 1.2 the
engine's input pins carried up to 32.1 fF, since global placement pulled the
flow's port buffers towards their logic, and its views were up to 5.3 ps
optimistic for hold with BUFx2 drivers and 8.2 ps for setup with BUFx12f.

From release 1.3 every signal pin of the engine has a buffer next to it
(``flow/scripts/pin_buffers.tcl``, found by query over the ports): each
input pin drives one ``BUFx8_ASAP7_75t_R`` and nothing else, and each output
pin is driven by one alone. The buffer and the net between it and the pin
are dont_touch, so no later repair resizes, pads or rebuffers them; they
stand fixed at their pins through global placement, which then pulls the
port logic towards them, and detailed placement legalizes them there. Each
clock port drives the first buffer of its tree alone, which the tree stage
moves next to the pin (``tree_repair.tcl``). The south row of banks sits on
the core's south edge, so the south pins stand in the three channels
between the south banks, on M5 and M7 (``top_pins.tcl``): the ring ports in
the west channel, clocks, resets, scan controls, the top's chains and the
chains of the western banks in the middle one, and the chains of the eastern
banks in the east one. An input pin then carries a few microns of wire and
one cell input, whatever the logic behind it.

The bank's pins carried at most 5.8 fF in release 1.2, whose views stayed on
the safe side with BUFx2 and BUFx12f drivers, and were 0.08 ps optimistic for
setup at FF with BUFx24 (``make test-port-arcs-drivers``, run r37). The bank
keeps its pins as they are; its views, like the engine's, are bounded over
the range of drivers below.

``make bound-views-LEVEL`` times each level with the functional constraints'
driving cell, ``BUFx4_ASAP7_75t_R``, at every output load and clock slew,
and again with ``BUFx2_ASAP7_75t_R``, ``BUFx12f_ASAP7_75t_R`` and
``BUFx24_ASAP7_75t_R`` (the weakest and the strongest buffers of the
restricted list) at 4 fF and both clock slews, in sessions of their own;
each view's arcs and checks move by the worst difference over all these
contexts. ``make port-arcs``, an own check in ``make signoff``, compares the
final views with the netlists and sign-off's parasitics the same way, each
driver in sessions of its own: no figure may be optimistic at SS or FF with
any of the four drivers, and none more than 20 ps pessimistic; TT is shown
for information. A session that cannot run, or a line it cannot read, fails
the check. ``make test-port-arcs-drivers`` builds release 1.2 (commit
8e863fd) again in a folder of its own and must see the check fail on its
engine views with the other drivers and pass them with BUFx4.

The repair margins count from extraction that equals sign-off's: the ECO
and the final parasitics of both levels are extracted in OpenROAD from the
level's DEF with the platform's via resistances (``flow/scripts/extract_rc.tcl``),
as sign-off extracts them. The router's own extraction leaves the vias out
and read hold up to 3.5 ps better at FF and 7.2 ps better at SS than
sign-off's on release 1.1's bank (``scripts/extraction_gap``, run r32). On
the build of commit a3d357b the flow's extraction and sign-off's gave every
path end under 30 ps of hold slack the same slack to 0.01 ps, at SS and FF
and at both levels (run r33). The margins therefore cover what the level
alone cannot see, not a difference of extraction.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Repair
     - Margin
     - Why
   * - Bank, tree stage and ECO
     - 6 ps
     - Flat timing reads hold inside a block 4 to 6 ps worse than the block
       alone (the bank's clock pin driven by the top's tree)
   * - Top, tree stage
     - none
     - Setup alone from release 1.3. On placement estimates the repair gave
       each missing path at least two buffers, sized for the slow corner:
       the 198 ends from ``in_`` that it padded in release 1.2 kept a mean
       of 49.6 ps of hold at sign-off, and with other trees it padded 650 to
       1,190 ends (run r37)
   * - Top, global route
     - none (-1000 ps)
     - Setup alone; estimates there read the top's tree 40 to 100 ps slower
       than extraction (run r13), and even a margin of -0.5 ps padded 100 to
       1,100 ends by the tree's shape (run r37). The resets' removal in
       scan shift is repaired here alone (``reset_release.tcl``)
   * - Top, ECO
     - 3 ps
     - Every hold repair of the top, on the routed wires with sign-off's
       extraction. The top's tree timed flat with the banks' own clock
       networks reads a little differently from the top on the banks' views
       (run r25)

Scan chains
-----------

Five ``core_clk`` chains of at most 2,000 flops hold 10,000 flops a bank. A
plan-level count at ``BOOK_LEVELS`` = 4 gave 7,500 to 8,500 before the RTL: the 512-bit row
registers of S2 to S7 (up to 3,072), the five report records of about 450
bits each (about 2,300), and the entry, set and slot fields carried through the
stages and the input register. The trial synthesis gave 5,721 flops (run r01),
about 1,150 a chain.

Power and IR drop
-----------------

The 3% static drop is shared as 1% in the bank and 2% at the top, because the
drops of the two levels add on the path from the bumps to a bank's cells. At
0.63 V that is 6.3 mV in the bank and 12.6 mV at the top. For IR analysis
each 256x128 macro draws 2.5 mW and each 256x64 macro 1.5 mW, 23 mW a bank
(about 37 mA at 0.63 V) and 184 mW for the engine's 80 macros. The logic's
share comes from the activity of the sustained workload run.

Sign-off measures the workload's power at TT on each final netlist, and
``make power-groups-LEVEL`` sums it by kind of cell and by unit. Sign-off
adds the 23 mW above to what the macros' own views draw, and counts each bank
of the engine at the bank's own figure. A bank on the workload, in mW:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Group
     - Release 1.0 (r20)
     - Release 1.1 (r27)
     - Change
   * - Memories, own views
     - 25.646
     - 18.148
     - -7.498
   * - Memories, the 23 mW for IR analysis
     - 23.000
     - 23.000
     -
   * - Registers
     - 2.812
     - 2.883
     - +0.071
   * - Clock network
     - 1.853
     - 1.848
     - -0.005
   * - Logic
     - 0.851
     - 0.920
     - +0.069
   * - Timing repair buffers
     - 0.869
     - 0.899
     - +0.030
   * - Hold buffers
     - 0.042
     - 0.004
     - -0.038
   * - Port buffers
     - 0.036
     - 0.042
     - +0.006
   * - Bank
     - 55.108
     - 47.744
     - -7.364

The memories' views charge their clock pin on every edge, enabled or not. The
book and index macros are enabled on nearly every cycle of the workload, but a
slot macro is read or written only for the entries of its way, under half of
the cycles in all. Release 1.1 gates each slot macro's clock with its chip
enable (see RTL freeze), which takes the four slot macros from 10.2 to 2.7 mW.
The logic, registers and clock network draw under 6 mW a bank, and the rest
of the registers that load with no clock gate were found to draw about 0.6 mW
over the whole engine, too little to call for a change of the RTL.

SLVT
----

SLVT cells stay at or under 32% of each level's cells, about 7,680 in a bank
of 24,000 and 6,080 in the top's 19,000. They go first to the price compares
and quantity subtracts of S2 to S4, which grow in depth without adder cells.


Sizing with ``BOOK_LEVELS``
===========================

``BOOK_LEVELS`` is the number of levels held on each side, and it moves the
size most. The plan is 4, and the accepted range is 3 to 6. The book takes
``2 * ceil(BOOK_LEVELS / 2)`` macros, so 3 and 4 levels give ten macros a bank
and 5 and 6 give twelve. The value is set from the trial synthesis and first
placement to come nearest 24,000 placed cells and 10 macros a bank, counting
the hold buffers at the macro inputs, and is then left alone. The trial (runs r01 and r03) set it at 4: the bank
synthesized to 19,703 cells, placed at 22,147 and took 173 hold buffers at its
memory inputs and 412 clock buffers, about 22,700 cells against the 19,000 or
so that 3 levels would give, with ten macros either way.

The formats and the report index width (3 bits, up to 8 reports an entry)
hold for every value in the range, and the report queue depth follows its
formula.


Estimates
=========

The outline, the cell counts, the spine routing and the flop count above are
estimates until the trial synthesis and placement replace them. The SRAM
timing model of the kit is typical only (0.7 V, 25 C), so every figure that
rests on a macro path, including the S1 match path near 750 ps, is an estimate
at the slow and fast corners. The kit has no layout for the SRAM macros, so
the layout checks see them as abstracts.

RTL freeze
==========

The RTL is frozen at commit 1ab0d5e. The trial synthesis, the first placement
and routing of both levels and the first whole sign-off of each level called
for two changes after the first RTL (commit ffa3c2c), each with the report line
that called for it in run r05: the top's ports are gated by the first register
of the reset pipeline rather than by the reset synchronizer (crossings), and
the memory wrappers' single-port assertion is armed by the first reset
(gate-level simulation of the top). A later change of function goes in as an
ECO, with the RTL and scripts of the frozen design left as they are.

The outlines that the 52% starting utilization of the partition gives are
195.86 x 155.86 um for ``mqe_bank`` (30,528 um2) and 817.776 x 396.048 um for
``mqe_engine`` (323,878 um2, 2.06:1), from run r03. The limits hold them as
goals on ``die_area_um2``: at most 30,530 um2 for the bank and 323,880 um2 for
the top.

After the freeze the layout flow changed (runs r10 to r18) with the RTL
left alone. Release 1.1 made one change of the RTL, with the same function.
The workload's power by group (``make power-groups-mqe_bank`` on release 1.0)
put 25.6 mW of a bank's 55.1 mW into the macros' own views, and the macro
clock pin takes its energy on every edge whatever the chip enable is. The
line that called for the change was the slot macros' enable activity on the
workload, ``g_slot[0].u_slot.u_macro/ce_in {1.76e+08 0.449}``, with 0.44 for
``g_slot[1]`` and 0 for ``g_slot[2]`` and ``g_slot[3]``. The memory wrapper
therefore takes a ``CLOCK_GATE`` parameter and a ``scan_en`` input, and the
slot macros are clocked through ``mqe_clock_gate`` on their chip enable. The
wrapper's single-port assertion stays on the free clock. Equivalence of the
synthesized bank with its RTL and every bench of both levels passed on the
change.
