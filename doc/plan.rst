Design plan of otlrx
====================

otlrx receives one OTU4 signal as OTL4.4 on four SerDes lanes, finds frame alignment on each of the 20 logical lanes, removes up to 400 ns of skew between them in 20 two-port SRAMs, and delivers the rebuilt OTU4 stream to the FEC decoder as 128-bit words at 1.125 GHz. It is built in ASAP7 as a top level (``otlrx``) that places four copies of the lane partition (``otl_lane``, instances ``u_lane0`` to ``u_lane3``) and one crossbar partition (``otl_xbar``, instance ``u_xbar``). What is seen at the ports and registers is defined in the interface specification.

Data path
---------

Each physical lane enters its own ``otl_lane`` from the south edge, and data flows north through it:

- An input register on ``rx_clk`` and an 8-entry flip-flop FIFO with Gray pointers carry each 40-bit word into ``clk``. The core side pops at most one word per cycle.
- A bit demultiplexer splits each word into five streams of 8 bits. Stream s takes bits 39 - s, 34 - s, ..., 4 - s. Which logical lane is on which stream is only known once its lane marker has been read.
- Five frame aligners search all 8 bit offsets of their stream for FAS bytes 2 to 5, run the out-of-frame and in-frame hysteresis of the interface specification, and read the LLM.
- Five writers pack aligned bytes into 64-bit words so that the FAS block starts a word, put OA2 back in place of the LLM byte, and write the stream's ``fakeregfile_64x64`` through ``otl_sram_64x64``.
- Five readers cut each read word into ``SLICE_WIDTH``-bit slices, bits 127 downwards first. The lane output register (5 x ``SLICE_WIDTH`` bits) is the first half of the one registered hop to the crossbar.

``otl_xbar`` registers the 20 slice streams (640 bits at width 32) and passes them through ``SLICE_WIDTH`` independent 20 x 20 bit slices. Column j of a row takes the stream whose lane ID is (j + f) mod 20, where f is the rotation of the row. The select registers are replicated per group of bit slices, because one 5-bit select would otherwise drive a whole 640-bit column. Column 0 goes from the crossbar straight into the output register, and columns 1 to 19 wait in a row buffer and leave on the following 19 cycles. Every output port is driven from a flop.

The top holds the deskew controller, the alarms, timers and counters, the register file, the management decoder with a skid buffer on each stream, the idle sequencer, the core reset synchronizer with its distribution registers, and the loss-of-signal synchronizers.

Rates
-----

All rates follow from the OTU4 rate.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - OTU4 line rate
     - 255/227 x 99.5328 Gb/s
     - 111.810 Gb/s
   * - Physical lane
     - line / 4
     - 27.953 Gb/s
   * - 40-bit word rate
     - physical lane / 40
     - 698.81 MHz (1.4310 ns)
   * - Locked ``rx_clk`` period
     - 1.4306 ns
     - 699.01 MHz, 0.028% above nominal, 111.841 Gb/s over four lanes
   * - FIFO pops
     - 698.81 MHz / 1125 MHz
     - 62.1% of core cycles
   * - Logical lane
     - line / 20
     - 5.590 Gb/s
   * - One 64-bit buffer word
     - 64 bits / 5.590 Gb/s
     - 11.448 ns, 12.88 core cycles
   * - Output
     - 111.810 Gb/s / 1.125 GHz
     - 99.39 bits per cycle, a 128-bit word on 77.65% of cycles
   * - One row (20 blocks, 2560 bits)
     - 2560 / 99.39
     - 25.76 cycles (25.75 at the locked period)
   * - One OTU4 frame (130,560 bits)
     - 130,560 / 111.810 Gb/s
     - 1.168 us, 20 frames in 23.35 us

The testbench drives every lane at the locked period, so it runs 0.028% above nominal line rate. The sustained workload should therefore measure close to 111.84 Gb/s, and the reference model gives 111.83 to 111.85 Gb/s over its runs.

Deskew buffer
-------------

OTL4.4 sends 16-byte blocks round robin to the 20 logical lanes and moves the assignment on by one lane at every frame: block b of frame k goes to lane (b + k) mod 20. Each lane thus carries 51 blocks (102 buffer words) of every frame, and the FAS block once every 20 frames. The LLM in that block (frame number mod 240) gives the lane ID as LLM mod 20.

