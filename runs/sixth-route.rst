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
