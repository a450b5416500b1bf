Release 1.2: seven repairs and the reset simulation
===================================================

Simulation of release 1.1's RTL against the specification and the interface
found seven faults. Release 1.2 mends them in the RTL and lays the design out
again from it, so the acquisition change that release 1.1 made as an ECO is
now part of the sources (its patches were applied at commit ``2db2f8f``).
Each repair has a bench check that fails on the RTL without it. The
four-state reset simulation was also made to judge only what can fail.

Repairs
-------

.. list-table::
   :header-rows: 1
   :widths: 22 34 26 18

   * - Fault
     - Cause and mend
     - Bench check
     - Line on the RTL without the mend
   * - A summary that arrives while the waiting summary is written into the
       FIFO is torn (words 0 and 1 of one dwell, word 2 of the next) or lost
     - ``mc_det_stream`` merged it into the fields that the transfer was
       still reading, and a merge in the last transfer cycle was cleared.
       The transfer now copies words 1 and 2 into a transfer register at its
       first cycle and frees the waiting register then; a summary in the
       second or third cycle waits unmerged and follows. About 100 flops.
     - ``backpressure``: ready opens for three cycles so that the transfer
       starts one and two cycles before the next summaries; every group
       must carry one dwell's number, dwell 2's merged fields and every
       dropped count
     - ``word 400030cc000b508a carries dwell 3 inside the group of dwell 2``
   * - "Lane overrun seen" after a core reset with no overrun
     - The lane judged the jumped read pointer with a moving flag from the
       steps before it, and the overrun toggle's two ends were cleared by
       different resets. A write is now judged only when the pointer and
       the one before it each came by a step of one or two words; the lane
       sends its reset state to the core (a new synchronised crossing), the
       core ignores toggles during either reset and three cycles after a
       core reset, and counts overruns only while its schedule runs.
     - ``resets_min``: minimum core resets at read pointers 40, 4 and two
       random points, after odd counts of real overruns, and amid overruns;
       STATUS[7:4] must read 0. ``reacquire`` checks STATUS[7:4] again
       after its core reset.
     - ``STATUS 000002f0 after a core reset at read pointer 40``
   * - SLIPS counts a slip after ``core_rst_n`` or ``rxN_rst_n``
     - The same toggle fault, on the slip toggle; the same mend.
     - ``lanes``: a slip, a minimum core reset (SLIPS 0), a slip on lane 2
       (SLIPS 1), a reset of lane 2 (SLIPS still 1)
     - ``SLIPS reads 1 after a core reset, expected 0``
   * - ``LANE_LATENCY`` reads 7 after an extra strobe 24 cycles after an
       in-place one
     - ``mc_core_regs`` restarted the count at misplaced strobes too; it now
       restarts at in-place strobes only.
     - ``lanes``: extra strobes 10, 20, 24 and 29 cycles after an in-place
       one; the register must read RD + 13 (RD + 13 + 10 for the strobe
       that drops the marked word)
     - ``LANE_LATENCY with a strobe 20 cycles after an in-place one: 084
       reads 0000000b, expected 0000001f``
   * - ``RELEASE_DELAY`` of 5 or less: the first samples of a schedule meet
       stale code words, and at 0 or 1 the whole first dwell is lost
     - The first two code words land at E0 + 7 and E0 + 8, after a dwell
       start at E0 + RD + 3 with RD below 6. ``mc_schedule`` now takes values
       below 6 as 6 (no flop added); ``LANE_LATENCY`` then reads 19.
     - ``lanes``: the first schedule after a core reset at
       ``RELEASE_DELAY`` 0 and 5, after a schedule at another code phase;
       dwell 0 must be the model's
     - ``dwell 0 at RELEASE_DELAY 0 differs from the model's`` (and at 5)
   * - LINK reads 0x3 for one ``hclk`` cycle as the core enters reset
     - ``mc_ahb_slave`` cleared link up one edge after the core-in-reset
       bit rose; both now change in the same edge.
     - ``resets_min``: LINK read in every ``hclk`` cycle across a core
       reset
     - ``LINK reads 3 (link up and core in reset) as the core enters reset:
       1 1 1 1 3``
   * - A code read cut by ``core_rst_n`` ends OKAY with zeroed data
     - ``mc_core_regs`` cleared the read data at the core reset in the edge
       that cleared the acknowledge, which the AHB side could still take.
       The read data is now in no reset, so it stays stable while the
       acknowledge is up, as its crossing entry states.
     - ``resets_min``: a code read with a minimum core reset at every half
       core cycle from its address phase; each must end ERROR or OKAY with
       the written word, and both must occur
     - ``code read with core reset 9579 ps after its address phase ended
       OKAY with 00000000, expected ERROR or C888DB5C``

