===============================
rda_ctb interface specification
===============================

1 Overview
==========

rda_ctb receives 16 serial links from four front-end chips, finds the word
boundary of each link, lines up the four links of a chip, decodes the packet
headers and stores one 32-sample window of each chip in a pair of SRAM banks.
Each time bin of a window leaves on the vector port as 128 samples in 16 beats.
Configuration, status and error counters are reached over an AXI4-Lite port on
the register clock.

This document gives everything that can be seen at the ports and registers.
The internal timing that the port figures rest on is given in the design
specification, section 6.

2 Ports
=======

2.1 Port list
-------------

The block has the following ports. Every output is driven by a register, and
no input reaches an output without passing a register.

=====================  ===  =====  ===========  ===========================================
Port                   Dir  Width  Clock        Function
=====================  ===  =====  ===========  ===========================================
core_clk               in   1      n/a          Core clock, 140 MHz
core_rst_n             in   1      async        Core reset, active low
reg_clk                in   1      n/a          Register clock, core_clk divided by 2
reg_rst_n              in   1      async        Register-port reset, active low
link_data              in   64     core_clk     Link k on bits 4k+3 to 4k, bit 4k+3 earliest
out_data               out  80     core_clk     Eight 10-bit samples
out_status             out  16     core_clk     Eight 2-bit status codes
out_valid              out  1      core_clk     Beat valid
out_ready              in   1      core_clk     Beat accepted when high with out_valid
out_first              out  1      core_clk     First beat of a vector
out_last               out  1      core_clk     Last beat of a vector
out_bin                out  5      core_clk     Time bin of the vector
out_window             out  16     core_clk     Window number of the vector
s_axi_aw*, w*, b*      \-   \-     reg_clk      AXI4-Lite write channels, 12-bit address
s_axi_ar*, r*          \-   \-     reg_clk      AXI4-Lite read channels, 32-bit data
scan_en                in   1      static/test  Scan shift enable
scan_mode              in   1      static       Test mode, bypasses reset synchronisers
scan_in                in   8      test         Scan chain inputs
scan_out               out  8      test         Scan chain outputs
=====================  ===  =====  ===========  ===========================================

The AXI4-Lite ports are s_axi_awvalid, s_axi_awready, s_axi_awaddr[11:0],
s_axi_awprot[2:0], s_axi_wvalid, s_axi_wready, s_axi_wdata[31:0],
s_axi_wstrb[3:0], s_axi_bvalid, s_axi_bready, s_axi_bresp[1:0],
s_axi_arvalid, s_axi_arready, s_axi_araddr[11:0], s_axi_arprot[2:0],
s_axi_rvalid, s_axi_rready, s_axi_rdata[31:0] and s_axi_rresp[1:0].
The prot inputs are ignored. scan_out is driven low in the RTL and connected
to the chains by the flow. scan_en and scan_mode must be low in functional
operation.

2.2 Clocks
----------

reg_clk is core_clk divided by two outside the block. Every rising edge of
reg_clk coincides with a rising edge of core_clk, so the two clocks are
synchronous and every path between them is timed over one core_clk period
(7.14 ns). In scan shift both clock ports carry the 25 MHz shift clock.

3 Link format
=============

3.1 Bits and words
------------------

Each link delivers 4 bits a core cycle (560 Mb/s). Of link k, link_data[4k+3]
is the earliest bit of the cycle and link_data[4k] the latest. The bit phase of
the words is unknown. Words are 10 bits, most significant bit first, so a word
boundary falls every 2.5 core cycles. Link k belongs to chip c = k div 4 and is
lane l = k mod 4 of that chip.

