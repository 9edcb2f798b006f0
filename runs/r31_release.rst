r31: release 1.1
================

The release run of commit 44b2271: a clean clone of the commit with an empty
``build/``, beside a copy of the locked files, then ``make signoff
SIGNOFF_FLAGS=--release`` and ``make handoff`` on the same build.

.. code-block:: text

   signoff run -j 12 --release signoff/mqe_bank.toml
   SIGNOFF PASS mqe_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff run -j 12 --release signoff/mqe_engine.toml
   SIGNOFF PASS mqe_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   mqe_bank   setup_slack_ns=0.053657 hold_slack_ns=0.004034 power_mw=47.744
              die_area_um2=30528 cell_area_um2=3585.6 synth_cells=19745
   mqe_engine setup_slack_ns=0.056145 hold_slack_ns=0.002266 power_mw=388.47
              die_area_um2=3.2388e+05 cell_area_um2=5178.7 synth_cells=24235

The ``lock`` check compared the five locked files (``0 of 5 locked files
are missing or changed``). The ``record`` check held both levels to
``runs/signoff.csv``, which r28 wrote on the build of commit f8958e3, before
the top's ECO change of commit 44b2271: the bank's figures are equal to the
printed digit, and the top's lie within the record's bounds (setup 0.056145
against 0.057748 within 0.0222 ns, hold 0.002266 against 0.001237, power
388.47 against 388.46 mW, cell area 5,178.7 against 5,157.6 um2, wire
length 913,090 against 911,930 um). The record was not written again from
this build. The engine's goals passed: 388.47 mW (at most 440) and 182,130
cells as sign-off counts them, buffers and ties aside (at most 216,000);
``make cell-kinds-LEVEL`` counts 8 x 22,670 + 34,040 = 215,400 placed cells.

The mutant check caught 29 of 30 and 18 of 20 in the bank and 28 of 30 and
18 of 20 in the engine, with the survivors listed in the verification
notes. The DRC deck ran on 64 of the bank's 320 windows and 656 of the top's
3,280, and left the markers of rules that stock blocks break too unjudged
(1,190,558 at the top), as sign-off does. The build equalled r28's at all 56
stages that the flow's table gives a checksum for; the top's ECO output,
which it does not, differs.

Run times: start 13:41:01 UTC on 2026-12-21; both levels to GDS with their
views by 13:51:39; the bank's sign-off ended at 14:06:54, the top's at
15:48:00 (its DRC took 6,058 s); the own checks ended at 16:13:07, 2 h 32
min in all on the 15-core machine with 12 sign-off jobs.

The own checks (``build/own-checks/summary.txt``):

.. code-block:: text

   flat-timing: met, 930 s, build/own-checks/flat-timing.log
   port-clocks: met, 528 s, build/own-checks/port-clocks.log
   slvt-share: met, 5 s, build/own-checks/slvt-share.log
   audit-final: met, 6 s, build/own-checks/audit-final.log
   check-floorplan-final: met, 7 s, build/own-checks/check-floorplan-final.log
   scan-shift-final: met, 18 s, build/own-checks/scan-shift-final.log
   xcheck-final: met, 5 s, build/own-checks/xcheck-final.log

   build/signoff/mqe_bank/layout/final.v: SLVT 827 of 22670 cells, 3.6% (at most 32%): met
   build/signoff/mqe_engine/layout/final.v: SLVT 1379 of 34040 cells, 4.1% (at most 32%): met
   build/signoff/mqe_bank/layout/final.v: 0 banned instances in 22680
   build/signoff/mqe_engine/layout/final.v: 0 banned instances in 34048
   scan shift: all 54 chains passed, 1454 shifts

``make handoff`` then ended at 16:17 (rc 0): it checked the written
constraints of both levels against the stand-alone files
(``check-sdc-mqe_bank: met``, ``check-sdc-mqe_engine: met``) and wrote the
28 views of r20's list and ``audit.txt`` to ``build/handoff``:

.. code-block:: text

   build/handoff/mqe_bank.v: 0 banned instances in 22680
   build/handoff/mqe_engine.v: 0 banned instances in 34048

Before and after
----------------

