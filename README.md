# csitx

csitx is the CSI-2 transmit datapath of a four-link automotive camera
deserializer, one flat sky130hd block. Four serial links bring tunneled
CSI-2 packets at 93.75 MHz into elastic buffers, each link is
depacketized and converted to its output pixel format, completed lines
are pooled in eight 512x32 SRAM macros, and two port schedulers send
them as CSI-2 on four-lane D-PHY PPI ports at 75 MHz. Registers sit on a
50 MHz AHB-Lite port.

![routing of run Z, macros in white (r19)](runs/r19_routing_z.png)

**Status: not signed off.** The RTL was frozen at bc63067, and the
changes since then are listed with their reasons in the plan (RTL
freeze). The last of them (3bae8b9, r18) lets the pool writer take a
token every cycle behind a short header and sends a misalignment's cut
without waiting for more words. Run Z lays out that RTL with the flow
of f78ed09 (r19), and its base database fails sign-off on one antenna
net and on setup at one AHB read data output (-0.033 ns). Run R routes
run Z's global route again with eight antenna rounds instead of four,
and passes the antenna check, with the setup miss unchanged. Run X lays
out the RTL before it (3ef2f30) and is routed to GDS, and its whole
sign-off (base database, no ECO) fails on clock pin slew and is open on
slew and mutants, with setup and hold met at every corner.
`signoff/pending` lists every miss with its figure.

