r08: mqe_bank signed off again on the frozen RTL
================================================

The bank's RTL changed after r04 only in the memory wrappers' assertion
(commit 1ab0d5e), which left the synthesized netlist and the layout byte for
byte the same. The top's ``levels`` check (r07) still asks for a bank run on
the same RTL, so the bank was signed off again with ``signoff run
signoff/mqe_bank.toml`` on commit 79f7f93, in about nine minutes. The run
also checked the planted fault that issues on every cycle: the bench failed on
it, as the single-port assertion must make it. The recorded figures matched
``runs/signoff.csv`` within 2%.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 19 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    6 of 6 items passed, 27 s
   PASS  grid         7 of 7 items passed, 30 s
   PASS  design       14 of 14 items passed, 39 s
   PASS  crossings    4 of 4 items passed, 50 s
   PASS  equiv        6 of 6 items passed, 63 s
   PASS  bench        16 of 16 items passed, 67 s
   PASS  macros       11 of 11 items passed, 67 s
   PASS  coverage     3 of 3 items passed, 67 s
   PASS  electrical   13 of 13 items passed, 68 s
   PASS  rtl          6 of 6 items passed, 69 s
   PASS  parasitics   3 of 3 items passed, 69 s
   PASS  slack        36 of 36 items passed, 71 s
   PASS  corners      11 of 11 items passed, 71 s
   PASS  lvs          7 of 7 items passed, 112 s
   PASS  exceptions   3 of 3 items passed, 192 s
   PASS  constrained  19 of 19 items passed, 192 s
   PASS  clocks       16 of 16 items passed, 192 s
   PASS  sdc          21 of 21 items passed, 193 s
   PASS  power        4 of 4 items passed, 198 s
   PASS  routing      6 of 6 items passed, 215 s
   PASS  gatesim      24 of 24 items passed, 236 s
   PASS  ir           2 of 2 items passed, 280 s
   PASS  drc          3 of 3 items passed, 295 s
   PASS  mutants      2 of 2 items passed, 311 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 72 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mqe_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``signoff run signoff/mqe_engine.toml --only levels`` then passed: the bank's
run says PASS on the same GDS and RTL.
