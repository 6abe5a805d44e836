# csitx

csitx is the CSI-2 transmit datapath of a four-link automotive camera
deserializer, one flat sky130hd block. Four serial links bring tunneled
CSI-2 packets at 93.75 MHz into elastic buffers, each link is
depacketized and converted to its output pixel format, completed lines
are pooled in eight 512x32 SRAM macros, and two port schedulers send
them as CSI-2 on four-lane D-PHY PPI ports at 75 MHz. Registers sit on a
50 MHz AHB-Lite port.

![routing of run S, macros in pink (r12)](runs/r12_routing_s.png)

**Status: not signed off.** The RTL is frozen (commit bc63067) with three
later changes: the gearbox's byte rotation, which gate-level simulation
called for (fdd7414), arrival stamps on the link FIFO words, by which the
deskew pairs align words, for design review case 16 (b47d27a, with a 23rd
core_clk scan chain in 99659c5), and a register stage for the oldest line
descriptor at each scheduler, whose path across an SRAM column failed
setup (299cdd6). Run S (r12) is the latest run. It was built at
235139b from the tree stage to GDS at 10 threads, on run R's placement,
whose inputs are unchanged, and signed off by one whole `signoff
run` on its final database. Passing there: hold in both modes at every
corner (+0.049 ns), setup in the shift mode and at the other corners, the
bench on RTL and both netlists, equivalence, the RTL match, coverage,
mutants, crossings, placement, macros, the power grid, routing, LVS,
DRC, power, static IR drop, parasitics and the SDC and constraint
checks. Open on run S: func setup at ss (-0.206 ns on one AHB read path
from an address pin), 758 slew and 2 capacitance misses at ss, one clock
pin at 150.87 ps against 150 at tt, one antenna net, the core clock's
insertion and skew (3.547 and 0.673 ns extracted, against 3.5 and 0.6),
6 of 10 channels over their track budget, and the bonded conversion
rate. Run R (r11), built at a56419f with the earlier global-route hook,
met setup (+0.047 ns) with more electrical misses (891 slew pins, 9
clock pins). `signoff/pending` is written against run S's base
database, so its sign-off of record is
`signoff run signoff/csitx.toml -D variant=base`. The ECO on run S was
stopped after 106 minutes with its first antenna round still rerouting,
so no `eco` database exists for run S and `make signoff`, which signs
off the `eco` variant, has not given a whole report on it (r12). The
hand-off views (`make views FINAL_DB=...`) were written from run S's
base database.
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
derate), so they are estimates for paths through a macro. Run S was
built at 235139b and signed off whole on its final database before the
ECO; run R's figures (a56419f, r11) are given where they differ.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| PPI cycles of a 1920-pixel RAW12 packet | 362 or fewer | 361 | bench run workload, CI at 73ed8e3 | met |
| Header path, line complete to request on an idle port | 8 cycles or fewer | 7 cycles | `make latency` (RTL), CI at 73ed8e3 | met |
| Pins to request on an idle port | 40 cycles or fewer | 23 cycles | bench run latency, CI at 73ed8e3 | met |
| Bonded pairs bit-exact over +/-4 words and +/-300 ppm | pass | pass, with one align word corrupted while aligned and 22 while not aligned | bench run bonded, CI at 73ed8e3 | met in the bench |
| Bench runs | every run passes | 10 of 10 | `signoff --only bench`, CI at 73ed8e3 | met |
| Gate-level runs on both netlists | every run passes | 20 of 20 items on both, from random starts and all ones | whole sign-off, run S (r12) | met |
| Coverage of lines and branches | 90% | 99.4% / 98.8% | `signoff --only coverage`, CI at 73ed8e3 | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 (6 more equivalent), 20 of 20 | `signoff --only mutants`, CI at 73ed8e3 | met |
| Equivalence and RTL match of the final netlist | pass | equivalence pass (scan_en at 0); RTL match pass (19 of 44,657 compare points rest on random cycles) | whole sign-off, run S | met |
| No control output unknown after reset | none | none in 100 samples | `make reset-xcheck` (synthesized netlist), CI at 73ed8e3 | met |
| Scan chains | one domain each, about 500 flops | 33 chains, at most 496 flops, none ending on a first stage | `check_floorplan.tcl`, CI's placement at 73ed8e3 | met |
| Scan shift through every chain | pass | 33 of 33 chains, 128 bits each | `scan_shift.sh` on run S's final netlist (r12) | met |
| Utilization at floorplan | 48% | 48.04% with the netlist of RTL freeze, which sized the outline; 48.54% with the current netlist | `make utilization` on run R's floorplan (r11), and `check_floorplan.tcl` in CI | met at freeze |
| Aspect ratio | 1.5:1 | 1.501:1 (core 2,979.88 x 1,985.60 um) | run H | met |
| Cells | about 37,000 (estimate) | 74,552 synthesized at 299cdd6 (74,404 at b47d27a, 71,030 at run H), EB_DEPTH 16 | synthesis of run N at a333a16 | reported; the limits plan 74,000 cells and the size check allows 1.5 times that |
| Setup at ss_100C_1v60, placed, after the tree | within about 5% of each period | core_clk +0.042 ns, links +0.844 ns, ahb_hclk +2.805 ns, hold met (run L); worst +0.005 ns with the scheduler stage (run N) | runs L (301beca) and N (a333a16), func SDC, placement parasitics | met |
| Setup and hold, extracted, both modes | no negative slack | func setup -0.206 ns at ss on 1 of 29,672 endpoints (ahb_haddr[10] to an AHB read-data register); hold +0.049 ns (ff); shift setup +0.881 ns; every recovery and removal check met. Run R: func setup +0.047 ns | whole sign-off, run S (r12); run R (r11) | open |
| core_clk skew / insertion | 0.6 / 3.5 ns | 0.673 / 3.547 ns (slow), 0.318 / 1.372 ns (fast) extracted; run R 0.651 / 3.508 ns; 0.424 / 3.389 ns at run R's tree stage | `clock_tree.tcl` on run S's final database with the sign-off's extraction (r12) | open |
| Link clock skew / insertion | 0.5 / 3.0 ns | 0.274 / 2.510 ns worst (slow, extracted) | `clock_tree.tcl`, run S's final database | met |
| ahb_hclk skew / insertion | 0.8 / 4.0 ns | 0.241 / 2.838 ns (slow, extracted) | `clock_tree.tcl`, run S's final database | met |
| Port register skew and clock pin slew | sign-off's limits | port skew met; 1 clock pin over 150 ps at tt, 150.87 ps (run R: 9, 154.94 ps) | whole sign-off, run S | open |
| Gray pointer bits: path / spread | 5.0 / 1.0 ns at both corners | 1.183 / 0.368 ns (slow), 0.360 / 0.111 ns (fast) | `gray_paths.tcl` on run S's final database with the sign-off's extraction (r12) | met |
| Global-route overflow | none | 101 before repair (run R 110); 7 in a trial of run P's placement | run S global route (r12), r10 trial | open |
| Detailed-route violations | none | 0 after 13 iterations, and after both antenna rounds | run S | met |
| Routing and LVS | clean | pass (LVS with the SRAM as a black box) | whole sign-off, run S | met |
| Antenna rules | none | 1 net over the rule on met3 into a depacketizer register (ratio 763.82 against 400), left by the routing stage's two rounds | whole sign-off, run S | open |
| DRC | clean | pass (the kit's deck; density not checked, SRAM inside not checked) | whole sign-off, run S | met |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 758 pins over 0.5 ns slew at ss on 176 nets (worst 1.716 ns), 2 over their capacitance limit (run R: 891 and 4) | whole sign-off, run S | open |
| Power | measured on the workload | 172.2 mW at tt | whole sign-off, run S | measured |
| Static IR drop per rail | 3% or less | 0.43% on VDD and 0.42% on VSS, from the block's met5 supply pins, 4 mW a macro | whole sign-off, run S | met |
| Channel track budget | peak under 70% of tracks, no overflow | 6 of 10 channels fail on run S's global route (peak 106% in port 1's upper read channel, 20 overflow in port 0's middle channel), as on run R; trials of the placements: run N2 5 of 10, run P (PPI pins swapped) 4 of 10 | `channel_budget.tcl`, run S and the trials of r10 | open |
| Early sign-off (SDC, constraints, exceptions, taps) | pass | pass | `signoff --early` on CI's stitched placement at 73ed8e3 | met |
| Crossings | every crossing listed with its scheme | pass | whole sign-off, run S | met |
| Bonded pair at the full rate with conversion | every line out | 0 of 8 lines with RAW12 converted to RAW10 at 6.79 bytes a cycle (36 FIFO overflows); 8 of 8 passed unchanged; converted lines keep up at 5.54 bytes a cycle | `make gearbox-rate` (RTL) at 053d719 | open |

## Open items

Every miss is listed in `signoff/pending` with its figure and reason.
The main ones:

- Setup: one AHB read path from an address pin (11 ns input budget)
  misses by 0.206 ns at ss on run S. Run R met it by 0.047 ns, and run
  N2 missed the same class of path by 0.166 ns, so it moves with each
  route (r12).
- Slew (758 pins at ss on 176 nets), 2 capacitance misses, one clock
  pin at 150.87 ps and one antenna net on run S. The second slew repair
  at global route (235139b) took them down from run R's 891 slew pins
  and 9 clock pins. Among the slew nets are ones that the resizer leaves
  alone: the far strip's core_clk hubs (0.76 ns) and the `test_mode`
  tree root (0.77 ns). The `test_mode` pin's own net, 1.12 ns on run R,
  is split by 7d4c129 and off the list.
- The ECO (`make eco`) repairs these classes with the sign-off's
  extraction. On run R its routing of only the touched nets gave a fifth
  of them detours of up to 8 mm, and its database missed setup by 7.3 ns.
  From 4d4effd the ECO routes every net again from a new global route,
  and `scripts/eco_choice.py` keeps the base's final files in the `eco`
  variant when the ECO's final report is worse or its route is not clean.
  On run S its repair met setup (+0.063 ns with the sign-off's
  extraction) and its new route was clean in 13 iterations, but with no
  antenna repair after its global route it met 457 antenna nets, and the
  reroute of their 675 diodes did not converge (585 violations in its
  17th iteration), so it was stopped. 1803bfc adds that repair; a trial
  stopped before detailed routing ran it (912 diodes, 1 net left), and
  the full ECO with it has not run (r12).
- The core clock: 3.547 ns insertion and 0.673 ns skew at the slow corner
  on run S's final database with the sign-off's extraction, against 3.5
  and 0.6 ns (run R 3.508 and 0.651). The earliest sinks are SRAM clock
  pins, held under the registers that capture their read data; on run R
  the spread without them was 0.49 ns (r11). A clock buffer halfway along
  the far strip's hub nets made the latest branch 0.4 ns later at the
  tree stage and was not adopted (r12).
- The channel track budget: run S's global route fails 6 of 10 channels
  (port 1's upper read channel peaks at 106%, port 0's middle channel has
  20 overflow), as runs R and N2 did. Column 0's own pin nets leave about
  215 tracks at the peak boundaries for the 223 nets that cross it, so we
  do not expect placement alone to meet the budget there (r09). Swapping
  the PPI pin halves moved port 0's PPI bus into port 1's lower read
  channel and was not adopted (run P, r10).
- The bonded conversion rate: the gearbox converts one group of four
  samples a cycle, which keeps up with one link in every format. A
  bonded pair at the full rate that converts RAW12 to RAW10 loses every
  line in `make gearbox-rate` (0 of 8, with 36 FIFO overflows counted and
  no dropped line), and keeps up at 5.54 bytes a cycle. The same stream
  passed unchanged delivers 8 of 8. The lost lines are counted only as
  overflows.
- Runtime: run S took 1 hour 30 minutes from the tree stage to GDS at 10
  threads (detailed routing with its antenna rounds 58 minutes), run R 2
  hours 5 minutes from synthesis at 12, and a whole sign-off 26 to 34
  minutes. `make` keeps each stage whose inputs' content is unchanged
  (bc1648b), so a rebuild over a kept `build/` restarts at the first
  changed stage.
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
| `make eco` | repairs slew, capacitance, clock pin slew and timing on the routed database, with the sign-off's own extraction of it, routes every net again from a new global route, repairs antennas, and builds the `eco` variant's final database and GDS, which the sign-off and the views read; where its final report is worse than the base's, the base's final files take the `eco` variant's place |
| `make gray-paths`, `clock-tree`, `channel-budget`, `utilization`, `scan-shift`, `latency`, `gearbox-rate`, `reset-xcheck` | the project's own checks of targets that the sign-off command does not measure; `gearbox-rate` fails on the present RTL (bonded conversion rate) |

The test command is `bash .ci/run`, which installs what it needs and
calls `make ci`. On a clean clone, with an empty HOME and no other
environment (PDK_ROOT unset), it passed in 10 minutes 35 seconds at
commit 48b7f39 (and at 9b588ee, 235139b, 87d2695, b380f11, da66016, cfa11d2, bc1648b and
73ed8e3; the table's function figures are 73ed8e3's, and the RTL and
testbench are unchanged since).