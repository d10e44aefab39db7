# douc-otlrx

douc-otlrx is the receive side of one 100G OTN port: it takes an OTU4 signal as OTL4.4 on four SerDes lanes, finds frame alignment on each of the 20 logical lanes, removes up to 400 ns of skew between them in 20 two-port SRAMs, puts the lanes back in order through a 20 x 20 crossbar, and hands the rebuilt OTU4 stream to the FEC decoder as 128-bit words at 1.125 GHz. It is built in ASAP7 as a top level (`otlrx`) with two hardened partition types, `otl_lane` (placed four times) and `otl_xbar` (once), and is configured over a 32-bit management packet stream.

![otlrx after routing](runs/otlrx_layout.png)

The four lanes sit along the south edge, the crossbar in the north-east corner next to the output pins, and the top's own logic in the north band, with a channel of repeater rows between the lanes and the crossbar (routed top, `runs/top_channel.rst`).

The design is **not signed off**, because two of the project's own checks miss. Idle power is 16.23% of full load against 15%, because the partitions' fixed-depth clock trees lowered the full load while the idle power stayed the same. Flat timing now also judges the top's share of every partition port's minimum budget, and six of those miss: the hop from lane 2 to the crossbar by 16.4 ps and the SerDes inputs of every lane by 8.6 ps at the pin, although flat hold itself is clean. Commit ac496f8 mended two counting faults in the RTL (a short loss of signal took IN_FRAME down twice, and an attempt to align that overran as it entered running counted a loss of alignment) and set the lane's outputs to leave at least 30 ps after its mean clock. One `make signoff` from a clean checkout of that commit rebuilt every level to GDS and ended in SIGNOFF PASS at all three levels, with core insertion across the hierarchy at 343.7 ps, within the plan's 350 ps (`runs/counting_faults.rst`). `make signoff` at commit da6b2f9, whose bench, sign-off configurations and own checks are newer and whose layout inputs are the same, ran on those databases and gives the figures below. Release 1.0 is commit f9830bc (`runs/release_1_0.rst`). The RTL is frozen (`doc/plan.rst`, RTL freeze), and the two mends went in as a new run rather than an ECO, because no frozen database of the earlier layout was kept.

## Targets and results

Every figure comes from `make signoff` at commit da6b2f9 on the clean build of commit ac496f8 (`runs/counting_faults.rst`), with the command that made it, except where a row names release 1.0 (`runs/release_1_0.rst`) or another commit. Timing is at SS (0.63 V, 100 C) and FF with 5% derates and the locked uncertainty, on extracted parasitics. The SRAM has a typical-only model, so every figure through an SRAM path, and every power and IR figure, is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | lane PASS (27 passed), crossbar PASS (26), top PASS (29); all three PASS in release 1.0 | `make signoff` |
| Release bars | SIGNOFF PASS at every level, nothing open | lane PASS, crossbar PASS, top PASS (release 1.0); not run since | `signoff run signoff/LEVEL.toml --release` |
| Line rate, sustained workload with 400 ns of skew | at least 111.8 Gb/s | 111.85 Gb/s, every frame bit-exact | `signoff run signoff/otlrx.toml`, run `test=workload` |
| Core clock, sign-off setup slack | 888.9 ps, slack at least 0 | lane +15.3 ps, crossbar +2.5 ps, top +34.9 ps (+22.3, +19.5 and +38.6 ps in release 1.0) | `make signoff-LEVEL` |
| Hold slack, both modes | at least 0 | lane +0.5 ps, crossbar +2.5 ps, top +11.2 ps | `make signoff-LEVEL` |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass at every level; top's worst slew 166.9 ps at SS, at the `u_lane0/clk` pin; every port buffered | `make signoff-LEVEL` |
| Static IR drop | 1% partitions, 2% top | lane 0.46%, crossbar 0.53%, top 1.50% (estimates) | `make signoff-LEVEL` |
| Flat timing across the hierarchy | slack at least 0 | setup +12.5 ps in func and +84.8 ps in shift at SS, hold +6.2 ps in both modes at FF | `python3 tests/flat/run.py` |
| Core skew across the hierarchy (DR-10) | at most 100 ps | 55.3 ps at SS (62.9 ps in release 1.0) | `python3 tests/flat/run.py` |
| Core insertion (DR-10) | at most 350 ps at SS | 343.7 ps (395.3 ps in release 1.0) | `python3 tests/flat/run.py` |
| Partition budgets, all four lane placements | every port within budget, maximum and minimum | every maximum, the smallest margins 24.9 ps (crossbar `out_*`) and 48.7 ps (`rst_n` into `u_lane3`); minimums missed by 16.4 ps on the hop from lane 2 to the crossbar and by 8.5 to 8.6 ps on the SerDes inputs of the four lanes | `python3 tests/flat/run.py` |
| Idle standard-cell power at TT | at most 15% of full load | 16.23% with all `rx_losN` high, 15.85% disabled (47.3 mW full load) (missed; 14.93% and 14.54% of 51.4 mW at ae0ced0) | `python3 tests/power/run.py` |
| Testbench, twelve runs on the RTL (the partition benches add `relock`) | every run passes | all pass | `signoff run signoff/LEVEL.toml --only bench` |
| Testbench at the other accepted slice widths | every run passes | all twelve pass at widths 40 and 48; pad bits added instead of taken off in the crossbar fail ten runs at 48 (commit 984bd75) | `make slice-widths` |
| Coverage | 90% of lines and branches | 99.77% of lines, 99.71% of branches | `make ci-bench` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | top 27 of 30, 18 of 20, each survivor answered in the test plan; lane 30 of 30, 19 of 20 and crossbar 30 of 30, 18 of 20 with `relock` | `make signoff-otlrx`, `make ci-bench`, `signoff run signoff/LEVEL.toml --only lock,design,bench,mutants,gatesim` |
| Control outputs known after reset, four-state | no X or Z | none in 1,200 cycles, from power-up with all `rx_losN` high | `make xcheck` |
| Latency, buffer read to first output word | at most 6 cycles | 6 cycles at `SLICE_WIDTH` 32 (RTL assertion in `otlrx`) | every bench run |
| Die outline | about twice as wide as tall, at most 55,461 um2 | 329.184 x 168.480 um (1.95:1, 55,460.9 um2) | `make floorplan-otlrx` |
| Plain channels between partitions | at most 12 um | 1.7 um between lanes, 8.9 um to the crossbar | `python3 tests/channels.py` |
| SLVT share | at most 35% | 0.4% of the assembled design (365 of 99,686 cells), 0.9% in the crossbar, on the final databases | `make vt-share` |
| Scan chains | at most 250 flops, one clock each | on the final databases of ac496f8: 12 lane chains of 193 to 200 flops, 18 crossbar chains of 235, 12 top chains of 225, each on one clock | `make scan-check` |
| DRC, LVS | no class of error beyond a stock block's | pass at every level | `make signoff-LEVEL` |

