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
1b06e7b), 639 x 327 um, drawn by `scripts/layout_picture.tcl`: four lanes
along the south edge, each with its ingress FIFO pair above it, and the
extractor on the east at full height.

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the findings of the plan reviews with their tests are
in `doc/design_review.rst`. Runs and their records are under `runs/`.

## Targets and results

Not signed off. No level has a clock tree or routing yet, so every timing
figure below is from placement with ideal clocks, and no `signoff` run has
judged timing, layout, power or the decks.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Lane throughput | 204.8 Gb/s | 204.8 Gb/s (`bench_lane_gbps`) | bench, 030b709 |
| First beat to first window | at most 20 cycles | 19 cycles | bench, 030b709 |
| Back-to-back one-beat segments | half rate, 102.4 Gb/s (review R9) | 107.4 Gb/s | bench, 030b709 |
| Core clock at placement, lane | WNS at least -62 ps (5%) | -129.7 ps; -64.6 ps register to register | second placement, 7773934 |
| Core clock at placement, extractor | WNS at least -62 ps | -46.2 ps | second placement, 7773934 |
| Core clock at placement, top | WNS at least -62 ps | -973.4 ps at global placement, where the flow check stopped it | top placement, 1b06e7b |
| Cells, lane | 21,000 planned, 42,000 locked | 56,250 after synthesis (size check passes, at most 1.5 times the locked count) | second placement, 7773934 |
| Cells, extractor | 22,000 planned, 44,000 locked | 45,763 after synthesis (size check passes) | second placement, 7773934 |
| Cells, top's own logic | 10,000 planned, 20,000 locked | 34,630 after synthesis; the size check could not run, since the partitions have no typical view yet | top placement, 1b06e7b |
| Utilization, lanes | 52% | 50.5% | second placement, 7773934 |
| Utilization, extractor | 44%, at most 48% after the strip | 44.3%; 45.9% projected after the strip | second placement, 7773934 |
| SLVT share | at most 32% | lane 14.0%, extractor 7.9% | second placement, 7773934 |
| Mutants, all modules | 26 of 30 | cluster 22, lane 25, extractor passes | CI run, 1b06e7b |
| Mutants, control logic | 14 of 20 | passes at every level (20 of 20 in the bench runs of bfca613) | CI run, 1b06e7b |
| Coverage | 90% of lines and branches | 99% of both | bench, 030b709 |
| Setup and hold at SS and FF, both modes | no negative slack | not measured (no routed level) | |
| Static IR drop | 3% per rail, top 2%, partitions 1% | not measured | |
| DRC, LVS | clean | not run | |

## What is closed and what is open

Closed: the specification, interface and review table; the reference model
and the bench's cases; the RTL of all three levels, which passes all twelve
bench runs; constraints for both modes at every level; the flow through
placement for the partitions and through global placement for the top; CI.

Open, each with its figure in `signoff/pending`:

* The lane's state loop is 2.6 ps beyond the 5% placement margin, and its
  input pins `out_credit`, `out_desc_credit` and `cfg_extract` need a register
  at the pin (a first try lost a window in the bench, see the record of the
  second placement).
* The top stops after global placement on 24 unconstrained endpoints: lane
  descriptor bits that the extractor never reads, so its view has no check on
  them. The top's placement slack (-973 ps) has not been analysed.
* Every level is well above its planned cell count. The plan now gives the
  synthesized counts. The top's own logic is above the locked 20,000, and may
  be above the 30,000 that the size check allows; that check needs a typical
  view of each partition, which the flow does not write yet.
* The mutant draw over all modules is short at the cluster (22 of 30) and the
  lane (25 of 30).
* Clock trees, routing, GDS, power and IR, DRC and LVS, and a whole `signoff`
  run at each level, have not been done. The RTL is not frozen.

## Test

The test command, run from the repository root, is `scripts/ci.sh`. CI runs it
through `.ci/run`, which installs any missing system packages first. It ends
with a line such as `11 passed, 0 failed` and exits non-zero when a step
fails. A run from a clean copy of commit 1b06e7b took 45 minutes and ended
`11 passed, 0 failed`. The three mutant runs go beside the flow steps, and the
cluster's alone takes 26 minutes.

| Step | Command | Passes when |
|---|---|---|
| Lock, sources, bench, mutants | `signoff run signoff/LEVEL.toml --only lock,design,bench,mutants --out build/signoff-ci/LEVEL`, for each level | nothing fails outside `signoff/pending` |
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
