Interface of otlrx
==================

otlrx takes one OTU4 signal as OTL4.4 from the SerDes on four physical lanes, aligns and deskews its 20 logical lanes, and delivers the rebuilt OTU4 stream to the FEC decoder as 128-bit words. It is configured and observed over a 32-bit packet stream. This page defines what is seen at the ports and registers. Everything a testbench needs is here.

Top-level ports
---------------

All core-side ports are synchronous to ``clk``. The SerDes ports of lane N are synchronous to ``rx_clkN``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - north
     - Core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - north
     - Core reset, active low, asynchronous at the pin
   * - ``rx_clkN``
     - in
     - 1
     - south
     - Recovered clock of physical lane N (N = 0 to 3), at most 699.01 MHz (period 1.4306 ns or more)
   * - ``rx_rst_nN``
     - in
     - 1
     - south
     - Reset of lane N's receive side, active low, asynchronous at the pin
   * - ``rx_dataN``
     - in
     - 40
     - south
     - Word of physical lane N, bit 39 first on the line
   * - ``rx_validN``
     - in
     - 1
     - south
     - ``rx_dataN`` holds a word in this ``rx_clkN`` cycle
   * - ``rx_losN``
     - in
     - 1
     - south
     - Loss of signal on lane N, a level synchronous to ``rx_clkN``, which may change in any cycle
   * - ``out_data``
     - out
     - 128
     - east
     - 16 bytes of the rebuilt OTU4 stream, first byte in bits 127 to 120
   * - ``out_valid``
     - out
     - 1
     - east
     - ``out_data`` holds a word in this cycle
   * - ``out_sof``
     - out
     - 1
     - east
     - The word holds bytes 1 to 16 of an OTU4 frame (the FAS word)
   * - ``mgmt_in_data``
     - in
     - 32
     - north
     - Request word
   * - ``mgmt_in_valid``
     - in
     - 1
     - north
     - Request word offered
   * - ``mgmt_in_last``
     - in
     - 1
     - north
     - Last word of a request packet
   * - ``mgmt_in_ready``
     - out
     - 1
     - north
     - The port takes the offered word in this cycle
   * - ``mgmt_out_data``
     - out
     - 32
     - north
     - Response word
   * - ``mgmt_out_valid``
     - out
     - 1
     - north
     - Response word offered
   * - ``mgmt_out_last``
     - out
     - 1
     - north
     - Last word of a response packet
   * - ``mgmt_out_ready``
     - in
     - 1
     - north
     - The ring takes the offered word in this cycle
   * - ``scan_en``
     - in
     - 1
     - west
     - Scan shift enable, low in functional operation
   * - ``scan_in``
     - in
     - K
     - west
     - Scan chain inputs (K is ``SCAN_CHAINS`` in the package)
   * - ``scan_out``
     - out
     - K
     - west
     - Scan chain outputs

A transfer on either management stream takes place in a cycle where valid and ready are both high. Every output is driven from a flop.

Receive lanes
-------------

A word is taken on the rising edge of ``rx_clkN`` when ``rx_validN`` is high. Bit 39 of ``rx_dataN`` was received first. Each physical lane carries five logical lanes, bit-interleaved, so bits 39 - s, 34 - s, ..., 4 - s of every word belong to one logical lane, called stream s (s = 0 to 4). Which logical lane is on which stream, and which physical lane, is free. The design identifies each logical lane by its lane marker, and accepts any order. Stream index i = 5N + s numbers the 20 streams in the status registers.

``rx_validN`` may be low in any cycle, at any rate that keeps the average at or below one word per 1.4306 ns. ``rx_validN`` and ``rx_dataN`` are ignored while lane N's receive side or the core is in reset. ``rx_clkN`` may stop once ``rx_rst_nN`` has been low for 3 ``rx_clkN`` cycles. The reset acts only on ``rx_clkN`` edges. The lane takes words again no later than the 16th ``rx_clkN`` cycle after both its receive reset and the core reset have ended, because the clock-crossing FIFO releases its pointers only after both sides have seen each other leave reset.

