r30: the top's ECO with the banks' view arcs derated
====================================================

Three builds in a scratch clone of commit 7f6530d, each redoing the bank's
ECO (unchanged, equal databases) and the top's ECO and final steps, then the
top's sign-off checks ``parasitics``, ``slack`` and ``electrical`` (``--only``)
and flat timing of the engine. The ECO applies an early cell derate to the
eight bank instances while it judges and mends hold
(``ECO_BLOCK_EARLY_DERATE``), which stands for the gap between the bank's
views and its netlist that r28 found.

.. list-table::
   :header-rows: 1

   * - Trial
     - ECO hold buffers
     - Top's sign-off
     - Flat hold, worst (ns)
   * - derate 0.8, margin 6 ps
     - 229
     - electrical: 2 pins over the slew limit (hold buffers at ``scan_out[31]``
       and ``[51]``, 0.339 ns for 0.32); hold at FF -0.000001 ns
       (``in_data[75]``, a path whose wires the ECO had routed again)
     - not run
   * - derate 0.8, margin 8 ps, slew mended after hold
     - 327
     - passed, setup +0.059, hold +0.002 ns
     - FF -0.0046 (``u_bank1`` ``rpt_data[9]`` to the west hop's tail), TT
       +0.0106; the rest not run
   * - derate 0.75, margin 8 ps, slew mended after hold
     - 487
     - passed, setup +0.056, hold +0.002 ns
     - met at every corner in both modes: func FF +0.0023, SS +0.0155, TT
       +0.0106; shift FF +0.0074, SS +0.0304, TT +0.0194

The gap on ``rpt_data[9]`` was 55 ps at FF (50.3 ps on the views against
-4.6 flat), over the 48 ps that a derate of 0.8 takes from a 238 ps
clock-to-output. A derate of 0.75 takes about 60 ps at FF and more at SS,
where the views' outputs are slower; it also padded 12 output ports behind
the banks' scan chains (19 buffers) that flat timing gives over 60 ps.
The third trial went into commit 44b2271, and the top then placed 34,040
cells with 2,524 hold buffers; the engine 215,400.
