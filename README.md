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
in the data phase, and five mends of defects that simulation found on
legal inputs (bonded alignment, the link pipeline's cost per packet, a
dropped frame start, and a port disable, r15), with 25 core_clk scan
chains and 35 scan port pairs. Run V (r15) lays out the present RTL
(528eea9) and stops at global route. The
rate mend grew each depacketizer by half, and the spine overflowed in
one band at link 2's depacketizer (4,043 at the first pass, 209 on run
U), so run V was not routed or signed off. A lower placement density
took that band's overflow down by two thirds in a trial.

The last whole sign-off is run U's (r14), on the RTL before the five
mends. It passed 26 checks and left func setup at ss (-0.498 ns on six
paths), 196 slew and 4 capacitance pins open. `signoff/pending` lists
every miss with its figure.
At the full link rate some back-to-back short packets still lose words
(plan, Rates), which `make link-rate` shows and `signoff/pending` lists.

The outline was fixed at RTL freeze from that netlist (70,001 cells,
566,079 um2 beside the eight macros' 2,276,308 um2): the 48% rule at
1.5:1 gives a die of 2,998.28 x 2,007.36 um (6.02 mm2). The present
netlist has 89,538 cells and fills 50% of that core.

## Targets and results

Figures name the run and commit that made them. Timing and clock figures
at the slow corner rest on the SRAM's typical-only Liberty (with its 10%
derate), so they are estimates for paths through a macro. Function rows
name CI on a clean clone of 5eba950 with an empty HOME (23 minutes 4
seconds at 4 threads, beside a layout run). Layout rows name run U
(37cb6b3, r14), the last run signed off whole, built from the RTL
before the five mends, or run V (r15) where it has the figure.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| PPI cycles of a 1920-pixel RAW12 packet | 362 or fewer | 361 | bench run workload, CI at 5eba950 | met |
| Header path, line complete to request on an idle port | 8 cycles or fewer | 7 cycles | `make latency` (RTL), CI at 5eba950 | met |
| Pins to request on an idle port | 40 cycles or fewer | every packet on an idle, enabled port within 40 cycles in all 11 bench runs, outside the windows after a CTRL write, a core reset and a disable; 22 cycles worst in the latency run | `signoff --only bench`, CI at 5eba950 | met in the bench |
| Bonded pairs bit-exact over +/-4 words and +/-300 ppm | pass | pass in the sustained run: pair 0 bonded at +300 ppm and pair 1 at -300 ppm, skew swept over +/-4 words at the full rate, no FIFO overflow; the bonded run adds corrupted and lone align words | bench runs workload and bonded, CI at 5eba950 | met in the bench |
| Bench runs | every run passes | 11 of 11 | `signoff --only bench`, CI at 5eba950 | met |
| Gate-level runs on both netlists | every run passes | 20 of 20 items on both, from random starts and all ones | whole sign-off, run U (r14) | met |
| Coverage of lines and branches | 90% | 99.67% / 98.78% | `signoff --only coverage`, CI at 5eba950 | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30 (6 more equivalent), 18 of 20 | `signoff --only mutants`, CI at 5eba950 | met |
| Equivalence and RTL match of the final netlist | pass | equivalence pass (scan_en at 0, 14,793 of 14,793 registers); RTL match pass | whole sign-off, run U | met |
| No control output unknown after reset | none | none in 100 samples of 7 outputs | `make reset-xcheck` (synthesized netlist), CI at 5eba950 | met |
| Scan chains | one domain each, about 500 flops | 35 chains, at most 495 flops, none ending on a first stage | `check_floorplan.tcl`, CI's placement at 5eba950 | met |
| Scan shift through every chain | pass | 34 of 34 chains, 128 bits each | `scan_shift.sh` on run U's final netlist (r14) | met |
| Utilization at floorplan | 48% | 48.04% with the netlist of RTL freeze, which sized the outline; 50% with the present netlist (run V's floorplan) | `make utilization` on run U's floorplan (r14), and `check_floorplan.tcl` in CI | met at freeze |
| Aspect ratio | 1.5:1 | 1.501:1 (core 2,979.88 x 1,985.60 um) | run H | met |
| Cells | about 37,000 (estimate) | 89,538 synthesized at 528eea9 (83,536 at 4fae5bd, 71,030 at run H), EB_DEPTH 16 | synthesis of run V | reported; the limits plan 74,000 cells and the size check allows 1.5 times that |
| Setup at ss_100C_1v60, placed, after the tree | within about 5% of each period | core_clk +0.042 ns, links +0.844 ns, ahb_hclk +2.805 ns, hold met (run L); worst +0.005 ns with the scheduler stage (run N) | runs L (301beca) and N (a333a16), func SDC, placement parasitics | met |
| Setup and hold, extracted, both modes | no negative slack | func setup -0.498 ns at ss on 6 of 30,145 endpoints (u_csr.u_core.link_enable[3] to u_depacketizer_2.pkt_count[3], 1.68 ns in all); hold +0.102 ns. The AHB read paths are met (run T: -0.167 ns on them) | whole sign-off, run U (r14); run T (r13) | open |
| core_clk skew / insertion | 0.6 / 3.5 ns | 0.556 / 3.496 ns (slow), 0.268 / 1.349 ns (fast) extracted; run T 0.689 / 3.551 ns | `clock_tree.tcl` on run U's final database with the sign-off's extraction (r14) | met |
| Link clock skew / insertion | 0.5 / 3.0 ns | 0.329 / 2.530 ns worst (slow, extracted) | `clock_tree.tcl`, run U's final database | met |
| ahb_hclk skew / insertion | 0.8 / 4.0 ns | 0.140 / 2.882 ns (slow, extracted) | `clock_tree.tcl`, run U's final database | met |
| Port register skew and clock pin slew | sign-off's limits | met; worst clock pin 130.16 ps at tt against 150, core_clk port register skew 0.209 ns against 0.5 | whole sign-off, run U | met |
| Gray pointer bits: path / spread | 5.0 / 1.0 ns at both corners | 1.195 / 0.410 ns (slow), 0.365 / 0.121 ns (fast) | `gray_paths.tcl` on run U's final database with the sign-off's extraction (r14) | met |
| Global-route overflow | none | 4,043 at the first pass, in one band of the spine (run U 209 before repair) | run V global route (r15) | open |
| Detailed-route violations | none | 72 left after 20 iterations in each of three rounds, in one spot of about 20 x 15 um in link 2's depacketizer (run T: 0) | run U (r14) | open |
| Routing and LVS | clean | pass: 0 opens and 0 shorts in 105,874 signal nets (LVS with the SRAM as a black box) | whole sign-off, run U | met |
| Antenna rules | none | 0 nets (run T: 4 at SRAM write data pins) | whole sign-off, run U | met |
| DRC | clean | pass (the kit's deck, 236 rules; density not checked, SRAM inside not checked) | whole sign-off, run U | met |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 196 pins over 0.5 ns slew at ss (worst 1.986 ns at SRAM pin u_line_buffer_1.u_ram_2 din0[28]), 4 SRAM read data pins over their capacitance limit (run T: 712 and 1) | whole sign-off, run U | open |
| Power | measured on the workload | 177.15 mW at tt | whole sign-off, run U | measured |
| Static IR drop per rail | 3% or less | 0.43% on VDD and 0.42% on VSS, from the block's met5 supply pins, 4 mW a macro | whole sign-off, run U | met |
| Channel track budget | peak under 70% of tracks, no overflow | 6 of 10 channels fail on run U's global route (peak 113% in port 1's upper read channel, 25 overflow in port 0's middle channel), as on runs R, S and T; trials of the placements: run N2 5 of 10, run P (PPI pins swapped) 4 of 10 | `channel_budget.tcl`, run U and the trials of r10 | open |
| Early sign-off (SDC, constraints, exceptions, taps) | pass | pass | `signoff --early` on CI's stitched placement at 5eba950 | met |
| Crossings | every crossing listed with its scheme | pass | whole sign-off, run U | met |
| Bonded pair at the full rate with conversion | every line out | 8 of 8 lines with RAW12 converted to RAW10 at 6.79 bytes a cycle, and 8 of 8 passed unchanged | `make gearbox-rate` (RTL) at 528eea9 | met |
| Every packet mix at the full link rate (11 words in 16) | no word lost | 13 of 20 mixes lose words: 1- and 2-byte long packets back to back on one link (8 and 9 of 62 lost), short packets and long packets of 0 to 65 bytes on a bonded pair (1 to 48 lost); converted lines, 0-byte and 3-byte or longer packets on one link keep up in the bench | `make link-rate` (RTL) at 5eba950 | open |

## Open items

Every miss is listed in `signoff/pending` with its figure and reason.
The main ones:

- Run V, the layout of the present RTL, stops at global route with
  4,043 overflow at the first pass, nearly all in one band of the spine
  at link 2's depacketizer, which the rate mend grew from about 29,600
  to 44,300 um2 (r15). It needs a smaller depacketizer queue and divider
  or a spread placement there before routing. The layout rows are run
  U's, on the RTL before the five mends.
- Packet rate: at the full link rate the packet stream's one token a
  cycle is too slow for back-to-back 1- and 2-byte long packets on one
  link and for short packets and long packets of up to about 65 bytes
  on a bonded pair (`make link-rate` fails 13 of 20 mixes; plan, Rates).
  Closing it needs the tail carried in the last data token, or two
  tokens a cycle, through the depacketizer, gearbox and pool writer.
- Setup on run U: six core_clk paths from `u_csr.u_core.link_enable[3]`
  through deskew 1's clear into link 2's depacketizer miss by up to
  0.498 ns at ss. About 5 ns of the path are wire buffers across the
  spine (traced on the placement of e870145, r15); no fix has been laid
  out.
- Slew (196 pins at ss on run U) and SRAM read data capacitance (4
  pins). No ECO has run on run U.
- Detailed routing on run U left 72 met1 violations in one small spot of
  link 2's depacketizer, while the sign-off's routing and DRC checks
  pass (r14).
- The channel track budget: run U's global route fails 6 of 10 channels
  (port 1's upper read channel peaks at 113%), as runs R, S and T did
  (r09, r10).
- Mutants: four survive in the draw over all modules. Three are argued
  equivalent in the verification plan. The fourth, `!stamps_close`
  inverted in deskew 1's lone-align rule, needs a lone align word on
  link 2 behind a FIFO backlog, which no run builds.
- Runtime: run V's resize took 59 minutes at 12 threads against 30 at
  4 for the previous netlist, so the stages to global route run at 4
  threads. Run U's detailed routing took 140 minutes at 8 threads.
  `make` keeps each stage whose inputs' content is unchanged.
- Cells: 89,538 against the estimate of 37,000; the count is what the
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
calls `make ci`. On a clean clone, with an empty HOME and no other
environment than PATH, it passed in 27 minutes 20 seconds at 824c2ec and
in 23 minutes 4 seconds at 5eba950 (4 threads, each beside other runs), and in 10 minutes 8 seconds at 37cb6b3
(3 threads).
