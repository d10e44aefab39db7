Test plan
=========

The top-level testbench ``otlrx_tb`` drives ``otlrx`` only at its ports and is written from the interface specification and the deskew note. It builds an OTU4 stream of its own (FAS, MFAS counting frames, the rest from a seeded generator), distributes it over 20 logical lanes as ITU-T G.709 Annex C describes, delays each logical lane by its own number of bits, and bit-interleaves five lanes onto each physical lane in a random order. Every lane clock runs at the locked 1.4306 ns with its own phase and an offset of up to 10 ppm. The core clock takes ``+period_ns``. The bit offset of stream i is (i + b) mod 8, with b from 0 to 7 in the order of the runs below (``lane_ids`` and ``relock`` use 0 like ``workload``, both ``los_sweep`` runs use 7, and ``idle_timing`` sends no words), so the aligning runs together put every stream at each of the eight offsets.

Each run is one ``+test=`` value, except ``los_sweep``, whose offsets are split over two runs by ``+sweep_from`` and ``+sweep_to``. A run prints ``BENCH PASS`` as its last line or stops at the first ``BENCH FAIL``, and a watchdog ends it after a simulated time set for each run.

Checks in every run
-------------------

These hold in every cycle of every run, on top of what each run adds:

- Every word with ``out_valid`` equals the expected OTU4 word at its position, bit for bit, with the sixth FAS byte at 28 hex. A burst starts with ``out_sof`` on a FAS word, later than any frame sent before, and then continues word by word. ``out_sof`` marks every FAS word and no other.
- A row is 20 words on consecutive cycles and is never cut, except by a core reset. Rows start at least ``ROW_SPACING`` cycles apart. While a run expects steady traffic, no new burst may start and rows may not pause for more than 64 cycles.
- During a core reset, ``out_valid``, ``mgmt_in_ready`` and ``mgmt_out_valid`` are low from the fourth cycle on, and ``mgmt_in_ready`` rises within 5 cycles of ``rst_n`` rising.
- Every response packet matches its request exactly: header fields, status, length, ``mgmt_out_last`` and the register values that the run expects. A response word held back by ``mgmt_out_ready`` stays unchanged until it is taken.
- RC counters are read back with a range for each, which is exact wherever the bench causes the events. ``FRAMES_SENT`` summed over all reads equals the words seen with ``out_sof``.

