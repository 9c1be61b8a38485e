Design review
=============

The specification was reviewed against the requirements alone before design
work began, and again later for the cases from S1 on. The clock distribution
of the closure work (rows C1 to C8), and its rebuilt tree stage of release 1.1
(rows C9 to C16), were each reviewed against the requirements and the clock
plan alone. The sync-lost bits of release 1.2 (rows L1 to L14) were reviewed
against the requirements, the interface and the change alone. Each row gives
the failing case, its severity, what changed in the specification, and the
test or run that covers it. Testbench runs are named by their plusargs
(``test=still`` and so on); those of the release 1.2 bench for the change,
``sync_lost_tb``, are marked so.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Block truncation of Y with one chroma value per block decodes a still
       ramp 100 to 170 as two levels. With k = 3/4 the recursive filter keeps
       12 codes of error in a still picture and loses most of a colour edge.
     - serious
     - Y is coded by DPCM with a per-block step. The codec's error bounds are
       stated in the specification. The temporal filter clamps its correction
       (``LIMIT_Y``, ``LIMIT_C``) and the motion thresholds sit at the codec's
       bound.
     - ``test=still`` (20 frames, every frame within the bound of the
       pass-through picture) and ``model/codec_bounds.py``
   * - R2
     - The SDRAM needs 100 to 200 us after reset. Frame 1 would read a buffer
       never written, and frame 0's write-backs would overrun.
     - serious
     - A valid bit per frame buffer, set only by a completely written frame.
       No reference reads and pass-through while invalid. Requests before
       initialization are dropped.
     - ``test=init``
   * - R3
     - BIST started with video running puts functional accesses next to an
       ``A_BIST_EN`` change, and March data reaches the reference.
     - serious
     - BIST starts only with both lanes in soft reset. Otherwise it is
       refused. Enables are low for a cycle around each ``A_BIST_EN`` change.
       BIST clears the valid bits.
     - ``test=bist`` and the BIST simulation on the final netlist
   * - R4
     - SRAM clock to data is 6.8 ns at the slow corner with derate. A compare
       1.4 mm away cannot meet 8.333 ns.
     - serious
     - Every SRAM's read data is registered beside the macro, and BIST
       compares locally.
     - Placed timing in ``func`` and ``bist``
   * - R5
     - With every register shadowed, a soft reset written as 1 stops the sync
       detector and is never cleared.
     - serious
     - Only picture parameters are shadowed. Soft reset, BIST and status act at
       once.
     - ``test=soft_reset``
   * - R6
     - A line of 2A + 8 fails the SDRAM schedule in the burst run.
     - minor
     - The legal line is the larger of 2A + 8 and the SDRAM bound with the
       overhead ``V``.
     - ``test=burst`` at the shortest legal line
   * - R7
     - A formatter held in soft reset cannot send blanking, and its pins are
       undefined during ``rst_n``.
     - minor
     - The formatter's line timing stays out of the soft reset. During
       ``rst_n`` the video pins hold fixed values.
     - Every bench run checks the video bytes during and after each reset
   * - R8
     - Strip S2 covered the core's center line, so the clock spine could not
       cross it on Metal5.
     - serious
     - S2 gets a gap in line with S1's. The spine runs east on Metal5 and north
       on Metal4 through both gaps.
     - Insertion delay and skew measured on the routed chip
   * - R9
     - Scan groups assigned per instance at the core cannot balance, because a
       lane holds far more than a quarter of the flops.
     - serious
     - Groups are assigned per unit inside the lanes and trimmed at register
       level.
     - CI chain-length check and the shift simulation through every chain
   * - R10
     - ``spi_miso`` budgeted from the mean clock arrival hides 2.3 ns of
       insertion delay and misses by 1.7 ns.
     - serious
     - SPI is budgeted against ``clk_core`` at its pin, and MISO is a two-cycle
       path.
     - Sign-off timing in ``func`` and the testbench MISO assertion in every
       run
   * - S1
     - A lane with a short line (A = 64) next to a 720p lane waits for the
       other lane's 320-cycle streams and gets its reference late, which the
       specification did not cover.
     - serious
     - The SDRAM bound uses the mean of both lanes' active lengths. A line
       whose reference is late passes through unfiltered and is counted.
     - ``test=unequal``
   * - S2
     - A formatter with its own line counter drifts against a camera that is
       off by 50 ppm, by 124 clocks a frame.
     - serious
     - The formatter takes each line reference from the detected input line,
       absorbs the difference in horizontal blanking, and free-runs only in
       reset or without sync.
     - ``test=offset``
   * - S3
     - SDRAM outputs were signed off with a minimum output delay of zero, so an
       output that changes 0.1 ns after ``sdram_clk`` passes.
     - serious
     - Every SDRAM output gets -1.2 ns of minimum output delay (1.0 ns hold of
       the part and 0.2 ns of board skew) at both corners, and the board timing
       sheet lists it.
     - Sign-off hold on SDRAM outputs at the fast corner
   * - S4
     - Scan capture was undefined, so capture paths between functionally
       asynchronous flops were never timed.
     - serious
     - Capture uses the same staggered group order as shift, and the shift mode
       leaves ``scan_en`` free so that capture paths are timed.
     - Sign-off timing in ``shift``
   * - S5
     - A geometry written during soft reset reaches the free-running formatter
       as a mix of old and new bits, past its line end.
     - serious
     - The AFE-side parameters move as one set through a handshake and take
       effect at the formatter's next line reference.
     - ``test=config``
   * - S6
     - A lane released from soft reset while BIST runs writes during
       ``A_BIST_EN``.
     - serious
     - BIST holds both lanes in reset from its start until its last
       ``A_BIST_EN`` change, whatever the soft reset bits say.
     - ``test=bist``
   * - C1
     - In test mode the AFE clock muxes at the west edge take their group
       clock from the group's root at the spine's end, about 1.0 mm away. The
       AFE registers of groups 1 and 2 then arrive 0.4 to 1.0 ns after the
       rest of their group, which can exceed the 3.5 ns and 0.6 ns limits in
       shift.
     - serious
     - The AFE clock muxes sit at the spine's end beside the group gates. In
       functional mode the AFE clock runs 1.0 mm from its pad to them, which
       the ``clk_afe`` budget allows, and in test mode the group clock reaches
       them at the group root.
     - Clock report script, ``shift`` at each corner
   * - C2
     - The specification puts every sink between 2.6 and 3.1 ns at placement,
       but R2's routed tree came 0.3 to 0.9 ns later than its placement
       estimate, which leaves too little for routing.
     - serious
     - The clock gates move to their tree roots, the taps are split between
       gates and registers, and the spine's placement estimate (0.2 ns a stage
       against 0.14 ns routed) is read against the routed figures of the
       closing run.
     - Clock report script on the routed layout
   * - C3
     - Skew taken between late arrivals cancels the derate on the branches as
       well as on the shared trunk, so a pair read at 0.60 ns has about
       0.73 ns of setup skew in STA with 5% OCV.
     - moderate
     - The definition stays as the specification gives it. OCV stays in every
       timing check, so the branch derate is paid in setup and hold slack, and
       the report prints the early-to-late spread beside the skew.
     - Sign-off timing in every mode and the clock report script
   * - C4
     - With 40 um halos the two 512x32 memories east of the gap in S2 and N2
       would leave no channel at the core's east edge.
     - minor
     - No change. The halos are 40 um on pin edges and 10 um elsewhere, and
       the placed strips leave 142 um to the east edge.
     - Floorplan check script (channels and keep-outs)
   * - C5
     - ``clk_sdram`` carries the divider, its output buffer and the mux on top
       of a tree like a group's, so its leaves can come later than
       ``clk_core``'s, and a delay at the divider cannot make them earlier.
     - moderate
     - The divider takes its clock one spine stage earlier than the group
       gates, and the mux drives a buf_8 root beside it, so the divider's
       delay stays positive.
     - CTS log line of the closing run (cells at the divider) and the clock
       report script
   * - C6
     - The test clock counter's flip-flops sit at the spine's end, about
       2 ns ahead of the leaves, so ``clk_core`` skew is at least that.
     - minor
     - The counter is a separate branch and is delayed with the other early
       branches to the arrival of the leaves. Its paths to the group gates'
       enables are clock-gating checks in every mode. The group gates' test
       enable is tied low, so shift keeps the stagger.
     - Clock report script and sign-off timing in ``shift``
   * - C7
     - The SRAMs' A_CLK and A_BIST_CLK pins allow 0.595 ns of slew, and a
       clock gate that drives only those two pins gets no root buffer.
     - minor
     - Both pins count as sinks in the clock report. Slew at every SRAM clock
       pin is held to the pin's limit by sign-off's electrical check.
     - Sign-off electrical check and the clock report script
   * - C8
     - The 512x32 and 512x16 outlines in the specification do not match the
       macros in the folder of the flow platform.
     - minor
     - No change. The macros come from the PDK SRAM library
       (``RM_IHPSG13_1P_512x32_c2_bm_bist``, ``RM_IHPSG13_1P_512x16_c2_bm_bist``),
       whose outlines the specification gives.
     - Floorplan check script and the sign-off macros check
   * - C9
     - The budget ends at 3.63 ns at the tree stage, over the 3.5 ns limit and
       the 3.35 ns aim. The rebalance can only take out balance cells, and the
       latest branch (the 555-register gate ``_233423_``) has none, so the plan
       counts on routing to read at least 0.33 ns earlier.
     - serious
     - No change to the structure. The placement estimate reads later than the
       routed layout (R5: 3.825 ns at the tree stage, 3.529 ns routed before the
       fast round's splits). The budget table gives the routed figure of each
       segment beside the tree stage's, and a miss stays open with its figure.
     - Clock report script on R7 with F7's parasitics, every mode and corner
   * - C10
     - A driver, roots and leaves of fanout 8 hold at most 512 registers, and
       ``_233423_`` has 555, so its driver would carry 9 roots.
     - moderate
     - The tree stage copies any buffer whose net is over the fanout limit, the
       copy beside the original with part of its loads, so this gate gets two
       drivers on its output and no third level.
     - Sign-off electrical check (fanout on every clock net) on R7
   * - C11
     - A band driver drives two repeaters and a register tap for each column,
       plus up to four gate taps, which can reach 12 loads.
     - moderate
     - The same copies: a band driver over the limit gets a copy beside it
       with part of its ribs, which adds no stage.
     - Sign-off electrical check on R7
   * - C12
     - The routed rebalance compares branch ends, so a branch that ends in the
       window can still hold a sink 0.65 ns ahead of the latest.
     - moderate
     - No change. The rebalance descends into any branch whose earliest sink
       is before the window and delays early sub-branches and single sinks,
       and takes out a balance cell only where the branch's earliest sink
       stays inside the window. The specification now says so.
     - Clock report script on R7
   * - C13
     - Skew is taken late against late, so the 5% derate on the part of the
       tree after the spine's end is left out, which could add about 0.07 ns.
     - moderate
     - No change. The shared trunk's derate must count once, so the
       specification keeps late against late and the report prints the spread
       from the earliest early arrival to the latest late one beside it.
       Timing checks keep the derate on every path.
     - Clock report script (skew and spread), sign-off slack check
   * - C14
     - Balance cells taken out by the routed rebalance make their registers
       launch earlier, which can break hold on paths into unchanged branches.
     - moderate
     - No change. The timing rounds after the rebalance repair hold in
       ``func`` and ``shift`` at both corners and route their edits, and they
       hold every clock net as it is.
     - Sign-off slack check, hold in every mode at both corners, on R7
   * - C15
     - The test clock counter's flip-flops sit at the spine's end, 2.2 ns
       ahead of the latest register.
     - minor
     - No change. The counter is a branch of its own, delayed at the tree
       stage to 0.1 ns before the latest ``clk_core`` register.
     - Tree-stage log line of the counter and the clock report in ``shift``
   * - C16
     - The AFE offset at the mux inputs (0.47 ns) and the example's shift
       figure differ by 0.033 ns, the difference between the mux's two arcs.
     - minor
     - No change. The offset is taken at the mux inputs, and the clock report
       in ``shift`` judges the result. It is a margin of the AFE balancing.
     - Clock report script in ``shift`` on R7
   * - L1
     - A loss that comes after a read of STATUS has shown the bit set, and before the
       write of 1 that clears it, is cleared with the earlier one. The gap
       between the read and the write is about 8 us, and a lane can relock and
       lose sync again within it.
     - serious
     - No change to the bits, since the change asks for sticky bits cleared by writing
       1. The interface now says so and gives the procedure: write 1 only to
       bits just read as 1, then read again. A loss in that window still shows
       there as frame lock lost, because a lane needs a vertical sync to
       relock.
     - Interface text only. ``sync_lost_tb`` ``test=race`` shows that a write acting
       after the set clears the bit
   * - L2
     - A write of 1 and a loss in one core cycle cannot be placed from the pins,
       because the interface gave neither the write's delay nor the set's.
     - minor
     - The interface gives the write's action (third core edge after the edge that
       first samples the 24th ``spi_sclk`` edge) and the set (three to five
       core cycles after the loss edge). In the cycle where both act, the loss
       wins.
     - ``sync_lost_tb`` ``test=race,lane=0`` and ``lane=1``: writes acting one cycle
       before, on and after the set
   * - L3
     - A soft reset that reaches the lane in the cycle of a loss has no outcome that
       the pins can check.
     - minor
     - The interface states the outcome (the soft reset ends frame lock first, no bit)
       and that a loss within a few ``afe_clk`` cycles of the ``CONTROL`` write
       may or may not set the bit.
     - ``sync_lost_tb`` ``test=resets``: soft reset after the last line start and
       before the loss sample, no bit
   * - L4
     - A soft reset that arrives while a loss is crossing could cancel or repeat the
       event, and the text read both ways.
     - minor
     - The interface says that a soft reset never cancels or repeats a loss already on
       its way. The toggle and its synchronizer are reset by ``rst_n`` alone.
     - ``sync_lost_tb`` ``test=race`` (soft reset written after frame lock reads lost
       still gives the bit) and ``test=resets``. A design that masked the pulse
       only inside the window where the outcome is free would pass every test;
       the RTL patch was read for it
   * - L5
     - The rule for a loss in the cycle of the BIST hold was not stated.
     - minor
     - A BIST run starts only with both lanes in soft reset, so its hold never ends
       frame lock itself. The interface now says so, and that a loss during the
       hold does not set the bit.
     - ``test=bist`` and ``sync_lost_tb`` ``test=resets`` (cameras stopped and
       restarted during the hold)
   * - L6
     - "Every loss sets the bit once" contradicted the rule that a loss while only
       line locked does not set it.
     - minor
     - The sentence now reads "every loss that ends frame lock".
     - ``sync_lost_tb`` ``test=lanes`` at both clock ratios: losses while only line
       locked give no bit
   * - L7
     - The priority of an underflow over a write of 1 to ``STATUS[13:12]`` was not
       stated.
     - minor
     - The interface states it for every sticky bit of ``STATUS``. The release 1.1 RTL
       already gives the event priority.
     - Not tested for the underflow bits; the RTL was read for it
   * - L8
     - The delays of the frame-locked bit and of the sync-lost bit could not be
       recomputed, so a bench could not place a read between them.
     - minor
     - The interface gives both as ranges from the ``afe_clk`` edge that ends frame
       lock: one to three core cycles and three to five.
     - ``sync_lost_tb`` ``test=race``: the gap between the first reads that show each,
       0 to 4 cycles
   * - L9
     - A relock and a second loss before a read.
     - none
     - None needed. The bit stays set, and a write of 1 clears it once.
     - ``sync_lost_tb`` ``test=lanes``
   * - L10
     - Both lanes lose sync on one ``afe_clk`` edge.
     - none
     - None needed. Each lane crosses separately, and a read can show one bit before
       the other.
     - ``sync_lost_tb`` ``test=lanes``, ``test=resets``
   * - L11
     - ``afe_clk`` equal to the core clock: two losses must not merge.
     - none
     - None needed. Losses that end frame lock are at least a line apart, and the
       crossing needs at most five core cycles.
     - ``sync_lost_tb`` ``test=lanes,afe_ns=8.333`` and
       ``test=race,lane=0,afe_ns=8.333``; ``test=burst``
   * - L12
     - ``afe_clk`` at 74.25 MHz, its signed-off rate, against the five-cycle bound.
     - none
     - None needed. The toggle flips on the edge that ends frame lock, and the bound
       keeps one cycle of margin.
     - ``sync_lost_tb`` runs at 13.468 ns
   * - L13
     - ``rst_n`` during or just after a loss.
     - none
     - None needed. ``rst_n`` clears the bit, the toggle and the synchronizer, and its
       100 ns cover the crossing.
     - ``test=resets`` and ``sync_lost_tb`` ``test=resets``
   * - L14
     - A write of 1 to ``STATUS[15:12]`` together.
     - none
     - None needed. Each bit written 1 is cleared and each written 0 is kept.
     - ``test=init`` and ``test=soft_reset`` (the frozen write of 0x3000 keeps lane
       1's sync-lost bit)
