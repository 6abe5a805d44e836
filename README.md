# csitx

csitx is the CSI-2 transmit datapath of a four-link automotive camera
deserializer, one flat sky130hd block. Four serial links bring tunneled
CSI-2 packets at 93.75 MHz into elastic buffers, each link is
depacketized and converted to its output pixel format, completed lines
are pooled in eight 512x32 SRAM macros, and two port schedulers send
them as CSI-2 on four-lane D-PHY PPI ports at 75 MHz. Registers sit on a
50 MHz AHB-Lite port.

![routing of run U, macros in white (r14)](runs/r14_routing_u.png)

**Status: not signed off.** The RTL was frozen at bc63067. The later
changes are listed with their reasons in the plan (RTL freeze): the
gearbox's byte rotation, arrival stamps for the deskew, a descriptor
stage at each scheduler, two gearbox groups a cycle, the csr read path
in the data phase, five mends of defects that simulation found on legal
inputs (r15), the end of a packet carried on its last data token and a
registered link enable (r16), and a packet stream that carries each
header with the end of the packet before it, a new alignment after a
FIFO overflow on a bonded pair and the overflow counted in deskew (r17),
with 27 core_clk scan chains and 37 scan port pairs. Run X (r17) lays
out the present RTL (3ef2f30) and has reached global route. No run of
the present RTL has been routed or signed off.

The last whole sign-off is run U's (r14), on the RTL before the mends
of r15 to r17. `signoff/pending` lists every miss with its figure.
Every packet mix of a single link and every mix of long packets on a
bonded pair now keeps up at the full link rate (bench run rate). Short
packets back to back on a bonded pair, and long packets of 3 to 6 or 11
to 14 bytes back to back, come faster than a port can send them, and
the packets lost there are counted (interface specification, Format
conversion).

