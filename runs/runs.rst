Runs
====

Every run that reached a stage of the flow or a sign-off verdict, newest
first. Slack is at the slow corner for setup and the fast corner for hold,
in ps, before the clock tree (ideal clocks) unless the stage says otherwise.
Area is the standard cell area from the flow's summary. Overflow and DRC
count are left empty where the run stopped before global routing. A DRC
count from a detailed route that did not finish is that of its first round,
and from a bounded one that of its last round. An ECO row marked est. is taken before
its reroute, with the changed nets timed on their global routes.

=====================  =======  ==============  ===========  ======  ========  ======  ========  ======  ===========
Run                    Commit   Level           Stage        WNS     TNS       Hold    Overflow  DRC     Area (um2)
=====================  =======  ==============  ===========  ======  ========  ======  ========  ======  ===========
eighteenth route       450cd0f  pfd_lane        routed       -137.2  -98,790   -10.3             0
eighteenth route       450cd0f  pfd_lane        global rt.   -110.8  -104,991  -11.2   0
eighteenth route       450cd0f  pfd_lane        clock tree   -167.7  -134,974  -11.4
eighteenth route       450cd0f  pfd_lane        placement    -146.4  -82,492   -5.3                      10,703
eighteenth route       450cd0f  pfd_extractor   routed       -39.7   -101      -15.3             0
eighteenth route       450cd0f  pfd_extractor   global rt.   -54.3   -362      -8.6    0
eighteenth route       450cd0f  pfd_extractor   clock tree   -0.4    -0        -28.1
eighteenth route       450cd0f  pfd_extractor   placement    +53.6             -12.1                     7,725
eighteenth route       450cd0f  pfd_cluster     clock tree   -30.4   -145      +8.0
eighteenth route       450cd0f  pfd_cluster     placement    +826.5            +15.4                     5,999
seventeenth route      c1827cd  pfd_lane        placement    -146.4  -82,492   -5.3                      10,703
seventeenth route      c1827cd  pfd_extractor   clock tree   -0.4    -0        -28.1
seventeenth route      c1827cd  pfd_extractor   placement    +53.6             -12.1                     7,725
lane loop placement    57ba4cf  pfd_lane        placement    -199.7  -96,016   -1.7                      10,698
lane loop placement    57ba4cf  pfd_lane        placement    -188.8  -134,690  -4.0                      10,689
lane loop placement    57ba4cf  pfd_lane        placement    -261.8  -111,517  -4.7                      10,706
lane loop placement    57ba4cf  pfd_lane        placement    -1397   -4442600  -5.6                      10,425
lane loop placement    57ba4cf  pfd_lane        placement    -414.0  -225,365  +2.1                      10,991
sixteenth route        453f604  pfd_extractor   global rt.   -4.7    -14       -4.6    0
sixteenth route        453f604  pfd_extractor   clock tree   -15.0   -15       -26.3
sixteenth route        453f604  pfd_extractor   placement    +84.5             -12.1                     7,812
sixteenth route        453f604  pfd_lane        clock tree   -191.0  -180,562  -22.4
sixteenth route        453f604  pfd_cluster     placement    +876.5            +14.9                     6,009
sixteenth route        453f604  pfd_lane        placement    -274.0  -132,746  -2.0                      10,834
fifteenth route        2587a59  pfd_cluster     global rt.   -48.7   -124      +10.0   0
fifteenth route        2587a59  pfd_cluster     clock tree   -34.7   -257      -1.2
fifteenth route        74c67b8  pfd_cluster     global rt.   +0.0    0         -80.7   0
fifteenth route        74c67b8  pfd_cluster     clock tree   -94.8   -8,487    +3.5
extractor tree fix     268454d  pfd_extractor   global rt.   -8.3    -28       -5.1    0
extractor tree fix     268454d  pfd_extractor   global rt.   -8.3    -28       -5.1    0
extractor tree fix     268454d  pfd_extractor   clock tree   -15.0   -15       -26.3
extractor tree fix     268454d  pfd_extractor   clock tree   -15.0   -15       -26.3
tree only trial        268454d  pfd_extractor   global rt.   -5.8    -19       -5.1    0
feed trial, leaf 67    268454d  pfd_extractor   clock tree   +0.2    0         -26.1
merge trial            268454d  pfd_extractor   clock tree   -29.1   -49       -26.5
extractor tree base    74c67b8  pfd_extractor   global rt.   -2.4    -2        -3.2    0
extractor tree base    74c67b8  pfd_extractor   global rt.   -2.4    -2        -3.2    0
extractor tree base    74c67b8  pfd_extractor   clock tree   -28.7   -58       -26.5
extractor ECO          f90f444  pfd_extractor   ECO (est.)   +5.5    0         +1.5
fourteenth route       f22f90e  pfd_cluster     global rt.   -202.5  -350      -19.5   38,451
fourteenth route       f22f90e  pfd_cluster     clock tree   -53.4   -489      +7.7
fourteenth route       ca1db81  pfd_cluster     placement    +876.5            +14.9                     6,009
fourteenth route       f22f90e  pfd_lane        final        -195.7  -88,567   -30.3             0       11,850
fourteenth route       f22f90e  pfd_lane        global rt.   -168.7  -85,125   -27.0   0
fourteenth route       f22f90e  pfd_lane        clock tree   -191.0  -180,562  -22.4
fourteenth route       ca1db81  pfd_lane        placement    -274.0  -132,747  -2.0                      10,834
fourteenth route       ca1db81  pfd_extractor   final        -18.1   -20       -22.4             0       9,248
fourteenth route       ca1db81  pfd_extractor   global rt.   -1.3    -1        -34.0   0
fourteenth route       ca1db81  pfd_extractor   clock tree   -28.7   -58       -26.5
fourteenth route       ca1db81  pfd_extractor   placement    +84.5             -12.1                     7,812
loop fifth round       39a47b5  pfd_lane        placement    -292.6            -3.5                      10,859
loop fifth round       e53341f  pfd_lane        placement    -323.3            -5.0                      11,204
loop fifth round       e53341f  pfd_lane        placement    -340.8            -5.2                      11,187
loop fifth round       189ff2d  pfd_lane        placement    -346.4            -5.0                      11,180
loop fifth round       189ff2d  pfd_lane        placement    -346.6            -5.3                      10,995
loop fifth round       fd3cc07  pfd_lane        placement    -407.3            -3.3                      11,044
loop fifth round       fd3cc07  pfd_lane        placement    -312.4            -4.9                      11,020
loop fifth round       8af75f3  pfd_lane        placement    -248.2            -4.7                      10,944
loop fifth round       8af75f3  pfd_lane        placement    -244.8            -4.8                      10,952
loop fourth round      f589bfb  pfd_lane        placement    -526.7            -4.8                      11,241
loop fourth round      39a47b5  pfd_lane        placement    -302.9            -0.1                      10,823
loop fourth round      39a47b5  pfd_lane        placement    -274.0            -2.0                      10,834
thirteenth route       043c0c6  pfd_extractor   final        -14.3   -17       -23.6             0
top skid inputs        64c1172  pfd_cluster     global rt.                               2,316
top skid inputs        64c1172  pfd_cluster     clock tree   -34.3   -120      +7.0
top skid inputs        64c1172  pfd_cluster     placement    +854.6            15.3                      6,489
top skid lead          64c1172  pfd_cluster     global rt.   -408.3  -16,313   +2.7    0
top skid lead          64c1172  pfd_cluster     clock tree   -16.2   -29       +4.4
loop mends timing      6a35ed7  pfd_lane        placement    -261.4            +1.3                      11,191
extractor hold 2       7984cb7  pfd_extractor   global rt.   -1.3    -1        -30.1   0
extractor hold 2       97d4d94  pfd_extractor   global rt.   -1.3    -1        -33.9   0
top grt                9b8b43f  pfd_cluster     global rt.   -102.0  -4,508    +1.9    0
loop mends timing      ed08b15  pfd_lane        placement    -268.5            -1.1                      10,790
twelfth route          97d4d94  pfd_extractor   final        +1.0    0         -43.6             0
twelfth route          97d4d94  pfd_extractor   det. route                                       0
twelfth route          97d4d94  pfd_extractor   global rt.   +0.8    0         -34.0   0
twelfth route          97d4d94  pfd_extractor   clock tree   +3.6    0         -28.6
twelfth route          97d4d94  pfd_extractor   placement    +51.8             -12.3                     7,800
loop mends timing      3ee19fe  pfd_lane        placement    -374.6            -3.5                      10,678
eleventh route         602e864  pfd_cluster     clock tree   -79.8   -355      +7.1
eleventh route         602e864  pfd_lane        final        -79.0   -24,433   -9.3              0
eleventh route         602e864  pfd_extractor   final        +6.9    0         -38.0             0
loop mends timing      a35dfd6  pfd_lane        placement    -551.8            -5.0                      10,686
tenth route            8955671  pfd_cluster     clock tree   -25.0   -96       +9.7
tenth route            8955671  pfd_cluster     placement    +895.4            15.6                      6,347
tenth route            8955671  pfd_lane        final        -79.0   -24,433   -9.3              0
tenth route            8955671  pfd_lane        det. route                                       0
tenth route            8955671  pfd_lane        global rt.   -26.5   -3,772    -5.9    0
tenth route            8955671  pfd_lane        clock tree   -18.1   -190      -3.1
tenth route            8955671  pfd_lane        placement    -46.6             -1.2                      9,047
tenth route            8955671  pfd_extractor   final        +6.9    0         -38.0             0
tenth route            8955671  pfd_extractor   det. route                                       0
tenth route            8955671  pfd_extractor   global rt.   -41.1   -208      -38.1   0
tenth route            8955671  pfd_extractor   clock tree   +0.6    0         -26.5
tenth route            8955671  pfd_extractor   placement    +104.8            -12.2                     7,821
top skids              a1cc1f6  pfd_cluster     global rt.   -55.6   -300      -13.0   0
top skids              a1cc1f6  pfd_cluster     clock tree   -74.2   -700      +0.6
top skids              8955671  pfd_cluster     global rt.   -495.0  -7,580    -23.6   0
top skids              8955671  pfd_cluster     clock tree   -41.6   -210      -26.2
top moves              f61f1fe  pfd_cluster     global rt.   -123.2  -1,410    +1.0    0
top moves              f61f1fe  pfd_cluster     clock tree   -52.0   -1,750    +8.1
top moves              d30789f  pfd_cluster     global rt.   -47.6   -938      -11.1   0
top moves              d30789f  pfd_cluster     clock tree   -52.0   -1,672    +8.9
extractor hold         c0bc225  pfd_extractor   global rt.   -48.9   -6,642    -60.5   0
extractor hold         c0bc225  pfd_extractor   clock tree   -5.4    -33       -32.4
eco route              8b3c748  pfd_lane        ECO (est.)   +1.1    0         -9.1
eco route              8b3c748  pfd_extractor   ECO (est.)   +0.3    0         -45.9
eighth route           d30789f  pfd_extractor   global rt.   -224.8  -692      -55.9   0
eighth route           d30789f  pfd_extractor   clock tree   +0.6    0         -26.5
eighth route           d30789f  pfd_extractor   placement    +104.8            -12.2                     7,821
eighth route           d30789f  pfd_lane        placement    -46.6             -1.2                      9,047
top fix                02abe6e  pfd_cluster     global rt.   -95.0   -543      -11.0   0
top fix                02abe6e  pfd_cluster     clock tree   -32.3   -983      +1.8
seventh route          c9cf4b9  pfd_lane        final        -79.0   -24,433   -9.3              0
seventh route          c9cf4b9  pfd_lane        det. route                             0         0
seventh route          c9cf4b9  pfd_lane        global rt.   -26.5   -3,772    -5.9    0
seventh route          c9cf4b9  pfd_lane        clock tree   -18.1   -190      -3.1
seventh route          c9cf4b9  pfd_lane        placement    -46.6             -1.2                      9,047
seventh route          c9cf4b9  pfd_extractor   final        -63.1   -1,266    -38.1             0
seventh route          c9cf4b9  pfd_extractor   det. route                             0         0
seventh route          c9cf4b9  pfd_extractor   global rt.   -54.8   -1,784    -32.8   0
seventh route          c9cf4b9  pfd_extractor   clock tree   -19.2   -26       -35.4
seventh route          c9cf4b9  pfd_extractor   placement    -103.5            -12.1                     7,802
seventh route          39e0e6f  pfd_cluster     final        -314.2  -25,936   -24.8             0
seventh route          39e0e6f  pfd_cluster     det. route                             0         0
seventh route          39e0e6f  pfd_cluster     global rt.   -233.1  -2,132    -21.8   0
seventh route          c9cf4b9  pfd_cluster     global rt.   -78.0   -2,988    -14.6   0
seventh route          c9cf4b9  pfd_cluster     clock tree   -52.7   -1,778    +5.4
seventh route          c9cf4b9  pfd_cluster     placement    +893.6            15.6                      6,361
top links check        ef7ef8d  pfd_cluster     clock tree   -34.9   -1,054    -41.8
top links check        c9cf4b9  pfd_cluster     global rt.   -139.5  -2,372    -20.3   0
top links check        c9cf4b9  pfd_cluster     clock tree   -47.6   -7,085    -16.7
sixth route            eae7c20  pfd_extractor   det. route                                       3,575
sixth route            eae7c20  pfd_extractor   global rt.   -54.8   -1,800    -32.8   0
sixth route            eae7c20  pfd_extractor   clock tree   -19.2   -30       -35.4
sixth route            eae7c20  pfd_extractor   placement    -103.5
sixth route            eae7c20  pfd_lane        final        -145.2  -59,459   -14.8             0
sixth route            eae7c20  pfd_lane        det. route                             0         0
sixth route            eae7c20  pfd_lane        global rt.   -107.6  -38,400   -25.2   0
sixth route            eae7c20  pfd_lane        clock tree   -15.2   -3,260    -20.9
sixth route            eae7c20  pfd_lane        placement    -46.6
fourth route           791803c  pfd_cluster     global rt.   -43.1             -10.6   0
fourth route           27607ee  pfd_cluster     global rt.                             GRT-0116
fourth route           27607ee  pfd_cluster     clock tree   -51.5   -807      +6.8
fourth route           326c5a1  pfd_cluster     placement    +882.7            15.4                      6,336
fourth route           1e91a4c  pfd_extractor   final        -82.8   -1,749    -41.1             0       
fourth route           54de6a9  pfd_extractor   det. route                             0         0
fourth route           54de6a9  pfd_extractor   global rt.   -59.3   -1,289    -48.0   0
fourth route           445a0c6  pfd_extractor   clock tree   -25.4   -255      -22.0
fourth route           326c5a1  pfd_extractor   placement    -54.4             -12.4                     7,795
fourth route           bac72e1  pfd_lane        final        -268.0  -442,698  -9.5              0
fourth route           bac72e1  pfd_lane        det. route                             0         0
fourth route           bac72e1  pfd_lane        global rt.   -195.0  -294,859  -8.4    0
fourth route           bac72e1  pfd_lane        clock tree   -77.8   -110,820  -8.7
fourth route           326c5a1  pfd_lane        placement    -203.7            -4.5                      8,425
top route              ff42478  pfd_cluster     final        -305.4  -56,522   -140.0            24,890  7,453
top route              ff42478  pfd_cluster     det. route                             0         24,890
top route              ff42478  pfd_cluster     global rt.   -225.7  -25,032   -139.6  0
top route              ff42478  pfd_cluster     clock tree   -50.9   -151      +5.5
third route            4f36917  pfd_cluster     clock tree   -50.9   -201      -12.6
third route            4f36917  pfd_cluster     placement    +886.7            15.4                      6,383
third route            4f36917  pfd_extractor   det. route                             0         3,650
third route            4f36917  pfd_extractor   global rt.   -91.6   -1,179    -75.0   0
third route            4f36917  pfd_extractor   clock tree   -19.8   -248      -45.2
third route            4f36917  pfd_extractor   placement    -54.4             -12.4                     7,795
third route            4f36917  pfd_lane        final        -270.1  -448,260  -9.6              4,005
third route            4f36917  pfd_lane        det. route                             0         4,005
third route            4f36917  pfd_lane        global rt.   -195.0  -294,859  -8.4    0
third route            4f36917  pfd_lane        clock tree   -77.8   -110,820  -8.7
third route            4f36917  pfd_lane        placement    -203.7            -4.5                      8,425
second route           87ab761  pfd_cluster     clock tree   -94.0   -16,635   2.2
second route           87ab761  pfd_cluster     placement    +875.3            15.3                      6,400
second route           87ab761  pfd_extractor   det. route                             0         28,200
second route           87ab761  pfd_extractor   clock tree   -78.6   -271      -102.8
second route           87ab761  pfd_extractor   placement    -77.0             -12.2                     7,801
second route           87ab761  pfd_lane        det. route                             0         33,306
second route           87ab761  pfd_lane        clock tree   -265.5  -18,505   9.3
second route           87ab761  pfd_lane        placement    -176.3            -5.4                      7,678
lane floorplan         c6b1b05  pfd_lane        clock tree   -265.5  -18,505   9.3
lane floorplan         c6b1b05  pfd_lane        placement    -176.3            -5.4                      7,678
first route            d0dcb9d  pfd_cluster     clock tree   -445.0  -254,013  -704.1
first route            d0dcb9d  pfd_extractor   clock tree   -78.6   -323      -112.3
first route            d0dcb9d  pfd_lane        clock tree   -249.4  -45,622   8.0
third placement        d0dcb9d  pfd_cluster     placement    +863.0            15.5                      6,409
third placement        d0dcb9d  pfd_extractor   placement    -77.0             -12.2                     7,801
third placement        d0dcb9d  pfd_lane        placement    -196.4            -6.0                      7,686
top placement          1b06e7b  pfd_cluster     global pl.   -973.4  -28,596   -1,127                    6,783
second placement       7773934  pfd_extractor   placement    -46.2   -631      -12.0                     7,903
second placement       7773934  pfd_lane        placement    -129.7  -4,414    -5.3                      7,616
first placement        none     pfd_cluster     global pl.   -1,119                                      not kept
first placement        none     pfd_extractor   placement    -209.8  -101,780  -12.4                     8,065
first placement        none     pfd_lane        placement    -1,100            -4.5                      8,658
=====================  =======  ==============  ===========  ======  ========  ======  ========  ======  ===========

