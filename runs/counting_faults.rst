Counting faults and a clean rebuild
===================================

Two counting faults were found in the RTL, and two checks were weaker than the requirements ask. The RTL had been laid out before, but no database of that layout was kept on the build machine, so the mends went in as a new run from a clean checkout rather than as an ECO. Every figure is at SS with the SDC's 5% derates unless it says FF.

What changed
------------

- **Loss of signal** (``rtl/otlrx.sv``). The top took ``rx_losN`` through its own two-flop synchronizer and masked ``IN_FRAME`` with it, while the lane's report of the same loss came through ``rx_clkN``, a second synchronizer, the aligner and the top's status register some cycles later. A pulse of one or two ``rx_clkN`` cycles left the mask before the lane's report fell, so ``IN_FRAME`` fell twice and ``OOF_EVENTS`` counted 2. The mask now holds from the top's copy until the lane reports the stream out of frame, for any pulse width and any ``rx_clkN`` period.
- **Entry to running** (``rtl/otl_deskew.sv``). The controller moved from fill to running one cycle before the first row could start, and an overrun flag that rose in that cycle took it out of running with a loss of alignment and no row. The first row now starts in the cycle that enters running, so running always holds a row, and a failed attempt counts in ``OVERRUNS`` alone.
- **Lane output minimum** (``flow/sdc/otl_lane_func.sdc``, ``otl_lane_shift.sdc``, ``signoff/otl_lane.toml``). Every lane output must leave at least 30 ps after the lane's mean clock, so that the hop to the crossbar's 30 ps input minimum can add up. The lane's sign-off checks it.
- **Bench** (``tb/otlrx_tb.sv``). ``los_sweep`` makes its first two pulses one and two ``rx_clkN`` cycles long and reads ``IN_FRAME`` back to back around every pulse. ``lane_los`` sets a skew at which the lead overruns one cycle after the last stream fills, and bounds ``LOSS_OF_ALIGNMENT`` by the periods of running that left rows.
- **Scan check** (``tests/scan``). It now reads each level's final database and traces the chain report from it, instead of the placed database and the stitch report.
- **Flat timing** (``tests/flat``). It now judges the top's share of every minimum budget at FF (verification notes, Flat timing).

The new bench checks against the old RTL
----------------------------------------

Both checks fail on the RTL of commit 43337e3 with the new bench, and the other nine runs pass there::

   BENCH FAIL lane_los at 126.067 us: LOSS_OF_ALIGNMENT reads 6, but rows left the port in 1 periods of running, of which 1 ended
   BENCH FAIL los_sweep at 51.374 us: IN_FRAME reads 000fffff 7 cycles after rx_los2 rose: the lane's streams are back in frame after falling, with no FAS confirmed

The second half of the sweep fails the same way 8 cycles after the pulse. On commit ac496f8 all twelve runs pass. ``signoff run signoff/otlrx.toml --only design,bench,coverage,mutants`` on it gave 99.77% of lines and 99.71% of branches, and 27 of 30 and 18 of 20 mutants caught, as before. The survivors are those answered in the test plan.

The clean build
---------------

``make signoff`` ran from an empty folder on a clean clone of commit ac496f8, at 4 threads a partition and 8 at the top, with no HOME. It took about 3 hours 15 minutes to the end of the own checks. ``make signoff`` then ran again at commit da6b2f9, whose bench, sign-off configurations and own checks are newer and whose layout inputs are the same, so no stage was rebuilt. Its figures are those below.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``otl_lane``
     - ``otl_xbar``
     - ``otlrx``
   * - ECO func, after (SS setup, FF hold)
     - +5.7 ps, +4.1 ps
     - +2.2 ps, +5.7 ps
     - +42.5 ps, +12.1 ps
   * - ECO shift, after (SS hold, FF hold)
     - +7.3 ps, +0.5 ps
     - +11.8 ps, -2.0 ps
     - +33.5 ps, +11.2 ps
   * - Last-route stage
     - 3 SLVT swaps
     - 54 SLVT swaps, no buffer
     - nothing to mend
   * - Final (SS setup, FF hold)
     - +27.4 ps, +6.2 ps
     - +8.2 ps, +7.6 ps
     - +34.9 ps, +11.2 ps

The crossbar's -2.0 ps after its shift session is on ``scan_in[15]`` into the first flop of its chain. That session reads the SDC before its final route, so the ports keep the reference pin of the earlier routing, whose arrival then moved. Read afresh on the same database and parasitics, with the shift SDC and ``scan_en`` free, the same path has +2.5 ps.

Sign-off and own checks
-----------------------

