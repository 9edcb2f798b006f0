Input-driver probe and port-wire report of run r35
==================================================

Generated files, copied here unchanged from the build of the release run
r35 (commit 8e863fd).

``make port-arcs-drivers`` (commit 9fc2fec, run on that build after
``make handoff``) wrote each ``LEVEL_CORNER_DRIVER.tsv`` with
``scripts/view_arcs compare --table`` and each ``LEVEL_CORNER_DRIVER.txt``
with the comparison's report, into ``build/own-checks/port-arcs-drivers``.
Every data input is driven by ``DRIVER`` in place of the functional
constraints' ``BUFx4_ASAP7_75t_R``; the outputs carry 4 fF and the clock
ports 5 or 40 ps of slew. The tables have one row a port bit, figure (setup,
hold, late or early clock to output) and edge of the port's data: the worst
optimism of the final view against the final netlist with sign-off's
parasitics over the two contexts, and the context it was at (output load in
fF / clock slew in ps), then the worst pessimism and its context, in ps. A
negative optimism is a view on the safe side at every context. The probe is
a listed miss: the engine's input checks are optimistic with both drivers.

``port_wire_offsets_LEVEL_CORNER.txt`` are the reports of
``scripts/port_wire_offsets`` (commit cef9284) on the router's raw view of
each level and the bound's tables in ``build/LEVEL/backend/bound_views``
(raw view and netlist with the router's parasitics, 0.5 fF, 5 ps): each
data input's setup and hold in the raw view less the netlist's, against the
pin capacitance of the raw view.
