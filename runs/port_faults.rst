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

The late rule counts every close late after a front end jumps 32,768 or more
windows ahead, and can count LATE for a dropped window that never started. A
scratch simulation with the jump compressed to 40,000 windows emitted three of
five windows with LATE at 8. A faithful case needs about 33,000 windows of
simulation, so the bench has none. The case of E-5 depends on the exact cycle
of the read pipeline.
