Placement, LAGS 40, run 3
=========================

Run 2 left the X and Y banks mixed and had no setup repair. Two changes
went into ``flow/place.tcl``:

* Each bank becomes a placement group fenced to its half of the correlator
  band (X north, Y south), with the gates that feed only that bank
  (30,468 and 30,551 cells, about 4,100 um2 each).
* ``repair_timing -setup`` runs after ``repair_design`` and before detailed
  placement.

``make place LAGS=40`` on 8 threads, 35 minutes for placement::

    [INFO RSZ-0094] Found 103 endpoints with setup violations.
    [INFO RSZ-0099] Repairing 103 out of 103 (100.00%) violating endpoints...
    timing slow core_clk: WNS 18.5 ps, TNS 0.0 ps
    timing slow rx0_clk: WNS 134.5 ps, TNS 0.0 ps
    timing slow rx3_clk: WNS 33.6 ps, TNS 0.0 ps
    timing slow hclk: WNS 297.9 ps, TNS 0.0 ps
    Design area 23692 um^2 49% utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - ``core_clk`` WNS at SS (ps)
     - -81.8
     - +18.5
   * - ``core_clk`` TNS (ps)
     - -3,953
     - 0
   * - worst lane clock WNS (ps)
     - +56.7
     - +33.6
   * - cells
     - 123,621
     - 125,914
   * - cell area (um2)
     - 23,666
     - 23,692

The ``det_tready`` paths closed with sizing and Vt swaps alone. The worst
remaining setup path at placement is the read-pointer Gray bus of lane 3
(+33.6 ps against its 250 ps bound). The picture shows the X bank (green)
north and the Y bank (blue) south, the front end (orange) and lanes (red) in
the west bands and the Doppler engine (purple) around the period buffer.

Not run here: hold (ideal clocks show the SRAM input pins about 11 ps short;
hold repair belongs after the tree), parasitics from routing.

.. image:: place_l40_run3.png
