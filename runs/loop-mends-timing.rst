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
mends, the rows from 831729d to 2bec9fe are the second round and the rows
from 834586d on the third, each commit holding the ones above it unless its
paragraph says otherwise.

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
main's head placed again       834586d  84,132  -274.0    -52.6   -164.1   -208.1   +304.0
own pick for each side         6a35ed7  87,543  -261.4    -123.2  -205.1   -180.8   +252.0
close offset, both reaches     b0e5deb  90,073  -364.3    -83.5   -364.3   -268.1   +287.4
start copy of the depth        9123371  88,372  -331.3    -154.5  -331.3   -196.8   +244.6
=============================  =======  ======  ========  ======  =======  =======  =======

The columns after WNS are the worst slack at ``offset_q``, ``base_q``,
``reach_q`` and ``owed_q`` (in f4aab5c the reach flops are named
``case_reach``). The lane bench at ``HEADER_SLOTS`` 1 to 3 and the lane's and
the cluster's benches pass on every commit of the table from a35dfd6 on, and
coverage on a35dfd6, 3ee19fe, ed08b15, 6a35ed7 and 9123371. ed08b15
(placement TNS -144.5 ns) was the one the second round kept, at f74eed0.
b0bc581 only rewrites one loop of it for Icarus, and equiv_simple proves the
loop unchanged, so it was not placed again then.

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

Third round
-----------

We placed main's head (834586d, the loop of ed08b15) again as the reference
of this round. It reads -274.0 ps with 84,132 cells (TNS -132.7 ns), within
6 ps of ed08b15, so differences of that size between the rows below are
placement noise. Its worst path again starts at ``depth_q``::

    u_loop.context_depth[1]$_DFFE_PP_/QN     91.5
    _071646_/Y (AOI221x1)                   491.0   pick select
    place24332/Y (BUFx6f, fanout 8)         603.0   third buffer of the select
    _076288_/Y (OR4x1)                      758.0   candidate picked
    _082300_/Y (AO32x1)                    1277.0   done
    loop_fresh$_SDFFE_PP1P_/D              1456.0   slack -274.0

Of its 1,456 ps, 92 ps are the clock to output of ``depth_q``, 856 ps the
delay of 23 logic cells, 461 ps the 12 buffers that placement added
and 47 ps the wire between pins. The buffers are where the wire and the
fanout show up: in ed08b15 the same path has 402 ps of buffers and 149 ps of
wire and runs 625 um (Manhattan, cell to cell) across a lane that is 110 um
wide and 258 um tall. One select bit of its candidate pick drives 81 gates
through four levels of buffers, spread over 60 um in x and 100 um in y.

The placement picture shows why. The loop's state flops sit in the south
third of the lane (y below 80 um), beside the stack SRAMs' read registers
(``saved_*``) and the write-back queue, which lie along the two stack macros
on the west edge. The stage 3 and held candidate registers that the pick
reads, about 5,000 flops, fill the middle (y 80 to 180 um), and the ingress
buffer the north. ``out_valid`` and ``out_desc`` sit near their east pins at
y 176 to 209 um. The worst path of ed08b15 climbs from the start logic
(y 43 um) to the select's buffers (y 172 um), comes back to the pick
(y 130 um), goes down to the hop (y 20 um) and up again to ``out_valid``
(y 192 um). No macro lies between the loop's cells, so the spread comes
from the loop's loads at both ends rather than from the floorplan. Moving
the lane's output pins south would shorten only the last leg from ``done``
to ``out_valid`` (170 um, two buffers), and those pins are placed for the
extractor's side at the top, so we tried no floorplan measure.

6a35ed7 gives each side of the first slot its own candidate pick, selected
by that side's own start (the beat's position, or the innermost close).
Before, one pick served both sides, and its select waited for ``payload``,
which settles at about 430 ps, and drove the 69 bits of the length pick as
well as the 43 bits of the hop. ``payload`` now steers only the length pick,
through 32 muxes after the two selects. The lane places at -261.4 ps (TNS
-114.5 ns), 12.6 ps better than main's head, and ``reach_q`` improves by
27 ps, but the second pick adds 3,400 cells and ``offset_q`` loses 70 ps.
Its worst path no longer goes through a pick select; it starts at
``depth_q`` again and takes a detour of about 80 um north and back in the
start logic before the hop.

