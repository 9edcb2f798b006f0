======================
GERBERA-MQE interface
======================

The engine has three streams on ``core_clk`` and the register ring on
``ring_clk``. Messages come in on ``in_`` at the west edge, acknowledgments
leave on ``ack_`` and reports on ``rpt_`` at the east edge, and the ring enters
and leaves on the south edge. The bank partition has the same kind of ports
toward the top, all on the edge that faces the spine. This document gives what
is seen at each of them, and the outcome wherever requests meet.


Transfers
=========

A transfer happens at a rising edge of the port's clock when its valid and
ready are both high. Every signal is sampled and driven on rising edges.

* Outside reset, the engine never lowers a valid it has raised on ``ack_``
  or ``rpt_`` before the transfer, and keeps the data unchanged until then.
  ``ack_valid`` holds as well, so 01 never becomes 11 before the transfer.
  The bank does the same on its ``rpt_``.
* The engine does not need ``in_valid`` or ``ring_in_valid`` to stay high
  until the transfer, and takes nothing while ready is low.
* A ready output (``in_ready``, ``ring_in_ready``, ``ent_ready``) never depends
  on a valid input in the same cycle. An output valid never depends on its
  ready input in the same cycle.
* ``res_`` and ``ring_out_`` have no ready. Every cycle in which their valid is
  high carries one item, which the receiver must take.

``in_`` can take one beat a cycle, ``ack_`` carries up to two acknowledgments
a cycle, ``rpt_`` one report a cycle and the ring one frame a ring cycle.


Engine ports
============

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 10 49

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Handshake and notes
   * - ``core_clk``
     - in
     - 1
     -
     -
     - 1.111 ns in ``func``, 10 ns in ``shift``. Runs at all times.
   * - ``ring_clk``
     - in
     - 1
     -
     -
     - 10 ns, asynchronous to ``core_clk``. Runs at all times.
   * - ``core_rst_n``
     - in
     - 1
     - async
     -
     - Active low. Hold at least 16 ``core_clk`` cycles with the clock running.
   * - ``ring_rst_n``
     - in
     - 1
     - async
     -
     - Active low. Hold at least 16 ``ring_clk`` cycles with the clock running.
   * - ``in_valid``
     - in
     - 1
     - core
     -
     - Beat on ``in_data``
   * - ``in_ready``
     - out
     - 1
     - core
     - 0
     - Engine takes the beat
   * - ``in_data``
     - in
     - 256
     - core
     -
     - Header beat or entry beat
   * - ``ack_valid``
     - out
     - 2
     - core
     - 00
     - Bit 0 for ``ack_data[47:0]`` (older), bit 1 for ``ack_data[95:48]``.
       Only 00, 01 and 11 occur.
   * - ``ack_ready``
     - in
     - 1
     - core
     -
     - Takes every acknowledgment presented
   * - ``ack_data``
     - out
     - 96
     - core
     - none
     - Two acknowledgments
   * - ``rpt_valid``
     - out
     - 1
     - core
     - 0
     - Report on ``rpt_data``
   * - ``rpt_ready``
     - in
     - 1
     - core
     -
     - Takes the report
   * - ``rpt_data``
     - out
     - 128
     - core
     - none
     - One report
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     -
     - Frame on ``ring_in_data``
   * - ``ring_in_ready``
     - out
     - 1
     - ring
     - 0
     - High exactly while every node of the engine is out of ring reset.
       Rises 6 ``ring_clk`` cycles after ``ring_rst_n`` rises.
   * - ``ring_in_data``
     - in
     - 48
     - ring
     -
     - Ring frame
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - 0
     - Frame on ``ring_out_data``, no ready
   * - ``ring_out_data``
     - out
     - 48
     - ring
     - none
     - Ring frame
   * - ``scan_en``
     - in
     - 1
     -
     -
     - Shift enable and clock gate test enable. Low in ``func``.
   * - ``scan_mode``
     - in
     - 1
     -
     -
     - Bypasses the reset synchronizers. Low in ``func``.
   * - ``scan_in``
     - in
     - 54
     - per chain
     -
     - See Scan
   * - ``scan_out``
     - out
     - 54
     - per chain
     - 0
     - Tied low in the RTL, chain outputs once stitched

"none" marks a data output that has no reset and is unknown until its first
valid. ``in_ready``, ``ack_valid``, ``rpt_valid``, ``ring_in_ready`` and
``ring_out_valid`` go low at the first edge of their clock after their reset
is asserted, one edge before the logic behind them is reset. A beat or frame
taken in on that first edge is lost with everything else in flight. An
acknowledgment, report or frame that leaves on that edge is whole.