Every writer keeps a position P, the number of the next word it will write, modulo 2040 (20 x 102). At the stream's FAS word P is set to ID x 102. Because frame k starts at P = 102 x (k mod 20) on every lane, equal P means the same point of the OTU4 stream on every lane. A word at P belongs to frame f = P div 102 of the 20-frame group and to row (P mod 102) div 2 of that frame. This holds while the skew stays well inside half the range of P, 1020 words (11.7 us).

The SRAM address is P mod 60. Since 2040 = 34 x 60, the address runs on from 59 to 0 when P wraps, and entries 60 to 63 stay unused.

Depth against skew:

- 400 ns of skew is 400 / 11.448 = 34.9 words, so 35 words.
- 60 words hold 60 x 11.448 = 687 ns of one lane. The 25 words left over cover the read pipeline, the two thresholds below and the bit phase of each lane within its words.

Each lane compares its P with the read position R from the controller. D = P - R is taken as signed, -1020 to 1019, and gives two flags:

- available, D of at least 2. Both words of the block at R are in the SRAM. D counts words already written, so a read never meets a write to the same address.
- overrun, D of at least 58. The lane has written R + 57 and would overwrite R at R + 60. The controller sees the flag about 4 cycles later (lane flag register and the top input register), while a new word arrives every 12.9 cycles, so at most one more word lands before reading stops, and R and R + 1 are still intact.
- A lane behind R has negative D and is neither available nor overrun.

The largest skew that the buffer absorbs follows from the thresholds. In running the controller reads a row as soon as the slowest lane is available (D = 2), so the leading lane overruns once it leads by 56 words. One word is lost to the bit phase of the lanes, which leaves 55 words, about 630 ns. The reference model rebuilds the stream at 620 ns for every seed tried and overruns at 640 ns for three seeds of four. At 400 ns the leading lane is never more than 37 words ahead of R, 21 words below the overrun threshold.

Deskew controller
-----------------

The controller in the top owns R, modulo 2040. It sends ``rd_en``, ``rd_addr`` (R mod 60, then R + 1 mod 60) and ``rd_pos`` to all four lanes, which register them once at their boundary, so all 20 SRAMs sample the same address in the same cycle. Its states are reported in ``STATUS.STATE``.

.. list-table::
   :header-rows: 1

   * - State
     - Leaves when
     - Action
   * - hunting
     - all 20 streams are in frame and their IDs are a permutation of 0 to 19
     - writes the lane map to the crossbar, sets R to the next frame start (a multiple of 102) at or ahead of the leading lane, goes to aligning
   * - aligning
     - all 20 lanes are available at R and none is overrun
     - starts the first row, goes to running
   * - running
     - a row is due
     - reads R and R + 1 from every lane, sends the row tag (f = R div 102, FAS row when R mod 102 is 0), adds 2 to R

Any stream leaving frame, any ID change and any overrun send the controller back to hunting. From running, the row in flight completes and one loss of alignment is counted. An overrun is counted in ``OVERRUNS`` both in aligning and in running, and a failed attempt to align is not counted as a loss of alignment.

In running, a row starts when all 20 lanes are available and at least ``ROW_SPACING`` cycles have passed since the previous row. There is no feedback from the crossbar. The flags follow ``rd_pos`` only 3 cycles later, and the top registers them once more, so the controller ignores them for 4 cycles after it changes R. In running the row spacing covers this, and on entry to aligning it is an explicit wait.

Row pacing and latency
----------------------

A block leaves the lane as n = ceil(128 / ``SLICE_WIDTH``) slices (``SLICES`` in the package). The crossbar can take a new row once the previous row's column 19 has left the row buffer, which sets the row spacing to 20 + n - 1 cycles.

.. list-table::
   :header-rows: 1

   * - ``SLICE_WIDTH``
     - n
     - Row spacing
     - Output busy
     - Row capacity
     - Latency
   * - 32 to 42
     - 4
     - 23 cycles
     - 87.0%
     - 125.2 Gb/s
     - 6 cycles
   * - 43 to 48
     - 3
     - 22 cycles
     - 90.9%
     - 130.9 Gb/s
     - 5 cycles

Line rate needs one row every 25.75 cycles, so at width 32 the controller has 2.75 cycles of slack per row and is paced by the arrival of the slowest lane, not by its spacing. With a handshake on output room instead, the row period would be 28 to 30 cycles and the reader would fall behind until overrun.

