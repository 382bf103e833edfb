First placement of the partitions
=================================

The first RTL of the lane (``HEADER_SLOTS`` = 2) and of the extractor went
through synthesis, floorplan and placement with ``make -j2 pfd_lane-place
pfd_extractor-place``. The RTL was the working copy before the commit that
set ``HEADER_SLOTS`` to 1, so this run has no commit of its own. The top
reached global placement on views written from these placed partitions.

What it showed
--------------

The lane's state loop was far from closing. Its worst path ran through 64
cells from ``loop_first_cycle`` to ``u_loop.context_owed[8]``, and it was
already 485 ps short at the floorplan, before any wire::

    data arrival time  2287.2
    data required time 1187.0
    slack (VIOLATED)  -1100.2

The extractor failed only on the reset input. ``core_rst_n`` enters with
937.5 ps of input delay and then fans out to about 600 flops through 455 ps
of buffers. Its worst register-to-register path had 315 ps to spare.

The top's global placement was stopped by the flow's own check, on 28
unconstrained endpoints (``u_extractor/ln2_desc`` and ``ln3_desc``) that the
old extractor view did not time. The check worked as intended.

============================  ==============  ==============
Figure                        Lane            Extractor
============================  ==============  ==============
Cells after synthesis         60,234          47,889
Flops                         8,152           12,191
Cells after placement         68,740          48,850
Standard cell area (um2)      8,658           8,065
Outline (um)                  87.48 x 269.46  130.68 x 378.27
Utilization                   53.8%           42.9%
SLVT share                    9.3%            8.1%
Setup WNS, slow (ps)          -1100.2         -209.8
Setup TNS, slow (ps)          not kept        -101,780
Hold WNS, fast (ps)           -4.5            -12.4
============================  ==============  ==============

What followed
-------------

* ``HEADER_SLOTS`` went to 1 and the loop was restructured (see the record
  on the state loop).
* Both partitions now register ``core_rst_n`` once at the pin, so the reset
  tree has a whole cycle.
* The longest lane chain held 655 flops against about 500, so the chain
  counts rose to 18 a lane, 26 in the extractor and 22 at the top.
* At 87.5 um wide the lane grew to 269 um tall and the top's die to
  530.6 x 388.5 um, far from twice as wide as tall. The lane is now derived
  at 110 um wide.

The top's own placement and every stage after placement were not run.