Alignment takes about 48 us of simulated time, because a lane needs its FAS twice and sees it once every 20 frames, so the runs fold several cases around each realignment.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 38 38 12

   * - Run
     - Applied at the ports
     - Checked
     - Covers
   * - ``workload``
     - 400 ns between the earliest and the latest logical lane, random lane order, one ``rx_validN`` gap in 16,384 cycles. One lane marker of 240 or more on every lane before the measurement. Management reads under random back-pressure, and writes of all ones to the counters.
     - 32 whole frames at full line rate, ``FIGURE line_gbps`` over them (goal 111.8). ``STATUS``, ``IN_FRAME``, ``LANE_ID0`` to ``LANE_ID3`` against the lane order sent, one ``LLM_MISMATCHES`` per stream and every other counter zero.
     - DR-5, DR-6, DR-7; receive lanes, output stream
   * - ``rx_reset``
     - Five consecutive lane IDs on each physical lane. Each ``rx_rst_nN`` pulsed alone for 4 cycles in mid-traffic, two lanes per realignment, with a management read in the first core cycle after each pulse.
     - The row in progress finishes and nothing leaves until the lanes are back in frame. ``IN_FRAME`` and ``STATUS`` after each pulse, one ``OOF_EVENTS`` per stream of the lane, one ``LOSS_OF_ALIGNMENT`` per realignment, then a clean burst.
     - DR-3; resets
   * - ``idle_los``
     - Power-up with all four ``rx_losN`` high (two lanes with ``rx_validN`` low, two with junk). Lane resets and a core reset during idle, then all lanes lose signal in mid-traffic, in random order.
     - Reset values and ``STATUS.IDLE`` in idle. ``LOF`` rises during idle after ``LOF_TIME``, and is still set after the exit. ``out_valid`` stays low throughout idle. One ``LOSS_OF_ALIGNMENT`` and one ``LOS_EVENTS`` per lane are counted, and the counters read the same across idle. Clean realignment after each exit.
     - DR-1, DR-2; idle
   * - ``idle_enable``
     - Zero skew and no gaps. ``CONTROL.ENABLE`` cleared during a row, all lanes lose signal while disabled, ``ENABLE`` set again while they are lost, signal back. Then a core reset alone in mid-row with a response half sent, and a read in the first cycle after.
     - The first ``out_sof`` within 1,500 cycles of the FAS that completes the last confirmation. The row finishes on idle entry. ``IN_FRAME`` and ``LOF`` read 0 and the loss of frame timers are held while disabled, and ``LOF`` rises after ``LOF_TIME`` once ``ENABLE`` is set. ``LANE_ID0`` to ``LANE_ID3`` keep the IDs while disabled, also once every lane has lost signal. One idle period with no ``LOSS_OF_ALIGNMENT``. After the core reset, reset values, no stale response and a clean realignment.
     - DR-1, DR-3; idle, resets, deskew scenario 3
   * - ``lane_los``
     - Five consecutive IDs per physical lane. One lane with ``rx_validN`` low for 300 cycles without loss of signal, one lost with ``rx_validN`` low, one lost with junk data. Later one physical lane is moved 65 words ahead of the others while rows are read, and back.
     - ``STATUS.LOS``, ``IN_FRAME`` and the ``LOF`` time of each lane, ``LOS_EVENTS``, ``OOF_EVENTS``, a single ``LOSS_OF_ALIGNMENT``, and no row until the lanes realign. With the lane ahead, the output stops after the row in progress, ``OVERRUNS`` counts each attempt and no word leaves until the lead is taken back. On the way back the last stream is held 448 ``rx_clkN`` periods less one core cycle behind the first, so the lead overruns one cycle after the last stream fills. The port must align there with a row from its first cycle in running, ``LOSS_OF_ALIGNMENT`` may count only periods of running that left rows at the port, and ``STATUS``, read back to back from the move ahead on, must never show running without rows.
     - DR-4, DR-5; framing (no word for 64 cycles), deskew scenario 2
   * - ``fas_llm``
     - 400 ns of skew. At power-up, false FAS patterns (F6 F6 28 28 and a marker) in the payload of the first frame on the two lanes whose first real FAS comes earliest. Then FAS damaged on one lane at five FAS positions in a row and on another at four positions with a good one between. LLM of another lane ID twice on a third lane, then its own twice. Unrepeated markers on a fourth (another ID, 240 or more, another ID). One marker of 240 or more on each of the other sixteen lanes, whose value mod 20 is the lane's own ID where it can be.
     - Both lanes first confirm at the false position and go out of frame, ``IN_FRAME`` shows both out of frame 23 frames in, and the first burst waits until both have confirmed at their real FAS. Single misses and mismatches keep the port running, and damaged FAS bytes leave the port as received. The new ID is taken from two equal markers, with one ``LOSS_OF_ALIGNMENT`` and no output until the ID comes back and the port realigns. The fifth miss in a row takes the lane out of frame. ``FAS_ERRORS``, ``LLM_MISMATCHES`` of every stream, ``OOF_EVENTS`` and ``LANE_ID`` exact.
     - framing of each logical lane, deskew scenario 1
   * - ``llm_exchange``
     - 400 ns of skew, five consecutive IDs per physical lane. The lane markers of two logical lanes ten IDs apart, on different physical lanes, are exchanged at two FAS positions each and later given back. While the port searches, a physical lane that carries neither stream loses signal for 8 ``rx_clkN`` cycles.
     - The burst ends after the row in progress. With both IDs exchanged, the two streams lie 1,020 words from the other 18, so every attempt to align gives up and no row may leave. ``STATUS`` shows aligning and never running, and ``LANE_ID0`` to ``LANE_ID3`` show the exchanged IDs. The loss of signal counts one ``LOS_EVENTS``, five ``OOF_EVENTS`` and no loss of alignment. Once the markers are back, one clean realignment, exactly one ``LOSS_OF_ALIGNMENT`` and four ``LLM_MISMATCHES`` on each of the two streams.
     - lane IDs, deskew note (exchange of lane markers)
   * - ``lane_ids``
     - 400 ns of skew. Every logical lane sends the marker of the ID ten above its own at two FAS positions in a row, then two or three markers of 240 or more, then its own marker twice, then markers of 240 or more, eight FAS positions in all. The stream whose change completes the turn held an ID of 1 to 9, so its old P is available at R = 0 and the turned P of the other 19 streams is not. The turn back ends on the stream ten lanes on, which meets the same condition. The first turn starts on a physical lane at least six words ahead of the slowest stream. The gaps stop on every lane, and one ``rx_clkN`` cycle of that lane is stretched so that the first changed ID reaches the controller in the cycle in which a row starts.
     - The row that starts as the first changed ID arrives is the last to leave, whole and through the old lane map. Nothing leaves after it until the last stream has changed. The port realigns on the turned IDs, with the first ``out_sof`` within 2,200 cycles of the completing marker (one frame and the skew at 12.875 cycles a word, the search and the read pipeline), and every word rebuilt through the turned map is bit-exact. ``LANE_ID0`` to ``LANE_ID3`` show the turned IDs. Exactly two ``LOSS_OF_ALIGNMENT`` and eight ``LLM_MISMATCHES`` on every stream.
     - lane IDs, output stream; deskew note (flags after an ID change)
   * - ``los_sweep``
     - 200 ns of skew. Three physical lanes carry five consecutive IDs each, with one ID left out between them, so they can be disturbed in turn. ``rx_losN`` of one of them is raised for 8 ``rx_clkN`` cycles (1 and 2 cycles for the first two pulses of each run), placed so that the first ``rx_clkN`` edge that samples it falls d core cycles after the first word of a row, with d from 4 to 29, one value per realignment.
     - Rows start every 25 or 26 cycles, so the loss reaches the controller in every cycle of a row. Every burst ends on a whole row of 20 words. Each pulse counts one ``LOS_EVENTS``, five ``OOF_EVENTS`` and one ``LOSS_OF_ALIGNMENT``, and is followed by a clean realignment. The first pulse of each run lasts one ``rx_clkN`` cycle and the second two, and ``IN_FRAME`` is read back to back around every pulse. It must show every stream in frame before the pulse, and then the lane's five bits falling together once and staying low.
     - DR-4; deskew note (``rx_losN`` swept over a row)
   * - ``relock``
     - 400 ns of skew, with lane 19 - i on stream i, so physical lane 0 carries lanes 19 to 15 and lane 19 is on stream 0. A reset of lane 0 in which ``rx_clk0`` stops for 200 ns from its fourth cycle, while an FAS of the lane is due. Later ``rx_los0`` for 8 ``rx_clk0`` cycles in frame 7 of the 20-frame group.
     - No FAS error and no LLM mismatch from the reset. Each event counts five ``OOF_EVENTS`` and one ``LOSS_OF_ALIGNMENT`` and is followed by a clean realignment. After the loss of signal, lane 19 finds its FAS last and completes the permutation 20 frames later. Its P from before the loss would be available at R = 0 and the new P of every stream is not, and the first ``out_sof`` must follow its confirming marker within 2,200 cycles.
     - resets; deskew note (back in frame at the FAS word)
   * - ``idle_timing``
     - No words on any lane, so no stream comes in frame and no row is in flight. ``CONTROL.ENABLE`` cleared and set again by two writes with reads of registers 0 onwards between them, so that it reads 0 for 2, 19, 36, 37, 38, 39 and 206 cycles, each pulse followed by 30 reads of ``STATUS`` with ``mgmt_out_ready`` high. Then ``LOF_TIME`` of 131,200 cycles, above 2^17, and all four ``rx_losN`` high.
     - Every ``CONTROL`` and ``STATUS`` word against the cycle it was formed in, taken from the cycles in which the responses leave. ``STATUS.IDLE`` from the cycle after ``ENABLE`` reads 0 to the later of 53 cycles after that and 16 cycles after ``ENABLE`` reads 1 again, and the reads must reach past its fall. ``LOF`` clear 500 cycles before ``LOF_TIME`` has passed since the last pulse and set on every stream 500 cycles after.
     - idle (drain and exit lengths), registers (``LOF_TIME`` above 2^17)
   * - ``mgmt``
     - Reads of every address, writes of all ones everywhere, write and read pairs in successive packets, each error status at its boundaries, reads with data words right after a refused header, responses held back, a core reset inside a request and inside a response. ``rx_losN`` pulses on two lanes while ``LOS_EVENTS`` is read back to back. One lane clock at 0.5 ns for 200 cycles.
     - Register reset values and access types, unused addresses read 0, the header-alone responses, partial writes for status 4, ``mgmt_in_ready`` dropping while responses wait, no word of a packet cut by reset. The ``LOS_EVENTS`` reads sum to the edges sent, even where a read meets an edge. ``FIFO_OVERFLOWS`` counts the dropped words.
     - management packets, registers, where requests meet

