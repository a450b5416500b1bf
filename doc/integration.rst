Marten-CORR integration notes
=============================

Marten-CORR is delivered to the chip as one flat hard macro, ``marten_corr``,
laid out in ASAP7 with ``LAGS`` = 40. It takes four converter lanes on the
west edge, each on its own recovered clock, the period strobe and AHB-Lite on
the north edge, and sends detections out on the east edge. What is seen at
the ports and registers is specified in *Marten-CORR interface*, and the
behaviour behind them in *Marten-CORR specification*.

Unless a section names another run, every figure below comes from the
release run of release 1.2, its sixth start: ``make signoff`` in a clone of
commit ``df43207`` whose build folder held the earlier starts' stage
databases (run record *Release 1.2: the release run*). Release 1.2 is a
new layout with release 1.0's floorplan, pins and clocks.

Releases
--------

Release 1.2 is laid out from its RTL with release 1.0's floorplan, pins,
clocks and constraints, so the chip connects to it as to the earlier
releases. Its flow adds a placement step and five ECO stages on the
routed database, which add clock buffers at some far register clock pins
of the lane trees and of ``hclk``. Some lane registers lie far from their
lane, so the lane clocks' insertion is larger than in release 1.0 (up to
221 ps at SS, against 111 ps), and so are the budget references below.
Every view is rebuilt, with the same names and formats.
Release 1.1 was the same layout as release 1.0 with a functional ECO;
release 1.2 holds that change in its RTL and seven repairs that software can
see (*Marten-CORR interface*):

- a summary that arrives while the waiting summary is written into the
  output FIFO follows it whole;
- no core or lane reset sets "lane overrun seen" or counts a slip;
- ``LANE_LATENCY`` counts from the last in-place strobe only;
- ``RELEASE_DELAY`` values below 6 act as 6;
- LINK never reads 0x3;
- a core-side read cut by ``core_rst_n`` ends with ERROR, or OKAY with the
  word that the core served.

The netlist and the DEF hold some names that contain the absolute path of
the checkout that synthesised the block (Yosys names such as
``csa_carry$func$<path>/rtl/mc_fft16.v:338$...``). Their sizes and sha256
sums in the ``MANIFEST`` therefore depend on where the checkout lay, and the
``MANIFEST`` counts those names.

Outline and macros
------------------

The die is 313.2 x 157.68 um (core 311.04 x 155.52 um, 1.08 um margin). Data
flows from west to east, so the lanes enter on the west edge and detections
leave on the east edge. The block uses every layer up to M8. Signals are
routed on M2 to M7, and the supply grid takes M1, M2 and M5 to M8. The LEF
abstract blocks M1 to M7 over the whole outline and M8 except around the
supply straps, so only M9 can cross the block.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Count
     - Place (x, y in um, die origin at the south-west corner)
   * - ``fakeregfile_32x46``, lane elastic buffers
     - 4
     - flush west (x 1.08 to 7.16), lane N in quarter N from the north, lane 0 at y 119.76 to 136.56
   * - ``fakeram7_256x32``, code
     - 1
     - x 34.23 to 42.59, y 57.84 to 99.84
   * - ``fakeram_256x64``, period buffer
     - 8
     - four flush with the north edge and four with the south edge, x 221.24 to 254.68 and 270.68 to 304.12

Pins
----

Signal pins are 0.024 x 0.084 um, on M4 on the west and east edges and on M5
on the north and south edges. The positions below were read from the
database (``make pin-map``). Buses are placed in bit order.

.. list-table::
   :header-rows: 1

   * - Edge, layer
     - Pins
     - Position (um)
   * - west, M4
     - ``rx0_clk``, ``rx0_rst_n``, ``rx0_data[41:0]``
     - y 137.58 to 147.37, ``rx0_data[41]`` southmost
   * - west, M4
     - ``rx1_clk``, ``rx1_rst_n``, ``rx1_data[41:0]``
     - y 98.80 to 108.59
   * - west, M4
     - ``rx2_clk``, ``rx2_rst_n``, ``rx2_data[41:0]``
     - y 69.42 to 77.68
   * - west, M4
     - ``rx3_clk``, ``rx3_rst_n``, ``rx3_data[41:0]``
     - y 30.64 to 38.89
   * - north, M5
     - ``core_clk``, ``core_rst_n``, ``period_strobe``
     - x 156.59 to 158.51
   * - north, M5
     - ``hclk``, ``hresetn`` and the other AHB-Lite slave pins (91 in all)
     - x 141.23 to 158.12, except ``htrans[0]`` and ``hburst[2:0]`` (unused) at x 195.95 to 196.52
   * - east, M4
     - ``det_tvalid``, ``det_tlast``, ``det_tready``, ``det_tdata[63:0]``
     - y 58.09 to 70.76, ``det_tdata[63]`` southmost
   * - south, M5
     - ``scan_in[15:0]``
     - x 2.03 to 4.91
   * - south, M5
     - ``scan_out[15:0]``, ``scan_en``, ``test_mode``
     - x 155.63 to 158.89

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Sinks
   * - ``core_clk``
     - 0.833 ns
     - 18,269 flip-flops, the code SRAM, the period buffer and the elastic buffers' read ports
   * - ``rx0_clk`` to ``rx3_clk``
     - 3.333 ns
     - 97 flip-flops each and one elastic buffer's write port
   * - ``hclk``
     - 2.5 ns
     - 281 flip-flops