Release 1.1 against release 1.0 (r20, commit 214f730), with the function,
limits, outlines and benches unchanged. Cells are counted from the final
databases by ``make cell-kinds-LEVEL``, hold buffers by
``make hold-classes-LEVEL``, repair buffers by
``make repair-groups-mqe_engine`` and power by ``make power-groups-LEVEL``.
The release 1.0 columns of the repair and power tables come from r20's
commit built again in a clean clone on 2026-12-21: its sign-off figures
came out equal (bank power 55.108 mW), and its top placed 34,185 cells as in
r20.

.. list-table:: Cells by kind
   :header-rows: 1

   * - Kind
     - Bank r20
     - Bank r31
     - Top r20
     - Top r31
   * - Logic, with gates remapped by repair
     - 13,863
     - 13,894
     - 16,728
     - 16,772
   * - Flops
     - 5,721
     - 5,721
     - 7,340
     - 7,340
   * - Clock gates
     - 18
     - 22
     - 102
     - 102
   * - Clock buffers, memory clock drivers
     - 412
     - 462
     - 538
     - 820
   * - Hold buffers
     - 940
     - 126
     - 2,387
     - 2,524
   * - Timing repair buffers
     - 1,855
     - 1,920
     - 6,138
     - 3,162
   * - Repeaters for slew and load
     - 16
     - 18
     - 318
     - 2,669
   * - Port buffers
     - 440
     - 439
     - 629
     - 647
   * - Tie cells
     - 68
     - 68
     - 5
     - 4
   * - Total
     - 23,333
     - 22,670
     - 34,185
     - 34,040

The engine went from 220,849 cells (8 x 23,333 + 34,185) to 215,400
(8 x 22,670 + 34,040), against the goal of at most 216,000. The four slot
clock gates a bank are the RTL change; the top's timing repair buffers now
carry the repeaters' names where the placement's repair inserted them as
repeaters, so the two rows are best read as one (6,456 and 5,831 at the top).

.. list-table:: Hold buffers by class
   :header-rows: 1

   * - Class
     - Bank r20
     - Bank r31
     - Top r20
     - Top r31
   * - Scan links (shift)
     - 136
     - 34
     - 174
     - 126
   * - Memory inputs
     - 0
     - 0
     - 0
     - 0
   * - Register inputs after input ports
     - 528
     - 75
     - 1,823
     - 334
   * - Other register inputs
     - 276
     - 17
     - 380
     - 2,023
   * - Output ports
     - 0
     - 0
     - 0
     - 30
   * - Bank inputs
     - 0
     - 0
     - 0
     - 1
   * - Reset synchronizers, from the reset ports
     - 0
     - 0
     - 10
     - 10
   * - Total
     - 940
     - 126
     - 2,387
     - 2,524

Both input-port targets are met: 75 a bank against at most 130, and 334 at
the top against at most 450. The top's total is above release 1.0's: the
other register inputs took 2,023, of them 1,042 after the report merge's
east hop and 543 after the bank outputs. Those after the report merge keep a
mean of 41 ps of hold slack at sign-off, against the repair's margin of 5
to 8 ps, so the tree stage, which added them, read those paths tighter than
extraction; r25 found it reading the hung gates' long wires about 35 ps
worse. Those after the bank outputs keep a mean of 68 ps on the bank's views,
which flat timing reads 40 to 57 ps tighter (r28); the ECO's derate of the
banks' view arcs (r30) added 266 buffers, among them 19 at output ports
behind the banks' scan chains that flat timing gives over 60 ps.

.. list-table:: Repair buffers and repeaters of the top by net group, against what the routed wires need at the optimum repeater spacing
   :header-rows: 1

   * - Net group
     - r20 buffers
     - r20 need
     - r31 buffers
     - r31 need
   * - Parse to queues
     - 1,864
     - 848
     - 1,384
     - 1,046
   * - Queues to banks
     - 260
     - 171
     - 332
     - 279
   * - Results to window
     - 809
     - 186
     - 727
     - 301
   * - Report hops
     - 1,413
     - 628
     - 1,532
     - 665
   * - Ring
     - 629
     - 347
     - 625
     - 368
   * - Controls (scan enable, resets, credits, ready, tag)
     - 877
     - 252
     - 604
     - 234
   * - ``in_`` stage to parse
     - 113
     - 32
     - 284
     - 123
   * - Window to ``ack_``
     - 394
     - 163
     - 166
     - 88
   * - Parse to window
     - 26
     - 0
     - 24
     - 4
   * - Scan links
     - 34
     - 18
     - 146
     - 77
   * - Other
     - 37
     - 13
     - 7
     - 1
   * - Total
     - 6,456
     - 2,658
     - 5,831
     - 3,186

