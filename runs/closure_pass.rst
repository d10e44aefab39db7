Closure pass
============

The first full pass left every level at SIGNOFF OPEN. This pass takes its misses class by class to their causes, rebuilds both partitions and the top with the fixes, and adds a scripted ECO stage on the routed database of every level. Commands: ``make gds-otl_lane gds-otl_xbar abstracts`` and ``make gds-otlrx`` at 4 threads, then ``make signoff-LEVEL``, ``python3 tests/flat/run.py``, ``python3 tests/power/run.py`` and ``python3 tests/hold_buffers.py LEVEL``. Timing is at SS (0.63 V, 100 C) and FF with 5% derates and the locked uncertainty. Paths through the SRAM rest on its typical-only view, so their figures are estimates, as are all power and IR figures.

Port buffers and scan ports
---------------------------

Sign-off's port check found 352 top ports that met logic or a partition pin with no buffer (``port_buffers: 352 ports meet logic with no buffer or pad between``), and in the lane ``scan_in[10]`` and ``scan_in[11]``. In the partitions the scan inputs drove nothing when the ports were buffered, since the chains are stitched after placement, so the chain's first flop hung on the pin. The stitch now puts a buffer beside every scan port it uses (24 in each partition and at the top).

The top had no rows between the die edge and the partitions, so its SerDes and output nets were kept as single wires. The top's core now reaches into the die margins inside the frozen outline: three rows under the lanes, below two rows left clear, and a column of rows east of the crossbar. The lanes moved up by 0.54 um and the crossbar up by 0.96 um and west by 2.59 um, which leaves the crossbar channel at 8.89 um. Every top port gets a buffer at placement (BUFx4, and BUFx8 on each ``rx_clkN``), which is then moved beside its pin for the legalizer: 176 in the south rows, 130 in the east column and the rest in the north band, each within 1.7 um of its pin. A first top placement found a row rail at the end of the M5 straps under the lanes hanging on M1 (20 mV on VSS in the placement estimate), and the row next to the lanes was dropped.

The minimum delay at the lanes' SerDes pins stays 0 ps. The top's buffer and wire add about 20 ps at FF ahead of each lane pin, which is margin the lane does not count.

``scan_en`` trees
-----------------

The flow repaired slew with ``scan_en`` held at 0 by case analysis, so the resizer left the enable out (211.7 ps in the lane and 227.6 ps in the crossbar against 200 ps). Routing now frees ``scan_en`` for the slew repair after global routing, and the ECO stage repairs slew with it free.

Shift-mode crossings
--------------------

In shift mode the tester runs every clock from one source, so the core and lane clocks were timed together, and ``rx_losN`` into the top's synchroniser missed hold by 276 ps (195 such paths inside the lanes in flat timing). No chain mixes clocks, so in shift these paths end on D inputs that capture nothing. Every shift SDC now gives the paths between the core clock and a lane clock the functional bound (``set_max_delay 888.9 -ignore_clock_latency``) and no hold check, with the reason, and each chain's scan ports are timed on the clock of its flops (lane chains 10 and 11 on ``rx_clk``, top chains 22, 23, 34, 35, 46, 47, 58 and 59 on ``rx_clkN``). The scan check is the proof: it traces every flop's clock to one port per chain, shifts each clock at its own phase, and fails on a lane clock chain joined to a core clock chain (``python3 tests/scan/run.py --mix``).

The lock now binds the SerDes input budget against ``rx_clkN`` at the pin in shift as well, and the top's shift SDC times those inputs as its func SDC does.

Func-mode scan budgets
----------------------

Scan ports carry nothing in functional mode. The func SDCs now put each scan port on its chain's clock and take it out of timing by false paths, with the reason, in place of the 100 ps budgets that the top's chains across the die missed (up to 472.7 ps against 400 ps). The shift budgets stand.

Static IR drop
--------------

The lane's 1.78% sat at its SRAMs, where the core grid left one 0.12 um M5 strap across each macro, so the whole macro current ran through a few V4 cuts. The SRAM macro grid now has its own M5 straps every 1.08 um, tied to every M4 rail and up to the core's M6 straps. An own estimate with the SRAMs alone (2 mW each) went from 4.46 mV to 1.16 mV.

At the top, sign-off's current file and a solution of the top's grid with its layer resistances showed where the 3.59% builds up, for ``u_lane0`` on VDD:

.. list-table::
   :header-rows: 1

   * - Segment
     - Drop (mV)
   * - M9 source to M8 (straps at 21.6 um)
     - about 7
   * - M8 to M7 (straps at 10.8 um)
     - about 8
   * - V6 arrays onto the lane's M6 pins
     - 0.3
   * - along the lane's M6 pin straps to their middle
     - about 9

