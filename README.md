# douc-otlrx

douc-otlrx is the receive side of one 100G OTN port: it takes an OTU4 signal as OTL4.4 on four SerDes lanes, finds frame alignment on each of the 20 logical lanes, removes up to 400 ns of skew between them in 20 two-port SRAMs, puts the lanes back in order through a 20 x 20 crossbar, and hands the rebuilt OTU4 stream to the FEC decoder as 128-bit words at 1.125 GHz. It is built in ASAP7 as a top level (`otlrx`) with two hardened partition types, `otl_lane` (placed four times) and `otl_xbar` (once), and is configured over a 32-bit management packet stream.

![otlrx after placement](runs/otlrx_placed.png)

The four lanes sit along the south edge, the crossbar in the north-east corner next to the output pins, and the top's own logic in the north band (first placement, `runs/first_placement.rst`).

The design is **not signed off**. It has been taken through placement at every level; clock trees, routing, GDS and the whole sign-off run are the next work.

## Targets and results

Figures from commits 9cc21a3 to the README's own commit, each with the run that made it. Timing is at SS (0.63 V, 100 C) with 5% derates and the locked uncertainty, ideal clocks, after placement. The SRAM has a typical-only model, so every figure through an SRAM path is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Line rate, sustained workload with 400 ns of skew | at least 111.8 Gb/s | 111.85 Gb/s, every frame bit-exact | `signoff run signoff/otlrx.toml --only bench`, run `test=workload` |
| Core clock | 888.9 ps | worst slack after placement: lane +20.5 ps, crossbar +162.8 ps, top +27.7 ps | `make place-otlrx` at f4b79b8, `runs/index.rst` |
| Testbench, seven runs on the RTL | every run passes | all pass, 35 s of simulation in all | `signoff run signoff/otlrx.toml --only bench` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 22 of 30 (open, in `signoff/pending`), 15 of 20 | `make ci` |
| Control outputs known after reset, four-state | no X or Z | none in 1,200 cycles, from power-up with all `rx_losN` high | `make xcheck` |
| Latency, buffer read to first output word | at most 6 cycles | 6 cycles at `SLICE_WIDTH` 32 (RTL assertion in `otlrx`) | every bench run |
| Cells, lane with 5 SRAMs | planned 19,000 | 11,719 | `make synth-otl_lane` |
| Cells, crossbar | planned 21,000 | 22,308 at width 32 | `make synth-otl_xbar` |
| Cells, top's own logic | planned 11,000 | 14,675 with the deskew controller | `make synth-otlrx` |
| Lane utilization at start | 54% | 54.2% (80.352 x 97.200 um) | `make floorplan-otl_lane` |
| Crossbar utilization at start | 50% | 50.0% (110.592 x 60.480 um) | `make floorplan-otl_xbar` |
| Die outline | about twice as wide as tall | 329.184 x 164.160 um (2.005:1) | `make floorplan-otlrx` |
| Plain channels between partitions | at most 12 um | 1.7 um between lanes, 4.2 um to the crossbar | `python3 tests/channels.py` |
| SLVT share | at most 35% | 0.04% after placement | `python3 tests/vt_share.py` |
| Scan chains | at most 250 flops | 12 lane chains (193 max), 18 crossbar (235 max), 12 top (217 max) | `python3 tests/scan/run.py` |
| Static IR drop | 1% partitions, 2% top | lane 0.71%, crossbar 0.40%, top 1.13% (flow estimate, default activity) | `make place-otlrx` |
| Core skew across the hierarchy | at most 100 ps | not measured yet (no clock tree) | |
| Idle standard-cell power | at most 15% of full load | not measured yet | |

What is closed and open stands in `signoff/pending`, the run records in `runs/`, and the verification scripts in `doc/verification.rst`.

## Documents

- `doc/plan.rst`: the specification of the design, its floorplan, clocking, resets, idle sequence and the derivation of its sizes.
- `doc/interface.rst`: ports, registers and management packets, complete enough to verify from.
- `doc/deskew.rst`: the deskew protocol and what its Murphi models checked.
- `doc/design_review.rst`: faults found in the plan, their fixes and what covers them.
- `doc/test_plan.rst` and `doc/verification.rst`: the bench runs and the project's own checks.

## Tools

The project needs the `signoff` command installed on the machine (the project's sign-off), OpenROAD, OpenSTA, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout, Python 3 with numpy and pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs Debian's `rumur`.

## Use

    make synth                 # all three levels, build/LEVEL/1_synth.v
    make place-otlrx           # floorplan, power grid and placement of every level, with the partition abstracts
    make own-checks            # four-state reset, scan shift, SLVT share, channel widths
    make model                 # Murphi models of the deskew protocol (about 3 minutes, outside CI)

The test command, which `.ci/run` calls, is

    make ci

It runs the model tests, the sign-off bench with mutants (`signoff run signoff/otlrx.toml --only lock,design,bench,mutants`), the lane partition through placement with its floorplan check, and the early constraint check of all three levels. Runs use 4 threads, so results repeat. `build/` may be a link to a cache folder; `make` rebuilds every result from the committed files.
