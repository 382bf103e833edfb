# Implementation flow

The three levels are built with ORFS on the ASAP7 kit. The lane and the extractor are hardened first. Their placed databases give an abstract LEF and one Liberty view per corner, and the top `pfd_cluster` then places four copies of the lane and one extractor as macros next to its own logic and FIFO SRAMs.

Each level has its own `flow/LEVEL/config.mk`, and all of them include `flow/common.mk`. The root Makefile calls ORFS once per stage with `WORK_HOME=build/flow` and `FLOW_VARIANT=base`, so results land in `build/flow/results/asap7/LEVEL/base/`. Every ORFS run uses four threads.

## Running

| Target | What it builds |
|---|---|
| `make LEVEL-synth` | netlist (`1_2_yosys.v`), and `1_synth.odb` for the partitions |
| `make LEVEL-floorplan` | derived outline, macros, pins, scan flops and power grid (`2_floorplan.odb`) |
| `make LEVEL-globalplace` | chains stitched, global placement and the flow checks (`3_3_place_gp.odb`) |
| `make LEVEL-place` | repair and detailed placement (`3_place.odb`) and `3_pfd_summary.rpt` |
| `make LEVEL-views` | `LEVEL.lef`, `LEVEL_slow.lib` and `LEVEL_fast.lib` of a partition |
| `make LEVEL-cts`, `-route`, `-eco`, `-final` | clock tree, routing, the threshold-voltage ECO on the routed block (`5_route.odb` again, from `5_3_fillcell.odb`), and fill with GDS (`6_final.odb`, `6_final.gds`) |
| `make synth`, `make place`, ... | the stage at every level |
| `make ci-flow` | the lane through global placement |
| `make signoff` | every level to GDS, the partitions' views from their routed databases, `signoff run` on each level (the three side by side, four jobs each) and the project's own checks |
| `make units` | the top's own cells, flops and clock gates by unit, from a synthesis that keeps the units apart (`FLOW_VARIANT=units`) |

LEVEL is `pfd_lane`, `pfd_extractor` or `pfd_cluster`. The top's floorplan waits for the partitions' views. Independent levels can run side by side with `make -j2`.

A stage is redone only when the content of its inputs changes. For every stage the Makefile writes a hash of its input files and of the ORFS command line to `build/flow/stamps/LEVEL/STAGE.in`, and a hash of its results to `STAGE.done`, which the next stage hashes in turn. Synthesis hashes the RTL, the SDC and the values ORFS gives its synthesis variables, so a change to a placement setting in `common.mk` does not resynthesize. Touching a file without changing it redoes nothing. The top's floorplan and placement take only the partitions' abstracts, which are the same from placement on, and its clock tree and later stages take their timing views as well. `make VIEW_STAGE=place pfd_cluster-place` followed by `make VIEW_STAGE=cts pfd_cluster-route` therefore places the top while the partitions build their trees. Two makes that work on the same level at once must not both find a stage out of date, because both would then run it.

## Synthesis

Synthesis reads every file under `rtl/` with `read_slang`, `pfd_pkg.sv` first. It maps at the WC corner with LVT first in `ASAP7_USE_VT`, so flops and clock buffers are LVT, with an empty `ADDER_MAP_FILE` and `SYNTH_ARGS = -noabc`. `DFFHQx4` is excluded on make's command line, because the platform overwrites `DONT_USE_CELLS` from the design's configuration and that flop has no scan twin. The ICG cells stay usable. The top's netlist is written with `pfd_lane` and `pfd_extractor` as black boxes, so it does not wait for the partitions. Yosys writes every parameter of a black-box instance into the netlist, which OpenROAD's reader rejects, so `drop_block_parameters.py` removes them before the top's database is made. The partitions are built with their defaults anyway.

Timing runs at two corners (`slow` with the WC libraries, `fast` with the BC ones), each with the SRAMs' typical views. The flow SDC is `constraints/LEVEL_func.sdc`, with `scan_en` and `test_mode` left free so that the shift paths get hold repair.

## Floorplan

`flow/floorplan/derive.py` runs before each floorplan. It reads the standard cell area from Yosys's report, takes the macros out, and writes `outline.mk`, `macros.tcl`, `pins.tcl` and `derivation.txt` to `build/flow/floorplan/LEVEL/`. The Tcl finds the macros by master name and the ports by pattern, so it follows the netlist rather than a list of names.

