============
Verification
============

Both levels have a self-checking testbench written from the specification and
checked against the reference model in ``model/mqe_model_pkg.sv``. The model
handles one entry at a time in arrival order, bank by bank, so every result and
report of the RTL must equal the model's in order. The sign-off command runs the
benches in Verilator, and the same benches run in the four-state simulator.
Each bench has a watchdog and ends with ``BENCH PASS``.

Benches
=======

.. list-table:: Bank bench ``mqe_bank_tb``
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it covers
   * - ``workload``
     - Distinct series back to back with about one report an entry; prints
       ``bank_series_per_kcycle`` and gives the activity for power
   * - ``latency``
     - Entries sent alone at random issue phases; prints ``bank_latency_cycles``
   * - ``dr1``
     - Fill then re-quote, partial fill then re-quote, two makers at one price,
       push-out of the worst level, a remainder below a full side, maximum
       quantities, band limits at 0 and at full scale
   * - ``dr2``
     - The same series one to four slots apart on both issue phases, with
       crossing, band, replace and cancel outcomes; prints
       ``series_spacing_cycles``
   * - ``dr3``
     - A full set, a band purge or cancel that frees a way, and a new pair in
       the next slots
   * - ``dr7``
     - ``rpt_ready`` held low for thousands of cycles while entries sweep a whole
       side and push out levels
   * - ``random`` (seeds 1 to 3)
     - Random traffic on few series and makers with set collisions and random
       ``rpt_ready``
   * - ``core_reset`` (seeds 1 and 2)
     - Core resets of 1 to 30 cycles in mid-traffic, the whole clear checked
       before ``ent_ready`` rises, an entry in the first ready cycle, the band of
       the ring used after the reset (DR-6)
   * - ``ring_reset``
     - Ring resets alone, a write in the first ring cycle after, commit pairs at
       every spacing, a commit right after a core reset

.. list-table:: Engine bench ``mqe_engine_tb``
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it covers
   * - ``workload``
     - Back-to-back 64-series quotes round robin over four banks; prints
       ``engine_series_per_kcycle`` and gives the activity for power
   * - ``paired``, ``eight``
     - Two entries a beat for one bank over four banks, and round robin over
       eight banks (DR-4); each prints ``engine_series_per_kcycle``
   * - ``random`` (seeds 1 to 3)
     - Random makers, series and counts, with bursty backpressure on
       ``ack_ready``, ``rpt_ready`` and ``in_valid``
   * - ``hazard``
     - One series following itself closely through a bank, heavy crossing
   * - ``report_stall``
     - ``rpt_ready`` held low while whole sides are swept (DR-7), then a bound on
       each bank's wait at the report merge
   * - ``corner``
     - A full index set in every bank, disabled makers, counts of 0, odd counts
       and 255, band edges, purges, bad quotes, full-range prices and
       quantities
   * - ``core_reset``
     - DR-6 and the header-first rule: a core reset in mid-message, then a new
       message in the first cycle ``in_ready`` is high, checked against the
       ring's values
   * - ``ring_reset``
     - DR-8: a ring write in the first ring cycle ``ring_in_ready`` is high,
       read back; both resets together
   * - ``ring_traffic``
     - Ring writes, reads and commits during traffic, and committed seeds that
       take effect only at the next clear

Figures
=======

The figures below come from ``signoff run --only bench,coverage,mutants`` on
commit 2c9616d (bank and engine benches before the mutant work) and from the
mutant runs on the benches of the following commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank
     - Engine
   * - Throughput (series per 1,000 cycles)
     - 499 (at least 490)
     - 1,939 in each run in rotation (at least 1,900)
   * - Latency and spacing (cycles)
     - 8 and 4 (at most 11 and 4)
     -
   * - Lines and branches covered
     - 100% and 100%
     - 100% and 99.3%
   * - Mutants caught, all and control
     - 30 of 30, 18 of 20
     - 27 of 30, 18 of 20

Mutants that no test catches
============================

These survived the last runs of the mutant check (bank: 30 of 30 and 18 of
20 caught; engine: 27 of 30 and 18 of 20, in CI on commit c7448d3). The
release run r20 on commit 214f730 caught 30 of 30 and 18 of 20 in the bank
(one control mutant proved equivalent and was redrawn) and 28 of 30 and 18 of
20 in the engine, and its six survivors are the six below. Each was read in the RTL and
in the mutated netlist. None can be
caught without checking behaviour that the specification leaves free, so they
stay as listed weaknesses of the benches rather than reasons to change the
design.

* ``mqe_ack_seq``, the window's result OR stuck on one input: it matters only
  when two result ports write one tag in the same cycle, which can't happen
  because tags in flight are distinct.
* ``mqe_bank_entry_pipe``, a flags bit of the slot's write data stuck: the
  flags are stored with the quote as sent and no function reads them back.
* ``mqe_ring_node``, the ``ready`` register's reset value stuck at 1:
  ``ring_in_ready`` rises one ring cycle earlier, when every node is already out
  of reset.
* ``mqe_bank_input``, the tail register's load enable stuck at 1: the extra
  loads come only while one entry is held, and the tail is always reloaded
  before it is used, so it costs power and nothing else.
