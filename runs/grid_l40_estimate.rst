Power grid for the IR drop, LAGS 40: where the drop sits
========================================================

The second full pass missed the static IR limit of 2% per rail: VDD 2.61%
(18.3 mV) and VSS 2.01% (14.1 mV), both at the lane-0 elastic buffer on the
west edge. Before changing the grid we looked for where the drop sits.

These are estimates, not sign-off figures. ``tools/ir_estimate.tcl`` runs
OpenROAD's ``analyze_power_grid`` with the sheet and cut resistances of the
sign-off analysis and with the instance powers that the second pass's
sign-off run gave each instance (126 mW, 77 mW of it in the SRAMs), fed from
the M8 pins as sign-off feeds them. On the second pass's routed database it
gave exactly the sign-off figures (VDD 18.29 mV, 2.61%), so it is a fair
guide. Grid variants were built by removing the supply wires of the tree
stage's database (``4_cts.odb``, which lacks only the ECO's 208 buffers) and
running the changed grid script on it.

Where the drop sits
-------------------

We divided one group of layers' resistance by 1,000 at a time and read the
drop again (VDD, second pass's routed database, mV).

.. list-table::
   :header-rows: 1

   * - Resistance removed
     - Lane-0 elastic buffer
     - Period-buffer SRAMs
     - Worst standard cell
   * - none
     - 18.29
     - 11.51
     - 13.07
   * - M1 and M2 rails
     - 16.93
     - 11.55
     - 9.37
   * - V1 to V3
     - 17.17
     - 11.51
     - 12.42
   * - M4 and V4 (SRAM supply bars and their vias)
     - 13.20
     - 8.94
     - 11.32
   * - M5
     - 14.83
     - 9.66
     - 7.62
   * - V5
     - 17.53
     - 11.34
     - 12.96
   * - M6
     - 8.17
     - 4.48
     - 8.98
   * - V6
     - 17.77
     - 11.19
     - 12.77
   * - M7
     - 8.16
     - 6.50
     - 6.39
   * - V7
     - 17.44
     - 10.91
     - 12.44
   * - M8
     - 18.29
     - 11.51
     - 13.07

M6 and M7 hold most of it. An elastic buffer is 6.08 um wide and draws
7.4 mA. One VDD M7 strap crossed it, and the M7 straps and M8 pins stood
21.6 um apart, so its current ran along M6 to that strap and then up to
10 um along M7 to the nearest M8 pin. The macro's own bars and vias (M4, V4)
and the macro grid's M5 straps come next. The worst standard cells sat in
the top rows, 16 um from the nearest VDD pin.

Variants
--------

.. list-table::
   :header-rows: 1

   * - Grid (core straps; macro grid unchanged)
     - VDD worst
     - VSS worst
   * - second pass: M6 5.4 um, M7 and M8 21.6 um
     - 18.30 mV (2.61%)
     - 14.06 mV (2.01%)
   * - M7 and M8 at 10.8 um
     - 10.94 mV (1.56%)
     -
   * - as above, M7 straps 1.088 um wide
     - 9.17 mV (1.31%)
     -
   * - as above with 0.544 um M7, macro grid M5 at 1.08 um
     - 8.95 mV (1.28%)
     -
   * - M6 at 2.7 um, M7 and M8 at 10.8 um
     - 6.97 mV (1.00%)
     - 6.20 mV (0.89%)

The last is the grid of the next pass (``flow/power_grid.tcl``). M6 and M7
carry almost no signal wire at global route (4.9% and 0.2% of their
resources in the second pass), and M8 carries none, so the denser straps cost
no routing that the design uses. A denser macro grid over the SRAMs' pin edges
would crowd their pin access, and the drop is met without it. The worst point
is still the lane-0 elastic buffer.

.. image:: grid_l40_before.png

Estimated VDD drop of the second pass, worst cell in each square micron,
red at 14 mV (2%); SRAMs grey with their own drop as a dot
(``tools/ir_map.py``).

.. image:: grid_l40_estimate.png

The same with the new grid, on the same scale.

What was not run: the variants were estimated on the tree stage's database,
so they do not see the new grid's effect on placement and routing. The
figure that counts is the ``ir`` check of the whole pass that follows.
