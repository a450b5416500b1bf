Marten-CORR design review
=========================

The plan was reviewed against the requirements before design work, by
working concrete cases through it. The table keeps each fault that was shown
with a failing case, the fix now in the specification, and the test or run
that covers it. Rows R1 to R14 come from the review of the plan; rows S1 to
S5 from a second review of it. Rows E1 to E4 come from the review of release
1.1, which changes acquisition stepping as an ECO on release 1.0's routed
database. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After ``core_rst_n`` alone, released while the transmitter is on code 5, the core would call the next period code 0 and never acquire, since unmatched codes correlate about 30 dB down.
     - high
     - Code phase counts modulo the whole 16,384-sample sequence; the period counter free-runs from the first accepted strobe; a misplaced strobe or a core reset restarts acquisition.
     - ``reacquire`` (core reset at a random point of the sequence, code index found); ``lanes`` (misplaced strobe counted, schedule restarted)
   * - R2
     - Centring from the live phase, already stepped for the dwell in flight, lands the window 56 samples off; track with gain 1 oscillates.
     - high
     - Each dwell carries its own P and F; updates start from them; gains are shifts of at least one; the dwell in flight at a mode change is ignored by its epoch.
     - ``acquire`` (stepping, then track held); ``track`` (settles from a 4-sample offset)
   * - R3
     - Detections of dwell d leave during d+1, so a consumer reading the live phase places the target 7 m off.
     - high
     - Summary words carry dwell number, code phase, code index and NCO word of their dwell.
     - every model case compares each summary field
   * - R4
     - An unnormalized discriminator steps a strong target by about 1,350 samples and a weak one not at all.
     - medium
     - Normalized discriminators (L - E) / (L + E) and (Dp - Dm) / (Dp + Dm), one serial divider.
     - ``track`` (strong and weak targets 30 dB apart, same gains)
   * - R5
     - Dwell boundaries taken from the strobe make the Doppler engine read period 15 of a dwell while it is still being written.
     - high
     - Samples carry period, parity and first-of-dwell tags from release; the writer uses the tags; the engine starts on "period 15 written".
     - bit-exact model cases across dwell boundaries; assertion in the period buffer that no half is read while written
   * - R6
     - A write one cycle after ``hresetn`` is acknowledged and lost; a code write accepted just after ``core_rst_n`` is never acknowledged.
     - high
     - ``hresetn`` used directly; the hclk copy of core status resets to "in reset"; an outstanding core access ends with ERROR; minimum reset lengths stated.
     - ``ahb`` (first-cycle accesses after each reset; core reset during a pending code write)
   * - R7
     - ``core_rst_n`` alone leaves SHIFT = 6 in the register file but 0 in the core; a mid-dwell SHIFT change splits a dwell.
     - high
     - The hclk side resends the whole image after either reset; core accesses answer ERROR until it is acknowledged; configuration applies at dwell starts.
     - ``ahb`` and ``resets_min`` (read-back and a checked dwell after each reset); ``shift_change``
   * - R8
     - With ``det_tready`` low for two dwells, dwell d+1's summary has no slot.
     - medium
     - One pending summary register outside the FIFO merges later summaries.
     - ``backpressure`` (dense case, ready low for two dwells and part of a search: drops, a pending and a merged summary; then the pending summary's transfer starting one and two cycles before the next summary and in its cycle)
   * - R9
     - Port budgets counted from the clock port leave 408 ps for insertion, clock-to-output and the output buffer on the east outputs.
     - high
     - Budgets count from the mean clock arrival at the registers (``at_mean_arrival``); port registers sit near that mean.
     - sign-off timing (port budgets and port-register window) at SS and FF
   * - R10
     - A registered-only ``det_tready`` repeats or loses a word; registered-only AHB inputs return stale read data.
     - high
     - ``det_tready`` drives the output register's load enable; the AHB address phase is decoded into data-phase flip-flops.
     - bench protocol assertions with random ``det_tready``; ``ahb`` back-to-back transfers with wait states
   * - R11
     - The correlator band is 60 to 70% dense while the west bands sit near 25%.
     - medium
     - Bands sized from each unit's measured area after the first synthesis.
     - placement density and congestion map in the run records
   * - R12
     - A 0.7 ns bound per Gray bit allows a 450 ps spread.
     - high
     - First-stage flip-flops of each bus grouped beside the source; each bus held to about 0.25 ns.
     - own Gray-bus script on the routed database
   * - R13
     - LAGS = 58 needs 14.5 words per SRAM per period.
     - low
     - LAGS limited to 40 to 64 in steps of 4; elaboration stops otherwise.
     - elaboration check in ``marten_corr``, seen to fail with LAGS = 58
   * - R14
     - Three-flop synchronizers and a fixed read margin spend 33 to 37 of the 40 cycles.
     - medium
     - Two-flop synchronizers, margin only in ``RELEASE_DELAY``, six derotator and three repeater stages.
     - ``resets`` (lane latency and its spread over 20 resets)
   * - S1
     - With the error taken only from the neighbours, a target one whole lag or bin off centre has equal neighbours and is never corrected; it leaves the window after about 28 lags.
     - high
     - The code error is the peak's distance from the window centre plus the neighbour fraction, the frequency error the peak bin's signed index plus its fraction; P keeps 8 fractional bits.
     - ``track`` and ``acquire`` (whole-lag and fractional-bin offsets settle)
   * - S2
     - After ``core_rst_n`` a strobe 10 cycles later starts reading with the reset value of ``RELEASE_DELAY``, shifting range bin zero by 50 cm.
     - high
     - Strobes are ignored until the register image is applied; a ``RELEASE_DELAY`` change restarts the schedule at the next strobe.
     - ``resets`` (``RELEASE_DELAY`` 20 against a reset value of 18, strobes running from the end of each core reset; ``LANE_LATENCY`` must read 33 after every reset)
   * - S3
     - A merged summary carries only the newest dwell's code phase, so detections of an older dwell already delivered cannot be ranged.
     - high
     - A detection enters the FIFO only with room for its dwell's summary and an empty pending register, so a dwell that delivered detections always sends its own summary; only dwells with no delivered detection are merged.
     - ``backpressure``
   * - S4
     - Period 15 of a dwell drains after the dwell start and would be narrowed with the next dwell's SHIFT.
     - high
     - The writer takes SHIFT from the record of the dwell that the dumped period belongs to.
     - ``shift_change``
   * - S5
     - ``hresetn`` clears a code-write request and its payload while the core samples them, writing a mixed word to a wrong address.
     - high
     - The payload registers are not reset and change only while request and acknowledge are both low; after ``hresetn`` no request starts before the acknowledge is low.
     - ``ahb`` (``hresetn`` during a pending code write, then read-back); the sign-off crossing check (payload qualified by the synchronized request)
   * - E1
     - ``CODE_STEP`` 40, ``CODE_PHASE_INIT`` 0, ``TRACK_EN`` clear, target at 210, with the newest setting used only after dwells without a peak. Dwell 6 (P = 200) sees the peak and steps from its own setting, so dwells 7 and 8 both search 240 and one dwell is lost per detection.
     - medium
     - Every acquisition step starts from the next setting, P(d+1): the select is acquisition and not a lock. The step out of a lost track keeps the dwell's own setting.
     - ``sweep`` (this case with a second target at 48; every summary's phase ``CODE_STEP`` after the one before, both targets reported); ``acquire`` and ``reacquire`` with ``TRACK_EN`` set
   * - E2
     - The timing fallback named the wrong register. The choice in the step operand leaves each phase searched twice; the choice at the capture of the dwell's setting breaks centring (dwell at 200, peak at lag 25: centred from 240 the next P is 245 and the target leaves the window).
     - low
     - The fallback loads the dwell's own-setting register again, in the state before the add, from the next setting when the outcome is an acquisition step.
     - run record *ECO 1: acquisition stepping* (the multiplexer on the adder's input missed setup by 48.7 ps at SS, so the ECO uses this fallback); ``acquire`` and ``track`` (centring and track updates from the dwell's own setting, checked in every summary)
   * - E3
     - ``CODE_STEP`` resets to 56, the planned ``LAGS``. At ``LAGS`` = 40 the windows [0, 39], [56, 95] and so on leave 29% of the phases unsearched, and a target at 48 is missed for the whole first sweep of 293 dwells.
     - low
     - ``CODE_STEP`` resets to ``LAGS`` on both sides of the register link, in the same ECO.
     - ``ahb`` (reset value read back); ``sweep`` (``CODE_STEP`` never written, the target at 48 reported by dwell 2)
   * - E4
     - An ECO sign-off configuration on the release's design file would check release 1.0's RTL: ``rtl`` fails on the code-phase sum and ``bench`` runs the old testbench without the ECO's figure.
     - low
     - The ECO configuration names its own design file with the patched sources and testbench, and repeats the release configuration's allowances, crossings, merged registers and inserted ports.
     - the ECO's sign-off run (``rtl``, ``equiv`` and ``bench`` on the patched copy)
