Clock trees and global route, LAGS 40, run 1
============================================

``make final LAGS=40`` on the run-3 placement. The SRAM clock pins are
taken off the nets before the tree is built and each gets a leaf buffer of
its own afterwards; the tree uses SLVT buffers (BUFx24 at the root, BUFx16f,
BUFx12f, BUFx8) with clock wiring on M5 to M7. After the tree the SDC is read
again with ``::clock_tree_built 1`` and setup and hold are repaired at both
corners with 15 ps margins.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS at SS
     - Hold WNS at FF
     - Other
   * - clock trees
     - 493 s
     - +14.9 ps, TNS 0
     - +10.6 ps
     - 11,302 hold buffers (+4.1% cells, mostly on scan-in paths); 52% utilization
   * - global route
     - 16 s
     - -20.2 ps before repair, +10.0 ps after
     - +10.0 ps after repair
     - overflow 0, 18.4% of the routing resources used

Tree figures at SS from ``tools/clock_trees.tcl`` on ``4_cts.odb``:

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean insertion
     - Max insertion
     - Skew
   * - ``core_clk``
     - 326 ps
     - 373 ps
     - 62.7 ps
   * - ``rx0_clk`` .. ``rx3_clk``
     - 74 to 103 ps
     - at most 120 ps
     - at most 20.5 ps
   * - ``hclk``
     - 134 ps
     - 139 ps
     - 10.4 ps

``core_clk`` misses the 350 ps insertion limit at its latest sinks, the
period-buffer SRAM clock pins. The ungated register branch carries about
60 ps of delay buffers that the tree builder added to balance it against the
clock-gate branches; that balance is the next thing to change. A trial on
the older placement with a plain tree had reached 446 ps, so the present
shape already took about 110 ps off.

Detailed routing started from the globally routed database
(``5_1_grt.odb``) and was stopped before it finished, so this run has no
DRC count, routed database or GDS. ``make route`` restarts it from the
clock-tree database.
