r17: whole sign-off of both levels, recorded
============================================

The bank was built from a clean clone of commit 068cb7d and signed off with
``make signoff SIGNOFF_FLAGS=--record``. The top's change of r16 then came in
(commit 9af9119), and in the same folder the top was built again and signed
off with ``signoff run --record signoff/mqe_engine.toml``, followed by
``make own-checks``. The recorded figures went into ``runs/signoff.csv``
(commit 27dc172).

.. code-block:: text

   SIGNOFF PASS mqe_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  drc          3 of 3 items passed, 2510 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS mqe_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - mqe_bank
     - mqe_engine
   * - Setup slack (SS)
     - +0.027 ns
     - +0.111 ns
   * - Hold slack (FF)
     - +0.015 ns
     - +0.006 ns
   * - Power on the workload (TT)
     - 55.11 mW
     - 446.79 mW
   * - IR drop, VDD and VSS
     - 0.33%, 0.28%
     - 0.85%, 0.91%
   * - Placed cells
     - 23,333
     - 33,541
   * - DRC windows run
     - 64 of 320
     - 656 of 3,280

The own checks met flat timing (least setup +0.0268 ns at func SS, least hold
+0.0060 ns at func FF), port-register clocks, the SLVT share (bank 2.5%, top
3.3%), the final cell audit (0 banned instances), scan shift through all 54
chains and the reset X-check. The routed floorplan check missed one item:

.. code-block:: text

   core_rst_n in the middle south channel x 403.84, channel 403.85 to 413.86   MISS

The pin region of r11 ran from edge to edge of the channel, and the pin
placer set ``core_rst_n``'s middle on the region's west edge, so the pin
reached 4 nm over ``u_bank5``'s side. The CI run of commit 27dc172 failed on
the same item in its placement check. The region now keeps a micron inside
each side of the channel (commit 702f7eb), and the four pins land at x = 404.9
to 405.3 um. That moved the top's clock root a little, so the top was built
and recorded again in r18.
