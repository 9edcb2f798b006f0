r24: the frozen bank outline, and a deeper tree at the top
==========================================================

With the bank's outline fixed at 195.864 x 155.864 um both levels were built
again from commit 0694c50. The bank's rows are those of r23, yet its
placement moved a little, and its clock tree came out with 431 buffers and
338 to 360 ps of insertion delay at SS, where r23's had about 265 buffers and
r22's 263 with 265 to 318 ps. The top balances each bank's clock pin against
that delay, so its own tree grew to 729 buffers and 17 levels (447 to 798 ps),
from 440 buffers in r20.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank r24
     - Top r24
   * - Cells
     - 22,670
     - 35,188
   * - Hold buffers
     - 126
     - 3,560
   * - After input ports
     - 80
     - 16
   * - Setup, hold (flow, ps)
     - +18.7, +6.1
     - +60.4, +3.2

Two groups of the top's hold buffers came from the deeper tree:

- 1,356 between the west ingress registers and the holding registers beside
  them. The hung gates landed on the tree's discrete steps 14 ps early and
  9 ps late of their targets, so the holding registers' main gate stood 23 ps
  after the west registers, against the 10 ps before them that was meant.
- 1,556 between the skid and main registers of the report merge's output
  stage and its east hop, whose two clock gates sat on separate branches, so
  that the derates met on the whole of each clock path.

The engine would have placed 8 x 22,670 + 35,188 = 216,548 cells, over the
goal. A release run started on this commit was stopped during synthesis. The
gates of one group now hang on one tree net, so that the paths between their
registers share the clock path down to it: the four ingress gates with a
15 ps lead at FF, and the two gates of the report merge's output stage and of
each hop at the mean (r25).
