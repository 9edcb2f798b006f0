r25: hung clock gates share one tree net a group
================================================

The top was built again on the bank of r24 with the clock gates of each group
hung on one tree net (commit a34f0f0). The first gate of a group picks the net
whose arrival at FF comes nearest its target, and the others take the same
net, each through its own pair of drivers.

.. code-block:: text

   FLW-0962 u_ingress.u_hold.u_main_gate.u_icg/CLK from clknet_8_1__f_core_clk,
            mid 431.7 ps at u_ingress.u_hold.main_data[126]/CLK (fast) against 421.4 ps.
   FLW-0962 u_ingress.u_west.u_skid_gate.u_icg/CLK from clknet_8_1__f_core_clk,
            mid 435.9 ps at u_ingress.u_west.skid_data[106]/CLK (fast) against 421.4 ps.
   FLW-0962 u_report_merge.u_out.u_main_gate.u_icg/CLK from clknet_9_3_0_core_clk,
            mid 426.1 ps at u_report_merge.u_out.main_data[109]/CLK (fast) against 435.7 ps.

On this tree the nearest step to the ingress target was 10 ps late, so the
ingress registers came out at the mean rather than 15 ps before it. The paths
between the west and holding registers kept their hold (189 buffers against
1,356 in r24), and the ``in_`` chains took 285.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top r20
     - Top r24
     - Top r25
   * - Cells
     - 34,185
     - 35,188
     - 33,660
   * - Hold buffers
     - 2,387
     - 3,560
     - 2,146
   * - After input ports
     - 1,833
     - 16
     - 299
   * - Report merge
     - 57
     - 1,556
     - 1,112
   * - Clock buffers
     - 538
     - 818
     - 820
   * - Repair buffers and repeaters
     - 6,456
     - 5,952
     - 5,829
   * - Setup, hold (flow, ps)
     - +110.1, +12.8
     - +60.4, +3.2
     - +55.7, +2.3

Most of the report merge's hold buffers now sit between the east hop's head
and the output stage (1,041), two groups on separate nets, and they end with
30 to 39 ps of hold slack: the tree stage's estimates of the hung gates' long
wires read those paths about 35 ps worse than extraction. The engine places
8 x 22,670 + 33,660 = 215,020 cells. The top's repair buffers and repeaters
by net group (``make repair-groups-mqe_engine``) against what their routed
wires need:

.. code-block:: text

   group                 trees buffers placement  tree later   routed   needed  at slew
   parse to queues         304    1384      1229   104    51   164651     1046      518
   queues to banks         298     332       293     6    33    49424      279       23
   results to window       429     727       628    53    46    66920      301       75
   report hops             888    1532      1159    79   294   147367      665      104
   ring                    337     625       399    65   161    73286      368      101
   controls                144     604       488    69    47    37985      234       98
   in_ stage to parse      239     284       219     9    56    31154      126       14
   window to ack_          144     166       138    26     2    19931       88       31
   total                  2874    5829      4705   425   699   608352     3187      989

Release 1.0 had 6,456 against 2,658 of need on 518 mm of routed wire
(r20 rebuilt, same script). The release run r26 started from this commit.
