r28: the sign-off record of release 1.1
=======================================

Both levels were built in this checkout from an empty build folder, on
commit f8958e3 (design files as in 15c29a6), with ``make synth`` and
``make backend``: 7 min 24 s for synthesis of both levels and both layouts to
GDS with their views (10:08:56 to 10:16:20 UTC on 2026-12-21). A second build
of the same commit in a clean clone, made side by side, gave the same
database at each of the 56 saved stages (equal checksums in the flow's
stage table).

``make signoff SIGNOFF_FLAGS=--record`` then ran the whole sign-off of each
level with ``-j 12``, which wrote ``runs/signoff.csv`` (commit 7f6530d):

.. code-block:: text

   SIGNOFF PASS mqe_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS mqe_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   mqe_bank   setup_slack_ns=0.053657 hold_slack_ns=0.004034 power_mw=47.744
              die_area_um2=30528 synth_cells=19745 timed_endpoints=25774
   mqe_engine setup_slack_ns=0.057748 hold_slack_ns=0.001237 power_mw=388.46
              die_area_um2=3.2388e+05 synth_cells=24235 timed_endpoints=33426

The engine's goals in ``signoff/mqe_engine.toml`` passed with the rest
(``goals 4 of 4``): at most 216,000 placed cells and at most 440 mW on the
workload. The bank's figures equal those of r27 to the printed digit.

The engine's DRC took 5,521 s, against 3,110 s in r20, since other work ran
beside it: a rebuild of release 1.0 (r20's commit, for its power and repair
tables), and report sessions. One of those, a report target started in this
checkout after commit 2f6cf57 had changed ``flow/scripts/tree_repair.tcl``,
rebuilt the bank from the tree stage on while the engine's DRC ran on
windows already cut from the engine's GDS. It was stopped before it reached
the engine. The rebuilt bank databases are equal to the ones signed off (the
same rebuild in the clean clone gave equal checksums at all 36 stages from
the tree on), so the checks after it (the rest of DRC, faults, goals) read
the same design.

The own checks that ``make signoff`` runs after the sign-off then found a
miss (``build/own-checks/summary.txt``):

.. code-block:: text

   flat-timing: MISS, 972 s, build/own-checks/flat-timing.log
   port-clocks: met, 515 s, build/own-checks/port-clocks.log
   slvt-share: met, 4 s, build/own-checks/slvt-share.log
   audit-final: met, 4 s, build/own-checks/audit-final.log
   check-floorplan-final: met, 6 s, build/own-checks/check-floorplan-final.log
   scan-shift-final: met, 15 s, build/own-checks/scan-shift-final.log
   xcheck-final: met, 3 s, build/own-checks/xcheck-final.log

   flat_timing func SS: setup WNS 0.0537 TNS 0.0000, hold WNS -0.0019 TNS -0.0019 ns: MISS
   flat_timing func FF: setup WNS 0.2751 TNS 0.0000, hold WNS -0.0078 TNS -0.0193 ns: MISS
   flat_timing func TT: setup WNS 0.2016 TNS 0.0000, hold WNS 0.0018 TNS 0.0000 ns: met
   flat_timing shift SS: setup WNS 4.6317 TNS 0.0000, hold WNS 0.0304 TNS 0.0000 ns: met
   flat_timing shift FF: setup WNS 5.2922 TNS 0.0000, hold WNS 0.0072 TNS 0.0000 ns: met
   flat_timing shift TT: setup WNS 5.0522 TNS 0.0000, hold WNS 0.0187 TNS 0.0000 ns: met

The misses are paths from the banks' outputs into the top's registers:
``u_bank1/u_report.rpt_data[16]`` to ``u_report_merge.u_west_hop.tail[16]``
at FF (-7.8 ps) and ``u_bank2/u_insert.result[49]`` to
``u_ack_seq.g_column[2].u_merge.held[49]`` at SS (-1.9 ps). Timed at the top
on the bank's views, the first has +39.2 ps at FF: the view gives the
bank's output 238 ps after its clock pin where the bank's netlist gives
219 ps, and the top's gates after it read about 19 ps slower behind the
view's output than behind the bank's own output buffer, and flat timing
clocks the capturing register 9 ps later. Release 1.0 passed
flat timing because its top padded every end near its margin; release 1.1's
repair mends only the ends that miss on the views. Run r30 gives the fix.

Reports on this build (``make cell-kinds-LEVEL``, ``hold-classes-LEVEL``,
``repair-groups-mqe_engine``, ``power-groups-LEVEL``) gave the bank's tables
of the release record (r31); the bank did not change after r28.

Worst paths, read from the sign-off's timing reports:

- Top setup at SS, +0.0577 ns: the ``rpt_ready`` input, whose 500 ps budget
  counts from the reference register's clock arrival (768 ps at SS), into
  the enable of the report merge's output skid gate
  (``u_report_merge.u_out.u_skid_gate.u_icg``). That gate hangs on the tree
  with a lead and is clocked at 546 ps, 222 ps before the reference register,
  and the enable's setup check (82 ps at SS) counts from that earlier edge.
- Top hold at FF, +0.0012 ns: ``u_ingress.u_west.main_data[54]`` to
  ``u_ingress.u_hold.skid_data[54]``, one inverter between two gated groups
  whose clocks arrive 73 ps apart. The ECO mends ends under 6 ps on the
  router's extraction, which reads this path about 5 ps better than
  sign-off's.
- Bank hold, +0.0040 ns at SS (+0.0054 at FF): ``ent_data[31]`` to
  ``u_input.tail[31]``, against the ``ent_`` minimum budget of 25 ps. That
  budget is the flat hold slack of these paths at FF less 5 ps (see the
  specification's partition budgets), so in the bank alone they end near the
  repair's margin, by design; flat timing of the engine shows what they
  really keep. Release 1.0 budgeted 0 ps there and padded 528 such paths.
- Bank setup at SS, +0.0537 ns.
