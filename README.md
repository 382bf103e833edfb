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

The picture is the routed top level from run *seventh route* (RTL 3b678af,
flow of c9cf4b9 with the legalization retry of 69efc5c), 633.6 x 338.0 um, drawn by `scripts/layout_picture.tcl` and reduced
to 600 pixels wide with ImageMagick: four lanes along
the south edge, the eight FIFO SRAMs above them, and the extractor on the
east at full height, with the top's links to the extractor on M6 over the
lanes. The routed held-beat lane of run *seventh route* and the routed
extractor of run *tenth route* (both RTL 3b678af) are in
`doc/pictures/pfd_lane.png` and `doc/pictures/pfd_extractor.png`, drawn the
same way and reduced to 360 pixels wide with ImageMagick.

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the findings of the plan reviews with their tests are
in `doc/design_review.rst`. Runs and their records are under `runs/`.

## Targets and results

Not signed off. The RTL has changed since the last whole layout (see RTL
below). Every layout figure here is from RTL 3b678af, except those of run
*twelfth route*, which laid out the extractor alone from 97d4d94, the first
RTL with every mend (its RTL is unchanged since). On RTL 3b678af
every level has a routed database with no routing violations, a GDS and
a whole `signoff` run that ends SIGNOFF OPEN, with its misses in `signoff/pending`. The partitions' latest runs come from run
*tenth route* (`make signoff` from a clean clone, flow of 8955671, RTL
3b678af): the lane is open on setup inside its state loop (-79.0 ps), slew,
one clock pin's slew and the `rtl` check (a `tool:` row), and the extractor
now meets setup everywhere and is open on hold at its lane inputs
(-38.0 ps at FF), slew and one clock pin's slew. The top's latest whole run
is from run *seventh route* (-303.3 ps of setup at SS on the ingress skids,
slew, port skew, IR drop, the mutant draw and the size check, with DRC not
finished). Run *eleventh route* (`make -j3 signoff` of 602e864, the RTL
before the mends) repeated both partitions to the digit, and its top
stalled in the incremental global route after the hold buffer moves until
the session stopped it. Record *Top global route after the hold moves*
found the cause, and with its mend the stage ends in 27 minutes with no
overflow on that tree. The twelfth route's whole run of the extractor ends
SIGNOFF OPEN on setup (-6.1 ps on one scan input), hold at its lane inputs
(-41.5 ps at FF on 959 endpoints), slew, one clock pin's slew and the
record item, and passes DRC on its sampled windows, LVS, equivalence, gate
simulation and the mutant draw. Run *thirteenth route* repeated it from
043c0c6 with hold cells sized to each input miss and the slew repair: its
whole run is open on hold at FF (-24.5 ps on 9 endpoints, from 959),
setup on one scan input (-10.5 ps), 16 slew pins (from 322), 10 clock
pins' slew and 3 port registers' skew, at 45.4% routed (rows under
`pfd_extractor:` in `signoff/pending`). Figures are from the runs named in the table (records
under `runs/`). Timing figures before the clock tree are at ideal clocks.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Lane throughput | 204.8 Gb/s | 204.8 Gb/s (`bench_lane_gbps`) | bench, ff178d5 |
| First beat to first window | at most 20 cycles | 18 cycles (`latency`); 26 cycles for a first beat held for nine headers (`held_latency`, a listed miss) | bench and `scripts/known_misses.py`, ff178d5 |
| Back-to-back one-beat segments | half rate, 102.4 Gb/s (review R9) | 107.9 Gb/s | bench, ff178d5 |
| Core clock at placement, lane | WNS at least -62 ps (5%) | -46.6 ps on the held-beat lane (RTL 283fe6f read -203.7 ps, the stage registers' load select behind the state loop); the changed RTL reads -268.5 ps with 83,366 cells after a second round on its state loop (-374.6 ps at 3ee19fe), inside the state loop (record *Loop mends at placement*) | seventh route, c9cf4b9 (fourth route, 326c5a1); trial of ed08b15 |
| Core clock at placement, extractor | WNS at least -62 ps | +104.8 ps with the output port registers held at their pins (seventh route, before that change: -103.5 ps, all at output ports); +92.4 ps with the changed staging in a trial, +51.8 ps in the twelfth route | tenth route, 8955671; trial of 737528f; twelfth route, 97d4d94 |
| Core clock at placement, top | WNS at least -62 ps | +882.7 ps on the partitions' placement views | fourth route, 326c5a1 |
| Core clock after the tree | no negative slack at sign-off | lane -18.1 ps (TNS -0.19 ns), extractor +0.6 ps; top -25.0 ps on the partitions' routed views (seventh route -52.7 ps); extractor of the changed RTL +3.6 ps | tenth route, 8955671; twelfth route, 97d4d94 |
| Hold after the tree, FF | no negative slack at sign-off | lane -3.1 ps, extractor -26.5 ps (TNS -6.9 ns); top +9.7 ps; extractor of the changed RTL -28.6 ps (TNS -11.5 ns) | tenth route, 8955671; twelfth route, 97d4d94 |
| Register arrival spread, SS | not specified (the own check uses 62.5 ps) | after the tree: lane 71.7 ps, extractor 82.8 ps, top 91.3 ps; routed: lane 79.6 ps, extractor 91.6 ps, top 113.1 ps | fourth route |
| Setup, SS, routed | no negative slack | lane -79.0 ps (453 endpoints, TNS -24.4 ns), inside the state loop; extractor +8.2 ps, outputs met; top -303.3 ps (353 endpoints, TNS -22.9 ns; seventh route, 39e0e6f), an ingress input into its skid through a hold buffer that drives the wire, and -71.9 ps at the seventh route's extractor outputs; flat cluster of the seventh route -321 ps (TNS -144.2 ns); extractor of the changed RTL -6.1 ps on one endpoint, scan_in[20] into a cut_window register's scan input; top on the global routes of the mended stage -102.0 ps (TNS -4.51 ns), an ingress input behind hold buffers | signoff, tenth route (partitions); seventh route (top); flat_timing.tcl, seventh route; signoff, twelfth route; trial of 9b8b43f on the eleventh route's tree |
| Hold, FF, routed | no negative slack | lane -10.4 ps on 5 endpoints, out_credit into credit_q; extractor -38.0 ps on 1,116 endpoints (TNS -15.8 ns), at the lanes' input registers and their scan inputs; top -24.8 ps on 48 endpoints (TNS -0.30 ns) along a skid's scan chain, and -28.2 ps at SS (seventh route); flat cluster of the seventh route -58 ps at FF (TNS -2.93 ns), -51 ps at SS; extractor of the changed RTL -41.5 ps on 959 endpoints (TNS -9.9 ns), and in a trial at global route with hold cells sized to each input miss -30.1 ps on 78 endpoints (TNS -0.22 ns, 1,118 before) | signoff, tenth route (partitions); seventh route (top); flat_timing.tcl, seventh route; signoff, twelfth route; trial of 7984cb7 (record *Extractor input hold at global route*) |
| Cells, lane | 21,000 planned, 42,000 locked | 61,503 after synthesis (the size check allows 1.5 times the locked count), 64,447 placed, 68,910 routed; the changed RTL 74,435 after synthesis (97d4d94) and 83,366 placed (ed08b15) | third route, 4f36917; twelfth route; trial of ed08b15 |
| Cells, extractor | 22,000 planned, 44,000 locked | 44,628 after synthesis, 46,046 placed, 55,939 routed (hold repair's delay cells); the changed RTL 44,352, 46,189 and 55,491 | third route, 4f36917; twelfth route, 97d4d94 |
| Cells, top's own logic | 10,000 planned, 20,000 locked | 34,589 after synthesis, above the 30,000 that the size check allows (the four ingress FIFOs hold 56%); 52,184 routed, link repeaters and hold buffers included, 32,495 by the size check's count | third route, 4f36917 (`make units`); fourth route |
| Utilization, lanes | 52% | 51.4% placed, 54.0% routed | third route, 4f36917 (`check_targets.py`) |
| Utilization, extractor | 44%, at most 48% after the strip | 44.4% placed, 47.3% routed, 49.3% projected after the strip; the changed RTL 44.5% placed, 47.3% routed, 48.7% projected, on an outline derived for 44.0%. The floorplan now takes the extractor's width for 47% routed after the strip (45.0% routed at base on that synthesis) | third route, 4f36917; routed from the fourth route; twelfth route, 97d4d94 (`check_targets.py`); 1889dde (`derive.py`) |
| Channels | at most 12 um | 9.8 to 10.4 um | fourth route (`check_targets.py`) |
| SLVT share | at most 32% | lane 17.4%, extractor 7.0% and top 2.0% routed | fourth route (`check_targets.py`) |
| Mutants, all modules | 26 of 30 | lane 26, extractor 28, cluster 24 (row `pfd_cluster:mutants:all`) | CI dry run of 7ca991b (`--only mutants` in `.ci/run`) |
| Mutants, control logic | 14 of 20 | 20 of 20 at every level | CI dry run of 7ca991b |
| Coverage | 90% of lines and branches | lane 99.3% and 99.3%, extractor 100% and 100%, cluster 99.5% and 99.5% | signoff --only coverage, ed08b15 (lane, cluster) and 01885dc (extractor) |
| Scan shift | every chain shifts | lane 20 items, extractor 28 and cluster 122 (120 chains, 53,645 flops) on the routed netlists | scan_shift.py, fourth route |
| Global route | no overflow | lane 0, extractor 0; top 0 after 31 extra rounds with the link repeaters (1,985 after the stock 30); 0 after 14 with only the long or critical links buffered; the top's whole stage from the eleventh route's tree ends with 0 in 27 minutes with the bounded incremental route; extractor of the changed RTL 0 | fourth route (top 791803c); top link repeaters, 281c7f7 (trial); trial of 9b8b43f (record *Top global route after the hold moves*); twelfth route |
| Detailed route | no violations | lane 0 after six rounds (52 min), extractor 0 after seven (81 min); top 0 after twelve (3 h 17 min on the earlier machine, with the supply stubs at the extractor's pins removed) | tenth route (partitions); seventh route (top, 39e0e6f) |
| Static IR drop | 3% per rail, top 2%, partitions 1% | lane 0.24% VDD, 0.29% VSS; extractor 0.47% VDD, 0.44% VSS (static, supplies ideal at each partition's pins), 0.67% (4.7 mV) on its worst rail in the seventh route; top 4.05% VDD, 5.29% VSS at lane 0's pins, from the bumps (seventh route; fourth route 5.69% and 6.10%); across the hierarchy 5.77 to 6.35% at the lanes and 2.79% at the extractor | signoff, fourth route; ir_sum.py on the same run |
| DRC, LVS | clean | lane and extractor: DRC passes on 49 of 242 and 99 of 495 sampled windows (extractor of the seventh route: 98 of 490); top: DRC passes on 436 of 2,176 sampled windows; LVS passes at every level (metal and vias traced to the cells' pins, since the kit has no LVS deck) | signoff, fourth route |

## What is closed and what is open

Closed: the specification, interface and review table; the reference model
and the bench's cases; the RTL of all three levels, which passes every bench
run; constraints for both modes at every level; the flow from the netlist to
GDS at every level, with the top's tree balanced against the partitions'
routed insertion delay; every level routed with no violations, and a whole
`signoff` run of each on the same run (*fourth route*) that passes routing
and LVS everywhere and DRC at the partitions; scan shift through every chain
of every routed level; flat timing of the routed cluster; coverage in CI;
CI.

RTL: every routed figure above comes from RTL 3b678af (the held-beat lane,
merged for the lane's setup miss of 268.1 ps, on top of the freeze at
283fe6f). Running the cluster and the lane alone against the specification
then showed five defects, and the RTL was changed once for all of them
(merges ef12a1d, f2c3dd8, 01885dc, cb99880 and 9f356bc): a length cut
was missed after a unit opened on the last byte of a beat or of a segment; a
core reset sampled low at one edge left the FIFOs' and the extractor's credit
counters counting credits from before it (the core domain now holds its
reset for at least three cycles); a lane stayed at half rate after
back-pressure, because the ingress FIFO and the extractor's staging wrote
lone beats as whole words (each FIFO half is now written and read in a cycle
of its own, and a lone word is closed only when the memory is empty); units
of `32/HEADER_SLOTS` bytes whose header or chunk size line crossed a beat
boundary held the beat; and at `HEADER_SLOTS` = 3 the lane's `out_desc`
and error ports were too narrow. The bench's new cases (`edge_cuts`, `edge_counts`,
`aligned_rate`, `aligned_plain`, `reset_edge`, `rate_slow`, `rate_stop`,
`rate_prelude`, `lone_head`, `aligned_chunked`,
`aligned_chunked_plain`) and the lane bench fail on 3b678af and
pass on the changed RTL. The later case `rate_lines` was not run on
3b678af. A second round on the lane's state loop (merge
97c2789) took its placement from -374.6 to -268.5 ps, and the lane now has
22 scan chains (136 at the cluster), since its 10,565 scan flops no longer
fit 21 chains of 500. The changed lane and top have been through synthesis
and placement trials only, and the extractor through the twelfth route.

Open, each with its figure in `signoff/pending` or `runs/`:

* The changed RTL has not been laid out as a whole. Only the extractor has
  been through its own pass (twelfth route). Every level needs a new pass
  from synthesis, and `signoff` whole runs of it at every level, before the
  figures above stand for the current RTL. At placement the changed lane
  reads -268.5 ps of setup at SS with 83,366 cells, against -46.6 ps with
  65,634 before the mends, all inside the state loop, so the loop needs more
  work before the next pass (record *Loop mends at placement*, row
  `flow/pfd_lane/placement_wns`). A third round found no variant near the
  limit, and two placements of one loop differed by 70 ps, more than its
  best gain, so the RTL stays at the second round's loop. A third of the
  worst paths' delay is placement buffers, and the loop's cells spread over
  170 um of the lane's height.
* A first beat that the loop holds for extra cycles delays its first window
  by as many cycles: at `HEADER_SLOTS` = 1 a first beat with four headers
  gives 21 cycles and one with nine chunk size lines 26, against 20 (test
  `held_latency`, row `bench/held_latency`, run by `scripts/known_misses.py`).
* The second revision (the 4% north strip, its views and the comparison of
  the kept edges' pins) has no flow, configuration or run yet. The
  extractor's routed utilization projects to 48.7% after the strip against
  at most 48% on the twelfth route's outline (row `targets/utilization`).
  The floorplan now sizes the extractor for 47% routed after the strip,
  which the next pass has to confirm.
* In the ingress FIFO, the upper half's wait term (`hi_waited`) can never
  decide a write, since the cycle that sets it has already read the upper
  half. It is left in the RTL and listed here.
* `make signoff` has not yet run to its end as one command from a clean
  checkout. Runs *tenth route* and *eleventh route* are `make -j3 signoff`
  from a clean clone on this machine, which routed both partitions in under
  three hours. In both, the top's global route stalled in its incremental
  route after the hold buffer moves. The padded legalization after the
  repair had moved 7,434 cells before it failed, and the incremental route
  was left with 12,452 nets around a new hotspot west of FIFO 0. The stage
  now leaves hold buffers unpadded, opens the incremental window before the
  moves and bounds every incremental route (merge 7ca991b). From the
  eleventh route's tree it ends in 27 minutes with no overflow, but no
  detailed route has run on its result yet.
* The lane misses setup at SS by 79.0 ps inside its state loop (use_saved
  into u_loop.offset_q), with 79 pins over the slew limit and a hold miss
  of 10.4 ps at FF on out_credit. Record *Post-route ECO* repairs all three
  on the routed lane before its reroute (+1.1 ps estimated), but in a
  session of its own its reroute routed every net again over the existing
  wires (millions of violations at 35 GB, record *Tenth route*), so it is
  not switched on.
* The lane's `rtl` check fails once the scan chains are stitched, although
  the whole run's equiv check proves the final netlist equal to the
  synthesized one (row `pfd_lane:rtl`, a `tool:` row). `make signoff` runs
  the check on the synthesized netlist in its place.
* The extractor misses hold at its lane inputs (-41.5 ps at FF on 959
  endpoints in the twelfth route), because the tree clocks the lanes' input
  registers on the late side of the mean (record *Extractor input hold*;
  record *Extractor input tree* met it at the tree with input taps, but not
  on the global routes), and 322 pins miss the slew limit at SS. The hold
  repair skips these inputs, since its one cell costs more setup than they
  keep. Merge 043c0c6 adds hold cells sized to each input miss and a slew
  repair after the global-route repairs at every level. In its trial at
  global route 78 input endpoints still miss hold at FF (-30.1 ps) and 5
  pins miss slew at SS. Five of them are far sinks of their clock buffers,
  which no hold cell can mend (record *Extractor input hold at global
  route*). The slew repair has not run at the lane or the top yet.
* The top misses setup at SS by 303.3 ps on its ingress inputs, where hold
  buffers pay for skid subtrees that global route clocks late, with port
  skew of 134.1 ps and 1,098 slew pins (seventh route). Commit cb0bbaf
  moves the top's clock buffers whose branches cross the FIFO macros out of
  the macro band, which halved the FIFO subtrees' delay on the global
  routes and took the global-route step from 78 to 22 minutes in its trial
  (record *Top skid clocks*). In the eleventh route's main flow the tree's
  setup went from -25.0 to -79.8 ps with it. With the mended global route
  the same tree reads -102.0 ps at SS on the global routes (TNS -4.51 ns),
  an ingress input behind a chain of hold buffers, and it has not been
  through a detailed route. Record *Top skid inputs at the tree and global
  route* finds that an ingress register at the mean already needs about
  56 ps of hold at FF (derates on clock paths without reconvergence
  credit), and that each skid's registers spread from x = 2 to 259 um with
  subtrees up to 65 ps late. Skid clocks aimed 30 ps early made the global
  routes worse (-408.3 ps), and a placement region west of the first FIFO
  pair left 2,316 gcells of overflow, so neither is in the flow.
* The top's static drop is 4.05% on VDD and 5.29% on VSS at lane 0's pins
  against 2%, set by how the analysis feeds a lane's current into its M5
  stripes (record *Top IR drop*).
* Across the flat cluster, core_clk's skew is above the 62.5 ps that the
  own check uses, and the lanes' registers sit 59 to 73 ps after the top's
  at SS (fourth route).
* The extractor's utilization after the tree is above its target, every
  level is well above its planned cell count, and the top's own logic is
  above what the size check allows.
* The cluster's mutant draw catches 24 of 30 (RTL 7ca991b), against 26.
  Each of the six survivors, by our reading of the RTL, changes no output
  that the specification fixes, and signoff's proof gave up on each (row
  `pfd_cluster:mutants:all`). One of them, a size line verdict of lane 3's
  scanner (`line_fits[24]` stuck at 1), reaches only candidate 21, which no
  slot reads at that reach. The case `rate_lines` catches the same bit
  stuck for every candidate. A formal check of that reading was tried and
  gave no verdict.

## Test

The test command, run from the repository root, is `scripts/ci.sh`. CI runs it
through `.ci/run`, which installs any missing system packages first. It ends
with a line such as `13 passed, 0 failed` and exits non-zero when a step
fails. A run of `.ci/run` from a clean copy of commit 7ca991b, with only PATH
set and an empty HOME, took 25 minutes under nice beside flow runs and
ended `13 passed, 0 failed`. The later commits change the flow after
placement, documents and open items. The three signoff runs go beside the flow
steps, and the cluster's mutants alone take about 25 minutes.

| Step | Command | Passes when |
|---|---|---|
| Lock, sources, bench, coverage, mutants | `signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci/LEVEL`, for each level | nothing fails outside `signoff/pending` |
| Lane at HEADER_SLOTS 1, 2 and 3 | `scripts/lane_bench.py --slots 1 2 3`, the lane alone in Verilator (specification, section *Lane testbench*) | every lane case passes at each value |
| Known misses | `scripts/known_misses.py`, bench tests that signoff does not run (`held_latency`) | each failing test has its `bench/TEST` row in `signoff/pending`, and no listed test passes |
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
