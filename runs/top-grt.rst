Top global route after the hold moves
=====================================

In the tenth and eleventh routes the top's global-route stage never ended.
After the hold repair on the global routes, the step that moves hold
buffers beside their loads legalized the placement and then called
``global_route -end_incremental``, which was still running after two hours
in the tenth route and after 45 minutes in the eleventh when the sessions
ended. Here we found why, and changed the step so that the stage ends in
about half an hour with no overflow.

Runs
----

We copied the eleventh route's ``4_cts.odb`` and ``4_cts.sdc`` of the top
and the routed views of both partitions into a folder of our own, and ran
the top's global-route stage (``do-5_1_grt``) with the stage's own scripts.
A copy of ``late_post_grt.tcl`` wrote the database after the first global
route, after the hold repair and just before the incremental route, and
stamped the time of each step. The trials of the legalization and of a
fresh route started from those databases. The first run used four threads,
the trials two. No detailed route ran.

The stage repeats the eleventh route to the digit up to the step: 13 extra
rounds to a global route of 1,447,337 um without overflow, 309 hold
buffers from the repair, 413 buffers moved and 53 left at their driver,
and the padded legalization failing on 14 cells::

    Took 845 seconds: global_route ... -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
    Took 62 seconds: repair_timing ... -setup -repair_tns 100 -max_iterations 400 -skip_buffer_removal
    Took 1283 seconds: repair_timing ... -hold -max_buffer_percent 10
    Hold buffers moved to their loads: 413, left at their driver: 53
    [ERROR DPL-0036] Detailed placement failed.
    Legalization failed with padding, retried without: DPL-0036
    global_route -end_incremental -congestion_report_file .../congestion_post_hold_moves.rpt

We stopped the incremental route after 38 minutes. Every stack sample in
that time was in FastRoute's maze routing under
``GlobalRouter::updateDirtyRoutes`` on one thread (``mazeRouteMSMD`` 27% of
the samples and its usage look-ups another 18%), so the router was working
through overflow rounds on its set of changed nets.

Cause
-----

The router was given far more than the moved buffers. Just before the
incremental route, 7,448 cells stood elsewhere than after the hold repair,
and they connect to 12,452 of the top's 55,355 routed nets. The moves
account for 413 of those cells and the legalization for the rest. We
legalized the same database in several ways:

=================================  =========  ======  =========  ======  ===========  =========
Legalization after the repair      Result     Cells   Total      Worst   Over 10 um   Placement
                                              moved   (um)       (um)    (west of     check
                                                                         x = 30 um)
=================================  =========  ======  =========  ======  ===========  =========
Flow: padded, retried unpadded     fails      7,444   19,425     52.7    400 (394)    fails
Padded, without the moves          fails      7,114   21,751
Padded, hold buffers unpadded      passes     5,292   9,555      41.8    217 (217)    passes
Unpadded                           passes     3,454   1,946      5.2     0            fails
=================================  =========  ======  =========  ======  ===========  =========

The failed padded call keeps the 7,434 moves it made before it stops, and
the retry adds 54. It fails without the moves as well, so the repair's own
buffers fill the strip west of FIFO 0, where most of the ingress hold
buffers already stand. With no padded site free there, the legalizer
pushes cells by up to 53 um into the rows between y = 285 and 300 um, and a
hotspot forms there that no route clears quickly:

* A fresh ``global_route`` with the stage's own arguments on that
  placement still had 34 gcells of overflow after 25 rounds and 36 minutes,
  31 of them west of x = 30 um, and we stopped it.
* The incremental route bounded to five rounds with ``-allow_congestion``
  ended after 204 s, but left 41 gcells of overflow, all west of
  x = 30 um.

The seventh route's flow (c9cf4b9) had no moves on the global routes, and
its padded legalization after the repairs passed, so its incremental route
ended. The first failure of that legalization came when the seventh pass
ran the same stage again (record *Top moves at the tree and global
route*). OpenROAD issue 4407 describes the same behaviour on other designs,
an incremental route that takes thousands of rounds after the repairs, and
croc pull request 58 ends the incremental route with ``-allow_congestion``.

Fix
---

Commits 056fb5d and 9b8b43f change the step in ``late_post_grt.tcl``:

* At the top the hold buffers (``HB*xp67``) get no placement padding from
  this step on. Every other cell keeps its one-site padding, so hold buffers
  abut only one another and the stage's ``check_placement`` passes.
* The incremental window opens before the moves, so that the nets of every
  moved buffer are routed again, also where the buffer lands on a legal
  site.
* Each incremental route ends with ``-allow_congestion
  -congestion_iterations 5``. If overflow is left, the whole design is
  routed again with the stage's own arguments, which stops the stage if
  overflow remains. The partitions' last incremental route takes the same
  bound.

