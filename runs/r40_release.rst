r40: release run of commit 3236c81 (release 1.4)
================================================

The release run of commit 3236c81, whose stand-alone constraints count their
port delays from the clock arrivals of the SPEF that is handed off. It ran on
a clean clone of the commit with an empty ``build/``, beside a copy of the
locked files: ``make signoff SIGNOFF_FLAGS=--release``, then ``make
handoff`` and ``make test-check-sdc`` on the same build, from 06:32:48 UTC on
2026-12-23.

Cause and fix
-------------

``make handoff`` ships ``6_final_rcx.spef`` as each level's SPEF, the
extraction with the platform's via resistances. ``scripts/standalone_sdc.tcl``
timed the routed level on ``6_final.spef``, the router's own extraction
without them, and added the reference register's clock arrival from that
session to every port delay. The stand-alone constraints and the SPEF that
ship together therefore disagreed on the arrival that each budget counts
from. ``scripts/check_standalone_sdc.tcl`` read the same router file, and it
took the stand-alone file's reference arrivals from the file's own head, so
it could not have seen the fault with either file.

Both scripts now read the SPEF named by ``VIEW_SPEF``, which ``sdc-LEVEL``
and ``check-sdc-LEVEL`` set to ``6_final_rcx.spef``. The check measures every
reference arrival in its own session, counts a head that is more than
0.1 ps off the measured arrival as a miss, and works out each group's
expected move from measured arrivals only. ``make test-check-sdc`` also
writes the engine's slow functional file from the router's extraction and
must see the check fail on it.

Sign-off's own parasitics (``build/signoff/LEVEL/parasitics/SS.spef``) equal
``6_final_rcx.spef`` line for line at both levels, apart from the date in the
header, so the stand-alone inputs are now timed as at sign-off.

Verdicts
--------

.. code-block:: text

   signoff run -j 12 --release signoff/mqe_bank.toml
   SIGNOFF PASS mqe_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff run -j 12 --release signoff/mqe_engine.toml
   SIGNOFF PASS mqe_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff rc 0
   handoff rc 0
   test-check-sdc rc 0

   mqe_bank   setup_slack_ns=0.045588 hold_slack_ns=0.006132 power_mw=47.712
              die_area_um2=30528 cell_area_um2=3588.2 synth_cells=19745
   mqe_engine setup_slack_ns=0.09104 hold_slack_ns=0.003054 power_mw=388
              die_area_um2=3.2388e+05 cell_area_um2=5105.5 synth_cells=24235

The ``lock`` check compared the locked files (3 of 3 items), and the
``record`` check held both levels to ``runs/signoff.csv`` (20 and 16 items),
written by r38 on f453429. Every figure above equals r39's. Static IR drop:
bank 0.31%, engine 0.79%. The DRC deck ran on 64 of the bank's 320 windows
and 656 of the top's 3,280 and left 37,050 markers in 13 rules (bank) and
1,194,070 in 15 rules (top) of rules that stock blocks break too unjudged.
The mutant survivors are those listed in the verification notes.

Times: the sign-off and the own checks ended at 09:27:18, ``make handoff`` at
09:30:15 and ``make test-check-sdc`` at 09:30:23, 2 h 58 min in all (r39 took
1 h 29 min on the previous machine).

The layout is release 1.3's. The final netlists and DEFs of both levels, and
every stand-alone constraint file, equal those of an earlier build of the
same sources on this machine, byte for byte; the
SPEF files differ only in their dates, and the GDS files only in their
write dates (``scripts/gds_same``). The port-arc tables of ``make
port-arcs`` equal r38's (``r38_port_arcs``) in all 48 files.

Own checks
----------

.. code-block:: text

   flat-timing: met, 843 s
   port-clocks: met, 436 s
   port-arcs: met, 1474 s
   slvt-share: met, 3 s
   audit-final: met, 4 s
   check-floorplan-final: met, 4 s
   scan-shift-final: met, 10 s
   xcheck-final: met, 4 s

   port_clocks mqe_bank SS: core_clk mean 0.3051 spread 0.0202 off mean 0.0106 of 0.0555, ring_clk mean 0.1111 spread 0.0027 off mean 0.0015 of 0.5000 ns: met
   port_clocks mqe_bank FF: core_clk mean 0.1748 spread 0.0179 off mean 0.0091 of 0.0555, ring_clk mean 0.0606 spread 0.0031 off mean 0.0018 of 0.5000 ns: met
   port_clocks mqe_engine SS: core_clk mean 0.6238 spread 0.0723 off mean 0.0539 of 0.0555, ring_clk mean 0.4868 spread 0.0236 off mean 0.0156 of 0.5000 ns: met
   port_clocks mqe_engine FF: core_clk mean 0.3703 spread 0.0438 off mean 0.0252 of 0.0555, ring_clk mean 0.2980 spread 0.0350 off mean 0.0197 of 0.5000 ns: met

Flat timing, SLVT share, audit, floorplan, scan shift and the reset X-check
gave r39's figures.

Hand-off constraints
--------------------

