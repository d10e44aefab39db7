Top channel rows
================

The top closing run left the top at SIGNOFF OPEN on 14 slew pins, all on nets that cross a lane or the crossbar with no row on the way, and flat timing gave the top 211.3 ps of ``u_lane0``'s 200 ps ``rst_n`` budget. This record follows two top builds on the same partition databases (the closing ones, unchanged). Commands: ``make gds-otlrx`` (8 threads), ``make signoff-otlrx``, ``python3 tests/flat/run.py``. Timing is at SS (0.63 V, 100 C) and FF with 5% derates and the locked uncertainty. Power and IR figures, and every path through an SRAM, rest on the SRAM's typical-only view and are estimates.

Causes
------

The closing build's slew report at SS, and the nets of its worst pins in the final database::

    wire5606/A     0.3239 ns   u_lane3/avail[2] (north edge, under the crossbar) -> wire5606 at (266.0, 0.8) in the port rows -> (211.5, 107.7)
    place3708/A    0.3013 ns   _24090_ AND3x4 at (326.5, 165.8) in the east column -> wire5574 -> frame_sent_q at (205.4, 163.9)
    place4467/A    0.2718 ns   u_lane0 north pin -> place4468 at (50.7, 108.8) -> place4467 at (171.4, 109.6) -> u_xbar
    wire5084/A     0.2391 ns   rx_los3 -> port buffer -> wire5560 at (249.5, 0.8) -> wire5084 at (212.3, 107.7) -> synchroniser

- **No rows in the channel.** The ECO's repair put repeaters on lane 3's north-edge nets at the right place, under the crossbar, and the legalizer moved them to the nearest row, in the port rows under the lanes 98 um away. The routes then ran down over the lane and back up. The channel between the lanes and the crossbar had no rows, since an earlier floorplan had hung their rails on M1 runs of 100 um and more (70 mV of drop on VSS).
- **Routes round the crossbar.** The top routes only M7 over the crossbar, and M7 runs north to south. A net from the crossbar's east side to the top band therefore goes down the east column, along the channel and up again, about twice the Steiner length that the resizer sees. The frame gate ``_24090_`` reads the crossbar's ``out_valid`` and ``out_sof`` pins and feeds ``frame_sent_q`` west of the crossbar.
- **Routed slew against the estimate.** The top puts 51% of its wire on M2 and M3. Buses from lane 0 to the crossbar, 115 to 129 um between two BUFx3, read up to 272 ps once routed, and were not among the ECO's repairs. The shift session of the ECO then routes every net again, and its result is not repaired.
- **Reset register loads.** Lane 0's reset register also fed a NOR gate 53 um away and the next flop of its scan chain: 11.0 fF on its output and 111 ps from its clock, against 2.8 fF and 74 ps at lane 1. Lane 3's register, kept west of the crossbar, was 46 um from its pin (200.0 ps of the budget).

Fixes
-----

- **Channel rows** (``flow/floorplan.tcl``). The channel keeps 23 rows across the core, from one row above the lanes' grid halo to the crossbar's. The lowest row that the halo leaves is dropped as well: its rail lies on the halo's edge, where the M5 straps end short of it, and a first build's placement estimate read 8.05 mV on VDD there (1.28%, against 0.50% before). Without it the estimate reads 0.43% on VDD and 0.64% on VSS, as before.
- **Logic out of the channel** (``flow/place.tcl``). Global placement sees the channel as blocked, and the block is lifted for the resizer and the legalizer. The first build's placement had 50 cells in the channel, all repeaters, reset registers and their inverters. The second's had 137, all of those kinds but the frame gate (below), and its final database 168.
- **Reset registers** (``flow/place.tcl``). A lane's reset register goes into the channel row above its ``rst_n`` pin, and its other loads go behind one BUFx2 beside it (5 buffers).
- **Repeaters** (``flow/place.tcl``). Cells in the port rows under the lanes that serve no port or south-edge pin now go up to the channel row above their lane, not to the top band. Cells in the east column on no port net, and every cell that the crossbar's east-edge pins drive other than a port buffer, go to the channel's top row at the crossbar's east end, so that their nets run along the channel as the resizer sees them.
- **Margins** (``flow/route.tcl``, ``flow/eco.tcl``, top only). Slew is repaired 15% under the limit, with a repeater at least every 80 um, at placement, after global routing and in the ECO. The ECO repairs hold 12 ps and setup 10 ps over the limit at the top. The partitions run the same commands as before, and their databases are unchanged.

