r09: repair margins at the tree stage, run M to GDS, and runs N and N2 with the scheduler stage
===============================================================================================

Run L's global route (r08) spent 105 of its 154 minutes repairing slew
and capacitance. We moved the margin to the tree stage, took run L's
placement through run M to GDS and the sign-off checks, and read the
channels and the scheduler path of its global route. The fixes that
followed went into run N, built from synthesis, which overflowed in
global routing and was stopped. Run N2 placed the same netlist without
run N's placement holds and was judged by a trial global route.

Run M: the margin at the tree stage
-----------------------------------

Repair at global route aimed a fifth below the 0.5 ns slew limit, while
placement and the tree stage repaired to the limit itself, so nearly
every pin between 0.4 and 0.5 ns was left to the global route. There
each change cost about half a second, since the resizer routes the
changed nets again to estimate them. We read trial K8's tree database
(c394430, the same tree as run M) with both estimates:

=============================  ===================  ===================
Pins over (slow corner)        Placement estimate   Global-route
                                                    parasitics
=============================  ===================  ===================
0.5 ns                         1,099                5,449
0.45 ns                        6,497                15,682
0.4 ns                         22,551               38,009
Worst setup                    -0.063 ns            -1.314 ns
=============================  ===================  ===================

The tree stage now repairs with the 20% margin on the placement
estimate before its timing repair (092f97a), and global route repairs
with 10% (63a4f87). The ECO on the routed database repairs what
extraction finds after that, at the cost of a placement estimate a
change. Run M started from run L's placement (the placement inputs of
301beca are unchanged), with 12 threads a stage.

.. code-block:: text

   core_clk balance after legalization, pass 4: latest 3.734 ns, 0 swapped, 0 removed
   [INFO RSZ-0034] Found 6376 slew violations.
   [INFO RSZ-0036] Found 89 capacitance violations.
   [INFO RSZ-0039] Resized 5688 instances.
   [INFO RSZ-0038] Inserted 1247 buffers in 1321 nets.

At global route:

.. code-block:: text

   [INFO RSZ-0034] Found 1087 slew violations.
   [INFO RSZ-0036] Found 14 capacitance violations.
   Took 596 seconds: repair_design -verbose -cap_margin 10 -slew_margin 10

==========================================  ================  ================
Figure                                      Run L (r08)       Run M
==========================================  ================  ================
Tree stage                                  21 minutes        30 minutes
core_clk insertion / skew (slow)            3.932 / 0.769 ns  3.734 / 0.571 ns
Global route overflow before repair         130               109
Slew repair at global route                 6,283 s           596 s
Setup after repair at global route          -0.700 ns         -0.608 ns
Hold buffers at global route                191               143
Global route stage                          154 minutes       53 minutes
==========================================  ================  ================

Timing repair at global route started at -1.606 ns and ended at
-0.608 ns on 19 endpoints, all in port 1's scheduler
(``u_scheduler_1.remaining_q``), after 1,205 passes over 22 minutes. The
worst path before repair runs from ``u_line_buffer_1.queue_read_q`` through
the queue's read multiplexer, across column 1 with about 2.5 ns of
repeaters, and through the scheduler's descriptor decode into
``block_q`` and ``remaining_q``. The channel budget on run M's global
route fails the same 7 of 10 channels as run L's.

Run M to GDS
------------

Detailed routing started from that global route with its overflow, as run
H's did, since the session would not allow another placement first. It
reached no violation in its 14th iteration (88 minutes, 12 threads):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 67976.   (0th iteration)
   [INFO DRT-0199]   Number of violations = 38951.   (2nd iteration)
   [INFO DRT-0199]   Number of violations = 1924.    (4th iteration)
   [INFO DRT-0199]   Number of violations = 306.     (7th and 8th iterations)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 136 antenna violations.
   [INFO GRT-0015] Inserted 264 diodes.

Two antenna rounds followed (264 and 39 diodes, each routed again to no
violation) and left 4 nets. The routing stage took 2 hours 36 minutes,
fill, the final report and the GDS 8 minutes.

.. image:: r09_routing_m.png
   :width: 600

Sign-off checks of run M
------------------------

With the session's time left, the sign-off ran as two ``--only`` runs on
run M's final database (``-D variant=base``, commit 63a4f87's
configuration, before any ECO), each with its own folder: the timing,
electrical, power and layout checks (-j 9, 28 minutes) and the rest (-j
5). Between them they ran every check of a whole run except ``record``
and ``goals``: the second run's ``goals`` stopped with an error, since it
judges the bench's figures and the bench had run in the first.

