Ajuga-TRK runs
==============

Each row is a run of the flow at full size on the commit named. Slack is at the slow
corner, with ideal clocks until the clock tree is built. From run 09 on, it is the slack
that sign-off read on the routed layout, or, where named, the flow's own after its repair
on the routed layout. Overflow is in tracks over the global router's adjusted capacity,
all of which had free tracks, and DRC counts the router's violations. Area is the cell area as placed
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
   * - 03
     - 533f136
     - placement
     - +0.179
     - 0
     - -0.601
     - not routed
     - not routed
     - about 207,000
     - 3.27
     - 8.92
   * - 04
     - e421a8e
     - placement, illegal
     - +0.241
     - 0
     - -0.609
     - not routed
     - not routed
     - 196,062
     - 3.081
     - 8.39
   * - 05
     - 959eb2f (blockages only)
     - placement
     - -3.345
     - -112.6
     - -0.635
     - not routed
     - not routed
     - 195,815
     - 3.067
     - 8.39
   * - 06
     - 959eb2f (no re-read)
     - placement
     - -1.180
     - -21.9
     - -0.595
     - not routed
     - not routed
     - 196,914
     - 3.080
     - 8.39
   * - 07
     - 959eb2f
     - placement
     - -0.465
     - -8.2
     - -0.637
     - not routed
     - not routed
     - 196,936
     - 3.082
     - 8.39
   * - 08
     - 60afde4
     - placement
     - -0.393
     - -3.4
     - -0.658
     - not routed
     - not routed
     - 196,314
     - 3.089
     - 8.42
   * - 09
     - 60afde4 netlist, flow after 6537273
     - GDS
     - -1.284 (sign-off)
     - not read
     - +0.01
     - 2,174
     - 0
     - not read
     - not read
     - 8.42
   * - 10
     - 60afde4 netlist, flow before 59c6ec3
     - GDS
     - +0.237 (routed repair)
     - 0
     - +0.042
     - 1,468
     - 0
     - not read
     - not read
     - 8.42
   * - 11
     - ff1e767
     - GDS
     - -0.004 (sign-off)
     - -0.004
     - met
     - 3,916
     - 0
     - not read
     - not read
     - 8.36
   * - 12
     - 9b85dc3
     - GDS
     - -0.165 (sign-off)
     - -0.355
     - met
     - 3,916
     - 0
     - 202,497
     - 3.196
     - 8.36
   * - 13
     - a12c1fb
     - GDS
     - met (sign-off)
     - 0
     - met
     - not read
     - 0
     - 198,536
     - 3.169
     - 8.36
   * - 14
     - 36d030d
     - GDS
     - -0.007 (sign-off)
     - -0.007
     - +0.072
     - 3,513
     - 0
     - 198,786
     - 3.169
     - 8.36
   * - 15
     - run 14's global route, new routed repair margins
     - GDS
     - met (sign-off)
     - 0
     - met
     - 3,513
     - 0
     - not read
     - not read
     - 8.36
   * - 16
     - 5a9f7b2
     - GDS
     - met (sign-off)
     - 0
     - met
     - 3,835
     - 0
     - not read
     - not read
     - 8.36
   * - 17
     - 9247b52 (8 lanes)
     - GDS
     - -0.066 (sign-off)
     - -0.066
     - met
     - 5,176
     - 0
     - 151,551 (placed)
     - 2.546 (placed)
     - 7.45
   * - 18
     - tree changes, not kept
     - GDS
     - -0.313 (flow)
     - not read
     - +0.04 (flow)
     - not read
     - 0
     - not read
     - not read
     - 7.45
   * - 19
     - 3c64927, rebuilt on 3ba37da and 02d50c1
     - GDS
     - +0.225 (sign-off)
     - 0
     - +0.040
     - 2,025
     - 0
     - 155,275
     - 2.618
     - 7.45
   * - 20
     - f56eebd, rebuilt on f375c4c
     - GDS
     - +0.333 (sign-off)
     - 0
     - +0.066
     - 1,500
     - 0
     - 155,402
     - 2.621
     - 7.45
   * - 21
     - 012e973
     - placement
     - -0.299
     - -1.7
     - -0.654
     - not routed
     - not routed
     - 125,424
     - 2.335
     - 7.07
   * - 22
     - 2f24dea
     - GDS
     - +0.408 (sign-off)
     - 0
     - +0.067
     - 75
     - 0
     - 126,245
     - 2.254
     - 6.78
   * - 23
     - 2d6616f
     - GDS
     - +0.461 (routed repair)
     - 0
     - +0.095
     - 330
     - 0
     - 117,351 (placed)
     - 2.108 (placed)
     - 6.69
   * - 24
     - 12f0f16, release 1.0
     - GDS
     - +0.440 (sign-off)
     - 0
     - +0.063
     - 330
     - 0
     - 123,386
     - 2.205
     - 6.69
   * - 25
     - 56ba9b3
     - GDS
     - +0.440 (sign-off)
     - 0
     - +0.063
     - 330
     - 0
     - 123,386
     - 2.205
     - 6.69
   * - 26
     - c6f4abb
     - GDS
     - +0.440 (sign-off)
     - 0
     - +0.063
     - 330
     - 0
     - 123,386
     - 2.205
     - 6.69
   * - 27
     - c6f4abb, release 1.1
     - GDS
     - +0.440 (sign-off)
     - 0
     - +0.063
     - 330
     - 0
     - 123,386
     - 2.205
     - 6.69
   * - 28
     - 5dce751, release 1.2
     - GDS
     - +0.440 (sign-off)
     - 0
     - +0.063
     - 330
     - 0
     - 123,386
     - 2.205
     - 6.69
   * - 29
     - not kept
     - GDS, sign-off ended for want of memory
     - +0.440 (sign-off)
     - 0
     - +0.063
     - 330
     - 0
     - 123,386
     - 2.205
     - 6.69
   * - 30
     - 47a58bd, release 1.3
     - GDS
     - +0.440 (sign-off)
     - 0
     - +0.063
     - 330
     - 0
     - 123,386
     - 2.205
     - 6.69
   * - 31
     - 6240ab4
     - GDS, sign-off stopped after its design check failed
     - +0.32 (routed repair)
     - 0
     - +0.09 (routed repair)
     - 721
     - 0
     - 125,018
     - 2.229
     - 6.69
   * - 32
     - 946c1b9
     - GDS, SIGNOFF FAIL (gate simulation)
     - +0.244 (sign-off)
     - 0
     - +0.082
     - 721
     - 0
     - 125,018
     - 2.229
     - 6.69
   * - 33
     - 50dddc4
     - synthesis, stopped
     - not routed
     - not routed
     - not routed
     - not routed
     - not routed
     - not placed
     - not placed
     - 6.69
   * - 34
     - 8977b48
     - GDS, sign-off stopped
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - 6.69
   * - 35
     - b9c3ca4, release 1.4
     - GDS
     - +0.244 (sign-off)
     - 0
     - +0.082
     - 721
     - 0
     - 125,018
     - 2.229
     - 6.69