The top's check holds none of the lane's grid, so the lane's own drop adds to the top's, rather than being part of it as the first record said. The top's M7 straps now run every 5.4 um and M8 and M9 every 10.8 um, which the same estimate takes from 3.59% / 3.55% to 1.45% / 1.55% at the cost of a quarter of the M7 tracks. The widths and cut pitches are unchanged.

ECO stage
---------

Each level's routed database now goes through ``flow/eco.tcl`` before the final views, once in func and once in shift, with parasitics extracted from the routed database in a session of its own. The first ECO runs showed three tool behaviours, each now handled in the script:

- ``detailed_route`` in a new session routed every net again over the existing wires (321,088 violations on the lane, then ``checkConnectivity break``). The func session therefore only counts its changes, and the shift session routes the whole level again once any net has changed.
- ``extract_parasitics`` drops the router's patches from the database in memory, and the first lane ECO wrote its database after extraction: sign-off found 8,747 M2 minimum-area violations and 7,424 V1 enclosure markers. Extraction now runs in a separate session, and the database is written before any in-session extraction.
- OpenSTA passes no clock through a kit clock gate whose SE is held at 1, so in shift mode the ECO saw no hold miss on the scan inputs that sign-off reported (-33 ps at SS). The shift constraints are read with ``scan_en`` free, as the flat timing check does.

Clock insertion
---------------

Flat timing read 376.3 ps of core insertion against the plan's 350 ps (DR-10). The crossbar is the latest: about 160 ps of top trunk to its pin, 36 ps on its own port wire, the gate and five buffer stages of about 30 ps each. The tree builder then delays the lanes to match. Trials of the tree step alone, the lane's on its first-pass placement and the crossbar's on its closing-pass placement, each read after the tree with placement parasitics at SS and FF:

.. list-table::
   :header-rows: 1

   * - Trial
     - Clusters
     - Latest core arrival (ps)
     - Hold buffers
     - SS setup after the tree (ps)
   * - lane, the builder's choice (10 sinks within 50 um)
     - 250
     - 222
     - 888
     - +10.7
   * - lane, 24 sinks within 40 um
     - 84
     - 224
     - 754
     - +9.6
   * - crossbar, the builder's choice (30 within 50 um)
     - 427
     - 240.7
     - 1,153
     - +32.3
   * - crossbar, 30 sinks within 60 um
     - 141
     - 220.1
     - 1,335
     - +53.0
   * - crossbar, 40 sinks within 80 um
     - 133
     - 221.5
     - 1,195
     - +51.9

The lane kept four buffer stages with larger clusters and gained nothing. The crossbar's larger clusters cut its latest arrival by about 20 ps and raised its setup slack by 20 ps, with 42 more hold buffers at 40 within 80 um. Since the crossbar sets the flat insertion, this would take the first pass's 376.3 ps to about 356 ps, still over 350 ps. None of the trials went into the flow in this pass, because a change of the tree step rebuilds both partitions. The miss stands in ``signoff/pending``.

Hold buffers by endpoint class
------------------------------

``python3 tests/hold_buffers.py LEVEL`` on the first-pass databases:

.. list-table::
   :header-rows: 1

   * - Class
     - Lane
     - Crossbar
     - Top
   * - SerDes capture flops
     - 458
     - 0
     - 0
   * - SRAM inputs
     - 207
     - 0
     - 0
   * - crossbar ``stream_data`` inputs
     - 0
     - 501
     - 0
   * - scan SI pins
     - 188
     - 366
     - 119
   * - other register D pins
     - 62
     - 215
     - 71
   * - other pins
     - 0
     - 1
     - 0
   * - total
     - 915
     - 1,083
     - 190

The causes, from the hold paths: the SerDes inputs are timed from the ``rx_clk`` pin with a 0 ps minimum while their capture flops see 104 ps of clock insertion at FF, so each bit takes about eleven BUFx2. The SRAM's typical-only model asks for 50 ps of hold at every corner, one buffer a bit. Each scan Q drives the next SI directly, and the capture flop often sits on a later leaf. Port inputs timed from the mean clock arrival lose the difference between the reference register and the later leaves that capture them. The early clock branch for the SerDes capture flops was not built in this pass. The top's route stage added 4 buffers that the first record left out (190, not 186).

Mutants
-------

Two new runs raise the mutant check from 22 to 26 of 30 (17 of 20 in control logic): ``lane_ids``, in which one stream's ID change completes a new set of IDs, and ``idle_timing``, which checks the idle sequence cycle by cycle. The idle drain (34 cycles) and exit reset (16 cycles) are now exact in the interface specification and the reference model. The seven survivors and their reasons are in the test plan.

Idle power
----------

