Run records
===========

Each run that decided something has a row here and a short record beside this
file. Figures come from the run named, on the commit named. Slack is in ns at
the slow corner with 5% derates and 33 ps setup uncertainty; hold is at the fast
corner. Cells count placed standard cells without taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area
   * - r01
     - ffa3c2c
     - mqe_bank
     - synthesis, BOOK_LEVELS 3, 4 and 5
     - +0.002
     - 0
     - not run
     - not run
     - not run
     - 19,703
     - 2,842 um2 of cells
   * - r01
     - ffa3c2c
     - mqe_engine
     - synthesis
     - +0.003
     - 0
     - not run
     - not run
     - not run
     - 25,034
     - 3,583 um2 of cells
   * - r02
     - ffa3c2c
     - mqe_bank
     - detailed placement
     - +0.055
     - 0
     - not repaired
     - not run
     - not run
     - 22,147
     - 195.86 x 155.86 um die, 54.9% used
   * - r02
     - ffa3c2c
     - mqe_engine
     - detailed placement
     - +0.119
     - 0
     - not repaired
     - not run
     - not run
     - 32,364
     - 817.78 x 396.05 um die, 2.06:1
   * - r03
     - 1029927
     - mqe_bank
     - routed, ECO, GDS
     - +0.017 (flow)
     - 0
     - -0.005 (flow)
     - 120 edges over derated capacity, none short of tracks
     - 0 router markers
     - 26,623
     - 3,914 um2 of cells, 56.4% used
   * - r03
     - 1029927
     - mqe_engine
     - routed, ECO, GDS
     - +0.096 (flow)
     - 0
     - +0.010 (flow)
     - 346 edges over derated capacity, none short of tracks
     - 0 router markers
     - 43,128
     - 5,706 um2 of cells, 78.6% used
   * - r04
     - 4ed1379
     - mqe_bank
     - whole sign-off, SIGNOFF PASS
     - +0.053
     - 0
     - +0.014
     - none
     - 0 judged (33,471 stock-rule markers)
     - 26,623
     - 30,528 um2 die
   * - r05
     - f2029dc
     - mqe_engine
     - whole sign-off, stopped in DRC; failed crossings, gatesim, electrical, removal in shift, IR
     - +0.096
     - 0
     - +0.004 (func FF)
     - none
     - not finished
     - 43,128
     - 323,878 um2 die
   * - r06
     - c0604b8
     - mqe_engine
     - power, ir, electrical and slack of sign-off
     - +0.097
     - 0
     - +0.010
     - none
     - not run
     - see r06
     - IR 0.85% VDD, 0.91% VSS
   * - r07
     - c0604b8
     - mqe_engine
     - whole sign-off, every check but levels passed
     - +0.097
     - 0
     - +0.010
     - none
     - 0 judged (1,144,812 stock-rule markers)
     - 45,650
     - 323,878 um2 die, IR 0.91%
   * - r08
     - 79f7f93
     - mqe_bank
     - whole sign-off on the frozen RTL, SIGNOFF PASS
     - +0.053
     - 0
     - +0.014
     - none
     - 0 judged
     - 26,623
     - 30,528 um2 die, IR 0.33%
   * - r09
     - 8a56427
     - mqe_engine
     - whole sign-off, SIGNOFF PASS
     - +0.097
     - 0
     - +0.010
     - none
     - 0 judged
     - 45,650
     - 323,878 um2 die, IR 0.91%
   * - r10
     - 5e25c90 and working tree
     - mqe_bank
     - routed, ECO, GDS, scan chains stitched along the tree
     - +0.021 (flow)
     - 0
     - -0.008 (flow, the feed-through)
     - not kept
     - not run
     - 23,905
     - 1,515 hold buffers
   * - r11
     - 5e25c90 and working tree
     - both
     - routed, ECO, GDS
     - bank +0.010, top +0.089 (flow)
     - 0
     - not kept
     - not kept
     - not run
     - 23,844 and 36,810
     - 1,444 and 4,898 hold buffers
   * - r12
     - 5e25c90 and working tree
     - both
     - routed; bank slack, electrical, corners of sign-off
     - bank +0.034, top +0.095 (flow)
     - 0
     - bank +0.014
     - not kept
     - not run
     - 23,557 and 36,894
     - 1,160 and 4,820 hold buffers
   * - r13
     - 5e25c90 and working tree
     - mqe_engine
     - routed; slack, electrical, corners of sign-off, flat timing
     - +0.050
     - 0
     - +0.0095
     - 4 edges
     - not run
     - 35,332
     - 3,261 hold buffers
   * - r14
     - 5e25c90 and working tree
     - both
     - routed; bank slack, electrical, corners of sign-off
     - bank +0.027, top -0.004 (flow)
     - top -0.008 (flow)
     - bank +0.015
     - not read
     - not run
     - 23,333 and 35,806
     - 940 and 3,643 hold buffers
   * - r15
     - 3bdb0d0
     - both
     - whole sign-off from a clean clone; bank SIGNOFF PASS, top failed structure and was stopped in DRC
     - bank +0.027; top passed, +0.065 in the flow
     - 0
     - bank +0.015; top passed, +0.012 in the flow
     - none
     - bank 0 judged; top not finished
     - 23,333 and 35,861
     - top 3,666 hold buffers
   * - r16
     - 068cb7d and working tree
     - mqe_engine
     - routed; slack, electrical, corners, structure of sign-off, flat timing
     - +0.111
     - 0
     - +0.006
     - not read
     - not run
     - 33,541
     - 2,077 hold buffers
   * - r17
     - 068cb7d (bank), 9af9119 (top)
     - both
     - whole sign-off, recorded; SIGNOFF PASS at both levels; own routed floorplan check missed a pin
     - bank +0.027, top +0.111
     - 0
     - bank +0.015, top +0.006
     - bank 144 edges, top 3 edges over derated capacity
     - 0 judged
     - 23,333 and 33,541
     - 446.8 mW engine, IR 0.91%
   * - r18
     - 702f7eb
     - both
     - whole sign-off, top recorded; SIGNOFF PASS at both levels; own checks all met
     - bank +0.027, top +0.111
     - 0
     - bank +0.015, top +0.012
     - bank 144 edges, top 3 edges over derated capacity
     - 0 judged
     - 23,333 and 34,185
     - 446.9 mW engine, IR 0.91%
   * - r19
     - 214f730
     - both
     - release run from a clean clone, cut off by a machine shutdown during the top's sign-off; bank SIGNOFF PASS with the release bars
     - bank +0.027
     - 0
     - bank +0.015
     - not read
     - 0 judged
     - 23,333
     - not read
   * - r20
     - 214f730
     - both
     - release run from a clean clone, SIGNOFF PASS with the release bars at both levels; own checks all met; hand-off
     - bank +0.027, top +0.111
     - 0
     - bank +0.015, top +0.012
     - bank 144 edges, top 3 edges over derated capacity
     - 0 judged
     - 23,333 and 34,185
     - 446.9 mW engine, IR 0.91%
   * - r21
     - e347f98 and working tree
     - both
     - routed with ECO and GDS; hold repair of failing ends only, gated slot macros, first bank minimum budgets, ingress lead on the late arrival; bank slack, clocks and electrical checks passed
     - bank +0.052
     - 0
     - bank +0.010
     - not read
     - not run
     - 23,177 and 33,281
     - bank not run
   * - r22
     - e347f98 and working tree
     - mqe_bank
     - routed with ECO; 20 ps entry budget, tree hold margin 10 ps
     - +0.017 (flow)
     - 0
     - +0.006 (flow)
     - not read
     - not run
     - 22,857
     - not run
   * - r23
     - aa4c0fc
     - both
     - routed with ECO and GDS; budgets from slack, mid-point leads; bank sign-off with --record failed its outline goal (30,540 um2)
     - bank +0.035, top +0.053 (flow)
     - 0
     - bank +0.005, top +0.004 (flow)
     - not read
     - bank 0 judged
     - 22,710 and 31,385
     - bank 47.4 mW
   * - r24
     - 0694c50
     - both
     - routed with ECO and GDS; frozen bank outline; top tree deeper, 3,560 hold buffers; release run stopped during synthesis
     - bank +0.019, top +0.060 (flow)
     - 0
     - bank +0.006, top +0.003 (flow)
     - not read
     - not run
     - 22,670 and 35,188
     - not run
   * - r25
     - a34f0f0
     - mqe_engine
     - routed with ECO and GDS; hung clock gates share one tree net a group
     - +0.056 (flow)
     - 0
     - +0.002 (flow)
     - not read
     - not run
     - 33,660
     - not run
   * - r26
     - a34f0f0
     - both
     - release run refused by the sign-off command before any check (``--release`` with ``--record``)
     - not run
     - not run
     - not run
     - not read
     - not run
     - not counted
     - not run
   * - r27
     - 15c29a6
     - both
     - bank: whole sign-off with ``--record``, SIGNOFF PASS; top: routed, flat timing of the function mode, sign-off cut off with the machine
     - bank +0.054, top +0.040 (flat, SS)
     - 0
     - bank +0.004, top +0.002 (flat, FF)
     - not read
     - bank 0 judged
     - 22,670 and 33,772
     - bank 47.7 mW
   * - r28
     - f8958e3
     - both
     - built from an empty build folder; whole sign-off of both levels with ``--record``, SIGNOFF PASS at both; own checks: flat timing missed hold (func FF -0.0078, SS -0.0019 ns), the rest met
     - bank +0.054, top +0.058
     - 0
     - bank +0.004, top +0.001
     - bank 120 edges, top 115 edges over derated capacity
     - 0 judged
     - 22,670 and 33,772
     - 388.5 mW engine, IR 0.79%
   * - r29
     - 7f6530d
     - both
     - two release runs, stopped: the first in a clone without the locked files beside it (bank SIGNOFF PASS with ``lock`` not applicable), the second in its build when r28's flat timing missed
     - bank +0.054
     - 0
     - bank +0.004
     - as r28
     - bank 0 judged
     - 22,670 and 33,772
     - bank 47.7 mW
   * - r30
     - 7f6530d and working tree
     - mqe_engine
     - three ECO trials with the banks' view arcs derated early (0.8 at 6 ps, 0.8 at 8 ps, 0.75 at 8 ps); top's parasitics, slack and electrical checks; flat timing met with 0.75
     - top +0.056
     - 0
     - top +0.002, flat +0.0023
     - not read
     - not run
     - 33,780, not counted, 34,040
     - not run
   * - r31
     - 44b2271
     - both
     - release run from a clean clone beside the locked files, SIGNOFF PASS with the release bars at both levels; own checks all met; hand-off
     - bank +0.054, top +0.056
     - 0
     - bank +0.004, top +0.002
     - bank 120 edges, top 115 edges over derated capacity
     - 0 judged
     - 22,670 and 34,040
     - 388.5 mW engine, IR 0.79%
   * - r32
     - 44b2271, then 0230e32 to a3d357b
     - both
     - measures on release 1.1's build: flat timing had dropped the wire of 1,824 of 3,483 crossing nets; the router's extraction leaves out the vias; trial builds with bounded views and no ECO derate
     - r31's flat re-timed: +0.054 (SS)
     - 0
     - r31's flat re-timed: +0.002 (FF); trial top 972 hold buffers
     - not judged
     - not run
     - trial top 31,902
     - port arcs of release 1.1's views up to 70 ps optimistic (engine scan ports, SS)
   * - r33
     - a3d357b
     - both
     - sign-off record of release 1.2's design: whole sign-off of each level with --record, SIGNOFF PASS; own checks all met; hand-off
     - bank +0.054, top +0.088
     - 0
     - bank +0.006, top +0.003
     - not judged
     - 0 judged
     - 22,698 and 31,805
     - engine 213,389 cells, 388.4 mW; port arcs: none optimistic, at most 4.3 ps pessimistic (engine's scan ports on a faulty measure, mended in r34)
   * - r34
     - 6da68fd
     - both
     - release run from a clean clone: whole sign-off of each level with --release, SIGNOFF PASS; own checks met but port-arcs, which could not run before make handoff made the engine's views (met after it, on the same build); hand-off
     - bank +0.054, top +0.088
     - 0
     - bank +0.006, top +0.003
     - not judged
     - 0 judged
     - 22,698 and 31,805
     - engine 213,389 cells, 388.4 mW; port arcs: none optimistic, at most 2.6 ps pessimistic; release bar not met (the own checks' order)
   * - r35
     - 8e863fd
     - both
     - release run of release 1.2 from a clean clone: whole sign-off of each level with --release, SIGNOFF PASS; every own check met; hand-off
     - bank +0.054, top +0.088
     - 0
     - bank +0.006, top +0.003
     - not judged
     - 0 judged
     - 22,698 and 31,805
     - engine 213,389 cells, 388.4 mW; port arcs: none optimistic, at most 2.6 ps pessimistic; with BUFx2 or BUFx12f driving the inputs, the engine's views up to 5.3 ps (hold) and 8.2 ps (setup) optimistic (probe, listed miss)
   * - r36
     - 8e863fd
     - both
     - the recorded figures' checks again with --record (--only) on r35's build: SIGNOFF PARTIAL, runs/signoff.csv written equal to the committed file
     - bank +0.054, top +0.088
     - 0
     - bank +0.006, top +0.003
     - not run
     - not run
     - 22,698 and 31,805
     - the record of release 1.2 stands on a build of its own commit
   * - r37
     - f453429 and its steps
     - both
     - trial builds: pins buffered at the engine's edge, views bounded over four input drivers, the top's hold at the ECO alone; release 1.2 rebuilt and failed by the driver check
     - not signed off
     - not signed off
     - not signed off
     - none
     - 0 (router, after each ECO)
     - 22,695 and 32,312 (f453429, clean build)
     - engine 213,872 cells; top hold buffers 649 (1.2: 965); engine input pins at most 2.66 fF at SS (1.2: 32.1)
   * - r38
     - f453429
     - both
     - record of release 1.3's design on a clean build: bank's whole sign-off, engine's recorded figures with --record (--only); own port-arc check with four drivers
     - bank +0.046, top +0.091
     - 0
     - bank +0.006, top +0.003
     - not judged
     - bank 0 judged; top not run
     - 22,695 and 32,312
     - bank SIGNOFF PASS; engine 388.0 mW, figures recorded; port arcs with four drivers: none optimistic, at most 2.6 ps pessimistic; hold buffers bank 168, top 649
   * - r39
     - 512edcb
     - both
     - release run of release 1.3 from a clean clone: whole sign-off of each level with --release, SIGNOFF PASS; every own check met, port-arcs with four input drivers; hand-off
     - bank +0.046, top +0.091
     - 0
     - bank +0.006, top +0.003
     - not judged
     - 0 judged
     - 22,695 and 32,312
     - engine 213,872 cells, 388.0 mW; port arcs: none optimistic with BUFx2 to BUFx24, at most 2.6 ps pessimistic; engine input pins at most 2.66 fF
   * - r40
     - 3236c81
     - both
     - release run of release 1.4 from a clean clone: whole sign-off of each level with --release, SIGNOFF PASS; every own check met; hand-off with stand-alone constraints on the handed-off SPEF, check-sdc met, test-check-sdc failing the router-extraction file as it must
     - bank +0.046, top +0.091
     - 0
     - bank +0.006, top +0.003
     - not judged
     - 0 judged
     - 22,695 and 32,312
     - layout of release 1.3; engine ring_clk port budgets moved 12.1 to 17.1 ps, core_clk 1.6 to 2.9 ps, bank at most 2.5 ps

Records: ``r01_trial_synthesis.rst``, ``r02_first_placement.rst``,
``r03_first_route.rst``, ``r04_bank_signoff.rst``, ``r05_engine_signoff.rst``,
``r06_top_grid.rst``, ``r07_engine_signoff.rst``, ``r08_bank_signoff.rst``,
``r09_engine_signoff.rst``, ``r10_scan_restitch.rst``,
``r11_noise_and_memory_clocks.rst``, ``r12_memory_lead.rst``,
``r13_top_route_margin.rst``, ``r14_no_route_repair.rst``,
``r15_first_record.rst``, ``r16_top_wire_values.rst``,
``r17_recorded_signoff.rst``, ``r18_final_record.rst``, ``r19_interrupted_release.rst``,
``r20_release.rst``, ``r21_hold_at_cause.rst``, ``r22_bank_budget_20.rst``,
``r23_budgets_and_leads.rst``, ``r24_frozen_outline.rst``,
``r25_shared_gate_nets.rst``, ``r26_release_refused.rst``,
``r27_record_cut_off.rst``, ``r28_record.rst``,
``r29_stopped_releases.rst``, ``r30_eco_derate.rst``,
``r31_release.rst``, ``r32_views_and_flat_wires.rst``,
``r33_record.rst``, ``r34_release.rst`` (tables in ``r34_port_arcs``),
``r35_release.rst`` (probe tables in ``r35_port_arcs_drivers``),
``r36_record.rst``, ``r37_pin_buffers.rst`` (release 1.2 under the driver
check in ``r37_release_1_2_drivers``), ``r38_record.rst`` (tables in
``r38_port_arcs``), ``r39_release.rst``, ``r40_release.rst``.
