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

The picture is the routed top level from run *top route* (commit ff42478),
633.6 x 338.0 um, drawn by `scripts/layout_picture.tcl`: four lanes along
the south edge, the eight FIFO SRAMs above them, and the extractor on the
east at full height, with the top's links to the extractor on M6 over the
lanes. The routed lane of run *third route* is in `doc/pictures/pfd_lane.png`.

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the findings of the plan reviews with their tests are
in `doc/design_review.rst`. Runs and their records are under `runs/`.

## Targets and results

Not signed off. Run *third route* (flow of commit 4f36917, RTL frozen at
283fe6f) took both partitions through a bounded detailed route to GDS and a
whole `signoff` run each. Run *top route* (flow of ff42478) took the top from
its clock tree, balanced against the partitions' routed views, through one
round of detailed routing to GDS and a whole `signoff` run. Every level's run
ends SIGNOFF OPEN, except the top's, which fails on the pending rows
written before it had a layout. Every check that failed there on its own
items is now a pending row (record *Top route*). Figures are from the runs named in the table
(records under `runs/`). Timing figures before the clock tree are at ideal
clocks.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Lane throughput | 204.8 Gb/s | 204.8 Gb/s (`bench_lane_gbps`) | bench, 283fe6f |
| First beat to first window | at most 20 cycles | 19 cycles | bench, 283fe6f |
| Back-to-back one-beat segments | half rate, 102.4 Gb/s (review R9) | 107.4 Gb/s | bench, 283fe6f |
| Core clock at placement, lane | WNS at least -62 ps (5%) | -203.7 ps, the stage registers' load select behind the state loop | third route, 4f36917 |
| Core clock at placement, extractor | WNS at least -62 ps | -54.4 ps | third route, 4f36917 |
| Core clock at placement, top | WNS at least -62 ps | +886.7 ps on the partitions' clock-tree views | third route, 4f36917 |
| Core clock after the tree | no negative slack at sign-off | lane -77.8 ps (TNS -110.8 ns), extractor -19.8 ps, top -50.9 ps | third route, 4f36917; top route, ff42478 |
| Hold after the tree, FF | no negative slack at sign-off | lane -8.7 ps, extractor -45.2 ps (TNS -14.1 ns), top +5.5 ps | third route, 4f36917; top route, ff42478 |
| Register arrival spread, SS | not specified (the own check uses 62.5 ps) | after the tree: lane 71.7 ps, extractor 104.9 ps, top 162.9 ps; top routed 219.5 ps | third route, 4f36917; top route, ff42478 |
| Setup, SS, routed | no negative slack | lane -270.1 ps (TNS -451.3 ns); extractor -85.0 ps on 34 inputs, -90.0 ps at the mat0_window outputs; top -305.4 ps (TNS -56.1 ns), skid to FIFO across the distributor | signoff, third route and top route |
| Hold, FF, routed | no negative slack | lane -7.3 ps on 16 inputs; extractor -64.8 ps on 902 endpoints (TNS -17.2 ns), at the lanes' input registers; top -140.0 ps on 1,499 endpoints (TNS -53.8 ns), at the skids' late gated clocks | signoff, third route and top route |
| Cells, lane | 21,000 planned, 42,000 locked | 61,503 after synthesis (the size check allows 1.5 times the locked count), 64,447 placed, 68,910 routed | third route, 4f36917 |
| Cells, extractor | 22,000 planned, 44,000 locked | 44,628 after synthesis, 46,046 placed, 55,939 routed (hold repair's delay cells) | third route, 4f36917 |
| Cells, top's own logic | 10,000 planned, 20,000 locked | 34,589 after synthesis, above the 30,000 that the size check allows (the four ingress FIFOs hold 56%); 39,384 placed, 47,876 routed | third route, 4f36917; top route, ff42478 (`make units`) |
| Utilization, lanes | 52% | 51.4% placed, 54.0% routed | third route, 4f36917 (`check_targets.py`) |
| Utilization, extractor | 44%, at most 48% after the strip | 44.4% placed, 47.3% routed, 49.4% projected after the strip | third route, 4f36917 (`check_targets.py`) |
| Channels | at most 12 um | 9.8 to 10.4 um | third route, 4f36917 (`check_targets.py`) |
| SLVT share | at most 32% | lane 17.4% and extractor 6.9% routed, top 6.0% in synthesis | third route, 4f36917 (`check_targets.py`) |
| Mutants, all modules | 26 of 30 | lane 28, extractor 27, cluster 24 | signoff --only mutants, 283fe6f |
| Mutants, control logic | 14 of 20 | 20 of 20 at every level | signoff --only mutants, 283fe6f |
| Coverage | 90% of lines and branches | lane 99.4% and 98.9%, extractor 100% and 100%, cluster 99.6% and 99.2% | signoff --only coverage, 283fe6f |
| Scan shift | every chain shifts | lane 20 items, extractor 28 and cluster 122 (every chain of every level) on the routed netlists | scan_shift.py, third route and top route |
| Global route | no overflow | lane 0, extractor 0, top 0 after 11 extra rounds | third route, 4f36917; top route, ff42478 |
| Detailed route | no violations | lane 4,005 after three rounds, extractor 3,650 after two, top 24,890 after one | third route, 4f36917; top route, ff42478 |
| Static IR drop | 3% per rail, top 2%, partitions 1% | lane 0.24% VDD, 0.29% VSS; extractor 0.71% VDD, 0.92% VSS (static, supplies ideal at each partition's pins); top 5.84% VDD, 6.95% VSS at lane 0's pins, from the bumps; across the hierarchy up to 7.12% (VSS, lane 0) and 3.68% at the extractor | signoff, third route and top route; ir_sum.py |
| DRC, LVS | clean | lane: 27 errors in 4 judged rules of the sampled windows, 205 shorts; extractor: 126 errors in 7 judged rules, 168 shorts; top: 2,249 errors in 18 judged rules of 436 sampled windows, 1,260 shorts | signoff, third route and top route |

## What is closed and what is open

Closed: the specification, interface and review table; the reference model
and the bench's cases; the RTL of all three levels, which passes every bench
run; constraints for both modes at every level; the flow from the netlist to
GDS at every level, with the top's tree balanced against the partitions'
routed insertion delay; a whole `signoff` run at every level; scan shift
through every chain of every routed level; coverage in CI; CI.

RTL freeze: the RTL is frozen at commit 283fe6f, in which no clock gate's
enable comes from an input pin or from the state loop. From here on an RTL
change needs a reason from a report, a review or a failing test, and the
runs record names it.

Open, each with its figure in `signoff/pending` or `runs/`:

* Detailed routing was bounded (three rounds at the lane, two at the
  extractor, one at the top) and left thousands of violations, so routing,
  DRC and LVS are open at every level. A round before the fourth takes half
  an hour at a partition and about an hour at the top. Larger M2 and M3
  adjustments did not let the lane's global route converge.
* The lane misses setup by 270.1 ps routed. The state loop's done selects the
  load of the 256-bit stage registers, some 500 flops. A candidate change
  that replays held beats instead (branch `lane-replay`, -112.0 ps at
  placement) changes the lane's pipeline and waits for review.
* The extractor's lanes' input registers are clocked up to 113 ps after
  the mean, so its port inputs miss hold at FF while short of setup at SS.
* The top's own tree spreads its registers over 219.5 ps once routed, so
  hold misses by 140.0 ps at FF and port skew by 127.7 ps. The skids' gated
  branches cross the FIFO SRAMs, their gates are ICGx1, and the builder left
  the tree uneven. A candidate (branch `top-clock`, global route only) brings
  the spread to 123 ps and hold to -46.9 ps. Setup misses by 305.4 ps on the
  distributor's paths from one lane's skid to another lane's FIFO.
* The top's static drop is 5.84% on VDD and 6.95% on VSS at lane 0's pins,
  against 2%, and 7.12% with the lane's own drop, against 3%. Every lane
  reads the same, wherever it sits, so the lanes' connection to the top's
  grid is the first suspect.
* The extractor's utilization after the tree is above its target, and every
  level is well above its planned cell count; the top's own logic is above
  what the size check allows.
* The cluster's mutant draw catches 24 of 30.
* `make signoff` has not run from a clean checkout.

## Test

The test command, run from the repository root, is `scripts/ci.sh`. CI runs it
through `.ci/run`, which installs any missing system packages first. It ends
with a line such as `11 passed, 0 failed` and exits non-zero when a step
fails. A run from a clean copy of commit b277800, with FLOW_HOME unset and an
empty HOME, took 51 minutes alone on the machine, and ended
`11 passed, 0 failed`. The three signoff runs go beside the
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
three read the levels' whole `signoff` runs. Flat timing of the routed
cluster (run *top route*, 46 minutes for its four sessions) reads setup
-0.305 ns at SS and hold -0.169 ns at FF (TNS -97.6 ns), and
`check_targets.py` then finds core_clk's skew across the cluster's 53,585
clock pins at 275.5 ps at SS and 228.3 ps at FF, against 62.5.

## Tools

The sign-off command `signoff` on this machine, OpenROAD-flow-scripts with
OpenROAD and Yosys (`read_slang`), Verilator, Icarus Verilog, and Python 3.11
with its standard library. The kit is ASAP7 with its fakeram macros, from the
flow's platform folder. No file of the kit is copied into the repository;
`models/fakeram7_64x256.sv` is our own simulation model of a macro that the
kit ships without one.
