Top register and management timing
==================================

The first placement of the top missed by 168.8 ps (TNS -66,884.8 ps, 632 endpoints), all inside the top's own logic (``runs/first_placement.rst``). The worst groups in ``build/otlrx/reports/3_place_setup.rpt`` were:

- the 20 loss-of-frame timers in ``u_regs``, where a 24-bit timer was compared with ``LOF_TIME`` through about 17 logic levels (480 endpoints at -169 ps, ``u_regs.lof`` at -142 ps);
- the response skid buffer, where ``mgmt_out_ready`` arrives 490 ps after the clock and then passed about 10 levels into ``u_mgmt.u_response.entry`` (-59 ps) and the ``mgmt_out_*`` registers (-52 ps);
- the port counters in ``u_regs`` (-25 ps).

Fixes in the RTL:

- Each timer starts at 2 and compares with ``LOF_TIME`` into a registered ``expired`` flag, in two 12-bit halves with a registered carry, so loss of frame still rises on the ``LOF_TIME``-th cycle out of frame. A new ``LOF_TIME`` now reaches running timers one cycle after the register takes it.
- The skid buffers are the standard two-entry form: ``mgmt_out_ready`` and ``mgmt_in_valid`` only choose between hold and load. The first response word leaves one cycle later, and throughput is unchanged.
- Counters wider than 16 bits count in 16-bit chunks, each with a registered all-ones flag for its carry and saturation.

The old and new ``otl_regs`` and ``otl_counter`` were run side by side for 18.7 M and 3 M random cycles with identical outputs, and the top bench passes every run.

.. list-table::
   :header-rows: 1

   * - Placement of ``otlrx``
     - WNS (ps)
     - TNS (ps)
     - Top cells
   * - first placement
     - -168.8
     - -66,884.8
     - 14,103
   * - with the register and skid fixes (``make place-otlrx`` at f4b79b8)
     - +27.7
     - 0
     - 14,675

The worst path left is ``rx_los3`` into ``u_los_sync.sync_stage1`` under the 888.9 ps bound on asynchronous inputs. It moves with placement (+102 ps to -18 ps in trial runs), and the deskew controller's search step counter moved between -41 and +90 ps. Both are to watch after the clock tree. Not checked here: hold, the fast corner and the shift mode.
