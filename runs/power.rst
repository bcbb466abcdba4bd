===========================
Power recovery, release 1.2
===========================

Release 1.1 used 47.25 mW on the sign-off workload (the bench run
``workload``, typical corner, 7.14 ns), of which the clock tree took
15.29 mW. Release 1.2 aims at 40.2 mW or less, 15% below, with the same
workload, constraints and targets. This record gives the breakdown of
release 1.1, the plan that follows from it, and each attempt.

1 Breakdown of release 1.1
==========================

The breakdown below is taken from the sign-off of run R9's database, its
per-instance power table and its activity file, by
``openroad -python scripts/power_breakdown.py``. A net's switching power is
booked to its driver, so a leaf buffer carries the charge of the register
clock pins on its net. A cell runs at the full rate when its output toggles
at the rate of its clock port.

The sign-off groups of R9 were the following.

=============  ========
Group          mW
=============  ========
Sequential     21.196
Clock          15.289
Combinational  7.395
Macro          3.370
Leakage        0.012
Total          47.251
=============  ========

The clock tree splits by stage as below.

================  =====  =========  =========  ======  ===================
Stage             Cells  Internal   Switching  Total   Of it at full rate
================  =====  =========  =========  ======  ===================
Root and trunk    6      0.058      0.133      0.192   0.192 (6 cells)
Junctions         29     0.304      0.504      0.808   0.808 (29)
Tap delay stages  137    0.370      0.135      0.505   0.505 (137)
Taps              31     0.324      0.497      0.821   0.821 (31)
Regions           98     1.010      1.252      2.263   2.263 (98)
Clock gates       486    1.383      0.201      1.584   0.357 (57)
Stand-ins         71     0.350      0.133      0.483   0.483 (71)
Branch buffers    557    1.681      1.259      2.941   2.328 (128)
Leaves            2207   3.216      2.080      5.297   4.230 (514)
SRAM clock taps   16     0.165      0.197      0.362   0.362 (16)
reg_clk chain     20     0.027      0.009      0.036   0.036 (20)
Clock tree        3658   8.887      6.400      15.289  12.384 (1107)
================  =====  =========  =========  ======  ===================

The 7,703 register clock pins take 1.222 mW of the tree's switching power.
The flip-flops themselves take 21.196 mW. The 804 flip-flops whose D, SCD and
Q never toggle spend 21.5 fJ a clock toggle, which puts 11.995 mW of the
flip-flops' internal power at their clock pins and 7.629 mW at their data
toggles.

By unit the power splits as below. Synthesised gates go to the unit that holds
most of the endpoints of their fanout cone.

===================  ==========  =============  ======  ======
Unit                 Sequential  Combinational  Macro   Total
===================  ==========  =============  ======  ======
Aligners             7.143       2.975          0       10.118
Deskew               8.412       1.091          0       9.503
Decoder              1.932       1.847          0       3.779
Packers              0.211       0.168          0       0.379
Other receiver       0.119       0.018          0       0.138
Reader               1.809       0.751          0       2.560
SRAM banks           1.384       0.537          3.370   5.291
Register file        0.166       0.008          0       0.174
Reset synchronizers  0.018       0              0       0.018
Clock tree           1.584       13.706         0       15.289
===================  ==========  =============  ======  ======

Most of the sequential power sits in two places. 1,591 flip-flops are clocked
at the full rate and take 12.14 mW, with 7.0 mW more in the leaves, branch
buffers and stand-ins that serve them. Among them, the aligners' SYNC search
counts (``match_count``, 320 flip-flops, 2.00 mW) and lock offsets
(``offset``, 64, 0.41 mW) hold still once the links are locked, which they
are for the whole workload (7,400 and 5,800 toggles a second). The second
place is the deskew buffers. Their 1,728 entry flip-flops are gated and
clocked in 3% of the cycles, yet take 4.74 mW, because each entry's D pin
follows the aligner's word register, which loads every cycle and toggles
6.2e7 times a second, and a toggle at the D pin of sg13g2_sdfrbpq_1 costs
about 40 fJ. That word register (192 flip-flops, named ``write_data`` after
synthesis) takes 1.87 mW itself.

2 Plan
======

