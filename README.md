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
routed lane of run *eighteenth route* (RTL 148f894) and the routed
extractor of run *nineteenth route* after its ECO stage are in
`doc/pictures/pfd_lane.png` and `doc/pictures/pfd_extractor.png`, drawn the
same way and reduced to 360 pixels wide with 128 colours.

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the findings of the plan reviews with their tests are
in `doc/design_review.rst`. Runs and their records are under `runs/`.

## Targets and results

Not signed off. The RTL on main is that of b1f40cd: RTL 148f894 (every
mend of the length cuts, the one-edge core reset, full rate after
back-pressure and the held first beat), the lane's empty-unit mend, which
folds each run of empty units at one level into one header slot (record
*Empty unit runs*), and a lane without constant or twin registers, on
whose synthesized netlist signoff's rtl check passes (record *Lane rtl
check*). The register change keeps every output of the lane the same in
every cycle of the lane cases and of random runs, and has been through the
bench, the lane bench, coverage, mutants, the bench faults and synthesis
only (78,850 lane cells, loop slack +54.9 ps at synthesis against +93.4
ps).

The last finished extractor is that of run *nineteenth route* (record
*Nineteenth route*), whose RTL is the one on main. It is routed with no
violations and has been through the new ECO stage. Its whole `signoff` run
before that stage ended SIGNOFF OPEN with setup met at every corner and
hold at FF missed by 4.2 ps on 9 endpoints and slew on 2 pins. After it,
sign-off's LVS, DRC, routing, slack and electrical checks pass but for one
scan input 0.6 ps short of hold at FF, and the slew row is met. No whole run has been made
after the ECO stage. Its outline follows the synthesized area of the lane
of 0c7a41e, and the lane on main comes out 437 cells smaller, so `make` on
main derives a slightly different outline and lays the extractor out
again. The nineteenth route's lane (RTL
0c7a41e, without the register change) stopped in detailed routing, killed
for memory, so the last finished lane is that of run *eighteenth
route*, of RTL 148f894 (record *Eighteenth route*), with the rows under its
name in `signoff/pending`. No top carrying the mends has been routed. The
eighteenth route's top failed in global route on an M6 strap pair over the
lanes' north pins. The nineteenth route's top, on a first change of the
grid, kept overflow in its global route, and the grid was changed again
after a trial route; no top has been built with it. The last
routed top is that of run *seventh route*, of RTL 3b678af, which carries
none of the mends, and the top's routed rows below are its figures. Timing
figures before the clock tree are at ideal clocks.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane throughput, units at level 0 | 204.8 Gb/s | 204.8 Gb/s (`bench_lane_gbps`, workload), and for runs of empty units (`rate_empty`) | eighteenth route, signoff bench; `rate_empty` at 4e22fb8 |
| Lane throughput, nested units | 204.8 Gb/s with units of at least 32/`HEADER_SLOTS` bytes at every level | missed. In the cluster at `HEADER_SLOTS` = 1, over 4,096 beats a stream, 200.5 to 201.2 Gb/s with 32-byte HTTP/2 frames in TLS records and with 32-byte TLS records in HTTP/2 frames, and 189.7 to 189.8 Gb/s with 32-byte chunks in TLS records. In the lane alone (frames, records, chunks) 194.3, 194.7 and 183.7 Gb/s at 1, 189.9, 192.0 and 181.5 at 2, and 192.9, 198.1 and 173.5 at 3. A second header per slot met it in the cluster at 100,940 lane cells and -57.4 ps of loop slack at synthesis, and a level-0 pair per slot at every level at 83,444 cells and -50.1 ps (79,287 and +93.4 ps without); neither is merged | `scripts/known_misses.py` at a07163e (RTL 148f894); records *Nested two headers* and *Nested pairs* |
| First beat to first window | at most 20 cycles | 18 cycles (`bench_window_latency_cycles`), also for first beats with up to nine headers or size lines behind their first window (`held_latency`, `header_latency`) and with up to nine empty units in front of it, at level 0 or inside a frame (`front_latency`, `front_nested`, `front_closes`). Missed when the window lies behind chunks open several levels deep: 23 cycles behind four levels with an empty size line in front of each, 22 behind seven levels alone (`front_levels`, a listed miss) | signoff --only lock,design,bench and `scripts/known_misses.py` at b3832cb |
| Back-to-back one-beat segments | half rate, 102.4 Gb/s (review R9) | 107.9 Gb/s | eighteenth route, signoff bench |
| Core clock at placement | WNS at least -62 ps (5%) | lane -203.4 ps inside the state loop (-146.4 ps for RTL 148f894 in the eighteenth route), extractor +59.0 ps, top +786.6 ps on the partitions' placement views | nineteenth route |
| Core clock after the tree | no negative slack at sign-off | lane -128.0 ps, extractor -16.1 ps, top -16.8 ps (on the partitions' tree views) | nineteenth route |
| Hold after the tree, FF | no negative slack at sign-off | lane -13.1 ps, extractor -30.2 ps, top +8.4 ps | nineteenth route |
| Register arrival spread, SS | not specified (the own check uses 62.5 ps) | after the tree: lane 92.1 ps, extractor 149.2 ps, top 101.7 ps (on the placement estimate, while its clock is routed on M6 and M7); routed: lane 97.2 ps, extractor 152.9 ps | eighteenth route |
| Setup, SS, routed | no negative slack | lane -137.2 ps (3,181 of 21,413 endpoints, TNS -98.8 ns) inside the state loop, and -69.3 ps at 12 outputs (RTL 148f894); extractor +6.4 ps, met at every corner; top -303.3 ps (353 endpoints) on the ingress skids (RTL 3b678af) | signoff, eighteenth route (lane), nineteenth route (extractor); seventh route (top) |
| Hold, FF, routed | no negative slack | lane -10.3 ps on 4 endpoints, the inputs into the input buffer (RTL 148f894); extractor -0.6 ps on 1 endpoint, a scan input, after the ECO stage (-4.2 ps on 9 before it); top -24.8 ps on 48 endpoints (RTL 3b678af) | signoff, eighteenth route (lane), nineteenth route (extractor); seventh route (top) |
| Cells, lane | 21,000 planned, 42,000 locked | 78,850 after synthesis on main, 87,109 placed for RTL 0c7a41e; 69,000 by the size check's count against at most 63,000 (RTL 148f894) | synthesis at b1f40cd; nineteenth and eighteenth routes |
| Cells, extractor | 22,000 planned, 44,000 locked | 44,327 after synthesis, 46,334 placed, 56,687 routed, 40,494 by the size check's count | nineteenth route |
| Cells, top's own logic | 10,000 planned, 20,000 locked | 34,589 after synthesis, above the 30,000 that the size check allows (the four ingress FIFOs hold 56%) | third route, 4f36917 |
| Utilization, lanes | 52% | 52.7% placed | nineteenth route |
| Utilization, extractor | 44%, at most 48% after the strip | 42.4% placed, 45.2% routed | nineteenth route |
| Channels | at most 12 um | 9.8 to 10.4 um | fourth route (`check_targets.py`) |
| SLVT share | at most 32% | lane 11.1% and extractor 6.4% placed; lane 17.4%, extractor 7.0% and top 2.0% routed in the fourth route | nineteenth route; fourth route |
| Mutants, all modules | 26 of 30 | lane 26, extractor 27; cluster 24 (row `pfd_cluster:mutants:all`) | signoff --only lock,design,bench,coverage,mutants: lane and cluster on the RTL of b1f40cd, extractor in the CI dry run of 0236526 |
| Mutants, control logic | 14 of 20 | 20 of 20 at the lane and the extractor, 19 of 20 at the cluster | the same runs |
| Coverage | 90% of lines and branches | lane 99.4% and 99.3%, extractor 100% and 100%, cluster 99.6% and 99.5% | the same runs |
| Global route | no overflow | lane 0 and extractor 0 after their first routes; top: overflow on some 26 gcells after 30 rounds on the grid of 228331b, and none in a trial route of the eighteenth route's tree with the present grid | nineteenth route |
| Detailed route | no violations | extractor 0 after 7 rounds in 1 h 55 min; lane 0 after 9 rounds in 1 h 42 min (RTL 148f894); top 0 (RTL 3b678af) | nineteenth route; eighteenth route; seventh route |
| Static IR drop | 3% per rail, top 2%, partitions 1% | extractor 0.53%, lane 0.33% (RTL 148f894), with supplies ideal at each partition's pins; top 4.05% VDD, 5.29% VSS at lane 0's pins, from the bumps (RTL 3b678af) | nineteenth route; eighteenth route; seventh route (top) |
| DRC, LVS | clean | DRC and LVS pass at the extractor (nineteenth route) and the lane (eighteenth route, 58 of 286 sampled windows); LVS traces metal and vias to the cells' pins, since the kit has no LVS deck | nineteenth route; eighteenth route |

## What is closed and what is open

Closed: the specification, interface and review table; the reference model
and the bench's cases; the RTL of all three levels, which passes every run
of the signoff bench and the lane bench; constraints for both modes at every
level; the flow from the netlist to GDS at every level, with the top's tree
balanced against the partitions' routed insertion delay, and an ECO stage
that moves cells between thresholds on the routed block without moving a
wire; the extractor of the RTL on main (nineteenth route) and the lane of
RTL 148f894 (eighteenth route) routed with no violations, and every level
routed clean in earlier runs; scan shift through every chain of the routed lane
and extractor (eighteenth route, `scripts/scan_shift.py`: 24 and 28 checks
passed) and of the top (fourth route); flat timing of the routed cluster
(seventh route); coverage and CI. In the nineteenth route the extractor
meets setup at every corner and passes routing, DRC, LVS, IR drop, the rtl
and equiv checks, gate simulation, its clock checks and its mutant draw. In
the eighteenth route the lane passes routing, DRC, LVS, equivalence, gate
simulation, IR drop and its mutant draw. The lane of RTL 148f894 fails the rtl check,
on its final database and on its synthesized netlist alike, while its gate
simulation of the whole bench and its equivalence of the final netlist to
the synthesized one pass. Synthesis folded or merged 346 register bits
that the RTL kept apart, and the check could not pair them. The lane's RTL
now holds no constant or twin register, and the check passes on its
synthesized netlist; no layout of it has been built yet (row
`pfd_lane:rtl`, record *Lane rtl check*).

The RTL holds these mends, each with its bench case: length cuts after a
unit opens on the last byte of a beat or segment (`edge_cuts`,
`edge_counts`), a core reset of any length, since the core domain holds its
reset for at least three cycles (`reset_edge`, `reset_fill`), full rate
after back-pressure and across beat boundaries (`rate_slow`, `rate_stop`,
`rate_prelude`, `aligned_rate`, `aligned_plain`, `lone_head`,
`aligned_chunked`, `aligned_chunked_plain`, `rate_lines`), the lane's output
widths at `HEADER_SLOTS` = 3 (the lane bench at 3), a first window that does
not wait for the headers behind it in a held first beat (`held_latency`,
`header_latency`, `lane_latency`), and runs of empty units that take one
header slot, in front of a first window and at full rate (`front_latency`,
`front_nested`, `front_closes`, `lane_front`, `rate_empty`).

Open, each with its figure in `signoff/pending` or `runs/`:

* No top carrying the mends has been routed. The eighteenth route's top
  failed in global route because an M6 strap pair lay over the gcell row of
  the lanes' north pins. The nineteenth route's top, with the pairs moved
  halfway up the channel above the lanes, kept overflow on some 26 gcells
  after 30 rounds in its global-route stage, on the partitions' tree views.
  A trial global route of the eighteenth route's tree with the pairs 1.1 um
  lower, just below the lanes' north edge, converged with no overflow, and
  the grid now places them there. No top has been built with it (record
  *Nineteenth route*). The top's rows in `signoff/pending` are those of the
  seventh route.
* No lane of the RTL on main has been laid out. The nineteenth route's lane
  (RTL 0c7a41e, before the register change) placed at -203.4 ps of setup at
  SS and left its global-route stage at -143.2 ps and -16.6 ps of hold at
  FF, after its hold repair stopped on a congested incremental route
  (GRT-0232). Its detailed route was killed for memory after 32 minutes,
  while checks ran beside it, and was not started again. Run *twentieth
  route* of b1f40cd, the RTL on main, was started toward the partitions'
  trees at the end of this session.
* The lane misses setup by 137.2 ps at SS after routing, inside its state
  loop (`use_saved` into `u_loop.header_q`), and reads -146.4 ps at
  placement against -62. Five rounds of RTL and placement work found no
  change that gains more than the 30 to 70 ps by which placements of one
  loop differ (records *Loop mends at placement* and *Lane loop
  placement*). It also misses setup at 12 outputs (-69.3 ps), hold at 4
  input buffer entries (-10.3 ps at FF), 11 slew pins, one clock pin's
  slew, the rtl check (row `pfd_lane:rtl`) and the size check with 69,000
  cells against 63,000 (row `pfd_lane:size`).
* The extractor misses hold at FF by 0.6 ps at one scan input (`scan_in[8]`
  into `g_lane[0].u_lane.word_upper[11]`) after the ECO stage, and its
  record row is open, since `runs/signoff.csv` holds no signed-off figures.
  No whole `signoff` run has been made on its database after the ECO stage.
* The lane misses full rate for nested units, which the requirements ask
  for at every level (review C2). Each header slot takes one unit boundary
  and stops at every opening, so at `HEADER_SLOTS` = 1 a beat in which an
  outer and an inner header both end is held for one more cycle, and a beat
  with a chunk's closing CR LF, the next record's header and a size line
  for two (rows `bench/nested_*` and `bench/lane_nested*`). A second hop in
  each slot for the first header inside a unit that the slot opens runs the
  cluster's nested cases at 204.8 Gb/s, but takes the lane from 76,376 to
  100,940 cells and its loop at synthesis from +90.0 to -57.4 ps, and is
  not merged (record *Nested two headers*, kept as a patch on 450cd0f). A
  cheaper form, in which a slot that reaches level 0 takes the level-0
  header and the first header inside its unit as one step, runs every
  nested case at full rate at `HEADER_SLOTS` 1 to 3 for 83,444 cells, but
  its loop reads -50.1 ps at synthesis against +93.4 ps, and it is not
  merged either (record *Nested pairs*, kept as a patch on 0236526).
* At `HEADER_SLOTS` = 1 a first window that lies wholly in its segment's
  first beat, but behind chunks open several levels deep in that beat,
  misses the latency limit. Each header that opens a level costs the loop
  a cycle, so four levels of chunks with an empty size line in front of
  each give 23 cycles against 20, and seven levels of chunks alone give 22
  (test `front_levels`, row `bench/front_levels`).
* The top (seventh route, RTL 3b678af) misses setup by 303.3 ps on its
  ingress skid inputs, where hold buffers pay for late skid subtrees, with
  port skew of 134.1 ps, 1,098 slew pins and a static drop of 4.05% VDD and
  5.29% VSS at lane 0's pins against 2% (records *Top skid inputs at the
  tree and global route* and *Top IR drop*). Its own logic is above what the
  size check allows.
