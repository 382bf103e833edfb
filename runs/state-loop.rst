State loop of the lane
======================

The loop takes a beat's unit boundaries, subtracts the consumed bytes from
every open level, closes and opens levels and emits descriptors, all in one
cycle. These figures come from a quick estimate, not from the flow: Yosys
with ``read_slang`` and the LVT Liberty at SS, then OpenROAD with an ideal
clock and 38 ps of uncertainty. The flow's first placement showed that the
estimate misses the wires (see the record of the first placement).

Choice of HEADER_SLOTS
----------------------

==============  ======  =====  ===========================
HEADER_SLOTS    Cells   Flops  Loop, flop to flop
==============  ======  =====  ===========================
1               38,985  7,766  1.71 ns
2               43,855  7,785  2.43 ns
3               49,012  7,802  about 3.3 ns (older RTL)
==============  ======  =====  ===========================

No value closed, and 1 was the nearest to closing and to 21,000 cells, so
the lane takes one unit boundary a beat. Full rate then holds for units of
32 bytes or more, which the requirements accept.

Restructuring
-------------

The worst path ran from ``depth_q`` through the start logic, the slot and its
``done`` into ``next_owed``. The loop was then cut down step by step, with the
lane held equal to the reference model on every harness suite and every case
after each step.

==============================================================  ==========  ==========
Change                                                          Loop alone  Whole lane
==============================================================  ==========  ==========
Starting point                                                  1,725 ps    1,692 ps
Close cascade from per-level same-end flags                     1,603 ps
First slot formed at the beat position and at the inner close   1,492 ps
Opened window ends and continuation bits settle next cycle      1,515 ps
Header kinds decided side by side                               1,491 ps    1,600 ps
Length fields picked once per slot                              1,472 ps    1,459 ps
Credits charged from the registered send                                    1,361 ps
Close compare split, one-hot select                             1,355 ps    1,371 ps
Next-beat values formed in the hop                              1,337 ps
Pending cut steers the reach after the compare                  1,256 ps    1,266 ps
==============================================================  ==========  ==========

Registering the innermost reach made the loop slower (1,595 ps) and was
taken out again. The longest generic path fell from 48 to 37 levels, and the
lane has 39,676 cells and 7,784 flops. The worst endpoints are ``owing_q``
and ``buffer_used`` (-62 ps in the estimate), then ``reach_q``, ``offset_q``
and ``dropping``, all waiting on the slot's ``done``. The next step is to
precompute the compares against the beat's byte count in scanner B, so that
``done`` does not wait on them. The placed figure of this version is in the
runs table.

Second round, not taken
-----------------------

A second round moved the compares of every header's reach against the beat's
byte count into scanner B (seven bits per byte offset, registered), and
selected each level's compare by depth instead of comparing after the depth
select. Every harness suite, every case and the cluster bench still passed,
with the same throughput, but the gain did not pay for itself:

=======================  =============  ==============
Estimate                 Committed      Second round
=======================  =============  ==============
Whole lane, flop to flop 1,266 ps       1,250 ps
Whole lane, cells        39,676         44,685
Loop alone               1,256 ps       1,294 ps
=======================  =============  ==============

Small changes to the RTL move this estimate by up to 60 ps, so 16 ps is
within its noise, and each lane grew by 5,000 cells. The round was left out.
Two of its ideas are worth keeping for the next attempt: replacing the input
buffer's up-down count with read and write pointers (Yosys shares the count
into one adder after the pop, which puts it on the loop), and keeping depth
decodes in their own flops. The worst endpoints were ``reach_q``,
``buffer_used``, ``offset_q`` and ``read_pointer``, all behind ``done``.