Each lever is listed below with the saving that the breakdown gives it.
The flip-flop figures use 21.5 fJ a clock toggle and 40 fJ a D toggle, and
the tree figure uses the 4.4 uW a flip-flop that the full-rate leaves,
branch buffers and stand-ins cost in R9.

===  ===================================================  ==========  =========================================
No.  Lever                                                Estimate    Basis
===  ===================================================  ==========  =========================================
L1   Search counts and lock offset of each aligner        3.7 mW      384 flip-flops at 2.40 mW and their
     behind a clock gate whose enable is the search                   share of the free-running tree (1.7 mW),
     step (rtl/link_aligner.sv)                                       less 16 new gates at full rate
L2   Word register and word type of each aligner loaded   3.5 mW      192 flip-flops of 1.87 mW clocked in
     only with a word at the gearbox, behind a clock                  about 40% of the cycles, and the D
     gate (rtl/link_aligner.sv)                                       toggles of 1,728 entries halved
L3   Leaves sg13g2_buf_2 and branch buffers               1.3 mW      buf_2 and buf_4 spend about half the
     sg13g2_buf_4 (flow/clock_tree.tcl)                               internal energy of buf_4 and buf_8
L4   Taps balanced without delay stages                   0.5 mW      137 sg13g2_buf_2 at 0.505 mW
L5   Trunk on Metal4 and Metal5 at the wide rule          none        A wider wire has more capacitance, and
                                                                      the trunk nets switch 0.65 mW in all
L6   SRAM clock advance 0.7 to 0.9 ns                     none        Timing lever, no power
L7   Reset net as a buffered tree                         none        The reset toggles 32,000 times a second
===  ===================================================  ==========  =========================================

L1 and L2 add up to about 7.2 mW, which reaches the 7.05 mW that the target
asks for with little to spare. L3 and L4 add 1.8 mW more at a cost in the
tree's balance. The RTL levers come first because the clock tree keeps the
tree's structure, and the hand-off SDC of release 1.0 fixes the mean clock
arrival that the tree must land on (section 4). L5 to L7 are timing and
structure items of the README's open list and save no power.

3 Attempts
==========

Each attempt was judged at the clock tree stage with the workload's activity
on that stage's netlist, by ``scripts/power_estimate.sh``, which runs the
workload on the netlist of the database in Verilator, reads the activity into
OpenROAD with the placement estimate of the wires and reports power at the
typical corner. On R9's databases the estimate read 47.24 mW on the final
database with the sign-off parasitics and 46.89 mW on the clock tree stage,
against 47.25 mW at sign-off.

The attempts are listed below. Setup and skew are the flow's own figures at
global route, on the placement estimate of the clock tree stage's balance.

=======  ======================  =================  =========  =========  ============
Attempt  Change                  Power, tree stage  Setup, GR  Skew, GR   Sign-off
=======  ======================  =================  =========  =========  ============
R9       release 1.1             46.89 mW           +0.102 ns  0.452 ns   47.25 mW
A        L1 and L2               38.24 mW           +0.088 ns  0.383 ns   38.56 mW (D10)
B        L1, L2 and L3           36.15 mW           -0.124 ns  0.478 ns   not routed
=======  ======================  =================  =========  =========  ============

A met the target at the tree stage with 2 mW to spare, 8.65 mW below R9's
estimate. By group the estimate fell from 21.18 to 14.76 mW in the flip-flops
and from 15.27 to 13.29 mW in the clock tree. Of the tree, the leaves fell by
1.34 mW and the branch buffers by 0.63 mW, since 576 flip-flops left the
free-running branches. The gates grew from 486 to 499 cells, clones included,
and their power fell from 1.567 to 1.560 mW. After the repair stage the estimate read 38.55 mW.

B built the leaves from sg13g2_buf_2 and the branch buffers from sg13g2_buf_4,
on top of A. It saved 2.09 mW more at the tree stage, but its core_clk tree
came out 0.069 ns later and 0.095 ns wider at global route than A's, and setup
missed by 0.124 ns there where A had 0.088 ns to spare. A met the target
without it, so B was not routed, and the L3 figure stands as the estimate for
a later release. L4 was not tried, for the same reason.

4 Clock arrival
===============

