r13: two groups a cycle in the gearbox, run T from synthesis, and the ECO on run S
==================================================================================

The bonded conversion rate check (``make gearbox-rate``) had shown a
bonded pair losing every converted line at the full rate, because the
gearbox cut one group of four samples a cycle. 42971e3 lets it cut two,
912e3e1 adds the scan chain that the new registers need, and run T
rebuilt the block from synthesis to GDS with that RTL. The ECO with the
antenna repair after its global route (1803bfc) also ran whole on run S.

The gearbox
-----------

A bonded pair at 2.0 Gb/s a link brings 6.67 bytes a core cycle into one
gearbox. One group a cycle is 4 to 6 bytes for RAW8, RAW10, RAW12 and
YUV422 input. The gearbox now cuts two groups when both lie in the first
two queue entries (offset plus both groups at most 15 bytes, so that at
most one entry leaves a cycle) and when both output groups fit beside the
bytes left over (at most 15, so that one token is written a cycle). The
output fill that the second rule needs is kept one stage early.

===============================================  =============  =============
Check                                            Before         After
===============================================  =============  =============
``make gearbox-rate``, RAW12 to RAW10 bonded     0 of 8 lines   8 of 8 lines
Bench bonded run, pair 1 RAW12 to RAW10          0 of 8 lines   8 of 8 lines
Bench formats run, bonded YUV422 8 to 10 bits    0 of 4 lines   4 of 4 lines
Bench runs                                       8 of 10        10 of 10
Synthesized cells                                74,552         83,174
Cell area beside the macros (um2)                595,754        636,440
Utilization of the frozen core                   48.54%         49.23%
core_clk scan flops                              11,328         11,660
===============================================  =============  =============

The bench's two new checks were written first and failed on the old RTL
(``bonded, pair 1: 0 of 8 lines sent ... FIFO overflow COUNT2_5 30``).
With the new RTL coverage is 99.41% of lines and 98.79% of branches, and
29 of 30 mutants are caught in the draw over all modules and 20 of 20 in
the control draw. The survivor, bit 3 of the offset sum in
``pair_in_fits`` stuck at 1, is equivalent by arithmetic (verification
plan, Coverage and mutants). Global placement of run T first stopped in
the stitching step:

.. code-block:: text

   [ERROR FLW-0942] core_clk has 11660 scan flops for 23 chains.

so core_clk gets a 24th chain and the block 34 scan port pairs. CI on a
clean clone of 65e5575 with an empty HOME passed in 10 minutes 46
seconds at 3 threads.

The ECO on run S
----------------

``make eco NUM_CORES=10`` on run S's final database took 1 hour 39
minutes. Its repair with the sign-off's extraction met setup, its new
global route had 77 overflow, the antenna repair after it left 2 nets,
and the detailed route and its three antenna rounds ended clean:

.. code-block:: text

   ECO before repair: setup -0.206 ns, hold 0.051 ns
   [INFO RSZ-0039] Resized 2501 instances.
   [INFO RSZ-0038] Inserted 564 buffers in 946 nets.
   ECO: 7946 nets touched by 3070 new, resized or moved cells
   ECO: wires of 93663 nets destroyed
   ECO: 446 touched nets run over three times their pin span in the global route
   [INFO GRT-0012] Found 1046 antenna violations.
   [INFO DRT-0199]   Number of violations = 0.
   eco choice: the ECO's database is worse than its input (slew misses 1204 against 467; capacitance misses 26 against 6), so the input's final files are used

=============================  ===============  ===============
Flow's final report            Run S            Run S after ECO
=============================  ===============  ===============
Setup (ss)                     -0.026 ns        +0.037 ns
Hold                           +0.089 ns        +0.063 ns
Slew pins                      467              1,204
Capacitance pins               6                26
Antenna diodes                 2,796            3,951
=============================  ===============  ===============

The repair is made against the routed wires, and the new route of every
net then puts different wires under the repaired drivers, so the slew
misses come back in other places, and more of them since 446 touched
nets detour. So the ECO as written cannot close slew on this design,
and ``scripts/eco_choice.py`` kept run S's own files in the ``eco``
variant. We did not sign off that copy again.

Run T
-----

Run T was built at 912e3e1 from synthesis to GDS in a build folder of
its own, at 4 threads to global route and 8 for routing, beside the ECO
on run S. No flow setting changed against run S.

==================  ==========  ===============================================
Stage               Time        Notes
==================  ==========  ===============================================
Synthesis           2 min       83,174 cells
Placement           27 min      setup -2.71 ns after repair, an AHB read path
Tree                14 min      core_clk latest 3.467 ns after legalization (run S 3.389)
Global route        28 min      149 overflow before repair; setup +0.135 ns after it
Detailed route      82 min      0 violations after 17 iterations, two antenna rounds
Report and GDS      5 min
==================  ==========  ===============================================

.. image:: r13_placement_t.png
   :width: 600

The placement repair left the AHB read path from ``ahb_haddr[10]`` to
``u_csr.ahb_hrdata[9]`` at -2.71 ns, with eight wire buffers between the
read multiplexer and its register. Run R had -1.53 ns at the same stage.
Timing repair at global route brought every endpoint above 0 (+0.135
ns). The stage's own repair found 1,173 slew misses and the hook's second
repair 65. The antenna repair at global route placed 2,920 diodes and 987
jumpers and left 1 net.

