Runs
====

Each row is one run of the flow on the commit named. Slack is setup at SS with
ideal clocks unless the stage is past clock tree synthesis. Cells are placed
standard cells without taps and end caps, from the stage reached. Hold, DRC
and routing overflow are given once the run reaches the stage that makes them.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - P1
     - lookup_pipe
     - 0f45430
     - detailed placement
     - +71.3
     - 0
     - not run
     - 0 (global route estimate)
     - not run
     - 25,782
     - 4,396
   * - P2
     - lookup_pipe
     - 72deba3
     - detailed placement
     - +66.5
     - 0
     - not run
     - 0 (global route estimate)
     - not run
     - 25,766
     - 4,334

Records
-------

* :doc:`lookup_pipe-trial` (P1, P2): first synthesis, the choice of ``WAYS``,
  and the inverter count behind the scan flops.
