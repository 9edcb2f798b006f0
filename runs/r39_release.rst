r39: release run of commit 512edcb (release 1.3)
================================================

The release run of commit 512edcb, which holds the design of f453429 with
the record of r38 and its documents: a clean clone of the commit with an
empty ``build/``, beside a copy of the locked files, then ``make signoff
SIGNOFF_FLAGS=--release`` and ``make handoff`` on the same build, started at
21:33:20 UTC on 2026-12-22.

Verdicts
--------

.. code-block:: text

   signoff run -j 12 --release signoff/mqe_bank.toml
   SIGNOFF PASS mqe_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff run -j 12 --release signoff/mqe_engine.toml
   SIGNOFF PASS mqe_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff rc 0
   handoff rc 0

   mqe_bank   setup_slack_ns=0.045588 hold_slack_ns=0.006132 power_mw=47.712
              die_area_um2=30528 cell_area_um2=3588.2 synth_cells=19745
   mqe_engine setup_slack_ns=0.09104 hold_slack_ns=0.003054 power_mw=388
              die_area_um2=3.2388e+05 cell_area_um2=5105.5 synth_cells=24235

The ``lock`` check compared the locked files (3 of 3 items). The ``record``
check held both levels to ``runs/signoff.csv`` (20 and 16 items), which r38
wrote on a clean build of f453429. The engine's goals passed: 388.0 mW (at
most 440) and 182,131 cells as sign-off counts them (at most 214,000). The
mutant check caught 29 of 30 and 18 of 20 in the bank and 28 of 30 and 18 of
20 in the engine, with the survivors of release 1.2 listed in the
verification notes. Static IR drop: bank 0.31%, engine 0.79%. The DRC deck
ran on 64 of the bank's 320 windows and 656 of the top's 3,280, and left
37,050 markers in 13 rules (bank) and 1,194,070 in 15 rules (top) of rules
that stock blocks break too unjudged, as sign-off does.

Times: the sign-off and the own checks ended at 23:00:36 and ``make
handoff`` at 23:02:09, 1 h 29 min in all. The build equals r38's in every
netlist, DEF, LEF and timing view compared (both levels' final netlists and
DEFs, LEFs, and the slow and fast views).

Own checks
----------

Every own check was met, and ``make signoff`` ended with status 0:

.. code-block:: text

   flat-timing: met, 405 s
   port-clocks: met, 241 s
   port-arcs: met, 736 s
   slvt-share: met, 2 s
   audit-final: met, 2 s
   check-floorplan-final: met, 2 s
   scan-shift-final: met, 7 s
   xcheck-final: met, 2 s

   flat_timing func SS: setup WNS 0.0456 TNS 0.0000, hold WNS 0.0032 TNS 0.0000 ns: met
   flat_timing func FF: setup WNS 0.3116 TNS 0.0000, hold WNS 0.0031 TNS 0.0000 ns: met
   flat_timing func TT: setup WNS 0.2335 TNS 0.0000, hold WNS 0.0046 TNS 0.0000 ns: met
   flat_timing shift SS: setup WNS 4.8710 TNS 0.0000, hold WNS 0.0302 TNS 0.0000 ns: met
   flat_timing shift FF: setup WNS 5.3713 TNS 0.0000, hold WNS 0.0105 TNS 0.0000 ns: met
   flat_timing shift TT: setup WNS 5.1878 TNS 0.0000, hold WNS 0.0185 TNS 0.0000 ns: met
   port_clocks mqe_bank SS: core_clk spread 0.0202, off mean 0.0106 of 0.0555 ns: met
   port_clocks mqe_engine SS: core_clk spread 0.0723, off mean 0.0539 of 0.0555 ns: met
   view_arcs: 24 comparisons (2 levels, SS FF TT, 4 input drivers), 0 optimistic, 0 missing, 0 over the pessimism limit
   SLVT: bank 697 of 22,695 cells (3.1%), top 1,359 of 32,312 (4.2%)
   audit: 0 banned instances in 22,705 and 32,320
   scan shift: all 6 chains passed (bank), all 54 chains passed (engine)
   control x: no control output unknown after reset

