r03: clock trees, routing and GDS of both levels
================================================

Both levels went from placement to GDS with eight threads (commit 1029927):
clock tree, repair after the tree, global route, detailed route, fill, ECO
stage, final report and GDS merge, three minutes for both. The memories' clock
pins were taken off the nets before the tree builder and hung on the register
tree after it, each through two BUFx12f drivers (one beside a tree net's driver,
one beside the pin). Joined straight to the nearest leaf net, the memory clocks
had 600 ps slews and 557 ps of insertion, and hold missed by 207 ps; with the
drivers they land at 252 to 304 ps against the registers' 272 ps mean.

.. list-table:: Per stage, flow timer (ps)
   :header-rows: 1

   * - Level, stage
     - WNS
     - TNS
     - Hold
     - Overflow, DRC
     - Cell area, utilization
   * - bank, tree
     - +17.8
     - 0
     - -9.6
     -
     - 3,811 um2, 56.0%
   * - bank, global route
     - +13.3
     - 0
     - -7.4
     - 120 gcell edges over the derated capacity, none short of tracks
     - 3,912 um2, 56.4%
   * - bank, routed and ECO
     - +16.7
     - 0
     - -5.1
     - 0 router DRC
     - 3,914 um2, 56.4%, SLVT 2.6%
   * - top, tree
     - +21.9
     - 0
     - +15.0
     -
     - 5,108 um2, 78.4% with the banks
   * - top, global route
     - +13.1
     - 0
     - +4.6
     - 346 edges over the derated capacity, none short of tracks
     - 5,706 um2, 78.6%
   * - top, routed and ECO
     - +95.6
     - 0
     - +10.0
     - 0 router DRC
     - 5,706 um2, SLVT 8.5%

The bank's crowded gcells sit at the mouths of the memory pin channels, the
worst between ``g_book[1]`` and ``g_book[2]``; detailed routing cleared them
without a change of settings. The bank's remaining hold miss in the flow
(-5.1 ps) is the ``core_rst_n`` to ``ent_ready`` feed-through: the flow applies
the 5% derates to the reference pin's clock path, sign-off does not, and the
sign-off timer passes it at +14.1 ps.

A fault of the first placement was found here: the floorplan stage's sizing
runs without the cell list and had placed 3,892 barred cells in the bank. The
floorplan now sets the restricted list before it; both levels were placed
again (bank +53.7 ps, top +97.3 ps) and the audit finds no barred cell.

Bank cells after hold repair (DR-9)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Kind
     - After the tree and repair
     - Final
   * - Scan flops
     - 5,721
     - 5,721
   * - Clock buffers (20 memory clock drivers included)
     - 412
     -
   * - Clock gates
     - 18
     - 18
   * - Hold buffers
     - 3,276 (173 at memory inputs, about 2,200 at scan inputs)
     - 4,262
   * - Repair buffers
     - 1,348
     -
   * - Logic and inverters
     - 14,785
     -
   * - Total without taps
     - 25,628
     - 26,623

The hold buffers at the memory inputs, which DR-9 asks to count, come to 173,
far below the plan's allowance of five an input, because the memory clocks
are balanced with the registers. Counted so, the bank is 22,147 placed cells
plus 173 memory hold buffers and 412 clock buffers, about 22,700, which is
nearer 24,000 at ``BOOK_LEVELS`` = 4 than the 19,000 or so that 3 would give
(r01). ``BOOK_LEVELS`` is therefore fixed at 4. Most of the other hold buffers
sit on scan links (QN to SI of the next flop), because the chains are stitched
by location before the tree exists; reordering each chain along the tree's
leaves after the clock tree would remove most of them and is open.

The top came to 43,128 cells. Global route repair added 6,324 buffers on nets
into or over the banks, which the router adds to sharpen edges over blocks and
no limit asks for; it is open.
