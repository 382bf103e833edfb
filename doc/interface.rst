=============
PFD interface
=============

``pfd_cluster`` takes segments on four ingress streams, sends field windows
on four matcher slots and is configured and observed through an AXI4-Lite
slave. This document gives what can be seen at its ports, and it is the
reference for the testbench. The decoding that links the windows to the
segments is defined in *Protocol field decoder cluster (PFD)*, sections
"Decoding" and "Windows and descriptors".

Ports
=====

Budgets are the delays outside the cluster, from the clock edge at the far
flop to the pin, or from the pin to the far flop. Inputs and outputs on
``core_clk`` are sampled and driven on its rising edge, those on ``axi_clk``
on the rising edge of ``axi_clk``.

Ingress, west edge, for each stream ``k`` = 0 to 3:

====================  ===  =====  ========  ======  =====================================================
Port                  Dir  Width  Clock     Budget  Meaning
====================  ===  =====  ========  ======  =====================================================
``ing{k}_valid``      in   1      core_clk  0.56    a beat is offered
``ing{k}_ready``      out  1      core_clk  0.56    the cluster takes the offered beat at this edge
``ing{k}_data``       in   256    core_clk  0.56    beat bytes, byte 0 in bits [7:0]
``ing{k}_first``      in   1      core_clk  0.56    first beat of a segment
``ing{k}_last``       in   1      core_clk  0.56    last beat of a segment
``ing{k}_bytes``      in   5      core_clk  0.56    valid bytes minus one, read on a last beat
``ing{k}_handle``     in   16     core_clk  0.56    flow handle, read on a first beat
``ing{k}_open``       in   1      core_clk  0.56    the segment starts a new flow, read on a first beat
``ing{k}_program``    in   24     core_clk  0.56    encoding program, read on a first beat with ``open``
====================  ===  =====  ========  ======  =====================================================

Matcher link, east edge, for each slot ``j`` = 0 to 3:

====================  ===  =====  ========  ======  =====================================================
Port                  Dir  Width  Clock     Budget  Meaning
====================  ===  =====  ========  ======  =====================================================
``mat{j}_valid``      out  1      core_clk  0.815   a window is sent on slot ``j`` in this cycle
``mat{j}_window``     out  128    core_clk  0.815   window bytes, byte 0 in bits [7:0], zero past its length
``mat{j}_desc``       out  48     core_clk  0.815   window descriptor
``mat{j}_credit``     in   1      core_clk  0.815   one credit returned to slot ``j``
``mat_active``        out  1      core_clk  0.815   the window slots are out of reset
====================  ===  =====  ========  ======  =====================================================

AXI4-Lite and interrupt, north edge:

===================  ===  =====  =======  ======  ==========================================
Port                 Dir  Width  Clock    Budget  Meaning
===================  ===  =====  =======  ======  ==========================================
``axi_awaddr``       in   12     axi_clk  1.25    write address (byte address)
``axi_awvalid``      in   1      axi_clk  1.25    write address valid
``axi_awready``      out  1      axi_clk  1.25    write address taken
``axi_wdata``        in   32     axi_clk  1.25    write data
``axi_wstrb``        in   4      axi_clk  1.25    byte strobes of the write data
``axi_wvalid``       in   1      axi_clk  1.25    write data valid
``axi_wready``       out  1      axi_clk  1.25    write data taken
``axi_bresp``        out  2      axi_clk  1.25    write response, always OKAY (0)
``axi_bvalid``       out  1      axi_clk  1.25    write response valid
``axi_bready``       in   1      axi_clk  1.25    write response taken
``axi_araddr``       in   12     axi_clk  1.25    read address (byte address)
``axi_arvalid``      in   1      axi_clk  1.25    read address valid
``axi_arready``      out  1      axi_clk  1.25    read address taken
``axi_rdata``        out  32     axi_clk  1.25    read data
``axi_rresp``        out  2      axi_clk  1.25    read response, always OKAY (0)
``axi_rvalid``       out  1      axi_clk  1.25    read data valid
``axi_rready``       in   1      axi_clk  1.25    read data taken
``irq``              out  1      axi_clk  1.25    interrupt, active high
===================  ===  =====  =======  ======  ==========================================

Clocks, resets and test, south edge:

===================  ===  =====  =========================================================
Port                 Dir  Width  Meaning
===================  ===  =====  =========================================================
``core_clk``         in   1      core clock, 1.25 ns (10 ns in shift)
``axi_clk``          in   1      AXI clock, 2.5 ns, rising edges on every other core edge
``core_rst_n``       in   1      core reset, active low, asynchronous to the cluster
``axi_rst_n``        in   1      AXI reset, active low, asynchronous to the cluster
``scan_en``          in   1      scan shift enable, 0 in function
``test_mode``        in   1      1 during scan test, 0 in function
``scan_in``          in   136    scan chain inputs
``scan_out``         out  136    scan chain outputs
===================  ===  =====  =========================================================