* ``mqe_ring_commit``, the load pulse held for the whole synchronized valid:
  it reloads the shadows from hold registers that can't change meanwhile.
* ``mqe_bank_clear``, the commit request's reset stuck off: the request rises
  one core cycle earlier after a reset, which the asynchronous crossing already
  allows.

Release 1.1 changed the memory wrapper, which moved the draw. The bank's
sign-off on commit 15c29a6 (run r27) caught 29 of 30 and 18 of 20 (one control
mutant proved equivalent). Its new survivor is below. The benches
and the model are locked in this release, so no test was added for it.

* ``mqe_bank``, the valid and hit terms of ``g_slot[2].slot_read_enable``
  stuck at 1: slot macro 2 is read whenever S2's way field holds 2, and the
  data of a read without a hit is never used. An extra read meets a write of
  the same slot only if a write of way 2 in S3 falls in a cycle where S2 still
  holds way 2 without a valid entry. The single-port assertion would stop the
  bench there, but no run of the benches produced that cycle. A test that
  writes way 2 right behind an idle S2 that last held way 2 would catch it.

The record run r28 (commit f8958e3) and the release run r31 of release 1.1
(commit 44b2271) caught 29 of 30 and 18 of 20 in the bank, whose three survivors are the slot
read enable above and the ``mqe_ring_commit`` and ``mqe_bank_clear`` mutants
of the first list, and 28 of 30 and 18 of 20 in the engine, whose four
survivors are the ``mqe_ack_seq``, ``mqe_bank_entry_pipe``, ``mqe_ring_node``
and ``mqe_bank_input`` mutants of the first list. The record run r33 and the
release runs r34 and r35 of release 1.2 gave the same counts and the same
survivors at both levels.

Own checks of the netlists
==========================

``make scan-shift-LEVEL`` traces every scan chain of the placed netlist from
its ``scan_in`` to its ``scan_out`` and shifts a pseudo-random stream through it
end to end, the top's chains through all eight banks. ``make test-scan-shift``
shows both the trace and the shift failing on a copy of the bank with one flop
skipped. ``make xcheck-LEVEL`` runs each level from an unknown state through its
resets in the four-state simulator, on the RTL and on the placed netlist, and
fails if a control output is unknown after reset. ``make own-checks`` runs both
on the final netlists too (``scan-shift-final`` and ``xcheck-final``), with the
chains held against the tree stage's report, since the chains are stitched
again along the clock tree.

``make flat-timing`` times the engine flat, with each bank's netlist and
parasitics under its instance and each net across a bank's edge joined into
one network. A session stops without a verdict if any crossing net is left
without wire: ``make test-crossing-wires`` feeds it the crossing nets named
after the banks' inner nets, as release 1.1's join named them, and the
session refuses 1,824 of the 3,483 nets (run r32). ``make port-arcs`` times
every port bit of both levels in the final netlist and in the final view, at
each edge, three loads and two clock slews, and fails where a view is on the
optimistic side at SS or FF or more than 20 ps pessimistic;
``make test-port-arcs`` moves the clock-to-output arcs of ``rpt_data[16]`` in
the bank's fast view 30 ps earlier, and the comparison fails naming its late
arcs, 31.0 ps optimistic (run r33, and again after the change of commit
6da68fd). The netlist is timed in one session for each load, with its
parasitics read once after the load is set; a netlist session given more
than one load stops (status 2, seen on the bank at FF with loads 0.5 and
4 fF, run r34). The measure was found to disagree with a single flat session
only by timing a port by hand: a comparison of two of the project's own
measures cannot show which is right, so a hand session of ``scan_out[16]``
stands as the reference (915.8 ps at SS, 4 fF, 5 ps; run r34).
From release 1.3 ``make port-arcs`` also drives the data inputs with
``BUFx2_ASAP7_75t_R``, ``BUFx12f_ASAP7_75t_R`` and ``BUFx24_ASAP7_75t_R`` in
place of the constraints' ``BUFx4_ASAP7_75t_R``, each in sessions of its own
at 4 fF on the outputs and both clock slews, at SS, FF and TT, and fails
where a view is optimistic with any of them at SS or FF. Release 1.2's probe
``make port-arcs-drivers``, which found its engine views up to 5.33 ps
optimistic for hold with BUFx2 and 8.15 ps for setup with BUFx12f (run r35),
is now part of the check. ``make test-port-arcs-drivers`` builds release 1.2
(commit 8e863fd) again from a clone in a folder of its own and times it with
this check: it must fail on the engine's views with the other drivers and
pass them with BUFx4. In run r37 it did: with BUFx4 nothing was optimistic
at either level, and with BUFx2, BUFx12f and BUFx24 the engine's views had
217 to 479 optimistic port figures at each corner (for example 291 at FF
with BUFx2), and the bank's 2 at FF and TT with BUFx24 (0.08 ps on the
setup of ``ent_data[127]``).

Not covered by the benches: the hash seed's effect on which set a pair lands in
(the seed is checked by read-back and by quotes still being found before the
next clear), the cases whose order the specification leaves to timing (a write
right after a commit at one node, entries in flight while a band commit lands,
a ring reset between a core reset's end and its commit), and ``scan_out``,
which the RTL ties low until the chains are stitched.
