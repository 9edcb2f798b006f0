Port-arc tables of run r34
==========================

Generated files. ``make port-arcs`` in the release run of commit 6da68fd
(run r34) wrote each ``mqe_bank_CORNER.tsv`` and ``mqe_engine_CORNER.tsv``
into ``build/own-checks/port-arcs`` with ``scripts/view_arcs compare
--table``; they are copied here unchanged.

``release_1.1_mqe_engine_SS.tsv`` and ``release_1.1_mqe_engine_FF.tsv`` are
release 1.1's engine views against release 1.1's netlists and sign-off
parasitics (the build of run r31), measured with ``scripts/port_arcs.tcl`` of
commit 6da68fd, one session a load, and compared with ``scripts/view_arcs
compare --table``. They replace the engine figures for release 1.1 in run
r33, which rest on the faulty measure.

One row a port bit, figure (setup, hold, late or early clock to output) and
edge of the port's data: the worst optimism of the view against the netlist
over the six contexts, and the context it was at (output load in fF / clock
slew in ps), then the worst pessimism and its context, in ps. A negative
optimism is a view on the safe side at every context.
