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

The picture is the routed top level of run *seventh route* (RTL 3b678af),
633.6 x 338.0 um, drawn by `scripts/layout_picture.tcl` and reduced to 600
pixels wide with ImageMagick: four lanes along the south edge, the eight
FIFO SRAMs above them, and the extractor on the east at full height. The
routed lane and extractor of run *fourteenth route* (RTL b0bc581) are in
`doc/pictures/pfd_lane.png` and `doc/pictures/pfd_extractor.png`, drawn the
same way and reduced to 360 pixels wide with 128 colours.

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the findings of the plan reviews with their tests are
in `doc/design_review.rst`. Runs and their records are under `runs/`.

## Targets and results

Not signed off. The RTL adds to 148f894 the mend of the latency behind empty
units: scanner B folds each run of empty units at one level into one
candidate, which the state loop passes in one step. 148f894 adds to b0bc581
(every mend of the RTL defects, with the state loop of its second round) the
first mend of the first-window latency: the lane sends a held beat in the
first cycle of its hold. That mend has been through the bench, coverage,
mutants and synthesis only, and the run mend through the bench, the lane
bench and synthesis only. The lane synthesizes to 79,287 cells with the run
mend and to 76,376 without it (`make pfd_lane-synth`), against 76,519 for
b0bc581, and the extractor to 44,335 cells (at 3cb212a) against 44,352. The
latency row is measured on this RTL, the rows of nested-unit throughput,
coverage and mutants on 148f894, and every other figure below is that of
b0bc581 or earlier.

