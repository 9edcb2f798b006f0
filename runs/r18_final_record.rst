r18: the final top, recorded
============================

With the top's clock and reset pins a micron inside the channel (commit
702f7eb), both levels were built from a clean clone. The bank's whole run
passed its ``record`` check against r17's figures, so the bank came out the
same to the last recorded digit, and the top was signed off with
``signoff run --record signoff/mqe_engine.toml``. Its figures went into
``runs/signoff.csv`` (commit 214f730), which the release runs r19 and r20 are held to.
A release run cannot record: sign-off refuses ``--release`` with
``--record`` (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``), which is why this run stands apart.

.. code-block:: text

   SIGNOFF PASS mqe_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  drc          3 of 3 items passed, 2721 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS mqe_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Top r17
     - Top r18
   * - Setup slack (SS)
     - +0.111 ns
     - +0.111 ns
   * - Hold slack (FF)
     - +0.006 ns
     - +0.012 ns
   * - Power on the workload (TT)
     - 446.8 mW
     - 446.9 mW
   * - IR drop, VDD and VSS
     - 0.85%, 0.91%
     - 0.85%, 0.91%
   * - Placed cells
     - 33,541
     - 34,185
   * - Hold buffers
     - 2,077
     - 2,387
   * - Clock and reset pins, x
     - 403.86 to 404.50 um
     - 404.88 to 405.26 um

The pins' move shifted the tree's root, and with it the tree stage's hold
repair (1,416 buffers against 1,547) and the ECO's (542 against 258). Flat
timing of the engine met in both modes at every corner, least setup
+0.0268 ns at func SS and least hold +0.0113 ns at func FF.

``make own-checks`` then met every check on this build: flat timing, port
register clocks (the top's ports at most 24.3 ps off the mean arrival at SS,
against 55.5 ps), the SLVT share (bank 2.5%, top 3.5%), the final audit,
the routed floorplan check with the four pins inside the channel, scan shift
through all 54 chains and the reset X-check.
