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

The picture is the top level's floorplan from run *top placement* (commit
1b06e7b), 639 x 327 um (now 639.7 x 324.5 um), drawn by `scripts/layout_picture.tcl`: four lanes
along the south edge, each with its ingress FIFO pair above it, and the
extractor on the east at full height.

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the findings of the plan reviews with their tests are
in `doc/design_review.rst`. Runs and their records are under `runs/`.

## Targets and results

Not signed off. Every level has a clock tree (the top's built on the
partitions' clock-tree views), but no level has finished detailed routing,
so none has a GDS or a whole `signoff` run yet. Figures are from the runs
named in the table (records under `runs/`). Timing figures before the clock tree are at ideal
clocks.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Lane throughput | 204.8 Gb/s | 204.8 Gb/s (`bench_lane_gbps`) | bench, a0e8f47 |
| First beat to first window | at most 20 cycles | 19 cycles | bench, a0e8f47 |
| Back-to-back one-beat segments | half rate, 102.4 Gb/s (review R9) | 107.4 Gb/s | bench, a0e8f47 |
| Core clock at placement, lane | WNS at least -62 ps (5%) | -176.3 ps on the one-column floorplan (-196.4 ps side by side), all in the state loop | lane floorplan, c6b1b05 |
| Core clock at placement, extractor | WNS at least -62 ps | -77.0 ps, the `mat_active` pin | third placement, d0dcb9d |
| Core clock at placement, top | WNS at least -62 ps | +863.0 ps on the partitions' clock-tree views | third placement, d0dcb9d |
| Core clock after the tree | no negative slack at sign-off | lane -265.5 ps (TNS -18.5 ns, one-column floorplan), extractor -78.6 ps (clock-gate enables), top -445.0 ps | lane floorplan, c6b1b05; first route, d0dcb9d |
| Hold after the tree, FF | no negative slack at sign-off | lane +8.0 ps, extractor -112.3 ps, top -704.1 ps | first route, d0dcb9d |
| Register arrival spread, SS | not specified (the own check uses 62.5 ps) | lane 78.8 ps, extractor 170.3 ps, top 153.8 ps around a mean of 1,213.6 ps | first route, d0dcb9d |
| Cells, lane | 21,000 planned, 42,000 locked | 55,109 after synthesis (the size check allows 1.5 times the locked count) | third placement, d0dcb9d |
| Cells, extractor | 22,000 planned, 44,000 locked | 45,092 after synthesis | third placement, d0dcb9d |
| Cells, top's own logic | 10,000 planned, 20,000 locked | 34,643 after synthesis, above the 30,000 that the size check allows | third placement, d0dcb9d |
| Utilization, lanes | 52% | 51.5% | third placement, d0dcb9d |
| Utilization, extractor | 44%, at most 48% after the strip | 44.4%; 45.9% projected after the strip | third placement, d0dcb9d |
| SLVT share | at most 32% | lane 13.1%, extractor 7.4%, top 2.4% | third placement, d0dcb9d |
| Mutants, all modules | 26 of 30 | lane 28, cluster 24 (six survivors that no specified output shows) | signoff --only mutants, a0e8f47 |
| Mutants, control logic | 14 of 20 | 20 of 20 at the lane and the cluster | signoff --only mutants, a0e8f47 |
| Coverage | 90% of lines and branches | lane 99.4% and 98.9%, extractor 100% and 100%, cluster 99.6% and 99.2% | signoff --only coverage, d0dcb9d |
| Scan shift | every chain shifts | extractor 26 chains of at most 466 flops pass on its clock-tree netlist | scan_shift.py, d0dcb9d |
| Routing | no overflow, no DRC | lane: 13 gcells of overflow after ten rounds on the one-column floorplan (about 3,700 side by side); extractor: global route converged, detailed route not finished; top: 6,057 after five rounds | lane floorplan, c6b1b05; first route, d0dcb9d |
| Setup and hold at SS and FF, both modes | no negative slack | not measured by sign-off (no routed level) | |
| Static IR drop | 3% per rail, top 2%, partitions 1% | not measured | |
| DRC, LVS | clean | not run | |

## What is closed and what is open

Closed: the specification, interface and review table; the reference model
and the bench's cases; the RTL of all three levels, which passes all twelve
bench runs; constraints for both modes at every level; the flow through the
clock tree at every level, with the partitions' views written from the built
tree in three corners; coverage in CI; CI.

Open, each with its figure in `signoff/pending` or `runs/`:

* The lane's state loop is 196 ps short at placement. A restructured loop
  (the depth kept one-hot in flops, reach decided a cycle later, the input
  buffer counted by pointers) measures 105 ps faster alone in the quick
  estimate and passes the bench, but has not been placed and is not in the
  design.
* Clock gates whose enable comes from the loop or straight from an input pin
  fail setup by up to 250 ps once the tree clocks the gate ahead of its
  registers. The RTL must register those enables.
* The lane's floorplan boxed its first SRAM in behind the second. The
  stacks now stand in one column, and global route leaves 13 gcells of
  overflow instead of about 3,700; no lane has been routed in detail yet.
* The extractor's gated branches spread its registers over 170 ps, and its
  hold repair runs out of buffers at -112 ps. The top's tree reaches its
  registers 1.2 ns after the clock pin, which leaves -445 ps of setup and
  -704 ps of hold after repair. The tree builder put 950 ps of delay buffers
  at the root of the register tree to balance it against its macro tree.
* The top's global route overflows over the lanes, where the links to the
  extractor share M6 with the power straps (6,057 gcells after five rounds).
* Every level is well above its planned cell count, and the top's own logic
  is above what the size check allows.
* The cluster's mutant draw over all modules catches 24 of 30.
* Routing, GDS, power and IR, DRC and LVS, the whole `signoff` runs, flat
  timing and `make signoff` are not done. The RTL is not frozen.

## Test

The test command, run from the repository root, is `scripts/ci.sh`. CI runs it
through `.ci/run`, which installs any missing system packages first. It ends
with a line such as `11 passed, 0 failed` and exits non-zero when a step
fails. A run from a clean copy of commit 1c6d636 took 43 minutes, beside two
flow runs of our own, and ended `11 passed, 0 failed`. The three signoff runs
go beside the flow steps, and the cluster's mutants alone take about 25
minutes.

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
