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
     - Extracted by OpenROAD from each routed level's DEF with the
       platform's extraction rules and via resistances, as sign-off extracts
       it
     - The rules have one wire corner, so the same file serves SS, TT and FF.
       The engine's file stops at the bank pins, and a flat run reads the
       bank's file under each instance.
   * - SDC
     - ``LEVEL_MODE_CORNER.sdc`` for ``func`` and ``shift`` at ``slow``,
       ``typical`` and ``fast``
     - ``scripts/standalone_sdc.tcl`` on the routed tree with the SPEF
       above, one corner a session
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

The figures below come from run r40, the release run of release 1.4 (commit
3236c81), where no other run is named. Its hand-off audit found 0 banned
instances among 22,705 in the bank and 32,320 in the engine.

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
     - M5, M7
     - One a pin, 122 on M5 and 91 on M7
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
every arc, while the chip's own clock driver is applied to the model's tables.

The model counts every figure from the clock edge at the clock port, so clock
latency is folded into the arcs. In the slow model, ``core_clk`` reaches the
registers 491 to 686 ps after the port (rising edge, ideal slew at the port),
which makes setup at the ``core_clk`` inputs negative and hold large. The
model holds this spread as the clock's minimum and maximum tree path, for the
chip's tree builder to balance against.

The model's setup and hold already hold the 5% derate of the engine's own
clock and data paths. Its clock-to-output arcs do not, and take the timer's
cell derate. The chip must therefore time the engine with the same 5% cell
derate and no check derate on it.

The router writes one clock-to-output table an arc for early and late paths
alike. The views handed on are therefore bounded by the routed netlist
(``make bound-views-mqe_engine``, the specification's section on timing
views): every port bit is timed in the engine flat, with its banks' netlists
and every level's extracted parasitics, and in the router's view, at each
edge of its data, at outputs loaded with 0.5, 4 and 16 fF and with 5 and
40 ps of slew at the clock ports. Each clock-to-output group is then written
twice, one copy moved to the earliest that the netlist gives over those
contexts and one to the latest, each with 0.5 ps to spare. The timer takes
the earliest of parallel arcs for hold and the latest for setup. Setup and
hold checks move to the netlist's largest requirement. Each view thus serves
setup and hold at its own corner: the slow view for setup at SS, the fast
view for hold at FF, and each also for the other check at its corner. The
bank's views are made the same way, and the top is laid out and signed off
against them (``signoff/mqe_engine.toml`` reads
``build/mqe_bank/final/mqe_bank_{slow,typical,fast}.lib``).

