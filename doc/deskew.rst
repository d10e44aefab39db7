Deskew controller
=================

The deskew controller (``otl_deskew``, in the top level) chooses one read position R for all 20 logical lanes and paces the reads of their buffers. Every lane writes its stream into its own 60-word buffer at position P and reports two flags computed against R. The controller only ever sees those flags, the in-frame bits and the lane IDs, so the whole protocol rests on what the flags say and how late they say it. We model-checked the protocol in Murphi before writing the RTL. This note gives the protocol as built, what the models decided and left out, and the scenarios that the top-level testbench has to add.

Positions and flags
-------------------

Every stream keeps P, the position of the next word it will write, modulo 2040. At its FAS word P is set to ID x 102, so equal P means the same point of the OTU4 stream on every lane. Word P sits at buffer address P mod 60. A word counts in P only once a read sampled at a later edge returns it.

Each lane takes D = P - R as a signed number in -1020 to 1019 and reports:

- ``avail``, D of at least 2, so both words of the block at R are in the buffer.
- ``overrun``, D of at least 58, so the lane is two words short of overwriting R.
- Both flags low while the stream is out of frame.

A lane behind R is never available and never overrun. The constants that verification needs are below.

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``FRAME_WORDS``
     - 102
     - buffer words of one lane in one OTU4 frame
   * - ``POS_MODULUS``
     - 2040
     - range of P and R (20 frames)
   * - ``BUF_USED_WORDS``
     - 60
     - buffer words in use, address = position mod 60
   * - flag latency
     - 4 cycles
     - from a change of ``rd_pos`` at the controller output to flags for it at the controller input (3 in the lane, 1 in the top register)
   * - ``ROW_SPACING``
     - 23 cycles
     - fewest cycles from one ``row_start`` to the next
   * - row flight
     - 28 cycles
     - from ``row_start`` until ``out_valid`` has fallen after the last column (2 + 2 + ``SLICES`` + 20)
   * - search limit
     - 20 moves
     - candidate moves in one phase of the search before the attempt is abandoned

States
------

``state`` is 0 in hunting, 1 in aligning and 2 in running, and ``STATUS.STATE`` shows the same value.

.. list-table::
   :header-rows: 1

   * - State
     - What the controller does
     - Leaves for
   * - hunting
     - holds R at 0 and loads the lane map from the lane IDs while no row is in flight
     - aligning, when all 20 streams are in frame, their IDs are a permutation of 0 to 19, ``quiet`` is high and ``stop_req`` is low
   * - aligning
     - searches for R with the flags, then waits until every lane holds the first row
     - running with its first row, when all 20 lanes are available at R and none is overrun. Hunting on any loss, on ``stop_req``, on an overrun while waiting, or when the search limit is reached.
   * - running
     - issues rows
     - hunting after the row in progress, on any loss, on an overrun or on ``stop_req``

A loss is any stream out of frame, IDs that are no longer a permutation, or a lane map that differs from the map seen on the IDs now (an ID change, including two streams that swap IDs).

Choosing R
----------

The controller sets R to the first frame start at which no lane is available yet, so every lane still has to write the first row. Only the flags are available for this, so the search moves a candidate by one frame (102 words) at a time and waits 4 cycles for fresh flags after each move:

1. Find: starting at R = 0, move on until at least one lane is available at the candidate.
2. Pass: move on until no lane is available. That candidate is the first frame start ahead of every lane (no lane has written its second word) and becomes R.
3. Fill: keep R and wait until all 20 lanes are available with none overrun, then start the first row and enter running in the same cycle.

The find step matters because "no lane available" also holds for a candidate far ahead of the lanes. Stepping past a candidate that some lane has already passed makes R the nearest such frame start. A burst always starts on a frame boundary with ``row_sof`` high.

The time to the first row follows from these steps. A move and its wait take 5 cycles. R never travels more than one turn and one frame, so find and pass together take at most 21 moves (105 cycles), and neither phase reaches the search limit. The chosen R lies at most 100 words ahead of the leading lane, since the candidate one frame back had a lane available, so the trailing lane writes at most 102 + S words before fill ends, where S is the skew in words. S is at most 55 words (about 630 ns), because the leading lane must be at D = 57 or less, below the overrun threshold, when the trailing lane reaches D = 2. The first row starts 4 cycles after the trailing lane's P has moved. At line rate a stream writes a word every 12.875 cycles, so for any skew that the buffer absorbs the first ``row_start`` follows within 2,160 cycles (1.92 us) of the first cycle in which ``IN_FRAME`` reads all ones with a permutation in ``LANE_ID0`` to ``LANE_ID3``. This includes up to 27 cycles for a row still in flight at that point. Words that the PHY holds back on the trailing lane add their own time.