b0e5deb decodes the close offset from both reaches that an undecided level
can take, its own and its parent's, while they are compared, so that the
compare selects one-hot values. This was to take a 7-bit compare out
of the select, but the two decoders and their selects add 2,500 cells, and
the lane places at -364.3 ps, worst at ``base_q`` and ``header_q``. It is
reverted in fa6540f.

9123371 gives the start logic a copy of the depth flops of its own, so that
the write-back and the next-state selects would not load the flop where the
worst paths begin. Synthesis merged the copy with ``depth_q`` all the same
(10,565 flops, as in 6a35ed7), so this row is 6a35ed7's loop in another
netlist (829 more cells from a different mapping). It places at -331.3 ps,
70 ps worse than 6a35ed7. Placements of one loop therefore spread by about
70 ps, more than the 12.6 ps that 6a35ed7 gains over main's head, so that
gain is not shown to be real. 1ae87cc returns to 6a35ed7, which placed
best. The main line keeps ed08b15's loop, because 6a35ed7's gain lies
within that spread and it costs 3,400 cells, so the third round's commits
are merged for this record only.

Fourth round
------------

This round kept the RTL of main's head (39a47b5, the loop of ed08b15) and
looked for a better placement of the same netlist.

We first measured the spread. Two clean builds of 39a47b5 place exactly
alike (-274.0 ps, TNS -132.7 ns, 84,132 cells, the same worst path as
834586d), so the flow itself is deterministic. The global placer takes no
seed, so we varied its starting point instead: the same floorplan placed
with one more conjugate gradient step in the initial placement
(``-initial_place_max_iter 21`` against the default 20), which should not
matter, reads -302.9 ps and TNS -180.7 ns. A placement measure therefore
has to gain clearly more than 30 ps on one placement before it counts.

==========================  ======  ======  ========  ==========  =======
Placement                   Cells   WNS     TNS (ns)  worst (um)  buffers
==========================  ======  ======  ========  ==========  =======
clean build                 84,132  -274.0  -132.7    291         461
clean build again           84,132  -274.0  -132.7    291         461
initial placement 21 steps  84,031  -302.9  -180.7    428         410
loop band, y 88 to 96 um    88,435  -526.7
net weights 5 on 5%         84,132  -274.0  -132.7    291         461
==========================  ======  ======  ========  ==========  =======

The worst path's length is Manhattan from cell to cell, and the last column
is the delay in ps of the buffers that placement added on it.

All of the worst 200 endpoint paths of the clean build start at the loop's
state flops (``u_loop.*``), and 184 of them end there too, with 8 at
``loop_fresh`` and the ``loop_held`` copies and 6 at output registers.
Their median length is 272 um and buffers take a median 30% of their delay.
The flops of the placement lie as follows (x and y of the 10th, 50th and
90th percentile, in um)::

    group              flops   x                  y
    r3_* candidates    2,517   32.4  59.1 100.1   105.4 148.9 185.4
    held_* candidates  2,490   40.0  64.0 100.8    99.8 141.9 174.6
    write-back queue     609   21.7  25.2  89.2    23.1  80.3 165.6
    loop state           600   30.8  51.9  79.8    20.1  49.0  81.1
    saved_* (SRAM read)  365   28.0  37.7  74.8    25.2  63.9  86.0
    loop_fresh, held       8   60.7  71.6  87.5    87.1  91.4 124.3

The worst path goes from ``depth_q`` (y 48 um) through the start logic to
the pick select at y 90 to 113 um, where its buffers fan out to the pick at
y 102 um, then down to the hop and ``done`` at y 50 to 60 um and up again
to ``loop_fresh`` at y 91 um. Each of these legs is 40 to 60 um long and
carries one or two buffers. In the perturbed placement the same start
logic leads to ``position_q``, whose last leg climbs to y 161 um and comes
back to the flop at y 72 um (428 um in all).

The one-cycle fan-in of the loop's 605 state flops holds 39,830 cells,
since it reaches back through the held/stage 3 selects into the candidate
registers, so a fence around the loop with all it reads would hold half of
the lane. In OpenROAD's global placement a region is a fence for every
other cell as well, so a region of the state flops alone keeps the loop's
own gates out of it. We therefore tried a narrow band (y 88 to 96 um,
x 30 to 100 um) for the state flops between the candidate pick and the hop,
removed again before resizing (f589bfb, reverted in 4aedca6). As a separate
trial we asked for stronger timing-driven net weights
(``-timing_driven_net_weight_max 5 -timing_driven_nets_percentage 5``
against 1.9 and 10), because the worst paths all lie in this one loop.

