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
     - every chain of the final database shifts a pattern through in exactly its traced length, at most 250 flops, with all its flops on one clock
     - ``--cut`` (one scan connection removed from each netlist), ``--mix`` (a lane clock chain joined to a core clock chain)
   * - ``tests/vt_share.py``
     - SLVT cells are at most 35% of the standard cells
     - ``tests/cases/vt_share_bad.v``
   * - ``tests/channels.py``
     - plain channels between partitions are at most 12 um wide, and the utilization of each partition
     - ``tests/cases/channels_bad.json``
   * - ``tests/hold_buffers.py``
     - reports each level's hold buffers by the class of endpoint they serve, and fails when its count differs from the flow's
     - ``tests/cases/hold_buffers_placed.json`` (a placed lane with the flow's counts)
   * - ``tests/slice_width/run.py``
     - every run of the sign-off bench passes on copies of the RTL at slice widths 40 and 48
     - ``tests/cases/xbar_slice_base_pad.patch``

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

For each level the script copies the final database ``build/LEVEL/6_final.odb``, which is the netlist that chip integration receives. After placement the clock tree stage reconnects every register clock pin, and repair and the ECO stages add buffers on scan nets, so the chains are read from the final database and not from the stitch report of placement. The chain report is traced in the same OpenROAD session that writes the netlist, from each scan input port through buffers, inverters and scan flops to a scan output port, with the clock port behind each chain's first flop as its domain. A chain that breaks, loops or ends at another chain's scan output fails the level there. A scan input that reaches no flop serves a partition or is unused, and flops cut off behind it are caught by the flop count below. The netlist is then simulated under Icarus. Cell models are generated at each run from the kit's typical Liberty files by Yosys. Clock gates are described there by a state table that Yosys does not read, so their models are written from the gating type and pin roles of the same files.

Each chain in the report is checked three times:

- In the netlist, the path is followed from its scan input through buffers, inverters and scan flops to its scan output. It must reach its own scan output, contain exactly the reported number of flops, start and end at the reported flops, and hold at most 250 flops. The number of inversions (one per ``QN`` and one per inverter) gives the polarity of the chain.
- In the netlist, the clock pin of every flop on the chain is followed back through buffers, inverters and clock gates to an input port. Every flop must reach a clock port, all flops of the chain must reach the same one, and it must be the domain that the report names. This is the proof behind the shift-mode constraints, which give the paths between the core clock and a lane clock no hold check because no chain crosses between them.
- In simulation, with ``scan_en`` high, every clock port runs from its own 10 ns generator, clock k rising 2 + k ns into each period with ``clk`` last (as the core clock reaches a lane after its ``rx_clk`` in shift mode). Every chain shifts its own random stream at once, and the scan outputs are sampled 0.5 ns into each period. The scan output after edge k must equal the input of edge k - L + 1, with the polarity from the netlist, from edge L - 1 to the end of a run 128 cycles longer than the longest chain. A chain that crossed from an earlier clock into a later one would lose a bit here.

All scan flops of the level must lie on the reported chains. Note that the report and the netlist come from the same database, so the trace against the report compares the database with the written netlist, and a flop that a later stage took out of its chain is caught by the flop count alone. At the top level the partitions are stubs, because their chains are shifted at their own levels::

    python3 tests/scan/run.py
    python3 tests/scan/run.py --level otl_lane --cut
    python3 tests/scan/run.py --mix

``--cut`` leaves the scan input of the middle flop of the first chain of each level unconnected, and passes only when every level then fails. ``--mix`` joins, in a copy of the netlist, the last flop of the first chain on the earliest clock to the first flop of the first chain on the latest clock (in the lane, an ``rx_clk`` chain into a ``clk`` chain). It passes only when every level with chains on two clocks is caught by both the clock check and the simulation, and fails when no level has two clocks. Only the lane has two clock domains; the crossbar and the top's own chains are all on ``clk``. A crossing in the other direction (``clk`` into a lane clock) shifts correctly in simulation and is caught by the clock check alone.

SLVT share
----------

``tests/vt_share.py`` counts standard cells by the Vt suffix of their kit name (``_L``, ``_R``, ``_SL``, ``_SRAM``) in databases or netlists. ``make vt-share`` gives it the final databases, since the ECO stages swap cells to RVT for hold and to SLVT for slew and setup after placement. Taps, fillers and decaps are not counted, which can only raise the share. Each level must keep SLVT within 35% of its own cells, and when the top and its partitions are given together, the assembled design counts each partition once for every instance::

    python3 tests/vt_share.py build/otlrx/6_final.odb build/otl_lane/6_final.odb build/otl_xbar/6_final.odb
    python3 tests/vt_share.py tests/cases/vt_share_bad.v

Partition channels
------------------

``tests/channels.py`` reads the placed top database and takes every instance of class ``BLOCK`` whose master is ``otl_lane`` or ``otl_xbar``. Two partitions are neighbours when their facing edges overlap and no other partition lies between them, and the gap between those edges is a plain channel. The top region north of the lanes faces no partition across it, so it is not measured. The script also prints the start and placed utilization of each partition type from its ``build/LEVEL/3_place.json``::

    python3 tests/channels.py build/otlrx/3_place.odb
    python3 tests/channels.py tests/cases/channels_bad.json

Flat timing
-----------

Sign-off times each level alone, with the partitions as Liberty views at the top, so it sees neither the paths inside a partition from the top's side nor one clock tree across the levels. ``tests/flat/run.py`` times the assembled design in OpenSTA instead. Each session reads the kit Liberty of one corner (LVT, RVT and SLVT, and the typical-only SRAM view at every corner), the three final netlists ``build/LEVEL/6_final.v`` linked at ``otlrx``, the top's ``6_final.spef`` at the top and each partition's under ``u_lane0`` to ``u_lane3`` and ``u_xbar``, and ``flow/sdc/otlrx_MODE.sdc``. The SDC is read with the clock tree marked as built, so the sign-off SDC procedures propagate the clocks and counts the port delays from the mean clock arrival over the registers of all levels, not the top's alone as in sign-off. The SRAM keeps the lane's 10% derate, analysis is on-chip variation with recovery, removal and clock gating checks on, and the SPEF is read again after the SDC because the SDC's loads reach the net models only then. There are four sessions (``func`` and ``shift`` at SS and FF), run four at a time with ``sta -threads 4``, each with its reports under ``build/owncheck/flat/STAGE/MODE_CORNER/``. In ``shift``, ``scan_en`` is left free, because OpenSTA passes no clock through a clock gate whose enable is held at 1. Its paths into the lane clocks would then fall under the shift SDC's bounds for clock crossings, which serve flop-to-flop paths, so the session gives ``scan_en`` the shift period into every clock, as into ``clk``.

The run fails on any of the following:

- a worst setup slack below 0 in any path group at SS, or a worst hold slack below 0 at SS or FF. Setup at FF is reported and not judged.
- a driver without parasitics or with part of its net unannotated (``report_parasitic_annotation``), or any line from ``check_setup -verbose``. In ``func`` the scan input of the first flop of each chain counts as unconstrained, since its only start is a ``scan_in`` port that the SDC takes out of timing. Such pins are listed apart in ``check_setup_scan_inputs.rpt``, and more of them than there are chains (78) fails the run.
- on ``clk`` in ``func``, a skew above 100 ps at SS or FF, or an insertion delay above 350 ps at SS. Both come from the late arrival at the clock pins. The skew is taken over the flops of every level and the insertion delay over the flops and the SRAM clock pins. The arrival at every such pin is listed in ``clock_arrivals.rpt``.
- a partition port over its budget at SS (below), a budgeted port that cannot be measured, a missing or unparsed report line, a crash or a time-out.

Partition budgets are read from the ``[[timing.port]]`` entries of ``signoff/otl_lane.toml`` and ``signoff/otl_xbar.toml``. A port's budget is the larger value of its ``input_ns`` or ``output_ns`` pair, and the smallest such value where several entries match. Entries without modes hold in ``func``, and in ``shift`` only the entries that name it count, because every flop takes its scan input there and the functional ports carry no path. Each pin of each of the five instances is measured on its own, so every lane placement is judged apart:

- An input's top share is its latest arrival minus the partition's reference. The reference is the mean clock arrival at the partition's flops (the midpoint of early and late arrival, averaged over the flops on that clock, SRAMs left out, as the sign-off SDC procedures take it), or for an entry against the pin (``rx_data``, ``rx_valid``, ``rx_los``) the clock's arrival where it enters the lane.
- An output's top share is the time that the receiving side takes, which is one ``clk`` period less the setup uncertainty, plus the partition's mean arrival, minus the earliest required time at the pin. An output of a lane's ``rx_clk`` scan chain is counted the same way, as its budget is on ``clk`` too.

Both are taken at the first cell inside the partition (the loads of an input, the driver of an output), so the short wire from the pin to that cell is counted to the top. A pin held by case analysis (``scan_en``) is reported as constant and not judged.

The smaller value of each pair is the port's minimum, in the SDC's signs (the lane's outputs have -30 ps, so they leave at least 30 ps after the lane's mean clock). At FF the top's share of every minimum is judged in every placement, and a share below it is a miss:

- A hop from one partition's output to another's input counts the top's delay between the two pins on the same path plus the sender's mean clock less the receiver's reference, against the receiver's input minimum less the sender's output minimum (0 ps from a lane to the crossbar).
- An input driven by the top counts its earliest arrival less the reference.
- An output captured by the top's registers counts the latest hold requirement there, for an output that leaves exactly at its minimum.

An output that reaches both the top and another partition, or a hop that cannot be traced, is a miss.

``--stage place`` writes the netlists from ``build/LEVEL/3_place.odb`` with OpenROAD into ``build/owncheck/flat/place_netlists/`` and runs without SPEF and with ideal clocks. No clock figure is measured there and the clock limits are not judged, so the verdict at that stage is PARTIAL at best. The default stage reads the final files and fails, naming them, while any is missing.

A fault case inserts a chain of cells between the top's net and one partition pin in a copy of the top netlist, and the faulted run passes only when it fails with the misses that the case names:

.. list-table::
   :header-rows: 1

   * - Case
     - Edit
     - Stages
     - Must fail
   * - ``tests/cases/flat_reset_delay.json``
     - two ``HB4xp67_ASAP7_75t_R`` on ``rst_n`` into ``u_lane2``
     - place, final
     - the 200 ps budget of ``u_lane2/rst_n``
   * - ``tests/cases/flat_clock_delay.json``
     - two ``HB4xp67_ASAP7_75t_R`` on ``clk`` into ``u_lane3``
     - final
     - the ``clk`` skew
   * - ``tests/cases/flat_xbar_clock_delay.json``
     - four ``HB4xp67_ASAP7_75t_R`` on ``clk`` into ``u_xbar``, about 140 ps at FF
     - final
     - the minimum of the hop from ``u_lane0`` to the crossbar

Commands::

    python3 tests/flat/run.py
    python3 tests/flat/run.py --stage place
    python3 tests/flat/run.py --stage place --fault tests/cases/flat_reset_delay.json
    python3 tests/flat/run.py --fault tests/cases/flat_clock_delay.json
    python3 tests/flat/run.py --fault tests/cases/flat_xbar_clock_delay.json

The script prints a table of the sessions, clocks and budgets, then one ``FIGURES`` line (``flat_setup_ns`` and ``flat_hold_ns`` for each mode and corner, ``core_skew_ps``, ``core_insertion_ps``), and writes the same to ``build/owncheck/flat/summary.txt``.

The figures below come from ``make signoff`` at commit da6b2f9 on the clean build of commit ac496f8, whose layout inputs are the same (``runs/counting_faults.rst``). Earlier builds are in the run records.

.. list-table::
   :header-rows: 1

   * - Session
     - Worst setup slack
     - Worst hold slack
   * - ``func`` SS
     - +12.5 ps (``clk``)
     - +28.4 ps
   * - ``func`` FF
     - +172.4 ps (not judged)
     - +6.2 ps
   * - ``shift`` SS
     - +84.8 ps (maximum delay paths)
     - +28.4 ps
   * - ``shift`` FF
     - +199.8 ps (not judged)
     - +6.2 ps

The core clock has 55.3 ps of skew across the hierarchy at SS (limit 100 ps) and 343.7 ps of insertion (limit 350 ps). The lane clocks have 6.2 ps of skew and 220.1 ps of insertion at SS.

Every maximum budget holds in all four lane placements. The smallest margins in ``func`` are 24.9 ps on the crossbar's ``out_*``, 48.7 ps on ``rst_n`` into ``u_lane3`` and 51.9 to 57.5 ps on the SerDes inputs of the four lanes. In ``shift`` the smallest is 567.7 ps on the scan outputs of ``u_lane3``. Six minimum budgets miss, all at FF in ``func``: the hop from lane 2 to the crossbar by 16.4 ps and the SerDes inputs of the four lanes by 8.5 to 8.6 ps (``flat_min_budgets`` in ``signoff/pending``, and the design plan, Partition budgets). The smallest margins that pass are 1.2 ps on lane 1's outputs into the top's registers, 5.1 ps on the hop from lane 3 and 6.9 ps on ``rst_n`` into the crossbar. Both clock cases failed as intended.

Earlier runs are in the run records. The first full pass had 376.3 ps of insertion and missed hold in ``shift`` on paths from ``rx_clk`` flops into ``clk`` synchronizers. The closure pass gave those paths asynchronous timing in the shift SDC, with the scan check as its proof (the closure pass record, Shift-mode crossings).

Idle power
----------

The port is idle while ``CONTROL.ENABLE`` is 0 or all four ``rx_losN`` are high. The idle sequencer then closes the clock gates of the lanes, the crossbar and the deskew controller, and every clock keeps running at the pins. In that state, standard-cell power at the typical corner must be at most 15% of full-load power. ``tests/power/run.py`` measures both from testbench runs on the gate-level design.

The sign-off testbench runs under Verilator inside ``tests/power/power_window.sv``, on the top netlist with the four lanes and the crossbar as their own netlists. Cell models come from the kit's typical Liberty as in the scan check, and the SRAM from its model. The wrapper follows every ``STATUS`` read of the testbench. Once a run is in the state of its window, the wrapper waits 200 core cycles for the state to settle, writes a VCD of every net below ``dut`` for the next 2,000 core cycles (1.78 us) and stops the run:

.. list-table::
   :header-rows: 1

   * - Window
     - Run
     - State
   * - ``full``
     - ``+test=workload``
     - steady rows during the testbench's line-rate measurement
   * - ``idle_los``
     - ``+test=idle_los``
     - all four ``rx_losN`` high after traffic, ``STATUS.IDLE`` read as 1, ``out_valid`` low
   * - ``idle_enable``
     - ``+test=idle_enable``
     - ``ENABLE`` cleared after traffic with every lane receiving, ``STATUS.IDLE`` read as 1, ``out_valid`` low

A window that leaves its state before it closes fails the run. The model is traced as VCD because a build with Verilator's SAIF trace (5.046) never aligned in any of the three runs, while the same build with VCD or without a trace behaves as the RTL does.

OpenSTA then reads the TT Liberty of every Vt flavour, the typical-only SRAM view, the same netlists and ``flow/sdc/otlrx_func.sdc``. At the final stage it also reads the ``6_final.spef`` of each level, the top's first and then each partition's under its instance, so that a net across a partition edge carries the wire of both sides. In the other order the partition's side is lost, and a net driven from inside a partition loses all its wire. The toggle rate and the share of time high of every net bit in the VCD are set on the net's driver pin, and the clock ports keep the rates of the SDC.

The power of every leaf instance is written out with its group and added up for each lane copy, the crossbar and the top's own cells. A cell with a clock on one of its outputs is clock network (tree buffers and clock gates), a register is sequential, and the rest is combinational. Leakage is taken out of each group and reported on its own, and the 20 SRAMs are reported apart. Standard-cell power is the sum over all other instances. The run fails when:

- either idle window is above 15% of ``full``,
- ``clk`` or an ``rx_clkN`` does not toggle at its rate in a window, ``full`` carries no output word, or the design does not hold 20 SRAMs,
- a driver pin has no net in the VCD, its activity does not reach the power analysis, or the analysis caps its toggle rate,
- the instance table leaves out a lane copy, the crossbar or the top, or differs by more than 0.1% from the groups of the power report,
- a file is missing, a line of the VCD or of the reports is not parsed, or a tool crashes or times out.

These table checks were seen to fail on an instance table without the crossbar's lines, on one with an unparsed line and on one with its last 5,000 lines cut.

The power analysis never reaches the SRAM read data and the cells fed only by it (1,472 pins, the 320 SRAM outputs and 48 inverters of each lane), so they read no toggles in ``full``. The lane's sign-off power table, which annotates every pin, puts 0.3 uW on those 48 inverters (``make signoff-otl_lane``), so these pins are counted apart rather than failed.

OpenSTA caps a pin's toggle rate at one transition per slew. For power, it also rates every pin of an ideal clock at the clock's transition from the SDC (0 ps here) instead of the slew of its net. In the synthesized netlists each clock gate drives its whole branch, with slews up to 4.4 ns, which cut the clock rate of every gated flop to 1/7 in ``full`` and gave a ratio of 24% at synthesis. At ``--stage synth`` every pin on a clock net and every clock are therefore given a slew of 40 ps, as a built tree would have. At the final stage the clocks are propagated, so that every flop and tree buffer sees the slew of the routed tree.

Commands::

    python3 tests/power/run.py --stage synth
    python3 tests/power/run.py --stage synth --fault tests/cases/power_gates_open.json
    python3 tests/power/run.py
    python3 tests/power/compare.py

The script prints a table of the windows, a table of each window by level and group, then one ``FIGURES`` line (standard-cell power of each window, both ratios and the SRAM power of ``full``), and writes the same to ``build/owncheck/power/summary.txt``. The level figures also go to ``levels.json`` and the instance tables to ``WINDOW_power.cells``, both in the stage's folder under ``build/owncheck/power/``. The Verilator build is reused while its sources and netlists stay the same. A fault case ties one pin of every instance of the cells it names in copies of the netlists, and the faulted run passes only when the windows it names exceed the limit. ``tests/cases/power_gates_open.json`` ties ``ENA`` of every ``ICG*`` cell high, so no branch stops in idle. ``tests/power/compare.py`` sets the ``full`` window of the last final run beside the power step of each level's sign-off run (below). It stops with ``COMPARE FAIL`` when a file is missing, a line is not parsed, the two sides read a different netlist of any level, or its sums of the sign-off tables do not give the figures of ``report.json``. It was seen to fail on a lane table with 1,000 instances taken out, on a clock list with an unknown group and on a crossbar netlist with one line added.

Results
~~~~~~~

We ran the three commands of the check on the present synthesized netlists and the final databases of the first full pass, with the testbench and scripts of commit 62f98be and ``tests/power`` as described here. A final run took 8.0 minutes, 5.6 of them to build the model. Without a tree or wires the synthesis figures are estimates, and every SRAM figure rests on its typical-only view:

.. list-table::
   :header-rows: 1

   * - Window
     - Synthesis, standard cells
     - Synthesis, idle / full
     - Final, standard cells
     - Final, SRAM
     - Final, idle / full
   * - ``full``
     - 32.80 mW
     -
     - 50.88 mW
     - 123.7 mW
     -
   * - ``idle_los``
     - 3.70 mW
     - 11.28%
     - 7.51 mW
     - 2.58 mW
     - 14.77%
   * - ``idle_enable``
     - 3.56 mW
     - 10.85%
     - 7.30 mW
     - 2.58 mW
     - 14.34%

Every driver pin was annotated, and no toggle rate was capped. With ``tests/cases/power_gates_open.json`` the synthesis run failed as intended, at 86.77% in ``idle_los`` and 91.30% in ``idle_enable``.

In the release run (``runs/release_1_0.rst``) the final-stage check read 51.34 mW of standard-cell power in ``full``, with 123.70 mW in the SRAMs, 7.63 mW in ``idle_los`` (14.86%) and 7.43 mW in ``idle_enable`` (14.47%). In the working build of commit ae0ced0, whose top has the new clock trunk, it read 51.38 mW, 7.67 mW (14.93%) and 7.47 mW (14.54%), 0.07 points under the limit (``runs/top_trunk.rst``). On the clean build of commit ac496f8 it reads 47.27 mW, 7.67 mW (16.23%) and 7.49 mW (15.85%) (``runs/counting_faults.rst``). In the working build of commit fc2558e, whose partitions first had fixed-depth clock trees, it read 47.22 mW, 7.65 mW (16.20%) and 7.46 mW (15.79%), which misses the limit: each lane copy fell to 6.57 mW and the crossbar to 13.02 mW in ``full``, while the top's own cells kept 6.86 mW in ``idle_los`` (``runs/partition_trees.rst``). Every driver pin was annotated, and no toggle rate was capped. By level:

.. list-table::
   :header-rows: 1

   * - Level
     - ``full``
     - ``idle_los``
     - ``idle_enable``
   * - each lane copy
     - 7.35 to 7.38 mW
     - 0.19 mW
     - 0.19 mW
   * - ``u_xbar``
     - 13.96 mW
     - 0.03 mW
     - 0.03 mW
   * - top's own cells
     - 7.91 mW
     - 6.84 mW
     - 6.64 mW

The top carries 90% of the idle figure, and almost all of it runs on the never-gated ``clk`` as the plan requires. The instance table of the first full pass showed where: in ``idle_los`` the ``clk_regs`` branch of the tree (327 buffers) drew 2.81 mW and the 1,890 flops of the register file, counters and loss-of-frame timers (``u_regs``) 2.77 mW, and the management flops 0.37 mW. Each lane kept 0.19 mW, of which 0.11 mW was the 437 hold buffers on its ``rx_data`` inputs, which still toggle with the SerDes data ahead of the closed receive gate, and 0.05 mW the ungated part of the ``rx_clk`` tree, which feeds that gate and the ``rx_clk`` synchronizers. The crossbar keeps only its leakage.

Up to the first full pass the final stage kept the SDC's ideal clocks, so flops and tree buffers were rated at a slew of 0 ps. It also took the design total of the power report, which falls 0.02 mW short of the sum of its groups. The same run before and after:

.. list-table::
   :header-rows: 1

   * - Window
     - First full pass, ideal clocks
     - Propagated clocks, instance sum
   * - ``full``
     - 51.31 mW
     - 50.88 mW
   * - ``idle_los``
     - 7.59 mW (14.79%)
     - 7.51 mW (14.77%)
   * - ``idle_enable``
     - 7.37 mW (14.37%)
     - 7.30 mW (14.34%)

Against sign-off's power
~~~~~~~~~~~~~~~~~~~~~~~~

We made this comparison on the final databases of the first full pass, and did not repeat it on the release run, whose sign-off reads 48.17 mW for ``otl_lane``, 12.37 mW for ``otl_xbar`` and 212.68 mW for ``otlrx``.

On the first full pass, sign-off reports 48.15 mW for ``otl_lane``, 12.32 mW for ``otl_xbar`` and 212.30 mW for ``otlrx``, at TT on the run ``test=workload`` (``make signoff-otl_lane``, ``make signoff-otl_xbar``, ``make signoff-otlrx``). These are not standard-cell figures:

- Of the lane's 48.15 mW, 40.93 mW are its five SRAMs. The SRAM Liberty gives 30.93 mW (6.19 mW each, nearly all of it internal power), and ``[power] macro_mw.fakeregfile_64x64 = 2.0`` in the lane's limits adds 2 mW to each instance on top of that. The lane's standard cells come to 7.22 mW.
- The top counts each partition instance at its own level's figure, 4 x 48.15 + 12.32 = 204.91 mW, so its own cells come to 7.39 mW.

The standard cells of the whole port are therefore 4 x 7.22 + 12.32 + 7.39 = 48.59 mW at sign-off, against 50.88 mW in the ``full`` window. ``python3 tests/power/compare.py`` gives them by level and group (mW, sign-off / check, leakage taken out of each group):

.. list-table::
   :header-rows: 1

   * - Level
     - Clock network
     - Sequential
     - Combinational
     - Leakage
     - Standard cells
     - SRAM
   * - ``u_lane0``
     - 2.78 / 2.78
     - 3.37 / 3.40
     - 1.06 / 1.16
     - 0.011 / 0.011
     - 7.22 / 7.35
     - 40.93 / 30.92
   * - ``u_lane1``
     - 2.78 / 2.78
     - 3.37 / 3.40
     - 1.06 / 1.17
     - 0.011 / 0.011
     - 7.22 / 7.37
     - 40.93 / 30.92
   * - ``u_lane2``
     - 2.78 / 2.78
     - 3.37 / 3.41
     - 1.06 / 1.16
     - 0.011 / 0.011
     - 7.22 / 7.36
     - 40.93 / 30.92
   * - ``u_lane3``
     - 2.78 / 2.78
     - 3.37 / 3.40
     - 1.06 / 1.14
     - 0.011 / 0.011
     - 7.22 / 7.33
     - 40.93 / 30.92
   * - ``u_xbar``
     - 4.09 / 4.09
     - 6.84 / 7.50
     - 1.37 / 2.31
     - 0.023 / 0.022
     - 12.32 / 13.93
     -
   * - top's own cells
     - 3.32 / 3.32
     - 3.81 / 3.82
     - 0.25 / 0.40
     - 0.015 / 0.015
     - 7.39 / 7.56
     -
   * - port
     - 18.53 / 18.53
     - 24.13 / 24.94
     - 5.86 / 7.33
     - 0.080 / 0.080
     - 48.59 / 50.88
     - 163.71 / 123.70

Clock network and leakage agree within 0.005 mW at every level, and the whole difference of 2.29 mW is data activity in sequential (0.81 mW) and combinational cells (1.47 mW). Item by item:

- Workload and window. Both take the same bench run (``+test=workload``, seed 1, 400 ns of skew). Sign-off averages the whole run of 117.5 us, whose first 47.7 us pass in reset, hunting and aligning with no output word. The check averages 2,000 cycles of steady rows in the line-rate measurement, as a full-load figure should. The crossbar, which moves nothing until rows start, takes 1.61 mW of the difference, each lane 0.10 to 0.14 mW and the top 0.16 mW.
- Activity source. Both come from zero-delay simulation of the same final netlists, so neither counts glitches. Sign-off annotates every pin and the check every driver pin, which gives the same figures. The lane's sign-off run records the activity of ``u_lane0`` and the top counts it four times, while the check simulates each copy. The copies differ by up to 0.04 mW.
- Corner. Both read the TT Liberty of the LVT, RVT and SLVT cells and the single typical view of the SRAM.
- Parasitics. Sign-off's TT extraction and the flow's ``6_final.spef`` differ only in the date line. Sign-off analyses each level alone, with a BUFx4 driver and 5 fF on every port, while the check sees the nets across partition edges with the wire of both sides.
- Clock gating and clock tree. Both simulate the kit clock gates, and sign-off defines no clock in its power session, so every tree pin carries its simulated rate and its propagated slew. The check now propagates its clocks as well (previous section). Clock network power agrees to 0.005 mW for the port.
- Which cells count. Both count every kit cell, tree buffers and clock gates included. Fillers and tap cells carry no power in sign-off and are not in the check's netlists. Sign-off's clock, sequential and combinational figures include each group's leakage, and its leakage figure includes the SRAMs' 0.64 mW per lane, so leakage is shown apart in the table above.
- SRAMs. The check takes the Liberty power of the SRAMs apart and leaves them out of the ratio (30.92 mW per lane in ``full``, their leakage alone in idle). Sign-off adds 2 mW to each instance, 10 mW per lane, which the check does not.

None of the remaining differences touches the idle ratio, which compares windows of the check alone.

Other slice widths
------------------

The sign-off command builds the bench once, at the package's ``SLICE_WIDTH`` of 32, because a bench may not override parameters. The design plan accepts widths 32 to 48. Across that range the number of slices, the pad bits at the foot of the last slice, the row spacing, the latency and the idle drain all change, and width 32 has no pad bits at all. ``tests/slice_width/run.py`` copies ``rtl/`` under ``build/owncheck/slice_width/`` and sets ``SLICE_WIDTH`` in the copy of the package. It builds ``otlrx_tb`` on the copy with Verilator, using the SRAM model and the clock gate model of the four-state check, and runs the twelve runs of ``design.json`` at the core period, four at a time. Each run is judged as the sign-off bench is: its last bench line must be ``BENCH PASS``, with no ``BENCH FAIL``, error, failed assertion, non-zero exit or time-out. The default widths are 48 (three slices, 16 pad bits) and 40 (four slices, 32 pad bits).

The bench takes its width-dependent figures from the package. ``idle_timing`` counts a drain of 30 + ``SLICES`` cycles, and ``lane_ids`` adds the 2 + ``SLICES`` cycles from the buffer read to the output word when it times the first ID change onto a row start.

With ``--fault`` the patch is applied to the copy as well, and the run passes only when a run that passes on the design fails with the fault. ``tests/cases/xbar_slice_base_pad.patch`` adds the pad bits to the block bit of each slice in ``otl_xbar`` instead of taking them off. At width 32 there are no pad bits, so this fault changes nothing at the ports there, and neither the sign-off bench nor its mutants can show it::

    python3 tests/slice_width/run.py
    python3 tests/slice_width/run.py --width 48 --fault tests/cases/xbar_slice_base_pad.patch

Latest results
--------------

These come from ``make signoff`` at commit da6b2f9 on the clean build of commit ac496f8 (``runs/counting_faults.rst``), where ``make own-checks`` ran every check to its end. Earlier runs are in the run records.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``tests/xcheck/run.py``
     - PASS in both cases, 1,200 cycles each
   * - ``tests/xcheck/run.py --fault ...``
     - fault caught in both cases (1,196 and 1,180 failing cycles)
   * - ``tests/scan/run.py``
     - PASS on the final databases of a clean build of commit ac496f8: ``otl_lane`` 12 chains of 193 to 200 flops (2,382), ``otl_xbar`` 18 chains of 235 (4,230), ``otlrx`` 12 chains of 225 (2,700), each on one clock
   * - ``tests/scan/run.py --level otl_lane --cut`` and ``--mix``
     - faults caught on the same databases: the cut chain in the netlist trace and in simulation, the joined lane chain by the clock check, the length limit and the simulation
   * - ``tests/vt_share.py``
     - PASS on the final databases: 365 SLVT cells of 99,686 in the assembled design (0.4%), at most 0.9% in the crossbar
   * - ``tests/vt_share.py tests/cases/vt_share_bad.v``
     - FAIL as intended, 40.0% SLVT
   * - ``tests/channels.py``
     - PASS: 1.728 um between neighbouring lanes, 8.892 um from lanes 2 and 3 to the crossbar. Utilization at start and after placement is 54.8% and 58.5% for ``otl_lane``, 50.0% and 57.0% for ``otl_xbar``.
   * - ``tests/channels.py tests/cases/channels_bad.json``
     - FAIL as intended, 19.728 um between ``u_lane1`` and ``u_lane2``
   * - ``tests/flat/run.py``
     - FAIL on six minimum budgets at FF (Flat timing); core insertion 343.7 ps and skew 55.3 ps pass
   * - ``tests/flat/run.py --fault tests/cases/flat_clock_delay.json`` and ``flat_xbar_clock_delay.json``
     - both faults caught, the first by the core skew, the second by the minimum of the hop from ``u_lane0``
   * - ``tests/power/run.py``
     - FAIL: 16.23% with all ``rx_losN`` high and 15.85% disabled, of 47.27 mW (Idle power); the fault case caught at synthesis in both windows
   * - ``flow/stream_gds.py`` on ``tests/cases/stream_no_layout.def``
     - fails as intended on a placed master with no layout
   * - ``tests/slice_width/run.py``
     - PASS, all twelve runs at widths 40 and 48 (and at 32 with ``--width 32``), in about 25 s of runs per width after a build of 90 to 105 s
   * - ``tests/slice_width/run.py --width 48 --fault ...``
     - fault caught by ten runs, each at its first word with ``out_sof`` (a frame older than the deskew buffer can hold); ``idle_timing`` and ``mgmt`` send no row and pass

The slice width rows come from ``make slice-widths`` at commit 984bd75, whose RTL is that of ac496f8.

The scan script's cut case at every level (``--cut`` without ``--level``) was run on the same final databases, and every level failed it in the netlist trace and in simulation.

The chain trace in the database was tried on three copies of the lane's final database, each with one scan connection changed:

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - scan input of the middle flop of chain 0 left open
     - FAIL, chain 0 breaks after flop 99 in the database trace
   * - scan input of the first flop of chain 0 left open
     - FAIL, 2,382 scan flops in the netlist and 2,183 on the traced chains
   * - first flop of chain 6 fed from the middle of chain 0
     - FAIL, chain 0 reaches two scan flops after flop 99

The four-state check runs in about 3 s, the three runs of the scan check in about 1 min for all three levels, and the other two in a few seconds each.

Sign-off testbench
------------------

The runs of ``otlrx_tb`` are described in the test plan. Two runs now cover the two scenarios of the deskew controller note that its models cannot show at the output, and the power-up of ``fas_llm`` now passes over false FAS patterns:

- ``llm_exchange`` puts five consecutive lane IDs on each physical lane. While the port runs, the lane markers of two logical lanes ten IDs apart are exchanged at two FAS positions each and then given back. Once both streams carry the other ID, their P lies 1,020 words from that of the other 18, so every attempt to align gives up in the pass phase of the search. The burst must end after the row in progress, ``STATUS`` must show aligning and never running, and ``LANE_ID0`` to ``LANE_ID3`` must show the exchanged IDs. A physical lane that carries neither stream loses signal for 8 ``rx_clkN`` cycles during the search, which counts one ``LOS_EVENTS``, five ``OOF_EVENTS`` and no loss of alignment. Once the markers are back the port must realign, with exactly one ``LOSS_OF_ALIGNMENT`` and four ``LLM_MISMATCHES`` on each of the two streams.
- ``los_sweep`` raises ``rx_losN`` on one physical lane for 8 ``rx_clkN`` cycles (1 and 2 cycles for the first two pulses of each run), placed so that the first ``rx_clkN`` edge that samples it falls 4 to 29 core cycles after the first word of a row. Rows start every 25 or 26 cycles, so the loss reaches the controller in every cycle of a row. Every burst must end on a whole row, and every pulse must count one ``LOS_EVENTS``, five ``OOF_EVENTS`` and one ``LOSS_OF_ALIGNMENT`` and be followed by a clean realignment. Three physical lanes carry five consecutive IDs with a gap after each, so the pulsed lane is back in frame within about 26 frames. The 26 offsets need 26 realignments, so they are split over two runs (``+sweep_from=4 +sweep_to=16`` and ``+sweep_from=17 +sweep_to=29``) of 468 us of simulated time each.
- ``los_sweep`` makes its first pulse one ``rx_clkN`` cycle long and its second two, and reads ``IN_FRAME`` back to back around every pulse. The lane's five bits must fall together once and stay low, and ``OOF_EVENTS`` must count one per stream. ``rx_losN`` changes 20 ps after the ``rx_clkN`` edge, because the lane samples it on a gated copy of the clock that rises a delta later and would otherwise take it in the edge that drove it. The two-cycle pulse starts where its first sampling edge falls in the first quarter of a core cycle, where the lane's crossing of it takes longest. With the RTL of commit 43337e3 both halves fail at their first pulse, with ``IN_FRAME`` back at 000fffff 7 and 8 cycles after the rise, and a two-cycle pulse alone leaves ``OOF_EVENTS`` at 2.
- ``lane_los`` takes the lead back from 65 words in two steps. The first stops the ``rx_validN`` gaps, sets every lane clock to 1.4306 ns and leaves the last stream 448 periods less one core cycle (640.02 ns) behind the first. The leading lane then overruns one cycle after the last one fills at any R, and the port must align at once with a row in its first cycle in running. ``LOSS_OF_ALIGNMENT`` must lie between the periods of running that ended and all that left rows at the port, and ``STATUS`` must never read running without a row at the port from 100 cycles before to 16 after. With the RTL of commit 43337e3 every attempt there enters running a cycle before its first row and leaves at once, and the run fails with ``LOSS_OF_ALIGNMENT`` at 6 against one period of running. With that check left out, a ``STATUS`` read of 000000c0 with no row nearby fails it.

These checks have known limits:

- ``STATUS`` is read every other cycle, so a running state of one cycle is seen about half the time in each attempt. On the RTL of commit 43337e3 it was seen.
- The entry race of ``lane_los`` rests on the bench's model of when each byte arrives, and a tie within 1 ps at a clock edge could move it by a cycle. The result is fixed for seed 1.
- The false return to frame after a two-cycle pulse lasts one cycle, so whether an ``IN_FRAME`` read sees it depends on the phase. The ``OOF_EVENTS`` count fails in every case.
- The bench runs at slice widths 32 (sign-off), 40 and 48 (Other slice widths). The other widths of the accepted range are not run, and the runs at 40 and 48 use a behavioural model of the kit clock gate.
- ``fas_llm`` starts with false FAS patterns (F6 F6 28 28 and a marker) in the payload of the first frame, on the two lanes whose first real FAS comes earliest. Both lanes start confirming at the false position and so miss their first real FAS. One finds no pattern 16,320 bytes on, and the other finds it with a marker of 240 or more, so both go out of frame. ``IN_FRAME`` must show both out of frame 23 frames in, and the first burst waits until both have confirmed at their real FAS.

All ten runs pass with ``signoff run signoff/otlrx.toml -D views=rtl --only lock,design,bench`` (at ``-j 4``, with other jobs on the machine):

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Simulated
     - Wall time
   * - ``workload``
     - PASS
     - 117 us
     - 5.0 s
   * - ``rx_reset``
     - PASS
     - 157 us
     - 5.4 s
   * - ``idle_los``
     - PASS
     - 112 us
     - 3.7 s
   * - ``idle_enable``
     - PASS
     - 156 us
     - 5.3 s
   * - ``lane_los``
     - PASS
     - 124 us
     - 3.9 s
   * - ``fas_llm``
     - PASS
     - 157 us
     - 5.6 s
   * - ``llm_exchange``
     - PASS
     - 144 us
     - 4.5 s
   * - ``los_sweep`` 4 to 16
     - PASS
     - 468 us
     - 14.7 s
   * - ``los_sweep`` 17 to 29
     - PASS
     - 468 us
     - 16.2 s
   * - ``mgmt``
     - PASS
     - 2 us
     - 0.1 s
   * - ``lane_ids``
     - PASS
     - 257 us
     - 9.4 s
   * - ``idle_timing``
     - PASS
     - 118 us
     - 1.5 s

The twelve runs took 77 s together (``signoff run signoff/otlrx.toml --only lock,design,bench,coverage,mutants``, at ``-j 4`` on a loaded machine). The first ten took 64 s together, above the 40 s that the sign-off command advises for all runs, because gate-level simulation and the mutant check repeat them. Every run stays well inside its own limit of 40 s. Built and run alone under a lighter load, the sweep took 24 s as one run, and each half takes about 11 s.

The mutant check on the twelve runs, in the CI group ``signoff run signoff/otlrx.toml --only lock,design,bench,coverage,mutants`` (at ``-j 4``), catches 26 of 30. ``lane_ids`` turns every lane's ID and gives it back, so that one stream's change alone completes a new set of IDs, and ``idle_timing`` checks the idle sequence cycle by cycle against the Idle section of the interface specification (30 + ``SLICES`` cycles of drain, 34 at the planned width, then 16 cycles of reset). ``idle_enable`` also checks that the lane ID registers hold while the port is disabled:

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
     - Proved equivalent
   * - all modules
     - 26 of 30
     - 26
     - 2
   * - control logic
     - 17 of 20
     - 14
     - 2

The check passes both bars. The survivors of both draws, and why no run catches them, are listed under Mutants the bench does not catch in the test plan. The lane map loaded outside hunting with ``quiet`` was one of them until ``lane_ids`` timed its first ID change onto a row start. ``signoff run signoff/otlrx.toml --only lock,design,bench,mutants -j 3`` now catches it in ``lane_ids`` and reads 27 of 30 and 18 of 20, against 27 of 30 and 17 of 20 before. The change adds 2 us to the 257 us that ``lane_ids`` simulates. With ten runs the check caught 22 of 30 and 15 of 20.

Each partition's sign-off draws its own mutants inside the partition. With the ``relock`` run added to the partition benches, the lane catches 30 of 30 and 19 of 20, and the crossbar 30 of 30 and 18 of 20 (``signoff run signoff/LEVEL.toml --only lock,design,bench,mutants,gatesim``). The release run caught 28 of 30 and 29 of 30. The three survivors left change nothing at the ports, and the test plan gives the reason for each.

Coverage
--------

Coverage is measured by the sign-off command over all runs on the RTL::

    signoff run signoff/otlrx.toml -D views=rtl --only coverage

.. list-table::
   :header-rows: 1

   * - Exclusions
     - Lines
     - Branches
   * - none
     - 814 of 819 (99.39%)
     - 325 of 327 (99.39%)
   * - the one below
     - 814 of 816 (99.76%)
     - 325 of 326 (99.69%)

The bar is 90% for both. The first row was measured with the sweep as one run, and splitting it changes no stimulus. One exclusion stands in ``signoff/otlrx.toml``:

.. list-table::
   :header-rows: 1

   * - Module
     - Text
     - Reason
   * - ``otl_idle``
     - ``default: begin``
     - The sequencer state has five codes in three bits, and no input leads to the other three.

The one point still missed is the search limit of the find phase in ``otl_deskew`` (``steps == STEPS_LAST`` while no lane is available). A stream is available at R when P - R, modulo 2040, lies between 2 and 1019. For any P this holds at one of the 20 frame starts that the find phase visits, and P moves only a few words during the search. Find therefore ends at the first available stream, unless the flags of every stream are low. That happens only out of frame or after an ID change, and both end the attempt as a loss first. No input reaches this limit. The pass-phase limit has the same text on its own line and is reached, so an exclusion by text would take out a covered point as well, and we leave the find-phase point counted.

CI runs coverage in ``make ci-bench`` together with the lock, design, bench and mutant checks. Its command with the default partition views, ``signoff run signoff/otlrx.toml --only lock,design,bench,coverage,mutants`` at ``-j 4`` on a shared machine, took 15.7 minutes with the twelve runs: 33 s for the design check, 202 s for the bench, 211 s for coverage and 941 s for the mutants. Coverage reads 99.76% of lines and 99.71% of branches there.