Latency is counted from the edge at which the SRAMs sample the read address (edge 0):

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - -2
     - deskew controller register drives the read command
   * - -1
     - lane input register
   * - 0
     - SRAM samples the address
   * - 1
     - lane output register, slice 0
   * - 2
     - crossbar input register
   * - 3
     - crossbar select and traversal into the output register
   * - 4 to 2 + n
     - slices 1 to n - 1, then ``out_valid`` with column 0 at edge 2 + n

The latency is 2 + n cycles: 6 at widths 32 to 42 and 5 at 43 to 48. One lockstep read returns 20 blocks and column 19 leaves 19 cycles after column 0, so the latency is defined to the output word that carries the row's first block. It is checked by RTL assertions, because the testbench cannot see the read edge.

The size requirement accepts widths from 16 to 48. Below 32, n is 5 or more and the latency 7 cycles or more (8 at 24, 10 at 16), which breaks the 6-cycle limit with any register between the SRAM and the crossbar. Widths 32 to 48 meet both, and the package rejects a smaller width at elaboration.

Crossbar throughput
-------------------

The crossbar moves 20 x ``SLICE_WIDTH`` bits per cycle: 720 Gb/s at 32 (6.44 times line rate), 1080 Gb/s at 48 (9.66 times), and 360 Gb/s (3.22 times) at 16, the smallest width the size requirement accepts. Every accepted width therefore keeps at least three times the line rate. The usable rate is set by the row spacing (125.2 Gb/s at 32, 12% above line rate), not by the crossbar.

Sizes
-----

The first synthesis of each level (``make synth``, at SS, before scan and repair) gave the counts below. ``SLICE_WIDTH`` stays at 32: the crossbar comes to 22,308 cells at 32, 25,490 at 40 and 28,156 at 48, so 32 is nearest 21,000. Width 40 has the same four slices, latency and row spacing as 32, and 48 buys one cycle of latency for 5,800 cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate (cells)
     - Cell limit
     - Synthesized (cells)
     - Flops
   * - ``otl_lane``, each, with 5 SRAMs
     - 19,000
     - 38,000
     - 11,719
     - 2,382
   * - ``otl_xbar`` at width 32
     - 21,000
     - 42,000
     - 22,308
     - 4,230
   * - ``otlrx`` own cells, with the deskew controller
     - 11,000
     - 22,000
     - 14,675
     - 2,680
   * - Total (4 lanes, crossbar, top)
     - 108,000
     -
     - 83,859
     - 16,438

The corrected planned sizes are therefore about 11,700 cells for a lane, 22,300 for the crossbar and 14,700 for the top, 83,900 in all. The lane is 38% under its estimate because the FAS search compares single bytes at each of the 8 offsets and carries a run length, instead of eight 32-bit compares, and because the FIFO and buffers hold fewer flops than estimated. The top is 33% over, mostly in 68 event counters and 20 loss-of-frame timers that stay on the ungated clock. Nothing was padded or cut to reach a number.

The flip-flop estimates behind the scan chain counts are:

- lane: 8 x 40 FIFO entries, input register and pointers (about 400 on ``rx_clk``), aligners, writers, readers and the 160-bit output register (about 2,200 on ``clk``).
- crossbar: 640 input bits, a 19 x 128 row buffer, replicated selects and the output register, about 3,700.
- top: 60 counters of 16 bits, two of 16 and one of 32, 20 loss-of-frame timers of 24 bits, the lane map, the flag input registers and both skid buffers, about 2,300.

Floorplan
---------

::

    north: mgmt_*, rst_n, clk (near the middle)
    +------------------------------------------+-------------------+
    | top region: management, registers,       |  u_xbar           |  east:
    | counters, deskew controller,              |  about 96 x 48 um | out_*
    | lane 0 and 1 bus corridor                 |                   |
    +---------+---------+---------+---------+---+-------------------+
    | u_lane0 | u_lane1 | u_lane2 | u_lane3                         |
    | 76 x 106|         |         |                                 |
    +---------+---------+---------+---------------------------------+
    south: rx_* lane 0 to 3, west to east
    west: scan_*

