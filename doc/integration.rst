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

``make handoff`` builds every view of both levels into ``build/handoff``. It
checks the stand-alone constraints first and stops on a miss. The chip places
the engine from its abstract and times it from its Liberty. The bank's views
come along because the routed top holds eight placed instances of one hardened
bank, and a flat timing run or an ECO inside the engine needs them.

.. list-table::
   :header-rows: 1
   :widths: 11 25 32 32

   * - View
     - Files
     - How it is made
     - What it leaves out
   * - GDS
     - ``mqe_engine.gds``, ``mqe_bank.gds``
     - Stream of each routed level. The engine's is merged with the bank's
       layout.
     - The SRAM macros are empty cells, because the kit has no layout for
       them. The chip's own SRAM layout goes in their place.
   * - DEF
     - ``mqe_engine.def``, ``mqe_bank.def``
     - Written from each routed database, with the top's M7 to M9 supply mesh
     - Nothing of the routed level
   * - LEF
     - ``mqe_engine.lef``, ``mqe_bank.lef``
     - Abstract writer of the router on each routed database. The engine's
       M8 straps are added to its supply pins first.
     - Everything under the obstructions, which cover the whole outline
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing-model writer of the router, one corner a session, from the
       functional constraints without driving cells
     - Internal register paths and scan shift. Paths through the SRAMs rest
       on their typical-only views and are estimates.
   * - Netlist
     - ``mqe_engine.v``, ``mqe_bank.v``
     - Final netlist of each level, scan stitched. The engine's has
       ``u_bank0`` to ``u_bank7`` as instances of ``mqe_bank``.
     - Taps and fillers, which have no function
   * - SPEF
     - ``mqe_engine.spef``, ``mqe_bank.spef``
     - Extracted by the router from each routed database with the platform's
       extraction rules
     - The rules have one wire corner, so the same file serves SS, TT and FF.
       The engine's file stops at the bank pins, and a flat run reads the
       bank's file under each instance.
   * - SDC
     - ``LEVEL_MODE_CORNER.sdc`` for ``func`` and ``shift`` at ``slow``,
       ``typical`` and ``fast``
     - ``scripts/standalone_sdc.tcl`` on the routed tree, one corner a session
     - The clock path that an output's register shares with the reference
       register, so outputs are a little stricter than at sign-off
   * - Audit
     - ``audit.txt``
     - ``scripts/audit_cells`` on both final netlists against the restricted
       cell list
     - Nothing. The count must be zero.

The corners are the kit's SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
(0.77 V, 0 C). The restricted cell list binds synthesis, repair, clock tree and
ECO at both levels, and a chip-level ECO inside the engine must use it too.

The figures below come from the run of 2026-12-20, commit 5e25c90, with
uncommitted changes in the working tree, on the routed levels that signed off
in runs r08 and r09. That run's audit found 0 banned instances among 26,633
in the bank and 45,658 in the engine.

Engine abstract
---------------

``make views-mqe_engine`` writes ``mqe_engine.lef`` and the three Liberty
files into ``build/mqe_engine/final``. The abstract is 817.776 x 396.048 um.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Pins
     - Layer
     - Shapes
   * - 487 signals of the west and east edges
     - M4
     - One a pin
   * - 213 signals of the south edge
     - M7
     - One a pin
   * - ``VDD``
     - M8, M9
     - 65 straps on M8, 135 on M9
   * - ``VSS``
     - M8, M9
     - 65 straps on M8, 136 on M9

The abstract writer turns a supply into pins only where the power grid made
pins, and the top's grid makes them on M9 alone. We therefore add every M8
strap of ``VDD`` and ``VSS`` to their pins (``scripts/supply_pins.tcl``) in the
copy of the routed database that serves the views, and the writer takes them
from there. Obstructions cover the whole outline on M1 to M9. The M8 and M9
pins lie inside them, so the chip joins the engine's mesh at those straps and
runs nothing else over the engine.

Timing models
-------------

