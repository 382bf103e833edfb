Eleventh route
==============

The machine was replaced again between sessions, and the tenth route's
build went with it. We started ``make -j3 signoff`` from a clean clone of
602e864 (flow of cb0bbaf, RTL 3b678af) at 23:25 UTC on 2026-12-23, with an
empty build folder, to see the top's tree and global route with the skid
clock change of cb0bbaf in the main flow. The RTL changed later in the same
session, so this pass is of the RTL before those changes, and its figures
stand only for that RTL.

Partitions
----------

Both partitions repeat the tenth route to the digit at every stage, which
confirms that the flow repeats exactly at its fixed thread counts::

    pfd_lane      6_pfd_final  slow: setup WNS -79.0 ps TNS -24432.8 ps, hold WNS 15.8 ps
                               fast: setup WNS 79.9 ps, hold WNS -9.3 ps TNS -9.3 ps
    pfd_extractor 6_pfd_final  slow: setup WNS 6.9 ps, hold WNS -40.6 ps TNS -1830.4 ps
                               fast: setup WNS 84.6 ps, hold WNS -38.0 ps TNS -15714.4 ps

The extractor's detailed route ended by 01:28 and the lane's by 02:27,
beside the RTL work of the session and its placement trials (load 12 to
18 on 15 cores).

Top
---

The top's tree was done at 02:41. With the clock buffers whose branches
crossed the FIFO macros moved out of the macro band, setup after the tree
is worse than in the tenth route, as the record *Top skid clocks* found in
its trial:

============================  ===============  ===============
Top after the tree            tenth route      eleventh route
============================  ===============  ===============
Setup at SS                   -25.0 ps         -79.8 ps
Setup TNS at SS               -0.10 ns         -0.35 ns
Hold at SS / FF               +9.7 ps (FF)     +10.0 / +7.1 ps
============================  ===============  ===============

Its global route repaired setup and hold on the global routes, moved the
hold buffers beside their loads, and legalized them. Legalization with the
one-site padding failed on 14 cells of the skids (DPL-0036) and passed
without it, with 40 um of displacement in all. The incremental global
route that follows (``global_route -end_incremental``, single-threaded)
started at 03:15 and was still running when the session's work was landed
after 04:00, as in the tenth route, where it ran for over two hours. It was
stopped with the session, unfinished (record *Top global route after the
hold moves* gives the cause). The
trial of the record *Top skid clocks* took 22 minutes for the whole stage,
so cb0bbaf alone does not cure this step in the main flow.

Not done
--------

The top was not routed in detail, and no whole ``signoff`` run was made of
any level in this pass. The step that stalls needs its own look before the
next pass: time the incremental route on a saved database taken just before
it, and compare it with a fresh global route after the hold moves.
