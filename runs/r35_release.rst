r35: release run of commit 8e863fd (release 1.2)
================================================

The release run of commit 8e863fd, which holds the design of r33 (commit
a3d357b) with the port-arc measure mended (6da68fd) and the engine's views
made before the own checks (3c15dc5): a clean clone of the commit with an
empty ``build/``, beside a copy of the locked files, then ``make signoff
SIGNOFF_FLAGS=--release`` and ``make handoff`` on the same build, started at
03:21:01 UTC on 2026-12-22.

Verdicts
--------

.. code-block:: text

   signoff run -j 12 --release signoff/mqe_bank.toml
   SIGNOFF PASS mqe_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff run -j 12 --release signoff/mqe_engine.toml
   SIGNOFF PASS mqe_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff rc 0
   handoff rc 0

   mqe_bank   setup_slack_ns=0.053624 hold_slack_ns=0.00643 power_mw=47.746
              die_area_um2=30528 cell_area_um2=3587.8 synth_cells=19745
   mqe_engine setup_slack_ns=0.087805 hold_slack_ns=0.003182 power_mw=388.4
              die_area_um2=3.2388e+05 cell_area_um2=5027.3 synth_cells=24235

The ``lock`` check compared the locked files (0 missing or changed). The
``record`` check held both levels to ``runs/signoff.csv``, which r33 wrote
with ``--record`` on the build of commit a3d357b; every figure of this run
equals the recorded one to the digits the file keeps. The engine's goals
passed: 388.4 mW (at most 440) and 182,131 cells as sign-off counts them (at
most 214,000). The mutant check caught 29 of 30 and 18 of 20 in the bank
and 28 of 30 and 18 of 20 in the engine, with the same survivors as r28 to
r34, listed in the verification notes. The DRC deck ran on 64 of the bank's
320 windows and 656 of the top's 3,280, and left 34,667 markers in 12 rules
(bank) and 1,188,279 in 16 rules (top) of rules that stock blocks break too
unjudged, as sign-off does.

Times: the bank to GDS by 03:26:12 and the top by 03:35:18; the engine's
views bounded by 03:48:22; the bank's sign-off ended at 04:00:42 and the
top's at 05:30:05 (its DRC took 5,355 s); the own checks ended at 06:07:19
and ``make handoff`` at 06:11:11. The whole run took 2 h 50 min.

Own checks
----------

Every own check was met, and ``make signoff`` ended with status 0:

.. code-block:: text

   flat-timing: met, 868 s
   port-clocks: met, 370 s
   port-arcs: met, 960 s
   slvt-share: met, 4 s
   audit-final: met, 5 s
   check-floorplan-final: met, 3 s
   scan-shift-final: met, 14 s
   xcheck-final: met, 4 s

   flat_timing func SS: setup WNS 0.0536 TNS 0.0000, hold WNS 0.0086 TNS 0.0000 ns: met
   flat_timing func FF: setup WNS 0.2804 TNS 0.0000, hold WNS 0.0032 TNS 0.0000 ns: met
   flat_timing func TT: setup WNS 0.2139 TNS 0.0000, hold WNS 0.0079 TNS 0.0000 ns: met
   flat_timing shift SS: setup WNS 4.6036 TNS 0.0000, hold WNS 0.0082 TNS 0.0000 ns: met
   flat_timing shift FF: setup WNS 5.2736 TNS 0.0000, hold WNS 0.0049 TNS 0.0000 ns: met
   flat_timing shift TT: setup WNS 5.0277 TNS 0.0000, hold WNS 0.0047 TNS 0.0000 ns: met
   port_clocks mqe_bank SS: core_clk spread 0.0184, off mean 0.0098 of 0.0555 ns: met
   port_clocks mqe_engine SS: core_clk spread 0.0517, off mean 0.0278 of 0.0555 ns: met
   view_arcs mqe_bank SS: 0 optimistic, 0 missing, 0 over the pessimism limit: met
   view_arcs mqe_bank FF: 0 optimistic, 0 missing, 0 over the pessimism limit: met
   view_arcs mqe_bank TT: 0 optimistic, 0 missing, 0 over the pessimism limit: met
   view_arcs mqe_engine SS: 0 optimistic, 0 missing, 0 over the pessimism limit: met
   view_arcs mqe_engine FF: 0 optimistic, 0 missing, 0 over the pessimism limit: met
   view_arcs mqe_engine TT: 0 optimistic, 0 missing, 0 over the pessimism limit: met
   SLVT: bank 826 of 22,698 cells (3.6%), top 1,348 of 31,805 (4.2%)
   audit: 0 banned instances in 22,708 and 31,813
   scan shift: all 6 chains passed (bank), all 54 chains passed (engine)
   control x: no control output unknown after reset

