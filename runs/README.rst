=========
Run table
=========

Every run that decided something is listed below, with its record. Timing is
at the slow corner for setup and at the fast corner for hold, with the
specification's derates and uncertainties. Area is the standard-cell area
without the macros (566,799 um2).

=====  ==========  ========  ========  ========  ========  =====  ==========  ===========================
Run    Stage       WNS (ns)  TNS (ns)  Hold      Overflow  DRC    Area (um2)  Record
=====  ==========  ========  ========  ========  ========  =====  ==========  ===========================
P1     placement   -8.92     -3793     not run   not run   \-     \-          placement.rst
P2     placement   -0.73     -2.5      not run   not run   \-     \-          placement.rst
P3     placement   +0.041    0         not run   \-        \-     900,307     placement.rst
G3     global rte  -0.60     -17.8     not run   0         \-     900,307     placement.rst
P4     placement   +0.040    0         not run   not run   \-     776,786     placement.rst
R1     sign-off    -1.249    -12.91    -0.373    0         0      882,094     first_pass.rst
R2     sign-off    -0.946    -6.789    -0.089    0         0      886,723     second_pass.rst
P5     placement   +0.027    0         not run   not run   \-     777,848     closure.rst
G5     global rte  +0.091    0         -0.048    0         \-     \-          closure.rst
R3     sign-off    +0.255    0         +0.032    0         0      864,558     closure.rst
R4     sign-off    +0.275    0         +0.023    0         0      869,083     closure.rst
D6     ECO         +0.356    0         +0.043    0         \-     852,612     clock_tree.rst
R6     sign-off    +0.457    0         +0.048    0         0      853,216     clock_tree.rst
R6b    sign-off    +0.457    0         +0.048    0         0      853,216     clock_tree.rst
D7     ECO         +0.496    0         +0.040    0         \-     853,684     reproducibility.rst
D8     ECO         +0.496    0         +0.040    0         \-     853,684     reproducibility.rst
R7     sign-off    +0.496    0         +0.040    0         0      853,684     reproducibility.rst
R8     sign-off    +0.496    0         +0.040    0         0      853,684     reproducibility.rst
E1     ECO 1.1     +0.440    0         +0.039    0         0      853,797     eco.rst
D9     ECO 1.1     +0.760    0         +0.032    0         \-     853,797     reproducibility.rst
R9     sign-off    +0.440    0         +0.039    0         0      853,797     eco.rst
A      global rte  +0.088    0         +0.031    0         \-     \-          power.rst
B      global rte  -0.124    -0.211    +0.030    0         \-     \-          power.rst
D10    sign-off    +0.530    0         +0.045    0         0      856,540     power.rst
D11    sign-off    +0.474    0         -0.005    0         0      848,784     power.rst
D12    repair      +0.483    0         +0.016    0         \-     \-          power.rst
D12s   sign-off    +0.532    0         +0.028    0         0      848,858     power.rst
D13    sign-off    +0.342    0         +0.050    0         0      853,784     power.rst
D14    sign-off    +0.326    0         +0.051    0         0      860,751     port_faults.rst
D15    sign-off    +0.443    0         -0.004    0         0      875,470     antenna.rst
D16    global rte  +0.117    0         +0.032    0         \-     \-          antenna.rst
D16    repair r1   +0.317    0         +0.027    \-        \-     \-          antenna.rst
=====  ==========  ========  ========  ========  ========  =====  ==========  ===========================

Hold is not judged before the clock tree, because the clocks are still ideal.
The record yosys_read.rst covers the fix that made the mutant check and the
synthesised netlists agree with the RTL. The record port_faults.rst
covers the bench runs of the four faults at the ports that release 1.2 mends.

P5, G5 and R3 are stages of one build, ``make signoff SIGNOFF_FLAGS=--record``
on a clean clone of commit ad822a3. The map rda_ctb_congestion.png is drawn
from G5 by ``make runs-congestion``. R4 is the same build continued from its
ECO stage at commit 6d851c0 (closure.rst, section 2.6).

D6 is ``make final views`` on a clean clone of commit 8e12847, whose views
were committed ahead of R6 (7ce2d02). Its ECO figures are the stage's own, on
its extraction. R6 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone
of 7ce2d02 with an empty build folder, run once and not resumed. R6b is the
same command on a clean clone of commit 3a5705e, which holds R6's views, with
a copy of R6's build folder: it streamed the GDS and built the views again
from R6's final database (the built models equal R6's), and ran the sign-off
and the project's checks. R6 failed [[rebuilt]] only, since D6's models
differ from R6's; R6b gave SIGNOFF PASS with 30 checks and passed every
project check. The
record clock_tree.rst gives the clock tree redesign, its trials C0 to C5 and
the before-and-after figures.

