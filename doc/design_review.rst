=====================
rda_ctb design review
=====================

1 Design under review
=====================

rda_ctb is the input stage of the TPC readout concentrator. It aligns 16 links
from four front-end chips, lines up the four links of each chip, decodes the
packet headers and stores each chip's 32-sample window in a ping-pong pair of
256x48 SRAMs. A reader emits each time bin as a 128-sample vector on an 80-bit
valid/ready port. The block is one flat level in IHP SG13G2 at 140 MHz, with
eight SRAM macros and an L-shaped outline.

The design was reviewed at the planning stage against the customer
requirements, by working concrete cases through it and recomputing its budgets.
Findings DR-1 to DR-13 come from the first review, R2-1 to R2-6 from a
second review after those fixes, and R3-1 from a review of the change of the
read bus to an OR of cleared banks (commit 0670635). M-1 to M-4 are the counterexamples of the
bank hand-over models (design specification, section 5.9). E-1 is a fault of
release 1.0 that release 1.1 fixes, and E-2 to E-7 are faults at the ports
that release 1.2 mends (E-6 came with the mend of E-3). Every finding is
answered in the interface specification or the design specification, which the
table cites by section. M-4 is a limitation that the design leaves open under
an assumption on the front ends.

2 Severity
==========

A serious finding loses data in normal operation, passes wrong data as valid,
or stops the block until a reset. A moderate one misses a target or loses more
data than the error that caused it. A minor one is a wrong figure or a missing
statement that would mislead the implementation or the testbench.

3 Runs
======

The status of each finding rests on the runs below. The run table and its
records give the figures of each run.

.. list-table::
   :header-rows: 1
   :widths: 26 9 65

   * - Run
     - Commit
     - Result
   * - Full pass R1 (placement P4)
     - \-
     - 25 of 30 sign-off checks pass. Setup misses by 1.249 ns on the read
       bus and hold by 0.373 ns (slow) and 0.211 ns (fast).
   * - Full pass R2 (placement P4)
     - 4c1561d
     - 26 of 30 sign-off checks pass, with no DRC, LVS, antenna or router
       marker. All 11 bench runs pass, with a worst latency of 11 cycles and
       512 cycles a window. 27 of 30 mutants are killed (18 of 20 in control
       logic), and coverage is 99.0% of lines and 97.6% of branches. Setup
       misses by 0.946 ns on the read bus and hold by 0.089 ns (slow) and
       0.037 ns (fast).
   * - Bench of the read bus change
     - 0670635
     - All 11 bench runs pass with a latency of 11 cycles. No coverage or
       mutant figure is recorded for this commit.
   * - Placement P5
     - 7e0cd94
     - RTL of 0670635. 36,179 cells after scan replacement at DESKEW_DEPTH 9,
       52.1% utilization at floorplan in the fixed outline, WNS +0.027 ns at
       the slow corner with ideal clocks.
   * - Bench with the reset sweep and mutant tests
     - 7f0739b
     - All 12 bench runs pass with a latency of 11 cycles. 29 of 30 mutants
       are killed (19 of 20 in control logic), and coverage is 99.75% of
       lines and 98.93% of branches (signoff run --only
       lock,design,bench,coverage,mutants).

R1 and R2 were built from the RTL of the freeze. The current RTL, with the
read bus as an OR of cleared banks, has been placed (P5), and its full passes
are listed in the run table.

The bench runs are workload, link_errors, skew, chips, enables, backpressure,
stalls, windows, axi, resets, lock and saturation. One mutant of the last
draw (build D14) survives, and it is held to be equivalent. It leaves the copy
of SYNC in chip_receiver (sync_local) without reset: its only readers in the
aligners are gated by registers that are reset and still low at the first edge
after release, and it loads SYNC at every edge. No test can tell it at the
ports. The first draw on D14's RTL also left two mutants that tests now
catch: a late rule that keeps the last started window through a core reset
(run resets, a whole-system restart to the same window numbers) and an
inverted core reset in scan_mode (run axi, scan_mode raised with the resets
high). Earlier draws left the packer's bin counter without reset, which is
held equivalent because bin is used only with a sample pop and every reset
reaches the sample state through five header pops that set bin to 0. A finding is covered by a run when that
run's scenario contains the case and the run passes. Otherwise it is planned,
and the table says what is missing. For a model finding, the table names the
rule switch whose counterexample shows it. tests/cases/model_faults.sh
requires each switch that it lists to fail on that property.

4 Findings
==========

