r34: release run of commit 6da68fd
==================================

The release run of commit 6da68fd, which holds the design of r33 (commit
a3d357b) with the port-arc measure mended: a clean clone of the commit with
an empty ``build/``, beside a copy of the locked files, then ``make signoff
SIGNOFF_FLAGS=--release`` and ``make handoff`` on the same build, started at
22:59:27 UTC on 2026-12-21.

Verdicts
--------

.. code-block:: text

   signoff run -j 12 --release signoff/mqe_bank.toml
   SIGNOFF PASS mqe_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff run -j 12 --release signoff/mqe_engine.toml
   SIGNOFF PASS mqe_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   mqe_bank   setup_slack_ns=0.053624 hold_slack_ns=0.00643 power_mw=47.746
              die_area_um2=30528 cell_area_um2=3587.8 synth_cells=19745
   mqe_engine setup_slack_ns=0.087805 hold_slack_ns=0.003182 power_mw=388.4
              die_area_um2=3.2388e+05 cell_area_um2=5027.3 synth_cells=24235

The ``lock`` check compared the five locked files (0 missing or changed).
The ``record`` check held both levels to ``runs/signoff.csv``, which r33
wrote with ``--record`` on the build of commit a3d357b; every figure of this
run equals the recorded one to the digits the file keeps. The engine's goals
passed: 388.4 mW (at most 440) and 182,131 cells as sign-off counts them
(at most 214,000). The mutant check caught 29 of 30 and 18 of 20 in the
bank and 28 of 30 and 18 of 20 in the engine, with the survivors listed in
the verification notes. The DRC deck ran on 64 of the bank's 320 windows and
656 of the top's 3,280 and left 34,667 and 1,188,279 markers of rules that
stock blocks break too unjudged, as sign-off does.

The build and the record
------------------------

Between a3d357b and 6da68fd only the port-arc measure (``Makefile``,
``scripts/port_arcs.tcl``, ``scripts/final_load.tcl``) and documents
changed. This run's build equals r33's in every file that sign-off reads:
the synthesized netlists, DEF, routed netlists and routed constraints of
both levels and the bank's LEF and three views have the same SHA-256, and the GDS and
SPEF files differ only in the date in their headers (``scripts/gds_same``
finds the GDS equal; the SPEF files differ in their third line alone). The
engine's views, which sign-off does not read, are those of the mended
measure. So ``runs/signoff.csv`` is the record of a build of the release
commit's design, written by r33; it was not written again by this run.

Times: both levels to GDS by 23:13:59; the bank's sign-off ended at 23:28:55
and the top's at 01:18:28 (its DRC took 6,567 s).

Own checks: a miss of the flow
------------------------------

``make signoff`` ended with status 2. Every own check was met but
``port-arcs``, which could not run: its engine sessions read the engine's
final views, and the ``signoff`` target of commit 6da68fd made those only
in ``make handoff``, after the own checks.

.. code-block:: text

   flat-timing: met, 888 s
   port-clocks: met, 558 s
   port-arcs: MISS, 783 s
     port_arcs mqe_engine SS view: could not run (status 2)
     cannot read timing view .../build/mqe_engine/final/mqe_engine_slow.lib
   slvt-share: met, 5 s
   audit-final: met, 5 s
   check-floorplan-final: met, 5 s
   scan-shift-final: met, 13 s
   xcheck-final: met, 3 s

   flat_timing func SS: setup WNS 0.0536 TNS 0.0000, hold WNS 0.0086 TNS 0.0000 ns: met
   flat_timing func FF: setup WNS 0.2804 TNS 0.0000, hold WNS 0.0032 TNS 0.0000 ns: met
   flat_timing func TT: setup WNS 0.2139 TNS 0.0000, hold WNS 0.0079 TNS 0.0000 ns: met
   flat_timing shift SS: setup WNS 4.6036 TNS 0.0000, hold WNS 0.0082 TNS 0.0000 ns: met
   flat_timing shift FF: setup WNS 5.2736 TNS 0.0000, hold WNS 0.0049 TNS 0.0000 ns: met
   flat_timing shift TT: setup WNS 5.0277 TNS 0.0000, hold WNS 0.0047 TNS 0.0000 ns: met
   port_clocks mqe_bank SS: core_clk spread 0.0184, off mean 0.0098 of 0.0555 ns: met
   port_clocks mqe_engine SS: core_clk spread 0.0517, off mean 0.0278 of 0.0555 ns: met
   SLVT: bank 826 of 22,698 cells (3.6%), top 1,348 of 31,805 (4.2%)
   audit: 0 banned instances in 22,708 and 31,813

