Partition clock tree probe
==========================

Release 1.0 misses the plan's core insertion limit (DR-10) with 395.3 ps at SS against 350 ps. The top's trunk takes 156 to 185 ps to the partition pins, and the partitions 193 to 219 ps behind them. Inside each partition the tree builder hangs four (lane) or five (crossbar) buffer levels below the core clock gate, and the crossbar's upper levels branch only two to four ways. This record tests whether a tree of fixed depth, built by query, brings the partitions' share down far enough.

Command: ``make tree-probe``, on the placed databases (``3_place.odb``) of the release build. Each partition is probed twice, with 2 threads per run:

- ``builder``: the flow's own call of the tree builder, as in ``flow/cts.tcl``.
- ``fixed``: the same call, after which ``build_gate_tree`` (``flow/clock_tree.tcl``) removes every buffer below the core clock gate and builds three levels of its own. Leaf buffers (BUFx12) drive groups of at most 24 registers, split at the median of the longer side. Mid buffers (BUFx16f) drive groups of at most 12 leaves, and one BUFx24 root beside the gate drives the mids.

Both runs leave the SRAM clock pins off the tree, so the figures compare register clocks only. Latency is read at SS on placement parasitics after legalization, with no timing repair. The reports are ``build/LEVEL/reports/tree_probe_builder.rpt`` and ``tree_probe_fixed.rpt``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Partition
     - Tree
     - Clock buffers
     - Earliest register (ps)
     - Latest register (ps)
   * - ``otl_lane``
     - builder
     - 342
     - 159.4
     - 207.7
   * - ``otl_lane``
     - fixed (1,996 sinks, 84 leaves, 7 mids)
     - 146
     - 145.6
     - 195.7
   * - ``otl_xbar``
     - builder
     - 475
     - 192.5
     - 240.7
   * - ``otl_xbar``
     - fixed (4,230 sinks, 177 leaves, 15 mids)
     - 193
     - 170.3
     - 223.3

The fixed tree saves 12.0 ps in the lane and 17.4 ps in the crossbar, with less than half the clock buffers. The crossbar's latest clock path shows where the rest goes::

    1   13.2   31.0   31.0 ^ clk (in)
    1    2.5   28.9   59.9 ^ u_clock_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
   15   84.9   40.9  100.8 ^ clkbuf_fixed_root/Y (BUFx24_ASAP7_75t_L)
   12   26.3   77.3  178.1 ^ clkbuf_fixed_mid_1/Y (BUFx16f_ASAP7_75t_L)
   24   16.8   43.1  221.2 ^ clkbuf_fixed_leaf_21/Y (BUFx12_ASAP7_75t_L)
                2.1  223.3 ^ g_group[0].u_slice.hit_q[312]$_DFF_P_/CLK

The wire from the ``clk`` pin to the gate takes 31 ps, the gate 29 ps, and the mid stage 77 ps, most of it on the root's 85 fF star across the crossbar. The builder's tree has the same pin wire and gate, and its five stages of 32 to 41 ps add up to more. Two other layouts were tried in scratch runs on a copy of ``flow/cts.tcl`` with the SRAM taps in place, where the builder gave 221.6 ps and 240.7 ps and the fixed tree 207.6 ps and 223.3 ps. They are not kept. A gate upsized to ICGx8DC driving the mids directly, with no root, was slower (211.2 ps in the lane, 237.8 ps in the crossbar). Leaves of 32 and mids of 8 in the crossbar gave 224.3 ps.

Routed trial
------------