The hand-off SDC of release 1.0 states the mean clock arrivals at the slow
corner, 3.053 ns for core_clk and 2.965 ns for reg_clk, and adds them to every
port delay. A's tree gave 2.951 ns and 2.920 ns after the repair stage, 0.1 ns
and 0.045 ns early, because 576 flip-flops had moved from the free-running
branches to gated ones, which changed the tree's groups. The new trim stage
(design specification, section 2.6) brings both means back on the hand-off's
figures after the repair stage.

The trim was tried on release 1.1's repaired database first, with targets
7 ps and 5 ps above its own means. The branch masters moved core_clk within
0.8 ps of the timer's figure in one routed trial. The first versions of the
stage missed in three ways, each of which the stage now avoids.

* A leaf of reg_clk grown to sg13g2_buf_8 was moved by the legalizer, and
  the mean missed the timer's figure by 10 ps. Masters no longer grow.
* The timer's trials of masters inside an incremental routing session left
  every net that they touched to be routed again, 321 clock nets in one
  trial, though the masters changed back. The trials now run before the
  session.
* sg13g2_buf_4 is the slowest pin stage and sg13g2_buf_2 a faster one, so
  stepping from buf_8 through buf_4 to buf_2 moved the mean down, not up. The
  timer now picks the stages' masters.

On A the stage did not converge. reg_clk reached its target within 0.3 ps
in two trials of different versions (2.96504 and 2.96533 ns against
2.965 ns), by a move of its root buffer and then leaf masters. core_clk did
not, because each routing of a trial also moved the long trunk nets of the
junction tree, on nets that the trial had not touched. Between two trials
whose only change was the master of the pin stages, the arrival at the top
junction's output moved with the stages (31 ps earlier, as the timer said),
and the arrivals two junctions further on came 0.126 ns later, which put the
mean 0.133 ns above the timer's figure. The trials on A gave the core_clk
means below, in ns, against the target of 3.053 ns. The versions differ in
how the pin stages were chosen (stepped through a fixed order, or picked by
the timer), in whether the coarse steps aimed 8 ps below the target from
above too, and in whether the root moved before the stages changed. The last
is the one committed.

=====  ===============  ===================  ==========  ==========
Trial  Stepped stage    Timer-picked stages  Aim below   Move first
=====  ===============  ===================  ==========  ==========
0      2.9514           2.9514               2.9514      2.9514
1      2.9022           2.9052               2.9052      2.9022
2      2.9391           3.0845               3.1046      3.0708
3      2.9243           3.0563               3.1939      3.1773
4      stopped          3.0481               stopped     stopped
=====  ===============  ===================  ==========  ==========

Each version was stopped once its course was clear, so the trim stage has
not yet ended on A, and the sign-off of section 5 judges A's repaired
database with the final stage taken straight after the repair stage. A next
attempt needs trunk nets that the trim's routing leaves alone, or the coarse
part of the trim at the clock tree stage, before the trunk is routed, with
only buffer masters after routing, whose trials stayed within 0.8 ps of the
timer.

5 Result
========

Build D10 is A's database with the final stage taken straight after the
repair stage, judged by ``signoff run signoff/rda_ctb.toml`` in this
checkout's build folder. The sign-off figures are given below against R9's.

==========================  =========  =========
Figure                      R9         D10
==========================  =========  =========
Workload power              47.25 mW   38.56 mW
Clock                       15.29 mW   13.32 mW
Sequential                  21.20 mW   14.76 mW
Combinational               7.40 mW    7.12 mW
Macro                       3.37 mW    3.37 mW
Setup, slow corner          +0.440 ns  +0.530 ns
Hold, fast corner           +0.039 ns  +0.045 ns
core_clk skew, slow corner  0.578 ns   0.481 ns
Clock slew, typical         63.7 ps    66.6 ps
==========================  =========  =========

The power goal of 40.2 mW is met with 1.64 mW to spare, and A's estimate at
the repair stage (38.55 mW) was within 0.02 mW of the sign-off. By unit the
aligners fell from 10.12 to 7.87 mW and the deskew buffers from 9.50 to
5.09 mW. Of the clock tree, the full-rate part fell from 12.38 to 9.92 mW,
the leaves from 5.30 to 3.99 mW and the branch buffers from 2.94 to 2.33 mW.