No layout of 148f894 has finished. Run *seventeenth route* built it from
a clean clone of c1827cd, with the lane placed without the global placer's
routability mode (record *Lane loop placement*), and stopped with the end
of its session when it had reached the partitions' clock trees; its
databases were lost with the machine. After detailed
placement the lane read -146.4 ps of setup at SS (-274.0 ps for b0bc581
with routability mode) and the extractor +53.6 ps, and after its tree
the extractor read -0.4 ps of setup at SS and -28.1 ps of hold at FF. The last finished layouts of
b0bc581 are those of run *fourteenth route* (ca1db81, and f22f90e from the
lane's clock tree on, record *Fourteenth route*): the lane and the
extractor are routed with no violations and have whole `signoff` runs,
both SIGNOFF OPEN on the rows under their names in `signoff/pending`. The
top of that run stopped in its global route. Run *fifteenth route* took
the top again from its clock tree with the clock on M6 and M7 (c048654,
record *Fifteenth route*). Its global route converged and its hold repair
there ended clean, but the stage stopped at its end, first on the
placement of four repeaters and then after a last incremental route that
kept no routes. The full reroute that 453f604 adds for that case has not
run. Run *sixteenth route* built b0bc581 again on a new machine and
repeated the fourteenth route's placement and tree figures to the digit.
Its extractor, the first with the changed tree and global route, ended its
global route at -4.7 ps of setup and -4.6 ps of hold, and its detailed
route was killed for memory (record *Sixteenth route*). The top's routed
figures below are still those of run *seventh route* on RTL 3b678af, the
last finished layout of the cluster, which carries none of the mends.
Timing figures before the clock tree are at ideal clocks.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane throughput, units at level 0 | 204.8 Gb/s | 204.8 Gb/s (`bench_lane_gbps`, workload) | fourteenth route, signoff bench |
| Lane throughput, nested units | 204.8 Gb/s with units of at least 32/`HEADER_SLOTS` bytes at every level | missed. In the cluster at `HEADER_SLOTS` = 1, over 4,096 beats a stream, 200.5 to 201.2 Gb/s with 32-byte HTTP/2 frames in TLS records and with 32-byte TLS records in HTTP/2 frames, and 189.7 to 189.8 Gb/s with 32-byte chunks in TLS records. In the lane alone (frames, records, chunks) 194.3, 194.7 and 183.7 Gb/s at 1, 189.9, 192.0 and 181.5 at 2, and 192.9, 198.1 and 173.5 at 3 | `scripts/known_misses.py` at a07163e (RTL 148f894) |
| First beat to first window | at most 20 cycles | 18 cycles (`bench_window_latency_cycles`), also for first beats with up to nine headers or size lines behind their first window (`held_latency`, `header_latency`) and with up to nine empty units in front of it, at level 0 or inside a frame (`front_latency`, `front_nested`, `front_closes`). Missed when the window lies behind chunks open several levels deep: 23 cycles behind four levels with an empty size line in front of each, 22 behind seven levels alone (`front_levels`, a listed miss) | signoff --only lock,design,bench and `scripts/known_misses.py` on this RTL |
| Back-to-back one-beat segments | half rate, 102.4 Gb/s (review R9) | 107.9 Gb/s | fourteenth route, signoff bench |
| Core clock at placement | WNS at least -62 ps (5%) | RTL 148f894: lane -146.4 ps (TNS -82.5 ns), inside the state loop, placed without routability mode; extractor +53.6 ps. RTL b0bc581: lane -274.0 ps, extractor +84.5 ps; top +876.5 ps on the partitions' placement views | seventeenth route (148f894); fourteenth route |
| Core clock after the tree | no negative slack at sign-off | lane -191.0 ps (TNS -180.6 ns), extractor -28.7 ps (-15.0 ps with its changed tree); top -34.7 ps | fourteenth route; sixteenth route (extractor's changed tree); fifteenth route (top) |
| Hold after the tree, FF | no negative slack at sign-off | lane -22.4 ps, extractor -26.5 ps (TNS -10.2 ns; -26.3 ps with its changed tree); top -1.2 ps (TNS -1.6 ps) | fourteenth route; sixteenth route (extractor's changed tree); fifteenth route (top) |
| Register arrival spread, SS | not specified (the own check uses 62.5 ps) | after the tree: lane 110.0 ps, extractor 144.7 ps, top 122.9 ps on the placement estimate (its clock is routed on M6 and M7, which the estimate does not take); routed: lane 110.5 ps, extractor 147.6 ps | fourteenth route; fifteenth route (top) |
| Setup, SS, routed | no negative slack | lane -195.7 ps (1,765 endpoints, TNS -90.8 ns) inside the state loop, and -64.9 ps at 14 outputs; extractor -14.5 ps on one scan input; top -303.3 ps (353 endpoints) on the ingress skids | signoff, fourteenth route (partitions); seventh route (top) |
| Hold, FF, routed | no negative slack | lane -26.1 ps on 621 endpoints (TNS -5.6 ns), the inputs into the input buffer; extractor -23.1 ps on 9 endpoints, worst core_rst_n into its reset register; top -24.8 ps on 48 endpoints | signoff, fourteenth route (partitions); seventh route (top) |
| Cells, lane | 21,000 planned, 42,000 locked | 76,519 after synthesis, 84,132 placed, 92,062 routed, 69,209 by the size check's count against at most 63,000 | fourteenth route |
| Cells, extractor | 22,000 planned, 44,000 locked | 44,352 after synthesis, 46,424 placed, 57,461 routed | fourteenth route |
| Cells, top's own logic | 10,000 planned, 20,000 locked | 34,589 after synthesis, above the 30,000 that the size check allows (the four ingress FIFOs hold 56%) | third route, 4f36917 |
| Utilization, lanes | 52% | 52.8% placed, 56.5% routed | fourteenth route |
| Utilization, extractor | 44%, at most 48% after the strip | 42.4% placed, 45.4% routed on a core of 133.11 x 362.61 um, which is sized for 47% routed after the strip | fourteenth route |
| Channels | at most 12 um | 9.8 to 10.4 um | fourth route (`check_targets.py`) |
| SLVT share | at most 32% | lane 10.2% placed; lane 17.4%, extractor 7.0% and top 2.0% routed in the fourth route | fourteenth route; fourth route |
| Mutants, all modules | 26 of 30 | lane 26, extractor 27; cluster 23 (row `pfd_cluster:mutants:all`) | signoff --only lock,design,bench,coverage,mutants at e957ebe |
| Mutants, control logic | 14 of 20 | 20 of 20 at every level | signoff --only lock,design,bench,coverage,mutants at e957ebe |
| Coverage | 90% of lines and branches | lane 99.3% and 99.3%, extractor 100% and 100%, cluster 99.5% and 99.5% | signoff --only lock,design,bench,coverage,mutants at e957ebe |
| Global route | no overflow | lane 0, extractor 0; top 0 after its first full route, in a stage that did not end | fourteenth route; fifteenth route (top) |
| Detailed route | no violations | lane 0 after 66 minutes, extractor 0 after 80; top 0 (seventh route) | fourteenth route; seventh route |
| Static IR drop | 3% per rail, top 2%, partitions 1% | lane 0.27%, extractor 0.61% (supplies ideal at each partition's pins); top 4.05% VDD, 5.29% VSS at lane 0's pins, from the bumps | fourteenth route; seventh route (top) |
| DRC, LVS | clean | DRC passes on 58 of 286 sampled windows of the lane and 104 of 518 of the extractor; LVS passes at both (metal and vias traced to the cells' pins, since the kit has no LVS deck) | fourteenth route |

## What is closed and what is open

Closed: the specification, interface and review table; the reference model
and the bench's cases; the RTL of all three levels, which passes every run
of the signoff bench and the lane bench; constraints for both modes at every
level; the flow from the netlist to GDS at every level, with the top's tree balanced against the partitions'
routed insertion delay; every level routed with no violations; scan shift
through every chain of the routed lane and extractor (fourteenth route)
and of the top (fourth route); flat timing of the
routed cluster (seventh route); coverage and CI. On RTL b0bc581 the
lane and the extractor pass routing, DRC, LVS, equivalence, the rtl check,
gate simulation, IR drop and their mutant draws.

The current RTL holds seven mends, each with its bench case (`edge_cuts`,
`edge_counts`, `aligned_rate`, `aligned_plain`, `reset_edge`, `rate_slow`,
`rate_stop`, `rate_prelude`, `lone_head`, `aligned_chunked`,
`aligned_chunked_plain`, `rate_lines`, `held_latency`, `header_latency`,
`front_latency`, `front_nested`, `front_closes`, the lane bench at
`HEADER_SLOTS` = 3 and its `lane_latency` and `lane_front` cases): length
cuts after a unit opens on the last byte of a beat or segment, a core reset
of any length (the core domain holds its reset for at least three cycles),
full rate after back-pressure and across beat boundaries, the lane's output
widths at `HEADER_SLOTS` = 3, and a first window that no longer waits for
the headers behind it in a held first beat, nor for each empty unit of a run
in front of it.

Open, each with its figure in `signoff/pending` or `runs/`:

* The top has not been through a whole run on the current RTL. In run
  *fourteenth route* its global-route stage failed with 38,451 overflowed
  edges after a hold repair that began at -107 ps on 2,729 endpoints. The
  cause was the skids' clock: on M4 and M5 its branches went round the FIFO
  macros, and the skid registers came up to 157 ps later at FF on the
  global routes than the tree had them. Run *fifteenth route* routes the
  top's clock on M6 and M7 and allows the input ports the measured
  lateness in the tree's hold repair (record *Fifteenth route*). Its
  global route then converges, and the hold repair there starts from
  -83.1 ps on 2,360 endpoints and ends clean, but the stage stopped at its
  end, on four repeaters that its slew repair put over a partition and
  then after a last incremental route that kept no routes (EST-0005). No
  detailed route or sign-off of the top has run on this RTL.
  Its rows in `signoff/pending` are those of the seventh route.
* The lane misses setup by 195.7 ps at SS after routing, inside its state
  loop, and reads -274.0 ps at placement against -62. The mends made the
  loop's one-cycle path longer, and five rounds of RTL and placement work
  (record *Loop mends at placement*) found no change that gains more than the
  30 to 70 ps by which placements of one loop differ. The best, a one-hot
  depth with copies of the start logic's flops, placed at -244.8 and
  -248.2 ps and is not in the RTL. The loop's worst paths spend a third of
  their delay in placement buffers across 170 um of the lane. The loop sits
  at the south end of a pipeline that runs the lane's height and reaches up
  into the candidate registers, and no macro pulls it there (record *Lane
  loop placement*). The lane now places without the global placer's
  routability mode, whose inflation thinned out the rows between the two:
  three placements read -261.8, -188.8 and -199.7 ps against -274.0,
  -302.9 and -292.6 ps with it. This has not yet been through a tree or
  routing.
* The lane also misses hold at its in_data inputs (-26.1 ps at FF on 621
  endpoints), setup at 14 outputs (-64.9 ps), 11 slew pins and one clock
  pin's slew, and its 69,209 cells exceed what the size check allows
  (row `pfd_lane:size`). It is 56.5% full after routing against 52%.
* The extractor misses hold on 9 endpoints (-23.1 ps at FF, core_rst_n into
  its reset register), setup on one scan input (-14.5 ps), 14 slew pins,
  10 clock pins' slew and the port skew of three registers on one late
  clock leaf. A post-route ECO for exactly these mends them on the global
  routes by estimate, but its detailed route redid the whole block (a
  million violations at 28.7 GB before it was stopped), so it is not in the
  flow (record *Extractor ECO*). The flow now
  holds changes at the extractor's tree and global route that mend the
  clock slew and the data slew on the global routes and leave setup at
  -7.7 ps there (record *Extractor tree and slew at global route*, merged
  at 4860289). In run *sixteenth route* the extractor's global route with them
  ended at -4.7 ps of setup and -4.6 ps of hold at FF, but its detailed
  route was killed for memory, so they have not been through detailed
  routing, and the extractor's routed figures here come from the scripts
  before them.
* The lane misses full rate for nested units, which the requirements ask
  for at every level (review C2). Each header slot takes one unit boundary
  and stops at every opening, so at `HEADER_SLOTS` = 1 a beat in which an
  outer and an inner header both end is held for one more cycle, and a beat
  with a chunk's closing CR LF, the next record's header and a size line
  for two. The lane bench misses the same way at 2 and 3 with inner units
  of 16 and 11 bytes. The cluster's figures in the table are higher than
  the lane's alone because the ingress FIFO takes up the first held cycles
  of each stream (rows `bench/nested_*` and `bench/lane_nested*`).
* At `HEADER_SLOTS` = 1 a first window that lies wholly in its segment's
  first beat, but behind chunks open several levels deep in that beat,
  misses the latency limit. A run of empty units at one level costs the
  loop one cycle, but each header that opens a level costs one more, so
  four levels of chunks with an empty size line in front of each give 23
  cycles against 20, and seven levels of chunks alone give 22 (test
  `front_levels`, row `bench/front_levels`).
* The top (seventh route, RTL 3b678af) misses setup by 303.3 ps on its
  ingress skid inputs, where hold buffers pay for late skid subtrees, with
  port skew of 134.1 ps, 1,098 slew pins and a static drop of 4.05% VDD and
  5.29% VSS at lane 0's pins against 2% (records *Top skid inputs at the
  tree and global route* and *Top IR drop*). Its own logic is above what the
  size check allows.
* Across the flat cluster, core_clk's skew is above the 62.5 ps that the own
  check uses (fourth route).
* The cluster's mutant draw catches 23 of 30 against 26. Six of the seven
  survivors, by our reading of the RTL, change no output that the
  specification fixes, and signoff's proof gave up on each. The seventh, in
  the extractor's arbiter, has not been read again since the latency mend
  moved the draw (row `pfd_cluster:mutants:all`).
* The second revision (the 4% north strip) has no run of the top, and its
  flow is not on main.
* In the ingress FIFO, the upper half's wait term (`hi_waited`) can never
  decide a write, since the cycle that sets it has already read the upper
  half. It is left in the RTL and listed here.
* `make signoff` has not run to its end as one command. In run *fourteenth
  route* its stages ran as the separate make commands named in the record.
* The post-route ECO `flow/scripts/eco_route.tcl` is written for any level
  but switched on at none, since its reroute on the tenth route's lane
  routed every net again (record *Post-route ECO*).

## Test

The test command, run from the repository root, is `scripts/ci.sh`. CI runs it
through `.ci/run`, which installs any missing system packages first. It ends
with a line such as `15 passed, 0 failed` and exits non-zero when a step
fails. A run of `.ci/run` from a clean copy of commit c0346bd, with only PATH
set and an empty HOME, took 37 minutes with nothing else running and ended
`15 passed, 0 failed`.
The three signoff runs go beside the flow steps, and the cluster's mutants
alone take about 25 minutes.

| Step | Command | Passes when |
|---|---|---|
| Lock, sources, bench, coverage, mutants | `signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci/LEVEL`, for each level | nothing fails outside `signoff/pending` |
| Lane at HEADER_SLOTS 1, 2 and 3 | `scripts/lane_bench.py --slots 1 2 3`, the lane alone in Verilator (specification, section *Lane testbench*) | every case that it runs passes at each value |
| Known misses | `scripts/known_misses.py`, bench tests that signoff does not run (`front_levels`, `nested_frames`, `nested_records`, `nested_chunks`, and `lane_nested1_*` to `lane_nested3_*` on the lane alone at their own `HEADER_SLOTS`) | each failing test has its `bench/TEST` row in `signoff/pending` and gives a first figure no higher than the row's first number, and no listed test passes |
| Bench faults | `scripts/bench_faults.py`: each fault of `tests/cases/faults/faults.json` put into a copy of the RTL, the cluster's bench built and the named test run (specification, section *Cases and runs*) | every listed test fails with its listed error |
| Bad fault list | `scripts/bench_faults.py` on `tests/cases/faults_missed/faults.json`, the same fault against the `short` test | it fails, because `short` passes with the fault |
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
cluster (run *fourth route*, 24 minutes for its four sessions) reads setup
-0.268 ns at SS (the lanes' own path) and hold -0.033 ns at SS and -0.016 ns
at FF, and `check_targets.py` then finds core_clk's skew across the
cluster's 53,585 clock pins at 170.0 ps at SS and 105.2 ps at FF, against
62.5.

## Tools

The sign-off command `signoff` on this machine, OpenROAD-flow-scripts with
OpenROAD and Yosys (`read_slang`), Verilator, Icarus Verilog, and Python 3.11
with its standard library. The kit is ASAP7 with its fakeram macros, from the
flow's platform folder. No file of the kit is copied into the repository;
`models/fakeram7_64x256.sv` is our own simulation model of a macro that the
kit ships without one.