Commit 3c15dc5 makes the engine's views in ``make signoff`` before the
sign-off runs, and makes ``port-arcs`` depend on both levels' views. It
changes no file that the build of the design reads. This run therefore does
not meet the release bar as it stands: ``make signoff`` did not end with
every own check met. The release run of a commit with 3c15dc5 was not made
in this session; it needs about 3.5 hours (the top's DRC alone took 1 h 49
min).

Port arcs after ``make handoff``
--------------------------------

``make port-arcs`` ran on the same build after ``make handoff`` had made the
engine's views (02:15 to 02:29 UTC): met. Every port bit, edge, load (0.5, 4,
16 fF) and clock slew (5, 40 ps), final views against the final netlists with
sign-off's parasitics; worst figures in ps (optimism is how far the view is
on the unsafe side, negative where it is on the safe side everywhere):

.. list-table::
   :header-rows: 1
   :widths: 16 10 37 37

   * - Level
     - Corner
     - Worst optimism
     - Worst pessimism
   * - mqe_bank
     - SS
     - -0.49 (late, ``res_data[43]``)
     - 1.64 (late, ``rpt_data[116]``)
   * - mqe_bank
     - FF
     - -0.49 (setup, ``ring_in_data[31]``)
     - 1.23 (late, ``ring_out_data[32]``)
   * - mqe_bank
     - TT
     - -0.49
     - 1.24
   * - mqe_engine
     - SS
     - -0.49 (setup, ``ring_in_data[19]``)
     - 2.56 (late, ``scan_out[25]``)
   * - mqe_engine
     - FF
     - -0.49 (setup, ``ring_in_data[14]``)
     - 1.48 (late, ``ack_data[95]``)
   * - mqe_engine
     - TT
     - -0.49
     - 1.70

No figure is optimistic at any corner, and the largest pessimism is 2.6 ps,
against the targets of none and 20 ps. The tables of every port are in
``runs/r34_port_arcs``. ``make handoff`` ended with status 0, with
``check-sdc`` met at both levels, and its engine views equal, byte for byte,
those bounded in this checkout's build of r33 with the mended measure.

The port-arc measure, mended before the run
-------------------------------------------

After r33's record, ``scan_out[16]`` at SS (4 fF, 5 ps) read 995.2 ps in the
engine's port-arc sessions and 915.8 ps in a flat session timed by hand. The
sessions read the parasitics again for each output load before any full
timing update, and that second reading timed the banks' clock trees about
80 ps late (clock network delay at ``u_bank1/u_input.tail[8]`` 699.0 ps
against 634.0 ps). Commit 6da68fd times the netlist in one session for each
load, with the load set before the only reading of the parasitics
(``OUTPUT_LOAD`` in ``scripts/final_load.tcl``), and joins the sessions'
tables. A netlist session given more than one load stops with status 2
(seen on the bank at FF with loads of 0.5 and 4 fF). ``make test-port-arcs``
still fails on the bank's fast view with ``rpt_data[16]`` moved 30 ps early,
naming its late arcs 31.0 ps optimistic.

Before the release run, on the build of r33 in this checkout:

- ``make bound-views-mqe_bank`` wrote the bank's three views byte for byte as
  before, so the views that the top is signed off against did not change.