The sign-off of D10 ends in SIGNOFF FAIL on two groups. The rebuilt check
finds the three hand-off SDCs different from release 1.0's, since the mean
arrivals are those of section 4 before any trim. The record check finds the
power and the count of excepted endpoints (12,916 against 12,948) moved from
the record, as the RTL changes them. Every other group passes, the goals
included. Of the project's checks, check_cells, hold_share (0.24%),
clock_report at both corners, the scan shift simulation and the four-state
check pass, and check_floorplan fails on the south strip at 60.11% routed
against 60%. All of these are listed in signoff/pending. Release 1.2 is not
cut.

6 Build D11: trunk layers, south strip and the trim
===================================================

Build D11 is the flow of commit 441f1d8 in a scratch results folder of this
checkout at 8 threads, from synthesis on (its first global route stage ran
twice, with an aim that the stage no longer has). It differs from D10 in
three places, each taken for a cause that D10 showed.

* South strip. D10 placed the strip at 53.3% and routed it at 60.11%. A
  partial blockage of 90 holds global placement there to 90% of the placer's
  density; D11 placed it at 47.7% (design specification, section 3).
* Trunk layers. The trim trials on D10's repaired database changed buffer
  masters only and routed 272 nets again, yet core_clk_junction_1_net, which
  the trial had not touched, went from 0.170 pF and 765 ohm to 0.115 pF and
  542 ohm, and back in the next trial; the mean came 78 ps below and then
  140 ps above the timer's figure. The trunk lay 16.5% on Metal4 and Metal5
  (scripts/trunk_layers.py on D10's final database), the rest on Metal2 and
  Metal3 at the default width. The global router now holds the 35 trunk nets
  to Metal4 and Metal5: D11 had 96.2% of its 17.4 mm trunk there after
  detailed routing.
* Open check. With the trunk on the wide rule, the first repair round of D11
  left 15 trunk nets with a gap in their wire (core_clk_root_net lacked
  97 um of Metal4), which the extraction showed as a resistor network in two
  pieces and the timer as no wire delay: the mean core_clk arrival read
  2.556 ns against 2.762 ns on the routed database. Each detailed route of
  the repair and trim stages is now followed by scripts/spef_opens.py on the
  extraction, and the open nets are routed again.

With the trunk on the wide rule the tree is faster: D11's mean core_clk
arrival after routing was 2.762 ns, and 2.744 ns after the repair stage,
against 3.053 ns for the hand-off. Its three top buffers, which carry every
register, give coarse steps that keep the skew: on the routed database the
timer put sg13g2_buf_4 on the root at +85 ps, on the first repeater at
+137 ps, on the first junction at +163 ps, and two or three of them at +221
to +386 ps.

The trim stage (design specification, section 2.6) then gave the following,
from D11's 5_3_trim.txt; the timer's figure is that of the masters tried on
the previous trial's extraction, and the mean that of the trial's own
extraction.

==========  ======  ===========  =========  ================
Clock       Trial   Timer (ns)   Mean (ns)  Buffers changed
==========  ======  ===========  =========  ================
core_clk    0       \-           2.7438     0
core_clk    1       3.0530       3.0632     403
core_clk    2       3.0530       3.0706     518
core_clk    3       3.0472       3.0376     14
reg_clk     0       \-           2.8802     0
reg_clk     1       2.9650       2.9558     8
reg_clk     2       2.9650       2.9736     8
reg_clk     3       2.9650       2.9651     3
==========  ======  ===========  =========  ================

reg_clk ended within 0.12 ps of its target, and core_clk 15.4 ps early: each
trial that changed the masters of the trunk top (trials 1 to 3) missed the
timer by 10 to 18 ps, since the long nets of those buffers are routed anew,
and after the first trial the detailed router had left gaps in 8 trunk
nets, which the open check routed again. The fourth trial found no branch
buffer left to slow the tree. The hand-off SDCs of D11 therefore equal
release 1.0's in their reg_clk figures and differ in core_clk's by 15 ps
(3.038 against 3.053 ns); its LEF and pin tables are equal to release 1.0's.
The stage ran 41 minutes.

D11 was judged by ``signoff run signoff/rda_ctb.toml`` and the project's
checks. The figures against D10 and R9 are given below.

==========================  =========  =========  =========
Figure                      R9         D10        D11
==========================  =========  =========  =========
Workload power              47.25 mW   38.56 mW   37.12 mW
Clock                       15.29 mW   13.32 mW   11.90 mW
Sequential                  21.20 mW   14.76 mW   14.73 mW
Combinational               7.40 mW    7.12 mW    7.11 mW
Macro                       3.37 mW    3.37 mW    3.37 mW
Setup, slow corner          +0.440 ns  +0.530 ns  +0.474 ns
Hold, fast corner           +0.039 ns  +0.045 ns  -0.005 ns
core_clk skew, slow corner  0.578 ns   0.481 ns   0.477 ns
Clock slew, typical         63.7 ps    66.6 ps    66.9 ps
South strip, routed         \-         60.11%     52.91%
==========================  =========  =========  =========

The clock tree lost another 1.42 mW against D10, from the trunk on the wide
rule and the smaller branch and trunk buffers that the trim chose, though
the mean arrival rose from 2.951 to 3.038 ns. The sign-off of D11 fails on
the hand-off SDCs (core_clk's figures) and on hold at the fast corner on one
endpoint in each mode, banks[2].bank.write_data[44]_reg to the scan data
input of reader.skid1_beat[67]_reg at -0.005 ns: the trim's three trials changed
the masters of 403, 518 and 14 clock buffers after the repair stage had
fixed hold, and no stage repairs it again. The record check is open on the power and on the count of excepted
endpoints (12,952 against 12,948), which the RTL of release 1.2 changes.
Every other group passes, DRC, LVS and the goals included, and so do all the
project's checks (check_cells, hold_share 0.21%, clock_report at both
corners, check_floorplan, scan shift, the four-state check). Release 1.2 is
not cut. The next attempt takes the coarse trim before the repair stage, so
that the repair sees the final tree, and judges the branches' reach by what
is left.

7 Build D12: the trim in two steps
==================================

Build D12 takes the coarse part of the trim ahead of the repair stage, as
section 6 proposed, and looks for the cause of the trim's misses. It was
built in two folders from the same route: D12 proper, a clean clone of this
repository with an empty build folder, built by make to the routed database
at commit a96f3d2 and from there on at commit f3690ba (the stages up to
routing read no file that changed between the two); and a scratch results
folder of this checkout, whose stages up to routing equal D12's at every
fingerprint (scripts/fingerprint.py: floorplan, placement, clock tree,
global route and route all equal), on which the later stages were tried
first. Both ran at 8 threads, except the scratch folder's last repair and
trim stages (6 threads).

7.1 The trim in two steps
-------------------------

The coarse step (5_2_coarse) runs on the routed database and the fine step
(5_3_trim) on the repaired one (design specification, section 2.6). On the
routed database of D12 the branch and leaf masters alone reached 52 ps
(2.7623 to 2.8141 ns on the timer), so the first trial took the trunk top
(+248 ps on the timer) and 545 branch buffers. D12's coarse step gave the
following (5_2_coarse.txt).

==========  ======  ===========  =========  ================
Clock       Trial   Timer (ns)   Mean (ns)  Buffers changed
==========  ======  ===========  =========  ================
core_clk    0       \-           2.7623     0
core_clk    1       3.0489       3.0310     545
core_clk    2       3.0436       3.0452     383
core_clk    3       3.0452       3.0452     1
core_clk    4       3.0452       3.0452     0
reg_clk     0       \-           2.8724     0
reg_clk     1       2.9650       2.9500     11
reg_clk     2       2.9650       2.9742     8
reg_clk     3       2.9650       2.9695     3
reg_clk     4       2.9650       2.9684     4
==========  ======  ===========  =========  ================

core_clk's aim was 3.049 ns. The first trial, which changed the masters of
two trunk-top buffers, came out 17.9 ps under the timer; the second, with
branch buffers only, 1.6 ps over it. After it no branch buffer was left to
slow the tree, and no mix of the trunk top came nearer, so the step ended
3.8 ps short of its aim. reg_clk's trials missed the timer by -15 to
+9 ps, also in trials with three or four changes. The step ran 52 minutes.

7.2 Trunk nets taken apart by the detailed router
-------------------------------------------------

In the scratch folder's first coarse step (the same code without the
change of section 7.3), the open check after the first trial found 12 trunk
nets with a gap in their wire, none of which the trial had touched, and the
first repair round 8 more, core_clk_root_net among them. The repair stage
then moved the mean core_clk arrival from 3.0498 to 3.0014 ns (-48 ps)
without changing a clock cell. Three runs of the detailed router on D12's
routed database (a script outside the flow, 60 branch buffers to
sg13g2_buf_4 unless said otherwise, then the extraction and
scripts/spef_opens.py) show the cause.

