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

## Release 1.0

Release 1.0 is commit 214f730. Its release run, r20, started from a
clean clone of that commit with an empty `build/`: `make signoff
SIGNOFF_FLAGS=--release` rebuilt both levels to GDS and ran the whole sign-off
of the bank, then of the top, then the project's own checks, and
`make handoff` then ran on the same build
([runs/r20_release.rst](runs/r20_release.rst)).

- `mqe_bank`: SIGNOFF PASS in r20, with `--release`.
- `mqe_engine`: SIGNOFF PASS in r20, with `--release`.
- Own checks: all met in r20 (flat timing in both modes at every corner,
  port-register clocks, SLVT share, final cell audit, routed floorplan, scan
  shift through all 54 chains, reset X-check).
- Nothing stands in `signoff/pending` or `tb/pending`.

The RTL is frozen at commit 1ab0d5e. Since r09 only the layout flow changed:
the scan chains are stitched again along the clock tree, hold repair works at
its causes, the router's buffering against switching neighbours is off, and
the top's estimates use the wire values of the layers its long nets run on
(runs r10 to r18). The closure against the earlier signed-off levels is
tabulated in [runs/r20_release.rst](runs/r20_release.rst).

## Targets and measured figures

Every figure is from the release run r20 on commit 214f730, unless the
row names another run.

| Target | Limit | Measured |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.111 ns, 33 ps uncertainty, 5% OCV | setup slack bank +0.027 ns, top +0.111 ns |
| Hold at SS and FF | not negative, 8 ps uncertainty | bank +0.015 ns, top +0.012 ns (FF) |
| Flat timing across the hierarchy, both modes, every corner | not negative | setup +0.027 ns, hold +0.011 ns |
| Scan shift at 100 MHz | met | setup +4.919 ns at the top, hold as in functional mode; all 54 chains shift in simulation |
| Bank latency, `ent_` to `res_` | at most 11 cycles | 8 (bench `latency`) |
| Replacement spacing of one series | at most 4 cycles | 4 (bench `dr2`) |
| Bank throughput | at least 490 series per 1,000 cycles | 499 (bench `workload`) |
| Engine throughput, even spreads | at least 1,900 series per 1,000 cycles | 1,939 (minimum of `workload`, `paired`, `eight`) |
| Partition starting utilization | 52% | 52% at the floorplan, 55.4% routed |
| Bank outline (goal) | at most 30,530 um2 | 195.86 x 155.86 um, 30,528 um2 |
| Top outline (goal) | at most 323,880 um2, about 2:1 | 817.776 x 396.048 um, 323,878 um2, 2.06:1 |
| Channels between partitions | at most 12 um | 9.96 to 10.01 um |
| Keep-out of the monitor, 30 x 30 um | no cells, no M1 to M4 | met (routed check) |
| Bank size | about 24,000 cells with hold buffers | 23,333 placed (940 hold buffers) |
| Top's own cells | about 19,000 | 34,185 placed (24,235 at synthesis) |
| All cells of the engine | about 211,000 | 220,849 placed (8 x 23,333 + 34,185) |
| SLVT share | at most 32% at each level | bank 2.5%, top 3.5% |
| Static IR drop | 1% bank, 2% top | bank 0.33% (VDD), 0.28% (VSS), top 0.85% (VDD), 0.91% (VSS) |
| Power on the sustained workload, TT | none | bank 55.1 mW, engine 446.9 mW |
| Banned cells in the final netlists | zero | zero at both levels |
| Routing layers | M1 to M6 bank, M1 to M7 top, M8 and M9 power | met |

## What stays open

- Size. The engine places at 220,849 cells against the requirements'
  estimate of about 211,000. Each bank is 667 cells under its 24,000. The
  top's own logic synthesizes to 24,235 cells against 19,000 and places at
  34,185, with 6,112 timing repair buffers from placement, 5,981 of them in
  the spine. The specification's size section gives the cells by kind and by
  unit and corrects the planned size to about 221,000.
- Hold buffers that stay: 940 a bank (528 after input ports, whose 0 ps
  minimum budget counts from the reference register, and 136 on scan links)
  and 2,387 at the top (1,823 after input ports, 174 on scan links). At the
  top the global route's estimates read the clock tree 40 to 100 ps slower
  than extraction does, so its repair still pads the port paths, which end with
  50 ps of hold slack on average (r13).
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
