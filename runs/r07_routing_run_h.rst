r07: detailed routing of run G, cell padding, and run H to GDS
===============================================================

Run G's detailed routing did not converge. We found the cause in the
cell density that repair and the tree leave, added padding to global
placement, and took run H from synthesis to GDS.

Run G's detailed routing
------------------------

Run G's routing stage was started again from its ``5_1_grt.odb`` with 8
threads, bounded at two iterations, with a DRC report after each
(``detailed_route -droute_end_iter 1 -drc_report_iter_step 1``):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 88327.     (0th iteration)
   [INFO DRT-0199]   Number of violations = 62448.     (1st iteration)
   Viol/Layer        mcon   met1    via   met2   via2   met3   met4
   Metal Spacing        0   9765      0   2066      0    552      7
   Short                0  42636     15   6000      0   1157    153

Each iteration took about 29 minutes. Nearly all the shorts are small
(under 1 um) and between two signal nets on met1, at the cells' pins.
The report was binned in 50 um squares and set against the cell area
in each square (taps left out) on the clock tree database:

==============  =====  ==========  ============
Cell density    Bins   Violations  Per bin
==============  =====  ==========  ============
0 to 10%          427         123           0.3
20 to 30%          64         481           7.5
40 to 50%          95       2,553          26.9
50 to 60%         215       8,065          37.5
60 to 70%         121       4,370          36.1
70 to 80%          55       2,639          48.0
80 to 90%          19         740          38.9
==============  =====  ==========  ============

Global placement had left only 8 bins above 60%, but the resizer at
placement (10,706 cells added, 14,826 resized) raised that to 83 and the
tree and its repair to 193. The densest squares held repair buffers
(``wire*``, ``load_slew*``) of nets that cross the columns, along the
middle channels' row where the core clock's ribs also stand. The whole
die is only 25% used by cells, so the placer was given room to spread.

Fix
---

``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2`` pads every cell by two sites on
each side during global placement. The same padding in detailed placement
(one site) failed its check on six cells against a macro edge or in a
read capture fence (``DPL-0033``), so detailed placement has none.

=============================  ==========  ==========
Bins above 60% cell density    Run G       Run H
=============================  ==========  ==========
Global placement               8           8
Detailed placement             83          11
After the tree                 193         not counted
Trial global route, placed     130         12
Global route after the tree    275         85
=============================  ==========  ==========

A trial global route of run H's placement with 0.45 and 0.30 on met1 and
met2, which would leave the detailed router more room at the pins,
overflowed by 495 against 12, so the stock 0.2 stays.

.. image:: r07_placement_h.png
   :width: 600

Run H
-----

Run H was built from synthesis at commit 13b1c43 (71,030 cells,
568,614 um2, as run G) with the padding on the command line of the
placement stage, as committed in 0a28dfd.

``signoff run --only gatesim`` on its synthesized netlist passed every
bench run from three random starts and from all ones (331 s); the final
netlist had not been built yet, so the check stayed open.

After the tree, ``scripts/clock_tree.tcl`` read core_clk at 4.375 ns
insertion and 1.216 ns skew at the slow corner (run G 4.633 and 1.565),
1.769 and 0.512 ns at the fast corner. The link and fabric clocks pass
(worst link 2.399 ns and 0.218 ns, ``ahb_hclk`` 3.132 and 0.313 ns).
``scripts/gray_paths.tcl`` passes at both corners (slow: worst bit
1.202 ns, spread 0.393 ns).

Timing after the tree, slow corner, placement parasitics, func SDC:
``ahb_hclk`` -1.09 ns, on the read multiplexer from ``ahb_haddr[10]`` to
``u_csr.ahb_hrdata[7]``. The padded placement spread the register block
over about 300 x 600 um, and the path runs from the pins at the south
edge 580 um north and back through 12 repeaters. The repair at global
route closed it (worst setup +0.026 ns with the flow SDC).

The flow SDC then still set the reset pins' late arrival at the mean
clock arrival. Against func's 5 ns bound this charged the clock latency
to the reset paths, so the repair after the tree took the delay cells
off the fabric reset synchronizer's input (-1.51 ns before), and at
global route the removal check of ``u_core_reset_sync.stage2_q`` failed
by 0.890 ns and hold repair gave up (``RSZ-0064``). Since 0a28dfd the late
arrival is zero, as in func, and the early arrival is the slow corner's
mean arrival, read after the parasitics are estimated. Run H's own
database keeps the miss.

Global route after the tree overflowed by 85 in 20 gcells, at the
mouths of the lower read channels and at column 0's middle channel:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            874152        316726           36.23%             2 /  0 / 8
   met2            837102        295076           35.25%             0 /  1 / 12
   met3            677368        115777           17.09%             5 /  0 / 34
   met4            454750         67189           14.77%             0 /  3 / 31
   Total          2843372        794768           27.95%             7 /  4 / 85

Detailed routing was started with that overflow, since the session's
time would not allow another placement, with 14 threads:

==========  ==========  =========
Iteration   Run G       Run H
==========  ==========  =========
0th         88,327      63,649
1st         62,448      40,529
2nd         not run     37,172
3rd         not run     6,050
4th         not run     1,535
==========  ==========  =========

``scripts/channel_budget.tcl`` on run H's global route fails 6 of 10
channels (run G 5), with far less overflow:

.. code-block:: text

   column channel height budget peak  use overflow  result
   0      1        73.1   182    172   95%        8  FAIL
   0      2        73.1   182    191  105%        1  FAIL
   0      3        73.7   184    150   82%        0  FAIL
   1      1        73.1   182     81   45%        7  FAIL
   1      2        73.1   182    180   99%        0  FAIL
   1      3        73.7   184    170   93%        0  FAIL
   (the four outer channels pass at 38 to 67%, both column cuts pass)

A timing ECO on the routed database
-----------------------------------

A script for the routed database was tried on a copy of run H's
``5_2_route.odb``, in the routing stage's place of a hook: OpenRCX
extraction, the flow SDC, ``repair_timing`` with 0.05 ns margins, the
changed cells legalized with the rest locked, their nets' wires removed,
``global_route -end_incremental`` and ``detailed_route``. The repair took
hold from -0.394 ns (the core reset synchronizer, with the flow SDC of
0a28dfd) to +0.012 ns on 29 cells and found no setup miss (+2.306 ns).
Detailed routing then reported 111 ``DRT-1010`` errors (``Unsupported
non-orthogonal wire``) on nets that the ECO had not touched, for example
``reset_tree_1_1_128`` and ``ppi0_data[28]``, and stopped in its first
iteration. The wires were read after extraction in the same session,
which the flow never does.

A second attempt loaded run H's ``6_final.odb`` afresh, read the whole
sign-off's extracted parasitics for both corners, and removed the fill
cells before the repair. With the flow SDC of 0a28dfd, setup went from
-0.032 to +0.063 ns (the AHB read path, 5 cells resized, 2 buffers, one
clone) and hold to +0.101 ns with one buffer. Detailed routing of the 26
changed nets ended with no violation after four iterations, the same two
antenna nets remained, and fill was placed again (25 minutes in all, 12
threads). That script is ``flow/eco.tcl``, with the trial's paths taken
from the environment, and ``make eco`` runs it on the final database and
the parasitics of ``make signoff``. Neither ``make eco`` as committed nor
a GDS and sign-off of the repaired database have been run.

Whole sign-off of run H
-----------------------

``signoff run signoff/csitx.toml -j 9 --record`` ran on run H's GDS and
final database with the configuration of commit fcb3ab9 (the tree
hook's fix in that commit did not apply to run H's database).

============  ======  ======================================================
Check         Result  Figure
============  ======  ======================================================
bench         pass    as in CI, with coverage and mutants
gatesim       pass    every run on both netlists, three random starts and
                      all ones
equiv         pass    scan_en at 0
rtl           pass    14 compare points rest on random cycles
structure     pass
crossings     pass
placement     pass
macros        pass
grid          fail    220 supply pins of the 55 core_clk tree inverters on
                      no net
routing       pass
antenna       fail    2 nets (ratios 435.3 and 548.7 against 400)
lvs           pass    SRAM as a black box
power         pass    167.6 mW on the workload at tt, 65.4 mW of it in the
                      macros
ir            fail    not measured (the tree inverters' supplies)
slack         fail    func setup -0.022 ns; shift removal -0.882 ns and
                      hold -0.777 ns, at ss
clocks        fail    9 clock pins at 247 ps against 150 at tt
electrical    fail    2,855 pins over 0.5 ns slew at ss, 18 over
                      capacitance
corners       pass
parasitics    pass
sdc           pass
constrained   pass
drc           pass    the kit's deck; density not checked
============  ======  ======================================================

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.022096 ns (at least 0), ahb_haddr[11] to
        u_csr.ahb_hrdata[7]$_DFF_PN0_/D; 3 of 28684 endpoints miss
   fail removal/shift/ss_100C_1v60: -0.88151 ns (at least 0), core_rst_n to
        u_core_reset_sync.stage2_q$_DFF_PN0_/RESET_B; 48 of 2858 endpoints miss
   fail hold/shift/ss_100C_1v60: -0.77735 ns (at least 0), ahb_hresetn to
        u_csr.u_core.u_fabric_reset_sync.stage1_q$_DFF_PN0_/D; 1 of 42202 endpoints miss
   fail slew/func/ss_100C_1v60: 2855 pins over; worst _112275_/S 10.88 ns (at most 0.5),
        u_ingress_0.g_entry[1].u_clock_gate.u_gate/SCE 10.87 ns (at most 0.5)

The worst slew pins are on ``test_mode``, which the flow holds at 0 by
case analysis, so that neither port buffering nor the resizer buffers
its 163 loads. Against run B's sign-off (r05) the func setup miss fell
from -3.07 to -0.022 ns, shift hold from -2.35 to -0.78 ns, slew misses
at ss from 4,838 to 2,855, antenna nets from 504 to 2, and routing, DRC
and LVS now pass. The run took 78 minutes and wrote its figures to
``runs/signoff.csv``.

Before and after
----------------

===========================  ================  ===============
Figure                       Run B (r04, r05)  Run H (r07)
===========================  ================  ===============
Global route overflow        3,382             85
Router violations at end     12,601            0
Antenna nets (sign-off)      504               2
LVS                          562 shorts        pass
DRC rules failing            15 of 18          none
func setup, extracted, ss    -3.07 ns          -0.022 ns
shift hold/removal, ss       -2.35 ns          -0.88 ns
Slew pins over, ss           4,838             2,855
core_clk insertion / skew    6.64 / 1.97 ns    4.38 / 1.22 ns
===========================  ================  ===============

Not checked in this record: the flow SDC fix of 0a28dfd and the tree
hook fix of fcb3ab9 have not been through a layout run.
