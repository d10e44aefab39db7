Counter clock gates and wider lane minimums, a trial
=====================================================

The clean build of commit ac496f8 misses two of the project's own checks: idle power (16.23% and 15.85% of full load, against 15%) and six of the partitions' minimum budgets in flat timing. We tried one change for each, together, in a build from an empty folder on a branch. It did not become the build that is handed off. The first build's top failed sign-off on its clock trunk, and a second build with a new trunk signed off at every level but missed core insertion. Nothing of it is on main. This record gives what the two builds showed.

What was tried
--------------

- **Counter clock gates** (``rtl/otl_counter.sv``, ``rtl/otl_regs.sv``). Each of the register file's 71 event counters got an ``otl_clock_gate``, enabled by the counter's event, its clear or the reset, with ``scan_en`` on the gate's scan enable. A count changes only in such a cycle, so the counters behave exactly as before. The idle power report of ac496f8 gives the reason: the top's never-gated ``clk`` branch and register file draw 6.88 mW of the 7.67 mW in idle, and 1,154 of the top's 2,700 flops are counter bits that change only on an event or a read.
- **Lane minimums** (lane SDCs and sign-off configuration). Every lane output leaves at least 60 ps after the lane's mean clock instead of 30 ps, so that the top's share of the hop to the crossbar may go down to -30 ps, and the SerDes inputs may arrive 25 ps ahead of ``rx_clk`` at the lane pin instead of 0 ps.
- **ECO func session** (``flow/eco.tcl``). The lane's func ECO then stopped on its own SPEF (``STA-1670``, a net with an empty connection list). Repair had inserted buffers and legalization had moved cells, and one routed net's wires reached none of its pins. The session now takes the wires off every net it touched, which the shift session routes again, and removes nets left without a pin.

The bench passed all 19 items on the gated RTL. ``signoff run signoff/otlrx.toml --only lock,design,bench,coverage,mutants`` gave 99.77% of lines and 99.71% of branches, and 27 of 30 and 18 of 20 mutants caught, with the same five survivors as on ac496f8.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - ac496f8
     - Trial
   * - ``otl_lane`` sign-off
     - PASS, setup +15.3 ps, hold +0.5 ps, cell area 1,923 um2
     - PASS, setup +1.7 ps, hold +1.3 ps, cell area 1,977 um2
   * - ``otl_xbar`` sign-off
     - PASS, setup +2.5 ps, hold +2.5 ps
     - PASS, setup +2.4 ps, hold +2.2 ps
   * - ``otlrx`` sign-off
     - PASS
     - FAIL in slack, clocks and electrical
   * - Idle power, ``idle_los`` and ``idle_enable`` (estimates)
     - 16.23% and 15.85% of 47.27 mW
     - 11.99% and 11.59% of 45.31 mW, POWER PASS
   * - Top's own cells in ``idle_los``
     - 6.88 mW
     - 4.53 mW
   * - Top's share of the SerDes minimum, worst lane
     - -8.6 ps against 0 ps
     - -8.6 ps against -25 ps (16.4 ps to spare)
   * - Top's share of the hop from lane 2 to the crossbar
     - -16.4 ps against 0 ps
     - -15.8 ps against -30 ps (14.2 ps to spare)

The gates took the top's idle power down by 2.35 mW and its full-load power by 2.28 mW, so the ratio fell by about four points. With the wider minimums the lane kept 14 ps less setup at sign-off and grew by 54 um2 of cells. Its route stage read -15.4 ps of setup after repair against +10.3 ps on ac496f8, on the outputs (``slice_data``), and the last-route stage's SLVT swaps brought it back.

Why the top failed
------------------

With 71 more clock gates the tree builder laid out its trunk differently, and its first trunk driver, which feeds lanes 0 and 3 once ``flow/top_trunk.tcl`` has taken their pins up past the builder's buffers, no longer sat under the ``clk`` pin (x 117.8 um against 164.6 um on ac496f8, the pin at 164.6 um). Lane 3's pin came at 257 ps at placement, and after routing its slew was 291 ps against 200 ps. The last-route stage then widened that trunk buffer to SLVT and split its loads, which moved every clock behind it after hold had been repaired::

   eco vt before slack (ps): SS setup 46.3 hold 32.2, FF setup 185.5 hold 7.9
   eco vt: clkbuf_0_clk BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_SL for slew
   eco vt after slack (ps): SS setup 56.2 hold 30.5, FF setup 185.5 hold -5.6

Sign-off of the top found 42 hold misses at FF (worst -5.6 ps, into the counter flops, whose clock now comes through a gate), lane 3's clock pin at 378 ps of slew, and the management port registers 50.3 ps from the mean clock arrival of the top's registers, against 44.4 ps. Flat timing gave 469.5 ps of core insertion and 178.1 ps of skew, and lane 3's ``gate_en`` and ``rst_n`` minimums missed by 34.0 and 18.3 ps, all from lane 3's late clock.

Second build: every block fed from the port
-------------------------------------------

``flow/top_trunk.tcl`` then gave lanes 0 and 3 a branch of their own from the port as well, as the crossbar and lanes 1 and 2 already had. That is 193 um of wire from the root buffer at the port to the pin buffer beside each far lane. The partitions were reused, and the top was laid out again from its clock tree.

.. list-table::
   :header-rows: 1

   * - Check
     - ac496f8
     - Second build
   * - ``otlrx`` sign-off
     - PASS, setup +34.9 ps, hold +11.2 ps, 208.6 mW
     - PASS (29), setup +30.8 ps, hold +6.9 ps, 206.5 mW (estimate)
   * - Port registers from the mean ``clk`` arrival at SS
     - 9.0 ps, mean 291.0 ps
     - 10.1 ps, mean 308.1 ps
   * - Flat timing
     - 6 misses, all minimum budgets
     - 1 miss: core insertion 377.4 ps at SS against 350 ps, at a register of lane 3
   * - Flat setup (func SS) and hold (FF)
     - +12.5 ps, +6.2 ps
     - +22.7 ps, +2.1 ps
   * - Core skew at SS
     - 55.3 ps
     - 81.0 ps
   * - Idle power (estimates)
     - 16.23% and 15.85% of 47.27 mW
     - 12.09% and 11.69% of 45.27 mW, POWER PASS
   * - Every minimum budget
     - 6 misses
     - met; smallest margins 10.7 ps (lane 2 to the crossbar) and 7.4 ps (crossbar ``rst_n``)

The scan check, the four-state reset check, the SLVT share (1.4% of the assembled design) and the channel check passed as well. At FF the far lanes' mean clocks are 203.9 and 217.0 ps, against 175.3 and 176.1 ps for lanes 1 and 2 and 196.6 ps for the crossbar. Lane 3's pin comes 134.8 ps after the port, 43 ps later than lane 2's, and its latest register sets the insertion. The 193 um leaf nets from the port are slower than the builder's trunk was at lane 3 in ac496f8.

Still open
----------

The far lanes need a faster branch, for example a repeater halfway along each 193 um net or the root buffer moved towards them, to bring lane 3's latest register about 30 ps earlier. Flat hold at FF (+2.1 ps) and the lane's setup at sign-off (+1.7 ps) are thin in this trial.
