# abersoch-pfd

The protocol field decoder cluster of an intrusion-prevention processor. It
takes reassembled TCP segments on four 256-bit streams, follows the nested
length-prefixed and chunked encodings of every flow (HTTP/1.1 chunked bodies,
HTTP/2 frames, TLS records) across segment boundaries, and hands 16-byte
windows of the decoded fields to the pattern matchers on four credit-controlled
slots. It is built in ASAP7 for 800 MHz at SS, 0.63 V, 100 C, in three levels:
`pfd_lane` (placed four times, 256 flows each), `pfd_extractor` (once) and the
top `pfd_cluster`, with 28 SRAM macros.

![The cluster's floorplan](doc/pictures/pfd_cluster.png)

The picture is the top level after its clock tree, from run *second route*
(commit 87ab761), 639.7 x 324.5 um, drawn by `scripts/layout_picture.tcl`:
four lanes along the south edge, each with its ingress FIFO pair above it,
and the extractor on the east at full height.

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the findings of the plan reviews with their tests are
in `doc/design_review.rst`. Runs and their records are under `runs/`.

## Targets and results

Not signed off. Every level has a clock tree and a global route (the top's
does not converge), but no level has finished detailed routing, so none has
a GDS or a whole `signoff` run yet.
The RTL is frozen at commit 283fe6f (see below), while the layout figures of
run *second route* come from the RTL of d0dcb9d, the last before the freeze.
Figures are from the runs named in the table (records under `runs/`). Timing
figures before the clock tree are at ideal clocks.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Lane throughput | 204.8 Gb/s | 204.8 Gb/s (`bench_lane_gbps`) | bench, 283fe6f |
| First beat to first window | at most 20 cycles | 19 cycles | bench, 283fe6f |
| Back-to-back one-beat segments | half rate, 102.4 Gb/s (review R9) | 107.4 Gb/s | bench, 283fe6f |
| Core clock at placement, lane | WNS at least -62 ps (5%) | -176.3 ps, all in the state loop | second route, 87ab761 |
| Core clock at placement, extractor | WNS at least -62 ps | -77.0 ps, the `mat_active` pin | second route, 87ab761 |
| Core clock at placement, top | WNS at least -62 ps | +875.3 ps on the partitions' clock-tree views | second route, 87ab761 |
| Core clock after the tree | no negative slack at sign-off | lane -265.5 ps (a clock gate that 283fe6f removes), extractor -78.6 ps, top -94.0 ps | second route, 87ab761 |
| Hold after the tree, FF | no negative slack at sign-off | lane +9.3 ps, extractor -102.8 ps, top +2.2 ps | second route, 87ab761 |
| Register arrival spread, SS | not specified (the own check uses 62.5 ps) | lane 62.4 ps, extractor 156.7 ps, top 139.4 ps around 552.5 ps | second route, 87ab761 |
| Cells, lane | 21,000 planned, 42,000 locked | 55,109 after synthesis (the size check allows 1.5 times the locked count); 61,503 with the hold muxes of the frozen RTL | second route, 87ab761; CI's synthesis, 870db90 |
| Cells, extractor | 22,000 planned, 44,000 locked | 45,092 after synthesis | second route, 87ab761 |
| Cells, top's own logic | 10,000 planned, 20,000 locked | 34,643 after synthesis, above the 30,000 that the size check allows | second route, 87ab761 |
| Utilization, lanes | 52% | 51.4% placed, 54.5% after the tree | second route, 87ab761 |
| Utilization, extractor | 44%, at most 48% after the strip | 44.4% placed, 48.3% after the tree (16,610 hold buffers) | second route, 87ab761 |
| SLVT share | at most 32% | lane 13.1%, extractor 7.4%, top 2.4% placed | second route, 87ab761 |
| Mutants, all modules | 26 of 30 | lane 28, extractor 27, cluster 24 | signoff --only mutants, 283fe6f with the bench of this landing |
| Mutants, control logic | 14 of 20 | 20 of 20 at every level | signoff --only mutants, 283fe6f |
| Coverage | 90% of lines and branches | lane 99.4% and 98.9%, extractor 100% and 100%, cluster 99.6% and 99.2% | signoff --only coverage, 283fe6f |
| Scan shift | every chain shifts | lane 20 chains, extractor 26 and the cluster's 120 (through the partitions) pass on the clock-tree netlists | scan_shift.py, 87ab761 |
| Routing | no overflow, no DRC | global route: lane 0 overflow after 16 rounds, extractor converged, top 582 gcells after 15 rounds and not converging; detailed route: lane 33,306 violations after the first round and 8,444 after the second, extractor 28,200 after the first, neither finished | second route, 87ab761 |
| Setup and hold at SS and FF, both modes | no negative slack | not measured by sign-off (no routed level) | |
| Static IR drop | 3% per rail, top 2%, partitions 1% | not measured | |
| DRC, LVS | clean | not run | |

## What is closed and what is open

Closed: the specification, interface and review table; the reference model
and the bench's cases; the RTL of all three levels, which passes every bench
run; constraints for both modes at every level; the flow through the clock
tree and global route at every level, with the top's tree balanced against
the partitions' insertion delay; coverage in CI; CI.

RTL freeze: the RTL is frozen at commit 283fe6f, in which no clock gate's
enable comes from an input pin or from the state loop. From here on an RTL
change needs a reason from a report, a review or a failing test, and the
runs record names it.

Open, each with its figure in `signoff/pending` or `runs/`:

* No level has been placed from the frozen RTL yet. The lane grows to
  61,503 cells after synthesis (from 55,109) for the hold muxes of its r2
  and r3 stages.
* The lane's state loop is 176 ps short at placement.
* Detailed routing is slow on M2 in both partitions. The first round took
  an hour and left 33,306 violations in the lane and 28,200 in the
  extractor, and neither route was finished.
* The extractor's registers spread over 157 ps, most of it in the tree of
  its free registers behind the builder's delay buffers, and its hold
  repair stops at its buffer cap with -102.8 ps left. The trees' and
  hold buffers push utilization past its target at both partitions.
* The top's global route does not converge (582 gcells after 15 rounds,
  1,380 after 20). The matcher link's valid bits leave the extractor's east
  edge and run back west across it to the window counters, where the top
  has no east-west layer (524 gcells), and the lanes' links to the
  extractor crowd M6 over the lanes.
