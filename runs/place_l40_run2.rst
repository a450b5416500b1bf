Placement, LAGS 40, run 2
=========================

With ``scan_en`` and ``test_mode`` out of the flow's timing, the placed
design (``make place LAGS=40``, 6 threads, 33 minutes) reads:

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS (ps)
     - TNS (ps)
   * - ``core_clk``
     - -81.8
     - -3,953
   * - ``rx0_clk`` .. ``rx3_clk``
     - +69.9, +69.3, +59.6, +56.7
     - 0
   * - ``hclk``
     - +317.0
     - 0

Core 308.9 x 154.4 um, 49.6% utilization counting macros; 18,802 scan
flip-flops in 16 chains (about 1,596 per ``core_clk`` chain, 101 per lane,
281 on ``hclk``). ``check_floorplan`` passed.

Every failing ``core_clk`` endpoint is ``u_doppler.u_stream.det_tdata[*]``,
reached from ``det_tready`` in 7 to 8 stages: the port has a 400 ps input
delay and drives the load enable of the 64-bit output register, as the
specification requires. The worst register-to-register path is the code
chain into lag 0's accumulator, +30.9 ps in 17 stages. The Gray buses have
56 to 77 ps of slack against their 250 ps bound.

The picture (``place_l40_run2.png``, flip-flops coloured by unit: lanes red,
front end orange, X bank green, Y bank blue, Doppler engine purple) shows
the two banks mixed across the correlator band instead of X north and Y
south, and the Doppler engine spread between the period-buffer macros.

Not run: ``repair_timing`` (the stage had none), hold, the early sign-off
run. Next: region guides for the banks, and setup repair at placement.

.. image:: place_l40_run2.png
