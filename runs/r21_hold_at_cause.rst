r21: hold repair at its causes, gated slot memories, first minimum budgets
=========================================================================

Release 1.0 spent 940 hold buffers a bank and 2,387 at the top. Three causes
were found on the rebuilt release (r20 again, in a clean clone):

- The router's hold repair pads every end that meets its margin narrowly as
  soon as one end misses. The top's ECO log of r20 reads ``Found 3 endpoints
  with hold violations`` and then ``Inserted 542 hold buffers``; the bank's
  ECO inserted 274 for one end, and the top's global route 419 for three ends
  at -2 ps. The repair now runs with the option that keeps it to the ends that
  miss (``tools/hold_repair.tcl``). On r20's routed top the same ECO then
  inserts 3 buffers.
- Every bank input had a 0 ps minimum budget, so the bank padded 528 input
  paths for a top driver with no delay.
- The top's ``in_`` capture registers take a 0 ps budget against the early
  arrival of the reference register and their own late arrival, about 35 ps
  of hold at FF, which cost about 1,800 buffers.

The power by group of r20 (``make power-groups-mqe_bank``) showed that the
slot macros draw their clock power on every edge while they are enabled on
under half of the cycles, so the slot macros got a clock gate on their chip
enable (see the specification's RTL freeze section). Both levels were built
with the hold option, the gates, a 15 ps minimum budget on ``ent_`` and a
clock lead of 25 ps for the top's west ingress gates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank r20
     - Bank r21
     - Top r20
     - Top r21
   * - Cells
     - 23,333
     - 23,177
     - 34,185
     - 33,281
   * - Hold buffers
     - 940
     - 604
     - 2,387
     - 2,057
   * - After input ports
     - 528
     - 245
     - 1,833
     - 64
   * - Setup, hold (sign-off, ns)
     - +0.027, +0.015
     - +0.052, +0.010
     - +0.111, +0.012
     - not run

The top's in_ chains went, but 1,068 hold buffers came between the west
ingress registers and the holding registers beside them
(``u_ingress.u_west.main_data -> u_ingress.u_hold.skid_data``, 552), which had
only 15 to 23 ps of hold at FF. A review of the change found that the lead had
been set on the late arrival at SS, while port budgets and the skew check of
port registers count from the mid-point of early and late: at SS 450 of the
512 west registers stood 60 to 65 ps ahead of the mean, over the 55.5 ps that
sign-off allows. It also found the slot gate's clock pin at the end of a bare
long wire (80 to 100 ps of slew at TT). The bank's ``ent_`` chains kept 167
buffers at the 15 ps budget. Not run: sign-off of the top, flat timing.