The outside budgets in ``func`` are 450 ps on ``in_``, 500 ps on ``ack_`` and
``rpt_`` and 4 ns on the ring ports. In ``shift`` every port has 4 ns outside.


Bank ports
==========

The bank's resets are synchronous to their clocks and come from the top's
reset pipeline. Its port budgets are derived in the specification.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 10 49

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Handshake and notes
   * - ``core_clk``, ``ring_clk``
     - in
     - 1
     -
     -
     - As at the top
   * - ``core_rst_n``
     - in
     - 1
     - core
     -
     - Synchronous, active low
   * - ``ring_rst_n``
     - in
     - 1
     - ring
     -
     - Synchronous, active low
   * - ``ent_valid``
     - in
     - 1
     - core
     -
     - Entry on ``ent_data``
   * - ``ent_ready``
     - out
     - 1
     - core
     - 0
     - Bank takes the entry. Low during reset and clear and until the commit
       after reset has landed, and while the input register holds two entries.
   * - ``ent_data``
     - in
     - 141
     - core
     -
     - Tag [140:136], maker [135:128], entry [127:0]
   * - ``res_valid``
     - out
     - 1
     - core
     - 0
     - Result on ``res_data``, never stalled
   * - ``res_data``
     - out
     - 53
     - core
     - none
     - Tag [52:48], acknowledgment [47:0]
   * - ``rpt_valid``
     - out
     - 1
     - core
     - 0
     - Report on ``rpt_data``
   * - ``rpt_ready``
     - in
     - 1
     - core
     -
     - Takes the report
   * - ``rpt_data``
     - out
     - 128
     - core
     - none
     - One report
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     -
     - Frame from the previous node, no ready
   * - ``ring_in_data``
     - in
     - 48
     - ring
     -
     - Ring frame
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - 0
     - Frame to the next node, no ready
   * - ``ring_out_data``
     - out
     - 48
     - ring
     - none
     - Ring frame, hop decremented
   * - ``scan_en``
     - in
     - 1
     -
     -
     - Shift enable and clock gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6
     - per chain
     - 0 (out)
     - Chains 0 to 4 on ``core_clk``, 5 on ``ring_clk``. ``scan_out`` tied low
       in the RTL.

An entry taken on ``ent_`` in cycle ``c`` is answered on ``res_`` in cycle
``c+7``, or ``c+8`` when it waits for the issue cycle, unless it waits behind
another entry. Exactly one result appears for every entry taken, in the order
the entries were taken.


Messages on ``in_``
===================

A message is a header beat followed by ``ceil(count/2)`` entry beats. The
first beat after a core reset is a header, and so is the beat after the last
entry beat of a message. The message decoder that drives ``in_`` shares
``core_rst_n`` and drops a message that the reset interrupted, because
``in_`` carries no marker that tells a header from an entry beat.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 24 76

   * - Bits
     - Field
   * - ``in_data[7:0]``
     - Maker, 0 to 255
   * - ``in_data[15:8]``
     - Quote count, 0 to 255. With 0 the header stands alone and gets no
       acknowledgment.
   * - ``in_data[255:16]``
     - Ignored

.. list-table:: Entry beat
   :header-rows: 1
   :widths: 24 76

   * - Bits
     - Field
   * - ``in_data[127:0]``
     - First entry
   * - ``in_data[255:128]``
     - Second entry, ignored on the last beat of an odd count

.. list-table:: Series entry (also ``ent_data[127:0]``)
   :header-rows: 1
   :widths: 16 12 72

   * - Field
     - Bits
     - Meaning
   * - ``series``
     - 127:117
     - Series 0 to 2,047. Bank ``series[2:0]``, book row ``series[10:3]``.
   * - ``flags``
     - 116:112
     - Stored with the quote, no effect
   * - ``bid_price``
     - 111:88
     - Unsigned ticks
   * - ``bid_qty``
     - 87:56
     - Bid present when non-zero
   * - ``ask_price``
     - 55:32
     - Unsigned ticks
   * - ``ask_qty``
     - 31:0
     - Ask present when non-zero

All entries of a message carry the header's maker. Entries are handled in the
order they appear on ``in_``, first entry of a beat before the second. The
maker enable is read once for each message, when its header is taken.


Acknowledgments on ``ack_``
===========================

Exactly one acknowledgment is sent for every entry within a message's count,
in the order of the entries on ``in_``. The stream runs on across messages, so
one beat can carry the last acknowledgment of one message and the first of the
next. With ``ack_valid`` at 01 only ``ack_data[47:0]`` is meaningful. The bits
below are those of ``ack_data[47:0]``, and the newer acknowledgment has the
same layout 48 bits higher (its status is ``ack_data[95:92]``).