.. list-table::
   :header-rows: 1

   * - Level or check
     - Result
   * - ``otl_lane``
     - SIGNOFF PASS, 27 passed: setup +15.3 ps, hold +0.5 ps, 47.4 mW, drop 0.46% (power and drop are estimates)
   * - ``otl_xbar``
     - SIGNOFF PASS, 26 passed: setup +2.5 ps, hold +2.5 ps, 11.4 mW, drop 0.53%
   * - ``otlrx``
     - SIGNOFF PASS, 29 passed: setup +34.9 ps, hold +11.2 ps, 208.6 mW, drop 1.50% (estimates), worst slew 166.9 ps at the ``u_lane0/clk`` pin. Mutants 27 of 30 and 18 of 20.
   * - Flat timing
     - FLAT FAIL, 6 misses, all minimum budgets at FF. Setup +12.5 ps (func SS) and +84.8 ps (shift SS), hold +6.2 ps at FF in both modes. Core skew 55.3 ps and insertion 343.7 ps at SS, both within their limits, insertion for the first time in a full run. Every maximum budget holds, the smallest margin 24.9 ps on the crossbar's ``out_*``.
   * - Idle power
     - POWER FAIL, 2 misses: 16.23% with every ``rx_losN`` high and 15.85% disabled, of 47.27 mW (estimates)
   * - Scan shift
     - SCAN PASS at every level on the final databases: 12 lane chains of 193 to 200 flops, 18 crossbar chains of 235, 12 top chains of 225, each on one clock. The cut and mixed-clock cases failed as intended.
   * - Four-state reset, SLVT share, channels
     - pass; SLVT 0.4% of the assembled design (365 of 99,686 cells), 0.9% in the crossbar

Core insertion had missed by 0.6 ps in the working build of commit fc2558e, whose stages came from several earlier builds. In this clean build the latest register is at 343.7 ps, with the same flow and the BUFx24 at the far lanes' trunk driver.

The minimum budgets
-------------------

At FF the mean clocks of the partitions' registers are 196.8, 171.7, 173.0 and 195.0 ps for lanes 0 to 3 and 190.4 ps for the crossbar. The top's wiring from lane 2's slice pins to the crossbar is 1.0 ps, so its share of that hop is 1.0 + 173.0 - 190.4 = -16.4 ps against 0. Lanes 0, 1 and 3 keep 59.6, 7.4 and 5.1 ps. The SerDes inputs reach each lane's pin at 19.2 ps and ``rx_clkN`` at 27.8 ps, which misses the lane's 0 ps minimum at the pin by 8.6 ps. The lane's core scan inputs were first judged against the sign-off configuration's 0 ps, while the lane's shift SDC gives them -60 ps. The configuration now gives -60 ps too, and lane 0's scan inputs keep 55 ps.

The hop itself holds: its worst lane 2 bit has 49.6 ps of flat hold slack, because the lane's outputs leave well after their minimum and the crossbar carries hold buffers on its inputs. The budgets were set after this layout was made, so the misses stay listed (``flat_min_budgets``). A lane output minimum of at least 50 ps, or a crossbar input minimum of at most 13 ps, and a SerDes input minimum of -10 ps at the lane pin would make them add up in the next layout.

Not run
-------

The release bars (``--release``) were not run on this build. ``make -j2 handoff`` at commit da6b2f9 stopped in its flat sessions and its view comparison, which read the flat check's script without the new minimum-budget switch (``can't read "measure_minimums"``). Commit d342391 sets it off there, and ``make -j2 handoff`` at that commit then wrote the hand-off views of this build (186 view rows compared with flat timing, 228 over 5 ps, no one-sided pin). ``make flat-excerpt`` wrote ``runs/otlrx_flat_timing.txt`` from it.

The build repeated
------------------

The databases of this build were no longer on the build machine when the integration notes were brought up to it, so ``make signoff`` and then ``make -j2 handoff`` ran again from an empty folder on a clean clone of commit ed7663e, whose layout inputs are those of ac496f8, at the same thread counts. Every figure above came out the same, and so did the pin tables and ``runs/otlrx_flat_timing.txt``. The hand-off figures that the integration notes take from this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Mean ``clk`` arrival at the top's own registers
     - 291.0, 215.0 and 172.3 ps at SS, TT and FF
     - clocks check of ``make signoff-otlrx``
   * - Static drop of the top, ``VDD`` and ``VSS``
     - 1.34% (9.4 mV) and 1.50% (10.5 mV) at ``u_lane2``
     - ir check of ``make signoff-otlrx``
   * - Static drop of the lane and the crossbar, ``VDD`` and ``VSS``
     - 0.46% and 0.44%, 0.53% and 0.34%
     - ir checks of the partitions' sign-off
   * - Clock tree arcs of ``otlrx_SS.lib``
     - 63 to 291 ps on ``clk``, 22 to 26 ps on ``rx_clkN``
     - ``make handoff``
   * - Largest hold requirement at a ring input
     - 173.2 ps at SS and 115.6 ps at FF, at ``mgmt_out_ready``
     - ``make handoff``
   * - Views against flat, largest difference
     - 55.4 ps of setup at SS, 24.0 ps of hold at SS, 12.4 ps at FF, leaving out ``rx_rst_nN``
     - ``otlrx_views_against_flat.rpt``

In the rising edge the clock tree arcs of the SS view give a maximum (63.2 ps) under the minimum (72.4 ps), and at FF the maximum is 43 to 44 ps, far under the 172.3 ps mean arrival. The arcs are written by OpenSTA's ``write_timing_model`` and are not read by the flow or sign-off, so they are left as written, and the integration notes give the table of arrivals instead.
