r09: repair margins at the tree stage, run M to GDS, and run N with the scheduler stage and the held queues
==========================================================================================================

Run L's global route (r08) spent 105 of its 154 minutes repairing slew
and capacitance. We moved the margin to the tree stage, took run L's
placement through run M to GDS and a whole sign-off, and read the
channels and the scheduler path of its global route. The fixes that
followed went into run N, which was built from synthesis and judged at
global route.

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
