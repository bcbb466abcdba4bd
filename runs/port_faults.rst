===============================
Four faults at the ports mended
===============================

1 Faults
========

Four faults of release 1.1's RTL were seen at the block's ports with input
that the interface specification allows. They are design review E-2 to E-5.

==========  ====================================================  ==============
Finding     Seen at the ports                                     Unit
==========  ====================================================  ==============
E-2         A group with no valid header after a group-7 close    header_decoder
            closed the window a second time and cut the window
            being emitted, with out_ready high
E-3         A window emitted twice when one chip ran a window     bank_reader
            ahead on a miscorrected header
E-4         One OVERRUN for a cut and a drop in one cycle         bank_reader
E-5         A window taken back in its start cycle left with its  bank_reader
            chips read as no sample, instead of being dropped
==========  ====================================================  ==============

2 Cause and fix
===============

header_decoder took a release with no valid header as part of the current
window whenever a window was set (mark_dropped = window_set), also after that
window had closed on group 7. chip_packer then marked the lanes in its new
write bank and opened it under the closed window's number, so the first valid
header of the next window closed the window again. The decoder now keeps
window_done, set by a release of the window's group 7, and such a release
marks nothing while it is set.

bank_reader counted a close as late only when its window equalled the last
started one. It now counts a close late when its window lies at or before the
last started one in modulo-2^16 order. OVERRUN took one event a cycle; a first
cut and the drops of distinct waiting windows in one cycle now wait in a
backlog (overrun_backlog) and are counted one a cycle. A take-back of a waiting
bank of the collect window now holds the start in that cycle
(target_dropped), so the window is dropped whole.

3 Runs
======

Each fault has a case in an existing run of the bench. The bench was run by
``signoff run signoff/rda_ctb.toml --only design,bench`` on the tree of commit
7501cdf, once with the RTL of commit 76891ee (before the mends) and once with
the mended RTL. On the old RTL exactly the four runs below failed, with these
first errors::

  windows       ERROR cycle 1212: window fffe bin 9 chip 1 channel 16: status 11
                data 000, expected 00 01a
  enables       ERROR cycle 5679: window 82e6 bin 12 chip 2 channel 0: status 11
                data 000, expected 10 000
  chips         unexpected beat: window 82ea bin 0 first 1
  backpressure  window 832c: cut and drop in one cycle: OVERRUN from 28 to 29,
                expected +2

With only its spurious idle header case in it, run windows also failed on the
old RTL (window 0005 cut at bin 8). Run backpressure's take-back in the start
cycle failed there as well (window 8330 bin 0 emitted, expected window 8331
next, and TIMEOUT 1 for chips 0 and 1). On the mended RTL every run passed.

====================================  ==============  ==============
Check                                 RTL of 76891ee  Mended RTL
====================================  ==============  ==============
Bench runs passing                    8 of 12         12 of 12
Coverage, lines                       not run         99.76%
Coverage, branches                    not run         98.97%
Mutants, all modules                  not run         29 of 30
Mutants, control logic                not run         19 of 20
Read path probes (make probes)        not run         12 runs pass
====================================  ==============  ==============

The probe overrun_once had assumed one OVERRUN count a cycle and failed on the
case of E-4. It now counts, pulse by pulse, the windows taken back in the last
six cycles, and its planted fault still fails it. The two surviving mutants
are the lost resets of sync_local and packer.bin, which the design review
holds to be equivalent. The bench's simulation time was 39.3 s in the full
run and 41.7 s in the design and bench run, against its 40 s, on a loaded
machine; the new cases add 0.44 s.

4 Not covered
=============

The case of E-5 depends on the exact cycle of the read pipeline.

5 Late rule after a restart and the core reset's entry
======================================================

Two more faults were seen at the ports with input that the interface
specification allows. Both are mended in the RTL of commit ce61495.

A front end may restart after some window slots of idle words at a window
number 32,768 or a few more above the last one it sent (interface
specification, section 3.2). Each chip adopts the new window by the two-group
rule and closes it, but bank_reader counted a close late when the closed window
minus the last started one, modulo 2^16, was zero or at least 2^15. The last
started window then stayed at the one before the restart, every close was late
(LATE +4 a window) and no window left for 32,768 windows. A close is now late
only when its window is one of the last two that the reader started. A restart
after a few idle window slots reaches the fault, so no long simulation is
needed.

The ready outputs of the register port are reg_clk registers, so a ready raised
at the reg_clk edge before the port sees the synchronised core reset lets one
transfer through at the next reg_clk edge. With the old RTL the core had then
been in reset for one or two core cycles. reset_sync now holds the core out of
reset for two more core cycles after the port stops, so the core enters reset
at the fourth rising core_clk edge after core_rst_n falls, and both leave reset
together. The response (SLVERR) and the ready timing are the same as before.
At the ports the fault shows only through out_valid, which the core reset
clears.

Run windows now ends with a restart at window 800e after window 000e and one
idle slot, and run chips with one at window 02f1 after window 82ee and three
idle slots. Three windows follow each restart, and the case fails unless all
three leave and LATE is unchanged. The first of them reads as no sample in
channels 0 to 3, which the reference model expects. Run resets gains four core
resets while a window leaves with out_ready high. A read or a write of SYNC is
presented in the cycle after a reg_clk edge, and core_rst_n falls in the same
cycle or one core cycle later. The port monitor fails any handshake that it
sees after such a reset has cleared out_valid. The access itself must end with
SLVERR, which both RTLs give.

The bench was built with Verilator 5.046 at -O1 from this tree, once with the
RTL of commit 3a9a379 (before the mends) and once with that of ce61495, and
each of the 12 runs was run with seed 1. On the old RTL exactly the three runs
below failed, with these first errors::

  windows  ERROR cycle 18962: restart at window 800e after 000e: 0 of 3 windows
           emitted
  chips    ERROR cycle 18064: restart at window 02f1 after 82ee: 0 of 3 windows
           emitted
  resets   ERROR cycle 5609: register port takes a transfer after the core
           reset has cleared out_valid

The other errors of the two restart runs were LATE up by 12 in the same case
and, at the end of the run, the three windows not emitted and the LATE
counter. Run resets failed once in each of its
four new cases (cycles 5609, 6507, 7405 and 8299) and nowhere else. On the
mended RTL every run passed. The times below are those of one run alone on
the scratch build, the best of three.

=======  ==============  ==============  ================  ============
Run      RTL of 3a9a379  RTL of ce61495  Cycles            Seconds
=======  ==============  ==============  ================  ============
windows  4 errors        pass            15,006 to 20,334  0.33 to 0.35
chips    4 errors        pass            12,256 to 19,426  0.20 to 0.41
resets   4 errors        pass            13,816 to 16,498  0.28 to 0.28
=======  ==============  ==============  ================  ============

Coverage, mutants and the sign-off command were not run on these cases in
this record. The bench checks out_valid low from the fourth cycle after
core_rst_n falls, which the interface specification, section 5.6, gives as
within five cycles.
