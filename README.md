# csitx

csitx is the CSI-2 transmit datapath of a four-link automotive camera
deserializer, one flat sky130hd block. Four serial links bring tunneled
CSI-2 packets at 93.75 MHz into elastic buffers, each link is
depacketized and converted to its output pixel format, completed lines
are pooled in eight 512x32 SRAM macros, and two port schedulers send
them as CSI-2 on four-lane D-PHY PPI ports at 75 MHz. Registers sit on a
50 MHz AHB-Lite port.

![routing of run N2, macros in pink (r10)](runs/r10_routing_n2.png)

**Status: not signed off.** The RTL is frozen (commit bc63067) with three
later changes: the gearbox's byte rotation, which gate-level simulation
called for (fdd7414), arrival stamps on the link FIFO words, by which the
deskew pairs align words, for design review case 16 (b47d27a, with a 23rd
core_clk scan chain in 99659c5), and a register stage for the oldest line
descriptor at each scheduler, whose path across an SRAM column failed
setup (299cdd6). Run N2 (r10) is the latest run with a routed GDS and
the first with the current netlist: placed at 5b55ebf, routed with the
flow of 6861326 and signed off by one whole `signoff run` on its final
database before the ECO. Passing there: the bench on RTL and both
netlists, equivalence, the RTL match, coverage, mutants, crossings,
placement, macros, the power grid, routing, antennas, LVS, power, static
IR drop, parasitics and the SDC and constraint checks. Open on run N2:
func setup -0.166 ns on 4 AHB read-data endpoints, shift-mode removal of
-0.158 ns at link 3's write pointer (36 endpoints, through the reset
synchronizer's test-mode bypass), 829 slew and 3 capacitance misses at
ss, one clock pin at 150.46 ps against 150 at tt, the core clock's
insertion and skew (3.837 and 0.663 ns extracted, against 3.5 and 0.6),
and 6 of 10 channels over their track budget.
Function figures come from the CI run at the commit named below, layout
figures from the runs named in each row.

