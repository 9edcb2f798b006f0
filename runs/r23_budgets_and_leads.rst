r23: budgets from slack, mid-point leads, hold margins at the ECO's
===================================================================

Both levels were built on the changes of r21 and r22 with these corrections:

- The bank's minimum input budgets come from slack: flat hold slack at FF on
  the routed engine of r21 less the slack of the same path in the bank alone
  at 0 ps, less 5 ps (``ent_`` 25, ``rpt_ready`` and ``core_rst_n`` 60,
  ``ring_*`` 40, ``scan_in[4:0]`` 30, ``scan_in[5]`` 15 ps, both modes).
- The hold margin at the tree stage equals the ECO's, 6 ps in the bank, and
  5 ps at the top against the ECO's 3.
- Clock gates hung on the tree get their lead on the mid-point arrival at FF:
  21 ps for the top's west ingress registers and 11 ps for the holding
  registers beside them, so that the short paths between them keep their
  hold. A memory's clock gate keeps its buffer beside the clock pin.
- The top's placement repair reads the top's M4/M5 wire values, and
  timing-driven placement keeps only its repair on the final placement
  (``GPL_KEEP_OVERFLOW`` 0).

.. code-block:: text

   FLW-0962 u_ingress.u_west.u_main_gate.u_icg/CLK from clknet_6_0_0_core_clk,
            mid 337.5 ps at u_ingress.u_west.main_data[226]/CLK (fast) against 331.1 ps.
   FLW-0962 u_ingress.u_hold.u_main_gate.u_icg/CLK from clknet_6_0_0_core_clk,
            mid 339.2 ps at u_ingress.u_hold.main_data[39]/CLK (fast) against 340.6 ps.
   Before the ECO: hold 1 slew 70 capacitance 0 fanout 0 setup_wns 52.8 hold_wns -1.2
   Found 7 endpoints with hold violations.  Inserted 7 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank r20
     - Bank r23
     - Top r20
     - Top r23
   * - Cells
     - 23,333
     - 22,710
     - 34,185
     - 31,385
   * - Hold buffers
     - 940
     - 185
     - 2,387
     - 353
   * - After input ports
     - 528
     - 125
     - 1,833
     - 108
   * - Repair buffers and repeaters
     - 1,871
     - 1,958
     - 6,456
     - 5,455
   * - Setup, hold (flow, ps)
     - +15.3, -6.5
     - +21.8, +6.4
     - +110.1, +12.8
     - +52.8, +4.1
   * - Workload power at TT (mW)
     - 55.108
     - 47.448
     - 6.04 of its own
     - not run

The engine places 213,065 cells against 220,849. The whole sign-off of the
bank with ``--record`` passed every check but one: ``goals`` failed with
``die_area_um2: 30540 (at most 30530)``. The outline came from the netlist's
area at 52% utilization each time the floorplan was made, and the four slot
gates grew it by 33 nm each way. The rows, and so the core, stayed the same.
The outline is now fixed at the frozen 195.864 x 155.864 um
(``flow/scripts/bank_outline.tcl``), and both levels were built again (r24).
The top's sign-off was not run on r23.