The port-arc tables, taken on sign-off's netlists and parasitics, are byte
for byte those of r38 (``r38_port_arcs``): nothing optimistic with BUFx2,
BUFx4, BUFx12f or BUFx24 at any corner; worst pessimism 2.59 ps (engine,
SS) and 1.62 ps (bank, FF). The engine's port registers' clock arrival is
53.9 ps off the mean at SS against sign-off's 55.5 ps (release 1.2: 27.8 ps):
met, with 1.6 ps to spare, on the top's new tree. Flat setup (SS) is the
bank's own path, 8 ps below release 1.2's for the cause in r38; flat hold is
0.1 ps below it, at the ECO's margin.

``make handoff`` wrote the 29 hand-off files and met ``check-sdc`` at both
levels.

Before and after (release 1.2, r35 → release 1.3, r39)
------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.2 (r35)
     - Release 1.3 (r39; cells and classes r38, same build)
   * - Engine input pin capacitance at SS, worst / median
     - 32.1 / 9.5 fF
     - 2.66 / 1.22 fF (data inputs at most 2.14)
   * - Engine input pin wire, worst (extraction)
     - 31.6 fF
     - 1.34 fF
   * - Engine output pin wire, worst (extraction)
     - 60.6 fF
     - 1.14 fF
   * - Bank input pin capacitance at SS, worst
     - 5.71 fF
     - 5.71 fF
   * - Port arcs, worst optimism, engine, BUFx4 / others (SS, FF)
     - none / up to 479 figures a corner (r37)
     - none / none
   * - Port arcs, worst optimism, bank, BUFx4 / others
     - none / 0.08 ps (BUFx24, FF)
     - none / none
   * - Port arcs, worst pessimism, bank / engine
     - 1.64 / 2.56 ps (BUFx4)
     - 1.62 / 2.59 ps (any driver)
   * - Hold buffers, top (target at most 800)
     - 965
     - 649
   * - Top hold buffers after input ports
     - 504
     - 55
   * - Top hold buffers on scan links
     - 115
     - 93
   * - Hold buffers, bank (target not above 155)
     - 155
     - 168 (missed)
   * - Cells placed, bank / top
     - 22,698 / 31,805
     - 22,695 / 32,312
   * - Cells placed, engine (target at most 214,000)
     - 213,389
     - 213,872
   * - Top clock buffers / repair buffers and repeaters
     - 541 / 4,192
     - 725 / 4,793
   * - Setup slack, bank / top
     - +0.053624 / +0.087805 ns
     - +0.045588 / +0.09104 ns
   * - Hold slack, bank / top
     - +0.00643 / +0.003182 ns
     - +0.006132 / +0.003054 ns
   * - Flat setup (SS) / hold (FF)
     - +0.0536 / +0.0032 ns
     - +0.0456 / +0.0031 ns
   * - Engine power on the workload (target at most 440 mW)
     - 388.4 mW
     - 388.0 mW

Worst ingress path, setup at SS, timed after the run in a router session on
each build's routed top with its final extraction and the banks' views
(``report_checks -from`` the ``in_`` ports, slow corner; not sign-off's own
session):

- Release 1.2: ``in_data[205]`` to ``u_ingress.u_west.main_data[205]``,
  +118.8 ps: the port's 11.4 ps of wire, five hold buffers of the tree
  stage (142 ps), the port buffer ``input132`` and two gates.
- Release 1.3: ``in_valid`` to the enable of ``u_ingress.u_west``'s main
  clock gate, +70.4 ps: the pin buffer (38.1 ps), a chain of setup
  rebuffers and one gate, against the gate's 82.4 ps setup time. The
  data bits' paths no longer carry hold buffers of the tree stage.

The ingress budget of 450 ps loses the pin buffer's 38 ps on every ``in_``
path. These sessions read the top more pessimistically than sign-off, whose
worst setup path of the whole top keeps +91.0 ps (release 1.2: +87.8 ps);
they compare the two releases with each other, not with sign-off.