Each Liberty file is written in a session with its corner alone. With several
corners loaded, the fast view gets the slow clock-to-output, which hides hold
misses at the chip. The constraints are the flow's functional ones less the
``set_driving_cell`` lines. A driver on ``core_clk`` would be counted into
every arc (41 ps of latency at SS at one port register), while the chip's own
clock driver is applied to the model's tables.

The model counts every figure from the clock edge at the clock port, so clock
latency is folded into the arcs. ``core_clk`` reaches the registers 417 to
589 ps after the port at SS, which makes setup at the inputs negative and hold
large. The same spread is in the model as the clock's tree path, for the
chip's tree builder to balance against.

The model's setup and hold already hold the 5% derate of the engine's own
clock and data paths. Its clock-to-output arcs do not, and take the timer's
cell derate. Timed without any derate, the model and the routed database both
give 927 ps from ``core_clk`` to ``in_ready``, and 974 ps and 973 ps with the
derate. The setup of ``in_valid`` stays at -127.6 ps in the model either way,
while the database gives -161.3 ps without the derate and -127.5 ps with it.
The chip must therefore time the engine with the same 5% cell derate and no
check derate on it.

What the model leaves out:

- The engine's register to register paths, of which it keeps a minimum
  period of ``core_clk`` (989 ps at SS, 685 ps at TT, 538 ps at FF).
- Scan shift, since it is written from the functional constraints. Shift is
  timed flat with the shift constraints below.
- Hold on ``core_rst_n`` and ``ring_rst_n``, which the constraints declare
  false. Each reset keeps a setup arc against its clock (18 ps for
  ``core_rst_n`` at SS), where the engine's constraints bound the reset path
  to one period without clock latency.
- The exceptions between ``core_clk`` and ``ring_clk``, which the writer
  drops. They bound the crossings inside the engine, which the model does not
  hold anyway.

