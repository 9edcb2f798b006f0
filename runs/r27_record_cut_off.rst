r27: the bank's record on commit 15c29a6, the top's cut off
===========================================================

Both levels were built from commit 15c29a6 (the top's ECO mends every hold
end under 6 ps, against 3 before). The bank's whole sign-off with
``--record`` passed, and wrote the bank's row of ``runs/signoff.csv``:

.. code-block:: text

   mqe_bank setup_slack_ns=0.053657 hold_slack_ns=0.004034 power_mw=47.7442
            die_area_um2=30528.1 synth_cells=19745 timed_endpoints=25774
   SIGNOFF PASS

On the same build the top placed 33,772 cells with 2,258 hold buffers (323
after input ports), and the engine 8 x 22,670 + 33,772 = 215,132. Flat timing
of the engine met hold at FF in the function mode (+0.0019 ns) and setup at
SS (+0.040 ns), and the port-register clocks met. The shift mode's FF and TT
sessions were not run again after the ECO change. The top's sign-off with
``--record`` was still running when the machine was shut down; it left no
report, and the build folder was lost with the machine. Run r28 built both
levels again from the next commit, whose design files are those of 15c29a6.
