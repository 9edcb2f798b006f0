# GERBERA-MQE mass-quote engine

GERBERA-MQE is the mass-quote engine of an options matching chip, built on
ASAP7 with a restricted cell list at 900 MHz. A market maker's message replaces
its quotes on many option series at once. The engine finds the maker's old
quote on each series, takes it out of the book, crosses the new bid and ask
against the other side and rests what is left. It answers every series in
message order and reports fills and purges on a stream of its own. The top
level `mqe_engine` parses, steers, reorders and merges around eight placed
`mqe_bank` partitions of 256 series each, with 80 SRAM macros in all.

![mqe_engine routed (the layout of releases 1.3 and 1.4, commit f453429): eight banks around the spine, the monitor keep-out dark green east of the middle, the south pins in the three channels between the south banks](runs/images/mqe_engine_routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), the benches and their figures
are in [doc/verification.rst](doc/verification.rst) and the notes for chip
integration, with every hand-off view, are in
[doc/integration.rst](doc/integration.rst). Runs and their records are in
[runs/](runs/README.rst).

## Release 1.4

Release 1.4 is commit 3236c81. It has release 1.3's layout and corrects the
hand-off constraints and the documents. Its release run, r40, started from a
clean clone of the commit with an empty `build/`, beside a copy of the
locked files: `make signoff SIGNOFF_FLAGS=--release` built both levels to
GDS with their views and ran the whole sign-off and every own check, and
`make handoff` and `make test-check-sdc` then ran on the same build
([runs/r40_release.rst](runs/r40_release.rst)).

- `mqe_bank`: SIGNOFF PASS in r40, with `--release`.
- `mqe_engine`: SIGNOFF PASS in r40, with `--release`.
- Own checks in r40: all met.
- `make handoff` ran on the same build, with `check-sdc` met at both levels.
- The record check held both levels to `runs/signoff.csv`, written by r38
  on f453429. Every sign-off figure of r40 equals r39's, and r40's netlists
  and DEFs equal those of an earlier build of the same sources.

What changed:

- The stand-alone constraints (`LEVEL_MODE_CORNER.sdc`) now count every
  port delay from the reference register's clock arrival on the SPEF that
  is handed off, the extraction with the vias' resistance that equals
  sign-off's. Release 1.3's files counted from the router's own extraction,
  which moves the engine's `ring_clk` budgets by 12.1 to 17.1 ps, its
  `core_clk` budgets by 1.6 to 2.9 ps and the bank's by up to 2.5 ps (r40).
- `make check-sdc-LEVEL` reads the same SPEF and measures each file's
  reference arrivals itself. `make test-check-sdc` sees it fail on a file
  written from the router's extraction.
- The specification, the interface and the integration notes state the
  ports' behaviour at a reset, the acknowledgment stall, the clock leads and
  the throughput's assumed order as the design has them, and give the
  outcomes that were left open.

No ECO or metal-change script or patch went out of use with this release.

## Release 1.3

Release 1.3 buffers every signal pin of the engine next to the pin, so that
its timing views hold for every input driver the chip may use, and repairs
the top's hold on the routed wires alone. Function, limits, outlines, pin
sides and benches are those of release 1.2. Its design is commit f453429,
its record is run r38 on a clean build of that commit
([runs/r38_record.rst](runs/r38_record.rst)), and the work that led to it is
in [runs/r37_pin_buffers.rst](runs/r37_pin_buffers.rst).

Release 1.3 is commit 512edcb. Its release run, r39, started from a clean
clone of the commit with an empty `build/`, beside a copy of the locked
files: `make signoff SIGNOFF_FLAGS=--release` built both levels to GDS with
their views and ran the whole sign-off and every own check, and `make
handoff` then ran on the same build ([runs/r39_release.rst](runs/r39_release.rst)).

- `mqe_bank`: SIGNOFF PASS in r39, with `--release`.
- `mqe_engine`: SIGNOFF PASS in r39, with `--release`.
- Own checks in r39: all met, `port-arcs` among them with the inputs driven
  by BUFx2, BUFx4, BUFx12f and BUFx24.
- `make handoff` ran on the same build, with `check-sdc` met at both levels.
- The record check held both levels to `runs/signoff.csv`, written by r38
  on a clean build of f453429, whose netlists, DEFs, LEFs and views r39's
  build equals.

