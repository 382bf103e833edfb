Fifth route
===========

The fifth route is ``make signoff`` from a clean clone of commit 3b678af,
the first run of the held-beat lane with 21 scan chains, the top's link
repeaters of the record *Top link repeaters* and the supply stubs removed
before the top's detailed route. It started at 01:05 UTC on 2026-12-22 with
an empty build folder, on the Makefile's fixed thread counts. One pass takes
longer than a session on this machine, so a stop ends it part way and the
same command goes on from the last finished stage, since every stage's
stamp holds the content of its inputs.

Lane
----

Synthesis gave 65,551 cells, and placement 65,634 with 10,263 flops at
50.7% utilization. The placement report reads::

    slow: setup WNS -46.6 ps, hold WNS 19.1 ps
    fast: setup WNS 98.8 ps, hold WNS -1.2 ps

which meets the placement target of -62 ps (the fourth route's lane read
-203.7). The worst path is the ``out_desc_valid[0]`` output. After the tree
the stage report reads::

    slow: setup WNS -15.2 ps TNS -3264.8 ps, hold WNS -25.0 ps TNS -5815.3 ps
    fast: setup WNS 82.0 ps TNS 0.0 ps, hold WNS -20.9 ps TNS -5184.9 ps
    core_clk at slow: 10263 registers, arrival 317.0 to 382.9 ps, mean 344.9 ps

against -77.8 ps of setup and -8.7 ps of hold at FF in the fourth route.
Hold repair began with 7,843 endpoints below its 10 ps margin and stopped
after 909 seconds with RSZ-0064. From iteration 4,220 to its last, 8,410,
neither the worst slack (-24.96 ps on ``g_buffer[0].data_q[99]``) nor the
total changed, while the area it had added grew from 1.7% to 4.3%, and it
kept 51 hold buffers in the end. The worst setup and
hold paths both come in on ``in_data`` ports into the input buffer's
registers (g_buffer).

A look at the tree's database (a copy, timed with the lane's SDC and
placement parasitics) shows the pattern. The port budgets count from the
clock of a reference register, ``r3_chunk_end[85]``, at 246.4 ps at FF,
while entry 0's registers are clocked at 285.7 ps, behind the tree's two
delay buffers ahead of the entry's clock gate::

    in_data[99] (in)                                   247.2
    input376/Y (BUFx2, fanout 8)                       264.8
    g_buffer[0].data_q[99]/D                           270.8  arrival
    g_buffer[0].data_q[99]/CLK                         285.7
    hold slack at FF                                   -26.3

Its setup slack at SS is +114.0 ps, but ``in_data[99]`` feeds all eight
entries through the one port buffer, and ``g_buffer[7].data_q[150]`` misses
setup by 15.2 ps, so the entries' clocks spread wider than the input window
allows. Clocking the input buffer's registers near the reference, as the
extractor's ports are (``extractor_clock.tcl``), is the likely remedy; it
was not tried in this run, which went on to the lane's detailed route.

The lane's global route ended without overflow, and its detailed route
ended clean after round 5 (31,872, 5,864, 4,781, 185, 4 and 0 violations)
in 49 minutes on eight threads. The final stage's own report reads::

    slow: setup WNS -145.2 ps TNS -59459.3 ps, hold WNS -15.6 ps TNS -1126.9 ps
    fast: setup WNS 76.8 ps TNS 0.0 ps, hold WNS -14.8 ps TNS -2119.0 ps
    core_clk at slow: 10263 registers, arrival 288.0 to 365.3 ps, mean 324.6 ps

against -268.0 ps (TNS -442.7 ns) for the fourth route's lane in the same
report. The worst setup path now runs inside the state loop, from
``u_loop.started_q`` to ``u_loop.base_q[90]``, and it lost 130 ps from the
tree to the routed database (-15.2 after the tree, -107.6 at global route).
While the run went on to the extractor, a whole sign-off run of the lane
was started by hand on the same database (``--out`` of its own, with the
fourth route's pending rows). Placement, routing, DRC, LVS, equiv, bench,
gatesim, coverage and IR pass. Its misses:

* setup at SS -145.2 ps (944 of 20,809 endpoints, 54.8 ns in all), inside
  the state loop; outputs -21.1 ps on 3 endpoints; hold -24.1 ps at SS (396
  endpoints, scan inputs) and -20.2 ps at FF (442, in_data into g_buffer);
* 52 pins over the slew limit at SS (worst 0.360 ns), and one clock pin's
  slew at TT of 76.8 ps (``queue_valid[0]``, 3 pins over);
* the ``rtl`` check fails: 9,007 of 10,511 registers' next states and 30
  of 353 SRAM inputs differ from the RTL, and 229 registers of the RTL have
  no partner in the netlist (``r3_chunk_start`` and ``held_chunk_start``,
  68 bits each, the ``r3_`` and ``held_`` reach and zero bits, and a few
  bits of ``buffer_used``, ``read_pointer`` and the status event
  registers). The check passed on the fourth route's lane. Bench, gatesim
  and equiv pass on the same netlist. The missing bits are merged
  registers. Each element of ``chunk_start`` takes one of four values (its
  byte position, one or two more, or 63), so several of its six bits have
  the same function (for element 31 the values 31, 32 and 63 make bits 0 to
  4 equal). In the fourth route's RTL every stage register kept its value
  through a hold mux on its own output, so no two had the same input. Now
  that stages 2 and 3 load through clock gates, synthesis merges the equal
  bits into one flop (bits 187 to 189 and 182 to 183 are gone from the
  synthesized netlist, their neighbours remain), and the check finds no
  partner for them. That the unmatched readers then spread through the loop
  is likely but was not shown. Storing each element in the few bits that
  differ would remove the duplicates and about a third of those flops. The
  fourth route's lane left 51 undecided registers in the same check and
  none unmatched.