==================================================  =====================
Run                                                 Trunk nets with a gap
==================================================  =====================
No change at all, detailed route only                17 of 35
60 branch buffers, trunk nets set dont_touch         17 of 35
60 branch buffers, trunk rule off the routed trunk   0
nets during the route, put back after it
==================================================  =====================

With no change at all, the router found 29 spacing faults on Metal4 and
Metal5 in the trunk it had itself routed, took the trunk wires apart to
mend them, and left 17 nets open. flow/reroute.tcl now takes the trunk rule
off every trunk net that has a wire for each detailed route of the repair
and trim stages, and puts it back after it; trunk nets without a wire, which
are to be routed anew, keep the rule. With the rule off, the router
rewires the trunk where it mends a fault, at the default width: in the run
above the extracted capacitance of two junction nets fell from 0.0525 to
0.0504 pF.

7.3 The repair stage with the rule off
--------------------------------------

With the rule off the trunk, no detailed route of D12 or of the scratch
folder left an open net, but the repair stage rewired the trunk far more.
On the scratch folder's coarse database (3.0498 ns core_clk, 2.9664 ns
reg_clk), the repair stage left the means at 3.1885 ns (+139 ps) and
3.0487 ns (+82 ps), with setup at +0.568 ns and hold at +0.049 ns at the
fast corner. Its first round's detailed route started from 2,976 shorts on
Metal4 and 2,341 on Metal5 (444 and 919 with the rule on). The fine step
could then no longer bring reg_clk back, since it leaves reg_clk's root
alone, and its branch buffers reached 3.0505 ns for core_clk after a
trunk-top change.

