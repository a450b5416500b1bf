Marten-CORR interface
=====================

This document gives what is seen at the ports and registers of
``marten_corr``. The behaviour behind them is in *Marten-CORR specification*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - 1.2 GHz sample clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``period_strobe``
     - in
     - 1
     - ``core_clk``
     - high for one cycle at each period start of the transmit timer
   * - ``rxN_clk``, N = 0..3
     - in
     - 1
     -
     - lane N recovered clock, 300 MHz
   * - ``rxN_rst_n``
     - in
     - 1
     - async
     - lane N reset, active low
   * - ``rxN_data``
     - in
     - 42
     - ``rxN_clk``
     - lane word, launched on the rising edge
   * - ``hclk``
     - in
     - 1
     -
     - 400 MHz AHB clock
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, active low, deasserted synchronously
   * - ``hsel``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``haddr[11:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs (``hburst`` is accepted and ignored)
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``det_tvalid``, ``det_tdata[63:0]``, ``det_tlast``
     - out
     -
     - ``core_clk``
     - AXI4-Stream detection output
   * - ``det_tready``
     - in
     - 1
     - ``core_clk``
     - AXI4-Stream ready
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable, test mode (clock-gate test enable)
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     -
     - scan chains: 0 to 10 ``core_clk``, 11 to 14 ``rx0_clk`` to ``rx3_clk``, 15 ``hclk``

Every output comes from a flip-flop. ``det_tready`` drives the output
register's load enable, and the AHB address phase is decoded into the
data-phase flip-flops.

AHB-Lite
--------

Only 32-bit word accesses are taken. A transfer with ``hsize`` other than 2,
an unaligned address, an unmapped address, a write to a read-only register,
or a core-side access while the link is down gets the two-cycle ERROR
response. IDLE and BUSY transfers get a zero-wait OKAY.

Registers marked *hclk* are answered by the slave with no wait state.
Configuration registers are read from its register file in the same way,
also while the link is down.
Accesses marked *core* cross to ``core_clk`` through a request-acknowledge
handshake and hold ``hreadyout`` low until the core answers, typically 8 to
12 ``hclk`` cycles. A write to a configuration register is complete when
the core has staged it, and the register file then holds the new value. If
``core_rst_n`` is asserted while a core-side access is waiting, the access
ends with ERROR and, for a write, the register file keeps its old value.
An access that the core had already answered when it entered reset can
still end OKAY, and a read then returns the word that the core served,
since the core's read data register is not reset.

The link is up once the register image sent after a reset of either side
has been acknowledged by the core. It goes down after ``hresetn``, and when
the core enters reset, seen at the hclk side through the core's reset
synchronizer and two ``hclk`` flip-flops (about 3 ``hclk`` cycles). An
access that starts in that interval ends with ERROR. After ``hresetn``,
LINK[1] may read 1 for up to three ``hclk`` cycles while the core's state
passes those flip-flops. Since ``hresetn``
returns ``RELEASE_DELAY`` to its reset value, a resent image that changes it
restarts the read schedule and acquisition at the next strobe.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - R, hclk
     - 0x4D43_0100
     - block identifier
   * - 0x004
     - ``LINK``
     - R, hclk
     - 0x2
     - [0] link up, [1] core in reset
   * - 0x010
     - ``SHIFT``
     - RW, core write
     - 0
     - [2:0] narrowing shift, applied per dwell
   * - 0x014
     - ``RELEASE_DELAY``
     - RW, core write
     - 18
     - [5:0] core cycles from the strobe to the first buffer read, less one; every write that changes it restarts the read schedule at the next strobe, even if a later write restores the old value. Values below 14 make the latest lane late, and values below 6 act as 6
   * - 0x018
     - ``CODE_STEP``
     - RW, core write
     - ``LAGS`` (40)
     - [13:0] acquisition step in samples, added to the newest code phase setting
   * - 0x01C
     - ``ACQ_THRESHOLD``
     - RW, core write
     - 0x0010_0000
     - [31:0] peak power that ends acquisition
   * - 0x020
     - ``TRACK_THRESHOLD``
     - RW, core write
     - 0x0008_0000
     - [31:0] peak power that holds track
   * - 0x024
     - ``DET_THRESHOLD``
     - RW, core write
     - 0x0010_0000
     - [31:0] detection power threshold, applied per dwell
   * - 0x028
     - ``LOSS_DWELLS``
     - RW, core write
     - 4
     - [3:0] weak dwells in a row that end track (0 acts as 1 and reads back as 0)
   * - 0x02C
     - ``GAINS``
     - RW, core write
     - 0x11
     - [2:0] CODE_GAIN, [6:4] FREQ_GAIN, right shifts (0 acts as 1 and reads back as 0)
   * - 0x030
     - ``CODE_PHASE_INIT``
     - RW, core write
     - 0
     - [13:0] code phase at a restart, in samples
   * - 0x034
     - ``NCO_INIT``
     - RW, core write
     - 0
     - [31:0] NCO frequency word at a restart
   * - 0x038
     - ``CONTROL``
     - RW, core write
     - 0x1
     - [0] TRACK_EN; [1] RESTART, reads 0. Writing 1 restarts track control at the write. The next setting takes ``CODE_PHASE_INIT`` and ``NCO_INIT`` as they stand then, ``CODE_PHASE``, ``NCO_WORD`` and STATUS[8] show the restart at once, and the first dwell after the next latch point runs with these values. Later writes to ``CODE_PHASE_INIT`` and ``NCO_INIT`` wait for the next restart
   * - 0x080
     - ``STATUS``
     - R, core
     -
     - [3:0] lane usable, [7:4] lane overrun seen, [8] track control's mode (1 track), which changes when a dwell's results are used or at a restart, [9] register image received (link up at the core), [10] read schedule running
   * - 0x084
     - ``LANE_LATENCY``
     - R, core
     - 0
     - [7:0] core cycles from the last in-place strobe to the first marked word at lag zero after it; misplaced strobes neither restart nor stop the count
   * - 0x088
     - ``ERROR_WORDS``
     - R, core
     - 0
     - [15:0] words zeroed for the error flag or parity, saturating
   * - 0x08C
     - ``LATE_WORDS``
     - R, core
     - 0
     - [15:0] late words, saturating
   * - 0x090
     - ``SLIPS``
     - R, core
     - 0
     - [15:0] lane slips, saturating
   * - 0x094
     - ``STROBE_ERRORS``
     - R, core
     - 0
     - [15:0] misplaced strobes, saturating
   * - 0x098
     - ``DWELL``
     - R, core
     - 0
     - [15:0] number of the dwell whose first sample was unpacked last
   * - 0x09C
     - ``CODE_PHASE``
     - R, core
     - 0
     - [21:0] next code phase setting (14.8 samples)
   * - 0x0A0
     - ``NCO_WORD``
     - R, core
     - 0
     - [31:0] next NCO frequency word
   * - 0x400 to 0x7FC
     - code SRAM
     - RW, core
     -
     - word (address - 0x400) / 4, chips 32a to 32a + 31 in bits 0 to 31

Counters clear only at ``core_rst_n``. ``SHIFT`` and ``DET_THRESHOLD`` take
effect at the next dwell start. ``CODE_STEP``, ``ACQ_THRESHOLD``,
``TRACK_THRESHOLD``, ``LOSS_DWELLS``, ``GAINS`` and ``TRACK_EN`` take effect
when track control next uses a dwell's results. ``RELEASE_DELAY``,
``CODE_PHASE_INIT``, ``NCO_INIT`` and ``CONTROL.RESTART`` act as their
fields say.

Where requests meet
-------------------

* Code-SRAM write against the code reader: the reader has priority and the
  write takes the next free cycle. A dwell in progress sees the word before
  or after the write, and the order is free.
* Configuration write during a dwell: staged at once. ``SHIFT`` and
  ``DET_THRESHOLD`` apply from the next dwell start through the dwell's
  record, and the track-control registers from the next dwell results that
  track control uses.
* Status read against a status update: the read returns the value in the
  core cycle that serves it, before or after an update in that cycle; the
  order is free.
* Back-pressure against a new dwell: see the detection stream rules. Dropped
  detections and merged dwells are counted in the summary.
* ``core_rst_n`` during a handshake: the access ends with ERROR, or OKAY
  with the served data if the core answered it before the reset, and the
  image is resent. ``hresetn`` during a handshake: the core either performs
  the whole request with its unchanged payload or none of it; no new request
  starts until its acknowledge is low.

Detection stream
----------------

.. list-table::
   :header-rows: 1

   * - Word
     - [63:60]
     - [59:44]
     - Other fields
     - ``tlast``
   * - detection
     - 0x1
     - dwell number
     - [43:38] lag, [35:32] bin, [31:0] power
     - 0
   * - summary 0
     - 0x2
     - dwell number
     - [43] mode (1 track), [42:40] code index P_int div 2048, [39:18] code phase P (14.8), [17:10] dropped dwells (saturating), [9:0] delivered detections (saturating)
     - 0
   * - summary 1
     - 0x3
     - dwell number
     - [43:38] peak lag, [37:34] peak bin, [31:0] NCO word F
     - 0
   * - summary 2
     - 0x4
     - dwell number
     - [43:32] dropped detections (saturating), [31:0] peak power
     - 1

Unlisted bits are 0. The code phase, code index and NCO word are those the
dwell ran with, so a consumer ranges each detection from its own summary.