Framing of each logical lane
----------------------------

Each logical lane carries 16-byte blocks of the OTU4 stream as ITU-T G.709, Annex C (OTU4 16-byte increment distribution) defines them. In OTU4 frame k, block b (b = 0 to 1019) goes to logical lane (b + k) mod 20, so the FAS block reaches each logical lane once every 20 frames, 16,320 bytes apart. The sixth FAS byte carries the logical lane marker (LLM), which counts 0 to 239 from frame to frame. The logical lane ID is LLM mod 20.

Frame alignment runs on each stream at every bit offset. The search pattern is FAS bytes 2 to 5 (F6 F6 28 28 hex), the 32 bits that ITU-T G.798 asks for.

.. list-table::
   :header-rows: 1

   * - State
     - Event
     - Next state and action
   * - out of frame
     - pattern found at some offset
     - confirming, at that offset and byte position
   * - confirming
     - pattern found again 16,320 bytes later, with LLM below 240
     - in frame, lane ID set to LLM mod 20
   * - confirming
     - pattern missing 16,320 bytes later
     - out of frame
   * - confirming
     - pattern found again 16,320 bytes later, with LLM of 240 or more
     - out of frame, searching again from the byte after that marker
   * - in frame
     - pattern missing at the expected position
     - one FAS error; out of frame after 5 consecutive misses
   * - in frame
     - pattern present, LLM mod 20 differs from the lane ID, or LLM of 240 or more
     - One LLM mismatch. A value mod 20 seen at 2 consecutive FAS positions becomes the new lane ID. A marker of 240 or more never becomes the lane ID.
   * - any
     - ``rx_losN`` high, receive-side reset of the lane, core reset, or no word for 64 core cycles
     - out of frame at once

A stream that loses frame frees its lane ID. While any stream is out of frame, or the 20 IDs are not a permutation of 0 to 19, no data leaves the port.

Output stream
-------------

Once aligned, the port sends the OTU4 stream in order, 16 bytes a word, with the sixth FAS byte restored to OA2 (28 hex). A frame is 1020 words, and its first word has ``out_sof`` high. Words leave in rows of 20 on consecutive cycles, a row taking one block from every logical lane, and rows start at least ``ROW_SPACING`` cycles apart (23 at the planned slice width). The FEC decoder can't stall the port.

On loss of alignment the port finishes the row in progress and then keeps ``out_valid`` low. The next aligned row starts on a frame boundary, with ``out_sof`` high on its first word. A frame may therefore be cut short at the end of a burst, but never joined to another, and no word is repeated or reordered.

The latency from the buffer read of a row to the output word carrying that row's first block is 2 + ``SLICES`` core cycles (6 at the planned width).

Management packets
------------------

A request is a packet of 32-bit words on ``mgmt_in_*`` that ends with ``mgmt_in_last``. Every request gets exactly one response packet on ``mgmt_out_*``, in request order. The first word of each packet is its header.

.. list-table::
   :header-rows: 1

   * - Bits
     - Request header
     - Response header
   * - 31:28
     - opcode (1 read, 2 write)
     - opcode of the request
   * - 27:24
     - tag
     - tag of the request
   * - 23:16
     - count of registers, 1 to 16
     - count of the request
   * - 15:8
     - 0
     - status
   * - 7:0
     - first register address
     - address of the request

A read request is its header alone. Its response is the header followed by ``count`` words holding the registers from the first address upwards, with ``mgmt_out_last`` on the last one. A write request is its header followed by exactly ``count`` data words, written in order to the registers from the first address upwards. Its response is the header alone. A response with a nonzero status is the header alone.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
     - What is done
   * - 0
     - OK
     - as requested
   * - 1
     - opcode not 1 or 2, or bits 15:8 not zero
     - nothing
   * - 2
     - count of 0 or above 16
     - nothing
   * - 3
     - address + count - 1 above 7F hex
     - nothing
   * - 4
     - a read with data words, or a write whose data words are more or fewer than ``count``
     - a write applies the data words up to ``count`` that arrived; a read does nothing