To measure rather than estimate, a scratch checkout ran the whole flow with the fixed tree in ``flow/cts.tcl`` of both partitions, the SRAM taps taken two levels above the register leaf (the root's output net) in place of three, and every other file as in this commit. It started from the release build's placed partitions, rebuilt the top on their new views, and ended with flat timing (``make gds-otl_lane``, ``make gds-otl_xbar``, ``make gds-otlrx``, ``python3 tests/flat/run.py``). The trial is not committed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Fixed partition trees
   * - Latest lane register, lane alone (ps)
     - 214.0
     - 197.3
   * - Latest crossbar register, crossbar alone (ps)
     - 253.6
     - 238.9
   * - Hold buffers at the tree stage, lane and crossbar
     - 849 and 1,153
     - 1,384 and 1,664
   * - Final slack of the crossbar, SS setup and FF hold (ps)
     - +19.5 and +7.6
     - +6.9 and -2.5
   * - Flat core insertion at SS (ps)
     - 395.3
     - 362.9
   * - Flat core skew at SS (ps)
     - 62.9
     - 66.1
   * - Flat setup, func SS (ps)
     - +19.5
     - +28.4
   * - Flat hold, func FF (ps)
     - +4.5
     - -2.5

The partition figures are the flow's own reports (``6_final_latency.rpt``, ``6_final.log``), and the flat figures are from ``tests/flat/run.py``. The routed trial saved 32.4 ps at the top, about twice the estimate, and still missed 350 ps by 12.9 ps. It also missed hold by 2.5 ps at FF on one crossbar scan input (``g_group[0].u_slice.stream_q[125]/SI``), whose chain neighbour hangs on a leaf 27 ps earlier. The crossbar's ECO stage had repaired scan hold to +4.1 ps on its own parasitics with its 4 ps margin, and after the reroute and extraction that follow the repair this endpoint read -2.5 ps.

The flat arrivals show why the top's registers come so late. The latest register of each partition arrived at 326.6 ps in lane 0, 349.8 ps and 362.7 ps in lanes 1 and 2, 349.2 ps in lane 3 and 358.8 ps in the crossbar, and the builder then matched the top's own registers to the latest. Lanes 0 and 3 are the farthest from the ``clk`` pin, but lane 2 came 36 ps after lane 0, because the builder balanced the partition pins on placement parasitics:

.. list-table::
   :header-rows: 1

   * - Clock pin
     - After the tree, placement parasitics (ps)
     - Routed (ps)
   * - ``u_lane0/clk``
     - 182.3
     - 139.5
   * - ``u_lane1/clk``
     - 178.6
     - 167.8
   * - ``u_lane2/clk``
     - 195.1
     - 183.5
   * - ``u_lane3/clk``
     - 192.0
     - 159.5
   * - ``u_xbar/clk``
     - 152.6
     - 138.1

The long branch to lane 0 runs 88 um on M6, while the estimate prices every clock wire as M5, whose resistance is 63% higher. Its wire delay falls from 58.7 ps in the estimate to 27.5 ps after routing, and the delay buffers that the builder added on the near lanes to match it are then too much.

More scratch builds
-------------------

Further builds were made from the routed trial's partitions, again not committed:

- The top's tree with its clock wires priced as M6 (``set_wire_rc -clock -layer M6`` before the builder), on the same partition views. The final pins moved by at most 5 ps (lane 0 to 144.4 ps, lane 3 to 155.5 ps), the builder kept its delay buffers on lanes 1 and 2 (166.4 ps and 181.3 ps), and flat timing read 360.8 ps at a lane 2 register with 57.9 ps of skew. The builder's partition branches are therefore not set by the wire estimate alone.
- The partitions' ECO hold margin raised from 4 ps to 8 ps, then to 12 ps. The crossbar ended at -0.7 ps and then -1.4 ps of hold at FF, and at 12 ps its SS setup fell to -11.1 ps (the flow's own final reports). At 8 ps the lane ended at +4.1 ps of hold and +10.5 ps of setup. A larger margin does not fix the crossbar's scan hold.
- The builder's top trunk rewired after it ran. Lanes 1 and 2 were moved onto the branch nets of lanes 0 and 3, the crossbar onto the first stage, and two delay buffers were bypassed in front of the top's register tree and its deskew clock gate. At the tree stage the top's registers came 44 ps earlier on placement parasitics, but the router then took the long branches on M2 and M4 (82 um of the lane 3 branch on M2) instead of M6, although the flow holds clock nets to M4 and above. The lane 3 pin came at 209.1 ps instead of 159.5 ps, and flat timing read 404.0 ps of insertion, 121.6 ps of skew and -2.0 ps of setup at SS. The same build with the clock layers set to M6 and M7 routed those branches the same way and read 399.8 ps, so the rewired nets were not routed as clock nets, for a reason not yet found. Which layers the long branches get decides the trunk's delay more than its topology.

What it means for DR-10
-----------------------

The fixed partition trees are worth 32 ps at the top, measured, but they cost hold buffers and crossbar setup margin, and on their own they leave the design 11 to 13 ps over the limit. The next misses are at the top and in the crossbar:

- If every partition pin came at lane 0's 139.5 ps, the latest register would be the crossbar's at about 359 ps, because its own tree takes 220.7 ps behind its pin in flat timing against 187.1 ps in lane 0. The crossbar pin is 72 um of wire from the ``clk`` pin, against 193 um for lanes 0 and 3, so a trunk that feeds it from its first stage could bring it about 40 ps ahead of the lanes. That would put every partition's latest register near 330 ps, and the top's registers with them (an estimate from this trial's routed arrivals).
- The builder does not build that trunk, and its delay buffers on the near lanes overshoot by 22 to 44 ps after routing. The trunk would have to be built by query, as the partition trees were, and its long runs held on M6 and M7, since the rewired trial lost 50 ps on one branch when the router took it on M2.
- The crossbar's scan hold after the fixed tree needs a fix at its cause (a chain order that keeps neighbours on one leaf, or a hold pass after the final extraction), since margins of 8 and 12 ps did not close it.

Together with the three attempts already recorded, this is the fourth well-founded attempt, and the first with a measured gain at the top. The flow keeps the builder's trees until the fixed partition trees, a trunk built by query and the crossbar's hold fix have been rebuilt together and signed off.

Not run
-------

- No scratch build was judged by the sign-off command, and none ran the own checks other than flat timing. Power, IR and the idle ratio with the extra hold buffers are unknown.
- The top was not rebuilt on the partitions with the larger ECO margins.
- The flow still uses the builder's trees, so release 1.0 and its figures are unchanged.