An idle word equals SYNC (section 5.4, default 10'b0011111010). A packet is 37
words: a 50-bit header in 5 words, then 32 sample words. Zero or more idle words
lie between packets. Lane l carries channels 4g + l (g = 0 to 7) of its chip,
one packet for each channel and window, in ascending g. The four lanes of a chip
start the packets of one group g in the same word slot at the front end. Sample
words carry the 10-bit sample of one time bin, bin 0 first.

3.2 Interface assumptions
-------------------------

The front ends meet the following. The block is specified only under them.

* All four chips run on the same 896-cycle window timing and start window W
  in the same word slot. The arrival of any two links differs by at most
  14 core cycles (100 ns of cable skew).
* Windows of one link start 358 or 359 words apart (358.4 on average), so the
  last words of two successive windows of a link are at least 895 cycles
  apart.
* The links have no rate difference, so a link that is locked keeps its
  word phase.
* A front end that restarts never returns to a window number that it sent
  in the last 32,768 windows since the last core reset, other than by
  counting on. A restart to an earlier number can have a window emitted
  twice (design specification, section 5.4). A core reset clears the
  block's window state, so the front ends can start again at any number
  after it.

3.3 Header
----------

The header holds 43 data bits and 7 check bits. It is sent as the 50-bit code
word cw[49:0], bit 49 first, so header word 0 is cw[49:40] and word 4 is
cw[9:0]. The data bits d[42:0] are cw[49:7], and the check bits are cw[6:0].

The data bits are laid out as follows.

========  ===========  ==============================================
Bits      Field        Meaning
========  ===========  ==============================================
d[42:37]  marker       Always 6'b110001
d[36:32]  channel      Channel of the chip, 0 to 31; channel mod 4 is the lane
d[31:16]  window       Window number
d[15:10]  length       Valid samples in the packet, 0 to 32
d[9:0]    reserved     Sent as zero, ignored
========  ===========  ==============================================

Word 0 therefore starts with the marker. The code is an extended Hamming code.
Data bit d[i] takes position p(i), the i-th integer from 3 upward that is not a
power of two (p(0) = 3, p(1) = 5, p(2) = 6, p(3) = 7, p(4) = 9, and so on up to
p(42) = 49). Check bit cw[j] for j = 0 to 5 is the XOR of every d[i] whose
position p(i) has bit j set. cw[6] makes the XOR of all 50 bits zero.

At the receiver the syndrome s has bit j equal to cw[j] XOR the parity of bit j
recomputed from the data, and P is the XOR of all 50 received bits.

===========  ======================  ========================================
P            s                       Outcome
===========  ======================  ========================================
0            0                       No error
1            0                       Error in cw[6], header taken as corrected
1            power of two 2^j        Error in check bit cw[j], corrected
1            equal to some p(i)      d[i] inverted, corrected
1            any other value         Uncorrectable, header dropped
0            not 0                   Double error, header dropped
===========  ======================  ========================================

After correction the header is accepted only if the marker equals 6'b110001,
channel mod 4 equals the lane, length is 32 or less, and the window check of
section 4.3 passes. Otherwise it is dropped. A corrected header is counted in
CORR and a dropped one in DROP (section 5.5), and each packet counts once.

3.4 Word types
--------------

Because the marker keeps header word 0 at least five bits away from every
allowed SYNC value (section 5.4), a word at a place where a packet may start is
read as follows.

===============================================  =================================
Word where a packet may start                    Taken as
===============================================  =================================
Equal to SYNC                                    Idle
One or two bits from SYNC                        Idle with a bit error (BITERR)
Three or more bits from SYNC, first 6 bits at    Header word 0, packet starts
most two bits from the marker
Anything else                                    Bad word, skipped (lock loss event)
===============================================  =================================

Two bit errors in an idle word or in header word 0 therefore never move the
framing. A packet is always 37 words long once it has started, whatever its
header or length says.

4 Operation
===========

4.1 Lock
--------

A link that is enabled and unlocked searches for SYNC at all 10 bit offsets.
It locks when LOCK_GOOD = 4 words in a row at one offset equal SYNC exactly.
While locked, a bad word (section 3.4) is a loss event, and LOSS_BAD = 4 loss
events in a row, with no idle word or packet start between them, unlock the
link (counted in LOSS). The link then searches again. A packet in progress when
a link unlocks is cut off at that point.

A link that is disabled (LINK_EN or CHIP_EN low) is unlocked at once and
delivers nothing. A SYNC change takes effect from the next word. A locked link
is not forced to relock by it, but idle words of the old pattern are bad words,
so the link unlocks after LOSS_BAD of them and then locks on the new pattern.

4.2 Deskew
----------

The packets of the four lanes of a chip are lined up on their header word 0 in
a deskew buffer of DESKEW_DEPTH words a lane (9 in this build). Lanes that
are enabled and locked take part. When every taking part lane has a packet
start waiting, the four packets are released together. A lane whose packet
start has not come when another lane of the chip holds DESKEW_DEPTH - 1 words
is released as missing for that packet group (MISS). A lane that unlocks or is
disabled loses what it holds and is missing for the rest of the group. Note
that a lane which unlocks soon after a packet can still hold the end of that
packet, because it waits for the latest lane of its chip, so that channel is
then not complete.

100 ns of skew with the header decode wait needs at least 8 words, derived in
the design specification, section 6.3.

4.3 Windows
-----------

Each chip keeps a current window number. After a core reset, after the chip is
enabled, and after a time in which none of its links was locked, the first
accepted header sets the current window. Then a header is accepted for the
current window or the next one. A header of the next window first closes the
current window, if anything was written or marked in it, and then starts the
next.

A header with any other window number is dropped. When the first valid header
of two successive packet groups carries the same unexpected window number, the
second of them becomes the current window and is accepted. The window in
progress is then abandoned, and whatever the chip wrote in it is never
emitted, because the other chips have already closed or timed out that window
and a late close would emit it a second time. A pause of several windows, or a
restart of the front end that keeps to the assumption of section 3.2, is
therefore recovered without software.

A chip closes its window after the last sample of group 7, or on a header of the
next window. A window closed by a chip is then emitted by the reader (4.5).

4.4 Samples and status
----------------------

Each sample leaves with a 2-bit status.

======  ==================  =====================================================
Code    Name                Meaning
======  ==================  =====================================================
2'b00   valid               Sample of an accepted header
2'b01   valid, corrected    Sample of a header that needed a correction
2'b10   no sample           Bin at or past length, missing or disabled lane or
                            chip, chip timed out, or channel not complete
2'b11   lost                Header dropped, or bank taken back (4.7)
======  ==================  =====================================================

The sample is zero for every status but 00 and 01. A channel is complete in a
window when every one of its 32 bins was written under an accepted header. A
channel that is not complete reads as 10 in every bin, or 11 if its header was
dropped in that window, so a channel cut off mid-packet never shows data from
an older window. A header dropped by the window check is counted in DROP but
marks no channel as dropped. A lane whose valid header names another group or
window than the release's first valid header is dropped and reads as lost
(11). The channels of a packet group with no valid header read as lost (11) in
the window being written. After a release of group 7 they read as no sample
(10) in the next window. A window adopted by the two-group rule of section 4.3
starts with no channel complete or dropped.

4.5 Vector output
-----------------

A window is emitted bin by bin, bin 0 first. Each bin is a vector of 128
samples in 16 beats. In beat b (0 to 15) of a bin, with g = b mod 8 and
h = b div 8, sample s (0 to 7) of out_data is channel 4g + (s mod 4) of chip
2h + (s div 4).

=========  ================  =======================================
Sample s   out_data bits     Source
=========  ================  =======================================
0 to 3     10s+9 : 10s       Chip 2h, channel 4g + s
4 to 7     10s+9 : 10s       Chip 2h + 1, channel 4g + s - 4
=========  ================  =======================================

out_status[2s+1:2s] is the status of sample s. out_first is high in beat 0 and
out_last in beat 15 of every vector. out_bin and out_window hold for the whole
vector. The port follows the valid/ready rules of AXI4-Stream: once out_valid
is high, the beat and all outputs stay unchanged until out_ready is high.

A window is waited for by the chips of the wait set: every chip that is enabled,
has at least one enabled and locked link, and has not timed out since it last
closed a window. Emission starts when every chip of the wait set has closed the
window, or CHIP_TIMEOUT = 64 cycles after the first chip closed it. A chip of the
wait set that has not closed the window by then times out (TIMEOUT), leaves the
wait set and reads as no sample in that window. A chip returns to the wait set
when it closes any window. A chip outside the wait set that closes the window
before emission starts is emitted normally. A window closed by a chip after the
reader started or emitted that window is not emitted again, and is counted in
LATE. Windows leave in the order in which they were first closed.

4.6 Latency, throughput and back-pressure
-----------------------------------------

With out_ready high, the 16 beats of a vector and the 32 vectors of a window
leave on consecutive cycles, 512 cycles for a window.

With out_ready high and every chip of the wait set closing the window, the
first beat of a window leaves at most 14 cycles after the cycle in which the
last bit of the window's last frame word (bin 31 of group 7, valid or padding)
is on link_data of the latest link.

The reader holds the banks of a window until it has read them. A chip that
needs a bank back for a new window before then takes it back (4.7), and the
window can be cut or dropped (an overrun).

With all links aligned, let D be the distance in cycles between the
last frame words of a window and of the next window (at least 895). During the
emission of a window out_ready may be low for up to D - K_OVR cycles in total
without an overrun, where K_OVR is given in the design specification, section
6.2. Skew between the chips shortens this budget by up to 14 cycles.

4.7 Take-back
-------------

The reader holds a chip's bank from the chip's close until the last read of
that bank has been captured from the SRAM. With out_ready high the read is
captured at the end of the cycle after the one in which it is issued, and under
back-pressure it can wait much longer (design specification, section 6.2). A
close of the chip that finds its other bank still held takes it back. The beat
meant below is the one in the reader's address register in the cycle in which
the close is seen.

A chip's last read of a whole window is beat 7 (chips 0 and 1) or beat 15
(chips 2 and 3) of bin 31. A window cut in vector v ends with that vector, or
with vector v - 1 when the cut comes at beat 0 of vector v, and the chip's last
read is then its last beat of that final vector. A take-back has one of the
outcomes below.

=================================  ==========================================  ===========
Bank at the take-back              Outcome at the port                         OVERRUN
=================================  ==========================================  ===========
Window not started                 Dropped whole, no beat is emitted           +1
Window started, and the chip       Cut: the chip's samples read lost (11)      +1, once a
still has a read of it to issue,   with zero data from that beat to the end    window
also in the cycle of its last      of the vector, the vector completes, and
read                               the rest of the window is dropped
Last read issued and not yet       Hand-back: no beat changes, and the         none
captured                           window goes on for the other chips
=================================  ==========================================  ===========

A cut at beat 0 of a vector leaves that vector out, so the window ends on a
whole vector. A chip that closes after a cut and still has a read in the final
vector takes its bank back in the same way, and its samples read as lost from
that beat. Take-backs of one window by two or more chips in the same cycle
count as one. For a started window they are one cut, and all of those chips
read as lost from that beat. For a window that has not started they are
one drop. OVERRUN therefore counts each cut or dropped window once, whichever
chips take banks back and in however many cycles.

A hand-back counts nothing and marks nothing lost, and the beats already read
leave with their data and status. This holds after a window emitted whole,
after the final vector of a cut window has been read, and for chips 0 and 1
during beats 8 to 15 of the final vector. A close after the capture finds the
bank free and is an ordinary close. A hand-back does not end the window, so a
later close of another chip that still has a read of it (chip 2 during beats 8
to 15 of bin 31, for example) cuts the window and counts once.

LATE does not depend on take-backs. A close of a window that the reader has
started or emitted counts LATE (4.5), and a hand-back alone never does.

5 Registers
===========

5.1 Access
----------

The register port is an AXI4-Lite slave on reg_clk with a 12-bit byte address
and 32-bit data. Addresses are word aligned (the two low address bits are
ignored). A write is taken when both its address and data are valid, and
s_axi_wstrb is ignored (every write is a full word). One write and one read can
be in progress together, each on its own channels. A write acts on the core
registers within two core cycles after it is taken, before s_axi_bvalid rises.
A read returns the value that the core registers held in the core cycle after
the read was taken.

When a read and a write to the same address are taken in the same reg_clk
cycle, the read returns the value from before the write.

============================================  =======================================
Case                                          Response
============================================  =======================================
Read or write of a mapped register            OKAY
Read of an unmapped address                   SLVERR, data 0
Write to a read-only or unmapped address      SLVERR, no effect
Write of a SYNC value that is not allowed     SLVERR, SYNC unchanged
Access taken before a core reset whose        SLVERR, read data 0 (a write may or
response had not risen when the core reset    may not have acted before the reset
began                                         cleared it)
Access whose response was valid when the      That response, held until it is taken
core reset began
============================================  =======================================

For the register port a core reset begins at the first reg_clk edge after the
second rising core_clk edge that follows the fall of core_rst_n. A transfer can
still be taken at that edge. After it, and as long as the core is in reset
(5.6), no transfer is accepted (s_axi_awready, s_axi_wready and s_axi_arready
are low), and every access whose response rises at or after that edge ends
with SLVERR. The core's registers enter reset at the fourth rising core_clk edge
after the fall, which is at or after that reg_clk edge, so no transfer is taken
while they are in reset. No transfer is accepted while the register port is in
reset either.

5.2 Register map
----------------

The registers are listed below. Reset values apply after a core reset. Bits not
listed read as zero and are ignored on a write.

========  ============  ====  ===========  ==========================================
Address   Name          Acc   Reset        Contents
========  ============  ====  ===========  ==========================================
0x000     ID            RO    0x52430100   Block identifier and version
0x004     LINK_EN       RW    0x0000FFFF   [15:0] link enable, bit k for link k
0x008     CHIP_EN       RW    0x0000000F   [3:0] chip enable, bit c for chip c
0x00C     SYNC          RW    0x000000FA   [9:0] idle pattern
0x010     CLEAR         WO    \-           Write 1 to clear: [0] BITERR and LOSS,
                                           [1] CORR, DROP, MISS and TIMEOUT,
                                           [2] OVERRUN and LATE. Reads as zero
0x014     LOCKED        RO    0x00000000   [15:0] link k locked
0x018     WAIT_SET      RO    0x00000000   [3:0] chip c in the wait set
0x020+4c  WINDOW[c]     RO    0x00000000   [15:0] current window of chip c, or
                                           its last window while [16] is low,
                                           [16] window set
0x100+4k  BITERR[k]     RO    0            Idle words with bit errors, link k
0x140+4k  LOSS[k]       RO    0            Lock losses, link k
0x180+4c  CORR[c]       RO    0            Corrected headers, chip c
0x190+4c  DROP[c]       RO    0            Dropped headers, chip c
0x1A0+4c  MISS[c]       RO    0            Lanes released as missing, chip c
0x1B0+4c  TIMEOUT[c]    RO    0            Windows in which chip c timed out
0x1C0     OVERRUN       RO    0            Overruns
0x1C4     LATE          RO    0            Banks closed too late to be emitted
========  ============  ====  ===========  ==========================================

5.3 Enables
-----------

A link takes part only if both its LINK_EN bit and its chip's CHIP_EN bit are
set. Clearing either unlocks the link at once (4.1). A chip that is disabled
leaves the wait set at once, its window becomes unset, and anything it had
written for its current window is never emitted. Setting an enable again starts
a new search for lock.

5.4 SYNC
--------

A SYNC value is allowed when its bits [9:4] differ from the marker 6'b110001 in
at least five places and the value differs from each of its nine rotations. A
write of any other value is refused with SLVERR. The default 10'b0011111010 is
allowed.

5.5 Counters
------------

Every counter is 16 bits wide and saturates at 0xFFFF. A counter is cleared
by a write of CLEAR with its group's bit set. The clear acts in two successive
core cycles, and events in those two cycles are not counted. An event and a
clear in the same cycle leave the counter at zero.

========  ====================================================================
Counter   Event
========  ====================================================================
BITERR    Idle word one or two bits from SYNC while the link is locked
LOSS      Link unlocked by LOSS_BAD loss events (not by disable or reset)
CORR      Header accepted after a correction
DROP      Header dropped (uncorrectable, field check or window check)
MISS      Lane released as missing for a packet group
TIMEOUT   Chip of the wait set timed out for a window
OVERRUN   Window cut or dropped by a take-back (4.7), once a window. A
          hand-back is not counted.
LATE      Bank closed for a window that the reader had started or emitted
========  ====================================================================

5.6 Resets
----------

Both resets are active low and are synchronised to their clocks at assertion and
at release, so every register changes only on its own clock edge. The clocks
must run during a reset.

==========  ===========================  ==============================================
Reset       Minimum low time             Effect
==========  ===========================  ==============================================
core_rst_n  4 core_clk cycles            Data path, banks, counters and configuration
                                         return to reset values; out_valid falls
                                         within 5 cycles and stays low; the register
                                         port takes no transfer while it lasts
reg_rst_n   4 reg_clk cycles             AXI state only: no transfer in progress,
            (8 core_clk cycles)          ready and valid outputs low; data path,
                                         configuration and counters are unchanged
==========  ===========================  ==============================================

A transfer presented in the first reg_clk cycle after reg_rst_n rises is taken
at most three reg_clk cycles later, and one presented in the first reg_clk
cycle after core_rst_n rises at most four reg_clk cycles later. Packets are
received once a link has locked after core_rst_n rises.