A request is judged on its header, and where several faults meet, the lowest status number is sent. Status 1 to 3 is sent for a request of any length, possibly before the rest of it is taken, and the rest of it is discarded. Status 4 is found at ``mgmt_in_last``. The tag is only echoed.

Each data word of a write takes effect one cycle after the decoder takes it from its two-word input buffer. The response header of a write with status 0 or 4 is formed in the cycle in which the decoder takes the last word of the request, so every response word formed later reads the written values. A read takes its value of each register when the response word is formed, after every earlier write of the same and earlier packets has taken effect. While ``mgmt_out_ready`` is held high, every response word leaves the port 3 cycles after it is formed. ``mgmt_in_valid`` may fall before its word is taken, and the word is then not taken. The decoder may drop ``mgmt_in_ready`` at any time, and does so once its input buffer is full, for example while a response waits for ``mgmt_out_ready``. A response word stays on ``mgmt_out_data`` until it is taken.

Registers
---------

Registers are 32 bits wide at word addresses 00 to 7F hex. An address with no register reads 0, and writes to it, to a read-only register or to a counter are ignored with status 0. Bits that a register does not name read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 00
     - ``ID``
     - RO
     - 4F544C34
     - Block identifier
   * - 01
     - ``CONTROL``
     - RW
     - 00000001
     - bit 0 ``ENABLE``: the port runs; 0 puts it in idle
   * - 02
     - ``STATUS``
     - RO
     - 00000000
     - bits 3:0 ``LOS`` per physical lane, bit 4 ``IDLE``, bits 6:5 ``STATE`` (0 hunting, 1 aligning, 2 running), bit 7 ``ALIGNED`` (``STATE`` is running)
   * - 03
     - ``IN_FRAME``
     - RO
     - 00000000
     - bit i: stream i is in frame, as its lane reports it, and its physical lane has no loss of signal
   * - 04
     - ``LOF``
     - RO
     - 00000000
     - bit i: loss of frame on stream i
   * - 05
     - ``LOF_TIME``
     - RW
     - 00337F98
     - bits 23:0: core cycles of continuous out-of-frame (or in-frame) state that raise (or clear) loss of frame; the reset value is 3 ms, 0 acts as 1, and a new value applies at once to running timers
   * - 08 to 0B
     - ``LANE_ID0`` to ``LANE_ID3``
     - RO
     - 00000000
     - lane ID of stream s of physical lane N in bits 5s + 4 to 5s; valid where ``IN_FRAME`` is set
   * - 10 to 23
     - ``FAS_ERRORS`` of stream 0 to 19
     - RC
     - 0
     - bits 15:0: FAS errors
   * - 30 to 43
     - ``LLM_MISMATCHES`` of stream 0 to 19
     - RC
     - 0
     - bits 15:0: LLM mismatches
   * - 50 to 63
     - ``OOF_EVENTS`` of stream 0 to 19
     - RC
     - 0
     - bits 15:0: falls of the stream's ``IN_FRAME`` bit, except those caused by ``ENABLE`` going low or by the idle-exit reset
   * - 70 to 73
     - ``LOS_EVENTS`` of physical lane 0 to 3
     - RC
     - 0
     - bits 15:0: rising edges of loss of signal. A loss of signal that is high as the core leaves reset counts once.
   * - 74 to 77
     - ``FIFO_OVERFLOWS`` of physical lane 0 to 3
     - RC
     - 0
     - bits 15:0: words dropped because the lane's clock-crossing FIFO was full
   * - 78
     - ``LOSS_OF_ALIGNMENT``
     - RC
     - 0
     - bits 15:0: exits from running, except by ``ENABLE`` low or core reset
   * - 79
     - ``OVERRUNS``
     - RC
     - 0
     - bits 15:0: returns to hunting because a lane ran 58 or more words ahead
   * - 7A
     - ``FRAMES_SENT``
     - RC
     - 0
     - bits 31:0: words sent with ``out_sof``

