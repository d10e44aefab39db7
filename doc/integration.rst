Integration of otlrx
====================

otlrx is a hard block in ASAP7 that receives one OTU4 signal as OTL4.4 from the SerDes on four lanes and delivers the rebuilt stream to the FEC decoder as 128-bit words at 1.125 GHz. It is configured over the management ring. The block is 329.184 x 168.480 um and holds four copies of the lane partition (``otl_lane``, ``u_lane0`` to ``u_lane3``) and one crossbar partition (``otl_xbar``, ``u_xbar``). The chip takes ``otlrx`` as one block. The partitions come with it because its netlist and GDS instantiate them.

Behaviour at the ports is defined in the interface specification, and the sizes and budgets are derived in the design plan. These notes give what the chip needs on top of that.

Hand-off views
--------------

``make handoff`` writes every view from the final databases into ``build/handoff/LEVEL/``, for ``otlrx``, ``otl_lane`` and ``otl_xbar``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout (``otlrx.gds`` has both partitions merged in)
   * - ``LEVEL.lef``
     - abstract, with pins and full obstructions
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing model, one corner a file
   * - ``LEVEL.v``
     - final netlist, without taps and fillers
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - parasitics
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode
   * - ``LEVEL_pins.csv``
     - pin table
   * - ``otlrx_flat_timing.rpt``
     - flat timing of the assembled design in both modes at SS and FF: slack by path group, clock skew and insertion, and the worst paths
   * - ``otlrx_views_against_flat.rpt``
     - worst slack through every partition pin in func at SS and FF, with the partitions as their views and flat, and the port groups that differ by more than 5 ps (Partition views)

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). The kit has one set of extraction rules, so the three SPEF files of a level are the same extraction. Each Liberty view is written in a session of its own corner from the func constraints without the port driving cell, and the view of ``otlrx`` reads its partitions' views of the same corner. The constraints are written by the timer from the files of the flow, with every port delay resolved to the register clock pin nearest the mean clock arrival, so they need nothing from the build machine.

The committed pin tables ``doc/pins/LEVEL.csv`` are made by ``make pin-orders``. They hold the tables of the clean build of commit ac496f8, which is handed off. Its pins stand where the release run (commit f9830bc) put them.

The SRAM (``fakeregfile_64x64``, 20 instances) has no layout in the kit and is an empty cell in every GDS. The chip merge must supply its layout.

Outline and pins
----------------

The outline is fixed at 329.184 x 168.480 um. The LEF obstructs M1 to M9 over the whole outline, so nothing is routed across the block, and the supply is reached through the M9 pin straps. Signal pins are 0.024 x 0.192 um on M5 on the north and south edges, and 0.192 um deep on M4 and M6, alternating, on the east and west edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Abuts
     - Pins, in order
   * - south
     - SerDes PHY
     - lanes 0 to 3 from west to east, each as ``rx_dataN[39]`` to ``rx_dataN[0]``, ``rx_validN``, ``rx_losN``, ``rx_rst_nN``, ``rx_clkN``
   * - east
     - FEC decoder
     - from south to north ``out_data[0]`` to ``out_data[127]``, ``out_valid``, ``out_sof``
   * - north
     - management ring, core clock and reset
     - from west to east ``rst_n``, ``mgmt_in_data[0]`` to ``[31]``, ``mgmt_in_last``, ``mgmt_in_ready``, ``mgmt_in_valid``, ``clk``, ``mgmt_out_data[0]`` to ``[31]``, ``mgmt_out_last``, ``mgmt_out_ready``, ``mgmt_out_valid``
   * - west
     - scan access
     - from south to north ``scan_en``, ``scan_in[0]`` to ``[77]``, ``scan_out[0]`` to ``[77]``

The SerDes pins of lane N lie under partition ``u_laneN``, so the PHY's lane N belongs below that span. The pin tables give every pin with its side, layer, order along the side and the centre of its shape. Order counts from the west on the north and south edges and from the south on the east and west edges. Supply straps have the side ``area``.

Pin spans, centres in um (``make pin-orders``):