The three groups (``core_clk``, the lane clocks, ``hclk``) are asynchronous
to each other, and the chip must declare them so. Every port budget counts
from the mean clock arrival at the registers' clock pins, so the chip sees
each budget shifted by that clock's insertion.

The table gives the late clock arrival from the clock pin of the block, with
the 5% late derate, measured one corner per session by
``tools/clock_insertion`` in ``make measure``. The last column is the
reference that the port budgets count from: the nominal arrival, late and
early, at the register that sign-off's mean-arrival rule picks, as written
into the head of each hand-off SDC of the release run.

============  ======  =========  =========  ======  =========  =========  =============
                      Registers                     SRAM pins             Budget
Clock         Corner  mean       max        Skew    mean       max        reference
============  ======  =========  =========  ======  =========  =========  =============
``core_clk``  SS      304.7      338.7      55.4    310.3      320.9      256.4 / 240.3
``core_clk``  FF      201.6      233.1      48.1    212.8      222.7      180.8 / 170.1
``rx0_clk``   SS      195.4      221.2      65.4    196.7      196.7      136.9 / 131.6
``rx0_clk``   FF      132.4      152.7      52.6    128.3      128.3      106.7 / 101.1
``rx1_clk``   SS      194.7      216.1      60.4    190.7      190.7      140.6 / 134.2
``rx1_clk``   FF      129.8      148.5      50.7    123.6      123.6      107.3 / 102.4
``rx2_clk``   SS      167.3      199.5      47.8    177.4      177.4      120.5 / 115.1
``rx2_clk``   FF      113.6      138.2      38.0    117.5      117.5      95.0 / 90.9
``rx3_clk``   SS      81.9       84.8       20.7    97.2       97.2       58.4 / 54.5
``rx3_clk``   FF      53.3       56.2       12.5    60.4       60.4       42.6 / 40.1
``hclk``      SS      160.5      190.4      50.1                          123.7 / 116.9
``hclk``      FF      110.8      132.3      41.1                          95.1 / 89.9
============  ======  =========  =========  ======  =========  =========  =============

Times are in ps. ``core_clk`` has 13 SRAM clock pins and each lane clock one,
and skew is taken over every sink, SRAM clock pins included. The limits are
350 ps of insertion and 80 ps of skew at SS, and the trees meet them at FF as
well. The SRAM clock pins hang on the register trees, so they follow the
registers at both corners.

Port budgets
------------

