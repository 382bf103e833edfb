Extractor port registers
========================

The sixth route's extractor read -103.5 ps of setup at SS at placement,
against -54.4 ps in the fourth route and a target of -62 ps. Every one of
its 40 failing endpoints was an output port. The worst path ran from
``mat1_valid``'s register to its pin::

     1    4.5   60.5  108.6  108.6 v mat1_valid$_SDFF_PN0_/QN (SDFHx2_ASAP7_75t_R)
     1    8.5   21.6   38.4  147.0 v place8437/Y (BUFx6f_ASAP7_75t_L)
     2    2.4   10.2   31.7  178.7 v place8436/Y (BUFx6f_ASAP7_75t_L)
     1   14.3  223.4   97.2  275.9 ^ _38842_/Y (INVx1_ASAP7_75t_R)
     1    9.3   31.4   67.0  342.9 ^ place8395/Y (BUFx6f_ASAP7_75t_L)
     1    4.3   14.9   34.8  377.7 ^ place4202/Y (BUFx6f_ASAP7_75t_L)
                15.0    0.4  378.0 ^ mat1_valid (out)
                            -103.5   slack (VIOLATED)

Cause
-----

The register stood at (133.2, 131.0) um and its pin at (137.2, 321.7) um,
190 um north, with the inverter at y = 199 and repeaters at y = 150, 193,
275 and 322. The inverter behind QN comes from synthesis at x1, and
placement repairs only slew and capacitance, so it stays x1 until setup
repair after the tree (97 ps into 14.3 fF here).

The pins stand where the top needs them. The window and descriptor pins of
slot j take a quarter of the 342 um east edge each, and the four valid pins
sit at its north end for the top's global route. The crossbar that feeds
all 709 matcher registers sits at mid-height (the drivers of the window and
descriptor inputs lie at a median y of 139 to 169 um by group), and the
placer left the registers there too. Their data inputs, their scan neighbours (stitched on a rough
placement that ignores the pins) and QN's load all pull that way, and
wire length does not care where along the line a register stands:

=================  ==============  ==============  =====================
Registers          Pins, y (um)    Registers, y    Distance, median/max
=================  ==============  ==============  =====================
``mat0_desc``      3 to 24         23 to 177       103 / 160 um
``mat0_window``    24 to 81        57 to 199       84 / 151 um
``mat3_window``    263 to 320      123 to 293      87 / 157 um
``mat1_valid``     322             131             191 um
``mat2_valid``     322             171             151 um
=================  ==============  ==============  =====================

The register's input side had room. The data inputs of all 709 registers
kept 596 to 885 ps (``mat1_valid`` 674 ps), against 274.5 ps from the clock
edge to the pin on the output side. The taller lane only makes the east
edge, and the distance to its ends, 14.3 um longer. The fourth route's
database is gone, so where its registers stood was not compared.

Fix
---

``port_registers.tcl`` places the register behind each output port on the
free site nearest its pin, before the chains are stitched, and holds it
there through global placement. ``release_port_registers.tcl`` hands them
back before repair. The chain stitcher now runs its rough placement when any
flop is unplaced, not only the first. The pin plan and synthesis are
unchanged, so nothing moves at the top. Moving the valid pins back to the
middle of the edge would undo the top's global route, and a larger inverter
from synthesis would still leave 190 um of wire after the register, so the
fix belongs in placement.

Trials
------

Both trials ran global and detailed placement (``3_1`` to ``3_5``) on four
threads from the sixth route's floorplan (``2_floorplan.odb`` of
``make signoff`` at c9cf4b9), with the flow's settings. Slack is from the
flow's place report, TNS and hold from the same database with placement
parasitics, and congestion from a separate global route of ``3_place.odb``
(M2 to M6, 0.25 held back on each, clock routed as a signal net).

=====================================  ============  ============  ============
Figure                                 Sixth route   ``mat*``      ``mat* ln*``
=====================================  ============  ============  ============
Registers held at their pins           0             709           717
Setup WNS at SS                        -103.5 ps     -31.8 ps      +104.8 ps
Setup TNS at SS, failing endpoints     -712 ps, 40                 0, 0
Worst endpoint                         ``mat1_valid``  ``ln2_credit``  ``scan_out[10]``
Hold WNS at SS / FF                    11.0 / -12.1  6.8 / -12.2   7.0 / -12.2
Hold TNS at FF, failing endpoints      -6.92 ns, 924               -5.94 ns, 1,070
Standard cells                         46,016        46,435        46,538
Placer's final weighted congestion     1.142         1.184         1.213
Global route extra rounds, overflow    4, 0                        3, 0
Global route wire length               685,113 um                  692,787 um
=====================================  ============  ============  ============

With the ``mat*`` registers alone, the new worst paths were the lanes'
credit outputs on the west edge, whose registers stood 30 to 50 um in from
their pins (``ln2_credit`` -31.8 ps, ``ln3_desc_credit`` -22.2 ps), so the
change takes every output port but the scan outputs. The worst hold at FF is
the SRAM write data path, as before. The 146 extra hold misses at FF are
lane input registers on ``ln*_data``, none worse than -0.5 ps.

Not checked
-----------

No clock tree, global-route repair or detailed route was run on the new
placement. Spreading the port registers along the edges changes the
extractor's tree (``extractor_clock.tcl`` and the port-skew limit), and
that is the next thing to look at. The lane and the top were not rebuilt,
and the top's routes to the unchanged pins were not rerun.
