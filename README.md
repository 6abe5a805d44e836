# csitx

csitx is the CSI-2 transmit datapath of a four-link automotive camera
deserializer, one flat sky130hd block. Four serial links bring tunneled
CSI-2 packets at 93.75 MHz into elastic buffers, each link is
depacketized and converted to its output pixel format, completed lines
are pooled in eight 512x32 SRAM macros, and two port schedulers send
them as CSI-2 on four-lane D-PHY PPI ports at 75 MHz. Registers sit on a
50 MHz AHB-Lite port.

![routing of run U, macros in white (r14)](runs/r14_routing_u.png)

**Status: not signed off.** The RTL is frozen (commit bc63067) with four
later changes: the gearbox's byte rotation, which gate-level simulation
called for (fdd7414), arrival stamps on the link FIFO words, by which the
deskew pairs align words, for design review case 16 (b47d27a, with a 23rd
core_clk scan chain in 99659c5), a register stage for the oldest line
descriptor at each scheduler, whose path across an SRAM column failed
setup (299cdd6), and two groups a cycle in the gearbox, without which a
bonded pair that converts RAW12 at the full rate lost every line
(42971e3, with a 24th core_clk scan chain in 912e3e1), and read data
selected in the data phase from a registered word address, since the
AHB read path from the address pins failed setup at sign-off on three
runs (4fae5bd). Run U (r14) is the
latest run. It was built at 37cb6b3 from synthesis to GDS and signed off
by one whole `signoff run -D variant=base` on its final database.
Passing there: hold in both modes at every corner (+0.102 ns), setup in
the shift mode and at the other corners, antennas, clock pin slew and
port register skew, the bench on RTL and both netlists, equivalence, the
RTL match, coverage, mutants, crossings, placement, macros, the power
grid, routing, LVS, DRC, power, static IR drop, parasitics and the SDC
and constraint checks. The AHB read paths that missed on run T are met.
Open on run U: func setup at ss (-0.498 ns on six core_clk paths from the
csr's core half to link 2's depacketizer, not yet traced), 196 slew and
4 capacitance misses at ss (712 and 1 on run T), and 6 of 10 channels
over their track budget. The core clock now meets its insertion and
skew targets (3.496 and 0.556 ns). The router left 72 violations in one
small spot that the sign-off's routing and DRC checks do not report.
`signoff/pending` is written against run U's base database, so its
sign-off of record is `signoff run signoff/csitx.toml -D variant=base`.
No ECO and no `make views` have run on run U; the hand-off views were
written from run T's base database.
Function figures come from the CI run at the commit named below, layout
figures from the runs named in each row.

