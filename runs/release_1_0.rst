Release 1.0
===========

Release 1.0 is commit f9830bc. The design is not signed off: every level passes its own sign-off and the release bars, and one project check misses, core clock insertion across the hierarchy (395.3 ps against 350 ps at SS).

The run
-------

A clean clone of f9830bc, with an empty build folder and no ``HOME``, ran ``make signoff``. It builds each level from its RTL to GDS, with its ECO stage, judges each with ``signoff run signoff/LEVEL.toml --record``, and then runs ``make own-checks``. The partitions ran side by side at 4 threads each and the top at 8. After it, the same checkout ran ``signoff run signoff/LEVEL.toml --release`` for each level, each into a folder of its own, and then ``make -j2 handoff``, ``make flat-excerpt``, ``make pin-orders`` and ``make layout-pictures``.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``otl_lane``, RTL to GDS
     - 41 min (4 threads)
     - 0 overflow in global routing, 0 detailed-routing violations
   * - ``otl_xbar``, RTL to GDS, beside the lane
     - 2 h 25 min (4 threads): 1 h 14 min to route, 1 h 3 min in the ECO (51 min of it the shift reroute)
     - 0 overflow, 0 violations
   * - ``signoff run`` of each partition, ``-j 8``
     - 15 min and 10 min
     - ``otl_lane`` SIGNOFF PASS (27 passed), ``otl_xbar`` SIGNOFF PASS (26 passed)
   * - ``otlrx``, RTL to GDS
     - 47 min (8 threads)
     - 0 overflow, 0 violations
   * - ``signoff run signoff/otlrx.toml``, ``-j 8``
     - 16 min
     - SIGNOFF PASS (29 passed)
   * - ``make own-checks``
     - 4 min
     - four-state reset, scan shift, SLVT share and channels pass; flat timing fails on core insertion alone, and ``make`` stopped there
   * - whole ``make signoff``
     - 3 h 44 min (17:25 to 21:09 UTC)
     - exit 1, from the flat timing miss
   * - ``make -k idle-power check-gds-case``, the own checks that ``make`` did not reach
     - 10 min
     - idle power PASS, its fault case caught; the GDS case refused, as intended
   * - ``signoff run signoff/LEVEL.toml --release``
     - 27 min, 24 min and 26 min (``-j 3``, ``-j 3``, ``-j 6``)
     - ``otl_lane`` SIGNOFF PASS (28 passed), ``otl_xbar`` SIGNOFF PASS (27 passed), ``otlrx`` SIGNOFF PASS (30 passed)

Every database, GDS and netlist of the run is byte-identical to that of the working build from which the figures of the channel-row record came (``5_route``, ``5_eco`` and ``6_final`` databases, ``6_final.gds`` and ``6_final.v`` of each level). The generated files committed from the run (``runs/signoff.csv``, ``doc/pins/LEVEL.csv``, ``runs/otlrx_flat_timing.txt`` and the layout pictures) came out identical to the committed files, so this record changes none of them.

``make -j2 handoff`` rebuilt the views of every level from the run's databases into ``build/handoff/LEVEL/``. Every file equals the working build's, except the date line of each SPEF and the order of the arcs in the top's SS and FF Liberty, whose sorted lines are the same. The comparison of views with flat timing is unchanged: the views read up to 43.2 ps more setup slack than flat timing at SS, and 227 of 372 figures differ by more than 5 ps (doc/integration.rst, Partition views).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``otl_lane``
     - ``otl_xbar``
     - ``otlrx``
   * - Verdict in ``make signoff``
     - PASS, 27 passed
     - PASS, 26 passed
     - PASS, 29 passed
   * - Setup slack, worst of both modes (ps)
     - +22.3
     - +19.5
     - +38.6
   * - Hold slack, worst of both modes (ps)
     - +6.0
     - +2.7
     - +10.2
   * - Mean ``clk`` arrival at the registers, SS (ps)
     - 184.8
     - 223.5
     - 346.2
   * - Worst slew at SS (limit 200 ps)
     - 196.3 ps
     - 199.5 ps
     - 165.8 ps
   * - Static IR drop
     - 0.46%
     - 0.43%
     - 1.52%
   * - Power at TT, workload (mW)
     - 48.2, of which 40.9 SRAM
     - 12.4, of which 0.0 SRAM
     - 212.7, of which 205.1 SRAM
   * - Cell area (um2)
     - 1,906
     - 3,763
     - 2,554
   * - Wire length (um)
     - 88,431
     - 229,210
     - 220,425
   * - Router violations, DRC violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - Line rate (Gb/s)
     - 111.85
     - 111.85
     - 111.85
   * - Mutants caught, all and control (%)
     - 93.3, 95.0
     - 96.7, 90.0
     - 90.0, 85.0
   * - Lines and branches covered (%)
     - 100.00, 100.00
     - 100.00, 100.00
     - 99.76, 99.71

