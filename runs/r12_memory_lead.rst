r12: memory lead of 60 ps, top's global-route margin of 5 ps
============================================================

Two settings changed from r11: the memories' clock lead went from 20 to
60 ps, and the top's hold margin at global route from 15 to 5 ps, since the
chains that stage had added at 15 ps in r09 ended 40 ps over on average once
routed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank r11
     - Bank r12
     - Top r11
     - Top r12
   * - Cells
     - 23,844
     - 23,557
     - 36,810
     - 36,894
   * - Hold buffers
     - 1,444
     - 1,160
     - 4,898
     - 4,820
   * - of them at memory inputs
     - 208
     - 6
     - 0
     - 0
   * - Hold buffers at global route
     - not kept
     - 491
     - 3,037
     - 3,108

The bank's hold buffers by class (``make hold-classes-mqe_bank``): 492 after
input ports, whose 0 ps minimum budget counts from the reference register,
about 490 before other register D pins, 160 on scan links, 14 before output
ports and 6 at memory inputs. Sign-off's timing of the bank (``--only
slack,electrical,corners``) passed with +0.034 ns of setup and +0.014 ns of
hold. The flow read +2.7 ps of setup after its ECO, which had mended the
feed-through's hold in the flow's own reading at the cost of its setup;
sign-off gave that path +0.050 ns of setup and +0.025 ns of hold.

At the top the lower margin changed little. The global route's hold repair
met 5 ps at every end after 1,384 buffers and went on to 3,108: the router
pads ends that meet the margin narrowly at any margin of 0 or more.

.. code-block:: text

           7 |      63 |    1384 |            0 |    +0.0% |   7.673 |   0.000 | u_report_merge.u_out.skid_data\[108\]$_DFF_P_/D
          27 |     307 |    3051 |            0 |    +0.1% |   9.136 |   0.000 | u_report_merge.u_out.main_data\[12\]$_DFF_P_/SI
       final |     307 |    3108 |            0 |    +0.1% |   9.136 |   0.000 | u_report_merge.u_out.main_data\[12\]$_DFF_P_/SI
