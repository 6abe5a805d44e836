r20: clock gates cloned by share, split ribs, and run AA with its whole sign-off
================================================================================

Runs X, Z and R missed targets that run U had met. Their core_clk tree
arrived 0.6 to 0.7 ns later at the slow corner than run U's, 25 to 29 clock
pins had more than 150 ps of slew at tt, and run X had 229 slew pins at
ss and 7 failing channels against run U's 196 and 6. Run AA lays out the
present RTL with a new core_clk tree and is taken through the whole
sign-off.

The cause
---------

The balancing step pads every core_clk branch up to the latest one, so
the whole tree follows its slowest branch. On runs W to Z that branch
was a gearbox's gated tree. Each gearbox gate (a sdlclkp_2) drove its
683 registers through one long wire to the tree builder's first buffer
and four levels of buffers below it, and the packet stream's registers
had made those trees later run by run:

.. code-block:: text

   run W (0ef945c): core_clk balance: latest branch before padding at u_gearbox_2.u_clock_gate.u_gate, 3.349 ns
   run Y (3bae8b9): core_clk balance: latest branch before padding at u_gearbox_3.u_clock_gate.u_gate, 4.006 ns
   run Z (f78ed09): core_clk balance after legalization, pass 4: latest 4.048 ns

The clock pin and slew misses came from the upper tree. On run X the hub
``core_clk_hub_2_north`` drove five ribs through 0.689 pF and reached
``core_clk_rib_12`` with a 0.863 ns slew at ss. On run R a rib that
served a whole column side drove 0.37 pF over 1,860 um, its taps saw
0.65 ns of slew, and a line descriptor gate's tree reached registers on
both sides of port 1's column with 0.26 ns of clock slew at tt.

We tried several changes at the tree stage on run Z's placement, with
estimated parasitics, before the one taken. A clkbuf_16 repeater for the
far strip, a far hub for each rib, a feed buffer and a second root did
not help and were not kept. Gates that drove up to 20 registers directly
gave those registers 0.46 to 0.8 ns of clock slew, and gated roots with
the tree builder below the taps gave 4.19 to 5.0 ns of insertion.

The fix
-------

Every core_clk clock gate is cloned by location (4468d1d). Its
registers are taken by tap grid cell and cut into shares of at most 32,
and each share gets its own sdlclkp_4 at its centre, the gate itself
for the first share and a clone on the same enable and test enable for
the others. A gate drives leaf buffers (clkbuf_16) of at most 16
registers with no tree below, and gates within 150 um share a gate tap
(clkinv_16) on the rib of their cell. A gated register then sits three
levels below its rib, as a register tap's register does. Ribs are split
into a near and a far half of each column side, and the far strip's ribs
stand at its near edge. The sign-off's equivalence, structure and
crossings checks passed on a probe database with the clones before the
run.

Run AA
------

Run AA is c55a51d built here from synthesis at the Makefile's thread
counts (4 to global route, 12 for routing and the final stage). The
netlist is the present RTL's, 91,525 cells. The tree stage reports:

.. code-block:: text

   core_clk: root, 6 hubs, 28 ribs, 82 register taps, 12 SRAM taps, 37 gate taps, 242 clock gates (194 of them clones) with 427 leaf buffers
   core_clk balance: latest branch before padding at u_gearbox_0.u_clock_gate.u_gate_clone_9, 3.210 ns
   core_clk balance round 1: target 3.210 ns, latest 3.210 ns, 277 delay cells added, 0 swapped, 0 removed
   core_clk balance after legalization, pass 4: latest 3.255 ns, 0 swapped, 0 removed

``make clock-tree`` gives core_clk 3.250 ns insertion and 0.391 ns skew
at the slow corner on the tree stage's database, and 3.269 / 0.406 ns on
the global route (1.370 / 0.238 ns fast), with every other clock
passing.

Global route's first pass overflowed by 98 (run Z 83, run X 95), and the
later passes removed it. After the global route's repair, setup was met
with the 0.2 ns margin (+0.208 ns at ``ahb_hrdata[7]``).
``make channel-budget`` fails 6 of 10 channels, as run U did:

.. code-block:: text

   column channel  y from    y to height  met1  met2  met3  met4 budget crossing  peak    use overflow  result
   0      1         477.2   550.3   73.1   171  1223    96   688    182        0   151    83%        2  FAIL
   0      2         966.8  1039.9   73.1   171  1223    96   688    182        2   188   103%        0  FAIL
   0      3        1456.4  1530.2   73.7   173  1223    97   688    184        1   176    96%        0  FAIL
   1      1         477.2   550.3   73.1   171  1223    96   688    182        2   177    97%        4  FAIL
   1      2         966.8  1039.9   73.1   171  1223    96   688    182        2   203   112%        6  FAIL
   1      3        1456.4  1530.2   73.7   173  1223    97   688    184        2   198   108%        0  FAIL