- The lanes abut the south edge in order 0 to 3, all in R0, with their SerDes pins on their own south edge straight above the matching die pins. All other lane pins are on the north edge, with the slice outputs on the east half toward the crossbar.
- The ``fakeregfile_64x64`` is 8.36 x 28 um with all its pins on one 28 um edge on M4. The five SRAMs of a lane sit in one row as an MY and R0 pair, a second pair, and a single R0, so that every pin edge faces a channel: 8.36 + ch + 8.36 for each pair and ch + 8.36 for the single, about 70 um across with 10 um channels. Writers and readers sit at the channel ends, writers to the south and readers to the north.
- The crossbar sits in the north-east corner with its east edge on the die edge where the output pins are. It is wire-bound, so it is no more than twice as long as wide. Lanes 2 and 3 enter its south edge, and lanes 0 and 1 enter its west edge through the corridor in the top region.
- The top region holds the top's own cells and the buses of lanes 0 and 1 (320 wires at width 32, under 20 um of M4 and M6 tracks at full density). It is not a channel. Plain channels between partitions are at most 12 um.
- The longest registered hop is lane 0's output to the crossbar's west edge, about 200 um. It is the first partition budget to set, together with the read command to the 20 SRAMs.

Utilization and outline at an estimated 0.11 um2 per cell:

.. list-table::
   :header-rows: 1

   * - Level
     - Cell area
     - Used area counted
     - Box
     - Start utilization
   * - ``otl_lane``
     - 2,090 um2
     - cells, the SRAM row with its channels and 2.16 um keep-outs north and south (32.3 um band across the core)
     - 76 x 106 um
     - 56.4% (54% is the target)
   * - ``otl_lane``
     - 2,090 um2
     - as above
     - 76 x 111 um
     - 53.9%
   * - ``otl_xbar``
     - 2,310 um2
     - cells
     - 96 x 48 um
     - 50.1% (50% is the target)

The outline is recomputed from the first synthesis and fixed at RTL freeze. It is a rectangle twice as wide as tall: four lanes side by side set the width, and a lane plus the crossbar row set the height. With the estimated cell areas, lanes grown to hold 54% come to about 83 x 110 um, and the die to about 339 x 168 um. The box drawn above is the smaller first sketch.

The synthesized areas (lane 1,472 um2, crossbar 3,161 um2, top 1,919 um2 of standard cells) set the outline that the flow uses (``flow/floorplan.tcl``):

.. list-table::
   :header-rows: 1

   * - Level
     - Box (um)
     - Start utilization
   * - ``otl_lane``
     - 80.352 x 97.200
     - 54.2%, counting the SRAM row with its channels and keep-outs
   * - ``otl_xbar``
     - 110.592 x 60.480 (core 1.86:1)
     - 50.0%
   * - ``otlrx`` die
     - 329.184 x 168.480 (1.954:1)
     - the top band holds its cells at 12%

The crossbar at 50% and no more than twice as long as wide needs about 60 um of height, and the lane width is chosen so that the die would be 2:1 with a 4.32 um channel under the crossbar. Lanes sit 1.7 um apart. The channel under the crossbar is built 8.64 um tall, because global routing of the top found up to 173 wires across one section of the narrower channel against about 175 tracks: lane 2's slices run east to the crossbar's south pins, and the status and read controls of lanes 2 and 3 run west to the top band. The router sent the rest round the south edge of the die, and one lane status net came to 76 fF and missed setup by 727 ps. At 8.64 um the channel has about 350 tracks, and no plain channel comes near the 12 um limit. The die is then 329.184 x 168.480 um, 1.95 times as wide as tall, and this is the outline fixed at RTL freeze.

Every top port has a buffer beside its pin. The top's core therefore reaches into the die margins inside the fixed outline: it starts 0.27 um from the south and north edges and 0.432 um from the east edge, where the lanes' and crossbar's own sizes leave room. Three rows under the lanes hold the SerDes buffers, with two rows kept clear below the lanes for their grid halo, and a column of rows east of the crossbar holds the output stream buffers. The lanes sit 1.62 um above the south edge, the crossbar 0.29 um below the north edge and 3.46 um west of the top's core edge, and the channel under the crossbar is 8.89 um.

The channel between the lanes and the crossbar keeps 23 rows, from one row above the lanes' grid halo to the crossbar's, across the whole core width. They hold the repeaters of the nets that run along the channel or cross a lane: lane 3's north-edge outputs under the crossbar, the ``rx_losN`` nets from their port buffers to the top's synchronisers, and the nets round the crossbar. The M6 strap pair across the channel feeds their rails through the M5 straps. Global placement sees the channel as blocked, so the top's logic stays in the top band and the channel keeps its routing tracks; the resizer and the legalizer then use its rows.