D7 and D8 are ``make final views fingerprints`` on two clean clones of commit
ed4758c, each with an empty build folder, run side by side. Their databases
are equal at every stage, and so are their views (reproducibility.rst). D7's
views were committed in ef57497. R7 is ``make signoff
SIGNOFF_FLAGS="--release --record"`` on a clean clone of ef57497 with an
empty build folder. Its flow and views ran through, and then the command
stopped on its flags (SIGNOFF ERROR: a release compares its figures with the
record, which is written in a run of its own). The sign-off then ran with
``--record`` alone on R7's build (SIGNOFF PASS, 30 checks), the project's
checks passed on it, and its record was committed in 3c25347. R8, the release
run, is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of 3c25347
with an empty build folder, run once and not resumed: SIGNOFF PASS with the
release bars, and every check of the project passes. R7 and R8 built the same
databases as D7 and D8.

E1 is the functional ECO of release 1.1 (runs/eco.rst) on the build folder
of this checkout, whose release 1.0 databases are a copy of R8's, built by
``make eco-final eco-views`` and judged by ``signoff run
signoff/rda_ctb_eco.toml``. Its overflow is that of the incremental global
route of the 49 nets that it routed again. A first sign-off of E1 ran the
bench of release 1.0 and failed the bench, coverage, mutants and gate-level
runs on the K_OVR case of run backpressure, which the fix changes (design
specification, section 6.2), and [frozen] on the six removed gates. With the
bench of eco/tests.patch and the removed gates listed, the sign-off was run
with ``--record`` and wrote runs/signoff.csv's rows for rda_ctb_eco.