The core area of a partition is the cell area, grown by 1.15 for scan, clock tree and repair, plus the macros, divided by the target utilization:

    core = (cells x 1.15 + macros) / utilization

The lane is 110 um wide (the plan's first cut of 87.5 um grew too tall once synthesis gave 2.3 times the planned area), which leaves room for a FIFO pair above it at the top, and takes its height from the area. The extractor runs the height of the top die less two 5 um margins and takes its width from the area at 44%. It is widened further if the second revision, which removes 4% of the die height from the north edge, would rise above 47%. The core is inset 1.08 um from the die on every side, so the power straps stop short of the signal pins.

| Level | Macros | Placement |
|---|---|---|
| `pfd_lane` | two 256x128, one 256x64 | all MY, pins facing east; first stack and context flush with the south-west corner, second stack 14 um east of the first |
| `pfd_extractor` | eight 64x256 | pair k (lane k) at the west, 14 um in, lower copy MY and upper R0 around a 20 um column, pairs spread up to the north strip |
| `pfd_cluster` | four lanes, extractor, eight 64x256 | lanes along the south edge with 10 um channels, extractor on the east at full height, FIFO pair k above lane k |

Block origins at the top are rounded to 0.576 um in x and 0.192 um in y, multiples of every signal pitch, so block pins fall on the top's tracks. Rows are cut 1 um wider than the 1 um macro halo, since global placement otherwise lets cells spill into the halo.

| Level | West | North | East | South |
|---|---|---|---|---|
| `pfd_lane` | | `in_*`, `cfg_*`, `stat_*` on M5 | `out_*` on M4 | clock, reset, scan, test on M5 |
| `pfd_extractor` | `ln{k}_*` on M4/M6, band k beside pair k | | `mat*` on M4/M6 | clock, reset, scan, test on M5 |
| `pfd_cluster` | `ing*` from y = 60 um, M6 beside lane 0, M4/M6 above | `axi_*`, `irq` on M5/M7 | `mat*` on M4/M6 | clocks, resets, scan, test on M5/M7 |

West and east pins stay below 0.96 H - 5 um. The four `mat*_valid` pins take the north end of both east bands. The top's window counters read them west of the extractor, and global route only finds the way round the extractor, through its north margin, when the pins lie near that margin. The extractor and the top have no rows in the north strip, so no cell lands where the second revision cuts.

## Power

Each partition has its own grid: M1/M2 rails, M5 straps, M6 straps in the extractor, and supply pins on its top layer. The SRAMs' M4 rails join the M5 straps above them. The top adds M5 straps in its own region, M6 and M7 straps over the lanes, M7 over the extractor and an M8/M9 mesh of 1.6 um straps at a 25 um pitch. The M6/M7 and M8/M9 connections use a wider cut pitch (0.078 and 0.114 um), because the default via arrays break the deck's cut spacing.

## Scan

`scan_swap.tcl` replaces every DFFHQN by the SDFH of the same size and Vt after the floorplan and ties SE to `scan_en`. After a rough global placement, `scan_stitch.tcl` takes the scan ports that no partition uses (a free `scan_in` and a `scan_out` held by a tie cell), cuts the flops into one vertical strip per chain and runs each chain north along the west half of its strip and back south along the east half, so both ends are near the south pins. SDFH has only QN, so the chains invert. A chain never ends on the first stage of a `pfd_sync`.

## Placement

Global placement runs timing driven at a target density of 0.60, and routability driven everywhere but in the lane, and detailed placement keeps one free site beside every cell. In the lane the routability mode's cell inflation thinned out the rows between the state loop and the candidate registers, and three placements without it read 12 to 114 ps better at SS than those of the same netlist with it (record *Lane loop placement*). Setup repair waits for the clock tree, so the placement report shows the placer's positions as they are.

In the extractor, `port_registers.tcl` places the register behind each output port (`mat*` and the lanes' `ln*_credit` and `ln*_desc_credit`) on the nearest free site to its pin before the chains are stitched, and holds it there through global placement. The register is found by following the port's net back through inverters and buffers that drive nothing else. `release_port_registers.tcl` hands the registers back before repair, so that they can be sized and legalized. The port budget leaves 274.5 ps from the clock edge to the pin, while the matcher registers' inputs kept at least 595 ps in the sixth route, so the wire from the crossbar belongs before the register. Left to itself, the placer kept them beside the crossbar at mid-height, pulled there by their data inputs and their scan neighbours, up to 190 um from their pins.

## Flow checks

`flow_checks.tcl` runs at the end of global placement and fails the stage on any of these:

- a warning while the level's SDC is read again (a constraint that matches nothing),
- unconstrained endpoints, unclocked registers, loops or generated clock faults in `check_setup` (a synchronizer input that a `set_max_delay` from an asynchronous port bounds does not count, although `check_setup` lists it),
- a macro that is not fixed, not R0 or MY, outside the core, off the manufacturing grid or overlapping another,
- a supply pin on no net after `global_connect`, or a VDD or VSS grid that `check_power_grid` rejects.

The cells are not yet on their rows at that point, so the grid is checked with `-floorplanning`.

## Views

`make LEVEL-views` loads the partition once per corner, in a session of its own, because with both corners loaded the fast view takes the slow clock-to-output. `VIEW_STAGE` picks the database (`place`, `cts` or the default `final`, with its SPEF). Inputs are set to an ideal drive before `write_timing_model`, since a driving cell on the clock port would be counted into every arc at the top.

## Clock trees

Trees are built from LVT BUFx12, BUFx12f and BUFx16f, with clock wires estimated on M5. The SRAMs' clock pins come off the net before the tree and each gets a buffer of its own on a tree net that puts it about 20 ps ahead of the registers' mean (`late_post_cts.tcl`). After the tree the SDC is read again, so that the port budgets count from the built tree, and setup and then hold are repaired at both corners.

At the top the partitions' clock pins also come off before the tree (`top_clock.tcl`). Each then gets a feed of its own, a line of buffers from the port along the south edge, and early feeds are padded to the latest. A chain of clock buffers in front of each of the top's register trees brings the top's registers to the partitions' registers, whose arrival is taken as the pin's arrival plus the `min_clock_tree_path` of the partition's slow view.

The top's clock gates are sized to ICGx4 before the tree, its sinks are clustered eight at most within 25 um, and its H-tree has a fanout limit of 8, so that gated branches stay within the pockets between the FIFO macros. After the tree the top repairs slew and capacitance on every net and then buffers wires over 200 um on the nets that are longer than 350 um or keep less than 100 ps, since the links from the lanes to the extractor cross 350 to 500 um and neither placement repair nor setup repair buffers them. The other nets are held with dont-touch meanwhile, because repeaters on every long wire crowded the channels between the lanes and global route then needed 31 extra rounds.

The skid registers and the FIFO gather registers lie in the pockets of the FIFO band, west of, between and below its macros. A clock branch that joins two pockets has no path that avoids the macros, and over them M6 is the only horizontal layer left to a clock net, so global route took such branches round the macros and their subtrees came late. Right after the tree, every clock buffer of the top that drives a load only a wire across a macro reaches is moved straight down or up into the rows below or above the macros (`pfd_clock_buffers_off_band` in `top_clock.tcl`). Where a clock gate drives such a branch, its load is moved instead. From those rows every pocket is reached by one vertical wire.

Hold repair puts its buffer at the driver, and for an ingress pin of the top that is the west edge, so an HB4xp67 would drive the wire to the input buffer. After the tree's hold repair, each hold buffer at the top whose loads lie more than 20 um away is moved beside them when its chain of hold buffers starts at a port or a buffer, since elsewhere the wire would fall to a gate that can be weaker. A second repair mends the hold that the moves gave back, and its own buffers stay where it put them. Global route does the same once more (`late_post_grt.tcl`), so a hold repair is always the last step.

In the extractor the builder puts the free registers, the lanes' input registers among them, on a register tree of their own behind a chain of delay buffers, and leaves its last branch buffers at their H-tree points. After the tree `extractor_clock.tcl` moves those branch buffers onto their leaves, drops delay buffers from the chain until the free registers' mean is nearest the mean of all registers, and puts port registers still 25 ps early behind one more buffer, so that the port registers are clocked near the mean that the port budgets count from.

In the lane the `in_*` ports feed the input buffer's eight entries through one port buffer each, about 24 ps at FF. Their hold check runs from the reference register's early clock to the entry's late one, about 33 ps apart at FF when both have the same mean arrival, so the entries must be clocked well ahead of the reference. The builder puts them near the mean, behind two delay buffers in front of their clock gates, and hold repair cannot add the missing 20 to 35 ps, because its hold buffer takes 155 ps at SS. After the tree `lane_clock.tcl` drops those delay buffers and the root buffer below each gate, and sizes the gates to ICGx4 so that they drive their entries' two branch buffers directly. That clocks the entries about 28 ps ahead of the mean at FF and 46 ps at SS.

## Routing

Global route holds back 25% of each layer, with these exceptions: the lane's M3 to M5 hold back 15%, the top's M7 10% and its M6 nothing, because the links from the lanes to the extractor cross the lanes on those layers. Global route already halves M6 wherever it lies over an M5 obstruction, as over the lanes, because the M6-M7 via is wider than 0.8 of the M6 pitch. That leaves 4 of the 9 tracks in a gcell, and 10% of them would take one more. The stock timing repair after global route is skipped. Every level repairs setup, with scan_en and test_mode held at 0, and then hold in `late_post_grt.tcl`, and antennas are repaired there too. After those repairs `late_grt_slew_hold.tcl` repairs slew and capacitance with a 10% margin and runs the hold repair once more, since the slew repair sizes up hold buffers. At the extractor it then puts a hold cell of its own size (HB1xp67 to HB4xp67 in LVT or SLVT) at each input register that still misses hold, because the stock repair uses only HB4xp67 in RVT, whose delay at SS is more than most input paths keep (record *Extractor input hold at global route*). The extractor took that repair last, after its global routes read -224.8 ps on a gate that drove 51.5 fF (record *Extractor input hold*). Legalization after those repairs is tried once more without the one-site padding if it fails, because in the seventh route it left one flop of the top's skids unplaced (DPL-0036) where an earlier run of the same stage had placed it. Detailed routing runs one level at a time, on eight threads at the partitions and twelve at the top, since two partitions' routes together would need some 55 GB. Before the top's detailed route, `late_pre_drt.tcl` removes the short supply stubs that lie level with a hardened block's pin within 0.2 um of its end (16 VSS stubs at the extractor's east edge), since no pin access clears them. Every level's detailed route goes on to round 15. The first three rounds reroute the whole block, and the fourth, which reworks only the areas round the violations, took the lane from 4,005 violations to 70 and the extractor from 2,782 to 120. Both ended clean (lane after seven rounds in 67 minutes, extractor after six in 111).

The flow has no post-route ECO stage. The two that were tried are kept in `eco/`, outside the flow, and run only at the commits named in their first lines. `eco_route.tcl` repaired the routed lane on its extracted parasitics as the route stage's last step (8b3c748), but its reroute routed every net with a guide again over the wires already there and counted over three million violations in its first round at 35 GB (records *Post-route ECO* and *Tenth route*). `eco_pfd_extractor.tcl` and `eco_detail_route.tcl` formed the extractor's ECO stage of the fourteenth route (f90f444), whose detailed route redid the whole block (record *Extractor ECO*).

Larger adjustments did not move the lane's wire from M2 and M3 to M4 and M5. We tried them outside the flow, on the lane's database after the third route's tree, where the flow's own adjustments end with no overflow in 37 s. With M2 at 0.5 and M3 at 0.45, the gcells at the lane's north pins kept no M2 track, and global route was still over after 17 extra rounds when we stopped it. M3 alone at 0.45 ended 61 gcells over after 30 extra rounds, and M2 at 0.3 with M3 at 0.35 one gcell over, with M3 at 66% of what was left.

The ECO stage (`flow/scripts/eco_vt.tcl`) times the routed block on its own extraction, as sign-off does, and moves cells between the kit's L, R and SL thresholds only: a path that misses hold gets slower cells from its endpoint back, a pin over the slew limit a faster driver, and the worst setup paths faster cells. A swap stays only when its endpoint gains and the worst setup, the worst hold and the slew count get no worse. These cells keep their footprint and pins, so no wire moves and nothing is routed again. Its figures are in `reports/.../5_pfd_eco.rpt`.