.. list-table:: Acknowledgment (``ack_data[47:0]`` and ``ack_data[95:48]``)
   :header-rows: 1
   :widths: 16 12 72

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
     - 1 when the index held a way for (maker, series) as the entry was
       handled. 0 for DISABLED.
   * - ``filled``
     - 31:0
     - Sum of the entry's fill quantities, 0 when rejected or cancelled

.. list-table:: Status codes
   :header-rows: 1
   :widths: 8 18 74

   * - Code
     - Name
     - Given when
   * - 0
     - ACCEPTED
     - Accepted, and every present side filled or rested
   * - 1
     - NOT_RESTED
     - Accepted, but a side's remainder ranked below a full side and did not
       rest
   * - 2
     - CANCELLED
     - Both quantities were 0. The maker's levels on the series are removed
       and its way freed.
   * - 3
     - DISABLED
     - The maker's enable bit was 0. Nothing changed.
   * - 4
     - BAD_QUOTE
     - Both sides present and bid price at or above ask price. Nothing
       changed.
   * - 5
     - BAND_REJECT
     - A side lay beyond the band from the contra best. The maker's levels on
       the series are purged and its way freed.
   * - 6
     - SET_FULL
     - New (maker, series) pair and all four ways of its set valid. Nothing
       changed.

Codes 7 to 15 are never sent. The checks are made in the order CANCELLED,
BAD_QUOTE, SET_FULL, BAND_REJECT. The full function of an entry is given in
the specification.


Reports on ``rpt_``
===================

.. list-table:: Report (``rpt_data``)
   :header-rows: 1
   :widths: 18 12 70

   * - Field
     - Bits
     - Meaning
   * - ``kind``
     - 127:124
     - Report kind
   * - ``series``
     - 123:113
     - The entry's series
   * - ``maker``
     - 112:105
     - Maker of the resting level the report is about
   * - ``contra_maker``
     - 104:97
     - See the table of kinds
   * - ``side``
     - 96
     - Side of that level, 0 bid, 1 ask
   * - ``price``
     - 95:72
     - Price of that level
   * - ``quantity``
     - 71:40
     - See the table of kinds
   * - ``other_quantity``
     - 39:8
     - See the table of kinds
   * - ``index``
     - 7:5
     - Position among the entry's reports, 0 first
   * - ``tag``
     - 4:0
     - Window tag of the entry

.. list-table:: Report kinds
   :header-rows: 1
   :widths: 8 16 18 18 40

   * - Kind
     - Name
     - ``contra_maker``
     - ``quantity``
     - ``other_quantity``
   * - 1
     - FILL
     - Entry's maker
     - Fill quantity
     - Resting quantity left after the fill
   * - 2
     - PUSH_OUT
     - 0
     - Remaining quantity of the level pushed out of a full side
     - 0
   * - 3
     - BAND_PURGE
     - 0
     - Remaining quantity of the entry's maker's own level
     - That side's quantity in the maker's last accepted entry on the series

Kinds 0 and 4 to 15 are never sent. A FILL is priced at the resting level.

An entry makes at most ``BOOK_LEVELS`` fills and two purges. Its reports come
in index order and are either band purges (bid, then ask), or fills in level
order followed by push-outs (bid side, then ask side). CANCELLED, DISABLED,
BAD_QUOTE and SET_FULL entries make no reports, and an accepted entry's removal
of its own old quote is not reported.

Tags are handed out in the order of the entries on ``in_``, 0 to 31 and around,
from 0 after a core reset, one for every entry that gets an acknowledgment
(DISABLED entries included). All reports of an entry carry its tag. The order
between a report and the acknowledgment of the same entry is free.


Register ring
=============

.. list-table:: Ring frame (``ring_in_data``, ``ring_out_data``)
   :header-rows: 1
   :widths: 16 12 72

   * - Field
     - Bits
     - Meaning
   * - ``hop``
     - 47:44
     - Number of the target node. Every node decrements it by one, mod 16.
   * - ``op``
     - 43:42
     - 0 write, 1 read, 2 response, 3 no operation
   * - ``addr``
     - 41:32
     - Register address
   * - ``data``
     - 31:0
     - Write data, or the value read

.. list-table:: Hop numbers
   :header-rows: 1
   :widths: 20 80

   * - Hop
     - Node
   * - 0
     - Top node
   * - 1, 2, 3, 4
     - ``u_bank4``, ``u_bank5``, ``u_bank6``, ``u_bank7``
   * - 5, 6, 7, 8
     - ``u_bank3``, ``u_bank2``, ``u_bank1``, ``u_bank0``
   * - 9 to 15
     - No node