.. list-table::
   :header-rows: 1

   * - Pins
     - Span
   * - ``rx_data0`` to ``rx_clk0``
     - x 31.164 to 51.804
   * - ``rx_data1`` to ``rx_clk1``
     - x 113.244 to 133.884
   * - ``rx_data2`` to ``rx_clk2``
     - x 195.324 to 215.964
   * - ``rx_data3`` to ``rx_clk3``
     - x 277.404 to 298.044
   * - ``out_data[0]`` to ``out_sof``
     - y 109.020 to 166.864
   * - ``rst_n`` to ``mgmt_out_valid``
     - x 125.148 to 204.012
   * - ``scan_en`` to ``scan_out[77]``
     - y 107.676 to 168.012

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period in func
     - Period in shift
     - Loads
   * - ``clk``
     - north, x 164.604 um
     - 888.9 ps
     - 10 ns
     - every register but the lane input side
   * - ``rx_clk0`` to ``rx_clk3``
     - south, at the east end of each lane's pins
     - 1430.6 ps
     - 10 ns
     - lane input register, FIFO write side, receive reset and gate-enable synchronizers

The five clocks are asynchronous to each other in func. Every clock must keep running at its pin, in idle and during reset, with one exception. ``rx_clkN`` may stop once ``rx_rst_nN`` has been low for 3 ``rx_clkN`` cycles. The reset acts only on ``rx_clkN`` edges.

The port delays of the management and output streams count from the mean arrival of ``clk`` at the top's own registers. The chip's tree should therefore treat the ``clk`` pin as a sink with that arrival as its insertion, so that the ring and the FEC decoder are clocked with the block's registers. The SerDes inputs count from ``rx_clkN`` at the pin, because the PHY forwards that clock with its data, and need no insertion from the chip.

Clock arrival of the build that is handed off, the clean build of commit ac496f8 (``runs/counting_faults.rst``), from the clock pin to the registers:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Run
   * - ``clk``, mean arrival at the top's own registers (insertion to present)
     - 291.0 ps
     - 215.0 ps
     - 172.3 ps
     - ``make signoff-otlrx``
   * - ``clk``, latest arrival at any flop or SRAM of the assembled design
     - 343.7 ps
     -
     - 224.3 ps
     - ``python3 tests/flat/run.py``
   * - ``clk``, skew over the flops of the assembled design
     - 55.3 ps
     -
     - 52.4 ps
     - ``python3 tests/flat/run.py``
   * - ``rx_clkN``, latest arrival
     - 220.1 ps
     -
     - 127.8 ps
     - ``python3 tests/flat/run.py``
   * - ``rx_clkN``, skew
     - 6.2 ps
     -
     - 5.2 ps
     - ``python3 tests/flat/run.py``

The flat report of the hand-off gives the same skew and insertion. The clock tree arcs in the Liberty of ``otlrx`` leave out the insertion inside the partitions and do not give the arrival at the top's registers either. In the hand-off of this build they read 63 to 291 ps on ``clk`` at SS, with the rising maximum (63.2 ps) under the rising minimum (72.4 ps), 43 to 55 ps at FF, and 22 to 26 ps on ``rx_clkN`` at SS (``otlrx_SS.lib`` and ``otlrx_FF.lib``, written by ``flow/handoff_views.tcl`` as ``make handoff`` runs it). The chip's tree must therefore take the table above instead. The port arcs of the Liberty are complete and count from the pin. A ring that is not clocked with the block's registers sees their insertion as a hold requirement, up to 173.2 ps after the ``clk`` edge at ``mgmt_out_ready`` at SS and 115.6 ps at FF in the same views.

Supply
------

The block has one supply, ``VDD`` and ``VSS``, at 0.70 V at TT. Each is a pin of 30 straps on M9, 1.6 um wide, at a pitch of 10.8 um. ``VSS`` straps are centred at x 6.696 um and every 10.8 um on and run from y 0.261 to 168.470 um, and ``VDD`` straps lie 3.2 um east of them and run from y 0.261 to 168.219 um (pin table, ``make pin-orders``). The partitions take their supply from the top's grid through their own M6 pins.

We planned the static drop inside the block at 3% per rail, measured from its M9 pins with ideal supplies, as 1% inside a partition and 2% in the top. Whatever the chip's own grid drops up to the M9 pins comes on top of it.