The check and sign-off measure the same standard-cell power once the window is allowed for. Sign-off's 48.1 mW for one lane holds 40.9 mW of SRAM (30.9 mW from the SRAM view and the 2 mW per SRAM that the limits add) and 7.2 mW of standard cells. Over the port, sign-off reads 48.6 mW of standard cells against the check's 50.9 mW, and the difference is data activity: sign-off averages the whole workload run, whose first 47.7 us carry no output, and the check averages 2,000 steady cycles. The check now propagates the routed clocks at the final stage, which took 0.45 mW off full load. On the first-pass databases it reads 14.77% with all ``rx_losN`` high and 14.34% disabled (``python3 tests/power/run.py``).

After this pass the lane has 921 hold buffers (SerDes 456, SRAM 222, scan 169, other 74) and the crossbar 1,183 (``stream_data`` 632, scan 329, other 222), from ``python3 tests/hold_buffers.py LEVEL`` on the final databases. The crossbar's ``stream_data`` class grew by 131 with the rebuild, and the scan classes fell in both partitions. No class was fixed at its cause in this pass.

Results by stage
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Hold buffers (tree, route)
     - After tree, SS setup / hold (ps)
     - Global route, SS setup / hold (ps)
     - ECO, nets changed (func, shift)
     - Final, SS setup / hold (ps)
     - Final, FF hold (ps)
     - Route and ECO time (s)
     - Cell area (um2)
   * - ``otl_lane``
     - 849, 45
     - +3.9 / +34.3
     - -19.2 / +33.5
     - 2, 47
     - +17.2 / +32.0
     - +5.9
     - 1,540 and 1,172
     - 3,101 (42%)
   * - ``otl_xbar``
     - 1,153, 6
     - +32.3 / +13.4
     - +4.8 / +9.2
     - 69, 45
     - +19.5 / +8.4
     - +7.6
     - 4,291 and 4,543
     - 3,788 (60%)

Final figures are the flow's own, with extracted parasitics read for each corner (``build/LEVEL/6_final.log``). Both ECO runs changed nets in both modes, so each routed its level again in the shift session, with no violation. In the crossbar that took 73 minutes.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup / hold slack (ps)
     - Power (mW)
     - IR drop VDD / VSS
   * - ``otl_lane``
     - PASS
     - +22.3 / +6.0
     - 48.2
     - 0.46% / 0.44% (limit 1%)
   * - ``otl_xbar``
     - PASS
     - +19.5 / +2.7
     - 12.4
     - 0.43% / 0.29% (limit 1%)

Each partition's first whole run on its final database failed only on its pending rows, under which nothing failed any more (``nothing fails under the pending row ... remove the row``). The rows were removed and the runs repeated with ``make signoff-LEVEL`` (``--record``), which gave the verdicts above. Before that, the lane's first run after an ECO failed on the three tool behaviours listed under ECO stage: 8,747 M2 minimum-area markers, a missing M2 piece in the GDS, and -33 ps of shift hold at the scan inputs.

The top
-------

The top was placed and given its clock tree on the final partition views (``make gds-otlrx``, stopped in routing). Every port has its buffer, the placement's static drop estimate is 0.64% at SS, global routing has no overflow, and hold is +34.8 ps after the tree. Setup misses by 12.2 ps after the tree and by 22.7 ps at global route, on paths from the management inputs. Such a path, on the top placed against earlier partition views, reads after the tree:

::

   490.0  884.6 ^ input external delay     (reference u_regs.fas_count[112], clock at 394.6 ps)
    17.1  901.7 ^ mgmt_out_ready (in)
    35.1  936.8 ^ hold5458/Y (BUFx2_ASAP7_75t_R)
    39.1  975.9 ^ input47/Y (BUFx2_ASAP7_75t_L)
   ...
  1193.1         data arrival time, capture clock at 336.0 ps
   -18.8         slack (VIOLATED)

The budget counts from the mean clock arrival over the top's registers, which the tree builder puts about 385 ps deep to match the partitions' insertion. The reference register's late arrival and the capture register's early arrival differ by 58.6 ps, of which about 35 ps is the 5% derate on each side, with no reconvergence credit between a reference pin and a capture clock. A hold buffer on the same input, which the tree stage's hold repair added for a late capture register, costs another 35 ps. On earlier partition views the same top missed by 37.5 ps at global route, and the route stage's timing repair ran for over 90 minutes without finishing, so the top's closing run was not made in this pass. Cutting the partitions' insertion (DR-10) shortens the top's tree as well, and is the next step.

Not run or not checked
----------------------

- The top was not rebuilt to GDS or judged on the closing partitions, and flat timing and the idle power check were not run on them. Their figures in the README are the first pass's.
- ``make signoff`` was not run in one go from a clean checkout.
- No class of hold buffers was fixed at its cause; the early clock branch for the SerDes capture flops was not built.
- The kit has no antenna rules, and the SRAM has no layout in the kit.