The outline was fixed at RTL freeze from that netlist (70,001 cells,
566,079 um2 beside the eight macros' 2,276,308 um2): the 48% rule at
1.5:1 gives a die of 2,998.28 x 2,007.36 um (6.02 mm2). The netlist with
the gearbox fix has 71,030 cells and 568,614 um2, 48.08% of the same core,
with the deskew's arrival stamps 74,404 cells and 593,131 um2, 48.50%,
and with the scheduler stage 74,552 cells and 595,754 um2, 48.54%.

## Targets and results

Figures name the run and commit that made them. Timing and clock figures
at the slow corner rest on the SRAM's typical-only Liberty (with its 10%
derate), so they are estimates for paths through a macro. Run N2 was
synthesized and placed at 5b55ebf (on run N's floorplan of a333a16),
with the tree stage of 5b55ebf and the routing and finishing stages of
6861326, and its whole sign-off ran at 5f08177's configuration, whose
sign-off files equal 6861326's, on the database before any ECO.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| PPI cycles of a 1920-pixel RAW12 packet | 362 or fewer | 361 | bench run workload, CI at 73ed8e3 | met |
| Header path, line complete to request on an idle port | 8 cycles or fewer | 7 cycles | `make latency` (RTL), CI at 73ed8e3 | met |
| Pins to request on an idle port | 40 cycles or fewer | 23 cycles | bench run latency, CI at 73ed8e3 | met |
| Bonded pairs bit-exact over +/-4 words and +/-300 ppm | pass | pass, with one align word corrupted while aligned and 22 while not aligned | bench run bonded, CI at 73ed8e3 | met in the bench |
| Bench runs | every run passes | 10 of 10 | `signoff --only bench`, CI at 73ed8e3 | met |
| Gate-level runs on both netlists | every run passes | 20 of 20 items on both, from random starts and all ones | whole sign-off, run N2 (r10) | met |
| Coverage of lines and branches | 90% | 99.4% / 98.8% | `signoff --only coverage`, CI at 73ed8e3 | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 (6 more equivalent), 20 of 20 | `signoff --only mutants`, CI at 73ed8e3 | met |
| Equivalence and RTL match of the final netlist | pass | equivalence pass (scan_en at 0); RTL match pass (14 of 44,657 compare points rest on random cycles) | whole sign-off, run N2 | met |
| No control output unknown after reset | none | none in 100 samples | `make reset-xcheck` (synthesized netlist), CI at 73ed8e3 | met |
| Scan chains | one domain each, about 500 flops | 33 chains, at most 496 flops, none ending on a first stage | `check_floorplan.tcl`, CI's placement at 73ed8e3 | met |
| Scan shift through every chain | pass | 33 of 33 chains, 128 bits each | `scan_shift.sh` on run N2's final netlist (r10) | met |
| Utilization at floorplan | 48% | 48.04% with the netlist of RTL freeze, which sized the outline; 48.54% with the current netlist | `check_floorplan.tcl`, CI at 73ed8e3 | met at freeze |
| Aspect ratio | 1.5:1 | 1.501:1 (core 2,979.88 x 1,985.60 um) | run H | met |
| Cells | about 37,000 (estimate) | 74,552 synthesized at 299cdd6 (74,404 at b47d27a, 71,030 at run H), EB_DEPTH 16 | synthesis of run N at a333a16 | reported; the limits plan 74,000 cells and the size check allows 1.5 times that |
| Setup at ss_100C_1v60, placed, after the tree | within about 5% of each period | core_clk +0.042 ns, links +0.844 ns, ahb_hclk +2.805 ns, hold met (run L); worst +0.005 ns with the scheduler stage (run N) | runs L (301beca) and N (a333a16), func SDC, placement parasitics | met |
| Setup and hold, extracted, both modes | no negative slack | func setup -0.166 ns at ss (4 AHB read-data endpoints); func hold met; shift removal -0.158 ns at ss (36 endpoints, link 3's write pointer through the reset bypass) | whole sign-off, run N2 before the ECO (r10) | open |
| core_clk skew / insertion | 0.6 / 3.5 ns | 0.663 / 3.837 ns (slow), 0.292 / 1.489 ns (fast) extracted on run N2; 0.424 / 3.389 ns (slow) at the tree stage with the tree of 5f08177 (run Q, not routed) | `clock_tree.tcl` on run N2's final database with the sign-off's extraction, and on run Q (r10) | open |
| Link clock skew / insertion | 0.5 / 3.0 ns | 0.270 / 2.543 ns worst (slow, extracted) | `clock_tree.tcl`, run N2's final database | met |
| ahb_hclk skew / insertion | 0.8 / 4.0 ns | 0.236 / 2.846 ns (slow, extracted) | `clock_tree.tcl`, run N2's final database | met |
| Port register skew and clock pin slew | sign-off's limits | port skew met; 1 clock pin at 150.46 ps against 150 at tt | whole sign-off, run N2 | open |
| Gray pointer bits: path / spread | 5.0 / 1.0 ns at both corners | 1.192 / 0.378 ns (slow), 0.363 / 0.113 ns (fast) | `gray_paths.tcl` on run N2's final database with the sign-off's extraction (r10) | met |
| Global-route overflow | none | 115 before repair (run M 109); 7 in a trial of run P's placement, 24 of run N2's | run N2 global route, r10 trial | open |
| Detailed-route violations | none | 0 after 11 iterations, and after both antenna rounds | run N2 | met |
| Routing and LVS | clean | pass (LVS with the SRAM as a black box) | whole sign-off, run N2 | met |
| Antenna rules | none | 0 nets (the check's only failure is the stale pending row, now removed) | whole sign-off, run N2 | met |
| DRC | clean | pass (the kit's deck; density not checked, SRAM inside not checked) | whole sign-off, run N2 | met |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 829 pins over 0.5 ns slew at ss (worst 1.854 ns on a depacketizer 3 skid register's net), 3 over their capacitance limit | whole sign-off, run N2 before the ECO | open |
| Power | measured on the workload | 172.42 mW at tt | whole sign-off, run N2 | measured |
| Static IR drop per rail | 3% or less | 0.42% on VDD and 0.41% on VSS, from the block's met5 supply pins, 4 mW a macro | whole sign-off, run N2 | met |
| Channel track budget | peak under 70% of tracks, no overflow | 6 of 10 channels fail on run N2's global route (peak 107% in port 1's upper read channel, 20 overflow in port 0's middle channel); trials of the placements: run N2 5 of 10, run P (PPI pins swapped) 4 of 10 | `channel_budget.tcl`, run N2 and the trials of r10 | open |
| Early sign-off (SDC, constraints, exceptions, taps) | pass | pass | `signoff --early` on CI's stitched placement at 73ed8e3 | met |
| Crossings | every crossing listed with its scheme | pass | whole sign-off, run N2 | met |

## Open items

Every miss is listed in `signoff/pending` with its figure and reason.
The main ones:

- Timing on run N2 before the ECO: func setup -0.166 ns on 4 AHB
  read-data endpoints, and shift-mode removal -0.158 ns at link 3's write
  pointer (36 endpoints), reached from the reset pin through the
  synchronizer's test-mode bypass mux. The bypass now gets delay cells at
  the tree stage and in the ECO (c0ecda0); run N2's tree stage predates
  that.
- Slew (829 pins at ss), 3 capacitance misses and one clock pin at
  150.46 ps at tt on run N2. The ECO on the routed database (`make eco`)
  repairs these classes. On run N2 it repaired 731 slew misses and the
  setup paths (+0.046 ns) and added the reset bypass delays, but its
  rerouted nets broke the antenna rule on 71 nets, and it was stopped
  in its second antenna round with 10 nets left (r10).
- The core clock: 3.837 ns insertion and 0.663 ns skew at the slow corner
  on run N2's final database with the sign-off's extraction, against 3.5
  and 0.6 ns. The tree of 5f08177 (SRAM clock pins on taps of their own,
  taps of at most 200 registers) gave 3.389 / 0.424 ns at the tree stage
  on run N2's placement (run Q); with run N2's extraction adding about
  0.1 to 0.2 ns, that is expected near the limit, not shown.
- The channel track budget: run N2's global route fails 6 of 10 channels
  (port 1's upper read channel peaks at 107%, port 0's middle channel has
  20 overflow). Column 0's own pin nets leave about 215 tracks at the
  peak boundaries for the 223 nets that cross it, so we do not expect
  placement alone to meet the budget there (r09). Swapping the PPI pin
  halves moved port 0's PPI bus into port 1's lower read channel and was
  not adopted (run P, r10).
- Runtime: run N2's global route took 33 minutes and detailed routing
  with its antenna rounds 2 hours 4 minutes at 12 threads, the whole
  sign-off 62 minutes. A rebuild takes about four and a half hours to
  GDS on this machine. The ECO ran for over two hours on run N2 without
  finishing, so a whole `make signoff` takes longer than one session.
  `make` keeps each stage whose inputs' content is unchanged (bc1648b),
  so a rebuild over a kept `build/` restarts at the first changed stage.
- The gearbox converts one group of four samples a cycle. That keeps up
  with one link in every format, but a bonded pair that converts narrow
  input (RAW8 to RAW12, YUV) is limited to one group a cycle, short of
  the 8 bytes a cycle that the specification names for the unpacker.
- One mutant survives: the reset of a link's second core-active
  synchronizer stage. Its stale value lasts one link cycle after the
  link reset ends, while the write logic does the same with either value
  (verification plan, Coverage and mutants). Two hand-made changes to the
  scheduler stage also pass the bench (verification plan).
- Cells: 74,552 against the estimate of 37,000; the count is what the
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
| `make eco` | repairs slew, capacitance, clock pin slew, timing and antennas on the routed database, with the sign-off's own extraction of it, and builds the `eco` variant's final database and GDS, which the sign-off and the views read |
| `make gray-paths`, `clock-tree`, `channel-budget`, `utilization`, `scan-shift`, `latency`, `reset-xcheck` | the project's own checks of targets that the sign-off command does not measure |

The test command is `bash .ci/run`, which installs what it needs and
calls `make ci`. On a clean clone, with an empty HOME and no other
environment (PDK_ROOT unset), it passed in 20 minutes at commit da66016 (and at cfa11d2, bc1648b and 73ed8e3; the table's function figures are 73ed8e3's, and the RTL and testbench are unchanged since). The commits after da66016 change only the records and a comment in the ECO script.
