r02: first placement of both levels
====================================

Both levels were placed from the r01 netlists (commit ffa3c2c) with four
threads: floorplan, macro placement, taps, power grid, scan flop swap, global
placement, scan stitching by location, pin placement, repair and detailed
placement. The bank took about 35 s and the top about 40 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - mqe_bank
     - mqe_engine
   * - Die
     - 195.86 x 155.86 um
     - 817.78 x 396.05 um (2.06:1)
   * - Utilization (cells, taps, macros over the core)
     - 54.9% (52% at the floorplan)
     - 78.3%
   * - Placed cells without taps
     - 22,147
     - 32,364
   * - Scan flops
     - 5,721
     - 7,336
   * - Buffers
     - 1,485
     - 7,334
   * - Vt shares (R, L, SL)
     - 90.2%, 7.3%, 2.4%
     - 80.4%, 17.6%, 2.0%
   * - Worst setup slack, SS
     - +0.055 ns
     - +0.119 ns

Both levels are inside the target of about 5% of the period (no worse than
-0.056 ns). The top's worst path runs from ``core_rst_n`` through the reset
synchronizer's output gate to ``ack_valid``; the bank's from ``core_rst_n`` to
``ent_ready``. Inside the bank the tightest register paths are the S3 crossing
sums (``u_remove`` to ``u_sum``) and the S5 insert select.

An earlier placement of a netlist that gated ``res_valid`` with the reset
missed by 0.232 ns on that single port-to-port path; every other path met by
61 ps or more. The gate was taken out of the RTL before this run.

Not yet done at this stage: hold repair (two hold buffers were inserted with
ideal clocks), the clock tree, routing. The floorplan check passed on both
levels (utilization, macro row and orientation, pin edges, channels of about
10 um between partitions, the keep-out, routing layers, six stitched chains a
level of at most 1,342 flops) and failed, as it must, on a copy of the placed
bank with one book macro turned.

The placement repair moved most flops from LVT to RVT. Timing met regardless,
and SLVT stays far below the 32% cap.
