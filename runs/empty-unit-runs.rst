Empty unit runs
===============

At ``HEADER_SLOTS`` = 1 the state loop took one header or size line a
cycle, and the descriptor of a first window was made only in the cycle in
which the loop took that window's header. Every empty unit in front of the
window therefore delayed it by a cycle, and the bench's ``front_latency``
case read 23 cycles behind eight empty size lines, 22 behind seven and 21
behind six, against 20.

The mend (0c7a41e) keeps the loop as it was and folds each run of empty
units at one level into one candidate in scanner B. An empty TLS or HTTP/2
header takes the end of its run as its reach, and an empty size line takes
the end of its run as its end. The hop stops a zero TLS or HTTP/2 candidate
at its reach, and a close inside a run counts a length error only where it
cuts one of the run's headers, which for size lines a new scanner table
(``line_busy``) marks. In the loop itself only the table's port and its
connection to the hops are new. ``front_latency`` now reads 18 cycles for
every shape, and so do the new cases ``front_nested`` and ``front_closes``.

Cost
----

We synthesized the lane before and after with ``make pfd_lane-synth`` and
timed both netlists in OpenSTA at SS with ideal clocks and the lane's own
functional SDC (5% OCV, 38 ps uncertainty, ``scan_en`` and ``test_mode`` at
0). From ``synth_stat.txt``::

    450cd0f    76376 1.28E+04 cells    Chip area for module '\pfd_lane': 12771.679940
    0c7a41e    79287 1.31E+04 cells    Chip area for module '\pfd_lane': 13060.247300

=======================================  ===========  ===========
Lane, synthesized                        450cd0f      0c7a41e
=======================================  ===========  ===========
Cells                                    76,376       79,287
Flops and clock gates                    10,582       10,648
Cell area (um2)                          12,772       13,060
Worst path into the loop's state (ps)    +90.0        +93.4
50th worst loop endpoint (ps)            +127.8       +107.9
200th worst loop endpoint (ps)           +142.9       +119.3
Worst path from ``position_q`` (ps)      +181.6       +149.4
Worst path into scanner B's r3 (ps)      +124.7       +123.3
Worst path of the lane (ps)              +51.3        +20.8
=======================================  ===========  ===========

The worst loop path is ``line_select_q`` into ``header_q`` before and
``reach_after_q`` into ``header_q`` after. Many loop endpoints lose about
20 ps, but so does ``done_q`` into ``base_q`` (+125.0 to +101.0 ps), whose
logic the mend does not touch, and the lane's worst path, from the input
buffer's read pointer to the SRAM address pins, moves by 30 ps with no
change of its RTL. Part of the loss is therefore the mapping's spread. The
part that is not is the paths from the slot's position: the TLS and HTTP/2
header ends now come from the candidate pick, like a size line's, instead
of an adder on the position. The 66 new flops are ``line_busy`` in stage 3
and in the held copy. The other new cells are the folds in scanner B and the
hops' close compares, which we did not count apart.

Not run
-------

Placement was not run, so what the loop loses at placement is not known.
At the synthesized netlist the worst loop path is no worse, and the paths
from the position lose about 30 ps. Hold was not timed, and the extractor
and the top were not synthesized again, since their RTL is unchanged.
