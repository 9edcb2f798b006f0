# GERBERA-MQE mass-quote engine

GERBERA-MQE is the mass-quote engine of an options matching chip, built on
ASAP7 with a restricted cell list at 900 MHz. A market maker's message replaces
its quotes on many option series at once. The engine finds the maker's old
quote on each series, takes it out of the book, crosses the new bid and ask
against the other side and rests what is left. It answers every series in
message order and reports fills and purges on a stream of its own. The top
level `mqe_engine` parses, steers, reorders and merges around eight placed
`mqe_bank` partitions of 256 series each, with 80 SRAM macros in all.

![mqe_engine routed: eight banks around the spine, the monitor keep-out dark green east of the middle](runs/images/mqe_engine_routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), the benches and their figures
are in [doc/verification.rst](doc/verification.rst) and the notes for chip
integration, with every hand-off view, are in
[doc/integration.rst](doc/integration.rst). Runs and their records are in
[runs/](runs/README.rst).

## Release 1.1

Release 1.1 is commit 44b2271. Its release run, r31, started from a clean
clone of that commit with an empty `build/`: `make signoff
SIGNOFF_FLAGS=--release` rebuilt both levels to GDS and ran the whole sign-off
of the bank, then of the top, then the project's own checks, and `make
handoff` then ran on the same build ([runs/r31_release.rst](runs/r31_release.rst)).
The figures in `runs/signoff.csv`, which the release run is held to, come
from run r28, a build of the design before the top's last ECO change
([runs/r28_record.rst](runs/r28_record.rst)); the release run held its
figures within the record's 2% (r31).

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
frozen 195.864 x 155.864 um, and the top's ECO keeps 8 ps of hold and
judges the paths from the banks with their view arcs derated, which flat
timing showed to be needed (runs r21 to r30). The tables by cell kind,
hold class, net group and power group against release 1.0 are in [runs/r31_release.rst](runs/r31_release.rst).

## Release 1.0

Release 1.0 is commit 214f730, release run r20: SIGNOFF PASS at both levels
with `--release`, every own check met
([runs/r20_release.rst](runs/r20_release.rst)).

## Targets and measured figures

Every figure is from the release run r31 on commit 44b2271, unless the
row names another run. Release 1.0's figures are in
[runs/r20_release.rst](runs/r20_release.rst).

| Target | Limit | Measured |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.111 ns, 33 ps uncertainty, 5% OCV | setup slack bank +0.054 ns, top +0.056 ns (1.0: +0.027, +0.111; the top's cause under What stays open) |
| Hold at SS and FF | not negative, 8 ps uncertainty | bank +0.004 ns (SS), top +0.002 ns (FF) (1.0: +0.015, +0.012; causes under What stays open) |
| Flat timing across the hierarchy, both modes, every corner | not negative | setup +0.054 ns (SS), hold +0.002 ns (FF) (1.0: +0.027, +0.011) |
| Scan shift at 100 MHz | met | setup +4.621 ns at the top, hold as in functional mode; all 54 chains shift in simulation |
| Bank latency, `ent_` to `res_` | at most 11 cycles | 8 (bench `latency`) |
| Replacement spacing of one series | at most 4 cycles | 4 (bench `dr2`) |
| Bank throughput | at least 490 series per 1,000 cycles | 499 (bench `workload`) |
| Engine throughput, even spreads | at least 1,900 series per 1,000 cycles | 1,939 (minimum of `workload`, `paired`, `eight`) |
| Partition starting utilization | 52% | 52% at the floorplan, 55.3% routed |
| Bank outline (goal) | at most 30,530 um2 | 195.86 x 155.86 um, 30,528 um2 |
| Top outline (goal) | at most 323,880 um2, about 2:1 | 817.776 x 396.048 um, 323,878 um2, 2.06:1 |
| Channels between partitions | at most 12 um | 9.96 to 10.01 um |
| Keep-out of the monitor, 30 x 30 um | no cells, no M1 to M4 | met (routed check) |
| Bank size | about 24,000 cells with hold buffers | 22,670 placed (126 hold buffers) |
| Top's own cells | about 19,000 | 34,040 placed (24,235 at synthesis) |
| All cells of the engine | about 211,000; goal of release 1.1 at most 216,000 | 215,400 placed (8 x 22,670 + 34,040) |
| SLVT share | at most 32% at each level | bank 3.6%, top 4.1% |
| Static IR drop | 1% bank, 2% top | bank 0.26% (VDD), 0.27% (VSS), top 0.73% (VDD), 0.79% (VSS) |
| Power on the sustained workload, TT | goal of release 1.1: engine at most 440 mW | bank 47.7 mW, engine 388.5 mW |
| Banned cells in the final netlists | zero | zero at both levels |
| Routing layers | M1 to M6 bank, M1 to M7 top, M8 and M9 power | met |

## What stays open

- Size. The engine places at 215,400 cells against the requirements'
  estimate of about 211,000, within release 1.1's goal of 216,000. Each bank
  is 1,330 cells under its 24,000. The top's own logic synthesizes to 24,235
  cells against 19,000 and places at 34,040, with 5,831 repair buffers and
  repeaters where its routed wires need 3,186 at the optimum repeater
  spacing and 990 at the slew limit (`make repair-groups-mqe_engine`, r31).
  Of the 5,831, 2,678 are slew and load repeaters, which also buffer the
  fan-out of the queue and control nets (5,656 loads on the parse-to-queue
  nets, 7,446 on `scan_en`), and 3,153 are setup rebuffers of the timing
  repair at placement. The specification's size section gives the cells by
  kind and by unit.
- Hold buffers that stay: 126 a bank (75 after input ports, 34 on scan
  links) and 2,524 at the top (334 after input ports, 126 on scan links),
  more than release 1.0's 2,387. At the top 1,042 sit after the report
  merge's east hop and 543 after the bank outputs. The first keep a mean of
  41 ps of hold slack at sign-off, against a repair margin of 5 to 8 ps: the
  tree stage, which added them, reads the hung gates' long wires about 35 ps
  worse than extraction (r25). The second keep a mean of 68 ps on the bank's
  views, which flat timing reads 40 to 57 ps tighter (r28): the bank's
  timing view gives one clock-to-output table for early and late paths, so
  the top's ECO derates the banks' view arcs while it mends hold (r30), and
  that pads some paths that flat timing does not need padded (19 buffers at
  output ports behind the banks' scan chains). A repair on flat timing
  itself is not built (`make hold-classes-mqe_engine`, r31).
- Slack below release 1.0's, with its cause (runs r28 and r31):
  - top setup +0.056 ns (1.0: +0.111): the `rpt_ready` budget of 500 ps
    into the enable of the report merge's output gate, which hangs on the
    tree 222 ps ahead of the reference register; the bank's tree came out
    deeper in r24 (338 to 360 ps of insertion at SS) and the top's tree grew
    with it (820 clock buffers against 538);
  - top hold +0.002 ns (1.0: +0.012): the ECO now mends only the ends under
    its 8 ps margin on the router's extraction, which reads the worst paths
    5 to 6 ps better than sign-off;
  - bank hold +0.004 ns (1.0: +0.015): the `ent_` inputs, whose derived
    minimum budget of 25 ps leaves them at the repair's margin in the bank
    alone, by design; flat timing of the engine gives their real slack.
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
  35,375 markers in 12 rules in the bank and 1,181,610 in 14 rules at the top.
- LVS: the kit has no LVS deck. The command traces the GDS's metal and vias
  to the cells' pins and extracts no devices. The SRAM macros are black boxes
  taken as their LEF pins, in DRC and LVS alike.
- Antenna: not applicable, since the kit has no antenna rules.
- Power comes from a run without cell delays, so glitch power is left out.
- One set of RC rules serves the slow and the fast corner.
- The top's timing in sign-off uses the bank's Liberty views; flat timing of
  both netlists is the project's own check.
- Gate-level simulation, in sign-off and in the own scan and reset checks,
  runs without cell delays.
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
  levels and the routed levels with GDS, LEF and timing views.
- `make signoff` rebuilds every level from a clean checkout to GDS and runs the
  whole sign-off of the bank, then of the top, then the own checks.
  `SIGNOFF_FLAGS=--release` makes it the release run.
- `make handoff` collects every hand-off view of both levels in
  `build/handoff`: GDS, DEF, LEF, Liberty at SS, TT and FF, netlists, SPEF,
  stand-alone constraints per mode and corner, and the cell audit.

`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files.
