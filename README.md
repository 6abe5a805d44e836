# csitx

csitx is the CSI-2 transmit datapath of a four-link automotive camera
deserializer, one flat sky130hd block. Four serial links bring tunneled
CSI-2 packets at 93.75 MHz into elastic buffers, each link is
depacketized and converted to its output pixel format, completed lines
are pooled in eight 512x32 SRAM macros, and two port schedulers send
them as CSI-2 on four-lane D-PHY PPI ports at 75 MHz. Registers sit on a
50 MHz AHB-Lite port.

![global placement, run r01](runs/r01_global_place.png)

**Status: trial netlist, not signed off.** The full RTL, its testbench
and the flow through global placement are in place. Detailed
placement, the clock trees, routing and the whole sign-off run have not
been reached, so no timing, skew, IR or DRC figure exists yet. The bench,
latency, reset and early sign-off figures come from the clean-clone CI
run at commit 2a9f44b, and the rows marked run r01 from the flow at
commit 75c23be. The RTL is the same at both.

## Targets and results

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| PPI cycles of a 1920-pixel RAW12 packet | 362 or fewer | 361 | bench run workload, `signoff --only bench` | met |
| Header path, line complete to request on an idle port | 8 cycles or fewer | 6 cycles | `make latency` (RTL) | met |
| Pins to request on an idle port | 40 cycles or fewer | 22 cycles | bench run latency | met |
| Bonded pairs bit-exact over +/-4 words and +/-300 ppm | pass | fails: frame 2 is lost after a corrupted align word | bench run bonded | open |
| Bench runs | 9 of 9 pass | 7 of 9 (bonded and registers fail) | `signoff --only bench` | open |
| No control output unknown after reset | none | none in 100 samples | `make reset-xcheck` (synthesized netlist) | met |
| Utilization at floorplan | 48% | 48.0% | run r01 | met |
| Aspect ratio | 1.5:1 | 1.50:1 (core 2,976.20 x 1,982.88 um) | run r01 | met |
| Cells | about 37,000 (estimate) | 69,278 synthesized, EB_DEPTH 16 | run r01 | reported |
| Setup at ss_100C_1v60 with OCV | no negative slack | not reached (placement stops at the resizer) | run r01 | open |
| Hold at ss and ff | no negative slack | not reached | | open |
| core_clk skew / insertion | 0.6 / 3.5 ns | not reached (no clock tree) | | open |
| Link clock skew / insertion | 0.5 / 3.0 ns | not reached | | open |
| ahb_hclk skew / insertion | 0.8 / 4.0 ns | not reached | | open |
| Gray pointer bits: path / spread | 5.0 / 1.0 ns | not measured (no routed database) | | open |
| Static IR drop per rail | 3% or less | not reached | | open |
| Early sign-off (SDC, constraints, exceptions, taps) | pass | pass | `signoff --early` on the CI run's global-placement database | met |

The synthesized count is near twice the estimate because the plan's
registers dominate: 13,727 flops, of which the FIFO entries, the pools'
descriptor queues and block tables and the three copies of the error
counters are most. EB_DEPTH stays at 16, the nearest allowed depth to
the estimate (run r01).

## Open items

Every miss is listed in `signoff/pending` with its figure. The main ones:

- Placement stops in the resizer after global placement (run r01); the
  clock trees, routing, scan stitching and the whole sign-off run follow
  it.
- The bench fails its bonded and registers runs; both stay in, listed.
  The bonded loss may come from the alignment window itself: idle words
  never enter the FIFOs, so a window counted in FIFO words is not bounded
  in link words, and a kept lone align word can pair with a far later
  align word on the other link. This is a finding to check against the
  plan's Bonded alignment section, not yet confirmed.
- The gearbox converts one group of four samples a cycle. That keeps up
  with one link in every format, but a bonded pair that converts narrow
  input (RAW8 to RAW12, YUV) is limited to one group a cycle, short of
  the 8 bytes a cycle that the requirements name for the unpacker.
- Mutants and coverage are not in CI yet; the bench must first pass
  every run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, top `csitx` |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | ORFS configuration and the floorplan, power grid, scan and placement scripts |
| `scripts/`, `tests/` | the project's own checks and their harnesses |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | plan, interface specification, unit notes, floorplan, design review, verification plan |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The flow needs OpenROAD-flow-scripts with the sky130hd platform, the
sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros, Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and the
`signoff` command, which is the project's sign-off. `make` targets:

| Target | Does |
|---|---|
| `make ci` | what CI runs: `signoff run --only lock,design,bench`, the flow through global placement, `signoff run --early` on the placed database, the floorplan and scan check, the latency script |
| `make synth`, `make floorplan`, `make place` | the flow stages, under `build/flow/` |
| `make latency` | header-path latency from the RTL |

The test command is `bash .ci/run`, which installs what it needs and
calls `make ci`. On a clean clone with an empty HOME it passed in 16
minutes at commit 2a9f44b.