``make handoff`` wrote the 29 hand-off files. ``check-sdc`` was met at both
levels in both modes and every corner, every port within 0.00 ps of its
group. The largest functional group moves against the flow's
``6_final.sdc`` were -21.88 (engine, SS), -15.10 (TT) and -11.69 ps (FF) on
the ``core_clk`` input setup delays, and +1.81, +1.27 and +0.90 ps on the
bank's ``core_clk`` input hold delays, each equal to the measured difference
of the reference registers.

``make test-check-sdc`` failed the check on the three planted budgets and on
the file written from the router's extraction, as it must:

.. code-block:: text

   MISS the head gives u_ring_node.g_word[2].word[0]$_DFF_P_/CLK's early arrival as 444.9662 ps, and these parasitics give 459.0874 ps
   MISS the head gives u_ring_node.g_word[2].word[0]$_DFF_P_/CLK's late arrival as 514.0489 ps, and these parasitics give 529.5942 ps
   MISS ring_clk input max delays moved by -22.04 ps, where the reference registers differ by -6.50 ps
   check_standalone_sdc: MISS
   the SDC check failed on the file written from the router's extraction, as it must

Arrivals before and after
-------------------------

"Before" is release 1.3's ``scripts/standalone_sdc.tcl`` run on r40's build
with the router's extraction, which writes what release 1.3's hand-off held
(its files from r39 were not kept). "After" is r40's hand-off. Each corner
picks the register nearest the mean as its reference, so the two columns may
name different registers. Arrivals are early and late, in ps, at the
reference register of the functional file:

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 30 30

   * - Level
     - Corner
     - Clock
     - Before (router's extraction)
     - After (handed-off SPEF)
   * - ``mqe_engine``
     - SS
     - ``core_clk``
     - 602.51, 700.93
     - 604.55, 702.55
   * - ``mqe_engine``
     - SS
     - ``ring_clk``
     - 444.97, 514.05
     - 458.55, 531.12
   * - ``mqe_engine``
     - TT
     - ``core_clk``
     - 437.61, 511.39
     - 440.06, 513.81
   * - ``mqe_engine``
     - TT
     - ``ring_clk``
     - 338.62, 387.57
     - 352.12, 402.43
   * - ``mqe_engine``
     - FF
     - ``core_clk``
     - 342.48, 400.54
     - 345.33, 402.92
   * - ``mqe_engine``
     - FF
     - ``ring_clk``
     - 272.66, 314.83
     - 284.74, 328.18
   * - ``mqe_bank``
     - SS
     - ``core_clk``
     - 280.66, 332.53
     - 279.99, 330.06
   * - ``mqe_bank``
     - SS
     - ``ring_clk``
     - 103.65, 120.00
     - 103.03, 119.15
   * - ``mqe_bank``
     - TT
     - ``core_clk``
     - 205.08, 240.07
     - 203.95, 239.60
   * - ``mqe_bank``
     - TT
     - ``ring_clk``
     - 73.90, 85.34
     - 73.44, 84.84
   * - ``mqe_bank``
     - FF
     - ``core_clk``
     - 161.56, 188.60
     - 160.80, 188.57
   * - ``mqe_bank``
     - FF
     - ``ring_clk``
     - 56.65, 65.28
     - 56.35, 64.96

Every port delay of a clock, direction and side moved by the same amount
between the two files (ps, after less before, input setup and hold; outputs
moved by the same amounts with the sign turned):

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Level
     - Corner
     - ``core_clk`` setup
     - ``core_clk`` hold
     - ``ring_clk`` setup
     - ``ring_clk`` hold
   * - ``mqe_engine``
     - SS
     - +1.62
     - +2.04
     - +17.07
     - +13.58
   * - ``mqe_engine``
     - TT
     - +2.41
     - +2.45
     - +14.87
     - +13.51
   * - ``mqe_engine``
     - FF
     - +2.39
     - +2.85
     - +13.35
     - +12.08
   * - ``mqe_bank``
     - SS
     - -2.47
     - -0.67
     - -0.84
     - -0.63
   * - ``mqe_bank``
     - TT
     - -0.47
     - -1.13
     - -0.50
     - -0.45
   * - ``mqe_bank``
     - FF
     - -0.03
     - -0.77
     - -0.32
     - -0.30

The engine's ``ring_clk`` budgets moved most, by 12.1 to 17.1 ps; which
wires of its tree make the difference was not traced. At one register the
two extractions differ by 14.1 and 15.5 ps on ``ring_clk`` (early and late,
``u_ring_node.g_word[2].word[0]``, SS) and by 0.6 and 0.9 ps on ``core_clk``
(``u_fanout.g_queue[1].u_queue.head[97]``). One
group moved by less than the check's 0.1 ps: the bank's ``core_clk`` input
setup delays at FF, by -0.03 ps. The check cannot tell the two files apart
there, so the difference stands here.

What was not run
----------------

- No chip-level run of the engine alone with the handed-off files was made.
- The shift files were compared only with the router's write of the same
  constraints, as before.
- CI ran separately on the final commit (README).
