r20: release 1.0
================

The release run started from a fresh clone of commit 214f730 with an
empty ``build/``, beside a copy of the locked limits. ``make signoff
SIGNOFF_FLAGS=--release`` synthesized both levels, built them to GDS, ran the
whole sign-off of the bank and then of the top with the release bars, and
then the project's own checks. ``make handoff`` ran on the same build.

.. code-block:: text

   signoff run -j 12 --release signoff/mqe_bank.toml
   PASS  drc          3 of 3 items passed, 516 s
   PASS  mutants      2 of 2 items passed, 527 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mqe_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff run -j 12 --release signoff/mqe_engine.toml
   PASS  ir           2 of 2 items passed, 1234 s
   PASS  drc          3 of 3 items passed, 3110 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mqe_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures that sign-off printed (``figures:`` lines, in ns, mW and um2):

.. code-block:: text

   mqe_bank   setup_slack_ns=0.026838 hold_slack_ns=0.014747 power_mw=55.108
              die_area_um2=30528 synth_cells=19703 timed_endpoints=25766
   mqe_engine setup_slack_ns=0.11145 hold_slack_ns=0.012262 power_mw=446.91
              die_area_um2=3.2388e+05 synth_cells=24235 timed_endpoints=33426

The mutant check caught 30 of 30 and 18 of 20 (control) in the bank, and 28
of 30 and 18 of 20 in the engine. The six survivors are those listed in the
verification notes. The DRC deck ran on 64 of the bank's 320 windows and 656
of the top's 3,280, and left 35,375 and 1,181,610 markers in rules that stock
blocks break too unjudged, as sign-off does.

Run times: start 02:19:15 UTC on 2026-12-21; synthesis of both levels and
both layouts to GDS with their views by about 02:26 (the top's GDS at
02:24:37); the bank's sign-off ended at 02:35:02, the top's at 03:26:57 (its
DRC took 3,110 s of it); the own checks ended at 03:40:21 and ``make
handoff`` at 03:42:50, 1 h 23 min in all, on a 15-core machine with 12
sign-off jobs.

The own checks (``build/own-checks/summary.txt``):

.. code-block:: text

   flat-timing: met, 539 s, build/own-checks/flat-timing.log
   port-clocks: met, 235 s, build/own-checks/port-clocks.log
   slvt-share: met, 3 s, build/own-checks/slvt-share.log
   audit-final: met, 4 s, build/own-checks/audit-final.log
   check-floorplan-final: met, 4 s, build/own-checks/check-floorplan-final.log
   scan-shift-final: met, 12 s, build/own-checks/scan-shift-final.log
   xcheck-final: met, 3 s, build/own-checks/xcheck-final.log

``make handoff`` wrote these files to ``build/handoff``:

.. code-block:: text

   audit.txt
   mqe_bank.def
   mqe_bank.gds
   mqe_bank.lef
   mqe_bank.spef
   mqe_bank.v
   mqe_bank_fast.lib
   mqe_bank_func_fast.sdc
   mqe_bank_func_slow.sdc
   mqe_bank_func_typical.sdc
   mqe_bank_shift_fast.sdc
   mqe_bank_shift_slow.sdc
   mqe_bank_shift_typical.sdc
   mqe_bank_slow.lib
   mqe_bank_typical.lib
   mqe_engine.def
   mqe_engine.gds
   mqe_engine.lef
   mqe_engine.spef
   mqe_engine.v
   mqe_engine_fast.lib
   mqe_engine_func_fast.sdc
   mqe_engine_func_slow.sdc
   mqe_engine_func_typical.sdc
   mqe_engine_shift_fast.sdc
   mqe_engine_shift_slow.sdc
   mqe_engine_shift_typical.sdc
   mqe_engine_slow.lib
   mqe_engine_typical.lib

``audit.txt`` reads:

.. code-block:: text

   build/handoff/mqe_bank.v: 0 banned instances in 23343
   build/handoff/mqe_engine.v: 0 banned instances in 34193

Before the copy, ``make handoff`` checked the written constraints of both
levels against the stand-alone files (``check-sdc-mqe_bank: met``,
``check-sdc-mqe_engine: met``).

Every figure of the release run equals r18's to the printed digit (setup
+0.026838 and +0.11145 ns, hold +0.014747 and +0.012262 ns, power 55.108 and
446.91 mW), and the ``record`` check held both levels to the figures in
``runs/signoff.csv``: the
flow gives the same layout from the same commit at a fixed thread count. The
cut-off run r19 had given the same bank figures.

Before and after
----------------

The closure work of r10 to r18 against the signed-off levels of r08 (bank)
and r09 (top), with the constraints and limits unchanged. Cells are counted
from the final databases by ``make cell-kinds-LEVEL``, hold buffers by
``make hold-classes-LEVEL``.

.. list-table:: Cells by kind
   :header-rows: 1

   * - Kind
     - Bank r08
     - Bank r20
     - Top r09
     - Top r20
   * - Logic, with gates remapped by repair
     - 13,854
     - 13,863
     - 16,853
     - 16,728
   * - Flops
     - 5,721
     - 5,721
     - 7,340
     - 7,340
   * - Clock gates
     - 18
     - 18
     - 102
     - 102
   * - Clock buffers, memory clock drivers
     - 412
     - 412
     - 790
     - 538
   * - Hold buffers
     - 4,262
     - 940
     - 7,366
     - 2,387
   * - Timing repair buffers
     - 1,823
     - 1,855
     - 6,027
     - 6,138
   * - Repeaters for slew and load
     - 26
     - 16
     - 6,684
     - 318
   * - Port buffers
     - 439
     - 440
     - 485
     - 629
   * - Tie cells
     - 68
     - 68
     - 3
     - 5
   * - Total
     - 26,623
     - 23,333
     - 45,650
     - 34,185

The engine went from 258,634 cells (8 x 26,623 + 45,650) to 220,849.

.. list-table:: Hold buffers by class
   :header-rows: 1

   * - Class
     - Bank r08
     - Bank r20
     - Top r09
     - Top r20
   * - Scan links (shift)
     - 2,866
     - 136
     - 3,268
     - 174
   * - Memory inputs
     - 460
     - 0
     - 0
     - 0
   * - Register inputs after input ports (0 ps minimum budget)
     - 491
     - 528
     - 1,632
     - 1,823
   * - Other register inputs
     - 438
     - 276
     - 2,457
     - 380
   * - Output ports
     - 7
     - 0
     - 0
     - 0
   * - Reset synchronizers, from the reset ports
     - 0
     - 0
     - 9
     - 10
   * - Total
     - 4,262
     - 940
     - 7,366
     - 2,387

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Bank r08
     - Bank r20
     - Top r09
     - Top r20
   * - Setup slack, SS (ns)
     - +0.053
     - +0.027
     - +0.097
     - +0.111
   * - Total negative slack
     - 0
     - 0
     - 0
     - 0
   * - Hold slack, FF (ns)
     - +0.014
     - +0.015
     - +0.010
     - +0.012
   * - Global-route overflow, edges over derated capacity
     - 120
     - 144
     - 346
     - 3
   * - Power on the workload, TT (mW)
     - 55.17
     - 55.11
     - 447.9
     - 446.9
   * - IR drop, worst rail
     - 0.33%
     - 0.33%
     - 0.91%
     - 0.91%

The bank's setup slack fell from +0.053 to +0.027 ns, on a path inside its
datapath (``u_sum.tail_sum[0]`` to ``u_fill.remainder[30]``). About 19 ps of
that came between r08 and r12, with the new chains, memory clock nets and
lead, and 7 ps in r14, where the bank's repair at global route was left out
for 220 fewer hold buffers. Setup stays positive at every corner, flat too.