Detailed routing reached 0 violations at its 13th iteration (33
minutes at 12 threads). The antenna rounds then went as follows, and
left one net:

=======  =======================  ============
Round    Diodes added             Nets over a
                                  rule after it
=======  =======================  ============
1        190                      8
2        16                       2
3        2                        1
4 to 8   1 each                   1
=======  =======================  ============

The net left is ``_009939_`` into ``u_line_buffer_1.free_q[35]``, whose
met1 side-area ratio is 405.36 against 400 in the router's own antenna
report. The routing stage took 1 hour 40 minutes and the whole build 3
hours 53 minutes from synthesis. The flow's final report gives setup
+0.091 ns, hold +0.118 ns and 45 slew pins with its own extraction.

Whole sign-off
--------------

The whole sign-off ran on the base database (``signoff run
signoff/csitx.toml -D variant=base -j 11 --record``, 43 minutes). No ECO
had run on it.

.. code-block:: text

   SIGNOFF FAIL csitx (not signed off): 24 passed; failed: antenna, clocks; open: mutants, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: _009939_ on met1 at u_line_buffer_1.free_q[35]$_DFF_PN1_/D (ratio 405.36, at most 400.00)
   FAIL  clocks       40 of 41 items passed
         fail pending/*: nothing fails under the pending row csitx:clocks: remove the row
   OPEN  slack        47 of 48 items passed
         fail output_setup/func/ss_100C_1v60: -0.091478 ns (at least 0), u_csr.read_address[7]$_DFFE_PN0P_/Q to ahb_hrdata[7]; 2 of 197 endpoints miss, by 0.09378 ns in all
   OPEN  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 96 pins over; worst u_line_buffer_0.partial_q[112]$_DFF_PN0_/D 0.8554 ns (at most 0.5), _079854_/Y 0.8552 ns (at most 0.5)

The clocks check now passes every clock item, with the worst clock pin
at 135.9 ps at tt, so it failed only on its stale pending row, which is
removed with the clock_tree row. Design, size, structure, equivalence,
placement, bench, coverage, gate-level runs (24 of 24), crossings, grid,
macros, power, parasitics, corners, RTL match, IR, LVS, routing,
exceptions, constraints, SDC, DRC and the goal pass. The mutant check
gives the same 25 of 30 and 18 of 20 as CI.

===============================  ==============  ==================  ==================
Figure                           Run U (r14)     Run X (r18)         Run AA
===============================  ==============  ==================  ==================
core_clk insertion / skew, slow  3.496 / 0.556   4.099 / 0.786 ns    3.333 / 0.413 ns
core_clk insertion / skew, fast  not recorded    1.589 / 0.376 ns    1.284 / 0.201 ns
Clock pin slew (tt)              130.16 ps       446.57 ps, 25 pins  135.9 ps
Slew pins (ss)                   196             229                 96
Capacitance pins (ss)            4 (SRAM dout1)  1 (SRAM dout1)      0
Channel budget                   6 of 10 fail    7 of 10 fail        6 of 10 fail
func setup (ss)                  -0.498 ns       +0.110 ns           -0.091 ns
Hold (worst)                     +0.102 ns       +0.096 ns           +0.129 ns
Antenna nets                     0               0                   1
Gray path / spread (slow)        1.195 / 0.410   1.276 / 0.397 ns    1.225 / 0.412 ns
Power (tt, workload)             177.15 mW       189.26 mW           188.06 mW
IR drop                          0.43%           0.44%               0.42%
Scan shift                       34 of 34        37 of 37            37 of 37
===============================  ==============  ==================  ==================

The own checks ran on the final database with the sign-off's
extraction: ``make clock-tree`` passes every clock at both corners
(core_clk above, the link clocks at most 2.655 / 0.322 ns and ahb_hclk
2.856 / 0.240 ns at the slow corner), ``make gray-paths`` passes at both
corners, ``scripts/scan_shift.sh`` passes 37 of 37 chains and ``make
utilization`` passes. ``make views`` wrote the hand-off views from the
base database.

.. image:: r20_routing_aa.png
   :width: 600

The AHB read path got worse than on runs Z and R (-0.033 ns), from the
same RTL and placement settings. On run AA its route crosses eight wire
repeaters (``wire18529`` and ``wire3200`` to ``wire3194``) between
``_085833_`` and ``_085840_``, 2.3 ns of the path at the slow corner.

Not run or not finished
-----------------------

- No ECO has run on run AA, so the AHB read path, the antenna net and
  the 96 slew pins stand as the base database left them.
- CI on a clean clone of 1a23aa7, which carries this record's figures
  in the README, passed in 16 minutes 49 seconds with an empty HOME, the
  mutant check open at 25 of 30 as before.

