=================
Integration notes
=================

GERBERA-MQE is handed to chip integration as one hard block, ``mqe_engine``,
with its eight ``mqe_bank`` partitions placed inside. The chip carries four
engines, one per product group, each owning 2,048 series. These notes cover
what the chip team needs to place, connect, clock, power and time one engine.
The ports and registers themselves are specified in the Interface document.


Hand-off views
==============

``make handoff`` builds the views from a clean checkout into
``build/handoff``. The partition's abstract and timing model come with the
engine's views, because the routed top holds eight placed instances of one
hardened bank. The engine's own abstract and timing model are not built yet:
until they are, the chip team places the engine from its DEF and times it
flat from its netlists and SPEF.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - View
     - Levels
     - Notes
   * - GDS
     - ``mqe_engine``
     - Routed top merged with the bank layout. The kit has no layout for its
       SRAM macros, so they appear as empty cells, to be filled with the
       chip's own SRAM layout.
   * - DEF
     - ``mqe_engine``, ``mqe_bank``
     - Routed layout of each level, with the M9 supply straps of the top
   * - LEF
     - ``mqe_bank``
     - Abstract with pins and blockages, written from the routed bank
   * - Liberty
     - ``mqe_bank``
     - One timing model per corner (SS, TT, FF), each written in a session of
       its own from constraints without driving cells
   * - Netlist
     - ``mqe_engine``, ``mqe_bank``
     - Verilog of each level; the top's has ``u_bank0`` to ``u_bank7`` as
       instances of ``mqe_bank``; scan stitched
   * - SPEF
     - ``mqe_engine``, ``mqe_bank``
     - Extracted parasitics of each level
   * - SDC
     - ``mqe_engine``, ``mqe_bank``
     - Constraints by mode (``func``, ``shift``) with the port budgets below
   * - Audit
     - ``mqe_engine``, ``mqe_bank``
     - Count of banned cells in each final netlist against the restricted
       cell list, which must be zero

The restricted cell list binds synthesis, repair, clock tree and ECO at both
levels. A chip-level ECO inside the engine must use the same list.


Outline and pins
================

The engine is a rectangle of 817.776 x 396.048 um (2.06:1) with banks of
195.86 x 155.86 um, from the partition's 52% starting utilization (run r03). Signals route on M1 to M7, and M8 and M9 carry power only.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Edge
     - Pins
     - Ports
   * - West
     - 258
     - ``in_valid``, ``in_ready``, ``in_data[255:0]``
   * - East
     - 229
     - ``ack_valid[1:0]``, ``ack_ready``, ``ack_data[95:0]``, ``rpt_valid``,
       ``rpt_ready``, ``rpt_data[127:0]``
   * - South
     - 213
     - ``ring_in_*``, ``ring_out_*``, ``scan_*``, ``core_clk``, ``ring_clk``,
       ``core_rst_n``, ``ring_rst_n``

The west edge faces the message decoder and the east edge the order sequencer.
Clocks and resets enter through the channel between ``u_bank5`` and
``u_bank6``, near the middle of the south edge.

The chip's process and voltage monitor sits inside the engine's outline, in
the spine between the middle and the east edge. The engine keeps a 30 x 30 um
area there free of cells and of M1 to M4 routing. Its position is set by the
chip floorplan and entered in the engine's floorplan script, so a move of the
monitor means a new floorplan of the top.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Signal
     - Period
     - Notes
   * - ``core_clk``
     - 1.111 ns
     - 10 ns in ``shift``. Setup at SS, hold at SS and FF.
   * - ``ring_clk``
     - 10 ns
     - Asynchronous to ``core_clk``
   * - ``core_rst_n``
     - async
     - Active low, synchronized inside. Hold at least 16 ``core_clk`` cycles.
   * - ``ring_rst_n``
     - async
     - Active low, synchronized inside. Hold at least 16 ``ring_clk`` cycles.

Both clocks must run while a reset is held. The clock insertion delay of the
engine is in its Liberty model, and the chip's tree balances against it.

The message decoder that drives ``in_`` must share the engine's
``core_rst_n``. It must drop a message that a core reset interrupts and start
again with a header, because the engine takes the first beat after a core
reset as a header and ``in_`` carries no marker that would tell otherwise.

