# csitx

csitx is the CSI-2 transmit datapath of a four-link automotive camera
deserializer, one flat sky130hd block. Four serial links bring tunneled
CSI-2 packets at 93.75 MHz into elastic buffers, each link is
depacketized and converted to its output pixel format, completed lines
are pooled in eight 512x32 SRAM macros, and two port schedulers send
them as CSI-2 on four-lane D-PHY PPI ports at 75 MHz. Registers sit on a
50 MHz AHB-Lite port.

![routing of run T, macros in white (r13)](runs/r13_routing_t.png)

**Status: not signed off.** The RTL is frozen (commit bc63067) with four
later changes: the gearbox's byte rotation, which gate-level simulation
called for (fdd7414), arrival stamps on the link FIFO words, by which the
deskew pairs align words, for design review case 16 (b47d27a, with a 23rd
core_clk scan chain in 99659c5), a register stage for the oldest line
descriptor at each scheduler, whose path across an SRAM column failed
setup (299cdd6), and two groups a cycle in the gearbox, without which a
bonded pair that converts RAW12 at the full rate lost every line
(42971e3, with a 24th core_clk scan chain in 912e3e1). Run T (r13) is the
latest run. It was built at 912e3e1 from synthesis to GDS and signed off
by one whole `signoff run` on its final database. Passing there: hold in
both modes at every corner (+0.093 ns), setup in the shift mode and at
the other corners, clock pin slew and port register skew, the bench on
RTL and both netlists, equivalence, the RTL match, coverage, mutants,
crossings, placement, macros, the power grid, routing, LVS, DRC, power,
static IR drop, parasitics and the SDC and constraint checks. Open on
run T: func setup at ss (-0.167 ns on four AHB read paths from address
pins), 712 slew and 1 capacitance miss at ss, four antenna nets at SRAM
write data pins, the core clock's insertion and skew (3.551 and 0.689 ns
extracted, against 3.5 and 0.6), and 6 of 10 channels over their track
budget. `signoff/pending` is written against run T's base database, so
its sign-off of record is `signoff run signoff/csitx.toml -D
variant=base`. The ECO, run whole on run S (r13), routed clean but left
1,204 slew pins in the flow's report against 467, so its choice step kept
run S's own files; it has not run on run T, and `make signoff`, which
signs off the `eco` variant, has not given a whole report on run T. The
hand-off views (`make views FINAL_DB=...`) were written from run T's base
database.
Function figures come from the CI run at the commit named below, layout
figures from the runs named in each row.

