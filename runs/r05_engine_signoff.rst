r05: first whole sign-off of mqe_engine
=======================================

The top of r03, with the bank of r04 as a hardened block, was run through
``signoff run signoff/mqe_engine.toml`` with eight jobs on commit f2029dc. The
run was stopped during DRC after 30 minutes, with 247 of the deck's 656
windows done, because the fixes below change the layout. Every other check had
finished:

.. code-block:: text

   PASS  lock, size, structure, placement, design, equiv, grid, parasitics,
         corners, power, rtl, bench, macros, coverage, constrained, clocks,
         exceptions, sdc, routing, lvs, mutants
   FAIL  crossings    4 of 5 items passed
         fail reset/core_rst_n: core_rst_n reaches u_ack_seq.u_out.u_main_gate.u_icg.ENA,
         which is no flip-flop ... and 53 more
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_in_valid
   FAIL  slack        42 of 45 items passed
         fail removal/shift/SS: -0.079499 ns, ring_rst_n to u_ring_reset_sync.stages[1]$_DFF_PN0_/RESETN
         fail removal/shift/FF: -0.029539 ns, core_rst_n to u_core_reset_sync.stages[0]$_DFF_PN0_/RESETN
   FAIL  gatesim      0 of 24 items passed
         %Error: mqe_sram_256x64.sv:31: Assertion failed in mqe_engine_tb.dut.u_u_bank1.g_index[0].u_index
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 6.0147 % (at most 2), 42.1 mV at u_bank4 (100.089, 80.447)
         fail drop/VSS: 4.7801 % (at most 2), 33.5 mV at u_bank4 (100.089, 80.831)

Causes and fixes
----------------

Crossings. The ports and the handshakes behind them were gated by the reset
synchronizer's output, which falls without a clock, so the raw reset reached
clock-gate enables and ports through logic. The gates now take the first
register of the reset pipeline (commit 4f978d1): the ports close at the first
clock edge of a reset, one edge before the logic behind them is reset. This
is the one RTL change after the freeze point, and the interface and the
engine bench were brought in line with it.

Gate-level simulation. At the top the banks run as RTL from random or
all-ones registers, and the memory wrappers' single-port assertion fired
before any reset had acted. The assertion is now armed by the first reset
(commit 1ab0d5e); the synthesized bank is unchanged, and a planted fault that
issues on every cycle shows the assertion still stops the bank bench.

Port buffer, removal in shift and IR drop are layout matters of the top and
are taken up in the next run. The drop accumulates at ``u_bank4`` with one feed
point a bump on a 50 um grid, 136 a rail.

Figures that passed: setup and hold in ``func`` at every corner, 1,939 series
per 1,000 cycles in each even-spread run, coverage 100% of lines and 99.3% of
branches, mutants 27 of 30 and 18 of 20.