RC counters saturate at their largest value and clear when a read response takes their value. If an event and that clear fall in the same cycle, the read returns the count without the event, and the counter holds 1 afterwards, so no event is lost. Loss of frame is set after ``LOF_TIME`` cycles out of frame and cleared after ``LOF_TIME`` cycles in frame. While ``ENABLE`` is 0, ``IN_FRAME`` and ``LOF`` read 0 and their timers are held clear. Counters and alarms keep running in idle.

Idle
----

The port is idle while ``ENABLE`` is 0 or all four ``rx_losN`` are high. Every clock must keep running at its pin in idle. The sequence is counted in core cycles from cycle a, the first cycle in which ``ENABLE`` reads 0 or ``STATUS.LOS`` reads all ones.

1. ``STATUS.IDLE`` is set from cycle a + 1, and no row starts after cycle a + 1. A row's first word leaves the port 4 + ``SLICES`` cycles after the row starts (``row_start``). The row in progress leaves completely and ``out_valid`` goes low.
2. The lanes, the crossbar and the deskew controller then run on through a drain of 30 + ``SLICES`` cycles (34 at the planned width), which starts in cycle a + 3, or two cycles after the last word of the row in progress if that is later. Their clocks stop at the end of the drain.
3. While idle, ``out_valid`` stays low, the management streams work, counters and alarms keep running, and ``STATUS.IDLE`` stays set. The stopped lanes keep their state, so ``LANE_ID0`` to ``LANE_ID3`` show the IDs that the streams held when the clocks stopped, also while ``ENABLE`` is 0 and ``IN_FRAME`` reads 0.
4. The exit starts in the first cycle after the drain in which idle is no longer requested. From the next cycle the clocks run again, with the lanes, the crossbar and the deskew controller held in reset for 16 cycles, and ``STATUS.IDLE`` reads 0 from the cycle after the last of them. The streams then start out of frame and the deskew controller in hunting. A request that still holds when the exit reset ends starts a new entry. ``STATUS.IDLE`` reads 0 in the one cycle after the exit reset, and that cycle is cycle a. A request that ends during the exit reset has no effect.

A request that ends during the drain therefore still stops the clocks, and the exit follows at once. With no row in flight, ``ENABLE`` that reads 0 from cycle a to cycle b - 1 sets ``STATUS.IDLE`` from cycle a + 1 to the later of cycles a + 49 + ``SLICES`` and b + 16 (a + 53 at the planned width).

Leaving running because all lanes lost signal counts one loss of alignment. Leaving it because ``ENABLE`` went low does not.

Resets
------

Each reset acts on its own clock domain, and a reset in one domain never leaves another domain's logic in a state it can't leave.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum pulse
     - What it does
   * - ``rst_n`` low
     - 4 ``clk`` cycles
     - Within 4 cycles of the low edge, every core-side register takes its reset value. The output stops at once, without finishing its row. ``mgmt_in_ready`` and ``mgmt_out_valid`` stay low while the reset is in effect, and ``mgmt_in_ready`` rises within 5 cycles of ``rst_n`` rising. A request or a response cut by the reset is dropped whole, and the first word taken afterwards is a header. The receive sides of all four lanes stop taking words until the core leaves reset.
   * - ``rx_rst_nN`` low
     - 3 ``rx_clkN`` cycles
     - Lane N stops taking words, empties its clock-crossing FIFO, and its five streams go out of frame. The deskew controller goes to hunting and counts one loss of alignment if it was running. The other lanes, the management streams, the registers and the counters go on.

The management ring node that feeds this port shares ``rst_n``, so both ends of each stream restart on a packet boundary. A word offered in the first cycle that ``mgmt_in_ready`` is high after a reset is taken as a header.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - counter event and clear-on-read in the same cycle
     - the read returns the old count and the counter holds 1
   * - write and read of one register in successive packets
     - the read returns the written value
   * - two registers read in one packet
     - each word is taken when it is formed, so the words are not one snapshot
   * - lane reset or loss of signal during a management read
     - the read returns the state at the cycle its word is formed
   * - core reset during a request or response
     - the packet is dropped, as above
   * - ``ENABLE`` cleared and set again before idle is reached
     - the entry sequence completes, then the exit sequence runs
   * - all lanes lose signal while ``ENABLE`` is 0
     - one idle period; no loss of alignment is counted