The design review rows DR-8 to DR-12 are budgets and floorplan matters, and no bench run covers them.

Run list and run time
---------------------

The sign-off command runs the bench once for each row below. The figures come from ``signoff run signoff/otlrx.toml --only lock,design,bench,coverage,mutants -j 4`` with other jobs on the machine, where every run passed:

.. list-table::
   :header-rows: 1

   * - Run
     - Plusargs
     - Simulated
     - Wall time
   * - ``workload``
     - ``+test=workload``
     - 117 us
     - 5.2 s
   * - ``rx_reset``
     - ``+test=rx_reset``
     - 157 us
     - 5.5 s
   * - ``idle_los``
     - ``+test=idle_los``
     - 112 us
     - 4.1 s
   * - ``idle_enable``
     - ``+test=idle_enable``
     - 156 us
     - 5.9 s
   * - ``lane_los``
     - ``+test=lane_los``
     - 124 us
     - 5.2 s
   * - ``fas_llm``
     - ``+test=fas_llm``
     - 157 us
     - 6.2 s
   * - ``llm_exchange``
     - ``+test=llm_exchange``
     - 144 us
     - 5.5 s
   * - ``lane_ids``
     - ``+test=lane_ids``
     - 257 us
     - 9.4 s
   * - ``los_sweep`` 4 to 16
     - ``+test=los_sweep +sweep_from=4 +sweep_to=16``
     - 475 us
     - 14.7 s
   * - ``los_sweep`` 17 to 29
     - ``+test=los_sweep +sweep_from=17 +sweep_to=29``
     - 475 us
     - 15.8 s
   * - ``idle_timing``
     - ``+test=idle_timing``
     - 118 us
     - 1.5 s
   * - ``mgmt``
     - ``+test=mgmt``
     - 2 us
     - 0.2 s