Overrun flags mean nothing during find and pass, because a candidate behind the lanes shows every lane overrun. They are used from fill on. If the skew exceeds what the buffer holds, the leading lane overruns in fill before the last lane fills, the attempt ends, and the controller tries again from hunting.

Running and row pacing
----------------------

The search starts only with ``quiet`` high, so the first row is spaced from the last one as well. In running a row starts when all of these hold:

- the flags are fresh, at least 4 cycles after the last change of ``rd_pos``;
- all 20 lanes are available and none is overrun;
- at least ``ROW_SPACING`` cycles have passed since the last ``row_start``;
- no loss and no ``stop_req``.

A row is ``rd_en`` with ``rd_addr`` = R mod 60 and ``row_start``, ``row_rot`` = R div 102 and ``row_sof`` = (R mod 102 = 0) in one cycle, then ``rd_en`` with ``rd_addr`` = (R + 1) mod 60 in the next. R then advances by 2 modulo 2040, and the flags are stale again for 4 cycles. R is always even, so R + 1 never wraps the address. The controller keeps R as position, frame and word index and buffer address side by side, so no divider sits on these paths.

At line rate the slowest lane completes a block every 25.75 cycles, so rows are paced by the data and ``ROW_SPACING`` binds only when data is waiting, for example after the lane FIFOs have caught up.

In running, a row starts at most 1 ``rx_clkN`` cycle and 13 ``clk`` cycles (13.0 ns at 699.01 MHz) after the ``rx_clkN`` edge that takes the last word of its blocks at the lane's pins, or ``ROW_SPACING`` cycles after the previous ``row_start`` if that is later. The ``rx_clkN`` cycle is the input register ahead of the FIFO write. The first ``clk`` edge after the write comes within one cycle, and one more is lost when the Gray pointer is sampled in its setup window. From that edge the word takes 11 cycles: the second synchronizer flop, the pop, three aligner stages, the word register, the write that moves P, two flag stages, the top's flag register and the ``row_start`` register. The first row meets the same bound once fill waits only for the trailing lane.

Leaving running
---------------

A row is never cut. The second read goes out in the cycle after the first whatever happens meanwhile, and the controller leaves running only between rows. ``stop_req`` (idle entry) starts no new row. After the row in progress the controller goes to hunting, and once the last row has left the output it raises ``quiet``. ``quiet`` is high exactly when the state is hunting and at least the row flight (2 + 2 + ``SLICES`` + 20 cycles) has passed since the last ``row_start``, and it stays high while ``stop_req`` holds the controller in hunting.

The lane map is loaded only while hunting with ``quiet`` high, so the crossbar never sees it change under a row in flight. The controller does not leave hunting before ``quiet`` either, which costs at most the row flight per realignment.

Counting
--------

.. list-table::
   :header-rows: 1

   * - Pulse
     - Register
     - Given when
   * - ``alignment_lost``
     - ``LOSS_OF_ALIGNMENT``
     - the controller leaves running and ``port_enable`` is 1, whatever the cause
   * - ``overrun_event``
     - ``OVERRUNS``
     - the controller leaves running, or leaves aligning during fill, with a fresh overrun flag

Failed attempts to align are not losses of alignment, because the controller enters running only together with its first row. With the skew beyond the buffer every attempt ends in an overrun, so ``OVERRUNS`` counts about one event per attempt (5 in 6,000 cycles in the unit testbench) while ``LOSS_OF_ALIGNMENT`` counts once. Leaving running through ``stop_req`` with ``port_enable`` at 0 counts nothing, and through ``stop_req`` with ``port_enable`` at 1 (all lanes lost signal) counts one loss.

Ports
-----

All outputs come from flops. The inputs ``in_frame``, ``lane_id``, ``avail`` and ``overrun`` must be registered in the top, once, between the lane partitions and the controller.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``port_enable``
     - in
     - 1
     - ``CONTROL.ENABLE``, held low from its fall until the port has left idle, used only for counting
   * - ``stop_req``
     - in
     - 1
     - idle entry, held until the idle exit reset
   * - ``in_frame``, ``lane_id``, ``avail``, ``overrun``
     - in
     - 20, 100, 20, 20
     - lane status of stream i = 5N + s, registered in the top
   * - ``rd_en``, ``rd_addr``, ``rd_pos``
     - out
     - 1, 6, 11
     - read command and R, to all four lanes
   * - ``row_start``, ``row_rot``, ``row_sof``, ``lane_map``
     - out
     - 1, 5, 1, 100
     - row tag and lane map, to the crossbar
   * - ``state``, ``quiet``
     - out
     - 2, 1
     - state, and no row in flight
   * - ``alignment_lost``, ``overrun_event``
     - out
     - 1, 1
     - one-cycle pulses for the counters