The outline was fixed at RTL freeze from that netlist (70,001 cells,
566,079 um2 beside the eight macros' 2,276,308 um2): the 48% rule at
1.5:1 gives a die of 2,998.28 x 2,007.36 um (6.02 mm2). The netlist with
the gearbox fix has 71,030 cells and 568,614 um2, 48.08% of the same core,
with the deskew's arrival stamps 74,404 cells and 593,131 um2, 48.50%,
with the scheduler stage 74,552 cells and 595,754 um2, 48.54%, and with
the gearbox's second group 83,174 cells and 636,440 um2, 49.23%.

## Targets and results

Figures name the run and commit that made them. Timing and clock figures
at the slow corner rest on the SRAM's typical-only Liberty (with its 10%
derate), so they are estimates for paths through a macro. Run T was
built at 912e3e1 and signed off whole on its final database; run S's
figures (235139b, r12, with the one-group gearbox) are given where they
differ.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| PPI cycles of a 1920-pixel RAW12 packet | 362 or fewer | 361 | bench run workload, CI at 65e5575 | met |
| Header path, line complete to request on an idle port | 8 cycles or fewer | 7 cycles | `make latency` (RTL), CI at 65e5575 | met |
| Pins to request on an idle port | 40 cycles or fewer | 23 cycles | bench run latency, CI at 65e5575 | met |
| Bonded pairs bit-exact over +/-4 words and +/-300 ppm | pass | pass, with one align word corrupted while aligned and 22 while not aligned, pair 1 converting RAW12 to RAW10 | bench run bonded, CI at 65e5575 | met in the bench |
| Bench runs | every run passes | 10 of 10 | `signoff --only bench`, CI at 65e5575 | met |
| Gate-level runs on both netlists | every run passes | 20 of 20 items on both, from random starts and all ones | whole sign-off, run T (r13) | met |
| Coverage of lines and branches | 90% | 99.41% / 98.79% | `signoff --only coverage`, CI at 65e5575 | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 (7 more equivalent), 20 of 20 | `signoff --only mutants`, CI at 65e5575 | met |
| Equivalence and RTL match of the final netlist | pass | equivalence pass (scan_en at 0); RTL match pass | whole sign-off, run T | met |
| No control output unknown after reset | none | none in 100 samples of 7 outputs | `make reset-xcheck` (synthesized netlist), CI at 65e5575 | met |
| Scan chains | one domain each, about 500 flops | 34 chains, at most 486 flops, none ending on a first stage | `check_floorplan.tcl`, CI's placement at 65e5575 | met |
| Scan shift through every chain | pass | 34 of 34 chains, 128 bits each | `scan_shift.sh` on run T's final netlist (r13) | met |
| Utilization at floorplan | 48% | 48.04% with the netlist of RTL freeze, which sized the outline; 49.23% with the current netlist | `make utilization` on run T's floorplan (r13), and `check_floorplan.tcl` in CI | met at freeze |
| Aspect ratio | 1.5:1 | 1.501:1 (core 2,979.88 x 1,985.60 um) | run H | met |
| Cells | about 37,000 (estimate) | 83,174 synthesized at 912e3e1 (74,552 at 299cdd6, 71,030 at run H), EB_DEPTH 16 | synthesis of run T | reported; the limits plan 74,000 cells and the size check allows 1.5 times that |
| Setup at ss_100C_1v60, placed, after the tree | within about 5% of each period | core_clk +0.042 ns, links +0.844 ns, ahb_hclk +2.805 ns, hold met (run L); worst +0.005 ns with the scheduler stage (run N) | runs L (301beca) and N (a333a16), func SDC, placement parasitics | met |
| Setup and hold, extracted, both modes | no negative slack | func setup -0.167 ns at ss on 4 of 30,178 endpoints (AHB address pins to read-data registers, 0.29 ns in all); hold +0.093 ns (ff); shift setup +0.645 ns; every recovery and removal check met. Run S: func setup -0.206 ns, run R +0.047 ns | whole sign-off, run T (r13); runs S (r12) and R (r11) | open |
| core_clk skew / insertion | 0.6 / 3.5 ns | 0.689 / 3.551 ns (slow), 0.300 / 1.353 ns (fast) extracted; run S 0.673 / 3.547 ns, run R 0.651 / 3.508 ns | `clock_tree.tcl` on run T's final database with the sign-off's extraction (r13) | open |
| Link clock skew / insertion | 0.5 / 3.0 ns | 0.369 / 2.497 ns worst (slow, extracted) | `clock_tree.tcl`, run T's final database | met |
| ahb_hclk skew / insertion | 0.8 / 4.0 ns | 0.186 / 2.933 ns (slow, extracted) | `clock_tree.tcl`, run T's final database | met |
| Port register skew and clock pin slew | sign-off's limits | met; no clock pin over 150 ps at tt (run S: 1 at 150.87 ps) | whole sign-off, run T | met |
| Gray pointer bits: path / spread | 5.0 / 1.0 ns at both corners | 1.248 / 0.286 ns (slow), 0.379 / 0.077 ns (fast) | `gray_paths.tcl` on run T's final database with the sign-off's extraction (r13) | met |
| Global-route overflow | none | 149 before repair (run S 101) | run T global route (r13) | open |
| Detailed-route violations | none | 0 after 17 iterations, and after both antenna rounds | run T | met |
| Routing and LVS | clean | pass (LVS with the SRAM as a black box) | whole sign-off, run T | met |
| Antenna rules | none | 4 nets over the rule on met4 at SRAM write data pins (worst ratio 6256.67 against 5221.16), left by the routing stage's two rounds (run S: 1 net) | whole sign-off, run T | open |
| DRC | clean | pass (the kit's deck; density not checked, SRAM inside not checked) | whole sign-off, run T | met |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 712 pins over 0.5 ns slew at ss (worst 1.409 ns on a `test_mode` tree buffer), 1 SRAM read data pin over its capacitance limit (run S: 758 and 2) | whole sign-off, run T | open |
| Power | measured on the workload | 176.2 mW at tt | whole sign-off, run T | measured |
| Static IR drop per rail | 3% or less | 0.43% on VDD and 0.42% on VSS, from the block's met5 supply pins, 4 mW a macro | whole sign-off, run T | met |
| Channel track budget | peak under 70% of tracks, no overflow | 6 of 10 channels fail on run T's global route (peak 113% in port 1's upper read channel, 12 overflow in port 0's middle channel), as on runs R and S; trials of the placements: run N2 5 of 10, run P (PPI pins swapped) 4 of 10 | `channel_budget.tcl`, run T and the trials of r10 | open |
| Early sign-off (SDC, constraints, exceptions, taps) | pass | pass | `signoff --early` on CI's stitched placement at 65e5575 | met |
| Crossings | every crossing listed with its scheme | pass | whole sign-off, run T | met |
| Bonded pair at the full rate with conversion | every line out | 8 of 8 lines with RAW12 converted to RAW10 at 6.79 bytes a cycle, and 8 of 8 passed unchanged (0 of 8 converted with the one-group gearbox at 053d719) | `make gearbox-rate` (RTL) at 65e5575 | met |

## Open items

Every miss is listed in `signoff/pending` with its figure and reason.
The main ones:

- Setup: AHB read paths from the address pins (11 ns input budget) miss
  by 0.167 ns at ss on run T, by 0.206 ns on run S and by 0.166 ns on run
  N2, and met by 0.047 ns on run R, while the flow's own extraction meets
  them each time. Placement puts up to eight wire buffers between the read
  multiplexer and the read-data register, so we expect to close this by a
  change to the read path (decoding from a registered address in the data
  phase), not by another route (r13).
- Slew (712 pins at ss on run T), one SRAM read data pin over its
  capacitance limit and four antenna nets at SRAM write data pins. Among
  the slew nets are ones that the resizer leaves alone, the `test_mode`
  tree (1.409 ns) and the far strip's core_clk hubs.
- The ECO (`make eco`) repairs these classes with the sign-off's
  extraction and then routes every net again from a new global route,
  with an antenna repair after it (1803bfc). On run S it met setup (+0.037
  ns in the flow's report), routed clean and repaired its antennas, but
  its new wires left 1,204 slew pins in the flow's report against run S's
  467, so `scripts/eco_choice.py` kept run S's own files (r13). Routing
  only the touched nets instead detours a fifth of them (r12). Neither
  way closes slew, so the ECO has not run on run T.
- The core clock: 3.551 ns insertion and 0.689 ns skew at the slow corner
  on run T's final database with the sign-off's extraction, against 3.5
  and 0.6 ns (run S 3.547 and 0.673, run R 3.508 and 0.651). The earliest
  sinks are SRAM clock pins, held under the registers that capture their
  read data; on run R the spread without them was 0.49 ns (r11). A clock
  buffer halfway along the far strip's hub nets made the latest branch
  0.4 ns later at the tree stage and was not adopted (r12).
- The channel track budget: run T's global route fails 6 of 10 channels
  (port 1's upper read channel peaks at 113%), as runs R and S did.
  Column 0's own pin nets leave about 215 tracks at the peak boundaries
  for the 223 nets that cross it, so we do not expect placement alone to
  meet the budget there (r09). Swapping the PPI pin halves moved port 0's
  PPI bus into port 1's lower read channel and was not adopted (run P,
  r10).
- Runtime: run T took 2 hours 40 minutes from synthesis to GDS at 4
  threads to global route and 8 for routing, beside the ECO on run S
  (detailed routing with its antenna rounds 82 minutes), and its whole
  sign-off 31 minutes. `make` keeps each stage whose inputs' content is
  unchanged (bc1648b), so a rebuild over a kept `build/` restarts at the
  first changed stage.
- One mutant survives in the latest draw, bit 3 of the gearbox's offset
  sum stuck at 1, which is equivalent by arithmetic. The earlier draw's
  survivor, the reset of a link's second core-active synchronizer stage,
  is argued equivalent as well, and two hand-made changes to the
  scheduler stage also pass the bench (verification plan, Coverage and
  mutants).
- Cells: 83,174 against the estimate of 37,000; the count is what the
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
environment than PATH, it passed in 9 minutes 52 seconds at commit
6dad706 and in 11 minutes 38 seconds at a5f5d4e, and with NUM_CORES=3 in
10 minutes 46 seconds at 65e5575 (and earlier at 48b7f39, 9b588ee, 235139b, 87d2695, b380f11, da66016, cfa11d2,
bc1648b and 73ed8e3); the table's function figures are 65e5575's, and the
RTL and testbench are unchanged since.