Partition budgets
-----------------

Every partition output comes from a flop, and every core-domain input is registered once inside the partition, except ``rst_n``, ``gate_en`` and ``scan_en``. Budgets count from the mean clock arrival at the registers. The usable core period is 888.9 - 27 = 861.9 ps, and minimum delays are 0 except where noted below. The same budgets hold in all four lane placements, because the top's wiring share covers the longest hop, from lane 0 to the crossbar's west edge.

.. list-table::
   :header-rows: 1

   * - Path
     - Top
     - Partition
     - Partition SDC
   * - lane flop to crossbar input register
     - 418 ps of wiring, and at least 0 ps of wiring plus the lane's mean clock less the crossbar's
     - lane 202 ps, crossbar 242 ps
     - lane output 660 ps and at least 30 ps, crossbar input 620 ps and at least 30 ps
   * - read command, row command, lane map
     - 600 ps
     - 262 ps
     - input 600 ps
   * - ``gate_en``
     - 500 ps
     - 362 ps
     - input 500 ps
   * - ``rst_n`` into the partitions
     - 200 ps, from a register beside each partition's pins
     - 662 ps
     - input 200 ps
   * - lane status to the top's registers
     - as the slices
     - 202 ps
     - output 660 ps, at least 30 ps
   * - crossbar ``out_*`` to the die pins
     - 60 ps, then 400 ps outside
     - 402 ps
     - output 460 ps
   * - SerDes inputs into a lane, against the ``rx_clk`` pin
     - 500 ps outside, 50 ps of wiring
     - the rest of 1430.6 - 43 ps
     - input 550 ps
   * - scan ports in shift
     - 3,000 ps
     - 1,000 ps of wiring
     - 4,000 ps, on the clock of the chain's flops
   * - scan ports in func
     - static
     - static
     - false paths

The first clock trees cut the ``gate_en`` share from 600 to 500 ps. Each partition's clock gate sits at the root of its tree and sees the clock about 200 ps at SS before the registers from whose mean arrival the budgets count, so the gating check of the crossbar missed by 35 ps. In the lane the same input also enters the ``rx_clk`` gate-enable synchronizer, whose one-period bound missed by 31 ps.

Scan ports carry nothing in functional mode. ``scan_en`` is held at 0, so no flop takes its scan input, and the chain outputs are read only in shift. The func constraints therefore put each scan port on the clock of its chain and take it out of timing with a false path, rather than give it a budget that the top's chains across the die cannot meet without a pipeline flop. ``scan_en`` keeps its 400 ps func delay, which the flow uses when it frees the enable for repair. In shift each chain's ports are timed on the clock of its flops (``rx_clk`` for lane chains 10 and 11, ``rx_clkN`` at the top), since no chain mixes clocks, which the scan check proves.

