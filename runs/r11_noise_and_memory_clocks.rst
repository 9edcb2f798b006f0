r11: memory clock nets, noise cures and port buffers, both levels
=================================================================

Both levels were built again in a scratch folder with four more changes on
top of r10:

- the memory clock drivers' nets are clock nets, so estimates take the
  tree's wire values;
- a floorplan hook turns off the router's buffering of nets into and over
  hardened blocks against switching neighbours, which no sign-off limit asks
  for (the top's global route had added 6,108 such buffers in r07, and a
  probe repair on the same route added 27 without it);
- the bank gets the top's port-buffer hook at global route, so each port has
  a driver or load of its own (one port, ``scan_en``, had none);
- the top's clock and reset pins keep to the channel between ``u_bank5`` and
  ``u_bank6``. The old region ran from the channel's west side plus 100 um to
  its east side less 100 um, so its bounds were reversed; the pins had landed
  in the channel at x = 404.0 to 404.4 um all the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank r10
     - Bank r11
     - Top r09
     - Top r11
   * - Cells
     - 23,905
     - 23,844
     - 45,650
     - 36,810
   * - Hold buffers
     - 1,515
     - 1,444
     - 7,366
     - 4,898
   * - of them at memory inputs
     - 169
     - 208
     - 0
     - 0
   * - Repair buffers
     - 1,383
     - 1,428
     - 13,196
     - 3,250
   * - Setup (flow, ps)
     - +20.7
     - +10.2
     - +98.7
     - +89.1

With their nets read as clock nets, the memory clocks were hung where the
registers' mean arrival less the 20 ps lead put them, and the routed memories
were no longer early by about 60 ps. Their inputs, which want 55 ps of hold,
then took 208 buffers. In r10 the same memories had 113 ps of setup slack on
their inputs with about 60 ps of lead, so the lead went to 60 ps in r12.

At the top the global route's hold repair still added 3,037 buffers for 691
ends.
