Loop mends at placement
=======================

The two loop mends (an exact reach after the beat for a level whose cut is
undecided, and no slot for a header that cannot end in its beat) cost the
lane's state loop about 140 ps at placement. We tried to take that back
and, in the same round, gave chunk size lines the rate mend that TLS and
HTTP/2 headers already had. A second round then reworked the loop's RTL
against the placed paths of 3ee19fe. Each row below is ``make
pfd_lane-place`` on its own build, slow corner after detailed placement.
The first two rows are the earlier runs of the lane before and after the
mends, and the rows from 831729d on are the second round, each commit
holding the ones above it unless its paragraph says otherwise.

=============================  =======  ======  ========  ======  =======  =======  =======
Lane                           Commit   Cells   WNS       offset  base     reach    owed
=============================  =======  ======  ========  ======  =======  =======  =======
before the mends               8955671  65,634  -46.6     -11.9   -22.3    -4.0     -17.3
after the mends                cb99880  73,358  -172.6    -149.8  -128.3   -164.0   -142.5
done retimed, size lines       a35dfd6  84,192  -551.8    -288.4  -399.8   -251.9   +241.8
size line verdicts in scanner  3ee19fe  83,768  -374.6    -326.6  -337.7   -288.1   +202.6
reach flop takes done          variant  83,867  -373.3    -324.1  -355.7   -370.5   +314.0
resumed header per source      831729d  86,946  -331.6    -305.3  -301.3   -299.6   +278.5
nearer reach at next start     12fcb7b  83,660  -301.2    -221.6  -246.7   -239.7   +304.3
resumed header for each kind   98691ad  87,058  -340.1    -297.6  -290.5   -234.2   +371.5
header after last slot held    f9be70a  89,513  -424.4    -417.5  -416.9   -370.3   +263.6
four resume sources, cut held  1a02c7a  89,761  -319.8    -226.2  -240.3   -267.3   +212.9
start for both beats           f4aab5c  93,849  -340.7    -77.9   -202.7   -306.4   +286.6
12fcb7b, done off, cut held    ed08b15  83,366  -268.5    -64.5   -208.6   -206.0   +279.7
nearer parent found by slot    2bec9fe  87,011  -306.5    -177.6  -207.1   -244.0   +223.7
=============================  =======  ======  ========  ======  =======  =======  =======

The columns after WNS are the worst slack at ``offset_q``, ``base_q``,
``reach_q`` and ``owed_q`` (in f4aab5c the reach flops are named
``case_reach``). The lane bench at ``HEADER_SLOTS`` 1 to 3 and the lane's and
the cluster's benches pass on every commit of the table from a35dfd6 on, and
coverage on a35dfd6, 3ee19fe and ed08b15. ed08b15 (placement TNS -144.5 ns)
is the one the branch keeps, at f74eed0. b0bc581 only rewrites one loop of
it for Icarus, and equiv_simple proves the loop unchanged, so it was not
placed again.

Where the time goes
-------------------

Taking ``done`` off the data inputs of the loop's wide flops (154d487) does
what it should where nothing else changed. ``owed_q`` went from -142.5 ps to
+202.6 ps, since its only late input was ``done``. It did not help the
other groups, because the size line mend made the slot path itself longer.
The last row keeps the reach flop with ``done`` on its data input (a
variant of 3ee19fe, not committed). It places within 2 ps of the committed
form, so the select of the registered ``done`` in front of the innermost
reach neither costs nor gains at this stage, and ``reach_q`` gets worse
without it.

In a35dfd6 the loop looked up each candidate's size line verdict from its
own inputs. Those come through the held/stage 3 select, whose select
(``loop_held``, merged with ``started_q``) drives about 2,400 flops of
muxes and arrives after 525 ps, and the lookups added a 32:1 select on top
of that::

    u_loop.started_q$_SDFFE_PP0P_/QN    65.2  u_loop.started_q
    place33580/Y                       525.0  u_loop.started_q
    _069636_/Y                         559.4  held_chunk_kind u_loop.started_q
    ...
    u_loop.started_q$_SDFFE_PP0P_/D   1627.0

The partial size line after the last slot was also picked by the stop
position into the header flops, which put ``context_header`` at -551.8 ps.

3ee19fe moves the verdicts into scanner B and reads the partial line from
the held copy in the next cycle (67287a3), which takes ``context_header``
off the top. The worst paths now start at ``use_saved``, reach the encoding
code at about 465 ps and go through the resumed header. Its verdicts at the
resumed line's end and at its chunk's end are still looked up in the loop,
after ``resume_reach`` has been formed, which is a second select in front
of ``done``::

    use_saved$_SDFFE_PP0P_/QN           64.8
    _071775_/Y                         465.4  u_loop.context_depth u_loop.context_program use_saved
    _077547_/Y                         632.1  ... u_loop.header_q u_loop.line_pending_q u_loop.position_q
    place20258/Y                      1113.1
    _094864_/Y                        1199.4  ... u_loop.base_q u_loop.offset_q u_loop.length_shift_q
    u_loop.reach_after_q[36]$_DFF_P_/D 1550.5

