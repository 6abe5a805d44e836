Runs
====

One row per run that decided something. Timing is at ss_100C_1v60 in the
func mode. A stage that a run did not reach is marked "not reached".

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - GR overflow
     - DRC
     - Cell area (um2)
   * - r01 trial placement
     - 75c23be
     - global placement (resize stalled)
     - -37.7 before repair
     - -22,092 before repair
     - not reached
     - 311 (trial global route)
     - not reached
     - 557,871 synthesized
   * - r02 placement repair
     - 6170e6f
     - detailed placement
     - -0.83 (ahb_hclk), core met
     - not read
     - not read
     - not run
     - not reached
     - 566,079 synthesized
   * - r03 run A clock tree
     - 6170e6f
     - clock tree and repair
     - -0.17
     - -0.84
     - met at slow, fast not read
     - 3,286 (3-pass trial)
     - not reached
     - 566,079 synthesized
   * - r04 run B first full pass
     - b26f2e8
     - GDS (routing bounded at three iterations)
     - -1.42 after the tree
     - not read
     - not read
     - 3,382
     - 12,601 router violations
     - 566,079 synthesized
   * - r05 whole sign-off of run B
     - 3604ed8
     - sign-off of r04's GDS
     - -3.07 extracted
     - not read
     - -2.35 (shift, ss)
     - as r04
     - 15 of 18 DRC rules fail
     - 905,720 final (sign-off)
   * - r06 run C
     - 2943da7
     - detailed placement, trial global route
     - -10.58 (reset chain, ideal clocks)
     - -94,133
     - not read
     - 901 (trial)
     - not reached
     - 568,614 synthesized
   * - r06 run E / Et
     - 347b3b2, e0de515
     - global route (designed tree)
     - -0.08 after the tree
     - not read
     - met after the tree
     - 2,932
     - not reached
     - 568,614 synthesized
   * - r06 run F
     - 17926c3
     - detailed placement, trial global route
     - not read
     - not read
     - not read
     - 3,254 (trial)
     - not reached
     - 568,614 synthesized
   * - r06 run G
     - 9cbb588
     - global route
     - -0.10 after the tree (ahb_hclk)
     - -0.19
     - -0.00 func, -1.04 shift
     - 275 (trial 130)
     - not reached
     - 568,614 synthesized
   * - r07 run G detailed route
     - ba6d2bd
     - two routing iterations, then stopped
     - as r06
     - as r06
     - as r06
     - 275
     - 62,448 router violations (42,636 met1 shorts)
     - 568,614 synthesized
   * - r07 run H
     - 0a28dfd (padding), 13b1c43 otherwise
     - GDS and whole sign-off
     - -0.022 extracted (ahb_hclk)
     - -0.027 extracted
     - -0.88 (shift removal, ss); func hold met
     - 85 (trial 12)
     - 0 router violations; DRC and LVS pass
     - 568,614 synthesized
   * - r07 timing ECO on run H (trial)
     - 9a34c90 (script as tried, paths from the environment)
     - routed ECO database, no GDS
     - +0.063 (flow SDC, sign-off parasitics before rerouting)
     - 0.00
     - +0.101
     - incremental only
     - 0 router violations, 2 antenna nets
     - 568,614 synthesized
   * - r08 run I
     - 672fefe (from run H's placement)
     - detailed routing, antenna rounds (lost with the machine)
     - 0.000 after repair at global route
     - not read
     - met after repair at global route (315 buffers)
     - 98 before repair
     - 0 router violations before the second antenna round
     - 568,614 synthesized
   * - r08 run J
     - 226d5d2
     - global route repair (stopped)
     - as run I after the tree
     - not read
     - not read
     - not reached
     - not reached
     - 568,614 synthesized
   * - r08 tree trial K6
     - 301beca's tree on run J's placement
     - clock tree stage
     - not read
     - not read
     - 939 hold buffers at the tree stage
     - not reached
     - not reached
     - 568,614 synthesized
   * - r08 run L
     - 301beca
     - global route (stopped before detailed routing)
     - -0.700 after repair at global route (22 endpoints, core_clk)
     - -7.4 (endpoints)
     - met after repair at global route (191 buffers)
     - 130 before repair; 28 in the channels after
     - not reached
     - 593,131 synthesized
   * - r08 tree trials K1, K2, K4, K5, K7, K9
     - 301beca's tree in the making, on run J's or run L's placement
     - clock tree stage (K7 and K9 stopped in the balance step)
     - not read
     - not read
     - not read
     - not reached
     - not reached
     - 568,614 or 593,131 synthesized
   * - r08 tree trial K8
     - c394430's balance on run L's placement
     - clock tree and repair
     - +0.029 after the tree (core_clk)
     - not read
     - met after the tree (1,456 buffers)
     - not reached
     - not reached
     - 593,131 synthesized

   * - r09 run M
     - run L's placement with the tree and routing stages of 63a4f87
     - GDS and sign-off checks (no ECO)
     - -1.513 extracted (30 endpoints, func)
     - -22.96 (endpoints, func)
     - func met; shift removal -0.209
     - 109 before repair
     - 0 router violations; 4 antenna nets
     - 593,131 synthesized
   * - r09 run N
     - a333a16 (scheduler stage, held queues and scheduler)
     - global route (stopped)
     - +0.005 after the tree
     - not read
     - met after the tree (1,242 buffers)
     - 29,144 before repair
     - not reached
     - 595,754 synthesized
   * - r09 run N2
     - 5b55ebf (holds removed)
     - placement, trial global route; tree stage
     - -0.016 after the tree
     - not read
     - met after the tree (1,484 buffers)
     - 24 (trial, before the tree)
     - not reached
     - 595,754 synthesized
   * - r10 run N2 to GDS
     - 6861326 (route and finish)
     - GDS and a whole sign-off
     - +0.006 at global route; -0.166 extracted (4 endpoints, func)
     - -0.252 extracted (func)
     - func met; shift removal -0.158
     - 115 before repair
     - 0 router violations, 0 antenna nets; DRC pass
     - 595,754 synthesized
   * - r10 run P (PPI pins swapped)
     - 6861326 with ppi0 south
     - placement, trial global route
     - not read
     - not read
     - not read
     - 7 (trial, before the tree)
     - not reached
     - 595,754 synthesized
   * - r10 run Q (core_clk tree)
     - 5f08177 on run N2's placement
     - global route
     - +0.004 at global route
     - not read
     - met after the tree (992 buffers) and at global route (88)
     - 123 before repair
     - not reached
     - 595,754 synthesized
   * - r11 run R (rebuild, whole sign-off)
     - a56419f
     - GDS and whole sign-off (before the ECO)
     - +0.047 extracted (func)
     - 0 extracted
     - met in both modes (+0.091)
     - 110 before repair
     - 0 router violations, 1 antenna net; DRC pass
     - 1,020,020 final (sign-off)
   * - r11 run R ECO
     - 2b837c5 on run R's final database
     - ECO, GDS and whole sign-off
     - -7.27 extracted (func; detoured ECO nets)
     - -371.5 extracted
     - met (+0.059)
     - not read
     - 0 router violations, 0 antenna nets; DRC pass
     - 1,023,200 final (sign-off)
   * - r12 run S (second slew repair at global route)
     - 235139b
     - GDS and whole sign-off
     - -0.206 extracted (func, one AHB read path)
     - -0.206 extracted
     - met in both modes (+0.049)
     - 101 before repair
     - 0 router violations, 1 antenna net; DRC pass
     - 1,020,920 final (sign-off)
   * - r12 run S ECO
     - 34061fd on run S's final database
     - ECO stopped in its first antenna round
     - +0.063 after repair (sign-off extraction, before routing)
     - not read
     - not read
     - 77 (ECO's new global route)
     - 0 after its full route; 585 in the antenna reroute when stopped
     - not reached
   * - r13 run S ECO with the antenna repair after its global route
     - e7f89b5 on run S's final database
     - ECO database, refused by the eco choice
     - +0.037 (flow's extraction)
     - not read
     - +0.063
     - 77 (ECO's new global route)
     - 0 after its full route and three antenna rounds
     - not read
   * - r13 run T (gearbox two groups a cycle, 34 scan chains)
     - 912e3e1
     - GDS and whole sign-off
     - -0.167 extracted (func, AHB read paths)
     - -0.29 extracted
     - met in both modes (+0.093)
     - 149 before repair
     - 0 router violations, 4 antenna nets; DRC pass
     - 1,096,830 final (sign-off)
   * - r14 run U (read data in the data phase, repair behind the diodes)
     - 37cb6b3
     - GDS and whole sign-off
     - -0.498 extracted (func, csr core half to link 2's depacketizer)
     - -1.68 extracted
     - met in both modes (+0.102)
     - 209 before repair
     - 72 router violations, 0 antenna nets; DRC pass
     - 1,124,700 final (sign-off)
   * - r15 run V (five RTL mends, 25th core_clk chain)
     - 528eea9
     - global route (not routed)
     - +0.211 after the tree (placement estimate)
     - not reached
     - met after the tree
     - 4,043 at the first pass
     - not reached
     - 679,266 synthesized
   * - r16 run W
     - 0ef945c
     - global route, stopped in its second slew repair
     - -0.76 placed (ideal), -3.68 after the tree (AHB read path), +0.169 with global-route parasitics
     - -1.88 placed, -35.46 after the tree
     - 66 hold buffers at global route, not read after
     - 40 at the first pass (8 in a quick route of the placement)
     - not reached
     - 688,415 synthesized
   * - r17 run W routed (trial, RTL of 0ef945c)
     - 0ef945c
     - GDS (base), whole sign-off started
     - -0.25 at the final stage (writer grant path), placement RC
     - -0.25
     - not read
     - 40 at the first pass
     - 0 router violations
     - 688,415 synthesized
   * - r17 run X (packet stream)
     - 3ef2f30
     - global route
     - -4.18 after the tree (AHB read path), +0.147 after global route's repair
     - -45.82 after the tree
     - within the 0.15 ns margin at global route (one hold buffer)
     - 95 at the first pass
     - not reached
     - 697,650 synthesized
   * - r18 run X routed (RTL of 3ef2f30)
     - 3ef2f30
     - GDS (base), whole sign-off
     - +0.110 extracted
     - 0
     - +0.096 at ff, extracted
     - 95 at the first pass
     - 0 (sign-off routing and DRC); the router's last antenna round left 5 shorts on one net
     - 697,650 synthesized
   * - r18 run Y (present RTL)
     - 3bae8b9
     - global route
     - +0.15 after global route's repair
     - 0
     - within the 0.15 ns margin at global route
     - 83 at the first pass
     - not reached
     - 703,174 synthesized
   * - r19 run Z (the flow of f78ed09, present RTL)
     - f78ed09
     - GDS (base); the sign-off's timing and antenna checks
     - -0.033 extracted (``ahb_hrdata[7]``); +0.144 in the flow's final report
     - -0.033 extracted
     - +0.056 in the flow's final report
     - 83 at the first pass
     - 0 router violations; 1 antenna net
     - 703,174 synthesized
   * - r19 run R (run Z's global route, eight antenna rounds)
     - e9678ee
     - GDS (base); the sign-off's timing and antenna checks
     - -0.033 extracted (``ahb_hrdata[7]``)
     - -0.033 extracted
     - met at every corner, extracted
     - 83 at run Z's first pass
     - 0 router violations; 0 antenna nets
     - 703,174 synthesized
   * - r19 trial A (csr registers held at the AHB pins)
     - f78ed09 and the hold
     - global route
     - +0.040 after global route's repair
     - 0
     - within the 0.15 ns margin at global route
     - 89 at the first pass
     - not reached
     - 703,174 synthesized
   * - r20 run AA (cloned clock gates, present RTL)
     - c55a51d
     - GDS (base), whole sign-off
     - -0.091 extracted (AHB read data output)
     - -0.094 (output endpoints)
     - +0.129, extracted
     - 98 at the end of global route
     - 0 (sign-off routing and DRC); 1 antenna net
     - 703,174 synthesized

Timing before the tree is with ideal clocks, and from r03 on with the
built tree and placement parasitics unless the row says extracted.

Records:

- r01: trial placement of the full RTL (r01_trial_placement.rst)
- r02: resizer stall, line buffer write path, placement through repair (r02_placement_repair.rst)
- r03: clock tree trials and the first built tree (r03_clock_tree.rst)
- r04: first full pass to GDS (r04_first_full_pass.rst)
- r05: whole sign-off of run B, and the gearbox fault that gate-level
  simulation found (r05_signoff_run_b.rst)
- r06: channel congestion, reset trees and the designed core_clk tree,
  runs C to G (r06_placement_and_tree.rst)
- r07: run G's detailed routing, cell padding, and run H to GDS
  (r07_routing_run_h.rst)
- r08: the test_mode tree, repair margins, the ECO trial on run H, runs
  I, J and L, and the core_clk tree trials (r08_repair_and_eco.rst)
- r09: repair margins at the tree stage, run M to GDS and its sign-off
  checks, runs N and N2 with the scheduler stage (r09_run_m_and_n.rst)
- r10: run N2 to GDS and its whole sign-off, run P with the PPI pin
  halves swapped, and run Q's core_clk tree (r10_run_n2.rst)
- r11: run R rebuilt to GDS with the setup margin, the reset bypass
  delays and run Q's tree, its whole sign-off and the ECO (r11_run_r.rst)
- r12: run S with a second slew repair at global route, its whole
  sign-off, the ECO's detours and its full reroute, and the bonded
  conversion rate check (r12_run_s.rst)
- r13: the gearbox's second group a cycle, the ECO with its antenna
  repair on run S, and run T from synthesis to GDS with its whole
  sign-off (r13_run_t.rst)
- r14: the AHB read path in the data phase, slew repair behind the
  antenna diodes, repeaters on the test_mode tree, and run U with its
  whole sign-off (r14_run_u.rst)
- r15: five RTL mends (bonded alignment, the cost per packet, a dropped
  FS, a port disable), a 25th core_clk scan chain, and run V to global
  route with the spine's congestion traced (r15_run_v.rst)
- r16: the end of a packet on its last data token, a registered link
  enable, a 26th core_clk chain, the spine band traced to the hold of
  every depacketizer register, and run W to global route (r16_run_w.rst)
- r17: the packet stream with each header on the end before it, a new
  alignment after a FIFO overflow on a bonded pair, run W routed as a
  trial, and run X of the present RTL to global route
  (r17_packet_stream.rst)
- r18: a short head that waits without stopping the pool writer, flag
  beats for a pending cut or lost flag, run X routed with its whole
  sign-off, the core_clk tree's slow insertion, and run Y to global
  route (r18_short_heads_and_flag_beats.rst)
- r19: a core reset during a dropped line, the bench record, run Z
  routed with its antenna net and AHB read path, trial A with the csr
  held at the AHB pins, and eight antenna rounds
  (r19_antenna_rounds_and_ahb_read.rst)
- r20: every core_clk gate cloned per share of registers, split ribs,
  and run AA of the present RTL routed with its whole sign-off
  (r20_clock_gates_run_aa.rst)
