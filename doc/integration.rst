Marten-CORR integration notes
=============================

Marten-CORR is one flat block, ``marten_corr``, laid out in ASAP7 with
``LAGS`` = 40. This note gives what the chip integration team needs around
it: outline, pins, clocks, supplies, constraints and the delivered views.
Functions and registers are in *Marten-CORR specification* and
*Marten-CORR interface*.

Outline and floorplan
---------------------

The outline is a 2:1 rectangle sized at 50% utilization counting macros,
from the measured area after scan insertion (17,266 um2 of cells and
6,378 um2 of macros): core 308.9 x 154.4 um, die 311.0 x 156.6 um with a
1.08 um margin. Data flows west to east, from the converter interface to the
point-cloud processor. The bands below are those of the plan scaled from
250 um to the core width.

.. list-table::
   :header-rows: 1

   * - Band (x from the west core edge)
     - Contents
   * - 0 to 25 um
     - lane pins; per lane, in its own quarter of the height, the input register, marker logic and elastic buffer (``fakeregfile_32x46``, flush west, mirrored so that its pins face east)
   * - 25 to 49 um
     - release and unpack, NCO, derotators; the code SRAM (``fakeram7_256x32``) on the centre line, pins facing east
   * - 49 to 185 um
     - correlator bank, X lags in the north half and Y lags in the south half, lag 0 at the west
   * - 185 um to the east edge
     - eight period-buffer SRAMs (``fakeram_256x64``), four flush with the north edge and four with the south edge, in back-to-back pairs (R0 and MY) so that the pin edges face 16 um channels; dump writer, Doppler engine, track control and detection FIFO between them

Every macro has a 2 um keep-out for standard cells. Taps are placed every
25 um.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``rxN_clk``, ``rxN_rst_n``, ``rxN_data[41:0]``, lane N in quarter N from the north, in bit order
   * - north
     - ``core_clk``, ``core_rst_n``, ``period_strobe`` at the centre; AHB-Lite within 40 um of the centre
   * - east
     - ``det_tvalid``, ``det_tlast``, ``det_tready``, ``det_tdata[63:0]``, in order
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``

Signal pins are on M4 (east and west edges) and M5 (north and south).
Signal routing uses M2 to M7.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Registers
   * - ``core_clk``
     - 0.833 ns
     - the core, about 18,300 flip-flops, the code SRAM, the period buffer and the elastic buffers' read ports
   * - ``rx0_clk`` .. ``rx3_clk``
     - 3.333 ns
     - about 100 flip-flops each and one elastic buffer's write port
   * - ``hclk``
     - 2.5 ns
     - the AHB slave, 281 flip-flops

The three groups are asynchronous. In mode ``shift`` every clock runs at
10 ns with ``scan_en`` and ``test_mode`` high. The sixteen scan chains never
mix clock domains: chains 0 to 10 are on ``core_clk``, 11 to 14 on
``rx0_clk`` to ``rx3_clk`` and 15 on ``hclk``. The scan flip-flops
(``SDFHx*``) have only an inverted output, so data inverts along a chain.

Port budgets count from the mean clock arrival at the registers, so the
insertion delay of each tree (at most 350 ps) and its skew (at most 80 ps)
bound what the chip sees. The constraints are ``constraints/marten_corr.sdc``,
one file for both modes selected by ``SIGNOFF_MODE``.

Crossings
---------

Every bit that crosses a clock group enters a two-flop synchronizer
(``mc_sync_cell``), apart from data held stable under a synchronized
qualifier: the link payload and read data, and the elastic buffers' read
data. The eight Gray pointer buses are bounded at 0.25 ns and every other
crossing at 0.7 ns, by ``set_max_delay -ignore_clock_latency`` with no hold
check. ``core_rst_n`` and ``rxN_rst_n`` are asynchronous and synchronized in
their own domains; ``hresetn`` must be deasserted synchronously to ``hclk``.

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps at 5.4 um over the logic,
and M8 straps at 21.6 um that carry the block's ``VDD`` and ``VSS`` pins.
Each SRAM has its own M5 straps crossing its M4 supply bars. The chip's
M9 grid joins the block on its M8 straps.

Delivered views
---------------

``make final`` writes the routed database, GDS, netlist, DEF and SPEF;
``make views`` writes the LEF abstract and a Liberty timing model per corner,
each in a session of its own. Figures and what is open are in the README.
