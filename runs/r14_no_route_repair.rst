r14: no repair at global route (kept for the bank, not for the top)
===================================================================

Both levels were built without the global route's repairs
(``SKIP_INCREMENTAL_REPAIR``), the ECO keeping 6 ps of hold in hand in the
bank and 3 ps at the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank r12
     - Bank r14
     - Top r13
     - Top r14
   * - Cells
     - 23,557
     - 23,333
     - 35,332
     - 35,806
   * - Hold buffers
     - 1,160
     - 940
     - 3,261
     - 3,643
   * - Hold buffers added by the ECO
     - 0
     - 274
     - 0
     - 1,107
   * - Setup (flow, ps)
     - +2.7
     - +15.3
     - +56.3
     - -3.8

The bank kept its timing. Sign-off's timing (``--only
slack,electrical,corners``) passed with +0.027 ns of setup and +0.015 ns of
hold, and the flow's only miss is the feed-through's hold (-6.5 ps), which
sign-off passes with +0.021 ns at FF. The bank keeps these settings.

The top lost its setup without the global route's setup repair and its ECO
padded 46 failing ends with 1,107 buffers, so the top went back to r13's
settings.
