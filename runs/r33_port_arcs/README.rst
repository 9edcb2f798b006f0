Port-arc tables of run r33
==========================

Generated files: ``make port-arcs`` on the build of commit a3d357b (run r33)
wrote each ``LEVEL_CORNER.tsv`` into ``build/own-checks/port-arcs``, with
``scripts/view_arcs compare --table``; they are copied here unchanged.

One row a port bit, figure (setup, hold, late or early clock to output) and
edge of the port's data: the worst optimism of the final view against the
final netlist with sign-off's parasitics over the six contexts, and the
context it was at (output load in fF / clock slew in ps), then the worst
pessimism and its context, in ps. A negative optimism is a view on the safe
side at every context.
