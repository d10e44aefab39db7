# douc-otlrx

douc-otlrx is the receive side of one 100G OTN port: it takes an OTU4 signal as OTL4.4 on four SerDes lanes, finds frame alignment on each of the 20 logical lanes, removes up to 400 ns of skew between them in 20 two-port SRAMs, puts the lanes back in order through a 20 x 20 crossbar, and hands the rebuilt OTU4 stream to the FEC decoder as 128-bit words at 1.125 GHz. It is built in ASAP7 as a top level (`otlrx`) with two hardened partition types, `otl_lane` (placed four times) and `otl_xbar` (once), and is configured over a 32-bit management packet stream.

![otlrx after routing](runs/otlrx_layout.png)

The four lanes sit along the south edge, the crossbar in the north-east corner next to the output pins, and the top's own logic in the north band (routed top, `runs/first_full_pass.rst`).

The design is **not signed off**. Every level has been taken to GDS and judged by a whole `signoff run` in both modes, and each ends in SIGNOFF OPEN: every check that fails is on the pending list. The crossbar misses only slew in its scan enable tree; the lane also one shift-mode hold path and IR drop at an SRAM; the top its unbuffered ports and scan nets, shift-mode hold and the shift budget of its SerDes inputs, IR drop, and the levels check that waits for both partitions to pass. The mutant bar is still open. Every miss is listed below and in `signoff/pending`. The RTL is frozen (`doc/plan.rst`, RTL freeze).

## Targets and results

Figures from the first full pass (`runs/first_full_pass.rst`), each with the run that made it. Timing is at SS (0.63 V, 100 C) and FF with 5% derates and the locked uncertainty, on extracted parasitics. The SRAM has a typical-only model, so every figure through an SRAM path, and every power and IR figure, is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Line rate, sustained workload with 400 ns of skew | at least 111.8 Gb/s | 111.85 Gb/s, every frame bit-exact | `signoff run signoff/otlrx.toml`, run `test=workload` |
| Core clock, sign-off setup slack | 888.9 ps, slack at least 0 | lane +22.7 ps, crossbar +14.4 ps, top +48.2 ps | `make signoff-LEVEL` |
| Hold slack, both modes | at least 0 | lane -1.7 ps (shift, FF, one scan input), crossbar +6.8 ps, top -276.2 ps (shift, `rx_losN` into its synchroniser) | `make signoff-LEVEL` |
| Flat timing across the hierarchy | slack at least 0 | func: setup +39 ps, hold +7 ps; shift: hold -119.2 ps (195 rx_clk to clk D inputs) | `python3 tests/flat/run.py` |
| Core skew across the hierarchy (DR-10) | at most 100 ps | 48.3 ps at SS | `python3 tests/flat/run.py` |
| Core insertion (DR-10) | at most 350 ps at SS | 376.3 ps (missed) | `python3 tests/flat/run.py` |
| Partition budgets, all four lane placements | every port within budget | all functional ports; three scan ports in func mode over by up to 72.7 ps | `python3 tests/flat/run.py` |
| Slew, capacitance, port buffers | Liberty and SDC limits | lane and crossbar: scan_en tree up to 228 ps of slew; top: 339 ps at `scan_out[5]`, 352 unbuffered ports | `make signoff-LEVEL` |
| Static IR drop | 1% partitions, 2% top | lane 1.78% (missed), crossbar 0.42%, top 3.59% (missed) | `make signoff-LEVEL` |
| Idle standard-cell power at TT | at most 15% of full load | 14.79% with all `rx_losN` high, 14.37% disabled (51.3 mW full load) | `python3 tests/power/run.py` |
| Testbench, ten runs on the RTL | every run passes | all pass | `signoff run signoff/otlrx.toml --only bench` |
| Coverage | 90% of lines and branches | 99.76% of lines, 99.69% of branches | `make ci-bench` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 22 of 30 (open), 15 of 20 | `make ci-bench` |
| Control outputs known after reset, four-state | no X or Z | none in 1,200 cycles, from power-up with all `rx_losN` high | `make xcheck` |
| Latency, buffer read to first output word | at most 6 cycles | 6 cycles at `SLICE_WIDTH` 32 (RTL assertion in `otlrx`) | every bench run |
| Die outline | about twice as wide as tall | 329.184 x 168.480 um (1.95:1) | `make floorplan-otlrx` |
| Plain channels between partitions | at most 12 um | 1.7 um between lanes, 8.5 um to the crossbar | `python3 tests/channels.py` |
| SLVT share | at most 35% | under 0.1% | `python3 tests/vt_share.py` |
| Scan chains | at most 250 flops | 12 lane chains, 18 crossbar, 12 top, none over 250 | `python3 tests/scan/run.py` |
| DRC, LVS | no class of error beyond a stock block's | pass at every level | `make signoff-LEVEL` |