.. image:: r13_congestion_t.png
   :width: 600

The 55 overflowing gcells lie mostly in the spine around link 2's
depacketizer and in the read channels. The channel budget fails the same
6 of 10 channels as runs R and S (worst port 1's upper read channel at
113%).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 76813.   (0th iteration)
   [INFO DRT-0199]   Number of violations = 7544.    (3rd iteration)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 134 antenna violations.
   [INFO GRT-0015] Inserted 274 diodes.
   [INFO GRT-0012] Found 17 antenna violations.
   [INFO GRT-0015] Inserted 52 diodes.
   [INFO ANT-0002] Found 4 net violations.

.. image:: r13_routing_t.png
   :width: 600

The flow's final report gave setup +0.017 ns, hold +0.092 ns, 464 slew
pins and 2 capacitance pins (run S: -0.026 ns, 467 and 6).

Whole sign-off of run T
-----------------------

``signoff run signoff/csitx.toml -D variant=base -j 8 --record`` on run
T's final database, with run S's pending rows, in 31 minutes:

.. code-block:: text

   SIGNOFF FAIL csitx (not signed off): 25 passed; failed: clocks; open: antenna, slack, electrical
   fail setup/func/ss_100C_1v60: -0.16668 ns (at least 0), ahb_haddr[3] to u_csr.ahb_hrdata[14]$_DFF_PN0_/D; 4 of 30178 endpoints miss, by 0.29 ns in all
   fail slew/func/ss_100C_1v60: 712 pins over; worst ANTENNA_1834/DIODE 1.409 ns (at most 0.5), test_mode_tree_2_7_buffer/A 1.409 ns (at most 0.5)
   fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_line_buffer_1.u_ram_1.u_sram/dout1[12] 29.86 fF (at most 27.56)
   fail nets: 4 nets break an antenna rule: net12476 on met4 at u_line_buffer_1.u_ram_2.u_sram/din0[19] (ratio 4766.53, at most 4703.84), ...
   fail pending/*: nothing fails under the pending row csitx:clocks: remove the row

The clocks check failed only on its pending row, because run T has no
clock pin over 150 ps, and the row is gone. signoff/pending now follows
run T.

=============================  ===========================  ===========================
Sign-off figure                Run S (r12)                  Run T
=============================  ===========================  ===========================
func setup (ss)                -0.206 ns, 1 endpoint        -0.167 ns, 4 endpoints
Hold (worst, ff)               +0.049 ns                    +0.093 ns
shift setup (ss)               +0.881 ns                    +0.645 ns
Slew pins (ss)                 758                          712
Capacitance pins (ss)          2                            1
Clock pins over 150 ps (tt)    1 (150.87 ps)                0
Antenna nets                   1                            4 (SRAM write data, met4)
Power (tt, workload)           172.2 mW                     176.2 mW
Static IR drop VDD / VSS       0.43 / 0.42%                 0.43 / 0.42%
=============================  ===========================  ===========================

Bench, gate-level runs on both netlists, equivalence (scan_en at 0),
RTL match, coverage, mutants, crossings, placement, macros, grid,
routing, LVS, DRC, power, IR and the SDC checks pass.

Own checks on the final database, with the sign-off's extraction:

- ``make clock-tree``: core_clk 3.551 ns insertion and 0.689 ns skew at
  the slow corner (fail), 1.353 and 0.300 ns at the fast; link clocks at
  most 2.497 / 0.369 ns, ahb_hclk 2.933 / 0.186 ns (pass).
- ``make gray-paths``: every Gray bit within 1.248 ns and 0.286 ns of
  spread at the slow corner, 0.379 and 0.077 ns at the fast (pass).
- ``scripts/scan_shift.sh`` on the final netlist: 34 of 34 chains, 486
  flops at most (pass).
- ``make utilization``: 48.04% at RTL freeze, 49.23% with this netlist,
  51.78% placed.
- ``make channel-budget``: 6 of 10 channels fail (above).
- ``make views`` with ``FINAL_DB`` set to this database: ``ppi0_data[0]``
  clock-to-output 5.17 ns in the slow model and 1.86 ns in the fast one
  at the smallest load, against 4.07 and 1.51 ns on run S. The PPI
  output budget is still met at sign-off (13.333 ns less 5.3 ns), and we
  did not trace where the 1.1 ns was added.

Not run on run T: the ECO (the same ECO on run S was refused, above), and
``make signoff`` as a whole.

What follows
------------

- The AHB read path missed setup at sign-off on runs N2, S and T and
  met on run R, each time by less than 0.21 ns, while the flow's own
  extraction met it. The address decode and the read multiplexer sit
  between an 11 ns input budget and the read-data register. On run T's
  placed database the address pins and the read-data registers sit at
  the south edge (y near 0), while the read multiplexer sits with the
  csr's other registers about 460 um north (their median y is 473 um), so
  the path crosses that distance twice. The read path needs a change of
  structure, for example decoding from a registered address in the data
  phase so that only the way back to the pins remains, before the next
  run. A placement region for the csr was not tried, because the
  flattened netlist names only its registers.
- Slew: the ECO's repair is undone by its own full reroute, and routing
  only the touched nets detours a fifth of them (r12). Neither way
  closes the 0.5 ns limit, so the slew row stays open.