Inputs are timed with a ``BUFx4_ASAP7_75t_R`` driver and outputs into 10 fF.
The budgets are those of the constraints in ``constraints/marten_corr.sdc``,
one file for both modes, selected by ``SIGNOFF_MODE``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` (ns, min and max)
     - ``shift`` (ns)
   * - ``rxN_data[41:0]``
     - ``rxN_clk``
     - input 0.40, 1.30
     - input 3.0
   * - ``period_strobe``
     - ``core_clk``
     - input 0, 0.42
     - input 3.0
   * - ``det_tready``
     - ``core_clk``
     - input 0, 0.40
     - input 3.0
   * - ``det_tvalid``, ``det_tdata``, ``det_tlast``
     - ``core_clk``
     - output 0, 0.40
     - output 3.0
   * - AHB-Lite inputs, ``hresetn`` included
     - ``hclk``
     - input 0, 1.1
     - input 3.0
   * - AHB-Lite outputs
     - ``hclk``
     - output 0, 1.1
     - output 3.0
   * - ``scan_in[i]``, ``scan_out[i]``
     - the clock of chain i
     - a fifth of the period each way
     - 3.0 each way
   * - ``core_rst_n``, ``rxN_rst_n``
     - asynchronous
     - at most 0.7 to the synchronizer
     - as in ``func``

Every output comes from a flip-flop and no input reaches an output without
one. Inputs may pass logic before their first flip-flop: ``det_tready``
drives the output register's load enable, and the AHB address phase is
decoded into the data-phase flip-flops.

Resets
------

Every reset in the block is synchronous, because no ASAP7 scan flip-flop has
an asynchronous one. Each domain's clock must therefore run while its reset
is asserted. The minimum lengths are those of *Marten-CORR specification*,
section "Clocks and resets". The specification requires no order between
the resets, and the testbench applies them together and each alone at these
lengths, in mid-traffic.

.. list-table::
   :header-rows: 1

   * - Reset
     - Handling
     - Minimum length
     - Alone, it does
   * - ``core_rst_n``
     - asynchronous, two-flop synchronizer in ``core_clk``
     - 12 ``core_clk`` and 4 ``hclk`` cycles (10 ns)
     - It clears the whole core domain, including the read schedule, the counters, track control (back to acquisition), the configuration and the detection FIFO, and ``det_tvalid`` stays low. The AHB side reads the core as in reset, ends an outstanding core-side access with ERROR (or OKAY with the served data if the core had already answered it), and sends the register image again after the reset. Strobes are ignored until the image is applied.
   * - ``rxN_rst_n``
     - asynchronous, two-flop synchronizer in ``rxN_clk``
     - 4 ``rxN_clk`` cycles (13.3 ns)
     - It clears lane N's write side only. The core reads zeros from the lane until it realigns on its next marker, and the read schedule does not change.
   * - ``hresetn``
     - deasserted synchronously to ``hclk``, used directly and timed as an AHB input
     - 4 ``hclk`` cycles (10 ns)
     - It returns the AHB slave and the register file to their reset values. Meanwhile ``hreadyout`` is high and no transfer is taken. The image is then sent again, so both domains hold the reset values.

Note that ``hresetn`` returns ``RELEASE_DELAY`` to 18. If the chip runs with
a calibrated value, software must write it again after every ``hresetn``,
and the read schedule and acquisition restart at the next strobe.

Clock-domain crossings
----------------------

All crossings are inside the block, and the chip adds no constraint for them.
Each foreign bit enters a two-flop synchronizer, except a payload that is held
stable under a synchronized qualifier. The sign-off crossing check of the
release run counted 148 crossings, each under an entry of the sign-off
configuration.

.. list-table::
   :header-rows: 1

   * - Scheme
     - Sources
     - Crossings
   * - synchronizer
     - Gray write and read pointers of the four lanes, lane overrun and slip toggles, lane reset state, aligned flag and write enable, register-link request and acknowledge, core reset state
     - 67
   * - reset (``func``)
     - ``core_rst_n``, ``rx0_rst_n`` to ``rx3_rst_n``
     - 5
   * - qualified
     - register-link write data, address, operation and read data
     - 76

.. list-table::
   :header-rows: 1

   * - Path
     - Constraint
   * - ``rxN_clk`` to ``core_clk`` and back, ``hclk`` to ``core_clk`` and back
     - ``set_max_delay 0.7 ns -ignore_clock_latency``, no hold check
   * - each Gray pointer bit into its first synchronizer flip-flop
     - ``set_max_delay 0.25 ns -ignore_clock_latency``
   * - ``core_rst_n`` and ``rxN_rst_n`` from the pin
     - ``set_max_delay 0.7 ns -ignore_clock_latency``, no hold check

The Gray buses are measured from the launching clock pin to each first
synchronizer flip-flop at SS (``make measure-gray``). The limits are 150 ps of
spread between bits and 700 ps of delay.

.. list-table::
   :header-rows: 1

   * - Bus
     - Spread (ps)
     - Delay (ps)
   * - lane 0 write pointer, read pointer
     - 28.3, 40.7
     - 162.3, 138.8
   * - lane 1 write pointer, read pointer
     - 66.8, 46.3
     - 181.4, 189.7
   * - lane 2 write pointer, read pointer
     - 84.1, 71.4
     - 206.4, 187.1
   * - lane 3 write pointer, read pointer
     - 10.9, 33.6
     - 99.5, 192.0

Scan
----

The block has 16 scan chains of ``SDFH`` flip-flops. Chain i runs from
``scan_in[i]`` to ``scan_out[i]`` and shifts on one clock only, so no lockup
latch is needed. Shift mode holds ``scan_en`` and ``test_mode`` high, which
also opens every clock gate, and runs every clock at 10 ns (100 MHz). The
longest chain therefore loads in 16.9 us. ``SDFH`` has only an inverted
output, so a bit is inverted once per flip-flop and leaves a chain of odd
length inverted. The SRAMs are not on the chains. In ``func`` both
``scan_en`` and ``test_mode`` must be held low.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flip-flops)
   * - 0
     - ``core_clk``
     - 1,686
   * - 1 to 10
     - ``core_clk``
     - 1,657 to 1,668
   * - 11 to 14
     - ``rx0_clk`` to ``rx3_clk``
     - 97 each
   * - 15
     - ``hclk``
     - 281

The shift simulation (``make scan-sim``) shifts every chain of the routed
netlist through its exact length and passed for all 16.

Lane latency and its calibration
--------------------------------

Range bin zero is calibrated once at the factory, so the time from the period
strobe to lag zero must not change across resets or lane phases. Let E0 be
the ``core_clk`` edge that samples an accepted ``period_strobe``. The
elastic buffers read the marked word RD + 1 cycles after E0, where RD is the
``RELEASE_DELAY`` register (0x014, reset value 18), and the marked word
reaches lag zero at E0 + RD + 13. A value below 6 acts as 6.
``LANE_LATENCY`` (0x084) reads the cycles from the last in-place strobe to
its marked word at lag zero, so it reads RD + 13 (31 at the reset value, 19
for a value of 6 or less). A misplaced
strobe does not restart that count. Only one that comes less than RD + 2
cycles after the in-place strobe, and so makes the schedule read the marked
word again, shows up in the reading, as a later arrival.

The chip must keep the lanes inside the arrival window of *Marten-CORR
specification*, section "Lane latency": the latest lane's marked word reaches
its pin 0 to 4 core cycles after E0, and the other lanes up to eight words
(32 core cycles) earlier. Within that window the latency does not depend on
the lanes' phases or skews. RD below 14 makes the latest lane late, and RD
above 27 takes the latency from the latest lane's pin beyond the limit of 40
cycles, so the calibrated value lies from 14 to 27. A change of RD restarts
the read schedule and acquisition at the next strobe.

.. list-table::
   :header-rows: 1

   * - Figure, testbench run ``resets`` (20 resets, random lane phases and skews, RD 20)
     - Limit
     - Result
   * - latency from the latest lane's pin to lag zero
     - 40 cycles
     - 32.93 cycles
   * - spread of strobe-to-lag-zero latency over the resets
     - 0
     - 0
   * - ``LANE_LATENCY`` after every reset
     - RD + 13
     - 33

These come from the sign-off run of the release run; the hand-off's
``lane_latency.csv`` lists each of the 20 resets.

Detection stream
----------------

Detections leave on a 64-bit AXI4-Stream port in ``core_clk``. Each dwell
(32,768 cycles) gives its detection words and then three summary words, the
last with ``det_tlast``. The formats are those of *Marten-CORR interface*,
section "Detection stream".

.. list-table::
   :header-rows: 1

   * - Word
     - [63:60]
     - [59:44]
     - Other fields
     - ``det_tlast``
   * - detection
     - 0x1
     - dwell number
     - [43:38] lag, [35:32] Doppler bin, [31:0] power
     - 0
   * - summary 0
     - 0x2
     - dwell number
     - [43] mode (1 track), [42:40] code index, [39:18] code phase (14.8 samples), [17:10] dropped dwells, [9:0] delivered detections
     - 0
   * - summary 1
     - 0x3
     - dwell number
     - [43:38] peak lag, [37:34] peak bin, [31:0] NCO word
     - 0
   * - summary 2
     - 0x4
     - dwell number
     - [43:32] dropped detections, [31:0] peak power
     - 1

The sample path never stalls: when the consumer holds
``det_tready`` low too long, detections are dropped and counted, and the
summaries of dwells without a delivered detection are merged, so every
delivered detection is followed by the summary that ranges it. The testbench
workload measured 3,715 cycles from a dwell's last sample to its last
summary word, against the limit of one dwell.

Supplies and IR drop
--------------------

The block has one supply, ``VDD`` with ``VSS``. Its pins are the M8 straps,
1.6 um wide and running the whole width of the block, fourteen for each net
at a 10.8 um pitch (``VDD`` centred at y 9.68 + 10.8k um, ``VSS`` at
6.48 + 10.8k um, k = 0 to 13). The chip's M9 grid must reach every strap.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps (width, direction, pitch)
   * - M1, M2
     - 0.018 um rails on every cell row
   * - M5
     - 0.12 um, vertical, 5.4 um over the logic and 2.16 um over each SRAM, where they cross its M4 supply bars
   * - M6
     - 0.288 um, horizontal, 2.7 um
   * - M7
     - 0.544 um, vertical, 10.8 um
   * - M8
     - 1.6 um, horizontal, 10.8 um (the pins)

The static drop below is the sign-off analysis of the release run at TT on
the testbench workload, with the block fed over its whole M8 pins. The limit is 2% per rail for the block's own
drop.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Where
   * - ``VDD``
     - 1.27% (8.90 mV)
     - a ``core_clk`` buffer (``clkbuf_5_31__f_core_clk_regs``, x 216.2, y 146.6 um) beside the west-most north period-buffer SRAM
   * - ``VSS``
     - 1.28% (8.94 mV)
     - the same buffer

The analysis counts 127 mW. It adds the specification's SRAM power (3 mW
per period-buffer SRAM, 2 mW for the code SRAM and 1 mW per elastic
buffer, 30 mW in all) to the power that the kit's Liberty gives the SRAMs
at the workload. It is therefore pessimistic in the SRAMs: release 1.0's
analysis put 77 mW of its 126 mW there, against the specification's 30 mW;
release 1.2's SRAM share was not read.

The chip grid's drop down to the M8 pins adds to the block's own drop, so the
chip's budget must hold both.

Delivered views
---------------

``make handoff`` (part of ``make signoff``) writes ``build/handoff`` from the
routed database. None of it is kept in the repository; a clean checkout
rebuilds it.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``marten_corr.odb``, ``marten_corr.gds``, ``marten_corr.def``, ``marten_corr.v``
     - routed database, layout, DEF and final netlist
   * - ``marten_corr_slow.spef``, ``marten_corr_fast.spef``
     - parasitics for each sign-off corner; ASAP7 has one set of extraction rules, so the two are the same file
   * - ``marten_corr.lef``
     - abstract: signal pins on M4 (west, east) and M5 (north, south), ``VDD`` and ``VSS`` on the M8 straps, obstructions on M1 to M7 and on M8 outside the straps
   * - ``marten_corr_MODE_CORNER.lib``, ``.sdc``
     - Liberty timing model and chip-level constraints for ``func`` and ``shift`` at SS (slow) and FF (fast), each written in a session with that one corner loaded
   * - ``gray_buses.csv``, ``lane_latency.csv``
     - the Gray-bus spread and delay, and the lane latency of each of the bench's 20 resets
   * - ``MANIFEST``
     - size and sha256 of every file, and the commit it was built from

Each SDC gives the port budgets from the block's clock pins at its corner:
the reference arrival of each clock (table in *Clocks*) is added to every
budget and written into the file's head. The SDCs have no driving cells and
no derates, since the chip brings its own; the models were written from the
constraints without ``set_driving_cell``, because OpenSTA's model writer
would count the clock port's driver into every arc.

``make model-check`` (part of ``make signoff``) loads each model in OpenSTA
with the block's port budgets and compares every port's setup, hold and
clock-to-output figures with the flat routed block on its SPEF at the same
mode and corner. It fails beyond 2 ps. It was seen to fail on a model
written without parasitics. Largest difference, model minus flat block,
over the four views, in the release run:

.. list-table::
   :header-rows: 1

   * - Port group
     - Judged (setup, hold, clock-to-output)
     - Reported only
   * - lanes (``rxN_data``)
     - 0.0 ps
     -
   * - AHB-Lite
     - 0.7 ps
     - output hold +16.3 ps (SS), +9.0 ps (FF)
   * - stream (``det_*``)
     - 0.8 ps
     - output hold +21.5 ps (SS), +13.7 ps (FF)
   * - strobe (``period_strobe``)
     - 0.0 ps
     -
   * - scan
     - 0.7 ps
     - output hold +24.8 ps (SS), +14.2 ps (FF)
   * - resets
     -
     - input setup +232.2 ps (SS), +169.4 ps (FF)

The models are nominal. They carry no OCV, so the chip must apply its own
derate; the block's own sign-off applies 5% early and late on cells and
nets, and 10% on the SRAMs.
They carry only the late clock-to-output, so hold at the outputs must use the
block's early figures: the reported output-hold rows above are how much
later the model's clock-to-output is than the block's earliest. The reset
inputs' model arcs include the synchronizer's clock latency, which the
block's own ``set_max_delay -ignore_clock_latency`` leaves out, hence the
reset row.

``make handoff`` also places the abstract in a trial top
(``tools/abstract_access.tcl``) and routes every one of the 371 signal pins
to a port on the die's edge with OpenROAD. In the release run all pins had
an access point and detailed routing left no violation. The check stops with
DRT-0073 on a copy of the abstract with ``core_clk`` moved under the
obstruction. Supply connection from a chip M9 grid was not tried.