An attempt to hold the nets that the repair stage changes to Metal2 and
Metal3 in its incremental global route, so that their detailed routes keep
off the trunk, gave more shorts on Metal4 and Metal5 in the first round, and
was stopped; an incremental global route around each trim trial rerouted no
net and broke the next trial's guides (DRT-0218).

D12 itself, with the rule off in every detailed route from its coarse step
on, gave the same picture: its repair stage ended after one round (setup
+0.483 ns, hold +0.016 ns at the fast corner, 206 buffers added, 14.7 min)
and moved the means from 3.0452 to 3.1913 ns (+146 ps) for core_clk and
from 2.9684 to 3.0060 ns (+37.6 ps) for reg_clk. Its fine step was stopped
after its first plan, since the scratch folder had shown where it ends.

The scratch folder's fine step (D12s below: its coarse database is that of
the scratch folder's first coarse step, which the same code as D12's gave
before the rule came off, and its repair and fine steps ran with the rule
off) gave the following (5_3_trim.txt).

==========  ======  ===========  =========  ================
Clock       Trial   Timer (ns)   Mean (ns)  Buffers changed
==========  ======  ===========  =========  ================
core_clk    0       \-           3.1885     0
core_clk    1       3.0505       3.0266     165
core_clk    2       3.0267       3.0180     1
core_clk    3       3.0423       3.0494     2
core_clk    4       3.0494       3.0434     0
core_clk    5       3.0434       3.0434     0
reg_clk     0       \-           3.0487     0
reg_clk     1       2.9736       2.9953     26
reg_clk     2       2.9891       2.9883     1
reg_clk     3       2.9878       2.9909     1
reg_clk     4       2.9906       2.9883     1
reg_clk     5       2.9878       2.9909     1
==========  ======  ===========  =========  ================

The first trial, with a trunk-top change, came out 24 ps under the timer;
in the fourth, which changed no core_clk buffer, the mean core_clk arrival
still moved by -6 ps, since the detailed route of two reg_clk nets rewired
trunk wires. reg_clk, whose root the fine step leaves alone, could not come
below 2.988 ns. Hold at the fast corner stayed at +0.025 to +0.028 ns
through the trials: the guard kept 37 capture and 48 launch cells above 8
hold-critical endpoints after the first trial. The SRAM clock advance at the
slow corner was 1.069 to 1.323 ns (5_3_trim_sram_clock.txt).