The outside budgets assumed at the engine's ports in ``func`` are 450 ps on
``in_``, 500 ps on ``ack_`` and ``rpt_`` and 4 ns on the ring. In ``shift``
every port has 4 ns outside. ``scan_en`` and ``scan_mode`` must be low in
``func``.


Register ring
=============

The ring enters on ``ring_in_`` and leaves on ``ring_out_``, both on the south
edge. A frame is addressed by its hop count.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Hop
     - Node
   * - 0
     - Top node (maker enables)
   * - 1 to 4
     - ``u_bank4``, ``u_bank5``, ``u_bank6``, ``u_bank7`` (south row, west to
       east)
   * - 5 to 8
     - ``u_bank3``, ``u_bank2``, ``u_bank1``, ``u_bank0`` (north row, east to
       west)

A frame leaves on ``ring_out_`` 10 ring cycles after it was taken. The ring
master must take every frame there, because ``ring_out_`` has no ready, and
must present frames on ``ring_in_`` only with ``ring_in_ready`` high.

The hop field counts to 16 and one engine has nine nodes. Chaining two engines
on one ring would leave the last two nodes of the second engine out of reach,
and frames would be lost whenever the second engine's ``ring_in_ready`` is low,
because ``ring_out_`` has no ready. Each engine therefore needs its own ring
port on the chip's ring master.

After power-up every maker is disabled, and every bank has the default band
of 256 ticks and seed 0. The chip's software writes the registers and then a
``COMMIT`` at each node. A seed change takes effect only after the next core
reset.


Power
=====

The supply pins are ``VDD`` and ``VSS``. The engine's M7, M8 and M9 mesh is
fed from the chip's bumps. Each rail's bumps stand on a 50 um grid centred on
the die, VSS 25 um above VDD, 136 a rail, and each bump is a 16 um pad with
five feed points on every M9 strap of its rail under it (1,560 points on VDD
and 1,600 on VSS, in ``signoff/mqe_engine_power.toml``). The chip plan must
confirm this bump map. M8 and M9 are 1.8 um straps at 6 um pitch a rail, and
the banks get M7 straps every 2.4 um a rail that land on their M6 pins. Inside
each bank the power pins are on M6 and the grid uses M5 and M6 straps. The
drop measured at the top is 0.85% on VDD and 0.91% on VSS, with each bank
drawing the 55.2 mW of its own sign-off run.

The 3% static IR drop of the engine is shared as 2% at the top and 1% in each
bank (12.6 mV and 6.3 mV at 0.63 V). The chip's own drop up to the bumps is
outside this budget. For the analysis each 256x128 macro draws 2.5 mW and each
256x64 macro 1.5 mW, 23 mW a bank and 184 mW for the engine's 80 macros. The
logic's power comes from the activity of the sustained workload run of the
engine testbench.


Scan
====

The engine has 54 scan chains on ``scan_in`` and ``scan_out``, six of its own
(five on ``core_clk``, one on ``ring_clk``) and six per bank, none longer than
2,000 flops. Shift runs at 100 MHz with ``scan_mode`` and ``scan_en`` high.
``scan_mode`` bypasses the reset synchronizers, so the resets are controlled
from their ports during test. A full shift takes at most 2,000 cycles, 20 us.


Estimates
=========

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Figure
     - Replaced by
   * - Outline 825 x 412 um, banks 197 x 167 um
     - Outline from the trial synthesis at 52% utilization, in the run records
   * - 24,000 cells a bank, 19,000 at the top, 211,000 in all
     - Placed counts, hold buffers included
   * - ``BOOK_LEVELS`` = 4, ten macros a bank
     - Final value with its counts in the run records
   * - Timing through the SRAM macros
     - Remains an estimate, because the kit's SRAM model is typical only
       (0.7 V, 25 C)
   * - SRAM layout
     - Remains abstract, because the kit has none, so DRC and LVS do not see
       inside the macros
   * - IR drop
     - Figures of the routed engine with the workload's activity
   * - Clock insertion delay
     - Figure of the routed engine, in its Liberty model
