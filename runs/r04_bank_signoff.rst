r04: whole sign-off of mqe_bank
===============================

The routed bank of r03 (commit 1029927, with the memory clock drivers renamed
in 4ed1379) was signed off three times with ``signoff run
signoff/mqe_bank.toml``, about eight minutes each with eight jobs.

The first run failed on nine checks, all from one cause. The tree script had
named each memory clock driver after the net it drives (``memory_clock_0_pin``
for both), and the netlist written from the layout could not be read back.
Extraction then left those ten nets without parasitics. The drivers are now
named ``memory_clock_N_near`` and ``memory_clock_N_far``, and the bank and the
top were rebuilt from the tree stage on.

The second run failed only on crossings and on the missing record. The
crossings were the commit handshake's three synchronizers and its hold
registers, which the configuration now lists as a synchronizer scheme and a
qualified scheme. The third run, with ``--record``, gave the verdict below and
wrote ``runs/signoff.csv``.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 16 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  structure    6 of 6 items passed, 26 s
   PASS  grid         7 of 7 items passed, 26 s
   PASS  design       14 of 14 items passed, 43 s
   PASS  crossings    4 of 4 items passed, 46 s
   PASS  parasitics   3 of 3 items passed, 60 s
   PASS  electrical   13 of 13 items passed, 61 s
   PASS  slack        36 of 36 items passed, 62 s
   PASS  corners      11 of 11 items passed, 66 s
   PASS  equiv        6 of 6 items passed, 73 s
   PASS  lvs          7 of 7 items passed, 98 s
   PASS  rtl          6 of 6 items passed, 105 s
   PASS  macros       11 of 11 items passed, 142 s
   PASS  bench        16 of 16 items passed, 142 s
   PASS  constrained  19 of 19 items passed, 182 s
   PASS  clocks       16 of 16 items passed, 182 s
   PASS  exceptions   3 of 3 items passed, 182 s
   PASS  sdc          21 of 21 items passed, 183 s
   PASS  coverage     3 of 3 items passed, 188 s
   PASS  routing      6 of 6 items passed, 245 s
   PASS  power        4 of 4 items passed, 265 s
   PASS  gatesim      24 of 24 items passed, 298 s
   PASS  ir           2 of 2 items passed, 323 s
   PASS  drc          3 of 3 items passed, 413 s
   PASS  mutants      2 of 2 items passed, 431 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mqe_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Main figures of the third run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS (func)
     - +0.053 ns (TT +0.082, FF +0.092; shift +1.903)
   * - Hold slack, FF (func)
     - +0.014 ns (SS +0.037, TT +0.023)
   * - Clock insertion, skew at port registers, slew
     - 293 ps, 13 ps, 27 ps
   * - Placed cells, cell area, utilization
     - 26,623, 3,914 um2, 56.4%
   * - Power on the workload, IR drop
     - 55.2 mW (48.6 mW in the memories), 0.33% (limit 1%)
   * - Mutants caught
     - 30 of 30 and 18 of 20 (control)

The paths through the memories are estimates, since the kit's memory views are
typical only. The deck ran on 64 of the die's 320 windows, and 33,471 markers
lie in twelve rules that stock blocks break too, which sign-off does not judge.