The outline was fixed at RTL freeze from that netlist (70,001 cells,
566,079 um2 beside the eight macros' 2,276,308 um2): the 48% rule at
1.5:1 gives a die of 2,998.28 x 2,007.36 um (6.02 mm2). The netlist with
the gearbox fix has 71,030 cells and 568,614 um2, 48.08% of the same core,
with the deskew's arrival stamps 74,404 cells and 593,131 um2, 48.50%,
with the scheduler stage 74,552 cells and 595,754 um2, 48.54%, and with
the gearbox's second group 83,174 cells and 636,440 um2, 49.23%, and
with the read path in the data phase 83,536 cells and 636,626 um2,
49.23%.

## Targets and results

Figures name the run and commit that made them. Timing and clock figures
at the slow corner rest on the SRAM's typical-only Liberty (with its 10%
derate), so they are estimates for paths through a macro. Run U was
built at 37cb6b3 and signed off whole on its final database; run T's
figures (912e3e1, r13) are given where they differ. Function rows name
CI on a clean clone of 37cb6b3 with an empty HOME (10 minutes 8 seconds
at 3 threads), the first CI run on the present RTL (csr read path,
4fae5bd); CI passed again on clean clones of 67ca40d and 84203d0.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| PPI cycles of a 1920-pixel RAW12 packet | 362 or fewer | 361 | bench run workload, CI at 37cb6b3 | met |
| Header path, line complete to request on an idle port | 8 cycles or fewer | 7 cycles | `make latency` (RTL), CI at 37cb6b3 | met |
| Pins to request on an idle port | 40 cycles or fewer | 23 cycles | bench run latency, CI at 37cb6b3 | met |
| Bonded pairs bit-exact over +/-4 words and +/-300 ppm | pass | pass, with one align word corrupted while aligned and 22 while not aligned, pair 1 converting RAW12 to RAW10 | bench run bonded, CI at 37cb6b3 | met in the bench |
| Bench runs | every run passes | 10 of 10 | `signoff --only bench`, CI at 37cb6b3 | met |
| Gate-level runs on both netlists | every run passes | 20 of 20 items on both, from random starts and all ones | whole sign-off, run U (r14) | met |
| Coverage of lines and branches | 90% | 99.41% / 98.77% | `signoff --only coverage`, CI at 37cb6b3 | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 (7 more equivalent), 20 of 20 | `signoff --only mutants`, CI at 37cb6b3 | met |
| Equivalence and RTL match of the final netlist | pass | equivalence pass (scan_en at 0, 14,793 of 14,793 registers); RTL match pass | whole sign-off, run U | met |
| No control output unknown after reset | none | none in 100 samples of 7 outputs | `make reset-xcheck` (synthesized netlist), CI at 37cb6b3 | met |
| Scan chains | one domain each, about 500 flops | 34 chains, at most 486 flops, none ending on a first stage | `check_floorplan.tcl`, CI's placement at 37cb6b3 | met |
| Scan shift through every chain | pass | 34 of 34 chains, 128 bits each | `scan_shift.sh` on run U's final netlist (r14) | met |
| Utilization at floorplan | 48% | 48.04% with the netlist of RTL freeze, which sized the outline; 49.23% with the current netlist | `make utilization` on run U's floorplan (r14), and `check_floorplan.tcl` in CI | met at freeze |
| Aspect ratio | 1.5:1 | 1.501:1 (core 2,979.88 x 1,985.60 um) | run H | met |
| Cells | about 37,000 (estimate) | 83,536 synthesized at 4fae5bd (83,174 at 912e3e1, 74,552 at 299cdd6, 71,030 at run H), EB_DEPTH 16 | synthesis of run U | reported; the limits plan 74,000 cells and the size check allows 1.5 times that |
| Setup at ss_100C_1v60, placed, after the tree | within about 5% of each period | core_clk +0.042 ns, links +0.844 ns, ahb_hclk +2.805 ns, hold met (run L); worst +0.005 ns with the scheduler stage (run N) | runs L (301beca) and N (a333a16), func SDC, placement parasitics | met |
| Setup and hold, extracted, both modes | no negative slack | func setup -0.498 ns at ss on 6 of 30,145 endpoints (u_csr.u_core.link_enable[3] to u_depacketizer_2.pkt_count[3], 1.68 ns in all); hold +0.102 ns. The AHB read paths are met (run T: -0.167 ns on them) | whole sign-off, run U (r14); run T (r13) | open |
| core_clk skew / insertion | 0.6 / 3.5 ns | 0.556 / 3.496 ns (slow), 0.268 / 1.349 ns (fast) extracted; run T 0.689 / 3.551 ns | `clock_tree.tcl` on run U's final database with the sign-off's extraction (r14) | met |
| Link clock skew / insertion | 0.5 / 3.0 ns | 0.329 / 2.530 ns worst (slow, extracted) | `clock_tree.tcl`, run U's final database | met |
| ahb_hclk skew / insertion | 0.8 / 4.0 ns | 0.140 / 2.882 ns (slow, extracted) | `clock_tree.tcl`, run U's final database | met |
| Port register skew and clock pin slew | sign-off's limits | met; worst clock pin 130.16 ps at tt against 150, core_clk port register skew 0.209 ns against 0.5 | whole sign-off, run U | met |
| Gray pointer bits: path / spread | 5.0 / 1.0 ns at both corners | 1.195 / 0.410 ns (slow), 0.365 / 0.121 ns (fast) | `gray_paths.tcl` on run U's final database with the sign-off's extraction (r14) | met |
| Global-route overflow | none | 209 before repair (run T 149) | run U global route (r14) | open |
| Detailed-route violations | none | 72 left after 20 iterations in each of three rounds, in one spot of about 20 x 15 um in link 2's depacketizer (run T: 0) | run U (r14) | open |
| Routing and LVS | clean | pass: 0 opens and 0 shorts in 105,874 signal nets (LVS with the SRAM as a black box) | whole sign-off, run U | met |
| Antenna rules | none | 0 nets (run T: 4 at SRAM write data pins) | whole sign-off, run U | met |
| DRC | clean | pass (the kit's deck, 236 rules; density not checked, SRAM inside not checked) | whole sign-off, run U | met |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 196 pins over 0.5 ns slew at ss (worst 1.986 ns at SRAM pin u_line_buffer_1.u_ram_2 din0[28]), 4 SRAM read data pins over their capacitance limit (run T: 712 and 1) | whole sign-off, run U | open |
| Power | measured on the workload | 177.15 mW at tt | whole sign-off, run U | measured |
| Static IR drop per rail | 3% or less | 0.43% on VDD and 0.42% on VSS, from the block's met5 supply pins, 4 mW a macro | whole sign-off, run U | met |
| Channel track budget | peak under 70% of tracks, no overflow | 6 of 10 channels fail on run U's global route (peak 113% in port 1's upper read channel, 25 overflow in port 0's middle channel), as on runs R, S and T; trials of the placements: run N2 5 of 10, run P (PPI pins swapped) 4 of 10 | `channel_budget.tcl`, run U and the trials of r10 | open |
| Early sign-off (SDC, constraints, exceptions, taps) | pass | pass | `signoff --early` on CI's stitched placement at 37cb6b3 | met |
| Crossings | every crossing listed with its scheme | pass | whole sign-off, run U | met |
| Bonded pair at the full rate with conversion | every line out | 8 of 8 lines with RAW12 converted to RAW10 at 6.79 bytes a cycle, and 8 of 8 passed unchanged (0 of 8 converted with the one-group gearbox at 053d719) | `make gearbox-rate` (RTL) at e870145 | met |

## Open items

Every miss is listed in `signoff/pending` with its figure and reason.
The main ones:

- Setup on run U: six core_clk paths from the csr's core half
  (`u_csr.u_core.link_enable[3]`) to link 2's depacketizer miss by up to
  0.498 ns at ss. Run T met them; we have not yet traced why run U does
  not. The AHB read paths that missed on runs N2, S and T (-0.167 ns on
  T) are met since the read data is selected in the data phase (r14).
- Slew (196 pins at ss on run U, 712 on run T) and SRAM read data
  capacitance (4 pins). The repair at global route now runs again after
  the antenna diodes with a fifth of margin, and the `test_mode` tree has
  repeaters (r14). The ECO (`make eco`) has not run on run U; on run S
  its full reroute left more slew pins than it repaired (r13).
- Detailed routing on run U left 72 met1 violations in one small spot of
  link 2's depacketizer in each antenna round, while the sign-off's
  routing and DRC checks pass (r14).
- The channel track budget: run U's global route fails 6 of 10 channels
  (port 1's upper read channel peaks at 113%), as runs R, S and T did.
  Column 0's own pin nets leave about 215 tracks at the peak boundaries
  for the 223 nets that cross it, so we do not expect placement alone to
  meet the budget there (r09). Swapping the PPI pin halves moved port 0's
  PPI bus into port 1's lower read channel and was not adopted (run P,
  r10).
- Runtime: run U took 3 hours 35 minutes from synthesis to GDS at 4
  threads to global route and 8 for routing (detailed routing with its
  three antenna rounds 140 minutes, run T's two 82), and its whole
  sign-off 24 minutes. `make` keeps each stage whose inputs' content is
  unchanged (bc1648b), so a rebuild over a kept `build/` restarts at the
  first changed stage.
- One mutant survives in the latest draw (4fae5bd), the reset of a
  link's second core-active synchronizer stage, argued equivalent in the
  verification plan. The previous draw's survivor, bit 3 of the
  gearbox's offset sum stuck at 1, is equivalent by arithmetic, and two hand-made changes to the
  scheduler stage also pass the bench (verification plan, Coverage and
  mutants).
- Cells: 83,536 against the estimate of 37,000; the count is what the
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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | the flow stages, under `build/flow/`; a stage is kept while a digest of its inputs' content (RTL, constraints, its hooks and its section of `flow/config.mk`) still matches the one stamped beside its results, so a new checkout over a kept `build/` restarts at the first stage whose inputs changed |
| `make signoff` | rebuilds to GDS, runs the ECO, runs `signoff run signoff/csitx.toml` whole on the `eco` variant, writes the hand-off views and runs the project's own checks |
| `make views` | GDS, LEF, Liberty and SPEF for each corner, netlists, SDC of both modes, pin order and the Gray pointer report, under `build/views/` |
| `make eco` | repairs slew, capacitance, clock pin slew and timing on the routed database, with the sign-off's own extraction of it, routes every net again from a new global route, repairs antennas, and builds the `eco` variant's final database and GDS, which the sign-off and the views read; where its final report is worse than the base's, the base's final files take the `eco` variant's place |
| `make gray-paths`, `clock-tree`, `channel-budget`, `utilization`, `scan-shift`, `latency`, `gearbox-rate`, `reset-xcheck` | the project's own checks of targets that the sign-off command does not measure |

The test command is `bash .ci/run`, which installs what it needs and
calls `make ci`. On a clean clone, with an empty HOME and no other
environment than PATH, it passed in 10 minutes 8 seconds at 37cb6b3
(NUM_CORES=3), in 9 minutes 10 seconds at 67ca40d and in 10 minutes 23
seconds at 84203d0 (8 threads).