Records
-------

* ``01_trial_synthesis.rst``: the first synthesis at full size, its cell and area
  inventory, and the outline that it gives.
* ``02_scheduler_paths.rst``: the placement after the SRAM capture and scheduler changes.
* ``03_capture_and_repair.rst``: read capture at the pins and setup repair at placement.
* ``04_blockages_and_port_paths.rst``: the illegal placement, full blockages, and the
  register port's paths to the memories, and run 08.
* ``05_clock_tree_and_routing.rst``: the clock tree, routing, the SRAM views, the repair on
  the routed layout, scan chains, and the first whole sign-off (runs 09 to 16).
* ``06_eight_lanes.rst``: the change to 8 lanes, its size against 16 lanes, and the
  routed checks of run 17.
* ``07_clock_channels.rst``: the clock wires round the SRAM rows (runs 18 and 19), the
  park run at gate level, and the whole sign-off of run 19.
* ``08_area_options.rst``: the area that the dump buffers and inferred clock gates could
  save at 8 lanes, measured by synthesis alone, and why the whole design gets no inferred
  gates.
* ``09_enable_protection.rst``: the port writes that reached a channel during its enable
  load, the fix, and run 20 with its whole sign-off.
* ``10_area_recovery.rst``: clock gates in the RTL, one dump in each dump buffer and the
  registers that held no information (runs 21 to 23), which bring the die within 7 mm2,
  the new RTL freeze, and run 24 with its whole sign-off.
* ``11_models_and_mutants.rst``: the timing models against sign-off's port slacks, a test
  of the dump wait after a park, the surviving mutants, and runs 25 and 26 on the layout
  of release 1.0, run 26 being of commit c6f4abb, release 1.1.
* ``12_handoff_reference.rst``: why the hand-off's port slacks read above sign-off's, the
  constraints resolved with the parasitics loaded, and runs 27 and 28.
* ``13_extraction.rst``: the layout tool's and sign-off's extractions of the same layout,
  the hand-off's timing of the whole block with the delivered SPEF, the kit's extra DRC
  rules, the failed run 29 and run 30, release 1.3.
* ``14_defects_and_resets.rst``: six RTL defects, their tests and mends, the reset
  crossing entries and ``make check-resets``, the port slack margin, and runs 31 to 35,
  run 35 being release 1.4.