## Open items

Every miss stands in `signoff/pending` with its figure and cause:

- **Idle power.** 16.23% with every `rx_losN` high and 15.85% disabled, against 15%. The idle power is unchanged (7.67 mW), but full load fell from 51.38 to 47.27 mW with the partitions' fixed-depth clock trees. Almost all of the idle power is the top's never-gated `clk` branch and its register file (`idle_power`, `runs/partition_trees.rst`). A trial with a clock gate in each of the register file's counters read 12.09% and 11.69% and signed off at every level, but it missed core insertion in flat timing (377.4 ps against 350 ps), so it is not on main (`runs/counter_gating_trial.rst`).
- **Minimum budgets of the partition ports.** The hop from lane 2 to the crossbar reads -16.4 ps against 0, because the top's wiring there is 1.0 ps and lane 2's mean clock at FF is 17.4 ps ahead of the crossbar's. The SerDes inputs of every lane read -8.6 ps at the pin, because the top's `rx_clkN` buffer delays the clock more than the data. Flat hold is clean (+6.2 ps), and these budgets were set after the layout was made, so the next layout needs a larger lane output minimum and a SerDes input minimum of -10 ps (`flat_min_budgets`, design plan, Partition budgets). In the same trial a 60 ps lane output minimum and a -25 ps SerDes input minimum met every minimum budget.
- **Thin slack.** The lane's sign-off hold slack is +0.5 ps, and the crossbar ends at +2.5 ps of setup and of hold (`runs/counting_faults.rst`).
- **SRAM power in the lane limits.** The locked limits add 2 mW to each SRAM on top of its view's own power, where the requirements count 2 mW per SRAM. IR passes either way (`limit_sram_power`, a possible misstatement in the limits).
- **Partition views.** The partitions' Liberty views omit the 5% derates, so the top's timing through them reads up to 55.4 ps more setup slack than flat timing in the hand-off of ac496f8 (157.5 ps on `rx_rst_nN`, whose paths the SDC bounds by a maximum delay alone), and they carry no arcs at the scan pins. Flat timing is the reference (doc/integration.rst, Partition views).
- **Bench weaknesses.** The `STATUS` check of `lane_los` reads every other cycle, so it sees a one-cycle running state about half the time per attempt. The bench runs at slice widths 32, 40 and 48, and the other accepted widths are not run (`doc/verification.rst`).
- **Scan check.** The chain report is traced from the same final database as the netlist, so a reordering within a closed chain would not be seen, and routing opens are left to sign-off's routing and LVS checks.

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
    make own-checks            # four-state reset, scan shift, SLVT share, channel widths, flat timing, idle power, slice widths
    make slice-widths          # the bench on copies of the RTL at slice widths 40 and 48, and with a fault at 48
    make hold-buffers          # hold buffers of each level by endpoint class
    make tree-probe            # partition core clock insertion, builder's tree against a fixed-depth tree
    make layout-pictures       # runs/LEVEL_layout.png from each GDS
    make -j2 handoff           # views for chip integration in build/handoff/LEVEL/
    make pin-orders            # doc/pins/LEVEL.csv from each final DEF
    make flat-excerpt          # runs/otlrx_flat_timing.txt, a short excerpt of the hand-off's flat timing report
    make model                 # Murphi models of the deskew protocol (about 3 minutes, outside CI)

The test command, which `.ci/run` calls, is

    make ci

It runs the model tests, the sign-off bench with coverage and mutants (`signoff run signoff/otlrx.toml --only lock,design,bench,coverage,mutants`), the bench at slice widths 40 and 48, both partitions through placement with their floorplan checks, and the early constraint check of all three levels. Runs use 4 threads, and the top's physical stages 8, so results repeat. `build/` may be a link to a cache folder; `make` rebuilds every result from the committed files.
