r13: top's global-route hold margin just under 0, ECO margin 3 ps
=================================================================

The top's hold margin at global route went to -0.5 ps, which ends the padding
of narrowly met ends, and its ECO now repairs on extracted wires every end
under 3 ps rather than under 0. The bank stayed as in r12.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top r12
     - Top r13
   * - Cells
     - 36,894
     - 35,332
   * - Hold buffers
     - 4,820
     - 3,261
   * - Hold buffers at global route
     - 3,108
     - 1,327
   * - Repair buffers
     - 3,298
     - 3,295
   * - Setup, hold (flow, ps)
     - +95.2, +9.5
     - +56.3, +9.5

Sign-off's timing of the top (``--only slack,electrical,corners``) passed with
+0.050 ns of setup and +0.0095 ns of hold, and flat timing of the engine with
its banks (``make flat-timing``) met in both modes at every corner, the least
setup +0.024 ns at SS and the least hold +0.0095 ns at FF.

By class, about 1,900 of the top's hold buffers follow input ports, mostly the
ingress ``in_data`` bits into ``u_ingress.u_west``. Their capture registers are
clocked 38 ps after the reference register at FF on average, and the routed
chains end 41 to 59 ps over. A probe on ``in_data[77]`` shows why the global
route added to them: its estimates read the reference register at 377 ps and
the capture register at 502 ps, where extraction gives 311 and 394 ps. The
tree stage's estimates (351 and 424 ps) were close to the routed figures.
