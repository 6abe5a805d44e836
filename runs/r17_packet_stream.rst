r17: one token a beat on the packet stream, a lost word on a bonded pair, runs W and X
=====================================================================================

The packet stream
-----------------

At 468adac a packet still crossed the depacketizer, the gearbox and the
line buffer as a head, its data tokens and an end, one token a cycle,
and a header that cut an open packet gave two tokens (an abort and a
head) from one link word. A bonded pair brings up to 0.86 beats of two
words a cycle, so every long packet of up to 32 bytes back to back fell
behind, and on a single link packets cut after 0 or 1 data words did
too. The rate run was widened to 150 packets a size on pair 1, cut
packets on link 2 and on links 0 and 1 at once, and a 40-cycle bound
from the pins to the first PPI word of each packet. On the RTL before
the mend (b7ac6f5) it failed 15 of 28 mixes:

.. code-block:: text

   rate link 2, 600 packets cut by the next header (loss-free): 3 of 3 packets sent, 0 lost,
     0 matching none, COUNT2_3 +459, COUNT2_5 +80, worst latency 41 cycles over 3 packets
   rate pair 1, 150 long packets of 0 bytes, skew 3 (loss-free): 53 of 152 packets sent, 99 lost,
     0 matching none, COUNT2_5 +49, worst latency 158 cycles over 53 packets