The node whose number equals a frame's hop acts on it. A write (op 0) updates
the register and the frame goes on as it was. A read (op 1) goes on as a
response (op 2) with ``data`` set to the register's value, or 0 for an unknown
address. Responses and no-operation frames are never acted on. A write to an
unknown address, and to bits that read 0, has no effect.

Every frame taken on ``ring_in_`` leaves on ``ring_out_`` exactly once, 10
``ring_clk`` cycles later, with its hop decremented nine times (a frame sent
with hop ``h`` leaves with ``(h - 9) mod 16``). Frames keep their order. A ring
reset loses the frames in the ring.

.. list-table:: Bank node (hops 1 to 8)
   :header-rows: 1
   :widths: 10 14 16 60

   * - Addr
     - Name
     - Reset value
     - Read and write
   * - 0x000
     - ``BAND``
     - 0x00000100
     - Band in ticks, bits [23:0]. Bits [31:24] read 0.
   * - 0x001
     - ``SEED``
     - 0x00000000
     - Index hash seed, bits [7:0]. Bits [31:8] read 0.
   * - 0x002
     - ``COMMIT``
     - 0x00000000
     - A write with any data commits this node. Reads 0.
   * - other
     -
     -
     - Read 0, writes ignored

.. list-table:: Top node (hop 0)
   :header-rows: 1
   :widths: 14 14 16 56

   * - Addr
     - Name
     - Reset value
     - Read and write
   * - 0x000 to 0x007
     - ``MAKER_EN``
     - 0x00000000
     - Word ``k``, bit ``j`` enables maker ``32k + j``
   * - 0x008
     - ``COMMIT``
     - 0x00000000
     - A write with any data commits this node. Reads 0.
   * - other
     -
     -
     - Read 0, writes ignored

A read returns the ring register, which is not always the value the core uses.
The core uses a copy loaded by the last commit, and no core state can be read
over the ring.

Commit sequence
---------------

1. Write the new values into any registers of any nodes, in any order.
2. Write ``COMMIT`` at every node whose values should take effect (address
   0x008 at hop 0, address 0x002 at hops 1 to 8). Each node commits alone.
3. The node copies its registers one ring cycle after it takes the
   ``COMMIT`` frame, or later if its previous commit is still in its
   handshake (about 7 ring cycles). A write that reaches the node after the
   copy waits for the next commit. When the copy comes one ring cycle after
   the ``COMMIT``, a write in the frame right behind it lands in the cycle of
   the copy and is not copied.
4. The commit has landed in the core within 20 ring cycles of the cycle in
   which the ``COMMIT`` frame was taken on ``ring_in_``. Entries taken on
   ``in_`` from then on use the new band, and messages whose header is taken
   from then on use the new maker enables.
5. A new seed becomes active only at the bank's next clear, after a core
   reset. Until then the bank keeps hashing with the old seed.

Besides ring writes, the core requests a commit of every node when its reset
ends. That commit copies the registers as they are then, including values that
were written and never committed.


Scan
====

``scan_in`` and ``scan_out`` carry 54 chains. Bits 0 to 4 are the top's
``core_clk`` chains and bit 5 its ``ring_clk`` chain. Bank ``u_bank<b>`` has
bits ``6+6b`` to ``6+6b+5``, in the bank's own order (0 to 4 ``core_clk``, 5
``ring_clk``). No chain is longer than 2,000 flops. In ``shift``,
``scan_mode`` and ``scan_en`` are high, every clock gate is open and both
clocks run at 10 ns. In ``func`` both are low.


