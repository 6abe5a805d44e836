# csitx

csitx is the CSI-2 transmit datapath of a four-link automotive camera
deserializer, one flat sky130hd block. Four serial links bring tunneled
CSI-2 packets at 93.75 MHz into elastic buffers, each link is
depacketized and converted to its output pixel format, completed lines
are pooled in eight 512x32 SRAM macros, and two port schedulers send
them as CSI-2 on four-lane D-PHY PPI ports at 75 MHz. Registers sit on a
50 MHz AHB-Lite port.

![routing of run AA, macros in white (r20)](runs/r20_routing_aa.png)

**Status: not signed off.** The RTL was frozen at bc63067, and the
changes since then are listed with their reasons in the plan (RTL
freeze). Run AA (r20) lays out the present RTL (3bae8b9) with the flow
of c55a51d, whose core_clk tree gives each share of a clock gate's
registers its own gate. Its whole sign-off on the base database, with no
ECO, meets the clock pin slew limit and the core_clk targets, and fails
on one antenna net (1.3% over its rule) and is open on setup at two AHB
read data outputs (-0.091 ns), on 96 slew pins and on mutants.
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
Layout rows name run AA (r20), the present RTL routed with the flow of
c55a51d, and its whole sign-off on the base database, on which no ECO
has run.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| PPI cycles of a 1920-pixel RAW12 packet | 362 or fewer | 361 | bench run workload, CI at f2d23a9 | met |
| Header path, line complete to request on an idle port | 8 cycles or fewer | 7 cycles | `make latency` in CI at f2d23a9 | met |
| Pins to request on an idle port | 40 cycles or fewer | at most 40 cycles on every mix of the rate run but short packets back to back on a bonded pair (51 cycles, a mix that exceeds the port), 23 cycles in the latency run | `signoff --only bench`, CI at f2d23a9 | met in the bench |
| Bonded pairs bit-exact over +/-4 words and +/-300 ppm | pass | pass in the sustained run: pair 0 bonded at +300 ppm and pair 1 at -300 ppm, skew swept over +/-4 words at the full rate, no FIFO overflow; the bonded and misalign runs add corrupted, lone and lost align words | bench runs workload, bonded and misalign, CI at f2d23a9 | met in the bench |
| Every packet mix at the full link rate (11 words in 16) | no word lost where the port keeps up | 0 of 47 mixes of the rate run fail, among them long packets of 23 to 64 bytes each followed by one or two short packets; short packets back to back and long packets of 4 and 6 bytes exceed the port and their losses are counted, as the interface specification allows | bench run rate, CI at f2d23a9 | met in the bench |
| Bench runs | every run passes | 12 of 12 (20 of 20 items), 13.6 s of simulation together | `signoff --only bench`, CI at f2d23a9 | met |
| Gate-level runs on both netlists | every run passes | 24 of 24 items | whole sign-off, run AA | met |
| Coverage of lines and branches | 90% | 100% / 99.66% | `signoff --only coverage`, CI at f2d23a9 | met |
| Mutants caught | at least 85% of the draw, 70% in control | 25 of 30 (83.3%), 18 of 20 in control (90%) | `signoff --only mutants`, CI at f2d23a9 | open |
| Equivalence and RTL match of the final netlist | pass | pass (scan_en at 0) | whole sign-off, run AA | met |
| No control output unknown after reset | none | none in 100 samples of 7 outputs | `make reset-xcheck`, CI at f2d23a9 | met |
| Scan chains | one domain each, about 500 flops | 37 chains, at most 493 flops, none ending on a first stage | `check_floorplan.tcl` on CI's global placement at f2d23a9 | met |
| Scan shift through every chain | pass | 37 of 37 chains, 128 bits each | `scan_shift.sh` on run AA's final netlist | met |
| Utilization at floorplan | 48% | 48.04% with the netlist of RTL freeze, which sized the outline; 50.36% with the present netlist | `make utilization` on run AA's floorplan | met at freeze |
| Aspect ratio | 1.5:1 | 1.501:1 (core 2,979.88 x 1,985.60 um) | whole sign-off, run AA | met |
| Cells | about 37,000 (estimate) | 91,525 synthesized, EB_DEPTH 16 | synthesis of run AA | reported; the limits plan 74,000 cells and the size check allows 1.5 times that |
| Setup and hold, extracted, both modes | no negative slack | setup -0.091 ns at `ahb_hrdata[7]` (func, ss), 2 of 197 output endpoints; every other setup and hold item met, hold +0.129 ns worst | whole sign-off, run AA | open |
| core_clk skew / insertion | 0.6 / 3.5 ns | 0.413 / 3.333 ns (slow), 0.201 / 1.284 ns (fast) | `clock_tree.tcl` on run AA's final database with the sign-off's extraction | met |
| Link clock skew / insertion | 0.5 / 3.0 ns | 0.322 / 2.655 ns worst (slow, extracted) | `clock_tree.tcl`, run AA's final database | met |
| ahb_hclk skew / insertion | 0.8 / 4.0 ns | 0.240 / 2.856 ns (slow, extracted) | `clock_tree.tcl`, run AA's final database | met |
| Port register skew and clock pin slew | sign-off's limits | port register skew 0.207 ns; clock pin slew 135.9 ps at tt against 150 | whole sign-off, run AA | met |
| Gray pointer bits: path / spread | 5.0 / 1.0 ns at both corners | 1.225 / 0.412 ns (slow), 0.379 / 0.132 ns (fast) | `gray_paths.tcl` on run AA's final database with the sign-off's extraction | met |
| Global-route overflow | none | 98 at the end of global route (run Z 83, run X 95); detailed routing then ends with 0 violations | run AA | open |
| Routing and LVS | clean | 0 router violations, 0 opens and shorts at sign-off; LVS pass with the SRAM as a black box | whole sign-off, run AA | met |
| Antenna rules | none | 1 net after eight rounds (`_009939_` into `u_line_buffer_1.free_q[35]`, met1, ratio 405.36 against 400) | whole sign-off, run AA | open |
| DRC | clean | 0 (the kit's deck; density not checked, SRAM inside not checked) | whole sign-off, run AA | met |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 96 pins over 0.5 ns slew at ss (worst 0.855 ns at `u_line_buffer_0.partial_q[112]`), against 196 on run U; capacitance and fanout met | whole sign-off, run AA | open |
| Power | measured on the workload | 188.06 mW at tt | whole sign-off, run AA | measured |
| Static IR drop per rail | 3% or less | 0.42%, from the block's met5 supply pins, 4 mW a macro | whole sign-off, run AA | met |
| Channel track budget | peak under 70% of tracks, no overflow | 6 of 10 channels fail, as on run U (column 1's middle channel 112% with 6 overflow, column 0's at 103%) | `channel_budget.tcl` on run AA's global route | open |
| Early sign-off (SDC, constraints, exceptions, taps) | pass | pass | `signoff --early` on CI's placement at f2d23a9 | met |
| Crossings | every crossing listed with its scheme | pass | whole sign-off, run AA | met |
| Bonded pair at the full rate with conversion | every line out | 8 of 8 lines with RAW12 converted to RAW10 at 6.79 bytes a cycle, and 8 of 8 passed unchanged | `make gearbox-rate` (RTL) at 528eea9 | met |

## Open items

Every miss is listed in `signoff/pending` with its figure and reason.

- ECO: no ECO has run on run AA, so every layout row above is its base
  database. The misses below are what the ECO (`make eco`) is for.
- AHB read path: setup misses by 0.091 ns at `ahb_hrdata[7]` on run AA
  (2 of 197 outputs), worse than the 0.033 ns of runs Z and R. The
  multiplexer sits over the csr's registers 300 to 750 um north of the
  AHB pins, and on run AA its route crosses eight wire repeaters between
  two of its gates. Holding those registers at the pins (trial A) met the
  read paths but moved the units' error registers with the core-side
  counters and broke two core paths, so it was not taken (r19).
- Antenna: one net of run AA (`_009939_`, met1 into
  `u_line_buffer_1.free_q[35]`) stays 1.3% over its rule after eight
  antenna rounds, each of the last five adding one diode (r20). Run R
  had none.
- Slew: 96 pins over 0.5 ns at ss on run AA, fewer than run U's 196.
- Mutants: five of the draw over all modules survive (a depacketizer
  byte count bit, a gearbox queue move, a synchronizer reset in link 0's
  ingress, the gearbox's take of a dropped packet's bytes, and its
  pair-fit test), one short of the 85% that the check needs. Four are
  argued equivalent in the verification plan, which the sign-off does
  not accept, and mutant 27 waits on an unstated point: whether the
  whole groups in a bonded beat whose upper word is a cutting header
  must be written. The control draw passes with 18 of 20.
- The channel track budget fails 6 of 10 channels on run AA's global
  route, as on run U, with 12 overflow in three of them (r09, r20).
- Packet rate: short packets back to back on a bonded pair, and long
  packets of 3 to 6 or 11 to 14 bytes back to back, come faster than a
  port can send them, and the packets lost there are counted (interface
  specification, Format conversion).
- Runtime: run AA took 3 hours 53 minutes from synthesis to the final
  database, at 4 threads to global route and 12 after it, 1 hour 40
  minutes of it in detailed routing and its eight antenna rounds.
  `make` keeps each stage whose inputs' content is unchanged.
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
calls `make ci`. On a clean clone of 1a23aa7, with an empty HOME and no
other environment than PATH, it passed in 16 minutes 49 seconds on 15
cores, on one of 4468d1d in 12 minutes 34 seconds beside a layout run on
an earlier machine, on one of 3c9ec71 in 11 minutes 16 seconds on 12
cores, on one of 1be2252 in 14 minutes 12 seconds on 8 cores, on one of
f2d23a9 in 19 minutes 14 seconds on 4 cores beside two layout runs, and
on one of 07e2fca in 31 minutes 31 seconds on an earlier machine. The
mutant check there is open, not
passed: it catches 25 of 30 in the draw over all modules against at
least 85%, and the miss is listed in `signoff/pending`, so the sign-off
command reports it as open and CI goes on. Earlier clean clones passed
at 0120cd7 in 26 minutes 17 seconds and at 0ef945c in 24 minutes 27
seconds.