The minimum budgets of the hop from a lane to the crossbar are meant to add up at FF. Every lane output leaves at least 30 ps after the lane's mean clock, which the lane's sign-off checks. The top's wiring minimum plus the lane's mean clock less the crossbar's must then be at least 0 ps, and the crossbar's ``stream_data`` inputs start at 30 ps, which the crossbar's sign-off checks. The top's sign-off reads the partitions as timing views, so the flat timing check measures the top's share in all four placements. Every other minimum is 0, at the partition's pin against its mean clock (the lane's SerDes inputs against the ``rx_clk`` pin, its core scan inputs -60 ps in shift), and the flat timing check measures the top's share of those too. With 0 ps at the crossbar's inputs, hold repair put about 2,800 buffers in the crossbar, mostly on the 640 inputs, and they took 190 ps of the crossbar's 242 ps at SS.

The layout of commit ac496f8 misses two of these minimums:

- Lane 2 to the crossbar reads -16.4 ps. The top's wiring there is 1.0 ps, and lane 2's mean clock at FF (173.0 ps) is 17.4 ps ahead of the crossbar's (190.4 ps). Lanes 0, 1 and 3 keep 59.6, 7.4 and 5.1 ps.
- The SerDes inputs of every lane read -8.6 ps at the pin, because the top's ``rx_clkN`` buffer brings the clock to the lane 8.6 ps after the data.

Flat hold across the hop is clean, with 49.6 ps on the worst lane 2 bit, because the lane's outputs leave later than their minimum. The next layout needs a lane output minimum of at least 50 ps, or a crossbar input minimum of at most 13 ps, and a SerDes input minimum of -10 ps.

In shift, the lane's core scan inputs have a minimum delay of -60 ps. The top launches them from its own registers, whose mean clock came about 40 ps ahead of the mean of lane 0's registers at FF, and the partitions' timing views carry no scan arcs, so the top's hold repair never sees these pins. With 0 ps, flat timing read -3.2 ps of shift hold at FF on two of lane 0's chains.

The reset moved from an even split to 200/662 ps because it reaches every flop inside a partition without a register, and 412 ps inside the lane failed by 55 ps before wiring. After the first placement the hops between partitions have 470 to 620 ps of slack at the top.

Routing and power:

- Partitions route on M1 to M6. They have M1 and M2 rails, M5 and M6 straps at 5.4 um, and their supply pins on M6. Each SRAM has its own M5 straps every 1.08 um, tied to every M4 rail of the macro and up to the M6 straps above it.
- The top routes on M1 to M7 and adds M8 and M9 for power only, with its supply pins on M9 spread over the die. Its M7 straps run every 5.4 um and its M8 and M9 straps every 10.8 um, since every partition's current comes down through M7 onto its M6 pins. The port rows under the lanes have an M6 pair of their own, and the column east of the crossbar an M5 and an M7 pair, placed from the crossbar's position.
- Static IR drop is split as 1.0% in each partition and 2.0% in the top, so that the sum stays within 3% per rail. Each SRAM is counted at 2 mW, 10 mW per lane.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period in ``func``
     - Period in ``shift``
     - Setup / hold uncertainty
     - Loads
   * - ``clk``
     - north, near the middle
     - 0.8889 ns
     - 10 ns
     - 27 ps / 8 ps
     - everything but the lane input side
   * - ``rx_clk0`` to ``rx_clk3``
     - south, with the lane's SerDes pins
     - 1.4306 ns
     - 10 ns
     - 43 ps / 8 ps
     - lane input register, FIFO write side, receive reset and gate-enable synchronizers

The five clocks are asynchronous to each other. Setup is met at SS (0.63 V, 100 C), and hold at SS and at FF. The SRAM Liberty has a single typical table, so every figure on an SRAM path at SS or FF is an estimate. Every crossing goes through ``otl_sync`` or the lane FIFO and is bounded by one core period.

Core skew is held within 100 ps across the hierarchy and core insertion delay within 350 ps at SS. The ``clk`` pin near the middle of the north edge reaches the far lane corners in about 315 um. The insertion delay is published in the integration notes, because the port budgets of the output and management streams count from the clock at the registers. Below each partition's core clock gate the builder's tree is replaced by one of fixed depth built by query (``flow/cts.tcl``): leaves of at most 24 registers, mids of at most 12 leaves and a root beside the gate. At the top the builder's trunk is changed after it runs (``flow/top_trunk.tcl``): the crossbar and lanes 1 and 2, whose pins lie within 115 um of the ``clk`` pin, get a branch of their own from the port with a buffer beside each partition pin, lanes 0 and 3 are taken past the delay buffers that the builder added above them, and the chains of buffers above the top's own registers and clock gates are cut back to the latest partition register, once on placement parasitics and again in the ECO stage on extracted ones. The far lanes' pins hang on the builder's first trunk net, whose driver is a BUFx24. The clean build of commit ac496f8, which is handed off, measures 55.3 ps of skew and 343.7 ps of insertion at SS, at a register of the crossbar (``runs/counting_faults.rst``). The trunk and the fixed partition trees brought insertion from 395.3 ps in release 1.0 to within the limit (``runs/clean_head.rst``, ``runs/partition_trees.rst``).

Clock gates sit at the root of each branch, each an ``otl_clock_gate``. Every gated register sees exactly one gate and no gate is nested:

.. list-table::
   :header-rows: 1

   * - Gate
     - Place
     - Enable
     - Drives
   * - lane core gate
     - each ``otl_lane``, at its ``clk`` pin
     - ``gate_en`` from the top
     - FIFO read side, demultiplexer, aligners, writers, SRAMs, readers, lane output register
   * - lane receive gate
     - each ``otl_lane``, at its ``rx_clk`` pin
     - ``gate_en`` synchronized into ``rx_clk``, OR that lane's receive reset in progress
     - input register and FIFO write side
   * - crossbar gate
     - ``otl_xbar``, at its ``clk`` pin
     - ``gate_en`` from the top
     - all of ``otl_xbar``
   * - deskew gate
     - top
     - gate enable of the top
     - deskew controller

The top computes the enable as "not idle, or a reset in progress", where a reset is the core reset or the idle-exit reset, on never-gated flops that are themselves reset. A reset therefore always reaches the gated flops, including at power-up with every ``rx_losN`` high and on the return from ``shift``. In ``shift``, ``scan_en`` opens every gate through the gate's scan enable.

Never gated, on ``clk``: the management decoder, the register file, the counters and loss-of-frame timers, the idle sequencer, the core reset synchronizer and distribution, and the top's loss-of-signal synchronizers. Never gated, on each ``rx_clk``: the lane's receive reset synchronizer and its gate-enable synchronizer. The counters and timers stay ungated so that alarms keep integrating and counts survive idle.

Resets
------

There are no asynchronous resets, because the ASAP7 scan flops have none. ``rst_n`` is synchronized once in the top and distributed as a registered synchronous reset, one copy per partition, so every core register leaves reset in the same cycle. Each ``rx_rst_nN`` is synchronized inside its lane. The gate enable is registered from the same synchronizer output as the distributed reset, so the gates are open in the cycle the reset arrives.

Two synchronizer flops and the distribution register bring the reset to every core register at the fourth ``clk`` edge after ``rst_n`` falls. When the fall lands in the sampling window of the first synchronizer flop, it can take one edge more.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it does
     - What goes on
   * - ``rst_n``
     - Resets every core register, including the packet state of both management streams, so a partial request or response is dropped whole and the first word after reset is a header. The management ring node at this port shares ``rst_n``, so both ends of each stream restart on a packet boundary. The output stops at once. Each lane FIFO sees the reset crossed into ``rx_clk`` and holds both pointer sets until both sides are out, so the lanes take no words meanwhile.
     - The receive-reset and gate-enable synchronizers on each ``rx_clk``.
   * - ``rx_rst_nN``
     - Empties lane N's FIFO (the reset is crossed into ``clk`` and both pointer sets are held until both sides are out), ignores ``rx_validN``, and forces its five streams out of frame. The controller goes to hunting and counts one loss of alignment if it was running.
     - The other lanes, the crossbar, the management streams, the registers and the counters.
   * - idle-exit reset
     - Holds the lanes, the crossbar and the deskew controller for 16 core cycles while the gates open, so the streams restart out of frame and the controller in hunting.
     - Alarms, timers, counters, registers and the management streams, which keep their values.

``rx_losN`` fans out in the top to lane N, which forces its five aligners out of frame at once, and to the top's own synchronizer, which feeds ``STATUS.LOS``, ``LOS_EVENTS`` and the idle condition. An aligner that receives no word for 64 core cycles also leaves frame. 64 core cycles are 39.8 ``rx_clk`` periods, and the crossing moves the measured gap by up to two core cycles, so the testbench keeps gaps in ``rx_validN`` at 36 idle cycles or fewer, or 42 or more.

Idle
----

The port is idle while ``ENABLE`` is 0 or all four ``rx_losN`` are high. The idle sequencer runs on never-gated flops:

1. Entry asks the controller to start no new row. The row in flight leaves completely and ``out_valid`` goes low.
2. The gates close no earlier than 8 cycles after the entry condition, so that the out-of-frame state forced by ``rx_losN`` has reached the top's registers and counters before the lanes stop. The top also treats a stream as out of frame while its lane's synchronized loss of signal is high.
3. While idle, ``out_valid`` stays low, ``STATUS.IDLE`` is set, and the management streams, alarms, timers and counters run.
4. Exit opens the gates with the idle-exit reset held for 16 cycles. The lane receive gates open as the enable crosses into each ``rx_clk``, and the FIFO reset handshake completes inside those 16 cycles.

If ``ENABLE`` falls and rises again before idle is reached, the entry completes and the exit follows. Leaving running because all four lanes lost signal counts one loss of alignment, and leaving it because ``ENABLE`` went low does not. Neither the out-of-frame state forced by the idle-exit reset nor the masking of ``IN_FRAME`` while ``ENABLE`` is 0 is counted in ``OOF_EVENTS``.

Scan
----

Yosys maps to flops without a scan twin. The flow swaps each flop for an ``SDFH`` scan flop by database query and stitches chains of at most 250 flops, each in one clock domain and one partition. In ``shift`` all five clocks run at 10 ns and ``scan_en`` is high. Chain counts per level are in the package:

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Capacity
     - Flip-flop estimate
   * - ``otl_lane``
     - 12 (planned as 2 on ``rx_clk`` and 10 on ``clk``)
     - 500 + 2,500
     - 400 + 2,200
   * - ``otl_xbar``
     - 16
     - 4,000
     - 3,700
   * - ``otlrx`` own
     - 8
     - 2,000
     - 2,300

The top ports carry 8 + 4 x 12 + 16 = 72 chains. The top estimate is above the capacity of 8 chains, so ``TOP_SCAN_CHAINS`` is likely to grow to 10 after the first synthesis.

Reference model
---------------

``model/otl_model.py`` is the reference for the data path. It builds OTU4 frames (FAS, LLM, MFAS, the rest pseudo-random from a seed), distributes them as OTL4.4, multiplexes five logical lanes onto each physical lane in any lane order and bit offset with skew per physical or per logical lane, and runs a receiver that follows the framing rules of the interface specification and the deskew addressing above, down to a 60-entry buffer per stream. The rebuilt stream is compared word for word with the source, LLM restored to OA2 and ``out_sof`` on every FAS word.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``python3 model/otl_model.py figures``
     - prints the derived figures of this note
   * - ``python3 model/otl_model.py check --seed 3 --skew-ns 400``
     - rebuilds 48 frames and prints PASS or FAIL, rows, overruns, largest lead and rate
   * - ``python3 model/otl_model.py generate --frames 48 --seed 1``
     - writes ``rx_lane0.hex`` to ``rx_lane3.hex`` (one 40-bit word a line), ``expected.hex`` (``out_sof`` then 16 bytes a line) and ``case.json`` under ``build/model/case``
   * - ``python3 -m pytest model``
     - the model's own tests, in CI

The model is timed in core cycles but is not cycle-exact. It assumes 8 cycles from an ``rx_clk`` word to its SRAM write, 4 cycles of flag delay and 2 cycles from the read command to the SRAM. These set when a row is read, not what it contains, and the figures above do not change by a word if the RTL differs by a few cycles. The model has no FIFO, reset or management behaviour, and of idle only the timing of the sequence.

Differences from the first estimates
------------------------------------

- The output carries a word on 77.65% of cycles at nominal rate. 77.7% is the figure at the locked ``rx_clk`` period.
- At 0.11 um2 per cell, the 76 x 106 um lane box starts at 56.4%, not 54%. Holding 54% needs about 76 x 111 um, and the die then grows from about 315 x 158 um to about 339 x 168 um.
- The buffer absorbs about 630 ns of skew, which the first estimates did not state. At 400 ns the leading lane leads R by at most 37 words, inside the estimate of about 40.
- The top's flip-flops (about 2,300) exceed what 8 scan chains of 250 hold.

RTL freeze
----------

The RTL is frozen from the commit that adds this section. Every level has been taken to GDS and through a whole sign-off run in both modes, the flat timing and idle power scripts have run on the routed design, and coverage runs in CI (first full pass, in the run records). A later RTL change needs a reason from a report, a review or a failing test, and the change and its reason go into the commit message and the run records.

The outline is fixed with the RTL. The die is 329.184 x 168.480 um (55,460.9 um2, 1.95:1), with the lanes at 80.352 x 97.200 um, the crossbar at 110.592 x 60.480 um, 1.7 um between lanes and an 8.89 um channel under the crossbar (Floorplan). This die area is the goal to hold on ``die_area_um2``.

Release 1.0 is commit f9830bc, on the frozen RTL. One ``make signoff`` from a clean checkout of it ended in SIGNOFF PASS at all three levels, and each level passed ``signoff run --release``. Since the release the top's clock trunk, the partitions' clock trees, the ECO stages and the lane's budgets at its scan inputs and outputs have changed. Commit ac496f8 changed the RTL to mend two counting faults, a short loss of signal that took ``IN_FRAME`` down twice and an overrun in the cycle that entered running that counted a loss of alignment, each with a bench check that fails on the old RTL (``runs/counting_faults.rst``). The clean build of that commit signs off at every level, but the design is not signed off, because idle power misses its limit (16.23% and 15.85% against 15%) and the flat timing check finds six misses of the partitions' minimum budgets (Partition budgets).

The last RTL changes before the freeze were to assertions only (they arm after eight cycles of reset, because flops power up at any value), and they leave every synthesized netlist as it was.
