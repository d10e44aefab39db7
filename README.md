# douc-otlrx

douc-otlrx is the receive side of one 100G OTN port: it takes an OTU4 signal as OTL4.4 on four SerDes lanes, finds frame alignment on each of the 20 logical lanes, removes up to 400 ns of skew between them in 20 two-port SRAMs, puts the lanes back in order through a 20 x 20 crossbar, and hands the rebuilt OTU4 stream to the FEC decoder as 128-bit words at 1.125 GHz. It is built in ASAP7 as a top level (`otlrx`) with two hardened partition types, `otl_lane` (placed four times) and `otl_xbar` (once), and is configured over a 32-bit management packet stream.

![otlrx after routing](runs/otlrx_layout.png)

The four lanes sit along the south edge, the crossbar in the north-east corner next to the output pins, and the top's own logic in the north band, with a channel of repeater rows between the lanes and the crossbar (routed top, `runs/top_channel.rst`).

The design is **not signed off**, because two of the project's own checks miss. Core clock insertion across the hierarchy is 350.6 ps against the plan's 350 ps (DR-10), down from 366.5 ps at commit 76fd878 and 395.3 ps in release 1.0. Idle power is 16.20% of full load against 15%, because the partitions' new clock trees lowered the full load while the idle power stayed the same. Release 1.0 is commit f9830bc. One `make signoff` from a clean checkout of that commit rebuilt every level to GDS and ended in SIGNOFF PASS at all three levels, and `signoff run signoff/LEVEL.toml --release` passed each level under the release bars (`runs/release_1_0.rst`). Since then the top's clock trunk, the partitions' clock trees, the ECO stages and the lane's shift budget at its scan inputs have changed. The working build of commit fc2558e (`runs/partition_trees.rst`) gives SIGNOFF PASS at all three levels through `make signoff`, but its stages were reused from earlier builds with the same inputs, so no clean `make signoff` of it has been run. Flat timing across the hierarchy is clean in both modes at SS and FF, and every partition port is within its budget in all four lane placements. The RTL is frozen (`doc/plan.rst`, RTL freeze).

## Targets and results

Every figure comes from the working build of commit fc2558e (`runs/partition_trees.rst`), with the command that made it, except where a row names release 1.0 (`runs/release_1_0.rst`) or another commit. Timing is at SS (0.63 V, 100 C) and FF with 5% derates and the locked uncertainty, on extracted parasitics. The SRAM has a typical-only model, so every figure through an SRAM path, and every power and IR figure, is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | lane PASS (27 passed), crossbar PASS (26), top PASS (29) at fc2558e; all three PASS in release 1.0 | `make signoff` |
| Release bars | SIGNOFF PASS at every level, nothing open | lane PASS, crossbar PASS, top PASS (release 1.0); not run at fc2558e | `signoff run signoff/LEVEL.toml --release` |
| Line rate, sustained workload with 400 ns of skew | at least 111.8 Gb/s | 111.85 Gb/s, every frame bit-exact | `signoff run signoff/otlrx.toml`, run `test=workload` |
| Core clock, sign-off setup slack | 888.9 ps, slack at least 0 | lane +2.7 ps, crossbar +2.5 ps, top +24.4 ps at fc2558e (+22.3, +19.5 and +38.6 ps in release 1.0) | `make signoff-LEVEL` |
| Hold slack, both modes | at least 0 | lane +3.3 ps, crossbar +2.5 ps, top +9.5 ps at fc2558e | `make signoff-LEVEL` |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass at every level at fc2558e; top's worst slew 186.8 ps at SS, at the `u_lane0/clk` pin; every port buffered | `make signoff-LEVEL` |
| Static IR drop | 1% partitions, 2% top | lane 0.46%, crossbar 0.53%, top 1.50% at fc2558e (estimates) | `make signoff-LEVEL` |
| Flat timing across the hierarchy | slack at least 0 | at fc2558e: setup +5 ps in func and +102 ps in shift at SS, hold +7 ps in func and +7 ps in shift at FF | `python3 tests/flat/run.py` |
| Core skew across the hierarchy (DR-10) | at most 100 ps | 68.3 ps at SS at fc2558e (62.9 ps in release 1.0) | `python3 tests/flat/run.py` |
| Core insertion (DR-10) | at most 350 ps at SS | 350.6 ps at fc2558e (missed; 366.5 ps at 76fd878, 395.3 ps in release 1.0) | `python3 tests/flat/run.py` |
| Partition budgets, all four lane placements | every port within budget | every port at fc2558e, the smallest margins 24.1 ps (crossbar `out_*`) and 26.3 ps (`u_lane3` `rx_data`); scan ports are static in func mode and timed in shift only | `python3 tests/flat/run.py` |
| Idle standard-cell power at TT | at most 15% of full load | 16.20% with all `rx_losN` high, 15.79% disabled (47.2 mW full load) at fc2558e (missed; 14.93% and 14.54% of 51.4 mW at ae0ced0) | `python3 tests/power/run.py` |
| Testbench, twelve runs on the RTL (the partition benches add `relock`) | every run passes | all pass | `signoff run signoff/LEVEL.toml --only bench` |
| Coverage | 90% of lines and branches | 99.76% of lines, 99.71% of branches | `make ci-bench` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | top 27 of 30, 18 of 20, the rest proved equivalent (at fc2558e); lane 30 of 30, 19 of 20 and crossbar 30 of 30, 18 of 20 with `relock` | `make signoff-otlrx`, `make ci-bench`, `signoff run signoff/LEVEL.toml --only lock,design,bench,mutants,gatesim` |
| Control outputs known after reset, four-state | no X or Z | none in 1,200 cycles, from power-up with all `rx_losN` high | `make xcheck` |
| Latency, buffer read to first output word | at most 6 cycles | 6 cycles at `SLICE_WIDTH` 32 (RTL assertion in `otlrx`) | every bench run |
| Die outline | about twice as wide as tall, at most 55,461 um2 | 329.184 x 168.480 um (1.95:1, 55,460.9 um2) | `make floorplan-otlrx` |
| Plain channels between partitions | at most 12 um | 1.7 um between lanes, 8.9 um to the crossbar | `python3 tests/channels.py` |
| SLVT share | at most 35% | 0.3% of the assembled design, 0.9% in the crossbar, on the final databases | `make vt-share` |
| Scan chains | at most 250 flops, one clock each | on the final databases of ac496f8: 12 lane chains of 193 to 200 flops, 18 crossbar chains of 235, 12 top chains of 225, each on one clock | `make scan-check` |
| DRC, LVS | no class of error beyond a stock block's | pass at every level | `make signoff-LEVEL` |

