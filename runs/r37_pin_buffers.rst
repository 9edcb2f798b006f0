r37: pins buffered at the engine's edge, views over input drivers, hold at the ECO
==================================================================================

Trial builds of the design of commit f453429 and its steps, on 2026-12-22,
in this checkout (``make backend``, 8 threads for the layout after
placement) and, for the clock tree experiments, in folders of their own.
The build of f453429 itself was made again from a clean clone with an empty
``build/`` (``make synth``, ``make backend views-mqe_engine``, 17 min); its
figures are the ones quoted as "f453429" below, and the record run r38 signs
it off.

Release 1.2 rebuilt, and the driver check on it
------------------------------------------------

``make test-port-arcs-drivers`` cloned release 1.2 (commit 8e863fd) into
``build/tests/release-1.2``, built it with its own make files, and timed it
with this commit's comparison. Its final netlist equals, byte for byte, that
of release 1.2 built again in this checkout, so the flow repeats across
folders. The check failed as it must (``r37_release_1_2_drivers/port-arcs.txt``):

.. code-block:: text

   view_arcs mqe_bank   FF BUFx4_ASAP7_75t_R:     0 optimistic: met
   view_arcs mqe_bank   FF BUFx24_ASAP7_75t_R:    2 optimistic: MISS   (setup, ent_data[127], 0.08 ps)
   view_arcs mqe_engine SS BUFx4_ASAP7_75t_R:     0 optimistic: met
   view_arcs mqe_engine SS BUFx2_ASAP7_75t_R:   238 optimistic: MISS
   view_arcs mqe_engine SS BUFx12f_ASAP7_75t_R: 256 optimistic: MISS
   view_arcs mqe_engine SS BUFx24_ASAP7_75t_R:  397 optimistic: MISS
   view_arcs mqe_engine FF BUFx2_ASAP7_75t_R:   291 optimistic: MISS
   view_arcs mqe_engine FF BUFx12f_ASAP7_75t_R: 423 optimistic: MISS
   view_arcs mqe_engine FF BUFx24_ASAP7_75t_R:  479 optimistic: MISS
   the port-arc comparison failed on release 1.2's engine views with other drivers, as it must

The bank's other contexts were all met (at TT, for information, BUFx24 gave
2 optimistic figures too). Release 1.2's engine pins, from its extraction:
input wires up to 31.6 fF (``ring_in_data[26]``), median 9.0 fF, 322 of 368
over 1 fF; output wires up to 60.6 fF, median 23.8 fF. Its views gave the
input pins up to 32.1 fF at SS, ``core_clk`` 13.6 fF.

Pin buffers
-----------

