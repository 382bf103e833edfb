Second placement
================

Commit 7773934 placed both partitions with the restructured state loop
(``make -j2 pfd_lane-place pfd_extractor-place``), the lane now derived 110
um wide. Figures come from each level's ``3_pfd_summary.rpt``.

==========================  ==================  ==================
Figure                      Lane                Extractor
==========================  ==================  ==================
Cells after synthesis       56,250              45,763
Cells after placement       56,209              47,123
Flops                       7,852               12,120
Die (um)                    110.00 x 208.17     149.36 x 316.98
Utilization                 50.5%               44.3%
SLVT share                  14.0%               7.9%
Setup WNS, slow (ps)        -129.7              -46.2
Setup TNS, slow (ps)        -4,414              -631
Worst register to register  -64.6               +290.0
Hold WNS, fast (ps)         -5.3                -12.0
==========================  ==================  ==================

The extractor is within the 62 ps (5% of the period) that placement allows.
Its worst path runs from an output register of the window slots to the
``mat3_window`` pin, which has the partition's 0.3125 ns.

The lane's register-to-register worst is the state loop, 2.6 ps beyond the
5% margin, against 1,100 ps at the first placement. Its worst paths now start
at input pins::

    Startpoint: out_credit (input port clocked by core_clk)
    Endpoint: beat_credits[5]$_SDFF_PP0_
                      937.5  937.5 v input external delay
                            1318.6   data arrival time
                            -129.7   slack (VIOLATED)

``out_credit``, ``out_desc_credit`` (the extractor's credit returns) and
``cfg_extract`` each enter 937.5 ps late and feed an adder or the loop's
window decision inside the same cycle. The fix is to register them at the
lane's pin, which adds a cycle to the credit loop (64 beat credits and 16
descriptor credits cover it) and none to the data path. A first try of that
change, with the three inputs registered and nothing else changed, lost a
window in the bench's contention run (flow 0x0208, one window missing after
cycle 8,673), so it is not in the design yet. The loss has not been
analysed: the lane's credit check looks ahead of the registered send, and it
has to take the extra cycle into account too.

Hold at the fast corner is before the clock tree and its hold repair.