- ``make bound-views-mqe_engine``: ``scan_out[16]`` reads 915.83 ps, as the
  hand session did. Of the engine's 16,656 netlist figures a corner, only
  the 48 core ``scan_out`` and ``scan_in`` bits moved by more than 1 ps (up
  to 79.5 ps earlier at SS, 40.9 ps at FF). The largest move of the bound is
  now 18.7 ps (SS), 9.6 ps (FF), 13.4 ps (TT).
- The router's own engine view against the mended netlist: at most 17.1 ps
  optimistic at SS (hold, ``in_data[217]``), 9.1 ps at FF (hold,
  ``in_data[198]``), 12.5 ps at TT; on the scan ports at most 9.2 ps
  (early arc of ``scan_out[15]``, SS).
- ``make port-arcs``: met, with the figures that the release run gave again
  below.

Release 1.1's engine views, measured again
------------------------------------------

Release 1.1's engine views against its netlists and sign-off's parasitics
(the build of r31), with the mended measure (``runs/r34_port_arcs``,
``release_1.1_*``): at SS 1,359 of 2,776 arcs and checks are optimistic in
at least one context, the worst 38.79 ps (hold, ``ring_in_data[34]``),
and 123 more than 20 ps pessimistic, the worst 71.56 ps (setup,
``ring_in_data[44]``); at FF 1,396 are optimistic, the worst 32.69 ps (late,
``ring_out_data[27]``), and 54 more than 20 ps pessimistic, the worst
35.38 ps. The scan ports' figures of r33 (71.94 ps at SS, 41.23 ps at FF)
came from the faulty measure; measured again, their worst is 36.65 ps (early
arc of ``scan_out[48]``, SS).

Before and after
----------------

Release 1.1 (r31, commit 44b2271) against this run. ``make cell-kinds-LEVEL``
and ``make hold-classes-LEVEL`` ran on this build after the run and give the
counts of r33 (``runs/r33_record.rst``, with the tables by kind and by class):
22,698 cells a bank with 155 hold buffers, 31,805 at the top with 965.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (r31)
     - This run (r34)
   * - Port arcs, worst optimism, bank SS / FF (ps)
     - 11.04 / 4.99 (hold, ``ent_data[134]``)
     - none (-0.49 / -0.49)
   * - Port arcs, worst optimism, engine SS / FF (ps)
     - 38.79 (hold, ``ring_in_data[34]``) / 32.69 (late, ``ring_out_data[27]``)
     - none (-0.49 / -0.49)
   * - Port arcs, worst pessimism, bank SS / FF (ps)
     - 17.54 / 8.14
     - 1.64 / 1.23
   * - Port arcs, worst pessimism, engine SS / FF (ps)
     - 71.56 / 35.38
     - 2.56 / 1.48
   * - Placed cells, bank / top / engine
     - 22,670 / 34,040 / 215,400
     - 22,698 / 31,805 / 213,389
   * - Hold buffers, bank / top
     - 126 / 2,524
     - 155 / 965
   * - Top hold buffers: scan links / after input ports / other register inputs / output ports / bank inputs / reset synchronizers
     - 126 / 334 / 2,023 / 30 / 1 / 10
     - 115 / 504 / 340 / 0 / 1 / 5
   * - Bank setup, hold (ns)
     - +0.053657, +0.004034
     - +0.053624, +0.006430
   * - Top setup, hold (ns)
     - +0.056145, +0.002266
     - +0.087805, +0.003182
   * - Flat setup (SS), hold (FF) (ns)
     - +0.0537, +0.0023
     - +0.0536, +0.0032
   * - Workload power at TT, bank / engine (mW)
     - 47.744 / 388.47
     - 47.746 / 388.40

Bank setup is 0.03 ps and flat setup 0.1 ps below release 1.1's: the worst
flat setup path is the bank's own worst path, on a bank whose ECO routed 199
nets again, against 138, once it extracted the vias (r33). Both round to
release 1.1's +0.054 ns. The top's hold buffers after input ports rose from
334 to 504, added by the tree stage against its margin on placement
estimates (r33); that stays listed as a weakness.