What changed, and why:

- Every signal pin of `mqe_engine` but the clocks drives, or is driven by,
  one `BUFx8_ASAP7_75t_R` next to it, found by query over the ports
  (`flow/scripts/pin_buffers.tcl`). The buffer and its pin net are
  dont_touch; the buffers stand fixed at their pins through global
  placement and again once legalized. Each clock port's first tree buffer
  moves next to its pin. The south pins stand in the three channels
  between the south banks, since a pin under a bank has no row beside it.
  The engine's input pins present at most 2.66 fF at SS in its views
  (release 1.2: 32.1 fF).
- Both levels' views are bounded over the input drivers BUFx2, BUFx4,
  BUFx12f and BUFx24, and `make port-arcs`, an own check, compares every
  port figure with each of them. `make test-port-arcs-drivers` builds
  release 1.2 again and sees the check fail on its engine views.
- The top's tree stage and global route repair setup alone, and its ECO
  repairs all hold with sign-off's extraction: on estimates those stages
  had padded the `in_` paths to a mean of 49.6 ps of hold at sign-off, and
  with other trees 650 to 1,190 further ends. 649 hold buffers stay at the
  top (release 1.2: 965).
- The top's tree aims at 48 ps of slew at its registers, and a hung clock
  gate that misses its target on its partner's net tries its own way up the
  tree.

| Figure | Release 1.2 (r35) | Release 1.3 (r39; cells and hold buffers r38, same build) | Target |
|---|---|---|---|
| Engine input pin capacitance, worst at SS | 32.1 fF | 2.66 fF (`ring_clk`; data 2.14 fF) | at most 6 fF |
| Flat setup (SS) / hold (FF) | +0.0536 / +0.0032 ns | +0.0456 / +0.0031 ns | not lower, or the cause |
| Port arcs, worst optimism, any of BUFx2, BUFx4, BUFx12f, BUFx24 | engine up to 479 figures optimistic a corner without BUFx4 (r37) | none | none |
| Port arcs, worst pessimism | 2.6 ps (BUFx4 only) | 2.6 ps | at most 20 ps |
| Hold buffers, top (after input ports) | 965 (504) | 649 (55) | at most 800 |
| Hold buffers, bank | 155 | 168 | not above 155: missed |
| Placed cells, engine | 213,389 | 213,872 (8 x 22,695 + 32,312) | at most 214,000 |
| Setup slack, bank / top | +0.0536 / +0.0878 ns | +0.0456 / +0.0910 ns | not lower, or the cause |
| Hold slack, bank / top | +0.0064 / +0.0032 ns | +0.0061 / +0.0031 ns | not lower, or the cause |
| Workload power, engine | 388.4 mW | 388.0 mW | at most 440 mW |