* Across the flat cluster, core_clk's skew is above the 62.5 ps that the own
  check uses (fourth route).
* The cluster's mutant draw catches 24 of 30 against 26 (row
  `pfd_cluster:mutants:all`). Five survivors, by our reading of the RTL,
  change no output that the specification fixes, and signoff's proof gave
  up on each. The sixth, #18 in the extractor's arbiter, has not been read
  again.
* The second revision (the 4% north strip) has no run of the top, and its
  flow is not on main.
* In the ingress FIFO, the upper half's wait term (`hi_waited`) can never
  decide a write, since the cycle that sets it has already read the upper
  half. It is left in the RTL and listed here.
* `make signoff` has not run to its end as one command. In the eighteenth
  and nineteenth routes the partitions' `signoff` runs were started by hand.
* The ECO stage only swaps thresholds, so it cannot add a hold buffer or
  resize a cell, and it leaves any miss that no swap of equal pins mends.

## Test

The test command, run from the repository root, is `scripts/ci.sh`. CI runs it
through `.ci/run`, which installs any missing system packages first. It ends
with a line such as `15 passed, 0 failed` and exits non-zero when a step
fails, and each step's line gives its time, or its exit status and whether
its time limit stopped it. A run of `.ci/run` from a clean copy of commit
0236526 ended `14 passed, 1 failed`: the bench faults step reached its
15-minute limit in its third build, since the four faults' benches were
built one after another. They are now built two at a time under a
30-minute limit. A run of `.ci/run` from a clean copy of commit 54b68eb,
with only PATH set and an empty HOME, took 70 minutes beside a layout run
and ended `15 passed, 0 failed`, the bench faults step in 759 s. The later
commits change documents and `signoff/pending` only.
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