The outline was fixed at RTL freeze from that netlist (70,001 cells,
566,079 um2 beside the eight macros' 2,276,308 um2): the 48% rule at
1.5:1 gives a die of 2,998.28 x 2,007.36 um (6.02 mm2). The present
netlist has 91,525 cells and fills 50.36% of that core.

## Targets and results

Figures name the run and commit that made them. Timing and clock figures
at the slow corner rest on the SRAM's typical-only Liberty (with its 10%
derate), so they are estimates for paths through a macro. Function rows
name CI on a clean clone of f2d23a9 with an empty HOME, the present RTL.
Layout rows name run X (r18), routed from the RTL of 3ef2f30, whose two
later mends touch only the pool writer and deskew, unless they name runs
Z and R (r19), routed from the present RTL: run Z with the flow of
f78ed09, and run R from run Z's global route with the detailed-routing
settings of e9678ee.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| PPI cycles of a 1920-pixel RAW12 packet | 362 or fewer | 361 | bench run workload, CI at f2d23a9 | met |
| Header path, line complete to request on an idle port | 8 cycles or fewer | 7 cycles | `make latency` in CI at f2d23a9 | met |
| Pins to request on an idle port | 40 cycles or fewer | at most 40 cycles on every mix of the rate run but short packets back to back on a bonded pair (51 cycles, a mix that exceeds the port), 23 cycles in the latency run | `signoff --only bench`, CI at f2d23a9 | met in the bench |
| Bonded pairs bit-exact over +/-4 words and +/-300 ppm | pass | pass in the sustained run: pair 0 bonded at +300 ppm and pair 1 at -300 ppm, skew swept over +/-4 words at the full rate, no FIFO overflow; the bonded and misalign runs add corrupted, lone and lost align words | bench runs workload, bonded and misalign, CI at f2d23a9 | met in the bench |
| Every packet mix at the full link rate (11 words in 16) | no word lost where the port keeps up | 0 of 47 mixes of the rate run fail, among them long packets of 23 to 64 bytes each followed by one or two short packets; short packets back to back and long packets of 4 and 6 bytes exceed the port and their losses are counted, as the interface specification allows | bench run rate, CI at f2d23a9 | met in the bench |
| Bench runs | every run passes | 12 of 12 (20 of 20 items), 13.6 s of simulation together | `signoff --only bench`, CI at f2d23a9 | met |
| Gate-level runs on both netlists | every run passes | 24 of 24 items | whole sign-off, run X | met for run X |
| Coverage of lines and branches | 90% | 100% / 99.66% | `signoff --only coverage`, CI at f2d23a9 | met |
| Mutants caught | at least 85% of the draw, 70% in control | 25 of 30 (83.3%), 18 of 20 in control (90%) | `signoff --only mutants`, CI at f2d23a9 | open |
| Equivalence and RTL match of the final netlist | pass | pass (scan_en at 0) | whole sign-off, run X | met for run X |
| No control output unknown after reset | none | none in 100 samples of 7 outputs | `make reset-xcheck`, CI at f2d23a9 | met |
| Scan chains | one domain each, about 500 flops | 37 chains, at most 493 flops, none ending on a first stage | `check_floorplan.tcl` on CI's global placement at f2d23a9 | met |
| Scan shift through every chain | pass | 37 of 37 chains, 128 bits each | `scan_shift.sh` on run X's final netlist | met for run X |
| Utilization at floorplan | 48% | 48.04% with the netlist of RTL freeze, which sized the outline; 50.36% with the present netlist | `make utilization` on run U (r14), and run Y's floorplan | met at freeze |
| Aspect ratio | 1.5:1 | 1.501:1 (core 2,979.88 x 1,985.60 um) | whole sign-off, run X | met |
| Cells | about 37,000 (estimate) | 91,525 synthesized at 3bae8b9 (90,602 at 3ef2f30), EB_DEPTH 16 | synthesis of run Y | reported; the limits plan 74,000 cells and the size check allows 1.5 times that |
| Setup and hold, extracted, both modes | no negative slack | setup -0.033 ns at `ahb_hrdata[7]` (func, ss), 1 of 197 output endpoints; every other setup and hold item met | sign-off's slack check on run R's base database (runs Z and R) | open |
| core_clk skew / insertion | 0.6 / 3.5 ns | 0.786 / 4.099 ns (slow), 0.376 / 1.589 ns (fast) extracted; run Y 0.393 / 4.102 ns at global route | `clock_tree.tcl` on run X's final database with the sign-off's extraction | open |
| Link clock skew / insertion | 0.5 / 3.0 ns | 0.279 / 2.712 ns worst (slow, extracted) | `clock_tree.tcl`, run X's final database | met for run X |
| ahb_hclk skew / insertion | 0.8 / 4.0 ns | 0.165 / 2.825 ns (slow, extracted) | `clock_tree.tcl`, run X's final database | met for run X |
| Port register skew and clock pin slew | sign-off's limits | port register skew 0.313 ns; clock pin slew 446.57 ps at tt against 150 on 25 of 16,443 pins | whole sign-off, run X | open |
| Gray pointer bits: path / spread | 5.0 / 1.0 ns at both corners | 1.276 / 0.397 ns (slow), 0.383 / 0.122 ns (fast) | `gray_paths.tcl` on run X's final database with the sign-off's extraction | met for run X |
| Global-route overflow | none | 83 at the first pass of run Y, 95 of run X, removed by the later passes | runs Y and X | open until routed |
| Routing and LVS | clean | 0 router violations, 0 opens and shorts at sign-off; LVS pass with the SRAM as a black box. The router's last antenna round left 5 shorts on one net at an SRAM edge, which the sign-off does not see | whole sign-off, run X | met for run X |
| Antenna rules | none | 0 nets on run R; 1 on run Z after four rounds (net14061 at an SRAM write data pin, met4, ratio 5,764 against 5,573) | sign-off's antenna check on runs R and Z | met for run R |
| DRC | clean | 0 (the kit's deck; density not checked, SRAM inside not checked) | whole sign-off, run X | met for run X |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 229 pins over 0.5 ns slew at ss (worst 1.134 ns on the test_mode tree, 0.955 ns at core_clk_rib_9), 1 SRAM read data pin over its capacitance limit (28.56 fF against 27.56) | whole sign-off, run X | open |
| Power | measured on the workload | 189.26 mW at tt | whole sign-off, run X | measured |
| Static IR drop per rail | 3% or less | 0.44%, from the block's met5 supply pins, 4 mW a macro | whole sign-off, run X | met for run X |
| Channel track budget | peak under 70% of tracks, no overflow | 7 of 10 channels fail (column 0's middle channel 128%, 35 overflow) | `channel_budget.tcl` on run X's global route | open |
| Early sign-off (SDC, constraints, exceptions, taps) | pass | pass | `signoff --early` on CI's placement at f2d23a9 | met |
| Crossings | every crossing listed with its scheme | pass | whole sign-off, run X | met for run X |
| Bonded pair at the full rate with conversion | every line out | 8 of 8 lines with RAW12 converted to RAW10 at 6.79 bytes a cycle, and 8 of 8 passed unchanged | `make gearbox-rate` (RTL) at 528eea9 | met |

## Open items

Every miss is listed in `signoff/pending` with its figure and reason.

- Layout of the present RTL: runs Z and R are routed, and only the
  sign-off's timing, parasitics and antenna checks have run on their
  base databases. No ECO has finished on them, and the other layout rows
  above are run X's.
- AHB read path: setup misses by 0.033 ns at `ahb_hrdata[7]` on runs Z
  and R, as on runs N2, S, T and W before. The multiplexer sits over the
  csr's registers 300 to 750 um north of the AHB pins. Holding those registers
  at the pins (trial A) met the read paths but moved the units' error
  registers with the core-side counters and broke two core paths, so it
  was not taken (r19).
- core_clk tree: the insertion is 4.10 ns at the slow corner on runs X
  and Y against 3.5 ns. The balancing pads every branch up to the
  latest one, a gearbox's gated tree (4.006 ns on run Y, 3.349 ns on
  run W), and the trunk hub `core_clk_hub_2_north` drives 0.689 pF with
  a 0.863 ns slew at its ribs, which also gives the clock pin slew miss
  and part of the slew pins. The tree must be mended before run Y is
  routed (r18).
- Slew and capacitance: 229 slew pins at ss and one SRAM read data pin
  on run X, on which no ECO has run. The ECO on run X was started and
  did not finish.
- Mutants: five of the draw over all modules survive (a depacketizer
  byte count bit, a gearbox queue move, a synchronizer reset in link 0's
  ingress, the gearbox's take of a dropped packet's bytes, and its
  pair-fit test), one short of the 85% that the check needs. Four are
  argued equivalent in the verification plan, which the sign-off does
  not accept, and mutant 27 waits on an unstated point: whether the
  whole groups in a bonded beat whose upper word is a cutting header
  must be written. The control draw passes with 18 of 20.
- The channel track budget fails 7 of 10 channels on run X (r09, r18).
- Packet rate: short packets back to back on a bonded pair, and long
  packets of 3 to 6 or 11 to 14 bytes back to back, come faster than a
  port can send them, and the packets lost there are counted (interface
  specification, Format conversion).
- Runtime: run Z took 2 hours 15 minutes from synthesis to the final
  database, at 4 threads to global route and 12 after it. `make` keeps
  each stage whose inputs' content is unchanged.
- Cells: 91,525 against the estimate of 37,000; the count is what the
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
| `make eco` | repairs slew, capacitance, clock pin slew and timing on the routed database, with the sign-off's own extraction of it, routes every net again from a new global route, repairs antennas, and builds the `eco` variant's final database and GDS, which the sign-off and the views read; where its final report is worse than the base's, or it leaves more antenna nets, the base's final files take the `eco` variant's place |
| `make gray-paths`, `clock-tree`, `channel-budget`, `utilization`, `scan-shift`, `latency`, `gearbox-rate`, `link-rate`, `reset-xcheck` | the project's own checks of targets that the sign-off command does not measure |

The test command is `bash .ci/run`, which installs what it needs and
calls `make ci`. On a clean clone of 3c9ec71, with an empty HOME and no
other environment than PATH, it passed in 11 minutes 16 seconds on 12
cores, on one of 1be2252 in 14 minutes 12 seconds on 8 cores, on one of
f2d23a9 in 19 minutes 14 seconds on 4 cores beside two
layout runs, and on one of 07e2fca in 31 minutes 31 seconds on an
earlier machine. The mutant check there is open, not
passed: it catches 25 of 30 in the draw over all modules against at
least 85%, and the miss is listed in `signoff/pending`, so the sign-off
command reports it as open and CI goes on. Earlier clean clones passed
at 0120cd7 in 26 minutes 17 seconds and at 0ef945c in 24 minutes 27
seconds.