``make port-arcs`` holds the final views of both levels against their final
netlists and parasitics at every port bit, edge and context, with each of the
four input drivers. In the record build of release 1.3 (commit f453429, run
r38; every port's worst figures are in ``runs/r38_port_arcs``) nothing was
optimistic with any driver at any corner, and the worst figures are (ps;
optimism is how far a view is on the unsafe side, negative where it is safe
everywhere):

.. list-table::
   :header-rows: 1
   :widths: 18 10 36 36

   * - Level
     - Corner
     - Worst optimism, any driver
     - Worst pessimism, any driver
   * - ``mqe_engine``
     - SS
     - -0.49, none optimistic
     - 2.59 (late arc of ``scan_out[32]``)
   * - ``mqe_engine``
     - FF
     - -0.49, none optimistic
     - 1.74 (late arc of ``scan_out[31]``)
   * - ``mqe_engine``
     - TT
     - -0.49, none optimistic
     - 2.37
   * - ``mqe_bank``
     - SS
     - -0.49, none optimistic
     - 1.59 (late arc of ``rpt_data[116]``)
   * - ``mqe_bank``
     - FF
     - -0.49, none optimistic
     - 1.62 (setup of ``ent_data[33]``, BUFx2)
   * - ``mqe_bank``
     - TT
     - -0.49, none optimistic
     - 1.52

Release 1.2's views, compared the same way with this release's check
(run r37), were on the safe side with BUFx4 but up to 479 port figures a
corner optimistic in the engine with the other drivers, and the bank's by
0.08 ps on one setup check with BUFx24.

Release 1.2's router view of the engine, before it was bounded, was up to 17.1 ps
optimistic at SS (hold at the ``in_data`` inputs) and 9.2 ps on the early
arcs of ``scan_out``, whose chains run through the banks (run r34). The
figures of up to 72 ps on the scan ports that runs r32 and r33 gave came from
a fault of the netlist measure, mended in commit 6da68fd. The chip must not
use a view of the engine that has not been bounded.

Where the chip's loads or its clock slew lie outside those contexts, the
arcs come from the tables beyond the measured points; the comparison does not
cover them.

Input drivers and output loads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.3 every signal pin of the engine has a cell next to it: each
data input drives one ``BUFx8_ASAP7_75t_R`` and nothing else, each output is
driven by one ``BUFx8_ASAP7_75t_R`` alone, and each clock port drives the
first buffer of its tree alone, all placed beside their pins and kept out of
later repairs. An input pin therefore presents a few microns of wire and one
buffer input to the chip, whatever the logic behind it. The views give each
pin's capacitance at each corner. In the record build of release 1.3
(commit f453429, run r38) the engine's input pins present at most 2.66 fF
at SS and 3.08 fF at FF (``ring_clk``), its data inputs at most 2.14 fF at
SS (``ring_in_data[38]``), with a median of 1.22 fF over all inputs at SS.
Release 1.2's engine pins carried up to 32.1 fF (``ring_in_data[26]``). The
bank's pins are unchanged, at most 5.71 fF at SS (``ent_data[127]``).

The views are bounded over input drivers from ``BUFx2_ASAP7_75t_R`` to
``BUFx24_ASAP7_75t_R``, the weakest and the strongest buffers of the
restricted list, with ``BUFx4_ASAP7_75t_R`` and ``BUFx12f_ASAP7_75t_R``
between, and over output loads of 0.5 to 16 fF and clock slews of 5 to
40 ps at the clock ports. ``make port-arcs`` holds every port figure of both
levels' final views to the netlists with each of the four drivers (the
constraints' BUFx4 at every load, the others at 4 fF). Within that range
of drivers and loads the views are safe for setup and hold; outside it they
were not measured.

Release 1.2's views held for BUFx4's strength only: its engine's input pins
carried up to 32.1 fF of wire, which the router writes twice into a view
(in the check tables from an ideal source at the port, and as the pin's
capacitance), so a driver ahead of the view drove it as a lumped load. With
BUFx2 its engine views were up to 5.33 ps optimistic for hold and with
BUFx12f 8.15 ps for setup at SS (run r35). A chip that holds release 1.2's
views must keep its BUFx4-strength drivers or the margins given with that
release; release 1.3's views need neither.

What the model leaves out, which the chip must time with the netlists:

- Inputs driven by cells weaker than BUFx2 or stronger than BUFx24, and
  outputs loaded outside 0.5 to 16 fF, which the views were not compared at.
- The engine's register to register paths, of which it keeps a minimum
  period of ``core_clk`` and ``ring_clk``.
- Scan shift, since it is written from the functional constraints. Shift is
  timed flat with the shift constraints below.
- Hold on ``core_rst_n`` and ``ring_rst_n``, which the constraints declare
  false. Each reset keeps a setup arc against its clock, where the engine's
  constraints bound the reset path to one period without clock latency.
- The exceptions between ``core_clk`` and ``ring_clk``, which the writer
  drops. They bound the crossings inside the engine, which the model does not
  hold anyway.

Stand-alone constraints
-----------------------

The constraints in ``constraints/`` count each port budget from the mean clock
arrival at the level's registers. They take it from the sign-off helper, which
names the register nearest the mean as a reference pin on the built tree. A
timer that sees the engine as a block has no such pin, and the arrival differs
by corner (604.5 ps early at SS and 345.3 ps at FF for ``core_clk``), so one file
can't hold it for all corners. We write one file a mode and corner instead,
with every port delay counted from the ideal clock edge and the reference
register's arrival at that corner added in.

``make sdc-LEVEL`` reads each mode's constraints into the routed level at one
corner, with the SPEF that is handed off, has the router write them out, and
replaces each reference pin by its arrival. An input delay gains the late arrival for setup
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
     - 604.5, 702.5
     - 458.5, 531.1
   * - ``mqe_engine``
     - typical
     - 440.1, 513.8
     - 352.1, 402.4
   * - ``mqe_engine``
     - fast
     - 345.3, 402.9
     - 284.7, 328.2
   * - ``mqe_bank``
     - slow
     - 280.0, 330.1
     - 103.0, 119.2
   * - ``mqe_bank``
     - typical
     - 203.9, 239.6
     - 73.4, 84.8
   * - ``mqe_bank``
     - fast
     - 160.8, 188.6
     - 56.4, 65.0

Inputs are timed exactly as at sign-off. At an output the timer also gives back
the clock path that the launching register shares with the reference register,
which no plain number can hold. Outputs are therefore stricter here, by at most
the reference register's spread between its early and late arrival in the
table above.

``make check-sdc-LEVEL`` holds each file against the constraints that the
router wrote with reference pins. The functional files are held against the
flow's own ``6_final.sdc``. No flow file exists for shift, so those are held
against the router's write of the shift constraints in the same session, which
tests only the rewriting. Both files must constrain the same ports on the same
clocks, and every other command must be equal, apart from the library named by
a driving cell.

The check reads the same SPEF as the hand-off and measures every reference
register's arrival itself. A file whose head gives an arrival more than
0.1 ps off the measured one is a miss, so a file written from other
parasitics fails. The flow's file keeps the reference register picked when
the tree was built, while each corner here picks its own. The check
therefore takes each clock's reference register in both files and works out
the difference of their measured arrivals at the corner. The delays fall into groups by clock, direction and
side (setup or hold), and every group must move by exactly that difference
within 0.1 ps. The ports of a group must agree with each other within 0.1 ps.
The largest move of a group in each file, with the difference it matched, is:

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 30 16 16

   * - Level
     - Mode
     - Corner
     - Group
     - Move (ps)
     - Difference (ps)
   * - ``mqe_engine``
     - ``func``
     - slow
     - ``core_clk`` input setup
     - -21.88
     - -21.88
   * - ``mqe_engine``
     - ``func``
     - typical
     - ``core_clk`` input setup
     - -15.10
     - -15.10
   * - ``mqe_engine``
     - ``func``
     - fast
     - ``core_clk`` input setup
     - -11.69
     - -11.69
   * - ``mqe_bank``
     - ``func``
     - slow
     - ``core_clk`` input hold
     - +1.81
     - +1.81
   * - ``mqe_bank``
     - ``func``
     - typical
     - ``core_clk`` input hold
     - +1.27
     - +1.27
   * - ``mqe_bank``
     - ``func``
     - fast
     - ``core_clk`` input hold
     - +0.90
     - +0.90
   * - both
     - ``shift``
     - all three
     - all
     - 0.00
     - 0.00

The output groups move by the same amounts with the sign turned, output setup
against input hold and output hold against input setup. Every port lay within
0.00 ps of its group, and no file missed.

``make test-check-sdc`` plants three faults in the engine's slow functional
file. It adds 100 ps to ``in_valid``'s setup delay, drops ``ack_ready``'s hold
delay and takes 5 ps off every ``ring_clk`` output setup delay. The check must
fail on all three::

  MISS ack_ready input core_clk rise min rise is constrained in 6_final.sdc alone
  MISS ack_ready input core_clk rise min fall is constrained in 6_final.sdc alone
  MISS in_valid input core_clk rise max rise is 1252.5 ps, and 1174.4 ps in 6_final.sdc, 100.0 ps off the other ports' move
  MISS in_valid input core_clk rise max fall is 1252.5 ps, and 1174.4 ps in 6_final.sdc, 100.0 ps off the other ports' move
  MISS ring_clk output max delays moved by 0.15 ps, where the reference registers differ by 5.15 ps
  check_standalone_sdc: MISS

It then writes the same file from the router's own extraction, which leaves
out the vias' resistance, and the check must fail on it too. At SS the
router's extraction clocks the ``ring_clk`` reference register 14.1 ps sooner
on its early arrival and 15.5 ps sooner on its late one than the handed-off
SPEF does::

  MISS the head gives u_ring_node.g_word[2].word[0]$_DFF_P_/CLK's early arrival as 444.9662 ps, and these parasitics give 459.0874 ps
  MISS the head gives u_ring_node.g_word[2].word[0]$_DFF_P_/CLK's late arrival as 514.0489 ps, and these parasitics give 529.5942 ps
  MISS ring_clk input max delays moved by -22.04 ps, where the reference registers differ by -6.50 ps
  check_standalone_sdc: MISS


Outline and pins
================

The engine is a rectangle of 817.776 x 396.048 um (2.06:1) with banks of
195.864 x 155.864 um, from the partition's 52% starting utilization (run r03).
Signals route on M1 to M7, and M8 and M9 carry power only.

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
From release 1.3 the south pins stand only in the three channels between the
south banks, on M5 and M7, since every pin has its buffer beside it and a
pin under a bank would have no row there: the 99 ring ports in the channel
between ``u_bank4`` and ``u_bank5`` (x 199.0 to 207.0 um), the clocks,
resets, ``scan_en``, ``scan_mode`` and the scan ports of the top's chains and
of ``u_bank0``, ``u_bank1``, ``u_bank4`` and ``u_bank5`` (66 pins) in the
channel between ``u_bank5`` and ``u_bank6`` (x 404.9 to 412.9 um), and the
scan ports of the other banks' chains (48 pins) in the channel between
``u_bank6`` and ``u_bank7`` (x 610.7 to 618.7 um). The chip's ring and scan
wires therefore reach the engine through those channels. The clocks' and
resets' placement points in the routed DEF are (um, build of commit f453429):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Pin
     - x
     - y
   * - ``core_rst_n``
     - 404.880
     - 0.034
   * - ``ring_rst_n``
     - 404.940
     - 0.042
   * - ``ring_clk``
     - 408.080
     - 0.034
   * - ``core_clk``
     - 408.108
     - 0.042

``u_bank0`` to ``u_bank3`` form the north row and ``u_bank4`` to ``u_bank7``
the south row, west to east. The north banks are placed R0 and the south banks
MX (``N`` and ``FS`` in the DEF), so every bank's port edge faces the spine.
The banks' placement points in the DEF, which are the lower-left corners of
the placed outlines, are (um):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Instance
     - Orientation
     - x
     - y
   * - ``u_bank0``
     - R0
     - 2.160
     - 237.796
   * - ``u_bank1``
     - R0
     - 207.984
     - 237.796
   * - ``u_bank2``
     - R0
     - 413.856
     - 237.796
   * - ``u_bank3``
     - R0
     - 619.728
     - 237.796
   * - ``u_bank4``
     - MX
     - 2.160
     - 2.160
   * - ``u_bank5``
     - MX
     - 207.984
     - 2.160
   * - ``u_bank6``
     - MX
     - 413.856
     - 2.160
   * - ``u_bank7``
     - MX
     - 619.728
     - 2.160

The banks of a row stand 9.96 to 10.01 um apart, and the spine between the
rows is 79.77 um high.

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

Both clocks must run at all times, while a reset is held and outside reset.
What the engine does with either clock stopped is not specified. The clock
insertion delay of the engine is in its Liberty model, and the chip's tree
balances against it.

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
worst drop measured at the top is 0.79% (5.5 mV), with each bank drawing the
47.7 mW of its own sign-off run, and the bank's own is 0.31%.

The 3% static IR drop of the engine is shared as 2% at the top and 1% in each
bank (12.6 mV and 6.3 mV at 0.63 V). The chip's own drop up to the bumps is
outside this budget. For the analysis each 256x128 macro draws 2.5 mW and each
256x64 macro 1.5 mW, 23 mW a bank and 184 mW for the engine's 80 macros. The
logic's power comes from the activity of the sustained workload run of the
engine testbench.


Scan
====

The engine has 54 scan chains on ``scan_in`` and ``scan_out``. Chains 0 to 5
hold the top's own flops, and chains 6 to 53 pass through the banks, six a
bank. Bank ``b``'s chain ``k`` is on ``scan_in[6+6b+k]`` and
``scan_out[6+6b+k]``, so ``u_bank0`` takes chains 6 to 11 and ``u_bank7``
chains 48 to 53. Every chain stays in one clock domain, and none may be longer
than 2,000 flops. The chains are stitched again along the clock tree once it
is built (see the specification), so the order of the flops in a chain must
be read from the final netlist.

.. list-table::
   :header-rows: 1
   :widths: 22 12 16 22 28

   * - Level
     - Chain
     - Flops
     - Clock
     - Inverted at ``scan_out``
   * - ``mqe_engine`` own
     - 0
     - 1,354
     - ``core_clk``
     - no
   * - ``mqe_engine`` own
     - 1
     - 1,333
     - ``core_clk``
     - yes
   * - ``mqe_engine`` own
     - 2
     - 1,330
     - ``core_clk``
     - no
   * - ``mqe_engine`` own
     - 3
     - 1,357
     - ``core_clk``
     - yes
   * - ``mqe_engine`` own
     - 4
     - 1,334
     - ``core_clk``
     - no
   * - ``mqe_engine`` own
     - 5
     - 628
     - ``ring_clk``
     - no
   * - ``mqe_bank``
     - 0
     - 1,122
     - ``core_clk``
     - no
   * - ``mqe_bank``
     - 1
     - 1,125
     - ``core_clk``
     - yes
   * - ``mqe_bank``
     - 2
     - 1,100
     - ``core_clk``
     - no
   * - ``mqe_bank``
     - 3
     - 1,141
     - ``core_clk``
     - yes
   * - ``mqe_bank``
     - 4
     - 1,114
     - ``core_clk``
     - no
   * - ``mqe_bank``
     - 5
     - 119
     - ``ring_clk``
     - yes

An inverted chain gives out the complement of what was shifted in, because it
passes an odd number of inverting links. The engine's own chains hold 7,336
flops and each bank's 5,721. Shift runs at 100 MHz with ``scan_mode`` and
``scan_en`` high. ``scan_mode`` bypasses the reset synchronizers, so the
resets are controlled from their ports during test. A full load takes as many
cycles as the longest chain, 1,357 cycles or 13.57 us. In the simulator,
``make scan-shift-final`` shifts through every chain of both final netlists,
and all 60 chains pass.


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
