Top link repeaters
==================

In the fourth route the top's clock-tree stage buffered every wire over
200 um (``repair_design -max_wire_length 200``), because the lanes' outputs
reach the extractor over 350 to 500 um of bare wire. That put 2,602
repeaters on 1,127 nets, and the top's global route then needed 31 extra
rounds (77 minutes for the stage) to reach zero overflow. Without them it
had converged in 11. These trials started from the fourth route's placed
top (``3_place.odb``) and the partitions' routed views, ran the clock-tree
stage and the global-route stage on two threads, and stopped before
detailed routing.

Where the repeaters sat
-----------------------

The lanes are hard blocks along the south edge, so a repeater on a link can
only sit in the 10 um channels between them, in the margins or north of
them. Counted from the clock-tree database (``wire*`` cells of that stage):

=============================  ============  ==========
Region                         Fourth route  This trial
=============================  ============  ==========
Channel, lanes 0 and 1         245           239
Channel, lanes 1 and 2         658           412
Channel, lanes 2 and 3         829           206
Channel, lane 3 and extractor  528           0
South margin                   223           155
North of the lanes             114           11
West edge                      9             5
=============================  ============  ==========

With all of them removed and the scan pins at 0, the placement estimate
left only 9 link nets below zero and 17 within 50 ps. The estimate is
pessimistic there, since over the lanes the links run on M6 and M7 at about
a third of the resistance that it assumes.

Trials
------

Buffering only nets within 100 ps of failing added 81 repeaters, and global
route converged in 12 rounds. It then pushed some of lane 0's unbuffered
links (370 to 470 um) off M6 into the channels and along the south edge on
M2 and M3, with routes up to 829 um, and ``u_extractor/ln0_data[240]``
missed setup by 330.7 ps after the global-route repair (hold at FF -19.4
ps). Those links had kept 115 to 350 ps on the placement estimate, so slack
alone does not say which links get pushed aside.

The change taken repairs slew and capacitance on every net first, then holds
with dont-touch every signal net that is shorter than 350 um and keeps 100
ps or more, and buffers the rest by wire length as before. All of lane 0's
links are over 350 um, and lane 1's longest is 317 um.

=============================================  ==================  ==================
Figure                                         Fourth route        This trial
=============================================  ==================  ==================
Long-link repeaters                            2,602 on 1,127 nets 1,007 on 317 nets
``wire*`` cells in all                         3,088               1,510
Setup at SS / hold at FF after the tree        -51.5 / +6.8 ps     -43.6 / +6.3 ps
Global route extra rounds, overflow            31, 0               14, 0
Global route, wire length                      1,595,972 um        1,443,275 um
Global-route stage                             77 min              26 min
Functional setup at SS, global-route repair    -217.9 to -43.1 ps  -108.7 to -35.3 ps
Hold repair at global route                    993 buffers         4 buffers, 124 resized
Hold at FF after the stage                     -10.6 ps            -11.6 ps
Register spread at SS after the stage          120.4 ps            131.8 ps
Standard cells                                 52,184              50,547
Worst link slack, lanes 0 / 1 / 2 / 3          +37 / +49 / -43 / +509 ps  +229 / +313 / +272 / +458 ps
Functional setup at SS after the stage         -138.2 ps           -57.8 ps
=============================================  ==================  ==================

The fourth route's figures come from its logs and stage reports, except the
last row, which was measured on its ``5_1_grt.odb`` with the routes stored
there. In both runs the worst endpoints after the whole stage are ingress
skid inputs, not links. The top's 60-round allowance for global route goes,
since a separate global route from the same clock-tree database converged
at round 14 with the stock 30 allowed.

Not done
--------

Hold at FF misses the fourth route's -10.6 ps by 1 ps. The hold repair at
global route ends at +10.0 ps in both runs, and the incremental route after
it moves an ingress skid input by about 21 ps. A hold margin of 25 ps at
global route stalled at -20.4 ps and was stopped. Long-wire buffering still
puts three buffers on the ``core_clk`` port net after the tree, about 56 ps
ahead of the top's register tree. The clock-tree stage ran at two threads
instead of the flow's four. The 350 um rule fits this floorplan only, and
no detailed route, final stage or sign-off ran with the change.
