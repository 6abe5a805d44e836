r10: run N2 to GDS, and a trial of the PPI pin halves
=====================================================

Run N2 (r09) had placed the netlist with the scheduler stage (299cdd6)
and built its tree, and its global route had not been run. We took it
through global and detailed routing to GDS, with 12 threads a stage, and
ran the sign-off on its final database. Beside it, run P placed the same
netlist with the two ports' PPI pins swapped between the halves of the
east edge, to see whether port 0's PPI bus leaves column 1's upper read
channel.

The flow files that run N2's global route and later stages read are
those of 6861326. Its floorplan is run N's (a333a16), which predates the
frozen-area property of 444b2f6, so the utilization check can't read
run N2's databases.

Run N2: global route
--------------------

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   met1            871227        319767           36.70%             2 /  0 / 16
   met2            838334        310838           37.08%             0 /  1 / 11
   met3            677367        111872           16.52%             3 /  0 / 65
   met4            455235         66084           14.52%             0 /  1 / 23
   Total          2842163        808561           28.45%             5 /  2 / 115
   [INFO RSZ-0034] Found 1049 slew violations.
   [INFO RSZ-0036] Found 23 capacitance violations.
   [INFO RSZ-0046] Found 117 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 114 hold buffers.

Timing repair started at -0.408 ns on 16 endpoints (a link 2 Gray
pointer register and the AHB read data registers) and ended at
+0.006 ns with no violating endpoint. The descriptor path across
column 1, which ended run M's repair at -0.608 ns, no longer shows: the
scheduler stage cut it. Two antenna nets were left after the global-route
rounds. The stage took 33 minutes.

==========================================  ================  ================
Figure at global route                      Run M (r09)       Run N2
==========================================  ================  ================
Netlist                                     301beca           299cdd6
Overflow before repair                      109               115
Setup after repair                          -0.608 ns         +0.006 ns
Hold buffers                                143               114
Channels over the budget                    7 of 10           6 of 10
Worst channel                               c0ch2 117%        c1ch3 107%
==========================================  ================  ================

The channel budget on run N2's global route (``make channel-budget``):

.. code-block:: text

   column channel  budget crossing  peak    use overflow  result
   0      1           182        0   154    85%        4  FAIL
   0      2           182        4   156    86%       20  FAIL
   0      3           184        8   144    78%        0  FAIL
   1      1           182        0    86    47%        2  FAIL
   1      2           182        5   135    74%        0  FAIL
   1      3           184       47   197   107%        1  FAIL

Run P: PPI pins swapped
-----------------------

Port 0's registered PPI bus (66 nets) runs from its scheduler in the
spine to the ppi0 pins, which faced column 1's upper read channel
(c1ch3). Run P put ppi0 in the south half of the east edge and ppi1 in
the north half (``flow/floorplan.tcl``, pin centres at a quarter and
three quarters of the height), from run N2's synthesis, with 3 threads.
Placement took 54 minutes and reached 4.72 m of wirelength (run N2
4.82 m). Both placements were judged by the same trial global route of
the placed database and the channel budget.

===========  ======================  ======================
Channel      Run N2 (trial, r09)     Run P (trial)
===========  ======================  ======================
c0ch1        85%, 2 overflow         88%, 3 overflow
c0ch2        79%                     96%
c0ch3        75%                     54%
c1ch1        42% (pass)              90%, 3 overflow
c1ch2        71%                     70% (pass)
c1ch3        103%                    82%
Failing      5 of 10                 4 of 10
Overflow     24                      7
===========  ======================  ======================

The bus followed its pins. c1ch3 fell by 39 nets at its peak, and c1ch1,
which the ppi0 pins now face, rose by 87 nets to 90%, while c1ch0 below
it stayed at 33%. Column 1 fails two channels either way. Column 0's
channels moved too (c0ch2 up 30 nets, c0ch3 down 38), which the pins do
not explain; we did not trace those nets. The swap was not adopted, since it changes the pin order for the chip top
without passing column 1. A pin group centred between c1ch0 and c1ch1
would split the bus over both channels, and c1ch3 keeps about 40
descriptor-queue nets that the pins do not move.

.. image:: r10_placement_p.png
   :width: 600