The flow's port buffers are put in before global placement, which pulls them
to their logic, so the wire from the pin runs to wherever the logic stands.
The south row of banks sits on the core's edge, and a south pin under a bank
has no row beside it, so the south pins move into the three channels between
the south banks (M5 and M7; 99, 66 and 48 pins fit with the placer's spacing
of two tracks). Trials, each a build of the top from synthesis:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Pin buffers
     - Tree buffers (core_clk, at the tree)
     - Hold buffers at the tree stage
     - Top cells, routed
     - Note
   * - Release 1.2, built again
     - 455
     - 705
     - 31,805
     -
   * - Inserted after global placement, without the flow's port buffers
     - 700
     - 687
     - 32,893
     - ``core_clk`` latency 100 ps longer with its own pin buffer
   * - The same, clock roots moved to the pins instead
     - 660
     - 1,183
     - not routed
     -
   * - The flow's port buffers moved to the pins after global placement
     - 796
     - 1,520
     - not routed
     -
   * - The same, tree slew aim 48 ps, inputs' hold left to the ECO
     - 606
     - 650
     - 32,505
     - 896 hold buffers; outputs took 807 repeaters ahead of their pin
       buffers, release 1.2 359
   * - Fixed at the pins through global placement (f453429's way)
     - 522
     - 1,188
     - 33,313
     - tree stage and global route still repairing hold
   * - f453429: as above, all top hold at the ECO, pin buffers fixed after
       legalization
     - 636 (725 with ``ring_clk``'s and the gates', routed)
     - none
     - 32,312
     - 649 hold buffers, all from the ECO

The tree builder takes its slew aim from the libraries and eases it where
rows lack room: release 1.2's tree reached 45 ps at its registers, every
variant with the buffers at the pins aimed at 38 ps and took about 770
buffers. In folders built with hand-run flow commands (not the make files),
release 1.2's own files gave 416 tree buffers, release 1.2 with only this
commit's tree stage script 416, with only the pin buffers 770, and with only
the south pins moved 771; with ``-max_slew 56`` 460, ``64`` 514, ``-no_timing``
717. Those folders differ from a make build (416 where make gives 455), so
they show directions, not the figures of a build. ``-max_slew 48`` is in
``tools/backend.mk`` for the top alone.

In f453429's build every input pin of the engine carries at most 1.34 fF of
wire and every output at most 1.14 fF (release 1.2: 31.6 and 60.6). laypnr's
setup repair had moved 72 output buffers up to 89 um from their pins
(``in_ready``, ``ack_data``) before the buffers were fixed after
legalization; after that no pin buffer stands more than 10 um from its pin.
The final views give the input pins at most 2.66 fF at SS and 3.08 fF at FF
(``ring_clk``; data inputs at most 2.14 fF at SS and 2.28 fF at FF, ``ring_in_data[38]``; median of all inputs 1.22 fF at SS), against
the target of 6 fF. The bank's views give its pins at most 5.71 fF at SS
(``ent_data[127]``).

Hold at the top
---------------

The claim that the tree stage reads the input budgets' reference early on
estimates was measured and is wrong. The tree stage's timing was reproduced
to the digit from ``4_cts.odb`` of release 1.2 (317 ends, 705 buffers).
There the reference register's early arrival at FF is 369.8 ps and on the
routed top 346.3 ps: the tree stage reads the reference later, which costs
the padded paths slack rather than giving it. Choosing the reference with
one corner or two moved it by 0.3 ps at most. Of the 198 ends from ``in_``
that the tree stage padded (all at ``u_ingress.u_west``; none at
``u_ingress.u_hold``), sign-off kept a mean of 49.6 ps of hold at FF:
35.2 ps of it is over-padding on the tree stage's own estimates (each
missing end got at least two buffers, about 30 ps at FF, sized for the slow
corner about half the time, and 32 ends that met got buffers on a port net
shared with a twin), and 9.4 ps the routed wires (capture clock 39.9 ps
earlier, reference 23.5 ps earlier, data 7.0 ps faster). A credit of 10 ps on
the ports in the tree stage removed about half of those buffers in a replay,
but left about 25 ends to the ECO; no margin removed the padding without
misses, since per end the routed slack moved from the tree stage's by up to
22 ps at FF and 69 ps at SS.

The global route's repair, with a margin of -0.5 ps, padded 100 to 1,100
further ends in the trials, by the tree's shape. Hold is therefore repaired
in the top's ECO alone, on the routed wires with sign-off's extraction: the
tree stage repairs setup only (``TREE_HOLD_MARGIN = none``), and the global
route's margin is -1000 ps. The removal repair of the resets in scan shift
at global route had repaired every hold end as well: with the tree stage's
hold left out, it padded 469 ends with 817 buffers and made them dont_touch
as reset delays. It now sets every other hold check aside for its repair
(the registers' asynchronous pins stay timed: ``all_registers -data_pins``
counts them, and a first try that set those aside too left the removal of
``core_rst_n`` 82 ps short at SS in scan shift).

A clock gate of a ``TREE_CLOCK_LEADS`` pattern had hung on its partner's
tree net 92 ps early (``u_report_merge.u_west_hop.tail``, 334.1 ps against
426.7 at FF) once the tree had another shape, and missed hold by 90 ps into
``u_west_hop.head``. Such a gate now also tries its own way up the tree when
the shared net misses by more than 10 ps; in f453429's build the worst error
of a hung gate is 9.7 ps.

In f453429's build the top's ECO found 307 ends under its 3 ps margin (worst
-50.5 ps) and 95 slew misses, inserted 649 hold buffers and routed 1,117 nets
again, with no routing violation and no end left under 0 (hold +3.1 ps on its
extraction).

f453429 against release 1.2
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (r35)
     - f453429 (clean build)
   * - Top cells placed
     - 31,805
     - 32,312
   * - Bank cells placed
     - 22,698
     - 22,695
   * - Engine cells placed (8 banks and the top; at most 214,000)
     - 213,389
     - 213,872
   * - Top hold buffers (at most 800)
     - 965
     - 649
   * - Bank hold buffers (not above 155)
     - 155
     - 168
   * - Top clock tree buffers
     - 541
     - 725
   * - Top repair buffers and repeaters, pin buffers included
     - 4,192
     - 4,793

The bank changed too: its clock ports' first tree buffers now stand next to
their pins like the top's (the tree stage script is shared), and its ECO
routed 44 nets again where it had 199. Its hold buffers rose from 155 to 168,
over release 1.2's figure: a listed miss of this release.