The last column's lines come from bench runs made while each repair was
written, on the RTL with that repair left out (for the ``RELEASE_DELAY``
check, on the RTL with the ``LANE_LATENCY`` repair alone). The whole bench of
release 1.2 was then run once on release 1.1's RTL (the RTL of commit
``2db2f8f`` in a clone of ``00ce32b``): 16 of 20 items passed, and the four
runs that hold the new checks failed, each on its first new check::

    fail run/test=reacquire: BENCH FAIL STATUS after case reacquire: 080 reads 000007ff, expected 0000070f
    fail run/test=lanes: BENCH FAIL SLIPS reads 1 after a core reset, expected 0
    fail run/test=resets_min: BENCH FAIL LINK reads 3 (link up and core in reset) as the core enters reset: 1 1 1 1 3
    fail run/test=backpressure: BENCH FAIL word 400030cc000b508a carries dwell 3 inside the group of dwell 2

The bench passes 20 of 20 on release 1.2's RTL. The new checks lengthen
``backpressure`` from 95 to 214 us of simulated time, ``resets_min`` from
16 to 58 us and ``lanes`` from 137 to 232 us (runs of commit ``1bab72f``).

A synthesis merge found before layout
-------------------------------------

The first form of the lane toggle repair delayed the core reset through a
three-flop line. ``signoff``'s ``crossings`` check, run on the synthesized
netlist before the layout, then failed::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_front.g_lane[0].u_read.reset_delayed[0] (core_clk) to u_ahb.u_core_reset_sync.stage1 (hclk)
    fail synchroniser/...: u_regs.core_in_reset: matches no crossing that an earlier entry has not taken

The line's first flop equals ``u_regs.core_in_reset``, the core's reset
state towards ``hclk``, and Yosys kept the lane's copy. The window is now a
two-bit count, and the same check then listed only the reset inputs in
``shift``, which the scan multiplexers of the stitched netlist remove (the
synthesized netlist has no scan yet). The release run started after this.

Reset simulation
----------------

The four-state simulation counted ``scan_out``, which the RTL ties to 0, and
``det_tdata``, which was judged only while ``det_tvalid`` was high and never
was. It now reads LINK until the link is up, writes the code memory, makes a
core-side read, starts the period strobe and ends after the first dwell's
summary: 43,709 core cycles, about 20 s in Icarus. It judges six outputs:
``hreadyout``, ``hresp``, ``det_tvalid`` and ``det_tlast`` in every cycle,
``hrdata`` at the end of every read that ends OKAY, and ``det_tdata``
whenever ``det_tvalid`` is high; a data output that had no data phase
fails. ``scan_out`` is printed as not judged. Three planted faults each make
it fail (``[[fault]]`` entries of the sign-off configuration):

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - reset of ``det_tvalid`` removed
     - ``FAIL det_tvalid``
   * - reset of ``LANE_LATENCY`` removed
     - ``FAIL hrdata``
   * - reset of the dwell counts removed
     - ``FAIL det_tdata``

Not checked
-----------

- The lane's gate that counts overruns only while the schedule runs is not
  exercised by the bench: in zero-delay simulation the three-cycle window
  after a core reset already covers late overruns. It is there for a
  synchronizer that resolves a lane cycle late.
- A lane that has not yet been reset can send events from its power-up
  state once the core is out of reset; the specification sets no order of
  resets.
- For dwells 3 to 5 of the ``backpressure`` check only the dwell number in
  all three words and the dropped count are judged; the model has no fields
  for them.
- An extra strobe less than RD + 2 cycles after an in-place one restarts the
  schedule before the marked word is unpacked, and ``LANE_LATENCY`` then
  reads RD + 13 plus the offset, the true arrival of that word after the
  in-place strobe. The interface states it.