============  ======  ======================================================
Check         Result  Figure
============  ======  ======================================================
bench         pass    18 of 18 items
gatesim       pass    20 of 20 items, both netlists
equiv         pass    scan_en at 0
rtl           pass    14 of 44,417 compare points rest on random cycles
lvs           pass    SRAM as a black box
structure     pass
size          pass
coverage      pass
mutants       pass
crossings     pass
placement     pass
macros        pass
grid          pass    the tree inverters' supply pins are on the grid now
routing       pass
antenna       open    4 nets (ratios 403.6 against 400 on met2, and three
                      on met4 at SRAM pins)
power         pass    172.98 mW on the workload at tt
ir            pass    0.42% worst static drop on VDD and on VSS, from the
                      146 met5 pin shapes of each supply
parasitics    pass
corners       pass
slack         open    func setup -1.513 ns at ss, 30 endpoints in port 1's
                      scheduler; shift removal -0.209 ns at ss (link 0's
                      read-pointer synchronizer, 66 endpoints)
clocks        open    13 clock pins at 236 ps against 150 at tt
electrical    open    928 pins over 0.5 ns slew at ss (95 at tt, 19 at ff),
                      2 over capacitance
sdc           pass
constrained   pass
exceptions    pass
drc           pass    the kit's deck; density not checked, SRAM inside not
                      checked
goals         error   not judged (see above)
============  ======  ======================================================

The grid and IR rows of the pending list were removed, since their
checks reported nothing failing under them. The setup miss is the
descriptor path of the global route, lengthened by routing: run M's
netlist predates the scheduler stage (299cdd6), which ends that path in
a register. The worst slew pin is the input of the ``test_mode`` tree's
root buffer (2.19 ns at ss), on the net from the pin with its antenna
diodes. Against run H (r07), slew misses at ss fell from 2,855 to 928,
and the worst from 10.88 to 2.19 ns.

The project's own checks on run M's final database, with the sign-off's
extraction of each corner:

===========================  =========================  =========================
Check                        Slow corner                Fast corner
===========================  =========================  =========================
core_clk insertion / skew    3.939 / 0.633 ns (fail)    1.539 / 0.303 ns
Link clocks, worst           2.661 / 0.369 ns           0.949 / 0.113 ns
ahb_hclk                     2.791 / 0.196 ns           1.007 / 0.057 ns
Gray bits, worst / spread    1.210 / 0.438 ns           0.372 / 0.133 ns
===========================  =========================  =========================

``scripts/scan_shift.sh`` on the final netlist shifted 128 bits through
each of the 33 chains (312 to 493 flops) with no wrong or unknown bit.
Two faults of our own scripts showed on this database and were fixed: a
``{corner}`` in a SPEF name became ``slow`` or ``fast``, while the
sign-off names its files by Liberty corner, so ``make signoff`` would
have read no file (the check then fails); and the antenna diodes on a
clock port's net made the clocks count as ideal, so the clock check
measured nothing and failed.

Run N: the scheduler stage and held queues
------------------------------------------

A read-only count of run L's global route classified the nets at the
peak boundary of each failing channel by the registers at their ends.
Port 0's upper read channel held 54 descriptor queue reads and 23 queue
writes besides the 70 read nets of its macros, because the placer had
split port 0's queues across column 0 (368 of 512 entries west, 144 in
the spine). Port 1's scheduler was split across column 1, so its worst
path crossed twice. The middle channels' pin bands, open to the east
mouth, held depacketizer 2 and scheduler 1 logic. The count also showed
that column 0 is near its capacity: its channels' own pin nets take
about 338 tracks at the peak boundaries, which leaves about 215 for the
223 nets that cross it.

Run N took three fixes from that count, built from synthesis at a333a16
with 3 threads a stage:

- The scheduler stages the oldest descriptor in a register and reads the
  next block a cycle ahead (299cdd6), so that both crossings of column 1
  end in registers. The header path grows from 6 to 7 cycles. The bench,
  coverage and mutants pass (CI at 444b2f6).
- The descriptor queues, the order queue and the next-block tables were
  held with the allocation registers, and port 1's scheduler registers in
  the east strip at mid height (b55ccf1).
- The write channels' pin bands are open only for 340 um from the
  column's west edge, since the write pins end at 296 um (b55ccf1).

Synthesis gave 74,552 cells (14,557 flops) and 595,754 um2, 48.54% of
the frozen core. After the tree, setup met at +0.005 ns (the AHB read
path), and core_clk read 4.017 ns insertion and 0.475 ns skew at the
slow corner. The scheduler path no longer appeared among the worst. But
the placement had spread:

=================================  ================  ================
Figure                             Run M             Run N
=================================  ================  ================
Repair at placement, resized       16,572 (run L)    20,266
Repair at placement, buffers       12,690 (run L)    16,168
Placed wirelength (HPWL)           4.93 m (run L)    6.10 m
Global route demand, met2          308,225           420,400
Global route overflow              109               29,144
=================================  ================  ================

Run N was stopped in its global route. Net bounding boxes summed by the
registers at their ends (run L's placement against run N's) put most of
the growth on nets between unnamed gates (+0.59 m, mostly north-south)
and on the held structures themselves: the next-block tables (+0.08 and
+0.07 m), the descriptor queues (+0.07 m each) and scheduler 1's
prefetch buffer (+0.05 m). Held at half density, 1,325 registers beside
each column and 769 in the 150 um east strip left their decode and
multiplexer logic no room beside them, and it spread along the strips.
The holds of the queues, tables and scheduler were removed (5b55ebf).

.. image:: r09_placement_n.png
   :width: 600

Run N's detailed placement, with the macro columns outlined and the
channel blockages in orange.

Run N2: the scheduler stage and the write bands
-----------------------------------------------

Run N2 placed run N's floorplan again (the same netlist and write bands)
without the holds, at 5b55ebf with 4 threads. Placement repair came back
to run L's size (16,580 cells resized, 12,200 buffers) and the placed
wirelength to 4.82 m. A trial global route of each placement before the
tree (the flow's layer adjustments, ``scripts/channel_budget.tcl`` on the
result) compares it with run L's:

=====================================  ================  ================
Trial global route of the placement    Run L (301beca)   Run N2 (5b55ebf)
=====================================  ================  ================
Demand (met1 to met4)                  790,130           769,665
Overflow                               22                24
Port 0 lower read channel (peak use)   89%, 2 overflow   85%, 2 overflow
Port 0 middle channel                  113%              79%
Port 0 upper read channel              94%               75%
Port 1 lower read channel              42%, 1 overflow   42%
Port 1 middle channel                  87%               71%
Port 1 upper read channel              108%              103%
Channels failing                       6 of 10           5 of 10
=====================================  ================  ================

The middle channels and port 0's upper read channel gained most. The
shorter write bands and the descriptor stage are the two changes, but the
nets that left each channel were not counted, so we cannot yet say how
much each one gave. Port 1's upper read channel still carries port 0's
PPI bus (66 nets in run L) beside its read data, and in column 0 only the
outer channels meet the 70% rule. Run N2's tree stage (4 threads, 22 minutes) then gave:

.. code-block:: text

   core_clk balance after legalization, pass 3: latest 3.733 ns, 0 swapped, 0 removed
   [INFO RSZ-0034] Found 6209 slew violations.
       final |  ...  |   -0.016 |  ...  | u_csr.ahb_hrdata\[3\]$_DFF_PN0_/D
   [INFO RSZ-0032] Inserted 1484 hold buffers.

Setup after the tree is -0.016 ns, on the AHB read path (ahb_hclk), and
the scheduler's paths are not among the worst. ``scripts/clock_tree.tcl``
reads core_clk at 3.739 ns insertion and 0.448 ns skew at the slow corner
(1.591 and 0.270 ns fast), the link clocks at 2.617 / 0.225 ns worst and
``ahb_hclk`` at 2.916 / 0.254 ns. Run N2's global route and routing were
not run in this session.

CI and the utilization check
----------------------------

CI at f0919ae, the first commit with the scheduler stage, passed the
bench, coverage, mutants and latency and then failed the floorplan check:

.. code-block:: text

   FAIL utilization        48.54% at floorplan against 48% +/- 0.5 points

The outline has been fixed since RTL freeze, and ``flow/die_area.tcl``
already said that a later netlist only reports its utilization against
it, but both utilization checks still held the current netlist to 48%
within half a point. They now hold the freeze netlist's figure, which
sized the outline (48.04%), and report the current one beside it
(444b2f6). ``make utilization`` passed on a floorplan of run N's netlist and failed
with ``LIMITS=utilization=0.45``. CI then passed at 444b2f6 (23 minutes)
and at b1a9c61 (17 minutes).

Not run
-------

- The ECO on run M's routed database, and with it a sign-off of an ECO
  database.
- A whole ``signoff run`` in one piece, and so ``goals`` and ``record``.
- Run N2's global route and routing, and any layout of the scheduler
  stage past the tree stage.