Resets and the first transfers
==============================

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Event
     - What is seen
   * - Core reset alone
     - ``in_ready``, ``ack_valid``, ``rpt_valid`` (and in the bank
       ``ent_ready``, ``res_valid``, ``rpt_valid``) go low. Every entry whose
       acknowledgment has not been taken on ``ack_`` is lost without one, and
       every report not yet taken on ``rpt_`` is lost. The ring carries on, ``ring_in_ready`` stays high and
       frames pass as before.
   * - End of core reset
     - Each bank clears its 256 index sets and book rows, one a cycle, and all
       nodes commit. ``ent_ready`` rises when a bank's clear and commit are both
       done, and ``in_ready`` when every bank has shown ``ent_ready`` and the
       top's commit has landed. With ``ring_clk`` running and the ring out of
       reset, ``in_ready`` rises exactly 266 ``core_clk`` cycles after
       ``core_rst_n`` rises. Tags start again from 0.
   * - First beat after core reset
     - Taken in the first cycle ``in_ready`` is high, and always a header.
       Its entries find an empty book and index (``prev`` 0), and use the ring
       registers as they were when the commit was made, with the seed then in
       ``SEED``.
   * - First entry after a bank's clear
     - Taken in the first cycle ``ent_ready`` is high and handled like any
       other, with an empty book and index and the new active seed.
   * - Ring reset alone
     - ``ring_in_ready`` and ``ring_out_valid`` go low and the frames in the
       ring are lost. The registers return to their reset values. The core's
       values stay as last committed, and ``in_``, ``ack_`` and ``rpt_`` carry
       on without a break.
   * - First frame after ring reset
     - Taken in the first cycle ``ring_in_ready`` is high and acted on
       normally. A write there followed by a read returns the written value.
   * - Both resets
     - Asserted together, everything goes to its reset value, and ``in_ready``
       rises only after the ring is out of reset and the commits have landed.
       A ring reset that starts after a core reset has ended but before its
       commit has landed leaves the core with either the values committed
       before or the defaults. A ``COMMIT`` at every node makes them definite.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Case
     - Outcome
   * - Two entries of one beat for one bank
     - Both are taken when the bank has two credits, and are handled in beat
       order. The second waits one issue slot behind the first. The first's
       reports come before the second's.
   * - Two entries of one beat for one series
     - As above, and the second sees the first's outcome. Both have the same
       maker, so the second replaces the first's quote and has ``prev`` 1
       whenever the first left a way.
   * - One series back to back
     - As if handled one at a time in arrival order at the bank. An entry right
       behind another of its series waits one issue slot, and their results are
       4 cycles apart.
   * - One index set, different pairs
     - As if handled one at a time, without a stall. A way freed by the first
       can be allocated by the second.
   * - Full set
     - A fifth pair gets SET_FULL with ``prev`` 0 and nothing changes. Pairs
       that hold a way still hit. A way is freed only by a cancel or a band
       rejection of its own pair. With seed 0, makers 0 to 4 on series 0, 64,
       128, 192 and 256 share set 0 of bank 0, and the fifth gets SET_FULL.
   * - Full book side
     - A remainder priced better than the worst level pushes it out (PUSH_OUT
       report) and rests. A remainder priced equal to or worse than the worst
       level does not rest, and the status is NOT_RESTED.
   * - Two quotes at one price
     - Two levels, the earlier one first. Fills take the earlier one first.
   * - Re-quote after a fill to zero or a push-out
     - The old level is gone but the way is kept, so ``prev`` is 1.
   * - Band
     - Checked against the contra best after the maker's own levels are
       removed. An empty contra side never rejects.
   * - Ring write during traffic
     - The register changes at once and reads back. The core uses it after the
       node's next commit, and a new seed after the next core reset. Which of
       the entries in flight while a commit lands see the new value is free.
   * - Ring write and read of one register
     - Handled in frame order at the node. A read after a write returns the
       written value.
   * - ``COMMIT`` while the core's request is pending
     - One commit may serve both.
   * - Commit in progress when a core reset ends
     - Completed after the reset, and it serves as the commit that the core
       requests. The core then holds the registers as that commit copied them.
   * - Commit landing during a message
     - The maker enable holds for the whole message. A new enable takes effect
       from the next header.
   * - Maker disabled
     - Every entry of its beats gets DISABLED, ``prev`` 0 and ``filled`` 0, in
       order with the others. No bank sees it.
   * - Count 0, odd count
     - No acknowledgment for the header alone or for the ignored half beat.
   * - Reports of different banks
     - Order free.
   * - Reports of one bank
     - In entry order, and in index order within an entry.
   * - ``ack_ready`` held low
     - ``ack_`` holds its beat. The window and the ``ack_`` stage fill, and
       ``in_ready`` goes low once at most 44 entries wait: 32 in the window, 4
       in the ``ack_`` stage (a result frees its tag as it enters that stage)
       and two beats of two entries in each of the ``in_`` stage and the
       holding register. Reports of entries already in the banks keep
       flowing. Nothing is lost.
   * - ``rpt_ready`` held low
     - ``rpt_`` holds its report, the merge chain and the report queues fill,
       and the banks stop issuing. ``ent_ready`` and then ``in_ready`` go low.
       Acknowledgments of entries already handled keep flowing. Nothing is
       lost, and traffic resumes when ``rpt_ready`` rises.
   * - ``in_valid`` with ``in_ready`` low, ``ring_in_valid`` with
       ``ring_in_ready`` low
     - Nothing is taken.
