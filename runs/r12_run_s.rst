r12: run S, a second slew repair at global route and an ECO that routes every net again
========================================================================================

Run S rebuilt the block from run R's placement, which stages with
unchanged inputs keep, from the tree stage to GDS at 10 threads. Against
run R it carries the ``test_mode`` split buffer of 7d4c129 at the tree
stage and, at global route, a second slew and capacitance repair at the
start of the stage's hook (235139b). It was then signed off whole on its
final database, and the ECO of 4d4effd and 34061fd ran on it.

==================  ==========  ===============================================
Stage               Time        Notes
==================  ==========  ===============================================
Tree                12 min      core_clk latest 3.389 ns after legalization, as run R
Global route        14 min      101 overflow before repair; setup +0.200 ns after it
Detailed route      58 min      0 violations in the 13th iteration, two antenna rounds
Report and GDS      5 min
==================  ==========  ===============================================

Global route
------------

The stage's own repair found 1,051 slew misses, resized 839 cells and
buffered 472 nets, as on run R. Timing repair then started at 19
endpoints and added 166 hold buffers. The second repair at the start of
the hook works on the stage's estimate after timing repair:

.. code-block:: text

   [INFO RSZ-0034] Found 64 slew violations.
   [INFO RSZ-0036] Found 17 capacitance violations.
   [INFO RSZ-0039] Resized 42 instances.
   [INFO RSZ-0038] Inserted 21 buffers in 49 nets.

Two tries before it did not land:

- Margins of 30% for slew and 20% for capacitance in the stage's own
  repair (a0c46e1), since 164 of run R's 207 slew nets at sign-off were
  at 0.6 ns or less. With global-route parasitics the repair covered
  7,000 of 93,600 nets in 12 minutes with 800 cells resized, against 5
  minutes for all of run R's repair, so we stopped it and went back to
  10% (e133333).
- The second repair after the antenna diodes, so that it would see
  their load. It stopped at once with ``EST-0104 inconsistent
  parasitics state``, so 235139b runs it ahead of the diodes.

The channel budget on run S's global route fails the same 6 of 10
channels as run R's (overflow 2, 20 and 1 in port 0's lower and middle
channels and port 1's lower one, against 4, 24 and 3).

Detailed routing
----------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 65803.   (0th iteration)
   [INFO DRT-0199]   Number of violations = 6035.    (3rd iteration)
   [INFO DRT-0199]   Number of violations = 0.       (13th iteration)
   [INFO GRT-0012] Found 154 antenna violations.
   [INFO GRT-0015] Inserted 298 diodes.
   [INFO GRT-0012] Found 9 antenna violations.
   [INFO GRT-0015] Inserted 16 diodes.
   [INFO ANT-0002] Found 1 net violations.

.. image:: r12_routing_s.png
   :width: 600

The flow's final report gave setup -0.026 ns on one endpoint, 467 slew
pins and 6 capacitance pins (run R: +0.209 ns, 581 and 5).

Whole sign-off of the final database
------------------------------------

``signoff run signoff/csitx.toml -D variant=base -j 6 --record`` on run
S's final database, in 26 minutes:

.. code-block:: text

   SIGNOFF FAIL csitx (not signed off): 25 passed; failed: slack; open: antenna, clocks, electrical
   fail setup/func/ss_100C_1v60: -0.20611 ns (at least 0), ahb_haddr[10] to u_csr.ahb_hrdata[3]$_DFF_PN0_/D; 1 of 29672 endpoints miss
   fail nets: 1 nets break an antenna rule: net15435 on met3 at u_depacketizer_2.track_word0[6]$_DFFE_PP_/D (ratio 763.82, at most 400.00)
   fail slew/func/ss_100C_1v60: 758 pins over; worst u_depacketizer_2.skid_data[23]$_DFFE_PP_/D 1.716 ns (at most 0.5)
   fail capacitance/func/ss_100C_1v60: 2 pins over; worst _087795_/Y 206.5 fF (at most 184), u_line_buffer_1.u_ram_3.u_sram/dout1[30] 33.42 fF (at most 27.56)
   fail slew/func/tt_025C_1v80: 150.87 ps (at most 150), u_scheduler_0.ppi_data[6]$_DFFE_PN0N_/CLK; 1 of 14557 pins over

=============================  ===========================  ===========================
Sign-off figure                Run R (r11)                  Run S
=============================  ===========================  ===========================
func setup (ss)                +0.047 ns                    -0.206 ns, 1 endpoint
Hold (worst)                   +0.091 ns                    +0.049 ns
Slew pins (ss), nets           891 on 207                   758 on 176
Capacitance pins (ss)          4                            2
Clock pins over 150 ps (tt)    9 (154.94 ps)                1 (150.87 ps)
Antenna nets                   1                            1
=============================  ===========================  ===========================

The setup miss is an AHB read path from an address pin, with its 11 ns
input budget, which run N2 also missed. Of the 176 slew nets 148 are at
0.6 ns or less. The ``test_mode`` pin's own net (1.12 ns on run R) is
gone from the list, while its tree root (0.77 ns on 430 fF) and the far
strip's core_clk hubs (0.76 ns on 484 fF) remain. The worst is a nand2_2
with four diodes on 201 fF of wire in link 2's depacketizer, in the
spine.

Own checks on the final database, with the sign-off's extraction:

- ``make clock-tree``: core_clk 3.547 ns insertion and 0.673 ns skew at
  the slow corner (fail; run R 3.508 and 0.651), 1.372 and 0.318 ns at
  the fast; link clocks at most 2.510 / 0.274 ns, ahb_hclk 2.838 / 0.241
  ns (pass).
- ``make gray-paths``: every Gray bit within 1.183 ns and 0.368 ns of
  spread at the slow corner, 0.360 and 0.111 ns at the fast (pass).