The outline was fixed at RTL freeze from that netlist (70,001 cells,
566,079 um2 beside the eight macros' 2,276,308 um2): the 48% rule at
1.5:1 gives a die of 2,998.28 x 2,007.36 um (6.02 mm2). The present
netlist has 90,602 cells and fills 50.26% of that core.

## Targets and results

Figures name the run and commit that made them. Timing and clock figures
at the slow corner rest on the SRAM's typical-only Liberty (with its 10%
derate), so they are estimates for paths through a macro. Function rows
name CI on a clean clone of 75e35a4 with an empty HOME. Layout rows name run U
(37cb6b3, r14), the last run signed off whole, built from the RTL
before the mends, or run W (r16) or run X (r17) where they have the figure.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| PPI cycles of a 1920-pixel RAW12 packet | 362 or fewer | 361 | bench run workload, CI at 75e35a4 | met |
| Header path, line complete to request on an idle port | 8 cycles or fewer | 7 cycles | `make latency` (RTL) at 3ef2f30 | met |
| Pins to request on an idle port | 40 cycles or fewer | every packet on an idle, enabled port within 40 cycles in all 12 bench runs, outside the windows after a CTRL write, a core reset and a disable; in the rate run at most 39 cycles on the mixes that keep up and 40 where packets wait for the port; 23 cycles in the latency run | `signoff --only bench`, CI at 75e35a4 | met in the bench |
| Bonded pairs bit-exact over +/-4 words and +/-300 ppm | pass | pass in the sustained run: pair 0 bonded at +300 ppm and pair 1 at -300 ppm, skew swept over +/-4 words at the full rate, no FIFO overflow; the bonded run adds corrupted and lone align words | bench runs workload and bonded, CI at 0ef945c | met in the bench |
| Bench runs | every run passes | 12 of 12 (20 of 20 items), the rate run among them | `signoff --only bench`, CI on a clean clone of 75e35a4 | met |
| Gate-level runs on both netlists | every run passes | 20 of 20 items on both, from random starts and all ones | whole sign-off, run U (r14) | met |
| Coverage of lines and branches | 90% | 100% / 99.65% | `signoff --only coverage`, CI at 75e35a4 | met |
| Mutants caught | at least 85% of the draw, 70% in control | 25 of 30 (83.3%, 6 more equivalent), 17 of 20 in control (85%); survivors 1, 7, 15, 27 and 28 of the draw over all modules, of which 1, 7, 15 and 28 are argued equivalent in the verification plan but not proved by the sign-off | `signoff --only mutants`, CI at 75e35a4 | open |
| Equivalence and RTL match of the final netlist | pass | equivalence pass (scan_en at 0, 14,793 of 14,793 registers); RTL match pass | whole sign-off, run U | met |
| No control output unknown after reset | none | none in 100 samples of 7 outputs | `make reset-xcheck` (synthesized netlist), CI at 0ef945c | met |
| Scan chains | one domain each, about 500 flops | 37 chains, at most 493 flops, none ending on a first stage | `check_floorplan.tcl` on run X's global placement (3ef2f30) | met |
| Scan shift through every chain | pass | 34 of 34 chains, 128 bits each | `scan_shift.sh` on run U's final netlist (r14) | met |
| Utilization at floorplan | 48% | 48.04% with the netlist of RTL freeze, which sized the outline; 50.26% with the present netlist (run X's synthesis) | `make utilization` on run U's floorplan (r14), and `check_floorplan.tcl` on run X's placement | met at freeze |
| Aspect ratio | 1.5:1 | 1.501:1 (core 2,979.88 x 1,985.60 um) | run H | met |
| Cells | about 37,000 (estimate) | 90,602 synthesized at 3ef2f30 (90,722 at 0ef945c, 83,536 at 4fae5bd, 71,030 at run H), EB_DEPTH 16 | synthesis of run X | reported; the limits plan 74,000 cells and the size check allows 1.5 times that |
| Setup at ss_100C_1v60, placed, after the tree | within about 5% of each period | core_clk +0.042 ns, links +0.844 ns, ahb_hclk +2.805 ns, hold met (run L); worst +0.005 ns with the scheduler stage (run N) | runs L (301beca) and N (a333a16), func SDC, placement parasitics | met |
| Setup and hold, extracted, both modes | no negative slack | func setup -0.498 ns at ss on 6 of 30,145 endpoints (u_csr.u_core.link_enable[3] to u_depacketizer_2.pkt_count[3], 1.68 ns in all); hold +0.102 ns. The AHB read paths are met (run T: -0.167 ns on them) | whole sign-off, run U (r14); run T (r13) | open |
| core_clk skew / insertion | 0.6 / 3.5 ns | 0.556 / 3.496 ns (slow), 0.268 / 1.349 ns (fast) extracted; run T 0.689 / 3.551 ns | `clock_tree.tcl` on run U's final database with the sign-off's extraction (r14) | met |
| Link clock skew / insertion | 0.5 / 3.0 ns | 0.329 / 2.530 ns worst (slow, extracted) | `clock_tree.tcl`, run U's final database | met |
| ahb_hclk skew / insertion | 0.8 / 4.0 ns | 0.140 / 2.882 ns (slow, extracted) | `clock_tree.tcl`, run U's final database | met |
| Port register skew and clock pin slew | sign-off's limits | met; worst clock pin 130.16 ps at tt against 150, core_clk port register skew 0.209 ns against 0.5 | whole sign-off, run U | met |
| Gray pointer bits: path / spread | 5.0 / 1.0 ns at both corners | 1.195 / 0.410 ns (slow), 0.365 / 0.121 ns (fast) | `gray_paths.tcl` on run U's final database with the sign-off's extraction (r14) | met |
| Global-route overflow | none | 40 at the first pass of global route (run V 4,043, run U 209), 8 in a quick route of the placement | run W (r16) | open until routed |
| Detailed-route violations | none | 72 left after 20 iterations in each of three rounds, in one spot of about 20 x 15 um in link 2's depacketizer (run T: 0) | run U (r14) | open |
| Routing and LVS | clean | pass: 0 opens and 0 shorts in 105,874 signal nets (LVS with the SRAM as a black box) | whole sign-off, run U | met |
| Antenna rules | none | 0 nets (run T: 4 at SRAM write data pins) | whole sign-off, run U | met |
| DRC | clean | pass (the kit's deck, 236 rules; density not checked, SRAM inside not checked) | whole sign-off, run U | met |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 196 pins over 0.5 ns slew at ss (worst 1.986 ns at SRAM pin u_line_buffer_1.u_ram_2 din0[28]), 4 SRAM read data pins over their capacitance limit (run T: 712 and 1) | whole sign-off, run U | open |
| Power | measured on the workload | 177.15 mW at tt | whole sign-off, run U | measured |
| Static IR drop per rail | 3% or less | 0.43% on VDD and 0.42% on VSS, from the block's met5 supply pins, 4 mW a macro | whole sign-off, run U | met |
| Channel track budget | peak under 70% of tracks, no overflow | 6 of 10 channels fail on run U's global route (peak 113% in port 1's upper read channel, 25 overflow in port 0's middle channel), as on runs R, S and T; trials of the placements: run N2 5 of 10, run P (PPI pins swapped) 4 of 10 | `channel_budget.tcl`, run U and the trials of r10 | open |
| Early sign-off (SDC, constraints, exceptions, taps) | pass | pass | `signoff --early` on CI's stitched placement at 0ef945c | met |
| Crossings | every crossing listed with its scheme | pass | whole sign-off, run U | met |
| Bonded pair at the full rate with conversion | every line out | 8 of 8 lines with RAW12 converted to RAW10 at 6.79 bytes a cycle, and 8 of 8 passed unchanged | `make gearbox-rate` (RTL) at 528eea9 | met |
| Every packet mix at the full link rate (11 words in 16) | no word lost | every single-link mix (cut packets included) and every long-packet mix of bonded pair 1 from 0 to 89 bytes and converted lines sent whole (0 of 28 mixes fail, worst 39 cycles pins to first PPI word); short packets back to back (62 of 152 sent, COUNT2_5 +13) and 4 and 6 bytes (140 of 152, COUNT2_4 +12) exceed the port and are counted, as the interface specification allows | bench run rate, at da5e9f4 | met in the bench |

## Open items

Every miss is listed in `signoff/pending` with its figure and reason.
The main ones:

- Run X, the layout of the present RTL (3ef2f30), has reached global
  route (r17): 95 overflow at the first pass, setup repaired to +0.147 ns
  and hold within its margin at global route. Detailed routing, the ECO,
  the views and the whole sign-off of the present RTL have not run. Run
  W, on the RTL of 0ef945c before the packet stream's mend, was routed
  in this session as a trial of the flow (r17). The layout rows are run
  U's, on the RTL before the mends.
- Mutants: five of the draw over all modules survive on the new packet
  stream (a depacketizer byte count bit, a gearbox queue move, a
  synchronizer reset in link 0's ingress, the gearbox's end of a
  dropped packet, and its pair-fit test), one short of the 85% that the
  check needs. The miss is listed, so CI reports the check as open.
  Four are argued equivalent in the verification plan, which the
  sign-off does not accept, and mutant 27 waits on an unstated point:
  whether the whole groups in a bonded beat whose upper word is a
  cutting header must be written.
- Packet rate: two packet mixes of a bonded pair come faster than a
  port can send them and lose packets, which are counted: short packets
  back to back and long packets of 3 to 6 or 11 to 14 bytes back to back
  (interface specification, Format conversion).
- Setup on run U: six core_clk paths from `u_csr.u_core.link_enable[3]`
  through deskew 1's clear into link 2's depacketizer missed by up to
  0.498 ns at ss. The link units now take a registered copy of the
  enable (21bc9b9), which no routed run has checked yet.
- Slew (196 pins at ss on run U) and SRAM read data capacitance (4
  pins). No ECO has run on run U.
- Detailed routing on run U left 72 met1 violations in one small spot of
  link 2's depacketizer, while the sign-off's routing and DRC checks
  pass (r14).
- The channel track budget: run U's global route fails 6 of 10 channels
  (port 1's upper read channel peaks at 113%), as runs R, S and T did
  (r09, r10).
- Mutants: two survive in the draw over all modules, both argued
  equivalent in the verification plan, and one in control,
  `u_depacketizer_3.advance` stuck at 1 in the load of `emit_corrected0`,
  which no test catches and which is not shown equivalent.
- Runtime: run V's resize took 59 minutes at 12 threads against 30 at
  4 for the previous netlist, so the stages to global route run at 4
  threads. Run U's detailed routing took 140 minutes at 8 threads.
  `make` keeps each stage whose inputs' content is unchanged.
- Cells: 90,602 against the estimate of 37,000; the count is what the
  plan's registers need, reported and not cut.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, top `csitx` |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | ORFS configuration and the floorplan, power grid, scan, placement and routing hooks |
| `scripts/`, `tests/` | the project's own checks, the hand-off view writer, the flow's stage digests and their harnesses |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | plan, interface specification, unit notes, floorplan, design review, verification plan |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The flow needs OpenROAD-flow-scripts with the sky130hd platform, the
sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros, Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and the
`signoff` command, which is the project's sign-off; only its SIGNOFF
PASS signs the block off. `make` targets:

| Target | Does |
|---|---|
| `make ci` | what CI runs: `signoff run --only lock,design,bench,coverage,mutants`, the latency script, the flow through global placement with the floorplan and scan check, `signoff run --early` on the placed database, and the reset X-check |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | the flow stages, under `build/flow/`; a stage is kept while a digest of its inputs' content (RTL, constraints, its hooks and its section of `flow/config.mk`) still matches the one stamped beside its results, so a new checkout over a kept `build/` restarts at the first stage whose inputs changed ; they run at 4 threads (`NUM_CORES`) to global route and at 12 (`ROUTE_CORES`) for detailed routing and the final stage, since results repeat exactly only at a fixed thread count |
| `make signoff` | rebuilds to GDS, runs the ECO, runs `signoff run signoff/csitx.toml` whole on the `eco` variant, writes the hand-off views and runs the project's own checks |
| `make views` | GDS, LEF, Liberty and SPEF for each corner, netlists, SDC of both modes, pin order and the Gray pointer report, under `build/views/` |
| `make eco` | repairs slew, capacitance, clock pin slew and timing on the routed database, with the sign-off's own extraction of it, routes every net again from a new global route, repairs antennas, and builds the `eco` variant's final database and GDS, which the sign-off and the views read; where its final report is worse than the base's, the base's final files take the `eco` variant's place |
| `make gray-paths`, `clock-tree`, `channel-budget`, `utilization`, `scan-shift`, `latency`, `gearbox-rate`, `link-rate`, `reset-xcheck` | the project's own checks of targets that the sign-off command does not measure |

The test command is `bash .ci/run`, which installs what it needs and
calls `make ci`. On a clean clone of 0120cd7, with an empty HOME and no
other environment than PATH, it passed in 26 minutes 17 seconds (4
threads), and on one of 75e35a4 in 31 minutes beside a sign-off run. The mutant check there is open, not passed: it catches
25 of 30 in the draw over all modules against at least 85%, and the
miss is listed in `signoff/pending`, so the sign-off command reports it
as open and CI goes on. Earlier clean clones passed at 6838bf3 in 23
minutes 55 seconds and at 0ef945c in 24 minutes 27 seconds.