The findings and their answers are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 27 8 29 30

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run (status)
   * - DR-1
     - With idle words placed freely, one chip closed window W up to about
       170 cycles after the others in error-free traffic. The 64-cycle timeout
       then dropped its 1,024 samples in each window, and its late bank was
       never released.
     - Serious
     - The front ends start window W in the same word slot, so only the
       14 cycles of cable skew remain (interface specification, section 3.2).
       A close of a window that the reader has started or emitted releases the
       bank at once and counts in LATE (design specification, section 5.6).
     - Run skew places the lanes of each chip up to 14 cycles apart. Run chips
       holds chip 3 13.5 cycles late in every window and makes one chip close
       40 and 63 cycles late (no loss) and 65 and 75 cycles late (LATE
       counted, next window complete). Covered by runs skew and chips.
   * - DR-2
     - With enables and SYNC in the register domain, a register reset alone
       restored the default SYNC and unlocked all links. Toggle-based events
       gave a false counter clear when one side was reset, and an asynchronous
       register reset changed flip-flops that the core sampled mid-cycle.
     - Serious
     - The configuration is held in core_config on core_clk. The register file
       sends write strobes held one reg_clk cycle, all write actions are
       idempotent and no toggle crosses. reg_rst_n is synchronised at assertion
       and release (design specification, sections 2.1 and 2.2).
     - Run resets writes a non-default SYNC and LINK_EN, then gives a register
       reset alone in mid-traffic with a read in flight, a core reset alone,
       both resets together, and an access in the first cycle after each.
       The counters are compared with the reference model at the end. Covered
       by run resets.
   * - DR-3
     - The out_ready-low budget of about 358 cycles a window did not follow
       from the link format. With free idle placement the closes of one chip
       came 740 cycles apart, and an overrun followed after about 213 cycles of
       back-pressure.
     - Moderate
     - With the assumption of DR-1 the last frame words of two windows are at
       least 895 cycles apart on a link. The budget is D - K_OVR cycles
       (interface specification, section 4.6, with K_OVR derived in the design
       specification, section 6.2).
     - Run backpressure holds out_ready low for exactly the budget in window 1
       (no loss) and for one cycle more in window 3 (overrun outcome, OVERRUN
       counted once), and reads OVERRUN around each of these closes.
       tests/probes/run.sh measures the release cycles at the reader's ports
       in the same run. It found K_OVR = 513 in release 1.0 and finds 512 in
       release 1.1, where a close in the release cycle is a hand-back (E-1).
       The run also closes windows
       with chips 2 and 3 ten cycles after chips 0 and 1. A window cut by
       such closes passes. A waiting window dropped by take-backs in two
       cycles counts twice in OVERRUN, and when the reader becomes free
       between the two take-backs it emits that window's first vector and
       counts TIMEOUT for chips 0 and 1, so run backpressure failed on the
       RTL of commit 70be68b. bank_reader now releases the other chips' banks
       of a window that has not started at the first take-back of it, so the
       window is dropped whole and counts once (specification, section 5.7),
       and run backpressure passes. Covered by run backpressure.
   * - DR-4
     - A window check that took only the current window dropped the clean
       headers of window W+1 after every group-7 header of W was lost. W then
       closed late and the data of W+1 was lost.
     - Moderate
     - A header of the current or the next window is accepted, and one of the
       next window first closes the current one. After reset, enable or relock
       the first accepted header sets the window (interface specification,
       section 4.3).
     - Run windows gives double errors on all group-7 headers of chip 1 in
       window 2, followed closely by a clean window 3. Run lock sets the window
       of every chip at relock in each of ten windows. Covered by runs windows
       and lock.
   * - DR-5
     - An enabled chip that was unplugged or disabled cost the 64-cycle timeout
       in each window, about 75 cycles of latency against 14.
     - Moderate
     - Only the chips of the wait set are waited for. A disabled chip, or one
       with no enabled and locked link, is never in it, and a chip that timed
       out stays out until it closes a window (interface specification,
       section 4.5). Windows with a timeout are outside the latency bound.
     - Run enables disables chip 2 from window 2 to window 4, keeps chip 0
       silent from the end of window 1 to the middle of window 3, and leaves
       one enabled link a chip from window 5. The latency
       of every window without a timeout is checked against 14 cycles. Covered
       by run enables.
   * - DR-6
     - A double bit error that brought header word 0 within one bit of SYNC
       shifted the framing of every back-to-back packet up to the next idle
       word, losing 256 samples instead of 32.
     - Moderate
     - Replaced by the answer to R2-3 (interface specification, sections 3.4
       and 5.4).
     - Run link_errors gives two-bit errors in header word 0 of every link in
       windows 5 and 6 with back-to-back packets, and in idle words just before
       a header (only the hit packet lost). Covered by run link_errors.
   * - DR-7
     - Latency counted from the last valid sample missed 14 cycles whenever
       group 7 had a length under 32, because the padding words must still
       arrive before the window closes (21 cycles at length 28).
     - Moderate
     - Latency counts from the window's last frame word, bin 31 of group 7,
       valid or padding (interface specification, section 4.6).
     - Run skew shortens the group-7 packets to 20 samples in window 3 and to
       random lengths in window 4, and run chips to 5 samples in window 6,
       with the latency checked against 14 cycles. Covered by runs skew and
       chips.
   * - DR-8
     - The standard-cell area was summed as 0.72 mm2 instead of 0.765 mm2, so
       the drawn L gave 53.2% utilization. The unit estimates added up to
       29,100 cells, not 31,000.
     - Moderate
     - The core is derived for 52% from the cell area and redrawn from the
       synthesised area, which also sets DESKEW_DEPTH (design specification,
       sections 3.1 and 8.1).
     - Covered by placement P5 of the current RTL, with 36,179 cells after
       scan replacement at DESKEW_DEPTH 9 and 52.1% utilization at floorplan
       in the outline fixed at RTL freeze (bounding box 3,147,476 um2). The
       count stays above the planned 31,000 (design specification,
       section 6.3).
   * - DR-9
     - The fanout limit of 8 needs about 3,500 buffers (38,000 um2) on the
       clocks, scan_en and the resets. No budget held them, and they pushed
       the west part of the lower leg over 60%.
     - Moderate
     - The buffers have a budget line, chip 2 spreads into the upper
       leg, and each region stays under 60% at floorplan (design
       specification, sections 3.2 and 8.2).
     - Placement P5 has region densities of 49.5% (upper leg), 50.0% (west of
       the lower leg), 50.6% (south strip) and 28.9% (east strip). After
       routing R2 had the east strip at 61.4%, over 60%, and global placement
       now holds that strip to 50%. In P5 chip 2 stands mostly in the west of
       the lower leg (91% of its flip-flops). Open until a routed run of P5 or
       later keeps every region under 60%.
   * - DR-10
     - Read data could not pass the inside corner to the east, because the
       notch lay above it and the halos of the pairs left only a 40 um gap
       between the rows.
     - Moderate
     - A 110 um central channel below the inside corner carries the read data
       south into a 100 um south strip. The reader stands in the south-east
       corner with its output registers along the east edge, pair channels are
       60 um and the rows 60 um apart (design specification, section 3.3).
     - Global route of P4 in runs R1 and R2 without overflow (reserves of
       0.40 on Metal3 and 0.10 on Metal5). The read bus missed setup by
       0.946 ns in R2. It is now an OR of cleared banks (0670635), and P5
       meets setup with ideal clocks (+0.027 ns). In the fixed outline the
       south strip is 89.62 um high and the rows are 57.76 um apart after
       the snap to the row grid (design specification, sections 3.1 and
       3.3). Open until a routed run of the current RTL meets setup. No
       congestion picture was made.
   * - DR-11
     - At the low end of the sizing range, a DESKEW_DEPTH of 8 left no spare
       entry at 100 ns of skew with the header decode wait.
     - Moderate
     - The minimum depth is 8 (design specification, section 6.3), and the
       build uses 9, which leaves one spare entry.
     - Run skew places the lanes 14 cycles apart at DESKEW_DEPTH 9, ascending
       on chip 0, descending on chip 1 and alternating on chips 2 and 3.
       Covered by run skew.
   * - DR-12
     - Only the address pins' hold figures were quoted. A_DIN and A_BM need
       1.08 ns at the slow corner and 0.42 ns at the fast one.
     - Minor
     - All pin groups are given with the SRAM clock advance (design
       specification, section 2.4).
     - Sign-off run R2 at both corners: none of the reported worst hold paths
       ends on an SRAM pin. Hold still misses elsewhere (-0.089 ns slow,
       -0.037 ns fast, scan-data and channel-map paths), so the row stays open.
   * - DR-13
     - The sample order of a beat, two chips interleaved in blocks of four
       channels, is not pad order and was not stated at the port.
     - Minor
     - The order is stated (interface specification, section 4.5).
     - Every bench run checks each sample position of each beat against the
       reference model. Covered by run workload and the ten other runs.
   * - R2-1
     - A channel cut off mid-packet was emitted with the bins it never wrote,
       which held samples of an older window marked valid.
     - Serious
     - A channel is complete only when its bin 31 is written under an accepted
       header in the window. Otherwise it reads no sample, or lost if its
       header was dropped (interface specification, section 4.4, and design
       specification, section 5.1).
     - Run windows disables link 2 in the middle of a packet of window 9 and
       holds link 7 at one from the middle of a packet of window 10. Run skew
       disables a lane at bin 24 of a packet in windows 1 and 2, and window 2
       writes the bank that held window 0. Covered by runs windows and skew.
   * - R2-2
     - After a gap of several windows every header carried an unexpected
       window number and was rejected for good.
     - Serious
     - When the first valid headers of two successive packet groups carry the
       same unexpected window, the second closes the current window and is
       accepted (interface specification, section 4.3).
     - Run windows leaves three windows idle, so the window number has jumped
       when the data returns, and checks that it is accepted again from the
       second packet group. Covered by run windows.
   * - R2-3
     - A distance of 4 bits between SYNC and header word 0 does not survive two
       bit errors, because an idle word and word 0 can then meet halfway.
     - Moderate
     - A 6-bit marker lies at least five bits from the first six bits of SYNC,
       words within two bits of SYNC are taken as idle, and a SYNC write that
       breaks the distance is refused with SLVERR (interface specification,
       sections 3.3, 3.4 and 5.4).
     - Run link_errors gives two-bit errors in header word 0 and in idle
       words. Run axi writes three refused SYNC values (SLVERR, SYNC
       unchanged). Covered by runs link_errors and axi.
   * - R2-4
     - The AXI port accepted transfers while the core was in reset.
     - Moderate
     - The ready outputs stay low during a core reset, and an access in
       progress when it begins completes with SLVERR (interface specification,
       sections 5.1 and 5.6).
     - The testbench checks that the ready outputs are low during every
       reset. Run resets gives a read at the first edge of a core reset and an
       access in the first cycle after it. Covered by run resets.
   * - R2-5
     - An asynchronous assertion of core_rst_n changed data that the running
       register domain samples.
     - Moderate
     - core_rst_n is synchronised at assertion as well as at release (design
       specification, section 2.2).
     - Run resets steps a core reset of the minimum length through 15
       offsets of a register write and of a read, from one that ends before
       the ready outputs rise to one that comes while the response waits to
       be taken. After each it checks that a response given up to the second
       core_clk edge of the reset stays OKAY, that an access in flight ends
       with SLVERR and a waiting response is kept, that configuration,
       window and counters are back at their reset values, that the ready
       outputs stay low while the core is in reset, and an access in the
       first reg_clk cycle after the release. A reset synchroniser with
       asynchronous assertion fails the run. Covered by run resets.
   * - R2-6
     - The unit list and the hand-over rules disagreed on what a timeout does.
       One let the packer close its window on a timeout, the other counted the
       chip's later close as late, so a timed-out chip could close one window
       twice.
     - Moderate
     - A timeout never closes a bank. The chip's lanes read as no sample in
       that window and its later close of it is late. Any close returns a chip
       to the wait set, and a silent chip never delays a window again
       (interface specification, section 4.5, and design specification,
       sections 5.4 to 5.6).
     - Run chips makes a chip close 65 and 75 cycles late after its timeout
       (LATE counted, chip waited for in the next window). Run enables keeps
       chip 0 silent across window 2 (one timeout, no later delay). Covered by
       runs chips and enables.
   * - M-1
     - A window adopted by the two-group rule closed the window in progress.
       The other chips had already closed or timed out that window, so it was
       emitted twice.
     - Serious
     - Adoption abandons the window in progress and clears the maps without a
       close, and what the chip wrote in it is never emitted (interface
       specification, section 4.3, and design specification, sections 4.3 and
       5.4).
     - The handover model fails on "window emitted twice" with
       ADOPT_CLOSES=true (tests/cases/model_faults.sh). Run windows makes
       chip 1 send idle words with its links locked from group 3 of window 11
       to the end of window 12, so it times out in window 11, and its group 1
       of window 13 adopts that window. The bench checks that window 11
       leaves once. Covered by run windows.
   * - M-2
     - A read of a chip's bank that was still in the reader's address register
       at a take-back reached the macro after its port had passed to the
       packer, and the word was captured as valid.
     - Serious
     - The take-back marks the chip's lanes lost in a read that is still in
       the address register (design specification, sections 5.9 and 6.2).
     - The reader_pipeline model fails on "data of a taken-back bank captured
       as valid" with KILL_ON_TAKE_BACK=false (tests/cases/model_faults.sh).
       Run backpressure places the take-back in the release cycle of the
       banks of chips 2 and 3, one cycle before it, and with beats 467 and 480
       in the address register, and checks every beat against the reference
       model. Covered by run backpressure at these points. A take-back in each
       pipeline cycle is shown only by the model.
   * - M-3
     - A bank released before its last read was captured could be taken back
       while that read was still in the address register or at the macro
       output, and the word was captured as valid.
     - Serious
     - A bank is released at the clock edge at which its capture register
       takes the last word read from it (design specification, sections 5.9
       and 6.2).
     - The reader_pipeline model fails on "data of a taken-back bank captured
       as valid" with RELEASE_AFTER_CAPTURE=false
       (tests/cases/model_faults.sh). In release 1.0, run backpressure
       expected no overrun at exactly the budget and an overrun one cycle over
       it, which pinned the release cycle through K_OVR. In release 1.1 a close
       in the release cycle is a hand-back (E-1), so the budget pins the cycle
       of the last read instead, and the release cycle is pinned by the
       probes' measurement and the planned-close checks of tests/probes/run.sh.
       Covered by run backpressure and the probes.
   * - M-4
     - A chip that timed out in a window and closes that same window after the
       reader has started another one can have it emitted a second time with
       its old contents. The handover model reaches this only when a front end
       restarts to an earlier window number.
     - Serious
     - None. The front ends are assumed never to restart to an earlier window
       number (design specification, section 5.4).
     - The handover model fails on "window emitted twice" with
       RESTARTS=true. The switch is not in tests/cases/model_faults.sh, and
       the bench has no case, because the case lies outside the assumption.
   * - R3-1
     - After the read bus became an OR of cleared banks, the design
       specification still described a bank select register picking two
       words out of eight (sections 5.2 and 6.1), planned the selection as
       trees of mux2 cells and left the zero mask out of the SRAM read path
       (section 8.3), and did not say that the reader model has no per-bank
       capture registers (section 5.9).
     - Minor
     - The four sections now describe the OR, the zero mask and the model's
       limit.
     - The review worked reset, the first capture after it, stalls at each
       stage, bubbles, a take-back during a read, an absent or lost chip, a
       core reset in a window, scan and two windows back to back through the
       RTL and found no functional fault. The bench's data compare covers the
       OR in every run. The two assertions that the review suggested (a
       cleared bank holds zero, at most one bank of a word position is
       selected) are bound into sram_bank and bank_reader by
       tests/probes/run.sh, which runs every bench run with them, and
       neither fails. The sign-off bench may not reach inside the design, so
       they are not part of it. tests/probes/run.sh faults plants a non-zero
       word in a cleared bank and a second select in one capture cycle, and
       each fails its assertion. Covered by tests/probes/run.sh.
   * - E-1
     - Release 1.0 cleared the window's membership when its last vector left
       the address register, while each chip's bank stayed held until its
       last read was captured, which under back-pressure can be many cycles
       later. A close of that chip in this gap counted OVERRUN. A window
       emitted whole with out_ready low near its end counted an overrun, and
       a cut window counted a second time when another chip closed in its
       gap. A close of chip 0 or 1 while beat 503 waited for capture also
       counted, and set the reader's cut flag, which hid the count of a later
       cut by chip 2 or 3 in bin 31.
     - Moderate
     - Release 1.1, a functional ECO on the layout of release 1.0.
       bank_reader counts a take-back only while the bank's done state is
       clear, that is while the chip still has a read of the window to issue.
       A take-back of a done bank is a hand-back, which counts nothing, marks
       nothing lost and leaves the cut flag clear (interface specification,
       sections 4.7 and 5.5). A close in the release cycle of the banks of
       chips 2 and 3 is now a hand-back, so K_OVR becomes 512.
     - Run backpressure closes chips at their last read (a cut), in the first
       and the last cycle of their gap and in the cycle after it, with the
       last read held in the SRAM output stage by out_ready, once for 100
       cycles in which the packers write the banks handed back. It does so
       after windows emitted whole, after cuts at beat 0, at middle beats and
       at beat 15 of a vector, and for chips 0 and 1 ahead of a cut by chips
       2 and 3 in bin 31. Two and four chips take back banks of one started
       window and of one waiting window in one cycle. The reference model
       counts OVERRUN by the interface specification, section 4.7, and each
       case compares the counter with it. On release 1.0, 12 cases fail on
       OVERRUN (make eco-bench-base). With the fix every run passes (make
       eco-bench). tests/probes/run.sh binds overrun_once into bank_reader
       (OVERRUN at most once a window) and checks each planned close against
       the cycle of the chip's last read. Its faults run forces a second
       count of a cut window, which fails overrun_once (make eco-probes and
       eco-probe-faults). Covered by run backpressure with the ECO patches
       and by the probes.
   * - E-2
     - A packet group with no valid header after a window had closed on
       group 7 was taken as part of that window (mark_dropped = window_set).
       The packer marked its lanes in the new write bank and opened it with
       the closed window's number, so the next window's first valid header
       closed the window again and took back the bank being emitted: the
       window was cut, and OVERRUN and LATE counted with out_ready high.
     - Serious
     - header_decoder marks such a release only while the current window
       has not had its group 7 (window_done). After that its channels read
       as no sample in the next window (design specification, section 4.3;
       interface specification, section 4.4).
     - Runs windows (all group-0 headers of a chip dropped after a group-7
       close, and an idle word three bits from SYNC in the gap after
       group 7) and enables (a double error in the group-0 header of a chip
       with one link). Both runs fail on the RTL of commit 76891ee.
   * - E-3
     - A close counted as late only when its window was the last started
       one. A header that a triple error turned into a valid header of the
       next window let one chip close a window early and the next one after
       it, the reader started both, and the other chips' later closes of the
       first window emitted it a second time.
     - Moderate
     - A close of either of the last two started windows is late (design
       specification, section 5.6).
     - Run chips, windows 8 to 11: on 76891ee window 9 is emitted a second
       time.
   * - E-4
     - OVERRUN counted one event a cycle, so a cut of the window being
       emitted and a drop of a waiting window in the same cycle counted once.
       CHIP_EN changes between windows give that case with every interface
       assumption kept.
     - Minor
     - A first cut and the drops of distinct waiting windows in one cycle
       wait in a backlog and are counted one a cycle (design specification,
       section 5.7).
     - Run backpressure, windows 75 to 77: on 76891ee OVERRUN counts 1 for
       two windows. The probe overrun_once now counts, pulse by pulse, the
       windows taken back in the last six cycles.
   * - E-5
     - A take-back of a waiting bank in the cycle in which its window started
       did not hold the start. The other chips' banks of that window were
       released at the same edge, and the window left 512 beats read as no
       sample.
     - Minor
     - A take-back of a waiting bank of the collect window holds the start
       in that cycle, and the window is dropped whole (design specification,
       section 5.7).
     - Run backpressure, windows 78 to 80: on 76891ee window 80 starts and
       chips 0 and 1 count TIMEOUT. The case depends on the exact cycle of
       the read pipeline (design specification, section 6.2), so a change
       there can turn it into one that passes on either RTL.
   * - E-6
     - The mend of E-3 at commit f782bee counted a close late when its window
       lay at or before the last started one in modulo-2^16 order. A
       front-end restart to L + 32768 + k after k or more idle window slots,
       which interface section 3.2 allows, then had every close counted late
       and nothing emitted for 32,768 windows.
     - Serious
     - A close is late only when its window equals one of the last two
       started windows (design specification, section 5.6).
     - Runs windows (restart at window 800e after 000e, one idle slot) and
       chips (02f1 after 82ee, three idle slots): on the RTL of 3a9a379 no
       window after the restart is emitted and LATE counts 12.
   * - E-7
     - The register port took a transfer at the first reg_clk edge that
       sampled the synchronised core reset, through a ready raised one
       reg_clk edge before, while the core had been in reset for one or two
       core cycles. The transfer ended with SLVERR, so no data was wrong.
     - Minor
     - The core's reset asserts two core cycles after the synchroniser
       output that stops the register port, so that transfer finds the core
       out of reset (design specification, section 2.2; interface
       specification, section 5.1).
     - Run resets, four core resets while a window leaves with out_ready
       high, a read or a write of SYNC presented in the cycle after a reg_clk
       edge and core_rst_n falling in that cycle or one core cycle later. The
       port monitor fails a handshake after the reset has cleared out_valid.
       All four fail on the RTL of 3a9a379.
