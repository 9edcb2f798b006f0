r26: a release run that the sign-off command refused
====================================================

A release run was started on commit a34f0f0 in a clean clone with an empty
build folder, with ``--release`` and ``--record`` together, so that the
record would come from the release build itself. The sign-off command
refused it before any check ran:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release therefore compares with a record written by an earlier run of the
same commit. Since the flow gives the same layout from the same commit at a
fixed thread count (r18 and r20 agreed to the printed digit), the record is
written from one build of the release commit and the release run is made on
a second build, made from a clean checkout of that commit with an empty build
folder. Nothing of r26 was signed off.
