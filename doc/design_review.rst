Cusimanse-OBA design review
===========================

The plan was reviewed before design work by reviewers who had no part in it, working concrete cases through it. A
second reading of the plan against the requirements added rows 13 to 17, a review of the clk_core trunk by a
reader who saw only the requirements, the plan and the change added rows 18 to 27, and a review of clk_reg's leaf
balance and the clock gate input repeaters by a reader who saw the requirements, the architecture, the earlier
review, the plan and the change added rows 28 to 32. Rows 33 to 36 are defects of the delivered design (run r26),
found against the requirements and the specification and worked through with concrete inputs; rows 37 to 40 are a
defect of that mend and what its layout (run r28) lost against run r26, found the same way; row 41 is the clock
figures that run r29's layout left worse than run r26's, traced on its closing database. Each row gives the
failing case, its
severity, the fix that the plan now carries, and the test or run that covers it. Bench runs are named by their
``+test`` plusarg; flow runs by their record in runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - After power-up or rst_fe_n in mid-frame, the first touch at the next frame mark sends a partial sum as a finished
       record, and the next frame is graded against that median. After rst_core_n at window entry 2,000 the bank
       writer counts from the wrong place and mixes two frames.
     - serious
     - A channel's first frame after reset writes its sums without reading and sends nothing; its records carry the
       restart flag. The detector uses a frame as reference only when it was graded completely and without gaps. A bank
       starts only at a header and a first entry; a partial bank is discarded. The modem table has valid bits in flops.
     - Bench runs reset_fe and reset_core; gate simulation from random and all-ones memory; the four-state simulation.
   * - 2
     - A window or pilot write in mid-frame switches ingest at once and the core whenever the bits arrive, so a bank
       holds two geometries; a multi-bit field can be sampled torn; rst_reg_n alone resets the settings in use.
     - serious
     - Register file in clk_reg with shadow copies in clk_fe and clk_core loaded by a level handshake; ingest takes a
       channel's settings at its frame mark; generation and frame number in every record and window header; the core
       takes the geometry only from the header; rst_reg_n reaches only the register port.
     - Bench runs config and reset_reg.
   * - 3
     - Two abutting grants of different order form one occupied run, so one burst record averages two transmitters.
     - serious
     - A burst also closes where the winning order changes or the pilot power or delay slope steps past a limit.
     - Bench runs grants and workload.
   * - 4
     - Above half load the previous frame's median is a burst energy, so a factor that works at light load marks the
       frame empty.
     - serious
     - The median stays the default reference; the rank read from the histogram is programmable, and the plan states
       the limitation.
     - Bench runs load30 and load70.
   * - 5
     - A one-sided FIFO reset rewinds one pointer only, so words are read twice or from an empty stage.
     - serious
     - One joint reset per FIFO, asserted by either side, released after both sides see the release; the write side
       drops words and the read side flushes its consumer meanwhile.
     - Bench runs reset_fe and reset_core, with both FIFOs part full at the reset.
   * - 6
     - res_tready low for two frames fills both banks and overflows the window FIFO in the middle of a frame.
     - serious
     - Ingest writes a window frame only into a bank it owns and otherwise skips the whole frame; the detector drops
       whole occupancy records when the stream has no room.
     - Bench run backpressure (tready low for 300 us).
   * - 7
     - A capture with scan_clk held low gets no pulse, and on the return the legs switch at different times and
       chains lose shift pulses.
     - serious
     - scan_en changes only with scan_clk low and stopped; the scan leg is enabled from scan_en without a
       synchronizer; only the functional leg synchronizes and counts two pulses.
     - Pulse simulation of the three controllers (tests/pulse), with its deliberate-fault run.
   * - 8
     - Eight frame-store macros and six clk_fe-side macros do not fit one 300 um north row with channels that can hold
       buffers.
     - serious
     - Frame store alone in the north row with 20 um channels; the clk_fe-side macros in the south-west; the east
       column abutted; density below the row checked at scan insertion.
     - Placement runs r02 and r04 (macro placement, picture, logic density below the frame store after scan
       insertion: 47.2%) and the floorplan check in CI.
   * - 9
     - The clk_core tree from the west edge reaches 310 to 340 ps with the controller, close to the 350 ps limit.
     - serious
     - Tree builder from each controller output with SLVT buffers and M5 wire RC, SLVT controller, clk_core pin in the
       middle of the west edge.
     - Runs r07, r08 and r11 with scripts/clock_report.tcl per domain and corner: clk_core 587 ps at the slow corner
       in the first flow tree (r07), 489 ps at best from the builder's settings (r08), and 465.5 ps and 459.6 ps on
       the routed blocks of runs r11 and r13 with those settings and extracted parasitics. The hand-built trunk
       (runs r14 and r15 on) did not reach it either: on run r26's routed block, with extracted parasitics, clk_core
       is 539.7 ps at the slow corner and 368.9 ps at the fast one, clk_reg 439.5 ps at the slow corner. The plan's
       budget puts 360 ps between the port and the latest flop before any tree level, so the limit stays missed
       (an open sign-off item).
   * - 10
     - 1,840 SRAM inputs need thousands of hold buffers, so the cell count lands well above the estimate.
     - serious
     - Macro clocks hung one tree level early; SLICERS chosen from the synthesized count and the growth seen at
       placement.
     - Run r01 (cell count by unit, SLICERS choice), runs r02 and r04 (placed cell counts), run r07 (9,755 hold
       buffers, +2.1% area), run r10 (chains grouped by clock net: 5,421), run r11 (4,020 at the tree and 628 at
       global routing) and run r13 (5,444 at the tree and 465 at global routing, with 15 ps of setup margin). The SRAMs are hung on the register tree beside their nearest leaf buffer, about as early as
       the registers around them (r11: clocked 168 to 353 ps at the fast corner), not yet a level early. Run r25:
       2,941 hold buffers at the tree and 1,651 at global routing, 103,982 placed cells in all; hold passes in func
       and capture at every corner after the flavour ECO, and one scan input link misses in shift
       (runs/r25_signoff.rst). Run r26, with scan_in given the functional inputs' 15 ps margin in the flow: 2,993
       hold buffers at the tree and 1,655 at global routing, 104,038 placed cells, and hold passes in every mode
       and corner (runs/r26_signoff.rst).
   * - 11
     - In shift, scan_clk reaches flops through three trees of different depth, about 200 ps of skew.
     - minor
     - Delay cells on the scan legs of the shorter trees, ahead of the switch.
     - Clock report in shift over all flops: 265 ps at the slow corner in run r07 and 212.1 ps and 208.9 ps on the
       routed blocks of runs r11 and r13; delay chains on the clk_fe and clk_reg scan legs brought it to clk_core's own skew in run r08,
       not yet in the flow. Sign-off's shift timing of runs r11 and r13 (scan paths timed once the constraints
       stopped holding the clock gates' SE pins) is in the runs' records; in run r13, at the fast corner, res_tready's
       paths into D pins miss hold by up to 15.0 ps and three scan links (one from scan_in[46]) by 2.0 to 3.0 ps.
       The delay cells are in the flow since run r15. On run r24's routed block the shift skew over all flops was
       132.9 ps at the slow corner, mostly from clk_reg's own 107.6 ps. With clk_reg's leaves balanced (run r25) it
       is 93.3 ps at the slow corner and 48.5 ps at the fast one (clock report, extracted parasitics), still over
       80 ps at the slow corner because the legs' delay cells cannot match both corners. In run r25 one link,
       scan_in[49] into the first flop of chain 49, misses shift hold by 10.0 ps at SS and 3.6 ps at TT. Run r26
       gives scan_in the functional inputs' hold margin in the flow: shift hold passes at every corner (+16.8 ps at
       SS, +5.2 ps at FF), and shift skew is 94.2 ps at the slow corner and 49.5 ps at the fast one.
   * - 12
     - The stage budget assumed a fast flop; an RVT scan flop at the slow corner leaves about 680 ps.
     - minor
     - Budget 680 ps a stage.
     - Runs r02 and r04: placed timing at the slow corner with scan flops in (r04: clk_core +39.5 ps).
   * - 13
     - A settings change at frame N + 1 means frame N's energy is never sent, so the bank holding frame N waits for an
       occupancy that never comes, its credit is never returned, and a second change strands the other bank.
     - serious
     - Records and headers carry the frame number; the restart frame sends a marker record; a bank whose frame's
       occupancy cannot arrive, or arrives without a reference, is discarded and counted.
     - Bench runs config (settings changes in frames 3 and 4 while a bank waits) and config2 (a window move with the
       other bank waiting on the same channel).
   * - 14
     - Resetting clk_core or clk_fe alone with a credit toggle leaves the free-bank credits wrong: none return, or one
       false one does.
     - serious
     - Per bank, a claim level from ingest and a busy level from the frame store in a four-phase handshake, both
       reset to 0, and both FIFOs reset together, so ownership after a reset equals the banks actually held.
     - Bench runs reset_core (rst_core_n while both banks are held behind a stalled stream) and backpressure (rst_fe_n
       in the middle of a 300 us stall with both banks held).
   * - 15
     - A configuration toggle makes a single-domain reset load or skip the settings depending on how many commits came
       before.
     - serious
     - Level request and acknowledge that idle low, so a clk_reg reset cannot create a load; a domain leaving reset
       requests a reload.
     - Bench runs config2 (two commits, then rst_core_n alone, and a configuration write that meets the reload) and
       reset_core (one commit, then rst_core_n alone).
   * - 16
     - A stored frame is analysed with the pilot pattern of a commit that arrived after it was captured.
     - serious
     - Each window entry carries its pilot bit, set by ingest with the frame's own settings.
     - Bench run config (pilot change while a bank waits).
   * - 17
     - The stream output budget (889 - 400 - 25 = 464 ps) cannot hold 350 ps of insertion and a slow flop's
       clock-to-Q, and ideal clocks hide it until the tree is built.
     - serious
     - Stream flops on an early branch of the clk_core tree (about 290 ps), SLVT flops and buffers there, and the
       insertion included in port timing before the tree.
     - Runs r07, r11 and r13 built no early branch. In run r13 setup passes in every mode and corner (+0.8 ps
       at the slow corner). Read out port by port on run r13's routed block (scripts/timing_model.tcl's session,
       func constraints, slow corner, extracted parasitics, 5% derate): res_tdata +76.6 ps, res_tlast +124.7 ps,
       res_tvalid +134.1 ps of setup, so the built tree left the budget met without the branch. Sign-off timed the routed block of run r11 (one routing pass) in
       func and capture; its setup misses at the slow corner (7 endpoints, worst -10.3 ps) were not read out port
       by port, so the stream outputs' own margin is still to be reported. Run r24 (closing database, func, slow
       corner, extracted parasitics, 5% derate, the timing-model session): res_tdata +123.7 ps, res_tlast +152.5
       ps and res_tvalid +132.9 ps of setup, so the budget is met without the branch. Run r25, the same way:
       res_tdata +124.1 ps, res_tlast +161.4 ps and res_tvalid +139.8 ps. Run r26: res_tdata +123.7 ps, res_tlast
       +155.6 ps and res_tvalid +139.2 ps.
   * - 18
     - The trunk setting in the flow (16 taps, gates cloned at 30 flops) measured 537 ps of clk_core insertion in its
       trial, against 350 ps, and the deeper tree adds unshared clock path under 5% OCV.
     - serious
     - Kept for its skew (45 ps against 98.6) and its halved hold buffers; insertion stays an open item with its figure.
     - Run r15's clock report on the tree step (536.1 ps, 45.4 ps skew at the slow corner) and setup after the tree
       (+15.5 ps with 15 ps of margin); routed figures still to come.
   * - 19
     - The insertion budget does not close on the measured rates: 55 ps to the gate, 228 ps of buffered M5 wire over 400
       um, 29 ps of gate and 48 ps of leaf give 360 ps before any tree level, and 16 taps of about 440 loads each need
       two or three levels below them.
     - serious
     - The plan's budget table now states it; the 350 ps target is not reachable from the west-edge controller with M5
       wire rates and one trunk level, so it stays open.
     - Plan, Clock trees; run r15's clock report.
   * - 20
     - The stream output flops lose their early branch: every root load joins a tap by position, so the outputs launch
       from a late tap against the 464 ps budget.
     - serious
     - Not built. The output ports' slack is read out port by port in each timing model session.
     - Run r13's routed block: res_tdata +76.6 ps of setup at the slow corner (row 17). Run r20's routed block with
       the trunk: res_tdata +70.2 ps in the func model's session at the slow corner (open while insertion misses;
       clk_core's insertion there is 522.3 ps on sign-off's parasitics of the trial copy, run r21).
   * - 21
     - The first trunk repeater can sit up to 80 um from the controller's gate, which then drives that wire (86 ps from
       the port in the trial, against 55 ps).
     - moderate
     - Not fixed yet.
     - Run r20: clock slew (55.7 ps against 60) and capacitance pass at sign-off.
   * - 22
     - Balance between gated branches, tap trees, the trunk and the SRAM clocks rests on the builder's handling of pre-
       built nets.
     - moderate
     - Measured at both corners after the build.
     - Run r15's clock report: skew 45.4 and 41.7 ps (slow, fast) on estimates. Run r20's routed block (trial copy,
       sign-off's parasitics, run r21) at the slow corner: clk_core 51.6 ps, clk_fe 42.7 ps, clk_reg 82.7 ps (miss:
       three early leaves). The ECO's clock tuning (flow/scripts/eco_clock.tcl) took clk_reg to 68.4 and 73.8 ps
       (slow, fast) on that copy; not yet run in the ECO stage on a routed block.
   * - 23
     - Design clock gates of up to 32 flops marked as the builder's own would drive their flops without buffers, but the
       builder's balance below them is unknown.
     - moderate
     - The marking was tried and had no effect (3,325 buffers remained below the gates); removing those buffers after
       the build raised skew to 86 ps. Not in the flow.
     - Run r15's record.
   * - 24
     - In shift, scan_clk reaches clk_core through the trunk and clk_fe and clk_reg through their own trees, so the skew
       over all scan flops grows with clk_core's insertion.
     - serious
     - Delay cells on the clk_fe and clk_reg scan legs, sized from the measured arrivals at both corners
       (flow/scripts/clock_balance.tcl).
     - Run r15's clock report: shift skew 77.7 ps at the slow corner, 77.6 ps at the fast one, on estimates. Run
       r20's routed block: 156.7 and 119.7 ps recorded with the trunk nets unextracted, 89.0 and 80.5 ps (miss) on
       the trial copy with sign-off's parasitics (run r21), so the legs' sizing does not hold once routed. The ECO's
       clock tuning edits the legs on extracted parasitics: 72.9 and 73.8 ps on that copy, after taking one delay
       cell out of each leg; not yet run in the ECO stage on a routed block.
   * - 25
     - Cloned gates share one enable net with no buffering, split registers across taps, and add latches that
       equivalence must map.
     - moderate
     - Clones take the original's enable and test-enable nets.
     - Run r20's trial copy (trunk nets renamed): equiv 6 of 6, structure 7 of 7, gatesim 24 of 24 and SCAN PASS on
       all 52 chains.
   * - 26
     - A trunk buffer moved off a macro and then clamped to the core can land back on the macro; an empty list of clear
       points stops the script.
     - minor
     - Not fixed; the tree step's detailed placement and check_placement passed in run r15.
     - Run r15's tree-step log.
   * - 27
     - The trunk's double-width, double-spacing rule names no layers, so it also applies on M1 to M3, and nothing puts
       the trunk on M6 or M7, so its gain is neither arranged nor measured.
     - moderate
     - The double width is dropped (run r17 on): run r16's route showed the trunk on M4 and M5 with Rect Only
       markers along its wide wires. Double spacing stays.
     - Run r15's global-route overflow and first detailed-route pass.
   * - 28
     - A far sinks' buffer fed from a leaf net is delayed with that leaf by the leaf balance: in the first trial the
       clk_reg reset synchronizer's two flops came out 34.7 ps past the window and clk_reg's insertion rose from 449.2
       to 485.5 ps at the slow corner. Skipping such a leaf instead leaves its 30 flops (24 reg_rdata bits) about
       60 ps early, with about 53 ps less output hold slack.
     - serious
     - Far sinks take their feed only from nets that drive no registers; a leaf net that still feeds a buffer keeps
       its arrival.
     - Tree step on run r24's placed block: the synchronizer's buffer fed from clknet_1_0__leaf_reg_clock_regs, every
       clk_reg leaf within the window, skew 28.8 ps at the slow corner. Run r25's routed block: clk_reg skew 38.8
       ps at the slow corner and 31.1 ps at the fast one. Run r26's: 39.6 ps and 31.4 ps.
   * - 29
     - The delay fit treats a late miss like an early one, so a leaf can end above the latest leaf and raise the
       insertion (nine leaves 0.5 to 5.4 ps above in the first trial).
     - moderate
     - For leaves no delay mix may pass the window's top at either corner.
     - Tree step on run r24's placed block: leaves end at most 3.7 ps above the window (estimated stage delays against
       the timed ones); insertion 460.4 ps against 449.2 ps, the rest from each leaf's own spread.
   * - 30
     - The plan quoted shift skew before the scan legs' delay cells (289.8 ps) as the baseline; with the legs the tree
       step gave 120.3 ps, and the change's 87.6 ps still misses 80 ps.
     - minor
     - The plan quotes 120.3 ps and states the remaining miss and its cause (the legs' delay cells cannot match both
       corners).
     - Plan, Clock trees; run r25's clock report: 93.3 ps at the slow corner (miss), 48.5 ps at the fast one; run r26's: 94.2 ps
       (miss) and 49.5 ps.
   * - 31
     - The port budgets are set from the mean arrival before the balance, which moves clk_reg's mean by about 70 ps, so
       repair and sign-off time the ports against different references.
     - minor
     - The constraints are read again after the balancing, before repair.
     - Tree step log of run r25. Its reg_* port budgets pass in sign-off (port skew of clk_reg 17.9 ps against 250 ps
       at the slow corner; 17.4 ps in run r26).
   * - 32
     - One repeater halfway leaves each half of a 213 um gate input at 107 um, above the 100 um reach that the
       comment promised.
     - minor
     - One repeater per 100 um, evenly spaced (two on that input).
     - Tree step on run r24's placed block: 15 repeaters on 13 inputs. Run r25's and run r26's routed blocks: every
       slew, capacitance and port buffer item of sign-off passes.
   * - 33
     - Channels 0, 1 and 2 enabled, window on channel 0; after four spaced frames channel 0 is disabled and the window
       moved to channel 1, then channel 1 is disabled and the window moved to channel 2. A frame mark that disabled a
       channel sent no marker, so the banks holding channel 0's and channel 1's last frames waited for their
       occupancy until rst_core_n, and every later window frame of channel 2 was skipped (SKIPPED 1 to 7, ANALYSED
       stuck at 2). A capture cut short by a short symbol inside the window held its bank until a later header, which
       needed the other bank free.
     - serious
     - A channel restarts, and sends its marker, on any settings change at its frame mark, disabling included, so a
       bank of its earlier frame is discarded (ORPHANED). A capture ends at its channel's next frame mark: an end word
       discards a bank still filling (PARTIAL), and a new frame of the channel that finds no free bank takes the bank
       of an incomplete capture. A window FIFO flush also discards a bank waiting for its map.
     - Bench runs config (the disabled-channel input, every later window frame analysed) and config2 (the cut-short
       capture, the six spaced frames after it analysed, and rst_fe_n while a bank waits). Both fail on the RTL of
       run r26.
   * - 34
     - A burst or window record held at the pins by res_tready low from its first word was already counted:
       BURSTS read 7 with 6 burst records gone, ANALYSED 4 with 3 window records gone.
     - moderate
     - The stream reports a window or burst record as sent when its last word moves at the pins (res_tvalid,
       res_tready and res_tlast), typed by the record's first word, and the counters count that.
     - Bench run regs (counters read 50 cycles into a hold of each record type). It fails on the RTL of run r26.
   * - 35
     - In functional operation (test_mode 0) with scan_en held at 1, every scan flop took its scan input and every
       design clock gate stayed open, because the flow tied their enables to the scan_en port.
     - serious
     - The scan flops' SE and the design clock gates' test enables follow a kit AND cell of test_mode and scan_en.
       Equivalence holds test_mode at 0 and leaves scan_en free.
     - Bench run grants with +scan_en=1 on the synthesized and final netlists (sign-off gatesim), and equivalence.
   * - 36
     - rst_reg_n asserted within one clk_reg cycle after a COMMIT's load request rose reset the register file at the
       next clk_reg edge, while clk_fe could still be copying it (up to about 7.3 ns after the request), so the clk_fe
       shadow could take reset values or a mix.
     - serious
     - The register file and generation are reset two clk_reg cycles after the register port, and the port stays in
       reset until then.
     - The crossing simulation with the delays that the constraints allow (tests/crossing), which fails on the
       register port of run r26.
   * - 37
     - Channel 0 alone (W = 8, M = 8, K = 6, window of all eight minislots): after three spaced frames, frame P fills a
       bank that waits for its occupancy, frame N sends only the word of subcarrier 0, and frame N + 1 starts in the
       next clk_fe cycle. N + 1 was counted neither as captured nor as skipped; with two words of N it was skipped.
       The reuse request was made against the running capture (P's, complete) and then cancelled by N's header, or
       refused while N's header went.
     - moderate
     - The request is made against the newest frame ahead in the pipeline: one in the setup stage, else one whose
       header goes in that cycle, else the running capture. Whether that capture is incomplete is decided at the new
       frame's header stage, and a header no longer cancels the request.
     - Bench run config2, whose last part is this input with one word of N, then with two: CAPTURED +3, SKIPPED +0 and
       PARTIAL +1 in each round. It fails on the RTL of run r28.
   * - 38
     - Run r28: one buffer of the scan enable tree, fanout19111 (BUFx2, 64 loads), had 0.446 ns of slew at its loads
       after routing against the 0.32 ns limit. Global routing's repair sizes the tree's buffers to just meet the
       limit on estimated wires, and its paths have so much slack that nothing looks at them again.
     - minor
     - After global routing's repairs every driver of the tree whose loads see more than 160 ps, half the limit,
       takes the next larger cell of its family, up to eight steps (flow/scripts/grt_post.tcl).
     - Sign-off electrical on the routed block of the next layout (runs/r29_signoff.rst).
   * - 39
     - Run r28: clk_reg's skew was 101.4 ps at the slow corner. One leaf also fed a long-wire repair buffer, so the
       leaf balance kept the leaf's arrival, and its 24 flops stayed about 80 ps ahead of the latest leaf.
     - minor
     - The registers of such a leaf get a buffer of their own at their centre, fed from the leaf net, and that buffer
       takes the delay cells (flow/scripts/clock_balance.tcl).
     - The own clock report on the closing database of the next layout (runs/r29_signoff.rst).
   * - 40
     - Run r28: sign-off's rtl check failed on the synthesized netlist of the mended RTL (6,898 registers not proved
       or not matched, 18 macro inputs), while equivalence with the final netlist and the bench on both netlists
       passed. Checks on the synthesized netlists of run r26's RTL with one part of the mend at a time narrowed it to
       one line: the frame store telling data words by bit 63 alone. With that line the check fails, with the line of
       run r26 (a data word is any word that is not a header) it passes.
     - minor
     - The frame store takes data words as in run r26; an end word then also passes as data, but it frees the
       filling bank in the same cycle, and a freed bank is filled again from its first entry. Why the check cannot
       match the other netlist was not found.
     - Sign-off rtl on the synthesized netlist of commit 6a34d1c and on the final netlist of the next layout; the bench
       runs config and config2, which end captures with end words.
   * - 41
     - Run r29: clk_core's insertion (541.5 ps at the slow corner, 372.3 ps at the fast one), scan_clk's in shift
       (585.7 and 384.8 ps) and shift skew at the slow corner (104.7 ps) were all worse than run r26's. Every clk_core
       register within 19 ps of the latest sat behind the tree builder's padding (the latest register behind none at
       522.1 and 360.1 ps), and the scan leg set on placement estimates left clk_fe's scan flops in shift at 544.2 to
       585.7 ps at the slow corner, against clk_core's 481.0 to 558.7 ps.
     - minor
     - The tree step trims clk_core's padding while its latest register lies behind padding and after the latest
       unpadded one, and splits that register's leaf where no padding can go (flow/scripts/clock_balance.tcl). After
       global routing each scan leg is set again on global routing's parasitics, to the mix of delay cells that makes
       scan_clk's skew over all scan flops smallest (flow/scripts/scan_legs.tcl).
     - The own clock report on the closing database of run r30 (runs/r30_signoff.rst).
