Clean build of commit 76fd878
=============================

What was run
------------
One ``make signoff`` from a fresh clone of commit 76fd878 into an empty build folder, with no HOME, at 4 threads a partition and 8 at the top. It started at 11:24 and ended at about 14:20 (the lane reached GDS in 25 min, the crossbar in 88 min, the top in 42 min). This is the first clean build of the trunk built by query and of the ECO's RVT hold pass: the figures in ``top_trunk.rst`` came from a working build whose partition stages were reused from release 1.0.

Results
-------
.. list-table::
   :header-rows: 1

   * - Level or check
     - Result
   * - ``otl_lane``
     - SIGNOFF PASS, 26 passed: setup +22.3 ps, hold +6.0 ps, 48.2 mW (SRAM power is an estimate)
   * - ``otl_xbar``
     - SIGNOFF PASS, 25 passed
   * - ``otlrx``
     - SIGNOFF PASS, 28 passed: setup +18.8 ps, hold +11.1 ps, 212.7 mW (SRAM power is an estimate); its mutant run left one survivor (``rtl/otl_deskew.sv`` line 327, the ``hunting && quiet`` condition of the lane map load)
   * - Flat timing (``tests/flat/run.py``)
     - FLAT FAIL, 1 miss: core insertion 366.5 ps at SS against 350 ps, at ``u_lane0/g_stream[0].u_writer.read_pos[4]``; skew 64.5 ps; setup +19 ps (func SS) and +105 ps (shift SS); hold +8 ps (func FF) and +5 ps (shift FF). Its fault case failed as intended (10 misses).
   * - Idle power (``tests/power/run.py``, estimate)
     - POWER PASS: 14.93% with every ``rx_losN`` high, 14.54% disabled, of 51.38 mW; the fault case was caught
   * - Four-state reset, scan shift, SLVT share, channels
     - pass; each fault case failed as intended

The pass counts are one lower at each level than in ``top_trunk.rst`` and ``release_1_0.rst`` because this run did not record its figures (``record`` not applicable); ``runs/signoff.csv`` written by the run is byte-identical to the committed one. Every figure above equals the working build's, so the working build's reuse of the release partitions stands.

``make signoff`` stopped with an error because flat timing failed; the own checks after it ran under ``-k``.

Still open
----------
- Core insertion (366.5 ps against 350 ps), as in ``top_trunk.rst``.
- A trial of the two changes that ``top_trunk.rst`` names was started in a working build and not finished: fixed-depth partition trees, a chain cut that stops only at or below the latest block register, and a stage after the ECO that swaps cells to SLVT, with no wire change, for slew and setup misses left by the ECO's route. On the crossbar that stage took setup from -2.7 to +2.1 ps with 71 swaps, and left 10 pins over the 200 ps slew limit (worst 219.5 ps at ``place6135/A``, from 26 over 194 ps before), so the crossbar would still fail sign-off on slew. It did not land. Six of its drivers were swapped for slew, among them the registers ``g_group[1].u_slice.stream_q[66]`` and ``g_group[0].u_slice.stream_q[43]``, whose outputs still read 213.9 and 205.6 ps: a harder threshold voltage does not carry those nets, which need a buffer or a larger driver, and so a wire change after the route.
