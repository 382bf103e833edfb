Loop mends at placement
=======================

The two loop mends (an exact reach after the beat for a level whose cut is
undecided, and no slot for a header that cannot end in its beat) cost the
lane's state loop about 140 ps at placement. We tried to take that back
and, in the same round, gave chunk size lines the rate mend that TLS and
HTTP/2 headers already had. Each row below is ``make pfd_lane-place`` on
its own build, slow corner after detailed placement. The first two rows
are the earlier runs of the lane before and after the mends.

=============================  =======  ======  ========  ======  =======  =======  =======
Lane                           Commit   Cells   WNS       offset  base     reach    owed
=============================  =======  ======  ========  ======  =======  =======  =======
before the mends               8955671  65,634  -46.6     -11.9   -22.3    -4.0     -17.3
after the mends                cb99880  73,358  -172.6    -149.8  -128.3   -164.0   -142.5
done retimed, size lines       a35dfd6  84,192  -551.8    -288.4  -399.8   -251.9   +241.8
size line verdicts in scanner  3ee19fe  83,768  -374.6    -326.6  -337.7   -288.1   +202.6
reach flop takes done          variant  83,867  -373.3    -324.1  -355.7   -370.5   +314.0
=============================  =======  ======  ========  ======  =======  =======  =======

The columns after WNS are the worst slack at ``offset_q``, ``base_q``,
``reach_q`` and ``owed_q``. The lane bench at ``HEADER_SLOTS`` 1 to 3, the
cluster bench and coverage pass on both new commits.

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

Not done
--------

The resumed header's verdicts need the same treatment as the candidates':
the verdict at the resumed line's end can come from the scanner (it is one
of ``size_end``, ``extension_end`` or byte 1), and the one at its chunk's
end can be indexed by the resumed length into the verdicts shifted by that
end, so that the adder leaves the series. The registered exact reach of
every level, which would take the full-length adder off the compare of the
undecided cut, was not tried. No variant reached the slack of the lane
before the mends, and none was routed.