First build
-----------

The first build carried the channel rows, the reset placement and the 15% slew margin (no wire length limit, ECO margins as before).

.. list-table::
   :header-rows: 1

   * - Top
     - Closing build
     - First build
   * - Placement, SS worst slack (ps)
     - +22.0
     - +36.4
   * - Static IR, placement estimate (VDD, VSS)
     - 0.50%, 0.64%
     - 0.43%, 0.64%
   * - SS setup after the tree (ps)
     - +16.4
     - +19.4
   * - Hold buffers after the tree
     - 184
     - 209
   * - SS setup at global route, before and after repair (ps)
     - +1.4, +14.2
     - -80.7, +5.3
   * - Route stage, 8 threads
     - 29.4 min, 0 violations
     - 34.8 min, 0 violations
   * - Pins over the slew limit at SS after routing
     - 19, 347.1 ps
     - 12, 323.5 ps
   * - ECO shift, after the whole reroute (ps)
     - SS setup +6.4, FF hold +5.6
     - SS setup +136.3, FF hold -4.8
   * - Pins over the slew limit at SS after the ECO
     - 14, 323.9 ps
     - 4, 358.7 ps

The global-route miss before repair was ``rx_los3`` into its synchroniser, which repair closed. After the ECO four pins were left over 200 ps. Two are ``_24090_``'s inputs: the placer put the gate west of the crossbar this time, and the route-stage repair's repeaters on ``out_valid`` and ``out_sof`` went to the east column, 113 um of Steiner length and about 230 um of route from the gate. The other two are lane 0 buses into the crossbar, under 170 ps before the reroute and 225 to 246 ps after it. In shift, hold on ``scan_in[3]`` into its chain's first flop moved from +4 ps after repair to -4.8 ps at FF after the reroute. The build was not judged by sign-off, since these misses were known.

Second build
------------

The second build adds the crossbar's east-end rule, the 80 um repeater spacing and the ECO's top margins to the first. It ran with ``make gds-otlrx`` at 8 threads in a copy of the working checkout with the same files and the same partition databases, and its build folder then replaced the first build's; sign-off, flat timing and the hand-off ran on it in the working checkout. Its placement is a fresh run from the same floorplan and grid; its stage logs are kept but for placement's, which a stopped rerun overwrote (the figures below were read before).

.. list-table::
   :header-rows: 1

   * - Top
     - First build
     - Second build
   * - Placement repair: buffers, nets
     - 349 in 33 nets
     - 744 in 409 nets (406 long wires)
   * - Placement, SS worst slack (ps)
     - +36.4
     - +44.6
   * - Cells moved to the channel's east end
     - 0
     - 1 (``_24090_``)
   * - SS setup after the tree (ps)
     - +19.4
     - +30.0
   * - SS setup at global route, before and after repair (ps)
     - -80.7, +5.3
     - -5.7, +9.3
   * - Route stage, 8 threads
     - 34.8 min, 0 violations
     - 26.1 min, 0 violations
   * - Pins over the slew limit at SS after routing
     - 12, 323.5 ps
     - 0
   * - ECO func
     - 25 slew nets, 29 buffers; 54 nets touched
     - 1 slew net, 11 buffers, 30 hold buffers; 81 nets touched
   * - ECO shift, after the whole reroute (ps)
     - SS setup +136.3, FF hold -4.8
     - SS setup +114.7, FF hold +10.2
   * - Pins over the slew limit at SS after the ECO
     - 4, 358.7 ps
     - 0
   * - Top hold buffers (tree, route, ECO func, ECO shift)
     - not counted
     - 251 (209, 5, 30, 7; ``make hold-buffers``), against 199 in the closing build

Flat timing of the second build (``python3 tests/flat/run.py``):