The band placed at -526.7 ps with 88,435 cells. Its global placement ended
with 15.2% of the gcells overflowed against 7.3% without it, and its worst
path now runs from the write-back queue (``g_queue[0].context_q``) into the
stack SRAM, since the state flops were pulled away from the queue and the
read registers on the west side. The net weight trial placed exactly like
the clean build, cell for cell, so at this OpenROAD version those two
options did not change the placement. We did not find out why.

Nothing was routed, and no measure was placed twice, since neither came
near the spread in its favour. The pins and macros were not moved, and the
RTL was not changed.

Fifth round
-----------

This round started again from main's head (ca1db81, the loop of ed08b15)
and worked on the start logic, where all of the worst 200 paths of main's
head begin. Each variant was placed twice: as built, and with the global
placer's initial placement one step longer or shorter. The initial
placement of main's head and of most variants runs into its limit of 20
conjugate gradient steps, and for those the second placement took 21 steps,
as in the fourth round. That of 8af75f3 converges after 16 steps, so 21
steps repeated its first placement cell for cell (-244.8 ps), and its
second placement stops after 15 steps instead. We placed main's head with
15 steps as well, so that this second placement has a reference with the
same setting.

=============================  =======  ======  ========  ======  =======  =======  =======  ========================
Lane                           Commit   Cells   WNS       offset  base     reach    owed     second placement
=============================  =======  ======  ========  ======  =======  =======  =======  ========================
main's head (fourth round)     39a47b5  84,132  -274.0    -52.6   -164.1   -208.1   +304.0   -302.9 (21), -292.6 (15)
start copies, one-hot depth    8af75f3  84,796  -244.8    -88.6   -205.7   -188.4   +285.4   -248.2 (15 steps)
select decoded for each form   fd3cc07  85,647  -312.4    -42.2   -216.2   -196.4   +292.6   -407.3 (21 steps)
payload from flops             189ff2d  85,207  -346.6    -69.3   -145.3   -227.8   +308.6   -346.4 (21 steps)
end verdicts per offset        e53341f  87,528  -340.8    -131.8  -229.3   -228.4   +266.3   -323.3 (21 steps)
=============================  =======  ======  ========  ======  =======  =======  =======  ========================