## Open items

Every miss stands in `signoff/pending` with its figure and cause:

- **Core insertion (DR-10).** Flat timing reads 350.6 ps against 350 ps, at a register of lane 0, on the working build of commit fc2558e (366.5 ps at 76fd878, 395.3 ps in release 1.0). Both partitions now have clock trees of fixed depth, and a stage after the ECO's last route mends the slew and setup misses that the fixed trees left in the crossbar. Every other block is within 350 ps (crossbar 348.0 ps). Lane 0's pin hangs on about 150 um of leaf clock net from the trunk's first buffer, and neither a BUFx24 there nor buffers beside the far lanes' pins brought it earlier. Seven attempts have not closed it (`runs/partition_trees.rst`, `flat_insertion`).
- **Idle power.** 16.20% with every `rx_losN` high and 15.79% disabled, against 15%, at fc2558e. The idle power is unchanged (7.65 mW), but full load fell from 51.38 to 47.22 mW with the partitions' fixed-depth clock trees. Almost all of the idle power is the top's never-gated `clk` branch and its register file (`idle_power`, `runs/partition_trees.rst`).
- **Clock slew at the far lanes' pins.** Lanes 0 and 3 hang on one net from the trunk's first buffer, and the slew at `u_lane0/clk` is 186.8 ps at SS at fc2558e, the top's worst (`runs/partition_trees.rst`).
- **Thin partition setup slack.** With the fixed trees, the lane ends at +2.7 ps and the crossbar at +2.5 ps of setup at SS, against +22.3 and +19.5 ps in release 1.0 (`runs/partition_trees.rst`).
- **SRAM power in the lane limits.** The locked limits add 2 mW to each SRAM on top of its view's own power, where the requirements count 2 mW per SRAM. IR passes either way (`limit_sram_power`, a possible misstatement in the limits).
- **Partition views.** The partitions' Liberty views omit the 5% derates, so the top's timing through them reads up to 43.2 ps more setup slack than flat timing in release 1.0 (157.4 ps on `rx_rst_nN`, whose paths the SDC bounds by a maximum delay alone), and they carry no arcs at the scan pins. Flat timing, which is clean, is the reference (doc/integration.rst, Partition views).

## Documents

- `doc/plan.rst`: the specification of the design, its floorplan, clocking, resets, idle sequence and the derivation of its sizes.
- `doc/interface.rst`: ports, registers and management packets, complete enough to verify from.
- `doc/deskew.rst`: the deskew protocol and what its Murphi models checked.
- `doc/design_review.rst`: faults found in the plan, their fixes and what covers them.
- `doc/test_plan.rst` and `doc/verification.rst`: the bench runs and the project's own checks.
- `doc/integration.rst`: what chip integration needs: abutment, pins, clocks, supplies, resets, idle, scan and constraints.
- `doc/pins/LEVEL.csv`: the pin order of each level, generated from its final DEF by `make pin-orders`.
- `runs/otlrx_flat_timing.txt`: slack tables, core skew and insertion and the worst paths of each flat timing session, generated from the hand-off's flat report by `make flat-excerpt`.

## Tools

The project needs the `signoff` command installed on the machine (the project's sign-off), OpenROAD, OpenSTA, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout, Python 3 with numpy and pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs Debian's `rumur`.

## Use

    make synth                 # all three levels, build/LEVEL/1_synth.v
    make place-otlrx           # floorplan, power grid and placement of every level, with the partition abstracts
    make gds-otlrx             # clock trees, routing, ECO, final views and GDS of every level, partitions first
    make eco-LEVEL             # the ECO stages alone: repairs on the routed database, func then shift with RVT swaps for hold, then SLVT swaps and buffers for slew and setup
    make signoff               # every level rebuilt to GDS and judged by signoff, then the own checks
    make own-checks            # four-state reset, scan shift, SLVT share, channel widths, flat timing, idle power
    make hold-buffers          # hold buffers of each level by endpoint class
    make tree-probe            # partition core clock insertion, builder's tree against a fixed-depth tree
    make layout-pictures       # runs/LEVEL_layout.png from each GDS
    make -j2 handoff           # views for chip integration in build/handoff/LEVEL/
    make pin-orders            # doc/pins/LEVEL.csv from each final DEF
    make flat-excerpt          # runs/otlrx_flat_timing.txt, a short excerpt of the hand-off's flat timing report
    make model                 # Murphi models of the deskew protocol (about 3 minutes, outside CI)

The test command, which `.ci/run` calls, is

    make ci

It runs the model tests, the sign-off bench with coverage and mutants (`signoff run signoff/otlrx.toml --only lock,design,bench,coverage,mutants`), both partitions through placement with their floorplan checks, and the early constraint check of all three levels. Runs use 4 threads, and the top's physical stages 8, so results repeat. `build/` may be a link to a cache folder; `make` rebuilds every result from the committed files.