D12s was judged by ``signoff run signoff/rda_ctb.toml`` and the project's
checks. Its figures against D11 are given below.

==========================  =========  =========
Figure                      D11        D12s
==========================  =========  =========
Workload power              37.12 mW   37.14 mW
Clock                       11.90 mW   11.93 mW
Sequential                  14.73 mW   14.74 mW
Combinational               7.11 mW    7.11 mW
Macro                       3.37 mW    3.37 mW
Setup, slow corner          +0.474 ns  +0.532 ns
Hold, fast corner           -0.005 ns  +0.028 ns
core_clk skew, slow corner  0.477 ns   0.501 ns
Clock slew, typical         66.9 ps    83.9 ps
Port skew                   0.194 ns   0.171 ns
Mean arrival, core_clk      3.038 ns   3.043 ns
Mean arrival, reg_clk       2.965 ns   2.991 ns
Hold buffers                0.21%      0.24%
South strip, routed         52.91%     52.94%
==========================  =========  =========

The sign-off of D12s ends in SIGNOFF FAIL on the hand-off SDCs (both
clocks' mean arrivals, 10 and 26 ps off) and, under slack, only on the
three pending rows of D11's hold miss, which no longer fails: hold passes
in every mode and corner. The record check is open on the power and the
count of excepted endpoints (12,952). Every other group passes, DRC, LVS,
equivalence, gate-level simulation, the bench, coverage, mutants and the
power goal included, and so do the project's checks (check_cells,
hold_share 0.24%, clock_report at both corners, check_floorplan, the scan
shift simulation and the four-state check). The clock slew rose from 66.9
to 83.9 ps, which fits trunk wires rewired at the default width. views/
takes D12s's timing models. Release 1.2 is not cut.

7.4 What limits the trim
------------------------

Every detailed route on a routed database changes trunk wires, with the rule
on by taking them apart and with it off by rewiring them, and the repair
stage's detailed routes, which touch about a thousand nets, move the mean
arrivals by tens of ps. A trim that ends on the hand-off's figure to 0.4 ps
therefore needs a last step whose detailed route leaves the trunk alone,
and knobs fine enough to correct whatever the repair stage left: the trunk
top's steps are 27 to 85 ps apart, and the branch buffers, which move the
mean in steps of 0.05 to 0.2 ps, reach about 52 ps in all and only upward
once spent. The next attempt holds the trunk nets' wires fixed during the
repair and trim stages' detailed routes (as special wiring, which the router
routes around), and adds the second level of junctions to the trunk-top
knob.

8 Build D13: the mended RTL, fixed clock wiring and trunk levels
================================================================

Build D13 is the RTL of release 1.2 with the four mends of design review E-2
to E-5 (commit f782bee), built by make from synthesis to the routed database
at 8 threads in this checkout's build folder. Its routed database gave
setup +0.465 ns and hold -0.038 ns (repaired later) with no router marker;
the mean arrivals were 2.834 ns for core_clk and 2.969 ns for reg_clk. The
coarse trim was tried on it three times, each from the routed database.

8.1 Clock nets held as fixed wiring
-----------------------------------

The detailed router keeps a net whose wire is encoded FIXED and routes
around it. A script outside the flow wrote every clock net's wire again with
that wire type, shape for shape, and back (the Tcl binding of the wire
decoder has no getRect, so patch rectangles were read from the wire's data
words). On the routed database of a clean build of commit 76891ee the round
trip over all 3,738 clock nets gave encodings equal to the original.

======================================================  ====================
Run on that routed database                             Result
======================================================  ====================
No change, 35 trunk nets fixed, detailed route          0 of 35 trunk nets
                                                        changed, no marker
40 leaves to sg13g2_buf_2 and their 50 nets' wires      0 trunk nets changed,
destroyed, 3,663 clock nets fixed (wire box clear of    0 markers after 4
the changed cells)                                      iterations
======================================================  ====================