What the lanes must guarantee
-----------------------------

The controller relies on four things that the lane partition has to keep:

- Flags for a new ``rd_pos`` are valid 3 cycles after it changes at the lane ports, and the P behind a flag is never older than the ``rd_pos`` it was computed with.
- ``avail`` counts only words that a read sampled at a later edge returns. If the buffer write takes effect after P moves, the threshold must include that delay.
- A stream's flags are never computed from a P that was counted from another lane ID than the one it reports. After an ID change in frame, ``avail`` and ``overrun`` stay low until the FAS word of the new ID has set P.
- A stream writes at most one buffer word in 8 cycles (a word is 8 bytes of one stream and the FIFO pops at most one 40-bit word a cycle). Between the sample of P behind a flag and the second read of a row the lane can then write at most one word, and the overrun threshold leaves three.

Model checking
--------------

``model/murphi/run_models.sh`` (``make model``, outside CI) translates both models with Rumur, compiles the verifiers with ``-O2 -mcx16`` and runs each for at most 300 s on 2 threads. It fails on a translation or compile error, an invariant, assertion or liveness violation, a stuck state or a time-out.

.. list-table::
   :header-rows: 1

   * - Model
     - Lanes
     - Frame, buffer, modulus, overrun (words)
     - States
     - Time on 2 threads
   * - messages
     - 3
     - 6, 6, 18, 4
     - 4,969,042
     - 53 to 68 s
   * - pipeline
     - 2
     - 12, 8, 24, 6
     - 2,472,209
     - 107 to 112 s

Both models check the same properties:

- Data. Every read returns, from every lane, the word written for exactly that position after the lane's FAS word and not yet overwritten, and the lane carries the ID that the lane map gives it.
- Order. A burst starts on a frame boundary and reads happen only in running. In the pipeline model no read is in flight while ``quiet`` is high, and no row starts once ``quiet`` has answered ``stop_req``.
- ID changes. No row starts after the changed ID has reached the controller.
- Progress. Each model has a step after which faults stop and the skew settles within the buffer. From every reachable state after that step running is still reachable (Rumur's liveness, that is AG EF), and no state is without a successor.

The message model
~~~~~~~~~~~~~~~~~

Three lanes and the controller exchange messages. Lanes write at independent rates within a skew of 3 words, go out of frame and back in at their FAS word with any ID, and change ID in frame. ``stop_req`` can arrive at any point and the idle exit resets everything. The controller sees each lane one change late at most, and flags for a new R arrive at some later step, never before the lane changes made before the move. What each lane does next waits until the controller has seen its last change, which stands for the flag latency being shorter than the write interval. A message that the controller does not expect is an error.

It leaves out:

- cycle timing, row spacing and ``quiet``, which the pipeline model covers;
- more than one fault (loss of frame, ID change or ``stop_req``) per run, because two faults did not finish within 5 minutes (over 43 million states);
- writes between the two reads of a row, which are one cycle apart in the design;
- a stream that comes back in frame before the controller has seen it leave, since out of frame lasts at least one lane frame;
- the position of the search start. States are kept with R in the first frame, because rotating every position by one frame and every ID by one gives an equivalent state.

The pipeline model
~~~~~~~~~~~~~~~~~~

One rule is one clock edge. The controller registers are those of ``otl_deskew``, including the flag age, the row gap counter, the search step counter and the lane map check register. The lanes have the boundary register for ``rd_pos`` and the read command, a two-stage flag pipeline (valid 3 cycles after ``rd_pos`` changes), the buffer read one edge after the boundary register, and the top's flag register. Lanes write at most one word in 4 cycles, which is stricter than the 8 of the design, and a write in the same edge as a read of the same address counts as an overwrite.

It leaves out:

- the crossbar and the output, so the lane map is checked at the buffer read only;
- a third lane, since every lane has the same timing and the skew between lanes is the message model's subject;
- ``ROW_SPACING`` of 23 and a row flight of 28. It uses 3 and 8, so the flag latency, not the spacing, paces rows and the freshness rule is exercised at its limit;
- more than one fault per run.

Decisions
~~~~~~~~~

We settled these points with the models, and the RTL follows them:

- The search uses find and pass as above and starts at R = 0. Hunting holds R at 0, so the flags for the first candidate are usually fresh on entry to aligning.
- Each phase of the search gives up after 20 moves, a full turn of R. This only happens if the lanes span more than half the range of P.
- The lane map is loaded only while hunting with no row in flight. The pipeline model found that the last read of a row is still on its way to the buffers when the controller has already left running, so a map loaded at once would no longer describe it.
- Overrun flags count only from fill on, as described above.
- After an ID change in frame, reads issued before the change reaches the controller are not checked for data. The stream has carried another lane since the first mismatching LLM, one lane frame before the change is confirmed, so those words are already wrong at the source. Every row that starts later is checked.
- The two reads of a row must be on consecutive cycles. With writes allowed between them, the message model finds the second word overwritten.
- We kept the first frame start ahead of every lane rather than the last frame start that every lane has reached. The message model accepts both, because fill rejects an R that the leading lane has overrun, but the second rule fails and retries whenever the leading lane is 58 words past a frame start, and each retry adds a false count to ``OVERRUNS``.

Counterexamples and bench scenarios
-----------------------------------

The protocol as built passes both models. The counterexamples below come from the controller variants that we rejected while deciding the rules above, each run through the same model. Every one becomes a top-level bench scenario, given in terms of the ports, so that the fault it shows would fail the bench.

.. list-table::
   :header-rows: 1

   * - Variant and model
     - Counterexample
     - Bench scenario
   * - The loss check looks at in-frame only, not at ID changes (messages)
     - A stream changes its ID to one that another stream carries while aligned. The controller keeps running and the next row reads that stream into the column of its old ID ("row reads a lane that carries another lane ID").
     - While running at 35 words of skew, send on one logical lane the LLM sequence of another logical lane (LLM mod 20 equal to that lane's ID) from one FAS position on. Expect the row in progress to finish, ``out_valid`` low, ``LOSS_OF_ALIGNMENT`` up by one, and no further word until a permutation is restored, after which output resumes on a frame boundary.
   * - Rows ignore the overrun flag (messages)
     - The leading lane runs ahead while rows continue, and the next read returns a word that the lane has overwritten ("row reads a word already overwritten").
     - While running, delay every logical lane but one by a further 65 words (about 745 ns). Expect ``OVERRUNS`` and ``LOSS_OF_ALIGNMENT`` up by one after at most one row, then ``OVERRUNS`` up by about one per attempt, no output and no ``out_sof``, until the skew is back within 55 words.
   * - Flags used 3 cycles after a move instead of 4 (pipeline)
     - The controller starts the row at R + 2 on the available flags for R, and the read returns a word not yet written ("row reads a word not yet written"). In the design the row spacing of 23 hides this in running, but the search acts on stale flags, passes the right frame start and aligns one frame late. The unit testbench with one extra flag register shows 2,400 to 2,500 cycles from a realignment to running instead of 1,100 to 1,200.
     - All 20 logical lanes at zero skew, brought into frame from reset. The last stream goes in frame at its FAS word, so the first frame start ahead of every lane is one frame later. Expect the first ``out_sof`` within 1,500 cycles of the FAS word that completes the last stream's confirmation. A first ``out_sof`` one lane frame later (about 2,650 cycles) means the flag latency of the top does not match the controller.

Two further scenarios cover decisions that the models support but cannot show at the output:

- Two logical lanes on different physical lanes exchange their LLM sequences at the same FAS position while running. The row in progress must leave complete and in the old column order, and the next output must start on a frame boundary with the new map.
- Sweep a single ``rx_losN`` rise over 26 consecutive core cycles across a ``row_start``. Every burst must end with a complete row of 20 words, and ``LOSS_OF_ALIGNMENT`` must rise by exactly one each time.

Unit testbench
--------------

We drove ``otl_deskew`` alone in a unit testbench with 20 behavioural lanes, each writing a word every 12.875 cycles on its own phase, with the lane and top flag registers above and a buffer that records the position of every word. It checks every read against the position the row asked for, the row tag, the order of positions, the lane map against the IDs, the spacing, ``quiet`` and the two counters. It ran with Verilator 5.046 for 8 seeds, each with a new ID permutation, skews up to 35 words and new phases, and passed every time.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - hunting to running, 35 words of skew
     - 613 to 1,154 cycles
   * - row period at line rate, 400 rows
     - 25.747 to 25.749 cycles, never under 24
   * - streams 25% above line rate
     - rows at exactly 23 cycles
   * - one stream out of frame, then back
     - one loss of alignment, running again after about 1,200 cycles
   * - a stream out of frame during the search
     - no count
   * - duplicate ID, then a swap
     - one loss of alignment, new lane map checked on every row
   * - one stream 65 words ahead
     - one loss of alignment and 5 overrun events in 6,000 cycles, never running
   * - ``stop_req`` with ``port_enable`` at 0, and at 1
     - no row after the request, ``quiet`` 28 cycles after the last ``row_start``, no loss and one loss
