Test plan
=========

The top-level testbench ``otlrx_tb`` drives ``otlrx`` only at its ports and is written from the interface specification and the deskew note. It builds an OTU4 stream of its own (FAS, MFAS counting frames, the rest from a seeded generator), distributes it over 20 logical lanes as ITU-T G.709 Annex C describes, delays each logical lane by its own number of bits, and bit-interleaves five lanes onto each physical lane in a random order. Every lane clock runs at the locked 1.4306 ns with its own phase and an offset of up to 10 ppm. The core clock takes ``+period_ns``. The bit offset of stream i is (i + b) mod 8, with b from 0 to 5 in the order of the runs below, so the six aligning runs together put every stream at six of the eight offsets.

Each run is one ``+test=`` value. A run prints ``BENCH PASS`` as its last line or stops at the first ``BENCH FAIL``, and a watchdog ends it after a fixed simulated time.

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
     - The first ``out_sof`` within 1,500 cycles of the FAS that completes the last confirmation. The row finishes on idle entry. ``IN_FRAME`` and ``LOF`` read 0 and the loss of frame timers are held while disabled, and ``LOF`` rises after ``LOF_TIME`` once ``ENABLE`` is set. One idle period with no ``LOSS_OF_ALIGNMENT``. After the core reset, reset values, no stale response and a clean realignment.
     - DR-1, DR-3; idle, resets, deskew scenario 3
   * - ``lane_los``
     - Five consecutive IDs per physical lane. One lane with ``rx_validN`` low for 300 cycles without loss of signal, one lost with ``rx_validN`` low, one lost with junk data. Later one physical lane is moved 65 words ahead of the others while rows are read, and back.
     - ``STATUS.LOS``, ``IN_FRAME`` and the ``LOF`` time of each lane, ``LOS_EVENTS``, ``OOF_EVENTS``, a single ``LOSS_OF_ALIGNMENT``, and no row until the lanes realign. With the lane ahead, the output stops after the row in progress, ``OVERRUNS`` counts each attempt and no word leaves until the lead is taken back.
     - DR-4, DR-5; framing (no word for 64 cycles), deskew scenario 2
   * - ``fas_llm``
     - 400 ns of skew. FAS damaged on one lane at five FAS positions in a row and on another at four positions with a good one between. LLM of another lane ID twice on a third lane, then its own twice. Unrepeated markers on a fourth (another ID, 240 or more, another ID). One marker of 240 or more on each of the other sixteen lanes, whose value mod 20 is the lane's own ID where it can be.
     - Single misses and mismatches keep the port running, and damaged FAS bytes leave the port as received. The new ID is taken from two equal markers, with one ``LOSS_OF_ALIGNMENT`` and no output until the ID comes back and the port realigns. The fifth miss in a row takes the lane out of frame. ``FAS_ERRORS``, ``LLM_MISMATCHES`` of every stream, ``OOF_EVENTS`` and ``LANE_ID`` exact.
     - framing of each logical lane, deskew scenario 1
   * - ``mgmt``
     - Reads of every address, writes of all ones everywhere, write and read pairs in successive packets, each error status at its boundaries, reads with data words right after a refused header, responses held back, a core reset inside a request and inside a response. ``rx_losN`` pulses on two lanes while ``LOS_EVENTS`` is read back to back. One lane clock at 0.5 ns for 200 cycles.
     - Register reset values and access types, unused addresses read 0, the header-alone responses, partial writes for status 4, ``mgmt_in_ready`` dropping while responses wait, no word of a packet cut by reset. The ``LOS_EVENTS`` reads sum to the edges sent, even where a read meets an edge. ``FIFO_OVERFLOWS`` counts the dropped words.
     - management packets, registers, where requests meet

The design review rows DR-8 to DR-12 are budgets and floorplan matters, and no bench run covers them.

Readings of the specification
-----------------------------

Where the interface specification leaves a point open, the bench takes the reading below. Reserved register bits (above bit 0 of ``CONTROL``, above bit 23 of ``LOF_TIME``, above bit 15 of a counter) must read 0. ``out_sof`` must be low whenever ``out_valid`` is low. ``STATUS.LOS`` and ``STATUS.IDLE`` are not judged in a read made right after a core reset while ``rx_losN`` is high, because the reset value of ``STATUS`` is 0 and the loss of signal has to cross into the core clock first. Leaving frame because ``ENABLE`` is cleared may count one ``OOF_EVENTS`` per stream or none. While ``mgmt_out_ready`` stays low, at most 8 request words may be taken.

Not covered
-----------

- Saturation of the RC counters, which takes 65,535 events.
- ``ENABLE`` cleared and set again before idle is reached. It needs a further realignment, and the run time does not allow it.
- Rows at exactly ``ROW_SPACING``. Traffic within the lane rate never leaves data waiting, so rows are paced by the data.
- The two further scenarios of the deskew note. An exchange of lane markers between two lanes leaves output that the bench cannot predict bit for bit, and a sweep of ``rx_losN`` over 26 cycles needs 26 realignments. Every loss of alignment in the runs above already checks that the last row is complete.
- A request header with more than one fault, whose status the specification leaves open.

All runs together take about 35 s of processor time on the RTL, against the 40 s that gate-level simulation and mutants allow.
