r29: two release runs of commit 7f6530d, stopped
================================================

The first release run of commit 7f6530d started at 12:12 UTC in a clean
clone with an empty ``build/``. Its build equalled r28's at all 56 saved
stages, and the bank's sign-off with ``--release`` ended in

.. code-block:: text

   SIGNOFF PASS mqe_bank: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

with the ``lock`` check not applicable: ``there is no ../shared/lock, so
nothing was compared``. The clone had been made without the copy of the
locked files beside it that r20 had. A release run must judge the lock, so
the run was stopped during the top's sign-off.

The second started at 12:42 from a new clone beside a copy of the locked
files. It was stopped in its build a minute later, when the own checks of
r28 reported flat timing's hold misses, which the release would have met
again on the same layout. Nothing of r29 was signed off.