``make model-ports-mqe_engine`` times a few ports of each interface twice at
SS, in the routed engine (its netlist and SPEF, with the banks' slow views) and
in the slow model under a wrapper. Both read the constraints that the model
was written from, less the port delays, the clock uncertainty and the resets'
exceptions, with a delay of 0 at each port, an ideal input slew and 4 fF on
each output. A port's slack then gives its figure, counted from the clock edge
at the port (ps):

.. list-table::
   :header-rows: 1
   :widths: 18 10 26 23 23

   * - Port
     - Clock
     - Figures
     - Model
     - Database
   * - ``in_valid``
     - core
     - setup, hold
     - -127.6, 379.8
     - -127.5, 379.8
   * - ``in_data[255]``
     - core
     - setup, hold
     - -183.8, 363.9
     - -183.8, 363.9
   * - ``in_ready``
     - core
     - clock to output, late and early
     - 973.8, 728.8
     - 973.1, 729.2
   * - ``ack_data[95]``
     - core
     - clock to output
     - 888.4, 766.6
     - 887.9, 767.1
   * - ``ack_ready``
     - core
     - setup, hold
     - -162.0, 443.0
     - -162.0, 443.0
   * - ``rpt_data[127]``
     - core
     - clock to output
     - 983.1, 828.8
     - 982.5, 829.4
   * - ``rpt_ready``
     - core
     - setup, hold
     - -148.3, 450.7
     - -148.3, 450.7
   * - ``ring_in_data[0]``
     - ring
     - setup, hold
     - 72.6, 135.9
     - 72.6, 135.9
   * - ``ring_out_data[0]``
     - ring
     - clock to output
     - 1072.3, 895.0
     - 1071.9, 895.3
   * - ``scan_in[0]``
     - core
     - setup, hold
     - -269.0, 421.4
     - -269.0, 421.3
   * - ``scan_out[5]``
     - ring
     - clock to output
     - 916.3, 789.2
     - 915.7, 789.7
   * - ``core_rst_n``
     - core
     - setup, hold
     - 18.2, none
     - 18.2, 394.8

Where both have a figure they agree within 0.8 ps, which is the interpolation
in the model's tables. The full list of 23 ports is in
``build/mqe_engine/backend/model_ports/comparison.txt``. Timed once by hand
in OpenSTA 3.1, the model gave the same figures within 0.1 ps.

Stand-alone constraints
-----------------------

The constraints in ``constraints/`` count each port budget from the mean clock
arrival at the level's registers. They take it from the sign-off helper, which
names the register nearest the mean as a reference pin on the built tree. A
timer that sees the engine as a block has no such pin, and the arrival differs
by corner (552 ps early at SS and 307 ps at FF for ``core_clk``), so one file
can't hold it for all corners. We write one file a mode and corner instead,
with every port delay counted from the ideal clock edge and the reference
register's arrival at that corner added in.

``make sdc-LEVEL`` reads each mode's constraints into the routed level at one
corner, with its SPEF, has the router write them out, and replaces each
reference pin by its arrival. An input delay gains the late arrival for setup
and the early one for hold, as the timer takes them. An output delay loses the
early arrival for setup and the late one for hold. The head of each file names
the reference registers and their arrivals:

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 32

   * - Level
     - Corner
     - ``core_clk``, early and late (ps)
     - ``ring_clk``, early and late (ps)
   * - ``mqe_engine``
     - slow
     - 552.2, 638.9
     - 404.3, 472.8
   * - ``mqe_engine``
     - typical
     - 395.5, 459.4
     - 300.3, 351.1
   * - ``mqe_engine``
     - fast
     - 307.2, 356.9
     - 238.0, 281.0
   * - ``mqe_bank``
     - slow
     - 267.8, 318.6
     - 75.4, 89.2
   * - ``mqe_bank``
     - typical
     - 192.0, 226.9
     - 54.5, 64.2
   * - ``mqe_bank``
     - fast
     - 148.6, 175.7
     - 42.6, 50.1

Inputs are timed exactly as at sign-off. At an output the timer also gives back
the clock path that the launching register shares with the reference register,
which no plain number can hold, so outputs are stricter here by up to the
reference register's spread between early and late (19 to 68 ps at SS on the
engine). We timed every engine port at SS once with each form. The inputs'
slacks were equal, and the least output slack with the plain file was 64 ps
for setup (``rpt_data``) and 104 ps for hold (``ack_data``).

``make check-sdc-LEVEL`` holds each file against the constraints that the
router wrote with reference pins. The functional files are held against the
flow's own ``6_final.sdc``. No flow file exists for shift, so those are held
against the router's write of the shift constraints in the same session, which
tests only the rewriting. Both files must constrain the same ports on the same
clocks, and every other command must be equal, apart from the library named by
a driving cell. The flow's file keeps the reference register picked when the
tree was built, while each corner here picks its own, and that moves every
delay of one clock, direction and side by the same amount. The check allows
10 ps for that move and 0.1 ps between the ports of one group.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - Mode
     - Slow
     - Typical
     - Fast
   * - ``mqe_engine``
     - ``func``
     - 3.7 ps
     - 4.5 ps
     - 3.7 ps
   * - ``mqe_bank``
     - ``func``
     - 8.3 ps
     - 6.4 ps
     - 4.8 ps
   * - both
     - ``shift``
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps

The table gives the largest move of a group, and every port lay within
0.01 ps of its group. ``make test-check-sdc`` adds 100 ps to ``in_valid``'s
setup delay in the engine's slow functional file and drops ``ack_ready``'s hold
delay, and the check must fail on both::

  MISS ack_ready input core_clk rise min rise is constrained in 6_final.sdc alone
  MISS ack_ready input core_clk rise min fall is constrained in 6_final.sdc alone
  MISS in_valid input core_clk rise max rise is 1188.9 ps, and 1085.5 ps in 6_final.sdc, 100.0 ps off the other ports' move
  MISS in_valid input core_clk rise max fall is 1188.9 ps, and 1085.5 ps in 6_final.sdc, 100.0 ps off the other ports' move
  check_standalone_sdc: MISS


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
