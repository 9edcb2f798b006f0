# GERBERA-MQE mass-quote engine

GERBERA-MQE is the mass-quote engine of an options matching chip, built on
ASAP7 with a restricted cell list at 900 MHz. A market maker's message replaces
its quotes on many option series at once. The engine finds the maker's old
quote on each series, takes it out of the book, crosses the new bid and ask
against the other side and rests what is left. It answers every series in
message order and reports fills and purges on a stream of its own. The top
level `mqe_engine` parses, steers, reorders and merges around eight placed
`mqe_bank` partitions of 256 series each, with 80 SRAM macros in all.

![mqe_engine after placement: eight banks around the spine, the monitor keep-out in green](runs/images/mqe_engine_placed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), the benches and their figures
are in [doc/verification.rst](doc/verification.rst) and the notes for chip
integration are in [doc/integration.rst](doc/integration.rst). Runs and their
records are in [runs/](runs/README.rst).

## Status

The RTL is frozen at commit 1ab0d5e (see the specification's RTL freeze
section for the two changes that the first sign-off runs called for). `mqe_bank` signs off: SIGNOFF PASS in run
r04. The top has been routed to GDS; its whole sign-off run is r05. The design
is not signed off until both levels pass and the own checks pass. Open items
stand in `signoff/pending`, each with its figure.

## Targets and measured figures

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, bank | 1.111 ns, 33 ps uncertainty, 5% OCV | +0.053 ns setup slack (sign-off) | 4ed1379, r04 |
| Hold at SS and FF, bank | not negative, 8 ps uncertainty | +0.014 ns (FF), +0.037 ns (SS) | 4ed1379, r04 |
| Core clock and hold, top | as above | see r05 | |
| Bank latency, `ent_` to `res_` | at most 11 cycles | 8 (7 at the issue phase) | 4ed1379, r04 (bank bench `latency`) |
| Replacement spacing of one series | at most 4 cycles | 4 | 4ed1379, r04 (bank bench `dr2`) |
| Bank throughput | at least 490 series per 1,000 cycles | 499 | 4ed1379, r04 (bank bench `workload`) |
| Engine throughput, even spreads | at least 1,900 series per 1,000 cycles | 1,939 in each of `workload`, `paired`, `eight` | 2c9616d, engine bench |
| Partition starting utilization | 52% | 52% at the floorplan, 56.4% routed | 4ed1379, r04 |
| Top outline | about 2:1 | 817.78 x 396.05 um, 2.06:1 | 1029927, r03 |
| Channels between partitions | at most 12 um | about 10 um | 1029927, r03 |
| Keep-out of the monitor, 30 x 30 um | no cells, no M1 to M4 | met by the floorplan check | 1029927, r03 |
| Bank size | about 24,000 cells with hold buffers | 26,623 placed (4,262 hold buffers, about 2,200 on scan links) | 4ed1379, r04 |
| Top's own cells | about 19,000 | 43,128 placed (25,034 at synthesis) | 1029927, r03 |
| SLVT share | at most 32% at each level | bank 2.6%, top 8.5% | 1029927, r03 |
| Static IR drop | 1% bank, 2% top | bank 0.33% | 4ed1379, r04 |
| Banned cells in the final netlist | zero | zero at both levels | 1029927, r03 |
| Routing layers | M1 to M6 bank, M1 to M7 top, M8 and M9 power | met (bank by sign-off routing check) | 4ed1379, r04 |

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
