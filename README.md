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
integration are in [doc/integration.rst](doc/integration.rst). Runs and their
records are in [runs/](runs/README.rst).

## Status

The RTL is frozen at commit 1ab0d5e (see the specification's RTL freeze
section for the two changes that the first sign-off runs called for).
`mqe_bank` signs off on the frozen RTL: SIGNOFF PASS in run r08. `mqe_engine`
signs off with it: SIGNOFF PASS in run r09 (its first whole run, r07, passed
every check but `levels`, which asked for the bank's run on the frozen RTL). The project's own checks (flat timing in both modes at every
corner, port-register clocks, SLVT share, final cell audit, routed floorplan,
scan shift, reset check) all pass (r07). Nothing stands in `signoff/pending`.

## Targets and measured figures

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.111 ns, 33 ps uncertainty, 5% OCV | bank +0.053 ns, top +0.097 ns setup slack | bank 79f7f93 r08, top c0604b8 r07 and r09 |
| Hold at SS and FF | not negative, 8 ps uncertainty | bank +0.014 ns, top +0.010 ns (FF) | bank 79f7f93 r08, top c0604b8 r07 and r09 |
| Flat timing across the hierarchy, both modes, every corner | not negative | setup +0.053 ns, hold +0.010 ns (func FF) | c0604b8, r07 own checks |
| Scan shift at 100 MHz | met | setup +4.568 ns, hold +0.010 ns at the top | c0604b8, r07 |
| Bank latency, `ent_` to `res_` | at most 11 cycles | 8 (7 at the issue phase) | 79f7f93, r08 bench `latency` |
| Replacement spacing of one series | at most 4 cycles | 4 | 79f7f93, r08 bench `dr2` |
| Bank throughput | at least 490 series per 1,000 cycles | 499 | 79f7f93, r08 bench `workload` |
| Engine throughput, even spreads | at least 1,900 series per 1,000 cycles | 1,939 (minimum of `workload`, `paired`, `eight`) | c0604b8, r07 |
| Partition starting utilization | 52% | 52% at the floorplan, 56.4% routed | 1029927, r03 |
| Top outline | about 2:1 | 817.78 x 396.05 um, 2.06:1 | 1029927, r03 |
| Channels between partitions | at most 12 um | 9.96 to 10.01 um | c0604b8, r07 own checks |
| Keep-out of the monitor, 30 x 30 um | no cells, no M1 to M4 | met (routed check) | c0604b8, r07 own checks |
| Bank size | about 24,000 cells with hold buffers | 26,623 placed (4,262 hold buffers, about 2,200 on scan links) | 79f7f93, r08 |
| Top's own cells | about 19,000 | 45,650 placed (24,235 at synthesis) | c0604b8, r07 |
| All cells of the engine | about 211,000 | 258,634 placed (8 x 26,623 + 45,650); 181,795 at synthesis | c0604b8, r07 and r08 |
| SLVT share | at most 32% at each level | bank 2.6%, top 11.8% | c0604b8, r07 own checks |
| Static IR drop | 1% bank, 2% top | bank 0.33%, top 0.91% | bank 79f7f93 r08, top c0604b8 r07 and r09 |
| Banned cells in the final netlists | zero | zero at both levels | c0604b8, r07 own checks |
| Routing layers | M1 to M6 bank, M1 to M7 top, M8 and M9 power | met | bank 79f7f93 r08, top c0604b8 r07 and r09 |

Open items, none of them a sign-off check: the engine places at about
259,000 cells against the requirements' estimate of 211,000. Three causes are
known: the top's own logic synthesizes to 24,235 cells against 19,000, global
route repair adds about 6,300 buffers at the top on nets into or over the banks
that no limit asks for, and about 2,200 hold buffers a bank sit on scan links,
because the chains are stitched before the clock tree; reordering the chains
along the tree would remove most of them. The bank keeps the flow's port
buffers without the top's port-buffer hook, since adding it would rebuild the
signed-off bank.

The paths through the memories and the power of the memories are estimates,
because the kit's memory views are typical only and the memories have no
layout. The bump map of the IR analysis is an assumption that the chip plan
must confirm.

## Building

The tools are named in [tools/README.rst](tools/README.rst): synthesis, the
router, the simulator and the equivalence checker each stand behind a make
include there. The sign-off command `signoff` (version 1.6d) is also needed; it
judges what the project builds and is configured in `signoff/`.

- `make ci` is the test command: benches, coverage and mutants of both levels
  judged by `signoff`, the flow through placement with its checks, the
  equivalence of the placed bank, early sign-off of both levels, and the scan
  shift and reset simulations. `.ci/run` installs what it needs and calls it.
- `make synth`, `make layout`, `make backend` build the netlists, the placed
  levels and the routed levels with GDS, LEF and timing views.
- `make signoff` rebuilds every level from a clean checkout to GDS and runs the
  whole sign-off of the bank, then of the top, then the own checks.

`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files.