A token now carries, in this order, up to 8 payload bytes of the open
packet, the end of that packet and the header of the next one (units,
Packet stream). The depacketizer merges the events of a beat into one
token and keeps what follows a header in the same beat (the new
packet's first payload word, or the end of a packet of 0 to 2 bytes)
for the next token, and a carried end leaves alone in the next cycle
when no beat follows. Only a beat of two header words takes two cycles.
Its output queue went from four entries to two. The gearbox cuts a
token's bytes with the open packet's settings and takes its end and
header in the same cycle, so a header and an end cost no cycle of their
own. The pool writer makes one queue entry a token, and the line buffer
writes each descriptor from a store register a cycle after the entry
that ends its packet, so a link can store a descriptor every cycle.
Synthesis gives 90,602 cells against 90,722 at 0ef945c and 16,447 flops
against 15,753, so core_clk got a 27th scan chain (37 port pairs).

The new gearbox flushed the part of a group that waited in front of an
abort, so a converted packet cut in a full pool took a block for it and
counted a dropped line, which the interface specification rules out
(errors run). That part is now discarded when the abort behind it ends
the same packet. A first version of that rule also dropped the last
bytes of a packet whose next token was another packet's abort, which
two of the gearbox unit test's random mixes caught.

A lost word on a bonded pair
----------------------------

A FIFO of an aligned pair that overflowed set ``lost`` on its next word,
but deskew went on reading both FIFOs in lock-step, so the two heads no
longer belonged to one slot until an align word came alone. The new
check in the misalign run (short packets back to back at the full rate,
then long packets, six skews) failed all six cases on b7ac6f5, with 11
to 86 short packets out of order. A head with ``lost`` set now returns a
locked pair to searching. The overflow count then came only with the
first beat after the new alignment, which in the short-packet mix of the
rate run was in the next frame, so deskew now counts each overflow as
its flagged word leaves the FIFO, and the beat's ``lost`` flag only ends
the open packet.

=======================================  =====================  =====================
Bench (rate mixes that must keep up)     b7ac6f5                bench at the end
=======================================  =====================  =====================
link 2, 600 cut packets                  COUNT2_3 +459, +80     +600, COUNT2_5 +0
                                         overflows
links 0 and 1, 600 cut packets each      4 of 6 sent            6 of 6 sent
pair 1, 150 long packets of 0 bytes      53 of 152              152 of 152, 25 cycles
pair 1, 2 to 32 bytes (8 sizes)          52 to 102 of 152       152 of 152, 25 to 28
                                                                cycles
pair 1, 40 bytes                         152, COUNT2_5 +1       152 of 152, 29 cycles
pair 1, 33 to 89 bytes, converted lines  all sent               all sent, at most 39
                                                                cycles
rate mixes that fail                     15 of 28               0 of 28
misalign, lost word cases                6 of 6 fail            pass
=======================================  =====================  =====================

Two kinds of mix still lose packets, both counted. Short packets back
to back on pair 1 send 62 of 152 (COUNT2_5 +13), since two header words
in a beat take the depacketizer two cycles and a port sends one packet
a cycle. Long packets of 4 and 6 bytes send 140 of 152 with COUNT2_4
+12, since they need 1.15 padded PPI words a cycle, and 12 bytes (1.03
words a cycle) keep up over 150 packets on the queues alone.

A frame-start case with conversion was added to the formats run last
(a008b8a): link 0 is enabled with RAW8 to RAW10 conversion while its
source is in mid-frame, and the packets before the FS must be dropped.
It passes, but it does not catch the gearbox mutant 27 that it was
aimed at, and CI has not run on it.

The stalls run failed once on the new RTL, on a packet whose request
rose before a port disable arrived and whose first word the bench's PHY
model took 28 cycles later. The bench now judges the cycle in which a
packet's first word is first out with the request, and places the
disable under the packet as the case intends. Mixes on bonded pair 0 and
a second lone align word behind the header backlog were added for
mutants that survived the first draw on the new RTL. The gate-level
runs have not run on this RTL.

Run W routed
------------

Run W (the RTL of 0ef945c, r16) was taken from its stamped clock tree
through global route, detailed routing and the final stage at 4 and 8
threads, as a trial of the flow on the netlist of the spine hold that
r16 introduced. It is not the layout of the present RTL.

================================  =========================================
Step                              Run W
================================  =========================================
global route                      40 overflow at the first pass, 107 min
                                  with its repairs (setup, 66 hold buffers,
                                  antenna diodes, second slew repair)
detailed route                    0 violations after the 8th iteration
                                  (62,027 after the first), then antenna
                                  repair rounds of 129, 12 and 4 nets, each
                                  routed again to 0 violations; 169 min
final report (placement RC)       setup -0.25 ns, from
                                  ``u_line_buffer_1.u_writer_0.read_pointer_q``
                                  to ``stage_write_q[1]``, the writer's grant
                                  path; 82 pins over the slew limit
================================  =========================================

The whole sign-off of run W's base database (``-D variant=base``, no
ECO) was still running at landing. Read at that point, design, size,
structure, equivalence, coverage, bench, crossings, placement, grid,
gate-level runs (22 of 22), macros, parasitics, corners and LVS passed,
and antenna failed. With the extracted parasitics, func setup at ss
missed by 0.490 ns on one of 32,064 endpoints (the writer grant path
above) and by 0.074 ns at ``ahb_hrdata[6]``, 122 pins are over the
0.5 ns slew limit (worst ``u_line_buffer_0.free_q[42]`` at 0.719 ns),
and one SRAM read data pin is over its capacitance limit (28.3 fF
against 27.56). The rest of its checks were not read.

.. image:: r17_routing_w.png

Run X
-----

Run X lays out the present RTL (3ef2f30) from synthesis. The floorplan
and scan check passes on its global placement (37 chains, at most 493
flops), and the early sign-off passes on it. After the clock tree the
worst setup path was the AHB read path at -4.18 ns, as on runs U and W
before their global-route repair. Global route's first pass overflowed
by 95 (run W 40), and its repair took setup to +0.147 ns on 18
endpoints that had failed, with one hold buffer. The stage wrote its
database after 139 minutes at 4 threads (its second slew repair took
most of that), and its report gives a worst setup slack of +0.14 ns and
a TNS of 0 with global-route parasitics. Detailed routing, the ECO and
the sign-off of run X have not run.
The overflow of the first pass sits in one spot of about 100 x 150 um
at the west side of column 0 at mid height (86 gcells, 55 of them over
blocked layers), where global placement holds port 0's allocation
registers, and a few single gcells elsewhere. We have not yet looked at
what the new writer registers add there.

.. image:: r17_congestion_x.png
