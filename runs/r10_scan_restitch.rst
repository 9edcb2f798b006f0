r10: bank scan chains stitched again along the clock tree
=========================================================

The signed-off bank of r08 carried 4,262 hold buffers in 26,623 cells. By
their endpoints (``make hold-classes-mqe_bank`` on r08's database) 2,866 sat on
scan links (QN to SI), 929 before register D pins, 460 before memory inputs
and 7 before output ports. The scan links had almost no skew between their
flops (0.3 ps on average at FF), but 2,603 of 2,634 of them joined flops under
different leaf drivers. Such a link sees the 5% derates on the whole clock
path below the point where the two flops' clocks part, and the tree stage's
15 ps hold margin then asked for a buffer on most of them. The chains had been
stitched by location after the first global placement, before any tree.

``flow/scripts/scan_restitch.tcl`` now runs in the tree stage's hook, before
any repair. It groups each domain's flops by the leaf net at their clock pins,
gives whole leaf clusters to each chain from west to east, and runs each chain
north through its western clusters and back south through its eastern ones,
so the ends stay near the south edge. The bank was built again from its
netlist in a scratch folder, on commit 5e25c90 with the new script in the
working tree.

.. code-block:: text

   [INFO FLW-0944] Scan chain 0: 64 leaf clusters, 63 links change leaf, 55 change clock gate, 4046 um between flops.
   ...
   [INFO FLW-0933] Scan chain 5 on ring_clk: 119 flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r10
   * - Hold ends found at the tree stage
     - 2,834
     - 685
   * - Hold buffers at the tree stage
     - 3,196
     - 1,106
   * - Hold buffers at global route
     - 969
     - 382
   * - Hold buffers in the final bank
     - 4,262
     - 1,515
   * - Cells
     - 26,623
     - 23,905
   * - Setup, hold (flow, ps)
     - +16.7, -5.1
     - +20.7, -8.3

The hold figure in the flow is the feed-through from ``core_rst_n`` to
``ent_ready``, whose budgets both count from the reference register. The flow
reads it a few ps short where sign-off passed it by 25 ps in r08.

A probe on this database found the next class. The memory clock drivers'
nets are made by the tree stage's hook and were signal nets, so placement
estimates gave them the platform's signal wire values: at the tree stage the
memory clock reached ``g_book[0]`` at 188 ps at FF, and 148 ps once routed.
Hold repair had padded the memory inputs for a clock 40 ps later than the
routed one, and the routed bank showed 42 ps or more of hold slack at every
memory input. That went into r11.