The lane also grew by about 10,000 cells against the placed lane after the
mends, most of it in the per-level lookups and their selects.

Second round
------------

In 3ee19fe the worst paths began at ``use_saved`` (-374.6 ps), at the size
line pick's ``position_q`` (-359.2 ps) and at ``done_q`` (-313.6 ps), and
nearly every loop endpoint sat between -280 and -375 ps. From 12fcb7b on,
synthesis alone (slow corner, ideal wires, 1_synth.odb) served as a quicker
first check, with the loop's worst endpoint some 320 to 400 ps better there
than after placement.

831729d forms the resumed header for the own state and the context
register side by side and selects it by ``use_saved`` at the end, as the
start logic already was. Its size line verdict at the unit's end indexes the
verdicts moved down by the header's end with the length, so the reach adder
is off the lookup. The hop compares an undecided unit's reach with the
parent's length from the beat's start instead of both reaches after the
beat. The same commit sets 22 scan chains. The five ``loop_held`` copies of
this commit were merged into one flop by synthesis (a vector in one
``always_ff``), so they did nothing until 12fcb7b made them separate blocks.

12fcb7b leaves an undecided level's reach after the beat at its own unit's
and takes the nearer of it and its parent's at the next beat's start, where
both are flops, so ``far_next`` leaves the hop. The size line pick takes a
one-hot position from flops of its own. This gave -301.2 ps, and its worst
endpoints were the registers that still took ``done``::

    loop_fresh*                  -301.2
    u_loop.header_q*             -299.4
    u_loop.owing_q*              -280.2
    u_loop.window_q*             -267.6

98691ad, f9be70a, 1a02c7a and f4aab5c restructured the resumed header (one
case for each kind of header, then one copy for each of its four sources),
formed the header after the last slot from the held beat in the next cycle,
and formed the own start for the beat going on and for the next beat. The
resumed header's forms are proven equal to the first one by a SAT miter of
``pfd_lane_resume``, and the two starts by ``equiv_simple`` of the whole
loop. At synthesis the loop's worst endpoint went from +76.9 ps (12fcb7b) to
+58.9 ps (98691ad) and +115.6 ps (5503919, which is f9be70a with ``done``
off its registers), but these commits added 3,000 to 10,000 cells and none
placed better than 12fcb7b. 5503919 was stopped in global placement once
f9be70a's result came in, and d7c513e was placed only with 1a02c7a on top. f9be70a also let the first slot's candidate pick
take its select from the one-hot position flops. The placer then put those
flops among the pick's loads, about 112 for each bit, and the decode of the
last slot's stop position in front of them became the worst path (-424.4 ps
from ``done_q``), which 1a02c7a took back.

768ac3d returns the loop to 12fcb7b, and ed08b15 adds the two changes that
cost few cells: ``done`` comes off the owing, continuation, window and shift
registers (each keeps the values within and after the beat, or the beat's
count, and ``done_q`` picks in the next cycle), and a unit cut to its parent
writes its own length to the length flops while ``cut_q`` tells the next
cycle's full length to take the reach flop instead. That placed at -268.5 ps
with 83,366 cells. 2bec9fe again let the slot find the nearer parent (a
``far_length`` compare in front of the hop, a select at the next start) and
placed 38 ps worse, so f74eed0 reverts it.

In ed08b15 the worst path runs from ``depth_q`` through the start logic into
the first slot's candidate pick, whose one-hot select is buffered to its
loads, then through the hop to ``done`` and ``out_valid``::

    u_loop.context_depth[1]$_DFFE_PP_/QN   115.9
    _073785_/Y (AND2x2)                    539.6
    place22641/Y (BUFx5, fanout 16)        774.1
    _076485_/Y (NOR3x1)                    995.8
    _083647_/Y (AOI221x1)                 1265.1
    out_valid$_SDFF_PP0_/D                1452.5   slack -268.5

What is left
------------

The loop misses the specification's placement limit of -62 ps by about
207 ps, and the cells stand some 8,400 above the 75,000 aimed at. Synthesis
alone did not predict the order at placement, where every variant that added
thousands of cells lost, so a change is worth placing only if it adds few
cells. The select of the first slot's candidate pick takes about 235 ps from
its decode to the pick (four buffers for about 112 loads a bit), which
copies of its decode for groups of candidate fields could cut. The hop still
compares each picked candidate with the count after the pick; the scanner
could give those compares for every offset. Nothing was routed.