Power and drop of the build that is handed off, the clean build of commit ac496f8, follow. The power of each level is from the workload run at TT in func. The SRAMs, whose typical-only model gives about 41 mW per lane, are part of every figure but the crossbar's, so those figures are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power of ``otlrx`` (estimate)
     - 208.6 mW
     - ``make signoff-otlrx``
   * - Current per rail, ``VDD`` in and ``VSS`` out (estimate)
     - 298 mA (208.6 mW at 0.70 V)
     - ``make signoff-otlrx``
   * - Power of one lane (estimate)
     - 47.4 mW
     - ``make signoff-otl_lane``
   * - Power of the crossbar
     - 11.4 mW
     - ``make signoff-otl_xbar``
   * - Static drop of ``otlrx``, ``VDD`` and ``VSS`` (estimate)
     - 1.34% (9.4 mV) and 1.50% (10.5 mV) at ``u_lane2``, against 2% in sign-off and 3% planned for the block
     - ``make signoff-otlrx``
   * - Static drop inside a lane, ``VDD`` and ``VSS`` (estimate)
     - 0.46% and 0.44% at an SRAM, against 1%
     - ``make signoff-otl_lane``
   * - Static drop inside the crossbar, ``VDD`` and ``VSS``
     - 0.53% and 0.34%, against 1%
     - ``make signoff-otl_xbar``

The top's drop and a lane's own drop add up to 1.96% of the supply, within the 3% planned for the block.

Resets
------

The flops have no asynchronous reset, so every reset takes effect on clock edges, and ``clk`` must run while ``rst_n`` is held. ``rx_clkN`` may stop once ``rx_rst_nN`` has been low for 3 ``rx_clkN`` cycles. The reset acts only on ``rx_clkN`` edges. Flops power up at any value.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum pulse
     - Sequence
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles
     - Two synchronizer flops in the top and a distribution register beside each partition's pins reach every core register at the fourth ``clk`` edge after ``rst_n`` falls, or the fifth when the fall lands in the sampling window. ``mgmt_in_ready`` rises within 5 cycles of ``rst_n`` rising.
   * - ``rx_rst_nN``
     - ``rx_clkN``
     - 3 ``rx_clkN`` cycles
     - Synchronized inside lane N. The lane takes words again no later than the 16th ``rx_clkN`` cycle after both its own reset and ``rst_n`` have ended.

At power-up, ``rst_n`` and all four ``rx_rst_nN`` are held low together with every clock running. No release order is required, because each lane's FIFO holds both pointer sets until both of its sides have left reset. Held for 16 core cycles and released, no control output was unknown over the next 1,200 cycles in four-state simulation (``make xcheck``).

A reset of one domain alone:

.. list-table::
   :header-rows: 1

   * - Reset
     - Acts on
     - Goes on
   * - ``rst_n``
     - Every core register. The output stops at once without finishing its row, and a management request or response cut by the reset is dropped whole, so the first word taken afterwards is a header. The ring node at this port must share ``rst_n``. The lanes take no words until the core has left reset.
     - The receive reset and gate-enable synchronizers on each ``rx_clkN``.
   * - ``rx_rst_nN``
     - Lane N empties its FIFO, ignores ``rx_validN`` and forces its five streams out of frame. The deskew controller goes to hunting and counts one loss of alignment if it was running.
     - The other lanes, the crossbar, the management streams, the registers and the counters.

Idle
----

The port is idle while ``CONTROL.ENABLE`` is 0 or all four ``rx_losN`` are high, so it also powers up idle when the PHY reports loss of signal on every lane. On entry the row in progress leaves completely, ``out_valid`` goes low, and the clock gates of the lanes, the crossbar and the deskew controller close inside the block. The management streams, the counters and the alarms keep running, and ``STATUS.IDLE`` reads 1. On exit the gates open while the lanes, the crossbar and the deskew controller are held in reset for 16 core cycles, and the port then realigns from hunting. No clock at the pins may stop for idle.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Standard-cell power at TT, full load
     - 51.3 mW
     - ``python3 tests/power/run.py``
   * - Standard-cell power at TT, idle with all ``rx_losN`` high
     - 7.63 mW (14.86% of full load, limit 15%)
     - ``python3 tests/power/run.py``
   * - Standard-cell power at TT, idle with ``ENABLE`` cleared
     - 7.43 mW (14.47%)
     - ``python3 tests/power/run.py``

Scan
----

