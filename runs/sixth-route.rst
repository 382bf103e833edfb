Sixth route
===========

The machine was replaced again between sessions and the fifth route's
build was lost with it. We started ``make -j2 signoff`` from a clean clone
of commit eae7c20 (RTL 3b678af, the same flow as the fifth route) at 04:25
UTC on 2026-12-22, with an empty build folder and the Makefile's fixed
thread counts. The lane and the extractor ran side by side.

Lane and extractor to global route
----------------------------------

The lane's synthesis, placement and clock tree gave the fifth route's
figures to the last digit. The extractor's placement came out 49 ps worse
than in the fourth route, the last with the old lane, whose outline was
14.3 um lower:

==========================  ===========================  ===========================
Stage report, SS            Lane                         Extractor
==========================  ===========================  ===========================
Cells after synthesis       65,551                       44,628
Placement, setup WNS        -46.6 ps                     -103.5 ps (fourth: -54.4)
After the tree, setup       -15.2 ps (TNS -3.3 ns)       -19.2 ps (TNS -0.03 ns)
After the tree, hold SS/FF  -25.0 / -20.9 ps             -28.4 / -35.4 ps
After global route, setup   -107.6 ps (TNS -38.4 ns)     -54.8 ps (TNS -1.8 ns)
After global route, hold    -27.5 / -25.2 ps             -24.4 / -32.8 ps
==========================  ===========================  ===========================

The extractor's worst placement path starts at ``mat1_valid``, the
matcher link's valid register. The lane's hold repair after the tree ran
2,243 seconds beside the extractor's stages (909 in the fifth route) and
stopped at the same slack with RSZ-0064.

Two detailed routes side by side
--------------------------------

Both partitions reached detailed routing within an hour of each other. The
extractor's route had run 62 minutes and was in its second round at
26.4 GB when the lane's began, which grew to 22.7 GB in its first round, and
the kernel killed the extractor's router (out of memory, 27.3 GB resident).
The fourth route's records give 31.1 GB for the extractor's route alone.
The Makefile now runs the route stages under a lock (commit e08f497), so
that ``make -j`` never routes two levels at once. The lane's route went on,
and the extractor's route was started again after it.

Lane routed
-----------

The lane's detailed route ended clean after the same five rounds as in the
fifth route (31,872, 5,864, 4,781, 185, 4 and 0 violations), but took
2 hours 16 minutes (26.6 GB) instead of 49 minutes, since for its first
hour it shared the cores with the extractor's route. The final report is
the fifth route's to the digit::

    slow: setup WNS -145.2 ps TNS -59459.3 ps, hold WNS -15.6 ps TNS -1126.9 ps
    fast: setup WNS 76.8 ps TNS 0.0 ps, hold WNS -14.8 ps TNS -2119.0 ps
    core_clk at slow: 10263 registers, arrival 288.0 to 365.3 ps, mean 324.6 ps

The lane's views (one session a corner), LEF and GDS were written, and the
picture ``doc/pictures/pfd_lane.png`` is drawn from this database. The
Makefile's second start (``make -j2 signoff`` again, at 08:21 with commit
42dee90 pulled in, whose changes touch no stage's inputs) took the lane
through its final stage and views and started the extractor's detailed
route again, alone under the new lock.

A whole ``signoff`` run of the routed lane was started by hand at 08:40
(``-j 4``, beside the extractor's route) and ended after 55 minutes::

    SIGNOFF OPEN pfd_lane (not signed off): 23 passed; open: rtl, slack, clocks, electrical, record

DRC (3 of 3 items), LVS, equiv, gatesim, bench, coverage and mutants pass.
The open items, each with its row in ``signoff/pending``:

============  ==============================================================
Check         Worst figure
============  ==============================================================
slack         setup at SS -145.2 ps, ``u_loop.started_q`` to ``base_q[90]``
              (944 endpoints, TNS -54.8 ns); hold at FF -20.2 ps on
              ``in_data`` into ``g_buffer`` (442 endpoints), at SS -24.1 ps
              from ``scan_in[17]``
electrical    52 pins over the slew limit at SS, worst 0.360 ns
clocks        clock slew 76.8 ps at TT on ``queue_valid[0]`` (3 pins)
rtl           9,007 of 10,511 registers differ (record *Lane rtl check*,
              a ``tool:`` row)
record        no signed-off figures yet
============  ==============================================================

The stand-in for the rtl check, run on this build's synthesized netlist
(``signoff/pfd_lane_synth.toml --only rtl -D netlist=1_synth``), passes::

    PASS  rtl          7 of 7 items passed, 728 s
    note: not a full proof: 101 of 31968 compare points rest on 20000 random cycles

The input hold miss is the one that commit 39d805b (``lane_clock.tcl``)
addresses at the tree; this run does not have it.

CI
--

A dry run of ``.ci/run`` from a clean clone of 42dee90, with only PATH set
and an empty HOME, ended ``11 passed, 0 failed`` in about 52 minutes under
nice, beside the extractor's route and the lane's whole run.
