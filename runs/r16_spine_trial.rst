r16: the spine band traced to the held depacketizer registers
=============================================================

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

Not checked: the clock tree, hold, timing with the tree, the global
route stage with its repair, detailed routing and the Gray paths on a
database with this change. The crossing of column 1 by port 0's PPI
bus is not addressed. A depacketizer near 50,000 um2 was not tried, as
no such netlist exists. The floorplan note still describes the hold of
every register.