The columns are those of the first table. The last one gives the WNS of the
second placement and its number of initial placement steps. TNS was
-109.1 ns and -96.5 ns for 8af75f3 (-132.7 ns for main's head) and
-147.8 ns and -176.2 ns for fd3cc07, -118.7 ns for 189ff2d and -163.9 ns
for e53341f (first placements). The lane bench at ``HEADER_SLOTS`` 1
to 3, the lane's and the cluster's benches, the known misses
(``held_latency`` still 26 cycles) and coverage (lane 99.3% of lines and
branches, cluster 99.5%) pass on every row.

In main's head, each of the three low bits of ``depth_q`` drives 29 to 46
gates through a BUFx3 and a BUFx10, since the write-back, the next-state selects and the start logic
all read it, and the start logic decodes it before the cascade of closes,
the reach select and the payload compare. 8af75f3 adds a one-hot depth
register beside ``depth_q`` (eight flops, depth 0 when none is set, so that
zeros at power-up agree with ``depth_q``) and gives the start logic inverted
copies of ``done_q`` (``unfinished_q``), ``line_pending_q``
(``line_kept_q``) and ``loop_first_cycle`` (``loop_later_cycle``). The
cascade, the closed levels' reach and encoding and the payload become
AND-OR terms of flops, and the innermost reach is selected by the depth
before the copy of ``done_q`` picks one of its two forms, so that the copy
selects 7 bits. All of them survive synthesis (the one-hot bits drive 17 to
30 gates, ``unfinished_q`` 8, ``line_kept_q`` 38 and ``loop_later_cycle``
15). The paths from ``line_pending_q`` and ``loop_first_cycle`` left the
worst 200, which now start at ``depth_hot_q`` (112) and ``reach_after_q``
(88), and the lane places at -244.8 ps and -248.2 ps, 664 cells more::

    u_loop.depth_hot_q[3]$_DFF_P_/QN      90.0
    _070844_/Y (NAND3x1)                 264.2   depth against the levels
    _071389_/Y (AOI21x1)                 482.2   position of the candidate select
    _071862_/Y (AND3x2, fanout 11)       599.3   candidate select
    _079088_/Y (AND4x1)                  760.6   candidate picked
    _088581_/Y (AOI21x1)                1273.4   position after the last slot
    u_loop.line_select_q[12]$_SDFF_PP0_/D 1417.0  slack -244.8

The fan-in of the gates on this path shows that synthesis folded the two
decoders of the first slot's candidate select into one decoder behind the
payload select, so the payload (the one-hot depth against the levels) and,
on the second group, the undecided compare of ``reach_after_q`` stand in
front of the decoder. fd3cc07 decodes each form of the innermost reach
(within the beat, after it, and the parent's for an undecided level) and
the beat's position on their own and writes the compare, the payload and the
source select after them as AND-OR terms. It adds 851 cells and places at
-312.4 ps and -407.3 ps. Its decoders sit about 30 um west of the candidate
pick, and the leg from them to the pick takes 68 ps on the worst path.
189ff2d keeps that select and also registers depth 0 and whether the depth
is the bottom level (``depth_nonzero_q`` and ``level_above_q``, inverted so
that zeros read as depth 0 at level 0), which takes the payload compare off
the select. It places at -346.6 ps and -346.4 ps. 7c29b16 returns the start
logic to 8af75f3's.

In the second group of 8af75f3 (from ``reach_after_q``) the first gates
after the candidate pick compare the picked end of a size line with the
count (their fan-in holds ``r3_count`` and ``held_count``). On the worst
group the first gate after the pick is an equality with the innermost reach
instead (``chunk_reach`` and ``reach_after_q`` in its fan-in, no count).
e53341f forms four verdicts of each size line candidate's end against the
count before the pick (room for a TLS header, room for an HTTP/2 header,
inside the beat, and a window past the beat), and the slots pick them with
the candidate's other fields. The hop then compares only the outer reach
after the pick. This adds 1,505 cells at synthesis to 8af75f3 and 2,732
placed, and the lane places at -340.8 ps and -323.3 ps. Its worst paths
still start at ``depth_hot_q`` and ``reach_after_q`` and end at
``header_q`` and ``out_valid``.

No variant beats main's head by clearly more than 30 ps on both placements.
8af75f3 comes closest: 29.2 ps better as built and 44.4 ps better than
main's head at 15 steps, with 664 more cells and 23 ns less TNS. Two flops
on top of fd3cc07's select moved WNS by 34 ps, and fd3cc07's two placements
differ by 95 ps, so differences of this size between netlists of one loop
remain placement noise. The branch therefore returns the loop to ed08b15's
form (1dcb78d). 8af75f3 is the form to take up if a later change makes
room for it.

The start module of 8af75f3 and 189ff2d is proven equal to main's under
the one-hot depth by a SAT miter of ``pfd_lane_start`` (depth at most 8),
and the whole loop of 189ff2d, which holds the changes of 8af75f3 and
fd3cc07, by a SAT miter at ``HEADER_SLOTS`` = 1 in which every flop is a
free input, the new flops are tied to their invariants (one-hot depth,
``unfinished_q`` = not ``done_q``, and so on) and every output and next
state is compared, under depth at most levels at most 8 and a count of at
most 32. The hop of e53341f is proven equal to main's by a SAT miter with a
one-hot candidate select. Each miter fails on a copy with one bit of the
change altered. The loop miter was not run at ``HEADER_SLOTS`` = 2 to the
end, and nothing was routed.

What is left
------------

The loop misses the specification's placement limit of -62 ps by about
200 ps, and 6a35ed7 stands some 12,500 cells above the 75,000 aimed at.
Two placements of the same loop differed by 70 ps, so a variant must gain
well beyond that, or be placed more than once, before it counts. Synthesis
alone did not predict the order at placement, where every variant that added
thousands of cells lost, so a change is worth placing only if it adds few
cells. Buffers take about a third of the worst paths, and the loop's cells
are spread over 170 um of the lane's height between the SRAM side and the
candidate registers, so moving the loop's state next to the candidate
registers would shorten more than any change to the pick. Inverted copies
and a one-hot form of a state flop survive synthesis (8af75f3), but they
gained 29 and 44 ps on its two placements, at the edge of the spread, and
the count verdicts for every offset cost 1,500 cells and lost. What stays
in front of the pick is the compare of an undecided level's reach, and
after it the select's fan-out of about 112 gates a bit and the legs between
the loop's flops and the candidate registers. Nothing was routed.