Scan bits [21:0] are the top's 22 chains, bits [22+22k+21:22+22k] the 22
chains of lane ``k`` and bits [135:110] the extractor's 26 chains. The chains
invert, because the kit's scan flop has only an inverting output.

Ingress streams
===============

A beat is transferred at a rising edge of ``core_clk`` at which
``ing{k}_valid`` and ``ing{k}_ready`` are both 1. The source holds an offered
beat unchanged until it is transferred. ``ing{k}_ready`` comes from a
register and can fall whenever the cluster's buffers fill. A stream with
``ready`` at 1 takes one beat a cycle.

A segment is a run of beats from one with ``first`` to one with ``last`` (both
on a one-beat segment), transferred in order on one stream without beats of
another segment in between. It has at most 64 beats. Every beat but the last
carries 32 bytes, and the last carries ``bytes + 1``. Bytes above that are
ignored, as are ``handle``, ``open`` and ``program`` on beats other than the
first and ``program`` on a first beat without ``open``. The segments of one
flow must all come on one stream, since the cluster keeps order only within a
stream.

The handle's bits [1:0] select the lane. Each lane takes one beat a cycle from
one stream at a time. A lane that is free is granted to the next stream that
wants it in the round-robin order 0, 1, 2, 3 after the last stream granted
that lane (stream 0 first after a core reset), and the stream keeps the lane
until its segment's last beat has passed. A stream waiting for a busy
lane holds its later segments too, so a stream's segments reach their lanes
in order. For example, when streams 0 to 3 all send back-to-back segments to
lane 2, the lane takes one segment from each in the order 0, 1, 2, 3, 0, 1
and so on.

Matcher link
============

A window is sent by setting ``mat{j}_valid`` for one cycle with the window
and its descriptor. The descriptor's layout and the window's contents are
those of *Protocol field decoder cluster (PFD)*, section "Windows and
descriptors".

Every slot has a credit counter, which is 0 after a core reset. Each cycle in
which ``mat{j}_credit`` is 1 adds one credit, and each window sent on slot
``j`` takes one. A slot sends only while it holds a credit. A slot holds at
most 255 credits, so a matcher must never have more than 255 grants
outstanding on it.

``mat_active`` is 1 while the window slots are out of reset. When it falls, the
matchers take back every credit they have granted, and when it rises they
grant their free entries again. ``mat{j}_valid`` is 1 only while
``mat_active`` is 1, and the matchers send no credit while it is 0. A matcher
may see the fall up to two cycles late: credits in the first two cycles after
``mat_active`` falls are ignored. This way a core reset of the cluster alone
never over-commits a matcher.

The slot a window leaves on is free. A flow's windows leave in stream order
(by segment, then offset, then level), across slots and cycles. Windows that
leave in one cycle come from different lanes. A lane's later windows wait
while an earlier one waits for a credit.

When more lanes have a window ready than slots hold a credit, the lanes are
served in the round-robin order 0, 1, 2, 3 after the last lane served (lane 0
first after a core reset). In a cycle that serves several lanes, the last lane
served is the last of them in that order. With all four lanes holding windows
and one credit returned at a time, the windows therefore come from lanes 0, 1,
2, 3, 0 and so on, whatever slot holds the credit. The sequence field of a descriptor
counts the windows its lane has sent since the core reset, modulo 64.

Registers
=========

Registers are 32 bits wide at byte addresses. Address bits [1:0] are
ignored. Reads of unmapped addresses return 0 and writes to them are ignored,
both with an OKAY response. A byte whose ``wstrb`` bit is 0 is left unchanged,
and a write with ``wstrb`` = 0 changes nothing.

==============  ============  ====  ==========  ==========================================================
Address         Name          Type  Reset       Fields
==============  ============  ====  ==========  ==========================================================
0x000           ID            RO    0x50464443  identifier ("PFDC")
0x004           EXTRACT       RW    0x0000000E  [7:0] extraction enable for each encoding code
0x008           IRQ_STATUS    W1C   0           [0] chunk error, [1] length error, [2] overflow, [3] drop
0x00C           IRQ_ENABLE    RW    0           [3:0] enable for each IRQ_STATUS bit
0x100 + 0x20k   SEGMENTS      CNT   0           segments decoded by lane ``k``
0x104 + 0x20k   DROPS         CNT   0           segments dropped by lane ``k``
0x108 + 0x20k   ERR_CHUNK     CNT   0           malformed chunk size lines in lane ``k``
0x10C + 0x20k   ERR_LENGTH    CNT   0           length errors in lane ``k``
0x110 + 0x20k   ERR_OVERFLOW  CNT   0           chunk size overflows in lane ``k``
0x200 + 4j      WINDOWS_j     CNT   0           windows sent on slot ``j``
==============  ============  ====  ==========  ==========================================================

Unused bits read as 0. The reset value of ``EXTRACT`` enables the three
encodings (codes 1, 2 and 3). Counters (CNT) are 32 bits and wrap, and a write
with any strobe set clears the whole counter, whatever the data. The counters
are ``core_clk`` logic and are reset by a core reset only. A lane keeps its
segments in order. Once a window has been sent and 200 more core cycles have
passed, the counters hold that window and every event of its lane up to the
beat that holds the window's last byte. Traffic that gives no window (drops,
errors, extraction off) is therefore counted once a later window of its lane
has been sent and 200 more core cycles have passed.

