Runs
====

Every run at 4 threads, SS corner (0.63 V, 100 C), func mode, 5% derates, locked uncertainty, ideal clocks. Hold, overflow and DRC are not reported before the clock tree and routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first placement
     - ``otl_lane``
     - placement
     - -8.0
     - -8.0
     - not run
     - not run
     - not run
     - 2,916
     - ``first_placement.rst``
   * - first placement
     - ``otl_xbar``
     - placement
     - +162.8
     - 0
     - not run
     - not run
     - not run
     - 3,588
     - ``first_placement.rst``
   * - first placement
     - ``otlrx``
     - placement
     - -168.8
     - -66,884.8
     - not run
     - not run
     - not run
     - 40,330 with partitions
     - ``first_placement.rst``
   * - register and skid fixes
     - ``otlrx``
     - placement
     - +27.7
     - 0
     - not run
     - not run
     - not run
     - 40,342 with partitions
     - ``top_register_timing.rst``
   * - writer flag fix
     - ``otl_lane``
     - placement
     - +20.5
     - 0
     - not run
     - not run
     - not run
     - 2963
     - this table
   * - mutant baseline
     - ``otlrx``
     - RTL, mutant check
     - 
     - 
     - 
     - 
     - 
     - 
     - ``mutant_baseline.rst``