- ``scripts/scan_shift.sh`` on the final netlist: 33 of 33 chains (pass).
- ``make views`` with ``FINAL_DB`` set to this database, in 5 minutes:
  ``ppi0_data[0]`` clock-to-output 4.07 ns in the slow model and 1.51 ns
  in the fast one at the smallest load.

The far strip's hubs
--------------------

A clkbuf_16 halfway along each far-strip hub's run was tried at the
tree stage on run R's placement, not committed. The latest core_clk
branch before padding went from 3.361 to 3.768 ns, and the tree hook
then stopped with EST-0104, so the hubs stay as they are and remain on
the slew list.

The ECO's global route
----------------------

On run R, 2b837c5's ECO had detoured new nets (798 fF on a net whose pins
stand 100 um apart). A count of guide length against pin span on the
nets that the ECO touched showed how far this went, on run R's database
with its sign-off extraction:

======================================================  =========================
Global route of the 1,653 touched nets                  Nets over 3 times span
======================================================  =========================
incremental, as 2b837c5                                 323, up to 8 mm for 425 um
incremental, every layer adjustment at 0                297
full ``global_route`` with the other nets' wires kept    323 (499 overflow)
======================================================  =========================

With the other nets' wires in place, the global router sees a third of
its resources taken (1,878,060 left of 2,842,171) and the spine and
channels full, so a net in them goes round. 4d4effd therefore destroys
every signal wire after the ECO's repairs and routes the block again
from a new global route with the routing stage's settings. On run R's
database that global route had 90 overflow, and 462 of the 8,136
touched nets were over three times their span, the longest 1,856 um of
guides for 431 um of pins. Routing everything again also avoids the
pin-access stop (DRT-1231) that 2b837c5 had met. The retry of dd6945d,
which stripped only the 87 nets near the failing pin, did pass that
error on run R, but it is no longer needed. Since every net is routed
again, 34061fd gives the ECO's slew and capacitance repair a fifth of
margin.

A guard follows the ECO. ``scripts/eco_choice.py`` compares the
``eco`` variant's final report with the base's, and where the ECO is
worse in setup or hold slack (below the input's or 50 ps) or in slew or
capacitance misses, it copies the base's final files over the ``eco``
variant's, so that the sign-off and the views read the better database.
On run R's two reports it refused the ECO (setup -6.561 against 0.209
ns, 649 slew misses against 581, 40 capacitance misses against 5).

The ECO on run S
----------------

``make eco`` ran on run S's final database at 34061fd's ECO, with 10
threads, beside the whole sign-off:

.. code-block:: text

   ECO before repair: setup -0.206 ns, hold 0.051 ns
   [INFO RSZ-0034] Found 3223 slew violations.
   [INFO RSZ-0039] Resized 2501 instances.
   [INFO RSZ-0038] Inserted 564 buffers in 946 nets.
   ECO: 2 clock leaf buffers on 2 pin groups
   [INFO RSZ-0094] Found 2 endpoints with setup violations.
       final |       0 |       3 |        0 |      0 |     1 |    +0.0% |    0.063 | ...
   ECO: 7946 nets touched by 3070 new, resized or moved cells
   ECO: wires of 93663 nets destroyed
   Total          2841513        810188           28.51%             6 /  2 / 77
   ECO: 446 touched nets run over three times their pin span in the global route
   [INFO DRT-0199]   Number of violations = 0.       (13th iteration)
   [INFO ANT-0002] Found 457 net violations.
   [INFO GRT-0015] Inserted 675 diodes.
   [INFO DRT-0199]   Number of violations = 199.     (15th iteration of the reroute)
   [INFO DRT-0199]   Number of violations = 585.     (17th iteration)

With the sign-off's extraction the repair met setup (+0.063 ns), and the
new global route had 77 overflow, fewer than the routing stage's 101.
The full detailed route reached no violation in as many iterations as
the routing stage. The routing stage's hook repairs antennas at global
route with a 30% ratio margin, and the ECO did not, so its first
antenna round found 457 nets against the routing stage's 154, and the
reroute of their diodes did not converge. We stopped the ECO after 106
minutes to land, so it left no database and no final report, and the
``eco`` variant of run S was not built or signed off. 1803bfc adds the
routing stage's antenna repair after the ECO's global route and makes
the eco choice refuse a database with detailed-route violations left.
A trial of 1803bfc's ECO on run S's database, stopped before detailed
routing, ran the new antenna repair without error: 1,046 nets over the
rule with the 30% margin, 912 diodes in five iterations, and 1 net left.
The full ECO with it has not run.

Bonded conversion rate
----------------------

``make gearbox-rate`` (053d719) streams a bonded pair on links 0 and 1 at
the full rate (11 of 16 words busy, 6.79 bytes a core cycle), eight
3840-pixel RAW12 lines, with the bench's PHY ready model:

.. code-block:: text

   FIGURE gearbox_rate_lines 0 of 8
   GEARBOX RATE FAIL: case convert; 0 of 8 lines came out intact; link 0 counted 0 dropped lines and 36 FIFO overflows; pair 0 counted 3 misalignments
   FIGURE gearbox_rate_lines 8 of 8
   GEARBOX RATE PASS: case passthrough, 8 of 8 lines

Converted to RAW10 the stream loses every line, and passed unchanged it
loses none. The conversion keeps up at 9 busy words of 16 (5.54 bytes a
cycle) and fails at 10 (6.16). The check fails on the present RTL, as
the gearbox_rate pending row says, and runs in ``make signoff``, not in
CI. With a wrong expected line count it also reports a fail on the
passthrough case. It does not inject skew or a ppm offset. The lines
lost at the FIFO are counted as overflows but not as dropped lines.
