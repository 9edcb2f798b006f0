r32: timing views, extraction and the crossing nets of flat timing
===================================================================

Release 1.1's review found that the top met hold on the bank's views by 40
to 57 ps more than flat timing did (r28), and the top's ECO derated the
banks' view arcs to 0.75 early while mending hold (r30). This run measured
where each figure comes from, on release 1.1's own build (run r31, commit
44b2271, kept under ``/var/cache``) and then on trial builds of this
checkout (commits 0230e32 to a3d357b), with the sessions of
``scripts/port_arcs.tcl``, ``scripts/endpoint_slacks.tcl`` and
``scripts/flat_timing.tcl`` in OpenSTA 3.1.

Flat timing dropped the wire of every net that a bank drives
-------------------------------------------------------------

The flat session reads the top's SPEF, each bank's SPEF under its instance,
and then each crossing net joined into one network by ``scripts/boundary_spef``.
The join named a net driven inside a bank after the bank's inner net. The
timer keys the parasitics of a net that crosses the hierarchy to its highest
net, the top's, so it dropped those networks, and the nets were left with no
wire at all. In the flat session on r31's build, ``report_net`` gave
``u_bank1/rpt_data[30]`` 0.51 fF of pins and 0 fF of wire; the top's SPEF
gives that net 17.0 fF over a 1,168 ohm segment. Named after the top's net,
the same network read 17.43 fF of wire. With release 1.1's naming, 1,824 of
the 3,483 crossing nets had no wire (``make test-crossing-wires``, which now
fails on that naming and stops the session).

On that path at FF, the bank's view at the top gives the output 0.4333 ns at
the bank's pin and 0.4506 ns at the top's first gate; flat timing without
the wire gave 0.4143 ns at that gate, 36 ps early. That is where "flat timing
reads the banks' outputs 40 to 57 ps earlier than the views" (r28) came from:
flat timing was wrong, not the views, and the ECO's derate of the banks' view
arcs (r30) padded paths that needed no padding.

Release 1.1's build timed flat again with the join fixed:

.. code-block:: text

   flat_timing func FF: setup WNS 0.2748, hold WNS 0.0023 ns: met
   flat_timing func SS: setup WNS 0.0537, hold WNS 0.0155 ns: met

Its worst hold path at FF is not a crossing path, so its figure is the one
that r31 reported.

The router's extraction leaves out the vias
-------------------------------------------

On r31's bank, the router's views against the bank's netlist with sign-off's
parasitics were optimistic by up to 11.0 ps (hold at ``ent_data[134]``, SS) and
5.0 ps (FF); against the netlist with the router's own parasitics they agreed
within 2.2 ps. The two extractions differ in the vias: with the platform's via
resistances set on the cut layers, the router's ``extract_parasitics`` wrote
5,952 resistors of 17.2 ohm into the bank's SPEF, from the database or from
the DEF alike, and OpenROAD's 41,496 from the same DEF, as sign-off's does.
Path ends under 30 ps of hold slack in r31's bank, router's slack less
sign-off's (``scripts/extraction_gap``):

.. code-block:: text

   FF hold: 3020 path ends; largest +3.52, 99% +2.80, median +0.40, least -1.84 ps
   SS hold:  201 path ends; largest +7.19, 99% +6.86, median +3.05, least -1.17 ps

The ECO and the final parasitics now come from OpenROAD's extraction of the
level's DEF (``flow/scripts/extract_rc.tcl``).

The router's views, port by port
--------------------------------

Every port bit, at each edge, loads of 0.5, 4 and 16 fF and clock slews of 5
and 40 ps, view against netlist on the same parasitics (ps; optimism is how
far the view is on the unsafe side):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Level, ports, corner
     - Worst optimism
     - Worst pessimism
   * - Bank, all, SS
     - 1.6 (hold, ``ent_data[127]``)
     - 7.1 (hold)
   * - Bank, all, FF
     - 1.3 (hold, ``ent_data[127]``)
     - 3.1 (hold)
   * - Engine, scan ports, SS
     - 70.0 (late arc, ``scan_out[40]``); 63.1 (hold, ``scan_in[12]``)
     - 66.9 (early arc); 59.8 (setup)
   * - Engine, scan ports, FF
     - 33.8 (late arc); 31.8 (hold)
     - 32.9 (early arc); 30.2 (setup)
   * - Engine, other ports, SS
     - 19.8 (hold, ``ring_in_valid``; 237 ``in_data`` bits over 5)
     - 22.3 (setup)
   * - Engine, other ports, FF
     - 9.8 (hold)
     - 11.0 (setup)

The engine's figures are from the first trial build (tables kept under
``/var/cache``). The router writes one table an arc for early and late paths,
and its engine view shifts the scan ports, whose chains run through the
banks, and the ``in_`` and ring inputs by up to 70 ps at SS. Bounding each
arc at each corner (``make bound-views-LEVEL``) takes these out: the bank's
bounded views of the trial build had no optimistic figure at SS, FF or TT and
at most 1.6 ps of pessimism.

Two faults of the first bound were found by the comparison and mended before
the builds below: the timer keeps one of two groups that agree in pins, type
and condition, so the late copy of each arc was dropped (late arcs up to
1.2 ps early), and the placed bank's views for the top's early start
overwrote the final raw views under the same names.

The top without the derate
--------------------------

The first trial build dropped the ECO's early derate of the banks' views,
extracted in OpenROAD, estimated the tree stage's clock wires on M4 and M5
and kept 3 ps of hold in the ECO. The top held 972 hold buffers
(``make hold-classes-mqe_engine``; release 1.1: 2,524), 134 after input
ports (334). Flat timing met everywhere but func FF, where
``in_data[159]`` into ``u_ingress.u_west.skid_data[159]`` missed hold by
0.8 ps, as it did at sign-off: the ECO timed the input budgets from the
reference register picked when the tree was built, sign-off from the one
nearest the mean on the routed tree. The ECO now reads the constraints again
once the wires are extracted (``ECO_BUDGETS_ON_ROUTED_TREE``).