In the flow, the first coarse trial of D13 with every routed clock net fixed
(1,377 buffers re-mastered, 1,863 nets without wires) kept 32 markers, 29 of
them Metal2 shorts between fixed and rerouted clock nets at re-mastered
buffers, so a clock net was then held only where its wire's box cleared
every changed cell by 1 um. With that rule the first trial routed clean.
The second trial, however, left 19 clock nets without a wire and no marker,
and an earlier run of the same code had measured a reg_clk mean of
2.8158 ns in its third trial against the timer's 2.9650 ns, because 18
reg_clk and leaf nets had no wire and hence no parasitics. The router keeps
a net's fixed state from one call to the next within a session: nets held in
one trial and destroyed in the next were never routed, and a second route
with nothing held left 2,327 nets, those held in its own first attempt,
without a wire, which stopped the stage. Holding wires fixed therefore
serves only the first detailed route of a session, and the flow is back to
the rule of section 7.2 (commit 12b0d39).

8.2 Trunk levels in the coarse mix
----------------------------------

The trunk top alone left D13's first coarse step 17.6 ps above its aim
(3.0666 ns against 3.0490 ns in the second trial), with no branch buffer
left to bring it down. With the junctions and edge repeaters of the three
fan-out levels below the first junction in the mix (commit faf84c9), the
mix reached 3.0326 to 3.0347 ns on the timer toward its aim of 3.0340 ns,
and the first trial came out at 3.0543 ns, 5.3 ps above the timer's
3.0490 ns; reg_clk came out at 2.9576 ns against the timer's 2.9650 ns.
The later trials of that run are void, since they were measured with nets
unrouted (section 8.1).

8.3 The trim with the rule of section 7.2
-----------------------------------------

A copy of D13's build folder at the routed database was built on with the
flow of commit 12b0d39 at 6 threads, with the trim (trunk levels in the
coarse mix, trunk rule off the routed trunk during each detailed route).

==================  ============  ============  ===========  ============
Clock               Routed        Coarse step   Repair       Aim, fine
==================  ============  ============  ===========  ============
core_clk            2.8344 ns     3.0493 ns     3.1482 ns    3.053 ns
reg_clk             2.9689 ns     2.9756 ns     2.9779 ns    2.965 ns
==================  ============  ============  ===========  ============

The coarse step's four trials ended 0.3 ps from core_clk's aim of
3.049 ns and 10.6 ps above reg_clk's target. The repair stage (two rounds,
311 buffers added, setup +0.498 ns, hold +0.048 ns at the fast corner) then
moved core_clk by +99 ps without changing a clock cell, as on D12. Its fine
step planned 1,878 buffer changes for a timer mean of 3.1118 ns in its first
trial, still 59 ps above the target. The build had not reached the final
stage when D13's sign-off was committed, and it is not used.

8.4 Sign-off of D13
-------------------

D13 itself was built without the trim (``make final views TRIM_TRIALS=0``).
Its routed database read 2.834 ns for core_clk and 2.969 ns for reg_clk,
and the repair stage moved core_clk to 2.902 ns (+68 ps) without changing a
clock cell; the hand-off SDC gives 2.902 and 2.969 ns. The repair stage took
setup from +0.070 to +0.342 ns and fast hold
from -0.030 to +0.050 ns in two rounds (199 buffers, 40 pin buffers, no
endpoint chain).

==========================  =========  =========
Figure                      D12s       D13
==========================  =========  =========
Workload power              37.14 mW   38.02 mW
Clock tree power            11.93 mW   13.11 mW
Setup, slow corner          +0.532 ns  +0.342 ns
Hold, fast corner           +0.028 ns  +0.050 ns
core_clk skew, slow corner  0.501 ns   0.546 ns
Clock slew, typical         83.9 ps    60.3 ps
Port skew                   0.171 ns   0.209 ns
Mean arrival, core_clk      3.043 ns   2.902 ns
Mean arrival, reg_clk       2.991 ns   2.969 ns
Hold buffers                0.24%      0.22%
South strip, routed         52.94%     52.85%
==========================  =========  =========

The clock tree of D13 takes 1.18 mW more than D12s's, since no buffer was
made smaller by the trim. The sign-off ended in SIGNOFF FAIL on the hand-off
views (the timing models then in views/ were D12s's, and the three SDCs) and
on the record check (power, excepted endpoints and setup slack). views/ took
D13's timing models, and signoff/pending lists the other six rows.
