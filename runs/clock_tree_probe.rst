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

What it means for DR-10
-----------------------

The latest partition register sets the top's insertion, because the builder delays the top's own registers to match. A cut of 12 to 17 ps inside the partitions would move the flat figure from 395.3 ps to about 380 ps. The hand-built trunk of the top closing run (``top_closure.rst``) was estimated to leave about 360 ps on its own, and the two together about 350 ps. These are estimates from placement parasitics, with no margin left, and each needs a rebuild of both partitions and the top before flat timing can judge them. Together with the three attempts already recorded, this is the fourth well-founded attempt that does not close the limit.

What is left is distance and stage count. The far lane pins lie 193 um of wire from the ``clk`` pin, and a partition needs its pin wire, its gate and at least three buffer stages at 35 to 77 ps each at SS. A design with margin under 350 ps would need the partition clock pins moved toward the ``clk`` pin, or a gate nearer the partition's centre with its pin there, and those are floorplan changes to the plan.

Not run
-------

- No fixed tree went through timing repair, routing or sign-off. Setup, hold and the SRAM clock taps (``flow/cts.tcl``, SRAM clock pins) were not re-derived for it.
- The flow still uses the builder's tree, so release 1.0 and its figures are unchanged.
