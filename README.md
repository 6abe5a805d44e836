# csitx

csitx is the CSI-2 transmit datapath of a four-link automotive camera
deserializer, one flat sky130hd block. Four serial links bring tunneled
CSI-2 packets at 93.75 MHz into elastic buffers, each link is
depacketized and converted to its output pixel format, completed lines
are pooled in eight 512x32 SRAM macros, and two port schedulers send
them as CSI-2 on four-lane D-PHY PPI ports at 75 MHz. Registers sit on a
50 MHz AHB-Lite port.

![routing of run H, macros in pink (r07)](runs/r07_routing_h.png)

**Status: not signed off.** The RTL is frozen (commit bc63067) with two
later changes: the gearbox's byte rotation, which gate-level simulation
called for (fdd7414), and arrival stamps on the link FIFO words, by which
the deskew pairs align words, for design review case 16 (b47d27a), with a
23rd core_clk scan chain for their flops (99659c5). Run H (r07) is the
latest run with a routed GDS and a whole sign-off. Its sign-off passes the
bench on both netlists, equivalence, the RTL match, crossings, placement,
macros, routing, DRC, LVS, power, the SDC and constraint checks. Open on
run H: a 22 ps setup miss on the AHB read path, shift-mode removal and
hold at two reset synchronizers, slew (the unbuffered `test_mode` net and
many pins slightly over 0.5 ns at ss), clock pin slew at tt on nine pins,
two antenna nets, the supply pins of the designed clock tree (fixed in
the flow after run H) and with them the IR drop, which was not measured,
and the core clock's skew and insertion. The flow has since gained a
`test_mode` tree, higher repair margins, an ECO stage on the routed
database and a new core_clk tree (r08). None of these, nor the RTL
changes, has been through a whole run to GDS yet: run I was lost in
detailed routing when its machine was replaced, run J, which repeated it
exactly, was stopped at global route, and run L, at 301beca, was stopped
after its global route, with core_clk setup at -0.700 ns in port 1's
scheduler and 7 of 10 channels over their track budget.
Function figures come from the CI run at the commit named below, layout
figures from the runs named in each row.