Partition ports
---------------

The top level holds the deskew controller, the registers and the management decoder, and places four copies of ``otl_lane`` and one ``otl_xbar``. Every partition output is driven from a flop, and every partition input of the core domain is registered once inside the partition, except the synchronous reset, the clock gate enable and ``scan_en``, which go straight to the reset logic and the clock gates.

``otl_lane``, one per physical lane:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, ungated
   * - ``rst_n``
     - in
     - 1
     - core reset, synchronous, from the top's distribution register
   * - ``gate_en``
     - in
     - 1
     - core clock gate enable, from a top register; also synchronized into ``rx_clk`` for the lane clock gate
   * - ``rx_clk``, ``rx_rst_n``, ``rx_data``, ``rx_valid``, ``rx_los``
     - in
     - 1, 1, 40, 1, 1
     - the SerDes ports of this lane
   * - ``rd_en``
     - in
     - 1
     - read one buffer word at ``rd_addr`` from all five buffers
   * - ``rd_addr``
     - in
     - 6
     - buffer address, R mod 60 or R + 1 mod 60
   * - ``rd_pos``
     - in
     - 11
     - current read position R (mod 2040) for the flags
   * - ``slice_data``
     - out
     - 5 x ``SLICE_WIDTH``
     - stream s in bits s x W upwards
   * - ``in_frame``
     - out
     - 5
     - stream is in frame
   * - ``lane_id``
     - out
     - 25
     - lane ID of stream s in bits 5s upwards
   * - ``avail``
     - out
     - 5
     - D = P - R, taken as signed in -1020 to 1019, is at least 2
   * - ``overrun``
     - out
     - 5
     - D is at least 58
   * - ``fas_error``
     - out
     - 5
     - one-cycle pulse per FAS error
   * - ``llm_mismatch``
     - out
     - 5
     - one-cycle pulse per LLM mismatch
   * - ``fifo_overflow``
     - out
     - 1
     - one-cycle pulse per word dropped at the FIFO
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, ``LANE_SCAN_CHAINS``, ``LANE_SCAN_CHAINS``
     - scan

P counts the words of a stream that are in its buffer, modulo 2040, and is set to ID x 102 at the stream's FAS word. A word at position P is written to buffer address P mod 60. Flags are valid 3 cycles after ``rd_pos`` changes at the lane's ports. ``rd_en`` at the ports at edge -2 is sampled by the buffers at edge 0, and the first slice of the word leaves ``slice_data`` at edge 1. A row reads R and R + 1 on successive cycles, and its block leaves as ``SLICES`` slices on successive cycles. Slice k carries block bits 127 - kW downwards in its bits W - 1 downwards, and zeros pad the low bits of the last slice.

``otl_xbar``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``, ``gate_en``
     - in
     - 1 each
     - as for ``otl_lane``
   * - ``stream_data``
     - in
     - 20 x ``SLICE_WIDTH``
     - ``slice_data`` of the four lanes, stream i in bits i x W upwards
   * - ``row_start``
     - in
     - 1
     - a row's first read command, at edge -2
   * - ``row_rot``
     - in
     - 5
     - rotation f = R div 102 of that row
   * - ``row_sof``
     - in
     - 1
     - R mod 102 is 0, so the row's first block is a FAS block
   * - ``lane_map``
     - in
     - 100
     - stream index that carries lane ID c, in bits 5c upwards; stable from the ``row_start`` of the first row while aligned
   * - ``out_data``, ``out_valid``, ``out_sof``
     - out
     - 128, 1, 1
     - the output stream
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, ``XBAR_SCAN_CHAINS``, ``XBAR_SCAN_CHAINS``
     - scan

Output column j of a row takes the stream that carries lane ID (j + f) mod 20, and the columns leave in order 0 to 19, column 0 with ``out_sof`` when ``row_sof`` was set.
