Synthesis and the choice of LAGS
================================

The first synthesis of the full RTL was run for three values of ``LAGS``
(``make synth LAGS=N``, OpenROAD-flow-scripts at the WC corner with LVT, RVT
and SLVT, no stock adder cells, ``-noabc``).

.. list-table::
   :header-rows: 1

   * - LAGS
     - Cells
     - Without buffers and ties
     - Flip-flops
     - SLVT share
   * - 40
     - 124,053
     - 112,708
     - 18,802
     - 13.8%
   * - 48
     - 134,760
     - 122,579
     - 20,404
     - 12.7%
   * - 56
     - 140,555
     - 128,483
     - 21,531
     - 12.6%

Each lag adds about 1,300 cells (two lag cells of 92 flip-flops and two
23-bit adders each, and a code-chain stage). The rest of the block is about
70,000 cells: the Doppler engine alone has 6,469 flip-flops (FFT queues,
three power rows, FIFO) and the front end two derotators of about 5,000
cells each. The requirements' estimate of 50,000 cells is therefore out of
reach at any accepted ``LAGS``, and ``LAGS`` = 40 is the nearest. It is now
the default of ``marten_corr`` and of the Makefile. All three counts stay
within the size limit of the locked targets.

The LAGS = 56 run used the RTL of an earlier commit than the other two; the
difference is a few hundred cells.