The figures before and after, by kind, are in
[runs/r39_release.rst](runs/r39_release.rst). The causes of the lower bank
and flat setup slack (the bank's own path) and of the bank's hold buffers are
in [runs/r38_record.rst](runs/r38_record.rst): its clock ports' first tree
buffers now stand next to their pins too, and the bank's tree took another
shape.

## Release 1.2

Release 1.2 is commit 8e863fd. It corrects the timing views of both levels
and takes back the top's hold padding, with the function, limits, outlines
and benches of release 1.1 unchanged. Its release run, r35, started from a
clean clone of the commit with an empty `build/`, beside a copy of the locked
files: `make signoff SIGNOFF_FLAGS=--release` built both levels to GDS with
their views and ran the whole sign-off and every own check, and
`make handoff` then ran on the same build
([runs/r35_release.rst](runs/r35_release.rst)).

- `mqe_bank`: SIGNOFF PASS in r35, with `--release`.
- `mqe_engine`: SIGNOFF PASS in r35, with `--release`.
- Own checks in r35: all met, `port-arcs` among them.
- `make handoff` ran on the same build, with `check-sdc` met at both levels.
- Known limit (mended in release 1.3): the engine's views are safe for
  input drivers of BUFx4's strength only; with BUFx2 or BUFx12f they are up to 5.3 ps (hold) and
  8.2 ps (setup) optimistic at some inputs (What stays open; the integration
  notes give the chip's margins).

The figures in `runs/signoff.csv` that the release run was held to were
written by r33 on commit a3d357b ([runs/r33_record.rst](runs/r33_record.rst)),
whose design 8e863fd holds unchanged; r35's build equals r33's in every file
that sign-off reads (GDS and SPEF aside from the dates in their headers),
and every sign-off figure of r35 equals the record to the digits it keeps.
Run r36 then wrote the record again with `--record` from r35's build of
8e863fd, and the file came out byte for byte the same
([runs/r36_record.rst](runs/r36_record.rst)), so the record stands on a
build of the release commit itself. The release run before r35, r34 on
commit 6da68fd ([runs/r34_release.rst](runs/r34_release.rst)), also passed
sign-off at both levels, but its `make signoff` could not run `port-arcs`, since that
commit made the engine's views only in `make handoff`; 3c15dc5 mended the
order.

What changed, and why (runs r32 to r35):

- Flat timing dropped the wire of every net that a bank drives: the join of
  the crossing nets named them after the bank's inner net, and the timer
  keys a crossing net's parasitics to the top's net. 1,824 of 3,483
  crossing nets had no wire, so paths out of the banks read up to 36 ps
  early. That, not the bank's views, was the "40 to 57 ps" of r28, and the
  top's ECO had padded hold behind the banks for it. Flat sessions now
  refuse a crossing net without wire.
- The router's extraction leaves out the vias' resistance, and read hold up
  to 7.2 ps better than sign-off's. The ECO and the final parasitics are now
  extracted in OpenROAD from the level's DEF, as sign-off extracts them.
- Each level's timing views are bounded by its routed netlist: every port
  bit is timed in the netlist and in the router's view at each edge, three
  loads and two clock slews, and each clock-to-output arc is written twice,
  moved to the earliest and to the latest the netlist gives, with setup and
  hold checks moved to the netlist's largest requirement
  (`make bound-views-LEVEL`; the specification's section on timing views).
  `make port-arcs` holds every port arc of both levels' final views against
  their netlists with sign-off's parasitics: nothing optimistic at SS and FF,
  at most 20 ps pessimistic.
- The top's ECO no longer derates the banks' view arcs, reads its
  constraints again on the routed tree (so that the port budgets count from
  the register that sign-off takes), and keeps 3 ps of hold in hand (was
  8). Its tree stage estimates clock wires at the M4 and M5 values they are
  routed on, not at the platform's 51 ohm/um.
- The port-arc measure times the netlist in one session for each output
  load, with the parasitics read once after the load is set: a second
  reading in one session had timed the banks' clock trees about 80 ps late,
  and moved the engine's `scan_out` early arcs up to 66 ps later than the
  netlist (found after r33, mended in 6da68fd, r34).

| Figure | Release 1.1 (r31) | Release 1.2 (r35) | Target of release 1.2 |
|---|---|---|---|
| Port arcs, worst optimism, bank SS / FF | 11.0 / 5.0 ps (hold, `ent_data[134]`) | none (-0.49 / -0.49 ps) | none |
| Port arcs, worst optimism, engine SS / FF | 38.8 / 32.7 ps (hold `ring_in_data[34]`, late `ring_out_data[27]`) | none (-0.49 / -0.49 ps) | none |
| Port arcs, worst pessimism, bank / engine | 17.5 / 71.6 ps | 1.6 / 2.6 ps | at most 20 ps |
| Hold buffers, bank / top | 126 / 2,524 | 155 / 965 | top at most 1,000 |
| Placed cells, engine (8 banks and the top) | 215,400 | 213,389 (8 x 22,698 + 31,805) | at most 214,000 |
| Setup slack, bank / top | +0.0537 / +0.0561 ns | +0.0536 / +0.0878 ns | not lower, or the cause |
| Hold slack, bank / top | +0.0040 / +0.0023 ns | +0.0064 / +0.0032 ns | not lower, or the cause |
| Flat setup (SS) / hold (FF) | +0.0537 / +0.0023 ns | +0.0536 / +0.0032 ns | not lower, or the cause |
| Workload power at TT, engine | 388.5 mW | 388.4 mW | at most 440 mW |

Release 1.2's figures are r35's; its port-arc figures come from the own
check `port-arcs` inside its `make signoff`, with the inputs driven by the
constraints' BUFx4. Release 1.1's were measured on r31's build against its
sign-off parasitics, the bank's in r32 and the engine's again in r34 with
the mended measure. The bank's setup and flat setup are 0.03 and 0.1 ps
below release 1.1's: the worst flat setup path is the bank's own, and the
bank's ECO, now extracting the vias as sign-off does, routed 199 nets again
where it had 138 (r33). The tables by cell kind and hold class are in
[runs/r35_release.rst](runs/r35_release.rst). With other input drivers the
engine's views are not all on the safe side (What stays open).

## Release 1.1

Release 1.1 is commit 44b2271. Its release run, r31, started from a clean
clone of that commit with an empty `build/`: `make signoff
SIGNOFF_FLAGS=--release` rebuilt both levels to GDS and ran the whole sign-off
of the bank, then of the top, then the project's own checks, and `make
handoff` then ran on the same build ([runs/r31_release.rst](runs/r31_release.rst)).
The figures in `runs/signoff.csv` that its release run was held to came
from run r28, a build of the design before the top's last ECO change
([runs/r28_record.rst](runs/r28_record.rst)); the release run held its
figures within the record's 2% (r31). The file now holds release 1.2's
record (r33, written again from release 1.2's build in r36).

- `mqe_bank`: SIGNOFF PASS in r31, with `--release`.
- `mqe_engine`: SIGNOFF PASS in r31, with `--release`.
- Own checks: all met in r31 (flat timing in both modes at every corner,
  port-register clocks, SLVT share, final cell audit, routed floorplan, scan
  shift through all 54 chains, reset X-check).
- Nothing stands in `signoff/pending` or `tb/pending`.

Release 1.1 takes back area and power with the function, the limits, the
outlines and the benches of release 1.0 unchanged:

| Figure | Release 1.0 (r20) | Release 1.1 (r31) |
|---|---|---|
| Placed cells, engine | 220,849 | 215,400 (goal: at most 216,000) |
| Placed cells, bank and top | 23,333 and 34,185 | 22,670 and 34,040 |
| Hold buffers, bank and top | 940 and 2,387 | 126 and 2,524 |
| Hold buffers after input ports, bank and top | 528 and 1,823 | 75 and 334 |
| Repair buffers and repeaters in the top, against what the wires need | 6,456 against 2,658 | 5,831 against 3,186 |
| Workload power at TT, bank and engine | 55.1 and 446.9 mW | 47.7 and 388.5 mW (goal: at most 440) |

The changes: hold repair mends only the ends that miss, the bank's minimum
input budgets are derived from the engine's flat hold slack, the four slot
memories of each bank are clock-gated by their chip enable (the one RTL
change, listed in the specification's RTL freeze section), the top's clock
gates hang on its tree with a stated lead, the bank's outline is fixed at the
frozen 195.864 x 155.864 um, and the top's ECO kept 8 ps of hold and
judged the paths from the banks with their view arcs derated, which flat
timing seemed to show was needed (runs r21 to r30); run r32 found that flat
timing had dropped the wires of the nets that the banks drive. The tables by cell kind,
hold class, net group and power group against release 1.0 are in [runs/r31_release.rst](runs/r31_release.rst).

## Release 1.0

Release 1.0 is commit 214f730, release run r20: SIGNOFF PASS at both levels
with `--release`, every own check met
([runs/r20_release.rst](runs/r20_release.rst)).

## Targets and measured figures

Every figure is from run r40, the release run of commit 3236c81 (whole
sign-off of both levels with `--release`, SIGNOFF PASS, and every own
check), unless the row names another run. r40's sign-off figures equal those
of r39 (release 1.3) and of r38 on commit f453429, the record of the same
layout. Release 1.2's
figures are in [runs/r35_release.rst](runs/r35_release.rst), release 1.1's
in [runs/r31_release.rst](runs/r31_release.rst) and release 1.0's in
[runs/r20_release.rst](runs/r20_release.rst).

| Target | Limit | Measured |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.111 ns, 33 ps uncertainty, 5% OCV | setup slack bank +0.046 ns, top +0.091 ns (1.2: +0.054, +0.088; 1.0: +0.027, +0.111; the bank's cause under What stays open) |
| Hold at SS and FF | not negative, 8 ps uncertainty | bank +0.006 ns, top +0.003 ns, both at FF (1.2: +0.006, +0.003; 1.0: +0.015, +0.012) |
| Port registers' `core_clk` arrival off the mean, SS and FF | at most 55.5 ps (5% of the period) | engine 53.9 ps at SS (25.2 at FF), bank 10.6 ps at SS (9.1 at FF), from `make port-clocks`; the least margin of any target |
| Flat timing across the hierarchy, both modes, every corner | not negative | setup +0.046 ns (SS), hold +0.003 ns (FF) (1.2: +0.054, +0.003) |
| Timing views against the netlists, every port, SS and FF | none optimistic, at most 20 ps pessimistic | none optimistic with BUFx2, BUFx4, BUFx12f or BUFx24 driving the inputs; at most 1.6 ps (bank) and 2.6 ps (engine) pessimistic |
| Engine input pin capacitance, worst at SS (goal of release 1.3) | at most 6 fF | 2.66 fF (`ring_clk`), data inputs 2.14 fF (release 1.2: 32.1 fF) |
| Scan shift at 100 MHz | met | flat setup +4.871 ns, hold +0.011 ns (FF); all 54 chains shift in simulation |
| Bank latency, `ent_` to `res_` | at most 11 cycles | 8 (bench `latency`) |
| Replacement spacing of one series | at most 4 cycles | 4 (bench `dr2`) |
| Bank throughput | at least 490 series per 1,000 cycles | 499 (bench `workload`) |
| Engine throughput, series in rotation over four or more banks, kept across messages | at least 1,900 series per 1,000 cycles | 1,939 (minimum of `workload`, `paired`, `eight`) |
| Partition starting utilization | 52% | 52% at the floorplan, 55.3% routed (r31) |
| Bank outline (goal) | at most 30,530 um2 | 195.86 x 155.86 um, 30,528 um2 |
| Top outline (goal) | at most 323,880 um2, about 2:1 | 817.776 x 396.048 um, 323,878 um2, 2.06:1 |
| Channels between partitions | at most 12 um | 9.96 to 10.01 um (r31) |
| Keep-out of the monitor, 30 x 30 um | no cells, no M1 to M4 | met (routed check) |
| Bank size | about 24,000 cells with hold buffers | 22,695 placed (168 hold buffers; r38) |
| Top's own cells | about 19,000 | 32,312 placed (24,235 at synthesis; 649 hold buffers, 700 pin buffers; r38) |
| All cells of the engine | about 211,000; goal at most 214,000 | 213,872 placed (8 x 22,695 + 32,312; r38) |
| SLVT share | at most 32% at each level | bank 3.1%, top 4.2% |
| Static IR drop | 1% bank, 2% top | bank 0.31%, top 0.79% (worst rail) |
| Power on the sustained workload, TT | goal: engine at most 440 mW | bank 47.7 mW, engine 388.0 mW |
| Banned cells in the final netlists | zero | zero at both levels |
| Routing layers | M1 to M6 bank, M1 to M7 top, M8 and M9 power | met |

## What stays open

- Bank hold buffers: 168 in release 1.3's design (r38), over release 1.2's
  155. The bank's clock ports' first tree buffers now stand next to their
  pins like the top's, since the tree stage script is shared, and the
  bank's tree took another shape; its ECO pads the `ent_` inputs at their
  25 ps budget as before.
- Bank setup slack +0.0456 ns (release 1.2: +0.0536): the same change of the
  bank's tree puts 52 ps of skew against the path from
  `u_ring.u_commit.shadow[0]` to `u_match.ask_limit[23]` (r38). Bank hold
  +0.0061 ns and top hold +0.0031 ns are 0.3 and 0.13 ps below release
  1.2's: both sit at their repair's margin by design.
- Top hold buffers after input ports: 55 (release 1.2: 504). Ten of their
  chains keep more than 20 ps of hold at sign-off's binding corner: the two
  resets' removal delays in scan shift (101 and 114 ps), padded at global
  route against the shift budget less 30 ps on estimates that read the tree
  slower than extraction, and eight chains from `in_data` and `scan_in`
  (21 to 35 ps) that the ECO inserted on routed wires, whose cause was not
  traced (r38 lists them). The tree stage's setup repair also padded 25
  ends for hold (47 buffers), which its settings do not stop.
- Size. The engine places at 213,872 cells (8 x 22,695 + 32,312; r38)
  against the requirements' estimate of about 211,000, within release 1.2's
  bound of 214,000 by 128 cells. The pin buffers' wires to the logic cost
  repeaters, and the top's clock tree has 725 buffers where release 1.2's
  had 541: left to itself the tree builder aimed at sharper edges once the
  port buffers stood at the pins, and `-max_slew 48` took that back only in
  part (r37). The top's own logic synthesizes to 24,235 cells against
  19,000.
- The views are bounded and compared at output loads of 0.5 to 16 fF, clock
  slews of 5 to 40 ps and input drivers from BUFx2 to BUFx24, in the
  functional mode; outside those the tables were not compared.
- The memories' timing and power rest on the kit's typical-only views, so
  every figure through them is an estimate, and the memories have no layout.
- The IR analysis assumes the chip's bumps on a 50 um grid per rail, each a
  16 um pad. The chip plan must confirm the bump map.
- Mutants that no test can observe survive at both levels, as listed in
  [doc/verification.rst](doc/verification.rst).

## What the sign-off command samples, and what was not run

- DRC runs the kit's deck on sampled windows of each die, 64 of the bank's
  320 and 656 of the top's 3,280. The rest of each die is not checked by the
  deck, though sign-off compares every wire, via and cell of the GDS with the
  database. Markers of the rules that stock blocks break too are not judged:
  37,050 markers in 13 rules in the bank and 1,194,070 in 15 rules at the top
  (r40).
- LVS: the kit has no LVS deck. The command traces the GDS's metal and vias
  to the cells' pins and extracts no devices. The SRAM macros are black boxes
  taken as their LEF pins, in DRC and LVS alike.
- Antenna: not applicable, since the kit has no antenna rules.
- Power comes from a run without cell delays, so glitch power is left out.
- One set of RC rules serves the slow and the fast corner.
- The top's timing in sign-off uses the bank's Liberty views; flat timing of
  both netlists is the project's own check, and `make port-arcs` holds both
  levels' views against their netlists at loads of 0.5 to 16 fF, clock
  slews of 5 to 40 ps and input drivers BUFx2, BUFx4, BUFx12f and BUFx24.
  Outside those contexts the views' tables are not compared.
- Gate-level simulation, in sign-off and in the own scan and reset checks,
  runs without cell delays.
- Crosstalk: the router's repair of nets into and over the hardened banks
  against switching neighbours is off at both levels (see
  [tools/README.rst](tools/README.rst)); at the top's global route in r07 it
  had added 6,108 buffers on 5,845 nets. No noise or crosstalk-delay analysis
  runs in the flow, the own checks or sign-off, so chip sign-off must cover
  it.
- Not run: scan test patterns (ATPG).

## Building

The tools are named in [tools/README.rst](tools/README.rst): synthesis, the
router, the simulator and the equivalence checker each stand behind a make
include there. The sign-off command `signoff` (version 1.6d) is also needed;
it judges what the project builds and is configured in `signoff/`.

- `make ci` is the test command: benches, coverage and mutants of both levels
  judged by `signoff`, the flow through placement with its checks, the
  equivalence of the placed bank, early sign-off of both levels, and the scan
  shift and reset simulations. `.ci/run` installs what it needs and calls it.
- `make synth`, `make layout`, `make backend` build the netlists, the placed
  levels and the routed levels with GDS, LEF and timing views. The timing
  views handed on are the router's, moved port by port to the safe side of
  the routed netlist (`make bound-views-LEVEL`); `make port-arcs` compares
  every port arc of both levels' final views with their netlists.
- `make signoff` rebuilds every level from a clean checkout to GDS and runs the
  whole sign-off of the bank, then of the top, then the own checks.
  `SIGNOFF_FLAGS=--release` makes it the release run.
- `make handoff` collects every hand-off view of both levels in
  `build/handoff`: GDS, DEF, LEF, Liberty at SS, TT and FF, netlists, SPEF,
  stand-alone constraints per mode and corner, and the cell audit.

`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files.
