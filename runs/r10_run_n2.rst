r10: run N2 to GDS and its sign-off, the PPI pin trial and a new core_clk tree
==============================================================================

Run N2 (r09) had placed the netlist with the scheduler stage (299cdd6)
and built its tree, and its global route had not been run. We took it
through global and detailed routing to GDS, with 12 threads a stage, and
ran the sign-off whole on its final database, with the ECO beside it.
Alongside, run P placed the same netlist with the two ports' PPI pins swapped
between the halves of the east edge, to see whether port 0's PPI bus
leaves column 1's upper read channel, and run Q rebuilt run N2's tree
stage with a changed core_clk tree.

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

Run N2: detailed routing and GDS
--------------------------------

Detailed routing started from that global route and reached no violation
in its 11th iteration, after 57 minutes with 12 threads (run M: 14
iterations, 88 minutes):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 65338.   (0th iteration)
   [INFO DRT-0199]   Number of violations = 6173.    (3rd iteration)
   [INFO DRT-0199]   Number of violations = 27.      (8th iteration)
   [INFO DRT-0199]   Number of violations = 0.       (11th iteration)
   [INFO GRT-0012] Found 134 antenna violations.
   [INFO GRT-0015] Inserted 253 diodes.
   [INFO GRT-0012] Found 6 antenna violations.
   [INFO GRT-0015] Inserted 8 diodes.
   [INFO ANT-0002] Found 0 net violations.

Each antenna round was routed again to no violation, and none was left.
The routing stage took 2 hours 4 minutes, fill, the final report and the
GDS 10 minutes. The stage's own final report, with its own extraction,
gave a worst setup slack of +0.06 ns.

.. image:: r10_routing_n2.png
   :width: 600

Run N2: whole sign-off
----------------------

``signoff run signoff/csitx.toml -D variant=base -j 8 --record`` ran
whole on run N2's final database before the ECO, in both modes at the
three corners, in 62 minutes:

.. code-block:: text

   SIGNOFF FAIL csitx (not signed off): 25 passed; failed: antenna; open: slack, clocks, electrical
   fail pending/*: nothing fails under the pending row csitx:antenna: remove the row
   fail setup/func/ss_100C_1v60: -0.16591 ns (at least 0), ahb_haddr[10] to u_csr.ahb_hrdata[25]$_DFF_PN0_/D; 4 of 29672 endpoints miss
   fail removal/shift/ss_100C_1v60: -0.15846 ns (at least 0), link3_rst_n to u_ingress_3.wr_gray[3]$_DFFE_PN0P_/RESET_B; 36 of 2866 endpoints miss
   fail slew/func/ss_100C_1v60: 829 pins over; worst _106614_/B 1.854 ns (at most 0.5)
   fail capacitance/func/ss_100C_1v60: 3 pins over; worst u_line_buffer_0.u_ram_3.u_sram/dout1[30] 58.47 fF (at most 27.56)
   fail slew/func/tt_025C_1v80: 150.46 ps (at most 150), u_scheduler_0.ppi_data[6]$_DFFE_PN0N_/CLK; 1 of 14557 pins over

The antenna check itself passed: its one failure is our pending row for
run M's four nets, which the tool asks us to remove, and we did. The
other 24 checks passed: lock, design, size, structure, bench, equiv
(scan_en at 0), coverage, gatesim, placement, crossings, grid, macros,
mutants, parasitics, corners, power (172.42 mW at tt), ir (0.42% on VDD,
0.41% on VSS), routing, lvs (SRAM as a black box), rtl (14 of 44,657
compare points on random cycles), exceptions, constrained, sdc, drc (the
kit's deck, density not checked) and goals. The figures went to
``runs/signoff.csv``.

=============================  ===========================  ===========================
Sign-off figure (ss)           Run M (r09, split run)       Run N2 (whole run)
=============================  ===========================  ===========================
func setup                     -1.513 ns, 30 endpoints      -0.166 ns, 4 endpoints
shift removal                  -0.209 ns, 66 endpoints      -0.158 ns, 36 endpoints
Slew / capacitance pins        928 / 2                      829 / 3
Clock pins over 150 ps (tt)    13                           1 (150.46 ps)
Antenna nets                   4                            0
=============================  ===========================  ===========================

The setup misses are AHB read-data registers behind an 11 ns input
budget. The removal misses run from ``link3_rst_n`` through the reset
synchronizer's test-mode bypass mux to link 3's write pointer.
c0ecda0 adds delay cells at the bypass, which run N2's tree stage
predates, so that fix is not yet shown. The worst slew is a skid register of depacketizer 3
that drives 126.4 fF against its 102.5 fF limit.

The project's own checks on the final database with the sign-off's
extraction:

- ``make clock-tree``: core_clk 3.837 ns insertion and 0.663 ns skew at
  the slow corner (fail), 1.489 and 0.292 ns at the fast; the link clocks
  at most 2.543 / 0.270 ns and ahb_hclk 2.846 / 0.236 ns (pass).
- ``make gray-paths``: every Gray bit within 1.192 ns and 0.378 ns of
  spread at the slow corner, 0.363 and 0.113 ns at the fast (pass).
- ``scripts/scan_shift.sh`` on the final netlist: 33 of 33 chains, 128
  bits each (pass).

Run N2: the routed-database ECO
-------------------------------

The ECO of the Makefile's ``eco`` recipe (``flow/eco.tcl`` of 5f08177,
6 threads) ran on run N2's final database with the sign-off's
extraction, beside the whole sign-off:

.. code-block:: text

   ECO before repair: setup -0.167 ns, hold 0.133 ns
   [INFO RSZ-0034] Found 731 slew violations.
   [INFO RSZ-0039] Resized 505 instances.
   [INFO RSZ-0038] Inserted 75 buffers in 376 nets.
   ECO: 2 clock leaf buffers on 2 pin groups
   Reset pin delays: 5 pins behind two sky130_fd_sc_hd__dlygate4sd3_1 each
   [INFO RSZ-0094] Found 7 endpoints with setup violations.
   [INFO RSZ-0033] No hold violations found.
   ECO: 1729 nets rerouted on 601 new, resized or moved cells

Timing repair ended at +0.046 ns, short of its 0.05 ns margin on one AHB
read-data endpoint. Detailed routing of the changed nets went from
14,737 violations to none in 14 iterations, and the antenna check then
found 71 nets, where the routing stage had left none; we have not traced
which of the changed nets they are. The ECO's first antenna round
inserted 239 diodes and routed again to no violation (7,256 violations
at its first iteration, 0 at its 14th), and 10 nets were still over
the rule. The second round had inserted 26 diodes for them when we
stopped the ECO at the end of the session, 2 hours 4 minutes after it
started, before it wrote a database.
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

Run Q: the core_clk tree on run N2's placement
----------------------------------------------

Run N2's tree stage gave core_clk 3.739 ns of insertion at the slow
corner (3.5 ns allowed), and run M's routed database 3.939 ns extracted.
We read run N2's tree database branch by branch. The latest branches
before padding were four register taps beside column 0 (3.50 to 3.70 ns),
and the cause was below the taps, not in the trunk:

- The SRAM clock pins were assigned to taps by the macro's centre, so
  those taps stood between their registers and the macros and drove a
  450 um net (0.43 to 0.45 ns, against 0.13 to 0.17 ns for a tap with
  registers only), and the tree builder put the registers behind one
  more buffer.
- Every register tap with 220 or more registers had one more level of
  cluster buffers (the tree builder clusters nets of more than 200
  sinks), and none with 190 or fewer. Tap 69 (323 registers) took
  1.30 ns below the tap.
- The gated gearbox and snapshot trees (474 and 444 registers) hung
  their cluster buffers on branch buffers of 10 to 20 loads, at 0.55 to
  0.71 ns a level.
- The balance found no capture registers behind the buffered SRAM read
  nets, so it never held the SRAM clock pins to them: six SRAMs of run N2
  were clocked up to 0.149 ns after their capture registers.

The fix (5f08177) gives the SRAM clock pins taps of their own, caps a
register tap at 200 registers, makes a hub that drives one rib a
clkinv_4, builds the core trees without sink clustering and traces the
capture registers through buffers. Run Q is the tree stage alone from run
N2's placement with 3 threads. Its first trial (SRAM taps clkinv_8,
without the balance fix) left six SRAMs up to 0.229 ns late and ribs
beside the columns at 0.56 ns of slew; the second, with the fix and
clkinv_4 SRAM taps, is the one committed.

=====================================  ==================  ==================
Tree stage (placement estimate)        Run N2              Run Q
=====================================  ==================  ==================
Latest branch before padding           3.697 ns            3.361 ns
core_clk insertion / skew, slow        3.739 / 0.448 ns    3.389 / 0.424 ns
core_clk insertion / skew, fast        1.591 / 0.270 ns    1.411 / 0.272 ns
Link and fabric clocks                 pass                pass, unchanged
Setup after repair                     -0.016 ns           -0.016 ns
Hold buffers                           1,484               992
Latest SRAM clock past its capture     0.149 ns            none
core_clk tree pins over 0.5 ns slew    40 (worst 0.60)     65 (worst 0.60)
Tree stage                             22 min, 4 threads   24 min, 3 threads
=====================================  ==================  ==================

``make clock-tree`` passed at both corners on run Q's database. Run M's
extraction added 0.2 ns to its tree-stage insertion, so run Q's tree is
expected near 3.6 ns once routed; that was not run. The latest branches
are now the line buffer 0 queue gates behind their gate tap and the
gearbox 0 tree, whose 474 registers behind one gate set a floor near
3.3 ns unless the gate is split. 25 more tree pins exceed the 0.5 ns slew
limit, on the branch buffers of the gated trees built without clustering.
At the end of the session run Q's global route ran from that database
(8 threads, 30 minutes): 123 overflow before repair (run N2 115), setup
+0.004 ns after repair (run N2 +0.006), 88 hold buffers (run N2 114), and
the same 6 of 10 channels over the budget, with port 0's middle channel
at 86% and 3 overflow (run N2 20). Run Q was not routed in detail,
extracted or signed off. Its cells after global route, on run N2's
placement:

.. image:: r10_global_route_q.png
   :width: 600

Not run
-------

- The ECO was stopped in its second antenna round and no ``eco``
  variant was built, so the sign-off and the own checks of this record
  read run N2's database before the ECO, and no hand-off views were
  written.
- Run Q's tree was not routed in detail or extracted, and run P went no
  further than the trial global route of its placement.
- ``make signoff`` from a clean checkout was not run as one command. Run
  N2's stages were run one by one with the flow's targets, and its
  global-route stage ran twice (the second run, which ``do-route``
  starts, was stopped after 7 minutes before it wrote anything; the
  first run's log is the one quoted).
- The utilization check cannot read run N2's floorplan, which predates
  the frozen-area property.