``make handoff`` wrote the 29 hand-off files and met ``check-sdc`` at both
levels (every stand-alone constraints file met).

Port arcs
---------

``port-arcs`` compared every port bit, edge, load (0.5, 4, 16 fF) and clock
slew (5, 40 ps) of the final views against the final netlists with
sign-off's parasitics, the data inputs driven by ``BUFx4_ASAP7_75t_R`` as
the functional constraints give. Its six tables are byte for byte those of
r34 (``runs/r34_port_arcs``). Worst figures in ps (optimism is how far the
view is on the unsafe side, negative where it is on the safe side
everywhere):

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

The build and the record
------------------------

Between a3d357b and 8e863fd only the port-arc measure, the order of the
``signoff`` target and documents changed. This run's build equals r34's, and
so r33's, in every file that sign-off reads: the synthesized netlists, DEF,
routed netlists and routed constraints of both levels and both levels' LEF
and three views have the same SHA-256, and the GDS and SPEF files differ
only in the dates in their headers (``scripts/gds_same`` finds the GDS
equal; the SPEF files differ in their third line alone). The hand-off files
equal r34's in the same way.

The router's engine view, traced
--------------------------------

Before it is bounded, the router's engine view was up to 17.1 ps optimistic
for hold at SS (``in_data[217]``) and 19.2 ps pessimistic for setup at the
same input, while its clock-to-output arcs lay within 2 ps of the netlist
outside the scan ports. Hand sessions in sta on the top's routed netlist with
the banks' views and the router's parasitics (the same netlist, parasitics
and constraints that the router's view was written from), at SS with 5 ps
of clock slew, falling data, ran on the build of r33 in the working
checkout, whose files equal this run's:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Source of ``in_data[217]``
     - Hold needed (ps)
   * - BUFx4 driving cell, as the measure and the flat session give
     - 469.84
   * - Ideal source at the port, 5 ps of slew
     - 500.48
   * - Ideal source at the port, 86.29 ps (BUFx4's slew there)
     - 487.93
   * - Ideal source at the port, 160 ps
     - 478.71
   * - Router's view, table at 5, 80 and 160 ps of data slew
     - 500.36, 488.60, 478.59
   * - Router's view behind the BUFx4 driving cell (``bound_views/SS-raw``)
     - 454.67

The view's tables equal the netlist timed from an ideal source at the port,
within 0.2 ps. The pin carries 24.3 fF, the wire from the port to its input
buffer (``input145``, whose input slew the wire brings from 86 to 163 ps).
Behind a driver, the view puts the whole capacitance on the driver as a
lumped load and adds the wire's delay again from its tables; in the netlist
the wire's resistance shields the driver from its far end. The data
therefore arrives about 15 ps later in the view than in the netlist, and the
view needs less hold and more setup. The top's netlist with the banks'
views gave the same 469.84 ps as the flat engine, so the banks play no part.

``scripts/port_wire_offsets`` sets the raw view's input checks against the
netlist's by the pin capacitance, over the 308 data inputs outside the scan
chains (context 0.5 fF, 5 ps):

.. code-block:: text

   mqe_engine SS  hold_fall  correlation -0.932, slope -0.499 ps/fF; 20 to 40 fF: mean -10.44, down to -15.51
                  hold_rise  correlation -0.907, slope -0.515 ps/fF; 20 to 40 fF: mean -10.81, down to -17.07
                  setup_fall correlation +0.932, slope +0.555 ps/fF; 20 to 40 fF: mean +11.72, up to +17.19
                  setup_rise correlation +0.911, slope +0.587 ps/fF; 20 to 40 fF: mean +12.34, up to +19.22
   mqe_engine FF  correlations -0.965, -0.958, +0.966, +0.959; slopes -0.310, -0.298, +0.344, +0.332 ps/fF
   mqe_bank   SS  correlations -0.639, -0.503, +0.949, +0.893; slopes -0.273, -0.340, +0.268, +0.239 ps/fF
   mqe_bank   FF  correlations -0.757, -0.595, +0.957, +0.928; slopes -0.209, -0.215, +0.218, +0.177 ps/fF

The engine's input pins carry up to 32.1 fF (``ring_in_data[26]``), 173 of
its 366 inputs more than 10 fF, since its input buffers stand away from the
pins; the bank's carry at most 5.8 fF. The full reports are in
``runs/r35_port_arcs_drivers``.

The bound, and other input drivers
----------------------------------

The bound moves each input check by the difference at the BUFx4 driver, so
it is exact there. With a weaker driver the lumped load costs the view more,
and with a stronger one less, so the bounded view is no longer on the safe
side. ``make port-arcs-drivers`` (commit 9fc2fec) compared the final views
of this build with every data input driven by ``BUFx2_ASAP7_75t_R`` and by
``BUFx12f_ASAP7_75t_R``, at SS and FF, 4 fF on the outputs and clock slews
of 5 and 40 ps, after ``make handoff`` (06:18 to 06:29 UTC; the same tables as
a run on the build of r33 in the working checkout). Worst figures in ps:

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 28 28

   * - Level
     - Driver
     - Corner
     - Worst optimism, hold
     - Worst optimism, setup
   * - mqe_bank
     - ``BUFx2_ASAP7_75t_R``
     - SS / FF
     - none (-0.40 / -0.35)
     - none (-0.13 / -0.43)
   * - mqe_bank
     - ``BUFx12f_ASAP7_75t_R``
     - SS / FF
     - none (-0.44 / -0.49)
     - none (-0.06 / -0.15)
   * - mqe_engine
     - ``BUFx2_ASAP7_75t_R``
     - SS
     - 5.33 (``in_data[217]``)
     - 1.87 (``scan_in[6]``)
   * - mqe_engine
     - ``BUFx2_ASAP7_75t_R``
     - FF
     - 4.29 (``in_data[198]``)
     - none (-0.07)
   * - mqe_engine
     - ``BUFx12f_ASAP7_75t_R``
     - SS
     - 0.28 (``in_data[137]``)
     - 8.15 (``in_data[217]``)
   * - mqe_engine
     - ``BUFx12f_ASAP7_75t_R``
     - FF
     - none (-0.27)
     - 4.94 (``in_data[198]``)

Optimistic figures of the engine: 238 (BUFx2, SS), 291 (BUFx2, FF), 256
(BUFx12f, SS) and 423 (BUFx12f, FF) of its 2,776 arcs and checks. No
clock-to-output arc is optimistic with either driver, and no figure is more
than 20 ps pessimistic (at most 8.17 ps, hold of ``in_data[217]`` with
BUFx12f at SS). The tables are in ``runs/r35_port_arcs_drivers``.

The bank's views stay on the safe side with both drivers. The engine's input
checks do not, up to 5.33 ps for hold with BUFx2 and 8.15 ps for setup with
BUFx12f at SS. The probe stays a listed miss, outside the own checks: the
release's views are bounded for the constraints' driver, and the integration
notes give the chip the margins for others. Two ways to mend it, neither
tried: place the engine's input buffers at its pins, so that the pins carry
a few femtofarads as the bank's do, or bound the views over a range of
drivers at the cost of pessimism (up to about 15 ps on the worst inputs).

Before and after
----------------

Release 1.1 (r31, commit 44b2271) against this run. ``make cell-kinds-LEVEL``
and ``make hold-classes-LEVEL`` give the counts of r33 on this build, whose
files equal r33's (``runs/r33_record.rst``, with the tables by kind and by
class): 22,698 cells a bank with 155 hold buffers, 31,805 at the top with
965.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (r31)
     - Release 1.2 (r35)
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
estimates (r33); that stays listed as a weakness. Release 1.1's port-arc
figures were measured on r31's build, the bank's in r32 and the engine's in
r34 with the mended measure; they count the inputs driven by BUFx4 as this
run does.
