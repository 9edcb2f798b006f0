r01: trial synthesis and BOOK_LEVELS
=====================================

Both levels were synthesized at 1.111 ns with the restricted cell list (LVT
flops, RVT and SLVT logic allowed), from commit ffa3c2c. The bank was also
synthesized with ``BOOK_LEVELS`` at 3 and 5 from copies of the same tree with
only the package constant changed.

.. list-table:: Bank at synthesis
   :header-rows: 1

   * - BOOK_LEVELS
     - Flops
     - Logic and inverters
     - Cells
     - Macros
     - Estimated slack (ns)
   * - 3
     - 4,961
     - 11,455
     - 16,441
     - 10
     - +0.006
   * - 4
     - 5,721
     - 13,957
     - 19,703
     - 10
     - +0.002
   * - 5
     - 6,486
     - 16,310
     - 22,821
     - 12
     - +0.005

Five levels need six book macros, so only 3 and 4 keep ten macros a bank.
At 4 the bank placed at 22,147 cells in r02 before clock tree and hold
repair, so it comes nearest 24,000 once the hold buffers at the macro inputs
are counted, as DR-9 asks. At 3 it would place near 18,500. ``BOOK_LEVELS``
stays at 4. The count after the clock tree and hold repair is recorded with
the first routed bank.

The top's own logic came to 25,034 cells against the plan's 19,000. The
fan-out queues (2,288 flops) and the acknowledgment window (about 1,980 flops
with its eight write ports) are most of it. The top's ceiling in the limits is
38,000 cells, so the size is kept and recorded as over the plan.

The thinnest bank paths at synthesis run from the S2 removal flags into the
S3 crossing sums and from the S4 crossing flag into the S5 insert select, each
through about 36 logic levels. A first RTL gated ``res_valid`` with
``core_rst_n``, a port-to-port path of 450 + 800 ps of budget against a
1,111 ps period, which missed by 172 ps; only ``ent_ready`` keeps that gate.
