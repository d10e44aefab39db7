Runs
====

Every run at 4 threads (the top's stages at 8 from the top closing run), SS corner (0.63 V, 100 C), func mode, 5% derates, locked uncertainty. Placement rows have ideal clocks and report no hold, overflow or DRC. Routed rows give sign-off's setup slack and worst hold over both modes and all corners, on extracted parasitics with the clock tree propagated.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first placement
     - ``otl_lane``
     - placement
     - -8.0
     - -8.0
     - not run
     - not run
     - not run
     - 2,916
     - ``first_placement.rst``
   * - first placement
     - ``otl_xbar``
     - placement
     - +162.8
     - 0
     - not run
     - not run
     - not run
     - 3,588
     - ``first_placement.rst``
   * - first placement
     - ``otlrx``
     - placement
     - -168.8
     - -66,884.8
     - not run
     - not run
     - not run
     - 40,330 with partitions
     - ``first_placement.rst``
   * - register and skid fixes
     - ``otlrx``
     - placement
     - +27.7
     - 0
     - not run
     - not run
     - not run
     - 40,342 with partitions
     - ``top_register_timing.rst``
   * - writer flag fix
     - ``otl_lane``
     - placement
     - +20.5
     - 0
     - not run
     - not run
     - not run
     - 2963
     - this table
   * - mutant baseline
     - ``otlrx``
     - RTL, mutant check
     - 
     - 
     - 
     - 
     - 
     - 
     - ``mutant_baseline.rst``
   * - first full pass
     - ``otl_lane``
     - GDS, whole sign-off run
     - +22.7
     - 0
     - -1.7 (shift, FF)
     - 0
     - 0
     - 3,093
     - ``first_full_pass.rst``
   * - first full pass
     - ``otl_xbar``
     - GDS, whole sign-off run
     - +14.4
     - 0
     - +6.8
     - 0
     - 0
     - 3,756
     - ``first_full_pass.rst``
   * - first full pass
     - ``otlrx``
     - GDS, whole sign-off run
     - +48.2
     - 0
     - -276.2 (shift, SS)
     - 0
     - 0
     - 40,433 with partitions
     - ``first_full_pass.rst``
   * - first ECO, lane
     - ``otl_lane``
     - GDS, whole sign-off run
     - +20.0
     - 0
     - -33.0 (shift, SS)
     - 0
     - 8,747 minimum-area and 632 corner-spacing markers, patches dropped by extraction
     - 3,101
     - ``closure_pass.rst``
   * - closure pass
     - ``otl_lane``
     - GDS, whole sign-off run, PASS
     - +22.3
     - 0
     - +6.0
     - 0
     - 0
     - 3,101
     - ``closure_pass.rst``
   * - closure pass
     - ``otl_xbar``
     - GDS, whole sign-off run, PASS
     - +19.5
     - 0
     - +2.7
     - 0
     - 0
     - 3,788
     - ``closure_pass.rst``
   * - closure pass, top on final partition views
     - ``otlrx``
     - clock tree; global route
     - -12.2 after the tree, -22.7 at global route
     - not run
     - +34.8 after the tree
     - 0
     - not run
     - 40,468 with partitions
     - ``closure_pass.rst``
   * - top closing run, first build
     - ``otlrx``
     - GDS, whole sign-off run, FAIL (slew, scan crossing entry, func scan window)
     - +5.0
     - 0
     - +6.6
     - 0
     - 0
     - 2,498
     - ``top_closure.rst``
   * - top closing run, second build
     - ``otlrx``
     - GDS, whole sign-off run, OPEN (slew on 14 pins)
     - +6.4
     - 0
     - +4.9
     - 0
     - 0
     - 2,493
     - ``top_closure.rst``
   * - top channel rows, first build
     - ``otlrx``
     - GDS, not judged (4 slew pins and -4.8 ps shift hold at FF after the ECO)
     - +136.3 in shift after the ECO
     - not run
     - -4.8 in shift after the ECO
     - 0
     - 0
     - not run
     - ``top_channel.rst``
   * - top channel rows, second build
     - ``otlrx``
     - GDS, whole sign-off run, PASS
     - +38.6
     - 0
     - +10.2
     - 0
     - 0
     - 2,554
     - ``top_channel.rst``
   * - release 1.0, clean checkout of f9830bc
     - ``otl_lane``
     - GDS, ``make signoff`` and ``--release``, PASS
     - +22.3
     - 0
     - +6.0
     - 0
     - 0
     - 1,906
     - ``release_1_0.rst``
   * - release 1.0, clean checkout of f9830bc
     - ``otl_xbar``
     - GDS, ``make signoff`` and ``--release``, PASS
     - +19.5
     - 0
     - +2.7
     - 0
     - 0
     - 3,763
     - ``release_1_0.rst``
   * - release 1.0, clean checkout of f9830bc
     - ``otlrx``
     - GDS, ``make signoff`` and ``--release``, PASS
     - +38.6
     - 0
     - +10.2
     - 0
     - 0
     - 2,554
     - ``release_1_0.rst``
   * - partition clock tree probe, fixed-depth tree on the release placement
     - ``otl_lane``
     - clock tree only, placement parasitics, latest register at 195.7 ps (builder 207.7)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``clock_tree_probe.rst``
   * - partition clock tree probe, fixed-depth tree on the release placement
     - ``otl_xbar``
     - clock tree only, placement parasitics, latest register at 223.3 ps (builder 240.7)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``clock_tree_probe.rst``
   * - partition clock tree, routed trial in a scratch checkout (not committed)
     - ``otlrx``
     - GDS and flat timing, not judged by sign-off; flat insertion 362.9 ps
     - +28.4 (flat, func SS)
     - 0
     - -2.5 (flat, func FF)
     - not read
     - not read
     - not read
     - ``clock_tree_probe.rst``
   * - top trunk rewired after the builder, scratch checkout (not committed)
     - ``otlrx``
     - GDS and flat timing, not judged by sign-off; flat insertion 404.0 ps, skew 121.6 ps
     - -2.0 (flat, func SS)
     - -4.2
     - -13.6 (flat, shift FF)
     - not read
     - not read
     - not read
     - ``clock_tree_probe.rst``
   * - top trunk rewired, clock layers M6 and M7, scratch checkout (not committed)
     - ``otlrx``
     - GDS and flat timing, not judged by sign-off; flat insertion 399.8 ps, skew 118.0 ps
     - +2.0 (flat, func SS)
     - 0
     - -8.0 (flat, shift FF)
     - not read
     - not read
     - not read
     - ``clock_tree_probe.rst``
   * - top trunk layouts probed at global route on the release placement, scratch copies (not committed)
     - ``otlrx``
     - global route, clock pins only; best crossbar pin 127.2 ps, no layout faster than the builder's to lanes 0 and 3
     - not read
     - not read
     - not read
     - 0, but GRT-0116 with 0.16 um root nets
     - not run
     - not read
     - ``top_trunk.rst``
   * - trunk with the crossbar fed from the port, release partitions, scratch checkout (not committed)
     - ``otlrx``
     - final views and flat timing, not judged by sign-off; flat insertion 377.2 ps, skew 64.0 ps
     - +19 (flat, func SS)
     - 0
     - +8 (flat, func FF)
     - not read
     - 0
     - not read
     - ``top_trunk.rst``
   * - trunk with the crossbar and lanes 1 and 2 fed from the port, release partitions, scratch checkout (not committed)
     - ``otlrx``
     - final views and flat timing, not judged by sign-off; flat insertion 366.5 ps, skew 64.5 ps
     - +19 (flat, func SS)
     - 0
     - +5 (flat, shift FF)
     - not read
     - 0
     - not read
     - ``top_trunk.rst``
   * - fixed partition trees with the trunk, checkout of 28d29a0
     - ``otl_lane``
     - SIGNOFF PASS (27 passed)
     - not read
     - not read
     - +2.7 (flow, FF)
     - 0
     - 0
     - not read
     - ``top_trunk.rst``
   * - fixed partition trees with the trunk, checkout of 28d29a0
     - ``otl_xbar``
     - SIGNOFF FAIL: setup at lane_map inputs, slew on 15 pins up to 252.8 ps
     - -2.5
     - -6.3
     - +3.5 (flow, FF)
     - 0
     - 0
     - not read
     - ``top_trunk.rst``
   * - fixed partition trees with the trunk, checkout of 28d29a0
     - ``otlrx``
     - SIGNOFF FAIL on levels alone (28 passed); flat insertion 356.4 ps, every partition within 350 ps
     - +28 (flat, func SS)
     - 0
     - +3 (flat, func FF)
     - 0
     - 0
     - not read
     - ``top_trunk.rst``
   * - working build of ae0ced0: release partitions, top rebuilt with the new trunk
     - ``otlrx``
     - SIGNOFF PASS (29 passed); flat insertion 366.5 ps (missed), skew 64.5 ps
     - +18.8
     - 0
     - +11.1
     - 0
     - 0
     - 2,560 (top's own cells)
     - ``top_trunk.rst``
   * - clean build of 76fd878
     - all three
     - sign-off and own checks
     - +18.8 (top)
     - 0
     - +11.1 (top)
     - 0
     - 0
     - 2,560 (top's own cells)
     - ``clean_head.rst``
   * - partition trees, SLVT swaps, 5% ECO slew margin (build B)
     - ``otl_xbar``
     - last-route stage: 10 pins still over 200 ps
     - +2.1 (flow)
     - 0
     - +3.5 (flow, FF)
     - 0
     - 0
     - not read
     - ``partition_trees.rst``
   * - as B, 15% ECO slew margin (build C)
     - ``otlrx``
     - flat timing: insertion 350.2 ps, shift hold -3.2 ps at FF; crossbar 2 pins at 201.4 ps
     - +12.5 (flat, func SS)
     - 0
     - -3.2 (flat, shift FF)
     - 0
     - 0
     - not read
     - ``partition_trees.rst``
   * - working build of fc2558e (build G)
     - all three
     - sign-off and own checks; flat insertion 350.6 ps (missed)
     - +2.7 (lane), +2.5 (crossbar), +24.4 (top)
     - 0
     - +3.3 (lane), +2.5 (crossbar), +9.5 (top)
     - 0
     - 0
     - 1,918 (lane), 3,800 (crossbar), 2,554 (top)
     - ``partition_trees.rst``
   * - clean build of ac496f8, signed off again at da6b2f9
     - all three
     - sign-off and own checks; flat minimum budgets and idle power missed
     - +15.3 (lane), +2.5 (crossbar), +34.9 (top)
     - 0
     - +0.5 (lane), +2.5 (crossbar), +11.2 (top)
     - 0
     - 0
     - 1,923 (lane), 3,800 (crossbar), 2,564 (top)
     - ``counting_faults.rst``
   * - trial with counter clock gates and wider lane minimums (not on main)
     - all three
     - sign-off and own checks; top sign-off failed on lane 3's clock, idle power met
     - +1.7 (lane), +2.4 (crossbar), top failed
     - 0
     - +1.3 (lane), +2.2 (crossbar), -5.6 (top)
     - 0
     - 0
     - 1,977 (lane), 3,800 (crossbar), 2,710 (top)
     - ``counter_gating_trial.rst``
   * - second build of that trial, every block's clock fed from the port (not on main)
     - ``otlrx``
     - sign-off and own checks; flat insertion 377.4 ps (missed), idle power and every minimum budget met
     - +30.8 (top)
     - 0
     - +6.9 (top)
     - 0
     - 0
     - 2,660 (top)
     - ``counter_gating_trial.rst``
