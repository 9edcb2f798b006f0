r36: the sign-off record written from the release build
========================================================

``runs/signoff.csv`` was written by r33 on the build of commit a3d357b. To
record it from a build of release 1.2's commit itself, the checks that give
the recorded figures ran again with ``--record`` on the build of the release
run r35 (commit 8e863fd, checked out in r35's clone), each level with its own
``--out``:

.. code-block:: text

   signoff run -j 12 --record --only bench,size,placement,routing,power,slack,constrained,exceptions \
       --out .../r36rec/mqe_bank signoff/mqe_bank.toml
   SIGNOFF PARTIAL mqe_bank (not signed off): 8 passed; not applicable: record; not run: ...
   record: 18 figures were written to runs/signoff.csv, not compared
   signoff run -j 12 --record --only bench,size,placement,routing,power,slack,constrained,exceptions \
       --out .../r36rec/mqe_engine signoff/mqe_engine.toml
   SIGNOFF PARTIAL mqe_engine (not signed off): 8 passed; not applicable: record; not run: ...
   record: 14 figures were written to runs/signoff.csv, not compared

Every recorded figure of the bank and the engine comes from those checks
(the figures marked recorded in sign-off's report): 18 of the bank and 14
of the engine, the file's 32 rows. The file that the run wrote
equals the committed ``runs/signoff.csv`` byte for byte, so the commit of
this record changes no figure: the record now stands on a build of the
release commit, with the figures that r33 wrote. The run is a partial one
and signs nothing off; the sign-off of release 1.2 is r35's, whose record
check held both levels to the same file.

Started at 06:30:46 UTC on 2026-12-22; the bank's checks took 4 min 37 s,
the engine's 23 min 20 s (its routing check 1,396 s), to 06:58:43.
