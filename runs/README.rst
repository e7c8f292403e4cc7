Ajuga-TRK runs
==============

Each row is a run of the flow at full size on the commit named. Slack is at the slow
corner with ideal clocks until the clock tree is built. Area is the cell area as placed
(scan flops included) and the die area that the outline rule gives.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Cell area (mm2)
     - Die (mm2)
   * - 01
     - f422cea
     - placement
     - -1.617
     - -773.4
     - -0.648
     - not routed
     - not routed
     - 216,943
     - 3.381
     - 8.92
   * - 02
     - 237e3f6
     - placement
     - -1.171
     - -27.3
     - -0.642
     - not routed
     - not routed
     - 206,996
     - 3.261
     - 8.92

Records
-------

* ``01_trial_synthesis.rst``: the first synthesis at full size, its cell and area
  inventory, and the outline that it gives.
* ``02_scheduler_paths.rst``: the placement after the SRAM capture and scheduler changes.