``IRQ_STATUS`` bit ``n`` is set when a counter of its kind counts in any lane
(ERR_CHUNK, ERR_LENGTH, ERR_OVERFLOW, DROPS), and a write of 1 to it clears
it. ``irq`` is a register on ``axi_clk`` that holds the OR of
``IRQ_STATUS`` AND ``IRQ_ENABLE`` one ``axi_clk`` cycle earlier.

AXI4-Lite
---------

The slave takes a write's address and data in either order. The write takes
effect at the edge at which the later of the two is taken, and its response
follows. A read returns the value the register held at the edge at which its
address was taken. The slave has one write and one read in progress at a
time, and takes a new address only after the response of the last one has
been taken.

A counter clear takes effect on ``core_clk`` within two core cycles of the
write, so a read issued after the write's response always sees the cleared
value. A segment whose first beat is offered after the response of an
``EXTRACT`` write uses the new value, and a unit that opens in an earlier
segment may use either value.

When requests meet
==================

================================================  ==============================================================
Requests                                          Outcome
================================================  ==============================================================
Two streams want one lane                         round-robin, and a lane is held for a whole segment
Two streams carry segments of one flow            the order is free (not allowed to the source)
A read and a write of one register in one cycle   the read returns the old value
A counter event and a read of the counter         the read returns the value before the event
A counter event and a clear in one cycle          the counter holds that cycle's events after the clear
An IRQ_STATUS set and its clear in one cycle      the set wins
A credit returned and a window sent in one cycle  both take effect, and the count is unchanged
Two windows of one lane ready in one cycle        the earlier in stream order leaves first
Windows of different lanes in one cycle           they leave together on different slots, in any slot order
More lanes with windows than slots with credits   the lanes are served round-robin (see Matcher link)
A unit opens while ``EXTRACT`` changes            it may use either value
A reset and a transfer                            see Resets
================================================  ==============================================================

Resets
======

Each reset input passes a three-flop synchronizer in its own domain, for
assertion and release alike. The ready outputs of a domain fall one edge
before the logic behind them enters reset and rise only after it has left
it, so no port takes a transfer while the logic behind it is in reset. The
edges below are counted on the domain's own clock: E1 is the first rising
edge that samples the reset input low, and R1 the first that samples it high
again.

A reset input sampled low at a single edge is a full reset of its domain.
The core domain holds its reset for at least three edges, so a core reset
sampled low at one or two edges has the port edges of one sampled low at E1
to E3 (R1 = E4): ``ing{k}_ready`` rises after E6, the first beat is taken at
E7 and ``mat_active`` rises after E9. An AXI reset sampled low at one edge
has R1 = E2.

=====  =============================================================================================
Edge   Core reset (``core_clk`` edges)
=====  =============================================================================================
E3     last edge at which an ingress beat can be taken, ``ing{k}_ready`` is 0 after it
E4     the top's core logic takes its reset state: counters 0, buffers empty
E6     the lanes and the extractor take their reset state: flow valid bits and credits cleared,
       ``mat_active`` and every ``mat{j}_valid`` are 0 after it
R3     the top's core logic has left reset, ``ing{k}_ready`` may be 1 after it
R4     first edge at which an ingress beat can be taken
R6     the lanes and the extractor have left reset, ``mat_active`` is 1 after it
=====  =============================================================================================

=====  =============================================================================================
Edge   AXI reset (``axi_clk`` edges)
=====  =============================================================================================
E3     last edge at which an address or data can be taken, every AXI ready is 0 after it
E4     the AXI slave and the register file take their reset state, ``bvalid``, ``rvalid`` and
       ``irq`` are 0 after it
R3     the AXI slave has left reset, its ready outputs may be 1 after it
R4     first edge at which an address or data can be taken
=====  =============================================================================================

A core reset alone resets all ``core_clk`` logic, the counters too, lowers
every ``ing{k}_ready`` and ``mat_active``, and clears every flow's valid bit.
The register file keeps its values, and AXI accesses go on. Beats taken before
the reset are lost with it, and windows of their segments may or may not have
been sent. After the reset each stream takes and drops beats until a beat
with ``first``, without counting them. Every flow must then be reopened with
``open``. A segment of a slot that has not seen ``open`` since the reset is
dropped and counted in DROPS.

An AXI reset alone returns the AXI slave and the register file (``EXTRACT``,
``IRQ_STATUS``, ``IRQ_ENABLE``) to their reset values while traffic goes on.
Counters keep counting, and an access that was in progress is lost. Units
that open after the reset has reached the core use the reset value of
``EXTRACT``.

A transfer offered in the first cycle after a reset input rises is taken at
R4 and completes normally when the input was low at three edges or more.
After a shorter reset it can be taken at R1, and every transfer taken up to
E3 is lost with the reset.
