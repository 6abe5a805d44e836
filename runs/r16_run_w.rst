r16: the packet end on its last token, a registered enable, the spine band, run W
=================================================================================

The end of a packet on its last data token
------------------------------------------

At 528eea9 a long packet travelled as a head, its data tokens and a tail,
one token a cycle, so a packet of 1 or 2 payload bytes took three tokens
in two link words. ``make link-rate`` lost words on 13 of its 20 mixes,
among them 1- and 2-byte long packets back to back on link 0 (54 and 53
of 62 sent, COUNT0_5 +8 and +9).

When the payload's last byte and the footer's last byte share a link
word, the depacketizer now sends one token of a new kind, last (3), with
the CRC result beside it, in place of a data token and a tail
(21bc9b9). The gearbox cuts it as a data token and flushes on its last
cut, the pool writer keeps it as one entry with the descriptor fields
beside the payload, and the line buffer writes its word and keeps the
entry one more cycle as the end marker, so that the descriptor still
follows the pool write by a cycle, as the scheduler's read timing
needs.

=========================================  ===============  ===============
``make link-rate`` mix (40 packets unless  528eea9          21bc9b9
stated), packets sent
=========================================  ===============  ===============
link 0, 60 of 1 byte                       54 of 62         62 of 62
link 0, 60 of 2 bytes                      53 of 62         62 of 62
pair 1, 150 short packets                  104 of 152       104 of 152
pair 1, 0 bytes                            33 of 42         33 of 42
pair 1, 2 bytes                            28 of 42         35 of 42
pair 1, 5 bytes                            29 of 42         42 of 42 (COUNT2_5 +1)
pair 1, 10 bytes                           20 of 42         30 of 42
pair 1, 16 bytes                           31 of 42         33 of 42
pair 1, 24 bytes                           38 of 42         35 of 42
pair 1, 33 to 65 bytes                     18 to 41 of 42   42 of 42
mixes that lose words                      13 of 20         7 of 20
=========================================  ===============  ===============

Every single-link mix now keeps up, and the dense run checks lengths 0
to 14 bytes back to back on link 0. The bonded pair still loses words on
short packets and on long packets of up to 24 bytes in this run,
because the head costs a cycle in the gearbox and the pool writer and a
tail in a later word one more, against 0.58 cycles a word (plan,
Rates). That stays a listed miss (``link_rate``).

A registered enable
-------------------

Run U's setup miss (-0.498 ns) ran from the csr's ``link_enable[3]``
flop at the south edge through deskew 1's clear, in the west strip, into
link 2's depacketizer in the spine, about 5 ns of it wire buffers. The
units of each link now take a registered copy of the enable
(``unit_enable``), so that path has a cycle for the trip from the csr.
The ingress keeps the csr's enable through its own synchronizer, which
still lets the first words after an enable reach the units only after
their clear has fallen. The new flops and the last token's fields took
core_clk to 12,620 scan flops, so the block has a 26th core_clk chain
and 36 scan port pairs (37ab409).

The spine band
--------------

Run V stopped in global route with 4,043 overflow at the first pass,
nearly all in a band across the spine at link 2's depacketizer (r15). We
traced the band on run V's global placement and tried placement changes
from its ``3_2_place_iop.odb``. Each trial ran the flow's own global
placement step (ORFS ``do-3_3_place_gp`` with the hooks under trial, 4
threads), so PLACE_DENSITY 0.5, two sites of padding and the scan,
enable and reset trees after placement are as in the flow. At 4 threads
the step rebuilt run V's ``3_3_place_gp.odb`` with the same digest, so
those figures stand as run V's.

Cause
-----

The hook before global placement held every register of
``u_depacketizer_2`` and ``u_depacketizer_3`` (768 and 585 on run V's
netlist) in a box in the west of the spine, sized for 35% register
density and filled in name order, column by column. For link 2 that is
9 columns of 89 registers, 27 um apart and 244 um tall (x 1,414 to
1,658 um, y 882 to 1,125 um). Name order keeps each bus in one column
with its bits sorted as 0, 1, 10, 11, and puts the stages out of order
(check, emit, then the queue, with the track stage at the east edge):

