=============
Design review
=============

Before design work, the plan was reviewed by reviewers who had no part in it
and worked concrete cases through it, looking for faults they could show. A
second reading of the fixed plan found R2-1 and R2-2, and a review of release
1.1's changes found R3-1 to R3-4. Each fault below has been
fixed in the specification, and the last column names the bench run or the
flow run that covers it. Bench runs are selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Levels held an aggregate of price, quantity and count. Maker A rests an
       ask of 101 x 10, B buys all of it, C asks 101 x 5, and A re-quotes.
       Taking A's 10 out of the aggregate wraps or erases C's 5. Ties, partial
       fills, push-outs and large quantities fail the same way.
     - High
     - A level holds one resting quote (price, quantity, maker) in price and
       then time order. Removal matches the maker and never subtracts. Fills
       name both makers. A quote pushed out of a full side is reported, and a
       remainder below a full side does not rest (NOT_RESTED).
     - ``mqe_bank_tb`` ``dr1``
   * - DR-2
     - Entries in flight are an even number of stages apart, so a bypass from
       S7 into S2 never lines up. M1 bids 100 x 10 and M2 asks 100 x 10 on the
       same series one slot later. M2 reads the old row, does not cross, and
       the book is left crossed.
     - High
     - The row is bypassed from the S6 register into S2 and from the S7
       register into the register that feeds S2. An entry one slot behind
       another of its series waits one slot. Crossing starts stay 4 cycles
       apart.
     - ``mqe_bank_tb`` ``dr2`` (same series one, two and three slots apart,
       prints ``series_spacing_cycles``)
   * - DR-3
     - A band rejection decided in S3 freed a way, but only S2 decisions were
       bypassed. In a full set, A is purged and frees way 2, and B, a new pair
       of that set one slot later, is wrongly answered SET_FULL.
     - Medium
     - Every way change is decided by S2 and bypassed from S3 on. No way is
       freed later, and a quote filled to zero keeps its way.
     - ``mqe_bank_tb`` ``dr3``
   * - DR-4
     - With both entries of a beat for one bank, the second held its tag 17
       cycles against 16, and a five-cycle credit loop gave four banks 0.4
       entries a cycle. The engine reached 1,335 to 1,779 series per 1,000
       cycles against 1,939.
     - High
     - Macros read in S0 and ``res_`` driven from S6, a two-entry bank input
       register and a credit loop of three cycles. A tag is held at most 14
       cycles against 16, with ``ack_`` loaded from the window (R2-2).
     - ``mqe_engine_tb`` ``workload`` (round robin over four banks),
       ``paired`` (two entries a beat for one bank, over four banks) and
       ``eight`` (round robin over eight), each printing
       ``engine_series_per_kcycle``
   * - DR-5
     - "At most one issue every two cycles" allows issues at 0, 3, 5 and 7,
       which puts a read on the cycle of the first entry's write.
     - Low
     - A bank issues only on alternate cycles of a free-running toggle.
     - Assertion in ``mqe_sram_256x128`` and ``mqe_sram_256x64``, active in
       every run of both benches
   * - DR-6
     - After a core reset alone nothing reloaded the shadows. Maker 17,
       enabled on the ring, is answered DISABLED, the default band purges good
       quotes and the programmed seed never takes effect.
     - High
     - The core requests a commit when its reset ends. A bank holds
       ``ent_ready`` low until its clear and that commit are done, and its seed
       becomes active then. ``in_ready`` waits for every bank.
     - ``mqe_engine_tb`` ``core_reset`` (core reset in mid-traffic, first
       entry in the first ready cycle, checked against the ring's values), and
       ``mqe_bank_tb`` ``core_reset``
   * - DR-7
     - The report queue reserved four reports an entry, but ``BOOK_LEVELS``
       may be 6 and push-outs add two. A bid sweeping six asks while
       ``rpt_ready`` is low loses fill reports.
     - Medium
     - Every entry in flight reserves ``BOOK_LEVELS + 2`` reports, and the
       queue holds five such reservations.
     - ``mqe_bank_tb`` ``dr7`` and ``mqe_engine_tb`` ``report_stall``
   * - DR-8
     - The ring input had no ready, and a write in the first ring cycle after
       ``ring_rst_n`` ended was dropped by nodes still in reset.
     - Medium
     - ``ring_in_ready`` is high only while every node is out of reset, and
       frames are taken only then.
     - ``mqe_engine_tb`` ``ring_reset`` (write in the first ready cycle, read
       back), and ``mqe_bank_tb`` ``ring_reset``
   * - DR-9
     - The hold buffers at the macro inputs, up to five on each of about 1,250
       inputs, were left out of the 24,000-cell bank. Such a bank places near
       30,000 cells and the engine near 261,000 against 211,000.
     - Medium
     - The buffers count in the bank's size, the macros' clock pins hang on
       the register tree, and ``BOOK_LEVELS`` is set from placed counts.
     - Run record of the first placed bank with hold repair, with its cell
       count by kind in the run table before ``BOOK_LEVELS`` is fixed
   * - R2-1
     - After a core reset in mid-message, an entry beat still held by the
       message decoder would be taken as a header, because ``in_`` has no
       header marker.
     - High
     - The first beat after a core reset is a header. The decoder shares the
       core reset and drops the interrupted message.
     - ``mqe_engine_tb`` ``core_reset``, which resets in the middle of a long
       message and restarts with a new one
   * - R2-2
     - Loading ``ack_`` straight from ``res_`` would cross about seven eighths
       of the spine in one cycle from ``u_bank0`` or ``u_bank4``.
     - Medium
     - ``ack_`` is loaded only from the window, one cycle after the result is
       written. The window budget still closes at 14 of 16 cycles.
     - Window budget in the specification, and flat timing of ``mqe_engine``

   * - R3-1
     - The clock gates of the west ingress registers were hung on the tree a
       lead before the mean on the late arrival at SS. Port budgets and the
       skew check of port registers count from the mid-point of early and
       late, and at SS 450 of the 512 registers then stood 60 to 65 ps ahead
       of the mean, over the 55.5 ps (5% of the period) allowed.
     - High
     - The lead of a hung clock gate is set on the mid-point arrival at FF.
       Every ``u_ingress`` gate, on one tree net, leads by 15 ps, and the
       report merge's output and hop gates stand at the mean.
     - Run r23, sign-off's ``clocks`` check of ``mqe_engine`` and
       ``make port-clocks``
   * - R3-2
     - A gated slot macro's clock gate took the long wire from its tree net
       straight on its clock pin, 80 to 100 ps of slew at TT.
     - Medium
     - The gate keeps a buffer beside its clock pin, as every memory clock pin
       does.
     - Run r23, sign-off's ``clocks`` and ``electrical`` checks of ``mqe_bank``
   * - R3-3
     - The clocking section and the engine's settings gave the memory and
       ingress leads on the late arrival, which reads as the mid-point.
     - Low
     - The specification states each lead with its basis and corner.
     - Specification, Clocking
   * - R3-4
     - The first comment on the ``ent_`` minimum budget added clock to output,
       an inverter and the clock lead, which gives the budget with no margin.
     - Low
     - The constraints give the flat-timing figure and the margin rule, as the
       specification does.
     - ``constraints/mqe_bank_func.sdc``

The third review covered release 1.1's changes: the slot macros' clock gates,
the clock leads of the top's ingress registers and the bank's minimum input
budgets. It also found sound a read in S2 and a write in S3 of one slot back
to back, the same series one slot behind, a core reset in mid-traffic and the
first cycle after it, scan shift with the gates open, the single-port
assertion on the free clock, the gate's enable timing (230 ps of setup slack
at SS), and the minimum budgets against the top's real drivers in both modes.

The reviewers also checked and found sound the read and write phases of the
single-port macros, the 1,939 and 500 ideals, at most one crossing side per
quote, held ``ack_ready`` and ``rpt_ready`` without deadlock, ring writes in
mid-traffic, scan shift with gates and the reset bypass, the memory widths, the
2:1 outline with its partition sizes, the pin counts on every edge, the
keep-out in the spine and the split of the IR drop.
