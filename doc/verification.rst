Verification
============

The sign-off command judges the testbench, coverage, mutants, gate-level simulation, equivalence, clock-domain crossings, timing and layout at every level. A few targets of the specification are outside what it measures, and we cover them with short scripts of our own. Every script fails when it cannot run (a missing tool, file or report line, an unparsed line, a crash or a time-out), and every script has been seen to fail on a bad input.

.. list-table::
   :header-rows: 1

   * - Script
     - Checks
     - Bad input
   * - ``tests/xcheck/run.py``
     - no control output is unknown after reset, in four-state RTL simulation
     - ``tests/xcheck/faults/xbar_columns_no_reset.patch``
   * - ``tests/scan/run.py``
     - every stitched chain shifts a pattern through in exactly its reported length, at most 250 flops
     - ``--cut`` (one scan connection removed from each netlist)
   * - ``tests/vt_share.py``
     - SLVT cells are at most 35% of the standard cells
     - ``tests/cases/vt_share_bad.v``
   * - ``tests/channels.py``
     - plain channels between partitions are at most 12 um wide, and the utilization of each partition
     - ``tests/cases/channels_bad.json``

Scratch output goes to ``build/owncheck/``.

Four-state reset simulation
---------------------------

The bench ``tests/xcheck/xcheck_tb.sv`` is separate from the sign-off bench. It builds ``otlrx`` under Icarus from the RTL list in ``design.json``, with the SRAM model and a model of the kit clock gate ``ICGx2_ASAP7_75t_L`` that passes an unknown enable on to the gated clock. Every input starts at a known level, every clock runs, and ``rst_n`` and all four ``rx_rst_nN`` are held low for 16 core cycles. For 1,200 core cycles after the release, sampled on every falling edge of ``clk``, the following must hold:

- ``out_valid``, ``out_sof``, ``mgmt_in_ready``, ``mgmt_out_valid`` and ``mgmt_out_last`` are 0 or 1.
- ``out_data`` and ``mgmt_out_data`` are known whenever their valid is high.

There are two cases, chosen by ``+case=``:

- ``reset`` powers up with all four ``rx_losN`` high, so the port goes idle straight out of reset and closes its gates (DR-2 in the design review). A read of ``STATUS`` must show ``IDLE``.
- ``idle`` powers up with ``rx_losN`` low, then writes ``CONTROL.ENABLE`` to 0 and back to 1 over the management stream. ``STATUS.IDLE`` is read before, during and after.

The driver builds and runs both cases and fails on a build error, a time-out, a missing or contradictory verdict line, or any finding::

    python3 tests/xcheck/run.py
    python3 tests/xcheck/run.py --fault tests/xcheck/faults/xbar_columns_no_reset.patch

With ``--fault`` the patch is applied to a copy of ``rtl/`` under ``build/owncheck/xcheck/``, and the run passes only if the faulted design breaks a rule that the design itself keeps. The patch removes the reset of the crossbar's column counter, which leaves ``out_valid`` unknown.

Scan shift simulation
---------------------

For each level the script copies ``build/LEVEL/3_place.odb`` and the stitch report ``build/LEVEL/reports/3_place_scan_chains.rpt``, writes the netlist with OpenROAD and simulates it under Icarus. Cell models are generated at each run from the kit's typical Liberty files by Yosys. Clock gates are described there by a state table that Yosys does not read, so their models are written from the gating type and pin roles of the same files. A report newer than its database belongs to an unfinished place run, and the level fails.

Each chain in the report is checked twice:

- In the netlist, the path is followed from its scan input through buffers, inverters and scan flops to its scan output. It must reach its own scan output, contain exactly the reported number of flops, start and end at the reported flops, and hold at most 250 flops. The number of inversions (one per ``QN`` and one per inverter) gives the polarity of the chain.
- In simulation, with ``scan_en`` high and every clock port driven at 10 ns, every chain shifts its own random stream at once. The scan output after edge k must equal the input of edge k - L + 1, with the polarity from the netlist, from edge L - 1 to the end of a run 128 cycles longer than the longest chain.

All scan flops of the level must lie on the reported chains. At the top level the partitions are stubs, because their chains are shifted at their own levels::

    python3 tests/scan/run.py
    python3 tests/scan/run.py --level otl_lane --cut

``--cut`` leaves the scan input of the middle flop of the first chain of each level unconnected, and passes only when every level then fails.

SLVT share
----------

``tests/vt_share.py`` counts standard cells by the Vt suffix of their kit name (``_L``, ``_R``, ``_SL``, ``_SRAM``) in placed databases or netlists. Taps, fillers and decaps are not counted, which can only raise the share. Each level must keep SLVT within 35% of its own cells, and when the top and its partitions are given together, the assembled design counts each partition once for every instance::

    python3 tests/vt_share.py build/otlrx/3_place.odb build/otl_lane/3_place.odb build/otl_xbar/3_place.odb
    python3 tests/vt_share.py tests/cases/vt_share_bad.v

Partition channels
------------------

``tests/channels.py`` reads the placed top database and takes every instance of class ``BLOCK`` whose master is ``otl_lane`` or ``otl_xbar``. Two partitions are neighbours when their facing edges overlap and no other partition lies between them, and the gap between those edges is a plain channel. The top region north of the lanes faces no partition across it, so it is not measured. The script also prints the start and placed utilization of each partition type from its ``build/LEVEL/3_place.json``::

    python3 tests/channels.py build/otlrx/3_place.odb
    python3 tests/channels.py tests/cases/channels_bad.json

Latest results
--------------

These were run on the placed databases of commit dbb6e15. ``build/otlrx`` held no placed database at the time, so the top-level figures come from a database placed from the same commit and scripts in a separate build tree (``--build`` for the scan script, a copy of the database for the others).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``tests/xcheck/run.py``
     - PASS in both cases, 1,200 cycles each, on the RTL with the reworked skid buffer. The RTL of dbb6e15 fails both cases: ``mgmt_out_last`` is unknown from cycle 306, right after the first management response, because the response skid buffer shifts an entry that was never written into its head.
   * - ``tests/xcheck/run.py --fault ...``
     - fault caught, ``out_valid`` unknown from cycle 5 in both cases
   * - ``tests/scan/run.py``
     - PASS: ``otl_lane`` 12 chains of 192 or 193 flops (2,307), ``otl_xbar`` 18 chains of 235 (4,230), ``otlrx`` 12 chains of 216 or 217 (2,597)
   * - ``tests/scan/run.py --cut``
     - every level fails, both in the netlist trace and in simulation (130 unknown bits at the output of the cut chain)
   * - ``tests/vt_share.py``
     - PASS: 36 SLVT cells of 86,755 in the assembled design (0.04%), and 0.04% at each level
   * - ``tests/vt_share.py tests/cases/vt_share_bad.v``
     - FAIL as intended, 40.0% SLVT
   * - ``tests/channels.py``
     - PASS: 1.728 um between neighbouring lanes, 4.248 um from lanes 2 and 3 to the crossbar. Utilization at start and after placement is 54.2% and 57.9% for ``otl_lane``, 50.0% and 56.7% for ``otl_xbar``.
   * - ``tests/channels.py tests/cases/channels_bad.json``
     - FAIL as intended, 19.728 um between ``u_lane1`` and ``u_lane2``

A stitch report with one chain length changed by one was also tried on a copy of the top level, and the scan script failed it in the trace, the flop count and the simulation. The four-state check runs in about 3 s, the scan check in about 1.5 min for all three levels, and the other two in a few seconds each.