* Every level is well above its planned cell count, and the top's own logic
  is above what the size check allows.
* The cluster's mutant draw catches 24 of 30. The extractor's draw changed
  with the clock-gate change and caught 25 of 30, and two new bench cases
  bring it to 27.
* Routing, GDS, power and IR, DRC and LVS, the whole `signoff` runs, flat
  timing and `make signoff` are not done.

## Test

The test command, run from the repository root, is `scripts/ci.sh`. CI runs it
through `.ci/run`, which installs any missing system packages first. It ends
with a line such as `11 passed, 0 failed` and exits non-zero when a step
fails. A run from a clean copy of commit 870db90, with FLOW_HOME unset and an
empty HOME, took 45 minutes beside a detailed route and a global route of our
own, and ended `11 passed, 0 failed`. The three signoff runs go beside the
flow steps, and the cluster's mutants alone take about 15 minutes.

| Step | Command | Passes when |
|---|---|---|
| Lock, sources, bench, coverage, mutants | `signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci/LEVEL`, for each level | nothing fails outside `signoff/pending` |
| Lane flow | `make ci-flow` | the lane reaches global placement and the flow's own checks pass |
| Netlists | `make pfd_extractor-synth`, `make pfd_cluster-synth` | synthesis ends |
| Early sign-off | `signoff run ... --early` on the lane's `3_3_place_gp.odb` and the other levels' netlists | SIGNOFF PARTIAL |
| Floorplan and scan | `scripts/check_floorplan.py` on the lane's placed database | every target holds or is listed |
| Bad floorplan | `scripts/check_floorplan.py` on `tests/cases/floorplan_bad` | it fails on each listed item |

The flow runs with `make LEVEL-STAGE` (`flow/README.md` lists the targets), and
`make place` takes every level through placement. The project's own checks
outside CI are `python3 scripts/four_state.py` (no control output unknown
after reset, Icarus), `python3 scripts/scan_shift.py --level LEVEL` (a shift
through every chain), `sta -no_splash -exit scripts/flat_timing.tcl`,
`python3 scripts/ir_sum.py` and `python3 scripts/check_targets.py`. The last
three need routed levels and fail until they exist.

## Tools

The sign-off command `signoff` on this machine, OpenROAD-flow-scripts with
OpenROAD and Yosys (`read_slang`), Verilator, Icarus Verilog, and Python 3.11
with its standard library. The kit is ASAP7 with its fakeram macros, from the
flow's platform folder. No file of the kit is copied into the repository;
`models/fakeram7_64x256.sv` is our own simulation model of a macro that the
kit ships without one.
