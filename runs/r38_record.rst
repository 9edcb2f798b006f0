r38: the sign-off record of release 1.3's design
================================================

Commit f453429 (with the notes of 7262b3b, which change no build input) was
cloned into a folder of its own with an empty ``build/`` and built with
``make synth`` and ``make backend views-mqe_engine`` (17 min, r37). On that
build, on 2026-12-22:

.. code-block:: text

   signoff run -j 14 --record signoff/mqe_bank.toml
   SIGNOFF PASS mqe_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   signoff run -j 12 --record --only bench,size,placement,routing,power,slack,constrained,exceptions signoff/mqe_engine.toml
   SIGNOFF PARTIAL mqe_engine (not signed off): 8 passed; not applicable: record

   mqe_bank   setup_slack_ns=0.045588 hold_slack_ns=0.006132 power_mw=47.712
              cell_area_um2=3588.2 wire_length_um=3.4532e+05
   mqe_engine setup_slack_ns=0.09104 hold_slack_ns=0.003054 power_mw=388
              cell_area_um2=5105.5 wire_length_um=9.3137e+05

The two runs wrote ``runs/signoff.csv``. The bank ran whole, since the
engine counts each bank at the power of the bank's own signed-off run: two
first tries with the bank's checks limited to the recorded figures, one
writing elsewhere, left the engine at 6.3 mW, the banks uncounted; those
files were not kept. The locked files were not beside this clone, so
``lock`` did not compare (not applicable). This is a record run, not the
release run, which starts from a clean clone of the commit that holds this
record.

Own checks on this build
------------------------

``make port-arcs-compare`` (the views and netlists of this build, the
router's netlists with the final extraction, since sign-off had not written
its own yet): met, every one of the 24 comparisons, both levels, SS, FF and
TT, inputs driven by BUFx4, BUFx2, BUFx12f and BUFx24. Nothing optimistic;
worst pessimism 2.59 ps (engine, SS, late arc of ``scan_out[32]``), bank
1.62 ps (FF, setup of ``ent_data[33]`` with BUFx2). Tables in
``r38_port_arcs``.

Pins
----

From the final views: the engine's input pins at most 2.66 fF at SS, 2.83 at
TT and 3.08 at FF (``ring_clk``), data inputs at most 2.14 fF at SS
(``ring_in_data[38]``), median 1.22 fF; release 1.2: 32.1 fF
(``ring_in_data[26]``), median 9.5 fF, ``core_clk`` 13.6 fF. The bank's at
most 5.71 fF at SS and 5.78 fF at FF (``ent_data[127]``), as before. From
the final extraction, no engine input pin carries more than 1.34 fF of wire
and no output more than 1.14 fF, and no pin buffer stands more than 10 um
from its pin.

Hold buffers by class (``make hold-classes-LEVEL``)
---------------------------------------------------

Top: 649 (release 1.2: 965), 589 of them from the ECO, 13 reset delays from
global route, and 47 from the tree stage: its setup repair
(``repair_timing -setup`` with a hold margin of -1000 ps) still found 25
ends missing hold and padded them, which the flow's settings do not stop.
By start: 55 after input ports (release 1.2: 504), 594 after registers.
By end: 543 at register data pins, 93 on scan links (release 1.2: 115),
13 at the reset synchronizers. Bank: 168 (release 1.2: 155).

Chains after input ports that keep more than 20 ps of hold at the binding
corner (fast) on this build:

.. code-block:: text

   slack ps  buffers              endpoint                                   from
   100.85    hold44945..44952 (8) u_core_reset_sync.stages[1]/RESETN (shift)  core_rst_n
   113.71    hold44953..44957 (5) u_ring_reset_sync.stages[1]/RESETN (shift)  ring_rst_n
    34.58    hold45905 hold45906  u_ingress.u_west.skid_data[39]/D            in_data[39]
    30.82    hold46069            u_ingress.u_west.skid_data[222]/D           in_data[222]
    30.82    hold46208            u_ingress.u_west.skid_data[222]/D           in_data[222]
    27.73    hold45889 hold45890  u_ingress.u_west.skid_data[27]/D            in_data[27]
    26.85    hold46147            u_ingress.u_west.skid_data[204]/D           in_data[204]
    24.40    hold46157            u_fanout.g_queue[7].u_queue.head[33]/SI     scan_in[3]
    23.31    hold45895 hold45896  u_fanout.g_queue[6].u_queue.head[111]/SI    scan_in[2]
    20.82    hold45937            u_ingress.u_west.skid_data[37]/D            in_data[37]

The reset delays are the removal repair of scan shift at global route, which
times the resets against the shift budget less 30 ps for the wires to come,
on estimates that read the top's tree 40 to 100 ps slower than extraction
(r13): that margin and those estimates are their cause. The eight other
chains were inserted by the ECO on the routed wires; why they keep 21 to
35 ps was not traced. A buffer is the ECO's smallest step (about 15 ps at
FF), and the ECO repairs slew (95 misses) after hold, which can add delay
on a padded path; neither was measured for these paths. They stay a listed
weakness.

Slack against release 1.2
-------------------------

- Top setup +0.09104 ns (1.2: +0.087805): higher.
- Top hold +0.003054 ns (1.2: +0.003182), 0.13 ps lower: the ECO mends hold
  to its 3 ps margin on the same extraction as sign-off's, so the worst end
  sits at that margin in both releases.
- Bank setup +0.045588 ns (1.2: +0.053624), 8.0 ps lower. The worst path runs
  from ``u_ring.u_commit.shadow[0]`` to ``u_match.ask_limit[23]``: its launch
  register is clocked 330.7 ps after the port at SS, its capture register
  278.9 ps (behind the ``u_match`` clock gate), so the path loses the skew
  between the two branches. The bank's tree changed because its clock
  ports' first tree buffers now stand next to their pins, as the top's do
  (the tree stage script is shared): ``clkbuf_0_core_clk`` drives 35.7 fF of
  its first level from the pin.
- Bank hold +0.006132 ns (1.2: +0.00643), 0.3 ps lower: the ``ent_`` inputs
  at the repair's 6 ps margin, as in release 1.2.
- Flat timing, power and the rest of the engine's sign-off: in the release
  run.
