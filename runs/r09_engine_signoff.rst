r09: mqe_engine signs off
=========================

With the bank's run of r08 on the frozen RTL, the top was signed off again
with ``signoff run signoff/mqe_engine.toml`` on commit 8a56427 (design as in
c0604b8), in 38 minutes with fourteen jobs, 22 of them in DRC. Every check
passed, and the recorded figures of r07 matched within 2%:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    6 of 6 items passed, 34 s
   PASS  design       14 of 14 items passed, 45 s
   PASS  placement    4 of 4 items passed, 52 s
   PASS  crossings    5 of 5 items passed, 62 s
   PASS  equiv        6 of 6 items passed, 114 s
   PASS  rtl          6 of 6 items passed, 114 s
   PASS  parasitics   3 of 3 items passed, 116 s
   PASS  electrical   13 of 13 items passed, 117 s
   PASS  slack        45 of 45 items passed, 118 s
   PASS  corners      11 of 11 items passed, 118 s
   PASS  coverage     3 of 3 items passed, 161 s
   PASS  bench        16 of 16 items passed, 208 s
   PASS  gatesim      24 of 24 items passed, 316 s
   PASS  grid         7 of 7 items passed, 349 s
   PASS  macros       7 of 7 items passed, 364 s
   PASS  power        4 of 4 items passed, 365 s
   PASS  constrained  19 of 19 items passed, 409 s
   PASS  clocks       16 of 16 items passed, 410 s
   PASS  exceptions   3 of 3 items passed, 410 s
   PASS  sdc          21 of 21 items passed, 412 s
   PASS  mutants      2 of 2 items passed, 603 s
   PASS  lvs          7 of 7 items passed, 836 s
   PASS  routing      6 of 6 items passed, 908 s
   PASS  ir           2 of 2 items passed, 956 s
   PASS  drc          3 of 3 items passed, 2271 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mqe_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