The outline was fixed at RTL freeze from that netlist (70,001 cells,
566,079 um2 beside the eight macros' 2,276,308 um2): the 48% rule at
1.5:1 gives a die of 2,998.28 x 2,007.36 um (6.02 mm2). The netlist with
the gearbox fix has 71,030 cells and 568,614 um2, 48.08% of the same core,
and with the deskew's arrival stamps 74,404 cells and 593,131 um2, 48.50%.

## Targets and results

Figures name the run and commit that made them. Timing and clock figures
at the slow corner rest on the SRAM's typical-only Liberty (with its 10%
derate), so they are estimates for paths through a macro. Run H was
built from synthesis at commit 13b1c43 with the placement padding of
0a28dfd, and its whole sign-off ran at commit fcb3ab9's configuration.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| PPI cycles of a 1920-pixel RAW12 packet | 362 or fewer | 361 | bench run workload, CI at 444b2f6 | met |
| Header path, line complete to request on an idle port | 8 cycles or fewer | 7 cycles | `make latency` (RTL), CI at 444b2f6 | met |
| Pins to request on an idle port | 40 cycles or fewer | 23 cycles | bench run latency, CI at 444b2f6 | met |
| Bonded pairs bit-exact over +/-4 words and +/-300 ppm | pass | pass, with one align word corrupted while aligned and 22 while not aligned | bench run bonded, CI at 444b2f6 | met in the bench |
| Bench runs | every run passes | 10 of 10 | `signoff --only bench`, CI at 444b2f6 | met |
| Gate-level runs on both netlists | every run passes | 10 of 10 on both, from three random starts and all ones | whole sign-off, run H (r07) | met |
| Coverage of lines and branches | 90% | 99.4% / 98.8% | `signoff --only coverage`, CI at 444b2f6 | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 (6 more equivalent), 20 of 20 | `signoff --only mutants`, CI at 444b2f6 | met |
| Equivalence and RTL match of the final netlist | pass | pass (scan_en at 0) | whole sign-off, run H | met |
| No control output unknown after reset | none | none in 100 samples | `make reset-xcheck` (synthesized netlist), CI at 444b2f6 | met |
| Scan chains | one domain each, about 500 flops | 33 chains, at most 496 flops, none ending on a first stage | `check_floorplan.tcl`, CI's placement at 444b2f6 | met |
| Scan shift through every chain | pass | 33 of 33, 128 bits each (run H: 32 of 32 on its final netlist) | `scan_shift.sh` on the netlist of CI's stitched placement at 4e79d74 | met before the tree; not yet on a final netlist at 33 chains |
| Utilization at floorplan | 48% | 48.04% with the netlist of RTL freeze, which sized the outline; 48.54% with the current netlist | `check_floorplan.tcl`, CI at 444b2f6 | met at freeze |
| Aspect ratio | 1.5:1 | 1.501:1 (core 2,979.88 x 1,985.60 um) | run H | met |
| Cells | about 37,000 (estimate) | 74,552 synthesized at 299cdd6 (74,404 at b47d27a, 71,030 at run H), EB_DEPTH 16 | synthesis of run N at a333a16 | reported; the limits plan 74,000 cells and the size check allows 1.5 times that |
| Setup at ss_100C_1v60, placed, after the tree | within about 5% of each period | core_clk +0.042 ns, links +0.844 ns, ahb_hclk +2.805 ns, hold met | run L (301beca), func SDC, placement parasitics | met |
| Setup and hold, extracted, both modes | no negative slack | func setup -0.022 ns (3 endpoints); func hold met; shift removal -0.882 ns and shift hold -0.777 ns at two reset synchronizers | whole sign-off, run H | open |
| core_clk skew / insertion | 0.6 / 3.5 ns | 0.570 / 3.734 ns (slow), 0.262 / 1.591 ns (fast); run L's own tree 0.769 / 3.932 ns, run H's 1.216 / 4.375 ns | `clock_tree.tcl` after the tree stage: c394430's balance on run L's placement (trial K8, r08) | skew met at the tree stage; insertion open |
| Link clock skew / insertion | 0.5 / 3.0 ns | 0.278 / 2.689 ns worst (slow) | `clock_tree.tcl`, run L after the tree | met before extraction |
| ahb_hclk skew / insertion | 0.8 / 4.0 ns | 0.216 / 2.873 ns (slow) | `clock_tree.tcl`, run L after the tree | met before extraction |
| Port register skew and clock pin slew | sign-off's limits | port skew met; 9 clock pins at 247 ps against 150 at tt | whole sign-off, run H | open |
| Gray pointer bits: path / spread | 5.0 / 1.0 ns at both corners | 1.20 / 0.43 ns (slow), 0.38 / 0.14 ns (fast) | `gray_paths.tcl`, run L after the tree | met before extraction |
| Global-route overflow | none | 130 before repair (run H 85) | run L (301beca) global route | open |
| Detailed-route violations | none | 0 after 16 iterations | run H | met |
| Routing and LVS | clean | pass | whole sign-off, run H | met |
| Antenna rules | none | 2 nets (ratios 435 and 549 against 400) | whole sign-off, run H | open |
| DRC | clean | pass (the kit's deck; density not checked, SRAM inside not checked) | whole sign-off, run H | met |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 2,855 pins over 0.5 ns slew at ss (worst 10.9 ns on `test_mode`), 18 over their capacitance limit | whole sign-off, run H | open |
| Power | measured on the workload | 167.6 mW at tt (65.4 mW in the macros, 35.6 mW in the clock network) | whole sign-off, run H | measured |
| Static IR drop per rail | 3% or less | not measured (clock tree inverters' supply pins on no net) | whole sign-off, run H | open |
| Channel track budget | peak under 70% of tracks, no overflow | 7 of 10 channels fail (peak 117% in port 0's middle channel, 28 overflow in the channels); run H 6 of 10 | `channel_budget.tcl`, run L (301beca) global route | open |
| Early sign-off (SDC, constraints, exceptions, taps) | pass | pass | `signoff --early` on CI's stitched placement at 444b2f6 | met |
| Crossings | every crossing listed with its scheme | pass | whole sign-off, run H | met |

## Open items

Every miss is listed in `signoff/pending` with its figure and reason.
The main ones:

- Reset timing in shift: the flow's SDC charged func's 5 ns reset bound
  with the clock latency, so timing repair removed the delay cells that
  keep the reset synchronizers' removal and hold checks met. The flow
  SDC is fixed (0a28dfd) but not yet run through a layout.
- Slew: `test_mode` is held by case analysis in the flow, so nothing
  buffers its 163 loads (10.9 ns at ss). Many other pins end slightly
  over 0.5 ns after routing, where the flow's repair worked on global
  route parasitics.
- The timing ECO on the routed database (`make eco`, `flow/eco.tcl`)
  met setup and hold with the flow SDC on a copy of run H and routed
  its 26 changed nets clean (r07). With its repair of slew, capacitance
  and clock leaves added it ran again on run H (r08) and took setup from
  -0.032 to +0.073 ns and hold from -0.690 to +0.052 ns with the flow SDC;
  no GDS or sign-off has been built from an ECO database yet.
- The designed clock tree's supply pins (fixed in the flow, fcb3ab9, not
  yet run), and with them the IR drop figure.
- The core clock tree: run L's tree stage gave 3.93 ns insertion and
  0.77 ns skew at the slow corner against 3.5 and 0.6 ns (run H 4.38 and
  1.22 ns). A check after legalization (c394430, trial K8 on run L's
  placement) removes the drift of the padded branches and gave 3.73 ns
  and 0.57 ns. The far strip's taps arrive at up to 2.2 ns, which keeps
  the insertion over its target. Neither has been routed yet (r08).
- The channel track budget in the middle and read channels (run L: 7 of
  10 channels fail, 28 overflow), and run L's setup miss of -0.700 ns at
  global route on port 1's scheduler (`remaining_q`), which repair did not
  close.
- The RTL changes after the freeze (b47d27a, 99659c5) and the tree of
  301beca have been through CI and run L's tree stage only.
  The loss that design review case 16 found was not reproduced in
  simulation before the deskew change (verification plan).
- Runtime: repair at global route walks every net with global-route
  parasitics, about 1,000 nets a minute (run J), so that stage takes over
  two hours and a whole rebuild with the ECO and the sign-off runs past
  eight hours.
- The gearbox converts one group of four samples a cycle. That keeps up
  with one link in every format, but a bonded pair that converts narrow
  input (RAW8 to RAW12, YUV) is limited to one group a cycle, short of
  the 8 bytes a cycle that the specification names for the unpacker.
- One mutant survives: the reset of a link's second core-active
  synchronizer stage. Its stale value lasts one link cycle after the
  link reset ends, while the write logic does the same with either value
  (verification plan, Coverage and mutants).
- Cells: 74,404 against the estimate of 37,000; the count is what the
  plan's registers need, reported and not cut.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, top `csitx` |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | ORFS configuration and the floorplan, power grid, scan, placement and routing hooks |
| `scripts/`, `tests/` | the project's own checks, the hand-off view writer and their harnesses |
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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | the flow stages, under `build/flow/` |
| `make signoff` | rebuilds to GDS, runs the ECO, runs `signoff run signoff/csitx.toml` whole on the `eco` variant, writes the hand-off views and runs the project's own checks |
| `make views` | GDS, LEF, Liberty and SPEF for each corner, netlists, SDC of both modes, pin order and the Gray pointer report, under `build/views/` |
| `make eco` | repairs slew, capacitance, clock pin slew, timing and antennas on the routed database, with the sign-off's own extraction of it, and builds the `eco` variant's final database and GDS, which the sign-off and the views read |
| `make gray-paths`, `clock-tree`, `channel-budget`, `utilization`, `scan-shift`, `latency`, `reset-xcheck` | the project's own checks of targets that the sign-off command does not measure |

The test command is `bash .ci/run`, which installs what it needs and
calls `make ci`. On a clean clone, with an empty HOME and no other
environment (PDK_ROOT unset), it passed in 23 minutes at commit 444b2f6.