The incremental route writes its congestion report into the file of the
stage's first route, whatever file it is given, so the check looks there
(9b8b43f). With the named file of 056fb5d the overflow of the 204 s trial
went unseen, and the stage stopped later at the parasitics estimate
(EST-0005). We checked the full route that follows on a routing state cut
short after one round, with the hold moves and legalization of the fix:
the incremental route left overflow, and the full route then ended after
10 extra rounds in 446 s with none.

Results
-------

The stage with the fix (9b8b43f), from the same ``4_cts.odb`` on four
threads:

==============================  ==================  ==================
Step                            Eleventh route,     With the fix
                                repeated here
==============================  ==================  ==================
First global route              845 s               594 s
Setup repair                    62 s                39 s
First hold repair               1,283 s             797 s
Moves and legalization          15 s                6 s
Incremental route after the     stopped after       27 s
moves                           38 min
Second hold repair                                  46 s, 56 buffers
Last legalization and route                         5 s
Whole stage                     did not end         26 min 35 s
Overflow                                            0
Peak memory                     3.9 GB              4.0 GB
==============================  ==================  ==================

The steps before the change took less time than in the first run because
the machine was less loaded, and they gave the same results. No congestion
file was written, and no gcell of ``5_1_grt.odb`` has more usage than
capacity on M2 to M7. The same count on the routing state cut short after
one round gives 9,803 gcells.

The stage report, against the eleventh route after the tree and the
seventh route's stage report (the tenth and eleventh routes have none):

====================  ==================  ==================  ==================
Stage report          Seventh route,      Eleventh route,     With the fix,
                      global route        clock tree          global route
====================  ==================  ==================  ==================
Setup at SS           -78.0 ps            -79.8 ps            -102.0 ps
Setup TNS at SS       -2.99 ns            -0.35 ns            -4.51 ns
Setup at FF           +181.3 ps           +185.1 ps           +176.7 ps
Hold at SS            -1.4 ps             +10.0 ps            +12.2 ps
Hold at FF            -14.6 ps            +7.1 ps             +1.9 ps
====================  ==================  ==================  ==================

Hold is now positive at both corners after the global route. The worst setup
path is an ingress input into a skid head register behind a chain of hold
buffers, the pattern of the record *Top moves at the tree and global
route*::

    ing0_data[173] (in)                                              1245.9
    hold33556/Y (HB4xp67_ASAP7_75t_R)     7.0 fF  132.5  171.4  1431.8
    hold32161/Y (HB4xp67_ASAP7_75t_R)     0.8 fF   36.4  152.7  1584.4
    hold29207/Y (BUFx2_ASAP7_75t_R)      11.7 fF   73.3   62.7  1647.2
    input152/Y (BUFx2_ASAP7_75t_L)        2.3 fF   19.2   59.5  1706.6
    hold32162/Y (HB4xp67_ASAP7_75t_R)    10.3 fF  187.3  207.2  1972.2
    g_ingress[0].u_skid.head_word[173]$_DFF_P_/D                    1978.0   slack -102.0

Runs with 056fb5d on two threads gave the same figures to the digit, in
31 min 58 s and, with the databases written between the steps, 35 min
18 s.

Clock-tree stage
----------------

The eleventh route's top tree did not take 2 h 39 min. Its log ends with::

    Took 429 seconds: source .../flow/scripts/late_post_cts.tcl
    Elapsed time: 7:48.62[h:]min:sec. CPU time: user 709.29 sys 166.33 (186%). Peak memory: 2253040KB.

The stage waited for its inputs. The top was placed at 00:02, but its tree
takes the partitions' routed views, and the lane's detailed route waited
for the route lock until the extractor's ended, then ran for 59 minutes
(02:25). The lane's final stage ended at 02:31, its views at 02:33:47, when
the top's tree began, and the tree was done at 02:41:37. Within the tree
stage the hold repair took 91 s, the setup repair 51 s and the tree itself
18 s, so there is no step to bound there. A top tree on the partitions'
clock-tree views could start some two hours earlier, but those views put
the partitions' latency elsewhere (record *Top skid clocks at the tree and
global route*), and we did not change that.

Not checked
-----------

No detailed route ran on the new placement. The one-site padding was
brought in for the lane's pin access, and the top's hold buffers may now
abut one another in the strip west of FIFO 0, so the top's next detailed
route must show whether that costs violations. The partitions' stages were
not run with the bounded incremental route, which changes their results
only where their last incremental route leaves overflow. After a full route
that follows an incremental one with overflow, the stage's congestion file
still lists the earlier overflow (1,799 entries after the check above,
where the full route itself reported none). A later incremental route may
write that list again and then be followed by a full route that was not
needed. The setup miss at the skid heads is as before and is not touched
here.
