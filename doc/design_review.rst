Design review
=============

The plan was checked before design work by working concrete cases through it: area and pins against the floorplan, budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each row below is a fault shown by such a case, with the fix now in the design plan and what covers it. Rows DR-1 to DR-12 come from the first plan. R2-1 and R2-2 come from the same check of the later changes to idle and reset.

Bench runs are named by their ``+test=`` argument and described in the test plan. A check marked planned does not exist yet. Model tests are in ``model/test_otl_model.py`` and run in CI.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - All four ``rx_losN`` rise in mid-traffic. The root gates close with ``out_valid`` high, so the FEC decoder takes the frozen word on every cycle, ``IN_FRAME`` still shows every stream in frame, and on wake-up the aligners carry on at stale offsets and pass about 100 bad frames before they drop out.
     - high
     - Idle is a sequence on never-gated flops. Entry starts no new row, lets the row in flight leave and drops ``out_valid``, and only then closes the gates. Exit opens the gates with the lanes, crossbar and controller held in reset for 16 cycles, so the streams restart out of frame and the controller in hunting.
     - ``+test=idle_los`` and ``+test=idle_enable``: idle entry and exit in mid-traffic, ``out_valid`` low throughout idle, clean realignment after
   * - DR-2
     - Power-up with no signal makes the port idle from the start. The gates close and the synchronous reset never reaches the gated flops, which stay unknown. A reset pulse during idle and the return from ``shift`` fail the same way.
     - high
     - A gate's enable is "not idle, or a reset in progress" (core reset or idle-exit reset), computed on never-gated flops that are themselves reset. A lane-clock gate's enable is the core enable synchronized into ``rx_clk``, ORed with that lane's receive reset in progress.
     - four-state reset simulation with every ``rx_losN`` high (``tests/xcheck/run.py``, case ``reset``); reset pulse during idle in ``+test=idle_los``
   * - DR-3
     - ``rx_rst_n2`` pulses alone in mid-traffic. The write pointer jumps from Gray 0101 to 0000, the read side counts 10 words in an 8-entry FIFO and pops stale words, and the lane slips by 1.25 words while the controller stays in running for about 100 frames. A core reset alone lets the write side overfill the FIFO.
     - high
     - The FIFO crosses each side's reset into the other domain, holds both pointer sets until both sides are out, and ignores ``rx_validN`` meanwhile. A lane reset forces its five streams out of frame, which sends the controller to hunting.
     - ``+test=rx_reset`` (each ``rx_rst_nN`` alone) and the core reset in mid-traffic in ``+test=idle_enable``, both with an access in the first cycle after the reset ends
   * - DR-4
     - Lane 2 loses signal and drops ``rx_valid2``. Its aligners get no words, never count a miss and stay in frame with P frozen. The controller overruns, realigns at once and overruns again, counting a loss of alignment every few hundred cycles, and the wrap of P can let stale rows out with ``out_sof``.
     - high
     - ``rx_losN`` forces the lane's five streams out of frame at once, and 64 core cycles without a word do the same. A loss of alignment is counted only on leaving running.
     - ``+test=lane_los`` with ``rx_validN`` low and with junk data; model tests ``test_loss_of_signal_stops_the_output_once``, ``test_short_gaps_are_absorbed_and_long_gaps_lose_alignment``, ``test_no_word_rule_counts_idle_rx_cycles``
   * - DR-5
     - On entering aligning with the slowest lane at P = 250 and the fastest at 285, taking the last frame start that every lane has reached gives R = 204. The fastest lane has overwritten it already (P - R = 81, above 60), so the controller loops or sends a frame of stale data. An unsigned P - R also reports a lane behind R as available.
     - medium
     - R is set to the next frame start at or ahead of every lane, running starts only when all 20 lanes are available and none is overrun, and D = P - R is signed in -1020 to 1019.
     - ``+test=workload`` with 400 ns of skew, lanes aligning in random order; model tests ``test_round_trip_with_400ns_between_physical_lanes``, ``test_round_trip_at_exactly_400ns``, ``test_skew_beyond_the_buffer_overruns_and_sends_nothing``; Murphi models of the deskew protocol (``make model``)
   * - DR-6
     - With an "output has room" handshake, the next row can only be requested once the last one has left, a row period of 28 to 30 cycles (67 to 71% of cycles) against the 25.75 that line rate needs. The reader falls 0.175 words a row behind until it overruns, so the sustained workload never passes.
     - medium
     - The controller paces rows itself: a row starts when all lanes are available and ``ROW_SPACING`` cycles (20 + ``SLICES`` - 1, 23 at width 32) have passed, with no feedback from the crossbar.
     - ``+test=workload`` at the locked ``rx_clk`` period, ``FIGURE line_gbps`` of at least 111.8 (111.85 measured); RTL assertion ``row_spacing`` in ``otlrx``; model test ``test_slow_row_pacing_falls_behind_line_rate``
   * - DR-7
     - One lockstep read returns 20 blocks and the last leaves 19 cycles after the first, so no 6-cycle latency can hold for every word of a row.
     - medium
     - The latency is defined from the SRAM read edge to the output word that carries the row's first block, in the interface specification (Output stream).
     - RTL assertions ``row_latency`` and ``row_first_word`` in ``otlrx``
   * - DR-8
     - The latency is 2 + ceil(128 / ``SLICE_WIDTH``) cycles, 8 at width 24 and 10 at 16. Widths below 32 cannot meet 6 cycles with any register between the SRAM and the crossbar, although the size requirement accepts 16 to 48.
     - high
     - Both requirements hold only from 32 to 48, so that is the usable range. The package rejects a smaller width at elaboration and the design plan gives the reason.
     - elaboration check in ``otl_xbar``; model test ``test_accepted_slice_widths``; synthesis at width 32; the bench at widths 40 and 48 (``make slice-widths``)
   * - DR-9
     - The SRAM has its 208 signal pins on one 28 um edge. Turned to face the logic, five macros need 140 um in an 85 um lane, and in a plain row each pin edge faces the back of its neighbour and needs a channel of its own.
     - high
     - The SRAMs are placed as MY and R0 pairs with their pin edges facing a common channel of about 10 um, two pairs and a single across about 70 um, with writers and readers at the channel ends.
     - lane floorplan (``runs/otl_lane_placed.png``) and ``flow/check_floorplan.py`` in CI, which holds orientation, keep-outs and channels
   * - DR-10
     - The clock insertion delay had no budget. From a north-edge pin to the far lane corners is about 300 um, about 220 ps of wire at SS before the root gate and the leaf levels, which leaves little to balance within the 100 ps skew limit.
     - medium
     - Core insertion delay is held within 350 ps at SS, the ``clk`` pin sits near the middle of the north edge, and the insertion delay is published in the integration notes because the port budgets count from the clock at the registers.
     - project script for skew and insertion delay across the hierarchy on flat timing (planned)
   * - DR-11
     - 490 ps in, 490 ps out and 27 ps of uncertainty add up to 1007 ps, above the 888.9 ps period, so any path from a management input to a management output fails.
     - low
     - Every management and output port is driven from a flop, with a skid buffer on each management stream.
     - top-level timing in ``func`` at SS (sign-off)
   * - DR-12
     - At about 0.11 um2 per cell, the first boxes (lanes 85 x 115 um, crossbar 120 x 60 um) start near 41 to 44% and 35 to 40% instead of 54% and 50%, and the die is 20 to 25% too large.
     - low
     - The boxes were resized (lanes about 76 x 106 um, crossbar about 96 x 48 um, die about 315 x 158 um) and are recomputed from the first synthesis. The design plan derives them again and notes that 76 x 106 um starts at 56%.
     - ``flow/check_floorplan.py`` in CI after the lane's placement, and ``tests/channels.py`` on the top
   * - R2-1
     - Gating the counter logic with the rest freezes the loss-of-frame timers during idle, so an all-LOS idle never raises ``LOF``, and the idle-exit reset clears every counter, so counts do not survive idle.
     - medium
     - Alarms, timers and counters run on the ungated core clock and are outside the idle-exit reset. The gates close no earlier than 8 cycles after idle entry, so the out-of-frame state forced by ``rx_losN`` reaches them first.
     - ``+test=idle_los``: ``LOF`` rises during an all-LOS idle and counters read the same across idle
   * - R2-2
     - A core reset in mid-packet clears the decoder while the ring node, or the decoder's own response side, is part-way through a packet. The two ends of the stream then disagree on which word is a header, and every later packet is misread.
     - high
     - ``rst_n`` resets the packet state at both ends of each stream, since the ring node at this port shares ``rst_n``. A partial request or response is dropped whole and the first word after the reset is a header.
     - ``+test=mgmt`` with the reset in mid-request and in mid-response, then a request in the first cycle ``mgmt_in_ready`` is high