Sign-off runs with ``--only``, which judge the bench and the sources:

=======  =============  ==================================  =================================================
Commit   Level          Checks                              Result
=======  =============  ==================================  =================================================
92a4f57  pfd_lane       lock, design, bench                 PARTIAL, all passed: window latency 18 cycles,
                                                            front_latency, front_nested and front_closes 18
92a4f57  pfd_lane       coverage                            PARTIAL, passed: lines 99.36%, branches 99.35%
92a4f57  pfd_lane       mutants                             PARTIAL, passed: 26 of 30 (one proved
                                                            equivalent), control 20 of 20
92a4f57  pfd_extractor  lock, design, bench                 PARTIAL, all passed, figures as for the lane
92a4f57  pfd_cluster    lock, design, bench                 PARTIAL, all passed, figures as for the lane
030b709  pfd_cluster    lock, design, bench, coverage,      PARTIAL, all passed: lane_gbps 204.8, window
                        goals                               latency 19 cycles, one-beat segments 107.4 Gb/s
=======  =============  ==================================  =================================================

Records
-------

* *First placement of the partitions*: the run that set ``HEADER_SLOTS`` to
  1, the reset pin registers, the chain counts and the lane's width.
* *State loop of the lane*: the choice of ``HEADER_SLOTS`` and the loop's
  restructuring, measured by quick synthesis, and a second round that was
  not taken.