The runs took 77 s together. That is above the 40 s that the sign-off command advises for all runs, because gate-level simulation and the mutant check repeat them. Every run stays well inside its own limit of 40 s. The 26 offsets of the sweep need 26 realignments, which is why it is split in two. Under a lighter load each half takes about 11 s. ``lane_ids`` is the longest of the other runs because eight mismatches on a stream need eight of its FAS positions, 160 frames after the first alignment. ``idle_timing`` sends no words and leaves the line source still, so its 118 us of loss of frame timing cost little.

The same twelve runs are repeated on copies of the RTL at slice widths 40 and 48 by a script of our own (Verification, Other slice widths), since the sign-off command builds the bench at the package's width of 32 alone.

Readings of the specification
-----------------------------

Bits that a register does not name (above bit 0 of ``CONTROL``, above bit 23 of ``LOF_TIME``, above bit 15 of a counter) must read 0, as the specification states. Where the interface specification leaves a point open, the bench takes the reading below. ``out_sof`` must be low whenever ``out_valid`` is low. ``STATUS.LOS`` and ``STATUS.IDLE`` are not judged in a read made right after a core reset while ``rx_losN`` is high, because the reset value of ``STATUS`` is 0 and the loss of signal has to cross into the core clock first. Leaving frame because ``ENABLE`` is cleared may count one ``OOF_EVENTS`` per stream or none. While ``mgmt_out_ready`` stays low, at most 8 request words may be taken.

Not covered
-----------

- Saturation of the RC counters, which takes 65,535 events.
- ``ENABLE`` cleared and set again before idle is reached while a row is in flight. ``idle_timing`` covers the case with no row in flight, and with traffic it needs a further realignment.
- Output with an exchanged lane map. In ``llm_exchange`` the exchanged streams lie 1,020 words from the others, so the port cannot align until the markers are given back. A map turned as a whole is rebuilt in ``lane_ids``.
- Rows at exactly ``ROW_SPACING``. Traffic within the lane rate never leaves data waiting, so rows are paced by the data.
- A request header with more than one fault, whose status the specification leaves open.

Mutants the bench does not catch
--------------------------------

A few mutants of the sign-off draw change nothing that the ports can show. We answer them with the reason instead of a test:

- The low bit of the flag difference D held at 1. Every bound of both flags is even (2, 58 and 1,020 words, and the same less 2,040), so no value of D crosses a bound through its low bit.
- The crossbar's copy of ``row_sof`` loaded in every cycle without a row start instead of at one. ``row_sof`` changes only together with ``row_start``, or in a reset that also empties the row pipeline, and rows start at least 23 cycles apart, so the last slice sees the same value.
- The response credit ignored for the last word of a write. The decoder takes a write's header only with a free response slot, and a write forms no response word before its last word, so the slot is still free when that word comes.
- A bit of the aligner's byte position while it searches. No buffer word is written before the search ends, and the hit that ends it loads the marker position.