## Open items

Every miss stands in `signoff/pending` with its figure and cause:

- Mutants: 22 of 30 caught (bar 26).
- Slew on the `scan_en` trees of both partitions: the flow repairs slew with `scan_en` held at 0 by case analysis.
- Lane: one shift-mode hold path from an unbuffered scan input (-1.7 ps at FF), and 1.78% of IR drop at an SRAM.
- Top: unbuffered ports, and partition scan outputs kept as single wires to the die pins (slew, 1.2 to 4.6 ps of output hold in shift mode).
- Shift mode: SerDes inputs into the top's loss-of-signal synchroniser, and rx_clk to clk paths inside the lanes in flat timing, miss hold on D inputs that capture nothing while `scan_en` is 1. The shift SerDes budget at the top reads against a mean clock arrival that the top has no register for.
- Flat timing: 376.3 ps of core insertion against 350 ps, and three scan port budgets in func mode.
- IR drop: lane 1.78% against 1%, top 3.59% against 2%.
- Levels: neither partition has passed a whole run at its own level (both end OPEN), so the top's levels check stays open.
- `make signoff` has not yet been run in one go from a clean checkout (about three hours at 4 threads). Each level was built by the same make targets from the committed scripts and judged by `make signoff-LEVEL` with `--record`.

## Documents

- `doc/plan.rst`: the specification of the design, its floorplan, clocking, resets, idle sequence and the derivation of its sizes.
- `doc/interface.rst`: ports, registers and management packets, complete enough to verify from.
- `doc/deskew.rst`: the deskew protocol and what its Murphi models checked.
- `doc/design_review.rst`: faults found in the plan, their fixes and what covers them.
- `doc/test_plan.rst` and `doc/verification.rst`: the bench runs and the project's own checks.
- `doc/integration.rst`: what chip integration needs: abutment, pins, clocks, supplies, resets, idle, scan and constraints.
- `doc/pins/LEVEL.csv`: the pin order of each level, generated from its final DEF by `make pin-orders`.

## Tools

The project needs the `signoff` command installed on the machine (the project's sign-off), OpenROAD, OpenSTA, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout, Python 3 with numpy and pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs Debian's `rumur`.

## Use

    make synth                 # all three levels, build/LEVEL/1_synth.v
    make place-otlrx           # floorplan, power grid and placement of every level, with the partition abstracts
    make gds-otlrx             # clock trees, routing, ECO, final views and GDS of every level, partitions first
    make eco-LEVEL             # the ECO stage alone: repairs on the routed database, func then shift
    make signoff               # every level rebuilt to GDS and judged by signoff, then the own checks
    make own-checks            # four-state reset, scan shift, SLVT share, channel widths, flat timing, idle power
    make layout-pictures       # runs/LEVEL_layout.png from each GDS
    make -j2 handoff           # views for chip integration in build/handoff/LEVEL/
    make pin-orders            # doc/pins/LEVEL.csv from each final DEF
    make model                 # Murphi models of the deskew protocol (about 3 minutes, outside CI)

The test command, which `.ci/run` calls, is

    make ci

It runs the model tests, the sign-off bench with coverage and mutants (`signoff run signoff/otlrx.toml --only lock,design,bench,coverage,mutants`), the lane partition through placement with its floorplan check, and the early constraint check of all three levels. Runs use 4 threads, so results repeat. `build/` may be a link to a cache folder; `make` rebuilds every result from the committed files.