.. list-table::
   :header-rows: 1

   * - Flat figure
     - Closing build
     - Second build
   * - Setup, func and shift at SS (ps)
     - +6, +6
     - +19, +115
   * - Hold, func and shift at FF (ps)
     - +5, +5
     - +4, +4
   * - Top's share of the ``rst_n`` budgets (200 ps), lanes 0 to 3 and crossbar (ps)
     - 211.3, 147.1, 155.2, 200.0, 132.2
     - 145.5, 141.8, 123.6, 182.2, 124.8
   * - Core skew (limit 100 ps)
     - 51.1 ps
     - 62.9 ps
   * - Core insertion (limit 350 ps)
     - 380.2 ps at ``lane_id_q[90]``
     - 395.3 ps at ``part_rst_n[3]``

Every partition port is now within its budget in all four lane placements, so ``flat_budget_rst_n`` is closed. Core insertion is 15 ps worse. The whole tree came later: the top's registers now arrive at 350.3 to 387.6 ps (329.1 to 380.2 ps before), lane 2's latest register at 378.1 ps (369.6 ps) and the crossbar's at 375.2 ps (371.2 ps), while lanes 0, 1 and 3 came earlier. The tree builder balanced the top's registers against a later lane 2 pin (184.8 ps against 176.4 ps), and lane 3's reset register, now in the channel under the crossbar, away from the top's other registers, is the latest sink at 395.3 ps, 7.7 ps after the next.

A first sign-off run of the second build (``make signoff-otlrx``) ended SIGNOFF FAIL on one item, the pending row for the slew misses, under which nothing failed any more::

    fail pending/slew/*: nothing fails under the pending row otlrx:electrical:slew/*: remove the row

With that row and the reset budget row taken out of ``signoff/pending``, the second run passed::

    PASS  electrical   19 of 19 items passed
    SIGNOFF PASS otlrx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure, top
     - Closing build
     - Second build
   * - Verdict
     - OPEN (electrical)
     - PASS
   * - Setup slack, worst of both modes (ps)
     - +6.4
     - +38.6, ``mgmt_out_ready`` to ``mgmt_out_last`` in func at SS
   * - Hold slack, worst of both modes (ps)
     - +4.9
     - +10.2, a scan path into ``u_regs.lof_time[22]`` at FF
   * - Slew at SS, worst pin
     - 323.9 ps, 14 pins over
     - 165.8 ps, none over
   * - Static IR drop (VDD, VSS)
     - 1.36%, 1.52%
     - 1.36%, 1.52% (9.5 and 10.7 mV at ``u_lane2``)
   * - Power at TT, workload (mW)
     - 212.6, of which 205.1 SRAM
     - 212.7, of which 205.1 SRAM
   * - ``clk`` mean arrival at the top's registers, SS, TT, FF (ps)
     - 343.9, 254.3, 203.3
     - 346.2, 256.3, 205.1
   * - Cell area of the top's own cells (um2)
     - 2,493
     - 2,554
   * - Idle standard-cell power
     - 14.84%, 14.45%
     - 14.86% with all ``rx_losN`` high, 14.47% disabled (``python3 tests/power/run.py``)

``make own-checks`` on the second build passed every check but flat timing, whose one miss is core insertion (above); each check's fault case failed as intended. ``make -j2 handoff`` rebuilt the top's views from the second build (Partition views in doc/integration.rst: views up to 43.2 ps optimistic in setup at SS, 48.9 ps on the closing build).

Placement record in the top's hash
----------------------------------

A stopped rerun of the lane's placement gave the same database, but its placement record (``build/otl_lane/3_place.json``) holds the run time, which the top's placement hashed, so the top would have been placed again. The top reads only each partition's placed power from that record, for its IR estimate, so it now hashes that figure alone (``build/PART/3_place_power.txt``, ``flow/physical.mk``).

Clean checkout
--------------

A clean clone of commit 4669d5a ran ``make signoff`` from an empty build folder, started at the beginning of this work. Both partitions reached SIGNOFF PASS, and their databases and GDS (``5_route``, ``5_eco``, ``6_final``) are byte-identical to those of the working build; the two partitions took 3 hours 5 minutes to GDS and sign-off, side by side. The top's flow changed after that commit, so the run was stopped as it began the top's placement.

Not done
--------

- One uninterrupted ``make signoff`` of the final commit, top included.
- Core insertion. In the first build the channel rows did not bring the trunk's buffers nearer the far lane pins: the builder placed them where it had in the closing build.
- The top's placement log of the second build was overwritten by a stopped rerun, so its figures above are those read from the log before.