The block has 78 chains behind ``scan_in[77:0]`` and ``scan_out[77:0]``, with one ``scan_en`` for all of them. Each chain lies in one level and one clock domain and holds at most 250 flops. In shift, ``scan_en`` is high, which opens every clock gate, and the tester drives all five clocks at 10 ns from one source. The lane chains on ``rx_clkN`` shift only while that clock runs.

.. list-table::
   :header-rows: 1

   * - Ports
     - Chains
     - Clock
   * - ``[0]`` to ``[11]``
     - the top's own, 0 to 11
     - ``clk``
   * - ``[12 + 12N]`` to ``[21 + 12N]``
     - lane N, chains 0 to 9
     - ``clk``
   * - ``[22 + 12N]`` and ``[23 + 12N]``
     - lane N, chains 10 and 11
     - ``rx_clkN``
   * - ``[60]`` to ``[77]``
     - crossbar, chains 0 to 17
     - ``clk``

Chain lengths of the clean build of commit ac496f8, the same in every lane:

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops per chain
     - Run
   * - top
     - 225
     - ``make place-otlrx``, checked on the final database by ``make scan-check``
   * - lane, on ``clk``
     - 199 or 200
     - ``make place-otl_lane``, checked on the final database by ``make scan-check``
   * - lane, on ``rx_clkN``
     - 193
     - ``make place-otl_lane``, checked on the final database by ``make scan-check``
   * - crossbar
     - 235
     - ``make place-otl_xbar``, checked on the final database by ``make scan-check``

A full load therefore takes 235 shift cycles, 2.35 us at 10 ns.

Constraints
-----------

.. list-table::
   :header-rows: 1

   * - Item
     - func
     - shift
   * - ``clk``, ``rx_clkN``
     - 888.9 ps and 1430.6 ps, asynchronous
     - 10 ns from one source
   * - uncertainty
     - setup 27 ps on ``clk`` and 43 ps on ``rx_clkN``, hold 8 ps
     - as func
   * - ``scan_en``
     - held at 0, 100 ps outside the block
     - held at 1, 3,000 ps outside the block
   * - ``rx_dataN``, ``rx_validN``, ``rx_losN``
     - 500 ps outside the block, against ``rx_clkN`` at the pin
     - as func
   * - ``out_data``, ``out_valid``, ``out_sof``
     - 400 ps outside the block
     - as func
   * - ``mgmt_*``, in and out
     - 490 ps outside the block
     - as func
   * - ``scan_in``, ``scan_out``
     - not timed
     - 3,000 ps outside the block, each chain on the clock of its flops
   * - ``rst_n``, ``rx_rst_nN``
     - asynchronous, at most one core period to the synchronizer, no hold
     - as func
   * - crossings between ``clk`` and ``rx_clkN``
     - at most one core period, no hold
     - as func, because no chain crosses clocks
   * - ports
     - driven by ``BUFx4_ASAP7_75t_L``, 5 fF on the SerDes and output pins, 10 fF on the rest
     - 10 fF on every port
   * - design rules
     - 200 ps of transition, fanout 32
     - as func
   * - derates
     - 5% early and late on cells and nets, with 10% on the SRAM inside the lane views
     - as func

Delays outside the block count from the mean clock arrival at the top's registers, except on ``rx_clkN``, where they count from the pin because the top has no register of its own on a lane clock. Minimum delays are 0. ``rx_losN`` feeds the lane and the top's own loss-of-signal synchronizer on ``clk``. The Liberty of ``otlrx`` gives it setup and hold arcs against ``clk`` as well, which the chip must treat as the asynchronous crossing that the block's constraints make of it.

Partition views
---------------

The flow and sign-off time the top with each partition as its Liberty view, and flat timing of the assembled design is the reference. The views leave out the 5% derates inside the partition, and their input checks take no transition table, so a slow edge at a partition pin is not seen. In the hand-off of the clean build of commit ac496f8 the views therefore read more slack than flat timing through the partition pins, by up to 55.4 ps of setup (``slice_data`` of ``u_lane0`` into the crossbar) and 24.0 ps of hold (``out_data`` of ``u_xbar``) at SS, and 12.4 ps of hold at FF (``rst_n`` of ``u_lane0``). ``rx_rst_nN`` is left out of these figures, because the SDC bounds its paths by a maximum delay alone (``otlrx_views_against_flat.rpt``, written by ``flow/compare_views.py`` as ``make handoff`` runs it). 228 of 372 figures differ by more than 5 ps. The largest differences by port group:

