Third placement
===============

Commit d0dcb9d placed both partitions again after the link change between
them: six constant bits of the lane's descriptor port left it, and the
lane's ``out_credit``, ``out_desc_credit`` and ``cfg_extract`` now enter a
register at the pin. The run was ``make -j3 pfd_lane-place
pfd_extractor-place pfd_cluster-synth``. Figures come from each level's
``3_pfd_summary.rpt``.

==========================  ==================  ==================
Figure                      Lane                Extractor
==========================  ==================  ==================
Cells after synthesis       55,109              45,092
Cells after placement       57,241              46,490
Flops                       7,862               12,096
Die (um)                    110.00 x 205.47     149.36 x 324.54
Utilization                 51.5%               44.4%
SLVT share                  13.1%               7.4%
Setup WNS, slow (ps)        -196.4              -77.0
Hold WNS, fast (ps)         -6.0                -12.2
==========================  ==================  ==================

The input paths are gone from the lane's list. Its worst paths are now all
in the state loop, from the stack depth to the next context::

    Startpoint: u_loop.context_depth[2]$_DFF_P_
    Endpoint: u_loop.context_reach[23]$_DFF_P_
         9   20.6  118.1   63.3 1133.9 ^ _63972_/Y (AO211x2_ASAP7_75t_SL)
        19   15.6  101.2   86.4 1220.4 ^ place8145/Y (BUFx2_ASAP7_75t_L)
                                1374.0   data arrival time
                                -196.4   slack (VIOLATED)

The same RTL loop was 64.6 ps short at the second placement, so the loop is
far enough over the period at SS that synthesis and placement noise moves it
by more than 100 ps. The path has 33 stages, eleven of them buffers that
timing-driven placement added for fanouts of 9 to 26. The structural fix is
the one the state-loop record left open: keep the depth decoded one-hot in
flops and count the input buffer by pointers, so that the level select is a
flop and not a decoder with fanout. That change has not been made.

The extractor's worst path is the ``mat_active`` register to its pin
(351.5 ps against the partition's 274.5 ps), where an INVx1 drives 16 fF in
141 ps. It is left to the repair after the clock tree.

The top's own netlist has 34,643 cells after synthesis, unchanged by the
link change.