We once counted the lane map loaded outside hunting with ``quiet`` instead of inside among them, because the realignment after an ID change comes out the same. It is not one of them. The map then follows the IDs while a row is in flight, so a row that starts in the cycle in which a changed ID reaches the controller leaves through the new map. Such a change falls on one cycle in 26, which is why no run met it by chance. ``lane_ids`` now times its first change onto that cycle.

A fault in the pad bits of the last slice shows only at a width whose slices overrun the 128-bit block. The sign-off draw runs at width 32, which has no pad bits, so such a fault changes nothing there. The runs at width 48 catch the pad bits added to each slice's block bit instead of taken off, which fails ten of the twelve runs.

Two more show only on one stream and in one case:

- The ID check of ``avail`` in one writer. Without it, the stream whose ID change or return to frame completes a permutation offers ``avail`` from its old P until its FAS word sets the new one, and the first flag sample of the search takes it. ``lane_ids`` builds this case on two of the 20 streams, where the port then realigns several frames late, past the 2,200-cycle limit. A turn for each stream would take about 40 frames more per stream, which the run time does not allow.
- The load of the ID that P was counted from, moved early in one writer. It opens the same gap for two or three cycles, which at line rate fall between the first flag sample of the search and the next. The search could take them only if an ``rx_validN`` gap held back the last byte of the FAS word on the stream that completes a permutation.

Each partition's own sign-off draws mutants inside that partition alone and runs the top's bench with the partition as the instance under test (``u_lane0`` for the lane). Both partitions run ``workload``, ``rx_reset``, ``idle_los``, ``idle_enable``, ``lane_los``, ``fas_llm``, ``relock`` and ``mgmt``. ``relock`` runs in the partition benches only, because the top's bench already has the twelve runs that the sign-off command allows, and its cases on lane 0 add little to the top's draw, which is spread over four lanes.

Of the other runs of the top, only ``los_sweep`` catches a survivor of the release run, ``lane_map_q[25]`` held at 1 in the crossbar, and only because its lane order happens to put lane 5 on an even stream. Even one half of the sweep would bring the crossbar's runs to about the 40 s that the sign-off command advises, so we wrote ``relock`` instead. Its descending order puts lane 5 on stream 14, and its two cases on lane 0 catch both survivors of the lane that the ports can show:

- ``difference_valid`` held at 1 in the writer of stream 0 lets the stream offer the P it held before a loss of frame until its FAS word is written. After the loss of signal in ``relock`` that P is available at R = 0 and no other is, so the port aligns at least one frame late, 4,081 cycles after the completing marker against the limit of 2,200.
- The FIFO's ``hold`` held at 0 in ``rd_live`` lets the core side pop FIFO entry 0 in every cycle between the start of the reset handshake and its answer, unless the write pointer stands at 0. With ``rx_clk0`` stopped that lasts 200 ns, and the aligners take the repeated word in frame, so it either leaves the port or fails the FAS that is due. The case therefore catches it for 15 of the 16 values that the write pointer can hold when the clock stops.

.. list-table::
   :header-rows: 1

   * - Design
     - Release run, all and control
     - With ``relock``, all and control
     - Runs
     - Simulation
   * - ``otl_lane``
     - 28 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 8
     - 20.5 s
   * - ``otl_xbar``
     - 29 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 8
     - 17.8 s

The figures with ``relock`` come from ``signoff run signoff/otl_lane.toml --only lock,design,bench,coverage,mutants -j 4`` and the same command for ``otl_xbar``, where every run passed and both partitions kept 100% of lines and branches. A second run of each with ``--only lock,design,bench,mutants,gatesim -j 3`` gave the same mutant figures and passed every run on the release build's final netlists as well. The simulation time is the sign-off command's own sum over the runs, on a lightly loaded machine. ``relock`` simulates 160 us in about 3.4 s.

Three survivors change nothing that the ports can show:

- In the lane, bit 3 of ``word_gap`` inverted in its increment. The counter then visits 0 to 63 in another order (9, 2, 11, 4 and so on), but it still starts from 0 after every word and every reset and reaches 64 on the 64th cycle without a word, so a starved lane leaves frame in the same cycle. The sign-off command's proof of equivalence does not settle it.
- In the crossbar, ``row_start_q`` inverted as the load condition of ``rotation_q``, and the same for ``lane_map_q``. Each register then loads in every cycle except the one after a row start. The top changes the row tag only together with ``row_start``, and the lane map only while hunting with no row in flight, so the register takes the row's value one cycle later than designed and still one cycle before the first slice's select register samples it. Only a lane map or row tag that changes during a row would show the change. The top never sends one, but the partition's proof takes any inputs.
