r15: first whole sign-off of the rebuilt levels, from a clean clone
===================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
3bdb0d0 with an empty ``build/``: synthesis, both levels to GDS, the whole
sign-off of the bank and then of the top. The bank came out exactly as in r14
(23,333 cells, 940 hold buffers), although r14 had run the router on three
threads and this run on four and eight.

The bank gave SIGNOFF PASS (29 checks passed, ``record`` not applicable when
recording). The top failed one check:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 38 s
           fail drivers: 3 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[1], scan_out[2], scan_out[3]

At the top three chains had ended on the net of their ``scan_out`` port. When
the tree stage stitched the chains again, the port moved to the new last flop
and the old net kept the name ``scan_out[N]``. The router's own netlist escaped
that name, but the netlist that sign-off writes from the DEF did not, so the
port showed two drivers. ``scan_restitch.tcl`` now renames such a net, and the
structure check passed on the rebuilt top.

Every other check of the top that ran passed: design, equivalence,
parasitics, electrical, slack, corners, crossings, RTL, bench, grid, coverage,
macros, gate-level simulation, power, exceptions, clocks, constraints, SDC,
mutants, LVS, routing and IR. The run was stopped in DRC once r16 had changed
the top's layout. The top had 35,861 cells, with 3,666 hold buffers and 6,114
timing repair buffers.
