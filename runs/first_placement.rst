First placement of every level
==============================

The first full-size synthesis of each level was floorplanned from its own cell area and placed at the slow corner (SS, 0.63 V, 100 C) with the func constraints, 5% derates on cells and nets, the locked uncertainty and ideal clocks. Scan flops were swapped in before global placement and stitched after it. Commands: ``make synth place-otl_lane place-otl_xbar abstracts place-otlrx`` at 4 threads.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - Flops
     - Die (um)
     - Start utilization
     - Placed utilization
   * - ``otl_lane``
     - 19,000
     - 11,414 (5 SRAMs)
     - 2,307
     - 80.352 x 97.200
     - 54.2%
     - 57.9%
   * - ``otl_xbar``
     - 21,000
     - 22,308
     - 4,230
     - 110.592 x 60.480
     - 50.0%
     - 56.7%
   * - ``otlrx`` (own logic)
     - 11,000
     - 11,481 (stub controller)
     - 2,255
     - 329.184 x 164.160
     - 13% of the top band
     - 17.8% of rows

The lane came in 40% under its estimate, mostly because the FAS search compares bytes at each offset and carries runs, instead of 32-bit compares at each of 8 offsets. The crossbar is 6% over at ``SLICE_WIDTH`` 32, and 40 and 48 give 25,490 and 28,156 cells, so 32 stays. The crossbar at 50% and no more than 2:1 needs 110.6 x 60.5 um, which sets the die at 329.2 x 164.2 um instead of the plan's 315 x 158 um.

Timing
------

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - ``otl_lane``
     - -8.0
     - -8.0
     - 1 (``lane_id[22]``)
   * - ``otl_xbar``
     - +162.8
     - 0
     - 0
   * - ``otlrx``
     - -168.8
     - -66,884.8
     - 632

The lane's only miss is the ``lane_id[22]`` output. Its aligner flop sits about 80 um from the north pin and has 202 ps of internal output budget. It lies within the 5% aim (45 ps) and is left for the clock tree stage.

At the top every failing path lies inside the top's own logic. The hops between partitions have 470 to 620 ps of slack. From ``build/otlrx/reports/3_place_setup.rpt``:

- The loss-of-frame timers in ``u_regs`` (480 endpoints at -169 ps). Each 24-bit timer is compared with ``LOF_TIME`` through about 17 logic levels.
- The management response buffer (-59 ps). ``mgmt_out_ready`` arrives 490 ps after the clock and then passes about 10 logic levels.
- The port counters in ``u_regs`` (-25 ps).

These need RTL changes, which follow in the next placement of the top.

The first top placement showed -3.3 ns. The partition timing models, written at placement, counted the unbuffered clock gate as 2 to 5 ns of internal clock latency. ``flow/abstract.tcl`` now drops those arcs from placement-stage views, so the top sees ideal clocks as the partitions do.

Not checked at this stage: hold, the clock tree, routing, and IR drop beyond the flow's own estimate (lane 0.71%, crossbar 0.40%, top 1.13%, default activity).