``make signoff`` ran each level with ``--record``, so the record check was not applicable there, and the ``--release`` runs compared the figures with ``runs/signoff.csv`` and passed it. No level has a ``[[fault]]`` entry, so the release bars added no fault case.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Fault case
   * - Four-state reset (``tests/xcheck/run.py``)
     - PASS in both cases, 1,200 cycles each
     - caught in both (1,196 and 1,180 failing cycles)
   * - Scan shift (``tests/scan/run.py``)
     - PASS: 12 lane chains of 193 to 200 flops, 18 crossbar chains of 235, 12 top chains of 223 or 224, each on one clock
     - cut chain and mixed-clock chain caught
   * - SLVT share (``tests/vt_share.py``)
     - PASS: 91 of 89,522 cells in the assembled design (0.1%)
     - FAIL as intended, 40.0%
   * - Channels (``tests/channels.py``)
     - PASS: 1.728 um between lanes, 8.892 um to the crossbar
     - FAIL as intended, 19.728 um
   * - Flat timing (``tests/flat/run.py``)
     - FAIL on core insertion alone: 395.3 ps at SS against 350 ps. Setup +19.5 ps in ``func`` and +114.7 ps in ``shift`` at SS, hold +4.5 ps at FF in both, core skew 62.9 ps, every partition budget met in all four lane placements (closest ``rst_n`` into ``u_lane3``, 182.2 ps of 200 ps)
     - caught, 177.8 ps of core skew
   * - Idle power (``tests/power/run.py``)
     - PASS: 7.63 mW with all ``rx_losN`` high (14.86%) and 7.43 mW disabled (14.47%), against 51.34 mW at full load, the same figures as the working build
     - caught at synthesis in both idle windows
   * - GDS stream (``flow/stream_gds.py``)
     - part of every level's GDS stage
     - a DEF with a placed master that has no layout is refused, as intended

The flat timing summary is identical, line for line, to that of the working build. ``make signoff`` runs the own checks without ``-k``, so the flat timing miss stopped it before the idle power check and the GDS case. After the release, ``make signoff`` runs them with ``-k``, so that a miss no longer hides the checks after it.

Open items
----------

``signoff/pending`` holds two rows, both the project's own, so no sign-off check is open:

- ``flat_insertion``: 395.3 ps of core clock insertion at SS at lane 3's reset register in the top (``part_rst_n[3]``), against 350 ps (DR-10), with 62.9 ps of skew. The top's trunk takes 156 to 185 ps from the ``clk`` pin to the partition pins, and the partitions 193 to 219 ps behind them. Three attempts have not closed it (lane sink clusters of 24 within 40 um, crossbar clusters of 40 within 80 um, and a hand-built two-stage trunk, which would leave about 360 ps). Timing reports of the final partition databases at SS show where the partitions' share goes. The lane's core clock passes its gate and four buffer levels of 33 to 47 ps each (199.6 ps to a register), and the crossbar's its gate and five levels (237.0 ps), whose upper three branch only two to four ways. A probe of the tree builder's settings on the placed partitions (not committed), with estimated parasitics, cut the latest arrival from 226.0 to 218.6 ps in the lane (BUFx16f trunk buffers) and from 241.1 to 213.1 ps in the crossbar (clusters of 40 within 80 um with BUFx16f). Without level balancing, or with trunk buffers every 150 um, nothing changed or it got worse. The builder's settings alone therefore do not close it. Closing it needs flatter partition trees, and with them a rebuild of both partitions.
- ``limit_sram_power``: the lane's locked limits add 2 mW to each SRAM on top of the 6.19 mW that its view gives at the workload, while the requirements count 2 mW per SRAM in the static IR budget. The drop is therefore judged with about four times the stated SRAM current, and still passes (lane 0.46%). This is a possible misstatement in the limits.

Not done or not answered:

- The mutants that survive the partitions' own draws have no test and no written reason yet: in the lane, survivor 14 (``difference_valid`` held at 1 in a writer), 15 (the FIFO's ``hold`` held at 0 in ``rd_live``) and 100 (bit 3 of the increment of ``word_gap`` inverted); in the crossbar, survivor 11 (``lane_map_q[25]`` held at 1) and 93 and 102 (``row_start_q`` inverted as the load condition of ``rotation_q`` and ``lane_map_q``). Both partitions pass the mutant bars. The top's survivors are answered in the test plan (Mutants the bench does not catch).
- The top's mutant figure depends on the load of the machine. In this run the prover showed the mutant that ignores the response credit for a write's last word equivalent, and the check caught 27 of 30. In a run of the same inputs beside other jobs the proof did not settle, the mutant stayed a survivor, and the check caught 26 of 30, which still passes the bar of 26.
- The partitions' Liberty views leave out the 5% derates, so the top's timing through them reads up to 43.2 ps more setup slack than flat timing (doc/integration.rst, Partition views). Flat timing is the reference.
- Every figure through an SRAM path, and every power and IR figure, rests on the SRAM's typical-only view and is an estimate. The SRAM is an empty cell in every GDS, and the kit has no antenna rules.