D9 and R9 are two builds of commit 007b0b1, which holds E1's record, each
on a clean clone with an empty build folder, run side by side and not
resumed. D9 is ``make final views fingerprints eco-final eco-views
eco-fingerprints``, and its figures are those of the flow's own final report
of the ECO. R9, the release run of 1.1, is ``make signoff
SIGNOFF_FLAGS=--release``. It rebuilt release 1.0 and signed it off (SIGNOFF
PASS rda_ctb, 31 checks, the record of R7 included), ran the project's
checks on it, built the ECO and signed it off (SIGNOFF PASS rda_ctb_eco, 31
checks, [frozen] and E1's record included), and ran the project's checks on
the ECO's database. Both builds gave the databases of R8 for release 1.0 and
of E1 for the ECO, equal in bytes (reproducibility.rst, section 5).

A and B are the power attempts of release 1.2 (power.rst), built by ``make
groute`` in this checkout's build folder and in a scratch worktree, and judged
at global route by the flow's own reports and at the clock tree stage by
``scripts/power_estimate.sh``. D10 is A continued by ``make route eco`` and
the final stage straight after the repair stage, with its views, judged by
``signoff run signoff/rda_ctb.toml`` (SIGNOFF FAIL on the hand-off SDCs and
the record, both in signoff/pending) and the project's checks. Its hold is
that of the sign-off at the fast corner, and its build was not repeated.

D11 is the flow of commit 441f1d8 (trunk held to Metal4 and Metal5, the
open check, the trim stage in the final chain, the south strip blockage) run
by ``make`` with FLOW_RESULTS and FLOW_WORK set to a scratch folder of this
checkout's build folder, from synthesis to the views, at 8 threads. Its
global route, repair and trim stages ran more than once while the flow was
changed; the databases that it ends with are those of the commit's scripts.
It was judged by ``signoff run signoff/rda_ctb.toml`` with build/rda_ctb
linked to that folder (SIGNOFF FAIL on the hand-off SDCs and one hold
endpoint at the fast corner, open on the record, all in signoff/pending) and
by the project's checks, which all pass. Its hold is that of the sign-off at
the fast corner, and its build was not repeated.

D12 is a clean clone of this repository with an empty build folder, built by
``make route`` at commit a96f3d2 and continued by ``make final`` at commit
f3690ba (with make's -o for the global route and route databases, whose
stage inputs did not change between the two) through the coarse trim step
and the repair stage, at 8 threads. Its fine trim step was stopped after its
first plan. Its figures are the repair stage's own, on its extraction.
D12s is a scratch results folder of this checkout whose stages up to routing
equal D12's (scripts/fingerprint.py on both), whose coarse database is the
last trial database of a coarse step of commit 0650e97's code (that run
stopped on an edit of its script before it wrote the stage's database), and
whose repair, fine trim, final and view stages ran with f3690ba's scripts
(the repair and trim stages at 6 threads). It was judged by ``signoff run
signoff/rda_ctb.toml`` with build/rda_ctb linked to that folder and by the
project's checks (runs/power.rst, section 7). Neither build was repeated.

The picture rda_ctb_layout.png is generated from D12s's final database by the
command of ``make runs-picture`` (scripts/layout_picture.py, then a resize). Release
1.1's picture, from R9's ECO database, is in commit 007b0b1.
runs/signoff.csv holds the main figures of R7 for rda_ctb and of E1 for
rda_ctb_eco, written by their ``--record`` runs, which R8's and R9's release
bars compared within 2%.

The wall time of each stage of R8 is given below, from its
logs/stage_times.txt, on this machine's 15 cores with the flow at 8 threads.
It serves to plan work within a session. A CI run shared the machine with R8
until the start of detailed routing, and lighter work after that. R8's
``make signoff`` took 75 min in all.

==========================  ==========
Stage                       Wall time
==========================  ==========
Synthesis                   38 s
Floorplan                   6 s
Placement                   130 s
Clock tree                  151 s
Global route                167 s
Detailed route              1,033 s
ECO                         1,580 s
Final, GDS, picture         79 s
Views                       101 s
Flow, synthesis to views    55 min
Sign-off (signoff run)      19 min
Project checks              2 min
==========================  ==========

The wall time of each stage of R9 after release 1.0's flow, sign-off and
checks is given below, from build/rda_ctb_eco/logs/stage_times.txt and the
make log. D9 shared the machine with R9 until D9's end.

============================  ==========
Stage of the ECO (R9)         Wall time
============================  ==========
Synthesis of the patched RTL  53 s
Register compare and patch    8 s
ECO stage                     315 s
Final, GDS, proof, picture    134 s
Views                         123 s
ECO sign-off                  25 min
Project checks                2 min
R9 in all                     140 min
============================  ==========

D13 is the RTL of release 1.2 with the four mends of the port faults (commit
f782bee), built in this checkout's build folder at 8 threads: from
synthesis to the routed database at commit f782bee, and from there with
``make final views TRIM_TRIALS=0`` at commit 12b0d39, that is without the
clock arrival trim (runs/power.rst, section 8). The stages up to routing
read no file that changed between the two commits. It was judged by
``signoff run signoff/rda_ctb.toml -j 9``, which ended in SIGNOFF FAIL on the
hand-off views and on three figures of the record check. The project's
checks passed (check_cells, hold_share 0.22%, clock_report at both corners,
check_floorplan, the scan shift simulation, the four-state check and
``make hold-share-faults``). views/ then took D13's timing models, and
signoff/pending lists the six rows that remained. A second run of the
command on the same results with them ended in SIGNOFF OPEN (29 groups
pass, rebuilt and record open on pending rows only).

D14 is the RTL of commit ce61495, which adds the mends of design review E-6
and E-7 to D13's, built from synthesis in this checkout's build folder with
``make final views TRIM_TRIALS=0 FLOW_THREADS=8``, that is without the trim.
A first run of ``signoff run signoff/rda_ctb.toml -j 9`` passed 29 groups
and failed the hand-off views (the timing models, then taken into views/,
and the three SDCs, whose mean clock arrivals were 2.825 and 2.816 ns); the
record check was open on its three pending rows. A second run of the
command on the same results at commit c11c36c, with D14's timing models in
views/ and the bench's cases for the two mutants that the first run left
alive, ended in SIGNOFF OPEN (29 groups pass, rebuilt and record open on
pending rows only; mutants 29 of 30 and 20 of 20). The
project's checks passed (check_cells, hold_share 0.21%, clock_report at both
corners, check_floorplan and the scan shift simulation on the final
database, and the four-state check on the RTL).

D15 is D14's RTL with the antenna diodes at the SRAMs (runs/antenna.rst),
built from synthesis in this checkout's build folder with
``make final views TRIM_TRIALS=0 FLOW_THREADS=8`` at commit 212fa3e, its
timing models copied into views/ by ``make views-copy``, and judged by
``signoff run signoff/rda_ctb.toml -j 11``, whose drc check now runs the
strict antenna deck as an own deck. The WNS is the repair stage's own
figure on its last extraction; hold is sign-off's fast corner (-0.031 ns at
the slow corner). The strict deck finds no marker on D15's GDS, and the run
ends in SIGNOFF FAIL on electrical, slack, clocks and record (runs/antenna.rst,
section 5). On D15's final database check_cells, hold_share (0.22%) and
check_floorplan pass, ``make macro-diodes`` fails on four pins, and
clock_report fails at the slow corner (core_clk skew 0.837 ns against 0.80 ns)
and passes at the fast one; the scan shift simulation and the four-state
check were not run on D15.

D16 is D15's RTL with the SRAM inputs' diodes reserved before global
placement (runs/antenna.rst, sections 6 and 7), built with
``make final TRIM_TRIALS=0 FLOW_THREADS=8`` at commit ff5a5c2, its repair
stage at commit 40d37e8. Its figures are the global route stage's own and
the repair stage's own extraction after its first round; the layout was not
finished and not judged by sign-off.

