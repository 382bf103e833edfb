Top placement
=============

Commit 1b06e7b took the top through synthesis, the partitions' views (from
the second placement's databases, one corner a session), the floorplan and
global placement with ``make pfd_cluster-place``. The flow's own check then
stopped the stage, as it should::

    Warning: There are 26 unconstrained endpoints.
      u_axi_reset.u_sync.stage[0]$_DFF_P_/D
      u_core_reset.u_sync.stage[0]$_DFF_P_/D
      u_extractor/ln0_desc[16]
      ...
      u_extractor/ln3_desc[21]
    Flow check failed: check_setup: 24 unconstrained endpoints
    [ERROR FLW-0930] 1 flow checks failed.

The two synchronizer inputs are bounded by ``set_max_delay`` and are left out
by the check on purpose. The other 24 are bits 16 to 21 of each lane's
descriptor input at the extractor: the continuation flag of slot 0 and the
offset of the continuation slot. The lane drives them, but the extractor
never reads them (slot 0 never carries a continuation, and a continuation
always starts at offset 0), so its timing view has no check on those pins.
The fix belongs in the RTL: the lane should drive those bits as constants or
the ports should not carry them, and both partitions must then be placed
again. It was not done in this session.

The die came out at 639.36 x 327.24 um from the derived outlines (lanes
110.00 x 208.17 um, extractor 149.36 x 316.98 um, 10 um channels), about
twice as wide as tall. The top's own logic has 34,630 cells in 5,157 um2
after synthesis.

Global placement reported these figures before the check stopped it:

======================  =============
Figure                  Global place
======================  =============
Setup WNS, slow (ps)    -973.4
Setup TNS, slow (ps)    -28,596
Hold WNS, fast (ps)     -1,126.9
Utilization             76.4%
======================  =============

The paths behind these figures were not read, because the stage wrote no
database to time. They include the partitions' views, which were written
from placed databases with ideal clocks. Detailed placement of the top was
not reached.