- the 256 ``queue_data`` registers of the four-entry queue fill the
  fourth to the seventh column, so bit b of the four entries stands at
  four unrelated heights;
- the logic between registers sits at their centroid, and its nets run
  north-south across the box, for example ``_001618_`` from an o21ai_0
  at y 1,183 um to its register at y 923 um, and the gearbox next to it
  stretches to match (``u_gearbox_2.packed_last`` spans y 895 to 1,218
  um).

The band's cells were not dense at global placement (20 to 45% in
50 um bins), so the overflow is wire demand, not cell density. The nets
of ``u_depacketizer_2`` (those with at most 50 pins) add up to 285,248 um
of HPWL with every register held, against 89,415 um with only the check
stage held. The rate mend's queue and group division took link 2's box
from 569 to 768 registers, and the same arrangement from 455 to 3,072
overflow.

Judging the trials
------------------

Global placement stops with about 10% of the cell area still
overlapping, and some cells stand on the macros, where met1 to met4 have
no capacity. The quick global route of r15 counts their nets as
overflow in gcells of zero capacity (red in the maps below). Detailed
placement moves those cells off before any route, so each trial was
also legalized (``detailed_placement`` with the padding hook, no resize)
and routed the same way, as runs C to G were judged (r06). The band is
counted here by gcell centre inside x 1,350 to 2,100 um and y 1,030 to
1,120 um, which gives 1,942 for run V where r15 counted 2,313.

==============  ===========================  =============  =====  =========  =====  ======  ======
Trial           Placement                    GP overflow    Band   Legalized  Band   HPWL    HPWL
                                             (zero cap.)           overflow          GP (m)  leg.
==============  ===========================  =============  =====  =========  =====  ======  ======
e870145         every depacketizer           455 (300)      96     50         41     4.52    5.16
                register held
t0, run V       every register held          3,072 (585)    1,942  2,252      1,721  5.25    5.90
r15 trial       every register held,         1,786 (707)    645    not run    \-     5.78    \-
                PLACE_DENSITY 0.42
t1              none held                    2,677 (2,633)  9      26         8      4.98    5.63
t2              check stage held             2,118 (2,086)  6      5          1      4.85    5.52
t3              t2 on e870145's netlist      614 (614)      0      0          0      4.26    4.90
==============  ===========================  =============  =====  =========  =====  ======  ======

- t1 cleared the band, but link 2's depacketizer split across column 0
  again, as in run C: its check stage, CRC and word counter went to the
  west strip (x 400 to 650 um), the emit stage and queue stayed in the
  spine, and 70 of its nets crossed the column (none on run V).
- t2 holds only the check stage (``check_*``, which takes the link's
  words) in the same places: 76 registers of link 2 in a 77 um square at
  the middle channel's height and 38 of link 3 at the south edge. The
  rest of each unit follows its own nets, and one net of link 2's
  depacketizer crosses column 0.
- t3 runs t2's hook on e870145's netlist (depacketizers of about
  29,600 um2 against 44,300 um2), with that commit's constraints for its
  34 scan port pairs.

We did not run the other candidates. A lower density (the r15 trial)
and padding on the depacketizer cells spread cells but keep the held
arrangement and its wires. Neither the csr nor scheduler 0 stands in the
band. The band's overflow is on met2 and met4, whose adjustments are
already 0.2 and 0.1.

Through the flow's placement
----------------------------

t2's global placement then went through the flow's resize and detailed
placement at 4 threads (51 minutes), and ``3_place.odb`` was routed the
same way as run V's:

==============================  ====================  ====================
Placed database (3_place.odb)   Run V                 t2
==============================  ====================  ====================
Quick global route overflow     3,182                 1,218
Over zero-capacity gcells       287                   884
In the band                     2,443                 3
Resizer: slew misses / buffers  22,126 / 16,443       20,002 / 15,154
HPWL after detailed placement   5.90 m                5.56 m
Worst setup slack (ideal)       +0.10 ns              +0.04 ns
Design area                     3,397,944 um2         3,375,054 um2
==============================  ====================  ====================

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            867819        397903           45.85%             3 /  0 / 767
   met2            837361        363670           43.43%             0 /  4 / 329
   met3            677379        102660           15.16%             2 /  0 / 120
   met4            455004         58077           12.76%             0 /  1 /  2

The band is gone, but 1,218 is above the 300 we aimed for. The new
overflow lies at both mouths of port 1's upper read channel (x 2,100 to
2,800 um, y 1,300 to 1,600 um), mostly the resizer's repeaters in that
channel. Port 0's PPI data registers (``u_scheduler_0.ppi_data``) now
stand at the east edge (median x 2,928 um, against 2,073 um on run V),
so their input logic crosses column 1 at the pins' height, and part of
port 1's next-block table moved west of the column.

.. image:: r16_congestion_v.png
   :width: 600

.. image:: r16_congestion_trial.png
   :width: 600

The fix
-------

``flow/pre_global_place.tcl`` now holds only the check stage of each
depacketizer, and fails (FLW-0962) when a unit has fewer than 32 such
registers. It was seen to fail on a pattern that matched nothing. The
CI floorplan check passes on t2's global placement.

The trials ran on run V's netlist. A depacketizer near 50,000 um2 was
not tried, as no such netlist exists.

Run W
-----

Run W lays out 0ef945c (the RTL of 37ab409 with the new hook) at 4
threads in ``build/flow_w``. Synthesis gives 90,722 cells and 688,415
um2 of cells (50.11% of the frozen core) and 15,753 flops, stitched into
36 chains of at most 486 flops; the CI floorplan check and the early
sign-off pass on its global placement. Resize and detailed placement
took 54 minutes.

The quick global route of its ``3_place.odb`` (the flow's layer
adjustments, no repair) overflows by 8, all in gcells over macro
edges, against 1,218 for the trial on run V's netlist. The picture
shows no crowding at the middle channel's height:

.. image:: r16_placement_w.png
   :width: 600

Timing at detailed placement with ideal clocks is -0.76 ns worst and
-1.88 ns in all. The worst path goes from the csr's read data to
``ahb_hrdata[7]`` through seven buf_1 repeaters, against the 10 ns
output budget. The tree's repair had not run on it.

The tree took 28 minutes. After its repair the worst setup path is the
AHB read path from ``u_csr.read_address[6]`` to ``ahb_hrdata[7]``
(-3.68 ns, -35.46 ns in all, with the tree's 2.82 ns insertion on
``ahb_hclk``), through a read multiplexer that climbs from y 190 to 580
um and back over the csr's counter copies. The same path stood at
-3.16 ns after the tree of e870145, whose global-route repair met it in
run U, so the flow's repair at global route is left to take it.

The first pass of the flow's global route overflows by 40 (run V 4,043,
run U 209):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            864159        395944           45.82%             0 /  0 /  0
   met2            839310        361431           43.06%             0 /  1 / 14
   met3            677378        113109           16.70%             2 /  0 / 19
   met4            456457         70627           15.47%             0 /  1 /  7
   Total          2837304        941111           33.17%             2 /  2 / 40

The stage's repair then ran: the slew and capacitance repair resized 882
cells and inserted 202 buffers; the setup repair with the flow's 0.2 ns
margin met the AHB read path and left one endpoint inside the margin
(``u_ingress_2.rd_gray[3]``, +0.169 ns against the 0.2 ns margin); the
hold repair inserted 66 buffers; the antenna repair placed 3,231 diodes
in five rounds (751 violations down to 22). Run W was stopped in the
second slew repair, 35 minutes into global route, to end the session
between runs, so its global-route database was not written.

Not run on run W: detailed routing, the ECO, the views, the whole
sign-off and the project's own layout checks. The stages to the tree
are stamped in ``build/flow_w``, so the next run restarts at global
route.