* *Second placement*: the partitions on the restructured loop.
* *Top placement*: the top on the second placement's partitions, stopped by
  the flow check after global placement.
* *Third placement*: the partitions after the link change (six constant
  descriptor bits off the port, credits and ``cfg_extract`` registered at the
  lane's pins).
* *First clock trees and routing*: the late-stage settings, the clock-gate
  enables that fail after the tree, the extractor's hold, the lane's
  overflow over its SRAMs, and the top's tree.
* *Lane floorplan*: the lane again on the same netlist with both stacks in
  one column, through the clock tree (in *First clock trees and routing*).
* *Second route*: every level again on a new machine, the top's tree
  balanced against the partitions' insertion delay, the extractor's tree
  trials, the top's congestion over lane 3, and the partitions' first rounds
  of detailed routing.
* *Third route*: every level from the frozen RTL, the matcher link's valid
  pins moved north so that the top's global route converges, hold repair
  with delay cells, bounded detailed routing, and the first whole sign-off
  runs of the partitions.
* *Top route*: the top from its clock tree on the partitions' routed views
  through one round of detailed routing to GDS and its first whole sign-off
  run, with the clock tree trials that found why its tree spreads after
  global route.
* *Top size by unit*: where the top's own 34,589 cells are, from a
  synthesis that keeps its units apart, and FIFO changes tried on the bench
  only.
* *Fourth route*: every level built again from a clean clone on a new
  machine, the partitions' detailed routes to no violations once they run
  past their third round, the extractor's tree that clocks its port
  registers near the mean, whole sign-off runs of both partitions with DRC
  and LVS passing, and the top through its tree on the routed views, its
  detailed route to no violations once the supply stubs at the extractor's
  pins go, and its whole run, flat timing and the IR sum.
* *Top IR drop*: why every lane reads some 41 mV at the top's pins, the grid
  options measured with our own analysis on a copy of the top route's
  database, and the M8 pitch taken from them.
* *Top link repeaters*: which of the top's long links need repeaters, and a
  clock-tree stage that buffers only those, after which the top's global
  route converges in 14 extra rounds instead of 31 (not yet routed in detail).
* *Fifth route*: ``make signoff`` from a clean checkout of the held-beat
  lane's RTL, as far as it has run.
* *Lane rtl check*: the held-beat lane's rtl check followed stage by stage,
  which passes on the synthesized netlist and fails from the moment the scan
  chains are stitched, and the stand-in that ``make signoff`` now runs; later
  the registers that synthesis folds or merges, and the RTL without them, on
  whose synthesized netlist the check passes.
* *Sixth route*: ``make signoff`` from a clean checkout again on a new
  machine, as far as it has run, and the detailed route that the kernel
  stopped when two levels routed side by side.
* *Top links at the tree and global route*: the top's link repeaters
  checked on the partitions' routed views after the tree and at global
  route.
* *Top fix at the tree and global route*: hold buffers moved beside their
  loads at the top, and the setup paths that the moves leave.
* *Seventh route*: ``make signoff`` from a clean clone of the held-beat lane
  with the lane's repair on its global routes, both partitions routed with
  whole runs, and the top routed clean with its whole run short of DRC.
* *Extractor port registers*: the extractor's output port registers held at
  their pins through global placement, to placement only.
* *Eighth route*: a pass with those port registers, stopped at the
  extractor's detailed route after its global routes read -224.8 ps.
* *Post-route ECO*: a repair of the routed lane and extractor on their
  extracted parasitics, with the changed nets routed again.
* *Extractor input hold*: why the lanes' input registers in the extractor
  miss hold, and the clock-tree trials that were not taken.
* *Top moves at the tree and global route*: hold buffer moves only behind a
  port or a buffer, and a hold repair as the last step.
* *Top skid clocks at the tree and global route*: where the skid subtrees
  lose their time on the global routes, and the top's clock buffers moved
  out of the FIFO macro band.
* *Tenth route*: ``make signoff`` from a clean clone on a new machine, the
  extractor closing setup with the repair on its global routes, both
  partitions' whole runs, and the post-route ECO's reroute measured to its
  memory.
* *Extractor input tree*: each lane's input registers in the extractor on a
  tap of their own with a trunk that sets their lead, which met input hold
  at the tree but not on the global routes; kept out of the flow.
* *Loop mends at placement*: the lane placed with ``done`` kept off the
  loop's wide flops and with the rate mend for chunk size lines, then a
  second round of the loop's RTL against its placed paths, where the loop's
  time goes, and what is left to try.
* *Eleventh route*: ``make -j3 signoff`` from a clean clone of 602e864
  (RTL before the five mends), partitions equal to the tenth route, the top's
  tree with cb0bbaf, and the top's incremental global route after the hold
  moves still running after 45 minutes.
* *Top global route after the hold moves*: why the top's incremental global
  route after the hold moves did not end, the hold buffers without padding
  and the bounded incremental route with which the stage ends in about half
  an hour, and where the top's clock-tree stage of the eleventh route spent
  its 2 h 39 min.
* *Extractor input hold at global route*: why the hold repair on the global
  routes skips the extractor's input registers, hold cells sized to each
  miss there, and a slew repair after the repairs at every level.
* *Twelfth route*: the extractor alone from 97d4d94, the first RTL with
  every mend, through its whole ``signoff`` run, and the extractor's routed
  growth that sizes its outline for the second revision.
* *Top skid inputs at the tree and global route*: why the ingress inputs
  need hold (derates on clock paths without reconvergence credit, and skid
  registers spread to x = 259 um behind gates east of FIFO pair 0), the
  skid subtrees aimed 30 ps ahead, which alone made setup on the global
  routes worse, and the skid registers held west of the first FIFO pair in
  global placement, whose global route did not converge. Neither is kept.
* *Thirteenth route*: the extractor alone from 043c0c6 (``make
  pfd_extractor-final`` and its whole ``signoff`` run, 10:08 to 12:25 UTC on
  2026-12-24), with input hold cells and the slew repair: hold at FF
  -24.5 ps on 9 endpoints, setup -10.5 ps on one scan input, 16 slew pins,
  10 clock pins over the slew limit and 3 port registers over the port skew
  limit at sign-off, no routing violations, utilization 45.4% routed. This
  list entry is its only record.
* *Fourteenth route*: every level of RTL b0bc581 from a clean clone of
  ca1db81 (f22f90e from the lane's tree on), the lane's tree script mended
  for entry gates on two leaf nets, whole ``signoff`` runs of the lane and
  the extractor, and the top, whose global-route stage failed with 38,451
  overflowed edges after its hold repair and hold buffer moves.
* *Extractor ECO*: causes of the fourteenth route's seven extractor misses
  (one late clock leaf for three port registers, a gated branch buffer far
  from its registers, hold cells on long wires), an ECO that mends them on
  the global routes by estimate, and its detailed route, which took up
  every net and was stopped. The stage is not in the flow.
* *Extractor tree and slew at global route*: the fourteenth route's
  extractor tree and global route again from its placement, with lone
  register-tree leaves fed from the net above their branch, gated trees'
  last buffers on their registers and a last slew repair after the input
  hold cells. Clock slew and data slew are mended on the global routes,
  setup at SS reads -7.7 ps there, and the late leaf's miss came from a
  clock-net detour of the global route that the flow does not prevent.
* *Fifteenth route*: the top of RTL b0bc581 again from its clock tree, with
  the partitions of the fourteenth route. The skids' clocks came up to
  157 ps later on the global routes than the tree had them, because the
  clock branches went round the FIFO macros on M4 and M5. A trial global
  route in the tree stage, with a hold allowance at the input ports, and
  the top's clock on M6 and M7 bring them level. The global route then
  converges and its hold repair ends clean, but the stage has not yet run
  to its end (four repeaters over a partition, then a last incremental
  route that kept no routes).
* *Lane loop placement*: where the lane's state loop lies on the placement
  of the sixteenth route (-274.0 ps), and three placement measures that the
  paths pointed to: the stack column at mid-height (-414.0 ps), the global
  placer's buffering not kept (-1,397.0 ps) and routability mode off
  (-261.8, -188.8 and -199.7 ps on three placements, against -274.0,
  -302.9 and -292.6 ps with it). The loop sits at the south end of a
  pipeline that runs the lane's height, not where a macro pulls it, and the
  lane now places without routability mode.
* *Sixteenth route*: every level of RTL b0bc581 built again on a new
  machine from a clean clone of 453f604. The lane's placement and tree and
  the top's placement repeat the fourteenth route's figures to the digit.
  The extractor, the first with its changed tree and global route, ends its
  global route at -4.7 ps of setup and -4.6 ps of hold. Its detailed route
  was killed for memory when a CI dry run started beside it, and the run
  was stopped when the RTL on main moved on.
* *Seventeenth route*: RTL 148f894 (the first-window latency mend) from a
  clean clone of c1827cd, with the lane placed without routability mode.
  Started at 22:29 UTC on 2026-12-25; the lane places at -146.4 ps and the
  extractor at +53.6 ps (-0.4 ps after its tree). It stopped with its
  session at the partitions' clock trees and has no record of its own,
  since the eighteenth route repeats it.
* *Eighteenth route*: every level of RTL 148f894 from a clean clone of
  450cd0f. The lane and the extractor routed with no violations and their
  whole ``signoff`` runs (lane -137.2 ps of setup at SS inside its loop,
  extractor -39.7 ps on 4 lane inputs and -15.3 ps of hold at FF); the top
  placed and in its tree stage at the time of the record.
* *Empty unit runs*: the lane of 0c7a41e, whose scanner folds each run of
  empty units at one level into one candidate, synthesized and timed on its
  netlist against 450cd0f. 79,287 cells against 76,376, and the worst path
  into the loop's state at +93.4 ps against +90.0 ps at SS with ideal
  clocks, with many loop endpoints about 20 ps lower. Not placed.
* *Nested two headers*: a second hop in each header slot for the first
  header inside a unit that the slot opens, chunks that close with their
  record, and level 0 opened after the last slot, on the lane of 148f894.
  The cluster's nested cases run at 204.8 Gb/s, but the lane synthesizes to
  100,940 cells against 76,376 and its loop to -57.4 ps against +90.0 ps
  at SS with ideal clocks. Not merged, and kept as a patch on 450cd0f.
* *Nested pairs*: for two-level programs a slot that reaches level 0 takes
  the level-0 header and the first header inside its unit as one step, and
  a chunk closes with its record across the line ends, on the lane of
  0236526. Every nested case runs at full rate at ``HEADER_SLOTS`` 1 to 3,
  but the lane synthesizes to 83,444 cells against 79,287 and its loop to
  -50.1 ps against +93.4 ps at SS with ideal clocks. Not merged, and kept as
  a patch on 0236526.
* *Nineteenth route*: the lane and the extractor of b0ba187 (RTL 0c7a41e)
  with the top on the partitions' tree views. The extractor routed with no
  violations (setup met at every corner, hold -4.2 ps on 9 endpoints, 2
  slew pins, SIGNOFF OPEN) and, after the new threshold ECO stage, -0.6 ps
  on one scan input with the slew row met. The lane's detailed route was
  killed for memory. The top's global route kept overflow with the M6
  pairs halfway up the channel above the lanes, and the grid was changed
  again after trial routes.* *Twentieth route*: the lane and the extractor of b1f40cd (the RTL on
  main, with the lane's register change), started from a clean clone at
  06:34 UTC on 2026-12-27 toward the partitions' trees with ``make -j2
  pfd_lane-cts pfd_extractor-cts``. No figures yet.