.. list-table::
   :header-rows: 1

   * - Pins
     - SS setup, view against flat
     - FF hold, view against flat
   * - ``rx_data`` of every lane
     - 677.8 against 651.9 ps
     - 25.6 against 14.2 ps
   * - ``rx_rst_n`` of every lane
     - 947.4 against 789.9 ps
     - untimed
   * - ``slice_data`` of ``u_lane0``, ``stream_data`` of ``u_xbar``
     - 419.9 against 364.4 ps
     - 2.7 and 9.8 ps more
   * - ``rd_pos`` of ``u_lane2`` and ``rd_addr`` of ``u_lane3``
     - 517.5 against 484.7 ps, 540.5 against 509.7 ps
     - within 3.4 ps
   * - ``avail`` and ``overrun`` of ``u_lane2``
     - within 2.0 ps
     - 25.5 against 17.4 ps, 25.1 against 16.9 ps
   * - ``gate_en`` of ``u_lane0`` and ``u_lane3``
     - 44.1 and 41.8 ps more
     - 11.9 and 11.0 ps less (the view is pessimistic)
   * - ``rst_n`` of ``u_lane0``
     - 224.3 against 201.4 ps
     - 43.4 against 31.1 ps
   * - ``out_data`` of ``u_xbar``
     - 232.6 against 240.4 ps (the view is pessimistic)
     - 67.0 against 56.8 ps

The views are written from the func constraints, in which the scan ports are out of timing, so they carry no arcs at any scan pin. The top's shift timing through a partition therefore rests on that partition's own scan budget, and flat timing checks it (plan, Partition budgets).

Flat setup and hold meet at SS and FF in both modes, so the block's timing holds, although six of the partitions' minimum budgets miss (Open items). A chip flow that times ``otlrx`` through the partition views should keep margin of this size at the partition pins, or time the block flat.

Open items
----------

The block is not signed off, because two of the project's own checks miss on the build that is handed off, the clean build of commit ac496f8. Every level of that build ends in SIGNOFF PASS. Its hand-off was made by ``make -j2 handoff`` at commit d342391 on the databases of that build, and again from a second clean build at commit ed7663e, whose layout inputs are the same, with the same results. The figures in these notes come from that second run (``runs/counting_faults.rst``).

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Limit
     - Run
   * - sign-off of ``otl_lane`` and ``otl_xbar``
     - PASS (setup +15.3 and +2.5 ps, hold +0.5 and +2.5 ps, drop 0.46% and 0.53%)
     - PASS
     - ``make signoff-otl_lane``, ``make signoff-otl_xbar``
   * - sign-off of ``otlrx``
     - PASS (setup +34.9 ps, hold +11.2 ps, drop 1.50%, worst slew 166.9 ps at ``u_lane0/clk``)
     - PASS
     - ``make signoff-otlrx``
   * - core clock insertion across the hierarchy
     - 343.7 ps at SS, at a register of the crossbar
     - 350 ps
     - ``python3 tests/flat/run.py``
   * - idle standard-cell power at TT (estimate)
     - 16.23% with every ``rx_losN`` high and 15.85% disabled, of 47.27 mW at full load (missed)
     - 15%
     - ``python3 tests/power/run.py``
   * - the top's share of the partitions' minimum budgets at FF
     - six misses: -16.4 ps on the hop from lane 2 to the crossbar, and -8.5 to -8.6 ps at the SerDes inputs of the four lanes (missed)
     - 0 ps
     - ``python3 tests/flat/run.py``

Flat hold is clean where the minimum budgets miss (+6.2 ps at FF over the assembled design, and 49.6 ps on the worst bit from lane 2 to the crossbar), so the misses are of the budgets, not of the timing. They matter to a chip flow that re-times or re-lays a partition against its budget alone. The idle figure is almost all the top's never-gated ``clk`` branch and its register file (6.88 mW of 7.67 mW).

Not checked or not yet made:

- The SRAM is an empty cell in every GDS, and the kit has no antenna rules.
- Every figure through an SRAM path, and every power and drop figure that includes a lane, rests on the SRAM's typical-only model.
- The clock tree arcs in the Liberty of ``otlrx`` leave out the insertion inside the partitions (Clocks).
- The partition views are optimistic at the partition pins and carry no scan arcs (Partition views).
- ``signoff run --release`` was not run on this build.
