r07: whole sign-off of mqe_engine on the frozen RTL
===================================================

The top of r06 (commit c0604b8, RTL frozen at 1ab0d5e), with the bank of r04
as a hardened block, went through ``signoff run signoff/mqe_engine.toml
--record`` with twelve jobs in 49 minutes, 48 of them in DRC. Every check
passed but one:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    6 of 6 items passed, 56 s
   PASS  placement    4 of 4 items passed, 71 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  equiv        6 of 6 items passed, 130 s
   PASS  parasitics   3 of 3 items passed, 140 s
   PASS  electrical   13 of 13 items passed, 141 s
   PASS  slack        45 of 45 items passed, 143 s
   PASS  corners      11 of 11 items passed, 149 s
   PASS  crossings    5 of 5 items passed, 179 s
   PASS  coverage     3 of 3 items passed, 192 s
   PASS  rtl          6 of 6 items passed, 216 s
   PASS  grid         7 of 7 items passed, 397 s
   PASS  bench        16 of 16 items passed, 401 s
   PASS  macros       7 of 7 items passed, 402 s
   PASS  constrained  19 of 19 items passed, 461 s
   PASS  clocks       16 of 16 items passed, 462 s
   PASS  exceptions   3 of 3 items passed, 462 s
   PASS  gatesim      24 of 24 items passed, 464 s
   PASS  sdc          21 of 21 items passed, 467 s
   PASS  power        4 of 4 items passed, 467 s
   PASS  mutants      2 of 2 items passed, 742 s
   PASS  routing      6 of 6 items passed, 1039 s
   PASS  lvs          7 of 7 items passed, 1060 s
   PASS  ir           2 of 2 items passed, 1170 s
   PASS  drc          3 of 3 items passed, 2914 s
   FAIL  levels       0 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mqe_engine (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
   fail mqe_bank: build/signoff/mqe_bank/report.json says PASS, but changed
   since: rtl/mqe_bank.sv, rtl/mqe_sram_256x128.sv, rtl/mqe_sram_256x64.sv

The bank's passing run (r04) was made before the single-port assertion was
armed by the first reset (commit 1ab0d5e). That change left the synthesized
bank and its layout byte for byte the same, but the levels check asks for a
bank run on the same RTL, so the bank was signed off again on the frozen RTL
(r08).

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS, func
     - +0.097 ns (shift +4.568 ns)
   * - Hold slack, FF and SS, func and shift
     - +0.010 ns and +0.019 ns
   * - Clock insertion, skew, port-register skew, slew
     - 599 ps, 33 ps, 14 ps, 29 ps
   * - Placed cells of the top, cell area, utilization
     - 45,650, 6,089 um2, 78.7% (banks included)
   * - Cells of all levels
     - 181,795 with eight banks
   * - Power on the workload, IR drop
     - 447.9 mW with each bank at its own 55.2 mW, 0.91% (limit 2%)
   * - Throughput, coverage, mutants
     - 1,939 series per 1,000 cycles, 100% lines and 99.3% branches, 28 of
       30 and 18 of 20

The deck ran on 656 of the die's 3,280 windows; 1,144,812 markers lie in
fourteen rules that stock blocks break too, and are not judged.

Own checks (``make own-checks`` on the outputs of this run and of r04), all
met:

.. code-block:: text

   flat_timing func SS: setup WNS 0.0528 TNS 0.0000, hold WNS 0.0190 TNS 0.0000 ns: met
   flat_timing func FF: setup WNS 0.2834 TNS 0.0000, hold WNS 0.0103 TNS 0.0000 ns: met
   flat_timing func TT: setup WNS 0.2174 TNS 0.0000, hold WNS 0.0143 TNS 0.0000 ns: met
   flat_timing shift SS: setup WNS 4.5693 TNS 0.0000, hold WNS 0.0312 TNS 0.0000 ns: met
   flat_timing shift FF: setup WNS 5.2740 TNS 0.0000, hold WNS 0.0137 TNS 0.0000 ns: met
   flat_timing shift TT: setup WNS 5.0187 TNS 0.0000, hold WNS 0.0211 TNS 0.0000 ns: met
   port_clocks mqe_bank SS: core_clk mean 0.2930 spread 0.0224 off mean 0.0133 of 0.0555, ring_clk mean 0.0819 spread 0.0011 off mean 0.0006 of 0.5000 ns: met
   port_clocks mqe_bank FF: core_clk mean 0.1623 spread 0.0140 off mean 0.0111 of 0.0555, ring_clk mean 0.0462 spread 0.0012 off mean 0.0007 of 0.5000 ns: met
   port_clocks mqe_engine SS: core_clk mean 0.5920 spread 0.0444 off mean 0.0250 of 0.0555, ring_clk mean 0.4399 spread 0.0482 off mean 0.0295 of 0.5000 ns: met
   port_clocks mqe_engine FF: core_clk mean 0.3399 spread 0.0295 off mean 0.0190 of 0.0555, ring_clk mean 0.2613 spread 0.0325 off mean 0.0198 of 0.5000 ns: met
   build/signoff/mqe_bank/layout/final.v: SLVT 688 of 26623 cells, 2.6% (at most 32%): met
   build/signoff/mqe_engine/layout/final.v: SLVT 5393 of 45650 cells, 11.8% (at most 32%): met
   build/signoff/mqe_bank/layout/final.v: 0 banned instances in 26633
   build/signoff/mqe_engine/layout/final.v: 0 banned instances in 45658