The top's routed signal wire in these groups grew from 518 to 609 mm, which
raised the need from 2,658 to 3,186, while the buffers fell by 625. The
saving came from the placement repair pricing the top's long wires at the
M4 and M5 values they are routed on, and from timing-driven placement keeping
only its repair on the final placement (r23). Of the 5,831, 2,678 are slew
and load repeaters, which also buffer the fan-out of the queue and control
nets (5,656 loads on the parse-to-queue nets, 7,446 on ``scan_en``), and
3,153 are setup rebuffers of the placement's timing repair. At the slew limit
alone the wires would need 990.

.. list-table:: Workload power at TT by group (mW)
   :header-rows: 1

   * - Group
     - Bank r20
     - Bank r31
     - Top r20
     - Top r31
   * - Memories, own views
     - 25.646
     - 18.148
     -
     -
   * - Memories, the configured 23 mW for IR analysis
     - 23.000
     - 23.000
     -
     -
   * - Registers
     - 2.812
     - 2.883
     - 2.147
     - 2.201
   * - Clock network
     - 1.853
     - 1.848
     - 1.958
     - 2.418
   * - Logic
     - 0.851
     - 0.920
     - 0.419
     - 0.505
   * - Timing repair buffers and repeaters
     - 0.869
     - 0.899
     - 1.249
     - 1.227
   * - Hold buffers
     - 0.042
     - 0.004
     - 0.193
     - 0.069
   * - Port buffers
     - 0.036
     - 0.042
     - 0.072
     - 0.096
   * - Level's own total
     - 55.108
     - 47.744
     - 6.038
     - 6.516
   * - Engine (8 banks and the top)
     -
     -
     - 446.905
     - 388.470

The largest part that could be reduced was the slot memories' clock power:
their views charge the clock pin on every edge, while a slot memory is read
or written on under half of the cycles. Gating each slot memory's clock by
its chip enable took a bank from 55.1 to 47.7 mW and the engine from 446.9
to 388.5 mW, against the goal of at most 440. The top's clock network grew
by 0.46 mW with its deeper tree.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Bank r20
     - Bank r31
     - Top r20
     - Top r31
   * - Setup slack, SS (ns)
     - +0.027
     - +0.054
     - +0.111
     - +0.056
   * - Hold slack (ns)
     - +0.015
     - +0.004 (SS)
     - +0.012
     - +0.002 (FF)
   * - Total negative slack
     - 0
     - 0
     - 0
     - 0
   * - IR drop, VDD and VSS
     - 0.33%, 0.28%
     - 0.26%, 0.27%
     - 0.85%, 0.91%
     - 0.73%, 0.79%

.. list-table:: Flat timing of the engine with its banks (own check, ns), from the third build of r30, whose final DEF and netlist equal the release build's; the release run's own checks gave the same figures
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - Function, SS
     - +0.0537
     - +0.0155
   * - Function, FF
     - +0.2748
     - +0.0023
   * - Function, TT
     - +0.2023
     - +0.0106
   * - Shift, SS
     - +4.6307
     - +0.0304
   * - Shift, FF
     - +5.2913
     - +0.0074
   * - Shift, TT
     - +5.0516
     - +0.0194

Release 1.0's flat timing gave setup +0.027 ns and hold +0.011 ns at worst.
Release 1.1's worst flat hold, +0.0023 ns at FF, is lower: the ECO mends the
paths from the banks to 8 ps on derated views, which leaves the worst of them
a few ps flat (r30).

Three figures are below release 1.0's, each with its cause (worst paths in
r28's record):

- Top setup, +0.056 ns: the ``rpt_ready`` budget of 500 ps, counted from
  the reference register's clock arrival, into the enable of the report
  merge's output gate, which hangs on the tree 222 ps ahead of that register.
  The bank's tree came out deeper in r24 (338 to 360 ps of insertion at SS)
  and the top's tree grew with it to 820 clock buffers.
- Top hold, +0.002 ns: the ECO mends only the ends under its 8 ps margin on
  the router's extraction, which reads the worst paths about 5 to 6 ps
  better than sign-off.
- Bank hold, +0.004 ns: the ``ent_`` inputs against their derived minimum
  budget of 25 ps, which is their flat slack at FF less 5 ps; in the bank
  alone they end at the repair's margin by design.
