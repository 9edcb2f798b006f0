r06: top power grid, port buffers and reset release
===================================================

After r05 the top was rebuilt with the frozen RTL (commit 1ab0d5e) and three
layout fixes (commit c0604b8), and checked with ``signoff run
signoff/mqe_engine.toml --only power,ir,electrical,slack``.

IR drop. In r05 the drop reached 6.01% on VDD (42.1 mV at ``u_bank4``). The
sign-off model draws each bank's current at its M6 pin strips, a line load
along each bank. Making each layer ideal in turn in a copy of the analysis
showed where the drop built up:

.. list-table:: VDD drop by layer (mV)
   :header-rows: 1

   * - Where
     - Before
     - After
   * - M9 and its vias, one feed point a bump, 1.6 um straps every 25 um
     - 19.8
     - 1.5
   * - M8 and its vias
     - 8.5
     - 0.6
   * - M7 straps
     - 5.3
     - 0.3
   * - M7 to M6 landing on the banks
     - 2.3
     - 1.4
   * - The banks' M6 pin strips
     - 6.0
     - 2.1

M8 and M9 are now 1.8 um straps at 6 um pitch a rail, the banks get M7 straps
of their own every 2.4 um a rail, and each bump is modelled as a 16 um pad
with five feed points on every strap under it, on the same 50 um grid
(``scripts/feed_points``). With the bump grid moved 25 um, the worst
alignment, VDD read 1.27%. A spot check of the flow's DRC deck on eight
windows of the new GDS found only the rules that stock blocks break.

Port buffer. ``ring_in_valid`` met logic with no buffer after the repairs
undid the flow's port buffers. A hook after global route now gives every
switching port of the top a buffer of its own.

Removal in shift. In ``shift`` the resets are timed as tester inputs, and the
reset synchronizers' asynchronous pins missed removal by up to 80 ps. A repair
pass against the shift budget, for those four pins only, added nine buffers;
no constraint changed.

.. list-table::
   :header-rows: 1

   * - Check
     - r05
     - r06
   * - ir, VDD
     - 6.01% (fail)
     - 0.85%
   * - ir, VSS
     - 4.78% (fail)
     - 0.91%
   * - electrical, port buffers
     - ``ring_in_valid`` (fail)
     - pass
   * - removal, shift, SS / TT / FF
     - -0.080 / -0.043 / -0.030 ns
     - +0.112 / +0.068 / +0.046 ns
   * - setup, func SS / hold, FF
     -
     - +0.097 / +0.010 ns

Not done here: the bank keeps the flow's port buffers without the new hook,
since adding it would rebuild the signed-off bank; the bump map is an
assumption that the chip plan must confirm.
