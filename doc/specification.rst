============================
rda_ctb design specification
============================

1 Design
========

rda_ctb is the input stage of the TPC readout concentrator for one 128-pad row
segment. It takes 16 links from four front-end chips, aligns each link to its
word boundary, lines up the four links of each chip, decodes the packet headers
and writes one 32-sample window of each chip into a pair of 256x48 SRAM banks
used as a ping-pong buffer. A reader emits each time bin of a window as a
128-sample vector on an 80-bit valid/ready port, and an AXI4-Lite register port
at half the core clock gives access to enables, SYNC, status and counters. The
block is one flat hardened level in IHP SG13G2 at 140 MHz, built from the
approved cell list, with eight SRAM macros and an L-shaped outline.

At DESKEW_DEPTH 9 the synthesised netlist holds 36,179 standard cells after
scan replacement, 7,703 of them scan flip-flops, against the 31,000 cells of
the plan (placement P5, commit 7e0cd94). Section 6.3 gives the reason for the
difference and for the depth.

The RTL is frozen at the state that the first full pass (run R1) was built
from. A later RTL change needs a reason from a report, a review finding or a
failing test, and its commit names that reason. One such change has been made
since the freeze. The bank select missed setup by 0.946 ns on the read bus in
run R2, so each bank now loads zero when it is not read, and the reader takes
the OR of the banks instead of selecting one (section 4.2).

Everything seen at the ports and registers is given in the interface
specification. This document gives the units, the internal timing, the
floorplan, the clocking and the budgets.

2 Clocks and resets
===================

2.1 Clocks
----------

core_clk clocks all units except axil_regfile, which runs on reg_clk and holds
only the AXI channel state and its read data. reg_clk is core_clk divided by two
outside the block, and every rising edge of reg_clk falls on a rising edge of
core_clk. The clocks are constrained as follows.

========  ==============  ========  ================  ================
Clock     Modes           Period    Setup             Hold
                                    uncertainty       uncertainty
========  ==============  ========  ================  ================
core_clk  func, capture   7.14 ns   0.20 ns           0.05 ns
reg_clk   func, capture   14.28 ns  0.40 ns           0.05 ns
core_clk  shift           40 ns     0.20 ns           0.05 ns
reg_clk   shift           40 ns     0.40 ns           0.05 ns
========  ==============  ========  ================  ================

Both clocks are created on their ports with the same waveform origin, so
the timer relates them and times each path between the domains over the
closest pair of edges, one core_clk period (7.14 ns). These paths have no
synchroniser and no timing exception.

A register write reaches core_config as wr_strobe with wr_addr and wr_data,
all driven by reg_clk flip-flops for one reg_clk cycle, so core_config sees the
write in two successive core cycles and acts in both. Every write action is
idempotent (a second counter clear or a second store of the same value changes
nothing), so no toggle or handshake crosses the domains and a reset on one side
cannot create a false event on the other. In the other direction core_config
registers rd_data on core_clk from the counter read multiplexer, and
axil_regfile samples it on its next edge.

2.2 Resets
----------

Each domain has a reset_sync, a two-stage synchroniser clocked by the domain
clock. core_rst_n and reg_rst_n are both synchronised at assertion and at
release, and the synchronised reset drives the reset pins of the domain. In the
core domain the synchroniser output (core_lead_n) goes to axil_regfile, and the
core's own reset (core_reset_n) asserts two core cycles after it, through two
more flip-flops, and releases with it. A reset
flip-flop therefore changes only on a clock edge of its domain, and recovery and
removal are timed as ordinary paths. Asynchronous assertion is not used because
a core register that changes between clock edges could be caught half-changed
by the register domain. Section 7.3 gives the scan_mode bypass of the
synchronisers.

A reset of one domain alone acts as follows.

==========  ===========================================  ==========================
Reset       Returns to reset state                       Left unchanged
==========  ===========================================  ==========================
core_rst_n  Aligners, deskew buffers, decoders, window   AXI state of axil_regfile
            numbers, packers, bank ownership, reader,
            counters and configuration (every link and
            chip enabled, default SYNC)
reg_rst_n   AXI handshakes, read data and write strobe   Data path, configuration
            of axil_regfile                              and counters
==========  ===========================================  ==========================

No port accepts a transfer while the logic behind it is in reset. axil_regfile
holds s_axi_awready, s_axi_wready and s_axi_arready low during a register reset
and while core_reset_lead (the inverse of core_lead_n) is high, and an access
taken before a core reset that has not completed when the reset begins ends
with SLVERR. The ready outputs are reg_clk registers, and the port budget of
7.1 ns leaves no time for a ready that falls at the core_clk edge between two
reg_clk edges. A ready raised at the reg_clk edge before core_reset_lead is
sampled high therefore stays high for one more reg_clk cycle and can let one
transfer through. The core enters reset at the fourth core_clk edge after
core_rst_n falls, which is at or after the reg_clk edge that takes that
transfer, so the transfer finds the core out of reset. out_valid falls within
five cycles of a core reset and stays low until the release. The links
cannot be held off, so words that arrive during a core reset are discarded, and
packets are taken again once a link has locked after the release.

A reg_rst_n assertion takes effect on a reg_clk edge, which is also where a
write strobe begins or ends, so a strobe is never cut short. A core reset during a
strobe may or may not keep the write, which the interface specification allows
in section 5.1.

The minimum low times of the interface specification, section 5.6, are four
cycles of each reset's own clock, with both clocks running. The first
synchroniser stage sees such a pulse low at three edges or more, so
core_lead_n is low for at least three cycles and the core's reset for at least
one. Only one input of the OR that forms the core's reset changes at an edge,
so it does not glitch (a pulse of two cycles or less could). One cycle clears
all reset flip-flops, and the stages whose data flip-flops have no reset are
emptied by their reset valid flags, pointers and bank ownership. Three core
cycles always contain a reg_clk edge, so axil_regfile sees core_reset_lead at
least once and closes the access in progress.

2.3 Clock gating
----------------

Every register group of eight or more bits that has an enable is clocked
through clock_gate, a wrapper of sg13g2_slgcp_1. The gated groups are the
deskew buffer entries, the aligner of a disabled link, the read capture
registers, the packer word register and the counters, one gate for each group
of counters. The test enable (SCE) of each gate is driven by scan_en, so all
flip-flops are clocked during shift. The gate enables are timed as register
inputs, and their short paths are among the fast-corner hold repairs of
section 8.5.

Release 1.2 adds two gates to each aligner, both fed from the core clock, since
the tree builder takes one gate on a branch and no gate behind another. The
search gate clocks the ten SYNC match counts and the lock offset while the link
searches or a count is not yet back to zero. Once a link has locked, those 24
flip-flops hold still. The word gate clocks the word register and its type
only in a cycle with a word at the gearbox (select_valid, locked and the
link's enable). Between words the register then holds its value, so the D pins
of the nine deskew entries behind it see no toggles. Both registers are
qualified by word_valid downstream, and both enables include the link's
enable, so they stop with the link's own gate. The savings are given in the
run record "Power recovery, release 1.2", sections 2 and 3.

2.4 SRAM clock advance
----------------------

The clock pins of the eight SRAMs are clocked about 0.8 ns (slow corner) ahead
of the register sinks. The flow builds the register tree without the SRAM clock
pins and then gives each pin a buffer of its own (sg13g2_buf_8), fed from the
trunk net whose arrival comes nearest 0.8 ns ahead of the mean register
arrival. The buffer stands beside the trunk net's driver and drives the long
wire to the pin. The taps are balanced after that (section 2.5), which adds
delay to the registers only, so the advance comes out larger than its
target, 0.85 to 1.25 ns at the slow corner in run R6. The advance is set
by the macro figures below, taken from the Liberty views of
RM_IHPSG13_1P_256x48_c2_bm_bist.

==========================  ==============  ===========
Figure                      Slow corner     Fast corner
==========================  ==============  ===========
A_DOUT valid after A_CLK    5.2 to 5.6 ns   1.9 ns
Hold on A_ADDR              0.85 ns         0.34 ns
Hold on A_DIN and A_BM      1.08 ns         0.42 ns
==========================  ==============  ===========

Without the advance a read would leave only 1.5 to 1.9 ns of the period for
the wire to the capture register, its setup, the uncertainty and the derate.
The advance adds to that. On a write, address, data and mask come from
registers on the later tree, so the advance adds to their hold margin. At
0.8 ns the 1.08 ns hold of A_DIN at the slow corner leaves about 0.3 ns,
which the launching register's clock-to-output covers, and a larger advance
leaves more. The write path gives up the advance in setup, which the small
setup requirement of these pins leaves room for. The advance shrinks with the tree delay at the fast corner, and what hold
remains there is repaired with buffers (section 8.5).

2.5 Clock tree
--------------

Both clocks are built by the flow's own tree builder (flow/clock_tree.tcl)
from the placed registers upward, so that every register of core_clk sees the
same sequence of stages. The stages, from the register to the port, are given
below. A group is split at the median of its wider side until it fits both
its fanout and its span (the half-perimeter of its bounding box).

==============  ==============================  ======  =========  ================
Stage           Cell                            Fanout  Span (um)  Placed at
==============  ==============================  ======  =========  ================
Leaf            sg13g2_buf_4                    8       80         group centre
Branch          sg13g2_buf_8 behind its clock   8       250        group centre
                gate, or behind a stand-in
                sg13g2_buf_4 where ungated
Region          sg13g2_buf_8                    8       300        group centre
Tap             sg13g2_buf_8                    4       800        group centre
Junction        sg13g2_buf_8, binary tree       2       any        centre of taps
Root            sg13g2_buf_8                    1       any        clock pin
==============  ==============================  ======  =========  ================

A group never holds nodes on both sides of an SRAM, since its wire would
have to run round the macro; such a group is split at the macro first. A leaf
holds registers of one clock gate only. A gate whose branches are more
than one (a gate with more than eight leaves, or with leaves more than 250 um
apart) is cloned once for each further branch, and each clone shares the
gate's enable and test enable and stands at the centre of its branch. The
gate cell cannot drive a branch net within the clock slew limit (at the
typical corner it reaches 169 ps on eight registers 50 um apart), so each gate
drives one branch buffer beside it. Ungated branches get a stand-in buffer in
the gate's place, so both kinds have the same depth. The junction tree pairs
the taps by halves, and each edge longer than 600 um gets a repeater every
600 um. The root, the junctions and their edges form the trunk, which is
given a rule of 0.4 um width and 0.42 um spacing on Metal4 and Metal5. In
run R6, with every clock net routed on Metal2 to Metal5, the router put about
15.3 mm of the trunk's 16.9 mm on Metal2 and Metal3 at the default width,
where the rule acts on nothing, and a trunk net rerouted by a later stage
could move between the layers (section 2.6). Since release 1.2 the global
router holds the trunk nets to Metal4 and Metal5 (flow/trunk_layers.tcl): its
clock layers apply to every clock net that clocks no register, so the other
clock nets are marked as signal nets while it runs and marked back before a
database is written. scripts/trunk_layers.py sums the routed trunk by layer;
in build D11 after detailed routing, 16.7 mm of its 17.4 mm (96.2%) lay on
Metal4 and Metal5.

The taps are balanced at the tree stage on the placement estimate: a tap
whose latest register is early by more than half a stage gets sg13g2_buf_2
delay stages in front of it, about 0.1 ns each. The repair stage after
routing leaves the tree alone, and the trim stage that follows it edits the
tree only as section 2.6 describes. The clock pins stay on the south edge. In run R6 the root buffer beside
core_clk feeds the top junction over 995 um of trunk with one repeater.
Moving core_clk under the junction would save about 375 um, or 0.08 ns, and
would move the register port's pin row, so it was not done.

The repeater spacing follows from the stage delay of a repeated line, measured
by scripts/repeater_table.tcl on the wire figures of the sign-off extraction.
The table gives the delay of one stage of sg13g2_buf_8 at the slow corner and
the slew at the next input at the typical corner.

==================  ========  ===========  ================  ===============
Wire                Spacing   Stage, slow  Per mm, slow      Slew, typical
==================  ========  ===========  ================  ===============
Metal4, default     400 um    162 ps       405 ps            48 ps
Metal4, default     1,200 um  307 ps       256 ps            143 ps
Metal4, wide rule   800 um    214 ps       268 ps            73 ps
Metal4, wide rule   1,200 um  274 ps       228 ps            108 ps
Metal5, wide rule   1,200 um  318 ps       265 ps            132 ps
==================  ========  ===========  ================  ===============

The delay per mm keeps falling with the spacing up to 1,600 um, so the
spacing is set by the slew. A junction drives both of its edges from one net,
which therefore carries up to twice the spacing. At 600 um such a net holds
about 1,200 um of wide wire, which the table puts at 108 to 132 ps at the
typical corner. A spacing of 1,000 um gave 183 to 188 ps at two junction
inputs in trial C5 (own probe, runs/clock_tree.rst, section 3).

The budget of the core_clk tree at the slow corner is given below by stage,
as the mean of the early and late arrival at the register clock pins.
scripts/clock_report.tcl fails a database whose latest arrival or skew
exceeds the totals.

======================  ==========  =======  ===========================================
Stage                   Insertion   Skew     Basis
======================  ==========  =======  ===========================================
Root and feed           0.30 ns     0        one stage for each 600 um
Junctions, 5 levels     1.25 ns     0.15 ns  0.25 ns a stage, with repeaters
Tap delay stages        0.40 ns     0.10 ns  half a delay stage left after balance
Tap and region          0.40 ns     0.15 ns  spans of 800 and 300 um
Gate or stand-in        0.20 ns     0.05 ns  slgcp_1 179 ps, stand-in about 150 ps
Branch and leaf         0.40 ns     0.15 ns  spans of 250 and 80 um
Routing and extraction  1.05 ns     0.20 ns  tree stage to sign-off extraction
Total                   4.00 ns     0.80 ns
======================  ==========  =======  ===========================================

The totals are derived from the period. The 5% derate acts on the launch and
the capture clock path beyond their common point. The branches of this tree
part near the root, so between distant registers the derate costs up to 10%
of the insertion delay, and 4.0 ns keeps that within 0.4 ns (5.6% of the
period). Skew costs setup only on the few paths whose ends lie on distant
branches, and it costs hold on every short path between such branches. At
the fast corner the tree runs at about 0.45 of its slow delay, so 0.8 ns at
the slow corner becomes about 0.36 ns of hold, or three to four hold buffers
on the worst short paths, which the 8% bound on hold-buffer area allows. The
fanout limit of 8 of the cell library and the sign-off clock slew limit of
150 ps at the typical corner hold on every tree net. The SRAM clock taps
(section 2.4) and the reg_clk delay chain are outside the register figures
and are reported beside them.

The tree of run R4, built by the tool's own builder and then edited, missed
the budget with 1.113 ns of skew and 4.130 ns of latest insertion.
scripts/clock_stages.tcl splits its paths by stage. The port and the first
buffer took 0.62 ns, the builder's delay buffers 1.41 ns (9 stages), eleven
tree levels 1.71 ns, the gate 0.16 ns and the wires 0.23 ns. Between its
latest and earliest register the delay buffers differed by 0.61 ns, the tree
depth by one level (0.35 ns) and the wire by 0.17 ns, which makes up the
1.113 ns.

2.6 Clock arrival trim
----------------------

The hand-off SDC adds the mean clock arrival of each clock at the slow corner
to every port delay, to the ps (integration notes, section 7). The top holds
the hand-off of release 1.0, whose means are 3.053 ns for core_clk and
2.965 ns for reg_clk, so a rebuilt tree must land on them. The trim
(flow/clock_trim.tcl) runs in two steps around the repair stage:

* The coarse step (stage 5_2_coarse) runs on the routed database, ahead of
  the repair stage, which therefore sees the final tree and repairs the hold
  that the trim moves. It aims core_clk 4 ps short of its target and reg_clk
  at its target, and stops within 3 ps of the aims.
* The fine step (stage 5_3_trim) runs on the repaired database and stops
  when both means lie within 0.4 ps of their targets. The final stage reads
  its database.

Each step extracts the database as the views do and measures both means.
In trials it then changes the masters of clock buffers. A trial changes
buffer masters only, so that no cell moves: a buffer never takes a master
wider than the one that routing gave it (kept as the instance property
trim_first_master from the coarse step on), and a wider one than its present
master only where the wider outline overlaps no other cell. The nets of the
changed buffers lose their wires, and the detailed router routes them again
on their guides from the database. The step then extracts the database
again, routes again any net whose extracted network leaves a pin apart
(scripts/spef_opens.py), and measures. The coarse step runs up to four
trials and the fine step five. Their reports, 5_2_coarse.txt and
5_3_trim.txt, list each trial with the timer's figure, the extracted one and
the worst hold slack at the slow and fast corners. The timer tries the
masters on the last extraction before a trial is routed. Its knobs are the
following.

==================  ===============================================  ============
Knob                Action                                           Step
==================  ===============================================  ============
Trunk top           core_clk root buffer, first repeater and first   85 to 386 ps
                    junction, which carry every sink, sg13g2_buf_8   (D11, route)
                    or sg13g2_buf_4; no change of skew
Trunk levels        core_clk junctions and edge repeaters of the     with the trunk
                    three fan-out levels below the first junction    top, about
                    (coarse step only), sg13g2_buf_8 or              1 ps (D13)
                    sg13g2_buf_4; skew changes between their parts
Branch masters      core_clk branch buffers from sg13g2_buf_8 to     up to +52 ps
                    sg13g2_buf_4, then sg13g2_buf_2 on nets of up    in all (D12,
                    to 45 fF, or back to their first master          route)
Leaf masters        core_clk leaves from sg13g2_buf_4 to             -7.3 ps in
                    sg13g2_buf_2 on nets of up to 20 fF, or back     all (D10)
reg_clk mix         root buffer (coarse step only), the 20 stages    -6 to +93 ps
                    of the delay chain and the leaves, one best mix  each
                    of their masters
==================  ===============================================  ============

For core_clk, each step first tries the branch and leaf masters alone: the
candidates are put on the timer all at once, and where they reach the aim,
the count that meets it is found by bisection. Upward, the coarse step takes
the lightest branch nets first and the fine step the heaviest, each worth up
to about 0.2 ps, so that few nets are routed again; downward, branches that
the step made smaller go back first, then light leaves. Where the branches
and leaves cannot reach the aim, the trunk top takes the mix of its masters
that puts the mean 15 ps under the aim, and the branches then bring it up.
In the coarse step the trunk levels join that mix, so that it lands within
about 1 ps of its aim. A trunk-top change moves every register alike and
moves no hold slack, while a trunk-level change moves part of the tree,
whose hold the repair stage after the coarse step mends. In
the fine step a branch buffer whose registers capture a path with less than
45 ps of hold slack at the fast corner keeps its master, and so does a leaf
whose registers launch one. reg_clk, with 68 registers, takes one mix of
every choice, searched over the timer's shift of each buffer in steps of
10 fs. On light nets sg13g2_buf_1 and sg13g2_buf_2 are faster than
sg13g2_buf_4, so the timer weighs every choice alone; a cell takes
sg13g2_buf_1 only on a net of up to 20 fF and sg13g2_buf_2 on one of up to
45 fF.

The repair stage's incremental global route holds the trunk nets to Metal4
and Metal5 (flow/trunk_layers.tcl). The trim's trials run no global route, and
the nets that they route again keep the guides of the route stage; an
incremental global route around a trial, tried on build D12, rerouted no net
(GRT-0009, 0 nets: a new master and a pin connected again did not mark the
net for it), and in the next trial the detailed router stopped on guides
that it had left unconnected (DRT-0218), so it was taken out.

Three earlier forms of the stage did not converge, and each taught one of
the rules above. The first moved the root buffer and put stages between the
clock pin and the root, with an incremental global route in each trial; the
global router then rerouted trunk nets that the trial had not touched, and
on release 1.2's first database the mean missed the timer by up to 0.13 ns
(runs/power.rst, section 4). The second changed masters only but still left
the trunk on every layer: on build D10's repaired database its first trial
(272 nets routed again) changed the extracted core_clk_junction_1_net from
0.170 pF and 765 ohm to 0.115 pF and 542 ohm, and its second back to
0.174 pF and 763 ohm, so the mean came 78 ps below and then 140 ps above
the timer's figure. The trunk is therefore held to Metal4 and Metal5
(section 2.5), and the open check follows every detailed route of the repair
and trim stages. The third, on build D11, ran after the repair stage only:
its trunk-top trials missed the timer by 10 to 18 ps, core_clk ended 15 ps
early, and its branch changes cost one hold endpoint 5 ps at the fast
corner, which no stage repaired (runs/power.rst, section 6).

On build D12 (runs/power.rst, section 7) the coarse step ended with
core_clk at 3.0452 ns, 3.8 ps short of its aim, with no branch buffer left
to slow the tree, and reg_clk at 2.9684 ns; its first trial, which changed
two trunk-top buffers, missed the timer by 17.9 ps, its second, with branch
buffers only, by 1.6 ps. The repair stage after it moved the means by tens
of ps without changing a clock cell, because every detailed route on a
routed database changes trunk wires: with the trunk rule on, the router
takes trunk wires apart to mend spacing faults that it finds in its own
trunk and leaves gaps (17 of 35 trunk nets after a route with no change at
all), and with the rule off, as flow/reroute.tcl now sets it for each
detailed route of the repair and trim stages, it rewires them at the
default width (+139 ps on core_clk over one repair stage).

On build D13 (runs/power.rst, section 8) the trunk levels let the coarse
step end 0.3 ps from its aim, and the repair stage then moved core_clk by
+99 ps. Clock wires held as FIXED wiring kept the trunk whole in a first
detailed route, but the router carries a net's fixed state into its next
call within a session and then left nets without a wire, so the flow does
not hold them. The trim has not yet reached the hand-off's figures. The
make variable TRIM_TRIALS sets the count of trials of both steps, and
TRIM_TRIALS=0 builds the layout without the trim, as for D13 to D15.

3 Floorplan
===========

3.1 Outline and core size
-------------------------

The block is an L. The uplink serializer and its PLL take the north-east corner
of the bounding box, a notch of 40% of its width and 45% of its height. The
notch is a hole in the die. Die and core are drawn as polygons, and the notch
carries a placement blockage and an obstruction on every routing layer, so no
cell, wire or grid shape is placed in it.

The core is sized for 52% utilization, counted as standard-cell and macro area
over the core area of the L at floorplan, after scan replacement and before any
buffering. The synthesised netlist at DESKEW_DEPTH 9 gives the areas below
(floorplan report of placement P5, commit 7e0cd94).

===============================  ========================================  ============
Item                             Basis                                     Area
===============================  ========================================  ============
Scan flip-flops                  7,703 x 63.50 um2 (sg13g2_sdfrbpq_1)      0.489 mm2
Clock gates                      291 x 30.85 um2 (sg13g2_slgcp_1)          0.009 mm2
Other cells                      28,185 cells, mean 8.4 um2                0.237 mm2
Standard cells                   36,179 cells                              0.736 mm2
SRAM macros                      8 x (596.48 x 118.78 um)                  0.567 mm2
Cells and macros                                                           1.302 mm2
Core area of the L needed        1.302 mm2 / 0.52                          2.505 mm2
===============================  ========================================  ============

The outline is fixed at the figures that the frozen netlist gave at RTL
freeze. Its core keeps the aspect ratio of the first cut (2,130 : 1,462), and
its notch is 40% of the die width and 45% of the die height, both rounded to
the site (0.48 um) and row (3.78 um) grid. The smallest such core that held
the frozen netlist at 52% has 384 rows, which gives the figures below. The
bounding box is within the agreed outline limit of 3,148,000 um2, and the
current netlist, with the read bus change made after the freeze, fills 52.1%
of the core.

=======================  ============================  ======================
Figure                   Basis                         Value
=======================  ============================  ======================
Core bounding box        4,406 sites x 384 rows        2,114.88 x 1,451.52 um
Core notch               1,779 sites x 176 rows        853.92 x 665.28 um
Core area of the L       box less notch                2,501,695 um2
Margin, x and y          21 sites, 3 rows              10.08 um, 11.34 um
Die bounding box         core box plus two margins     2,135.04 x 1,474.20 um
Die bounding box area                                  3,147,476 um2
Die area of the L        box less notch                2,579,379 um2
Utilization              1.302 mm2 / 2.502 mm2         52.1%
=======================  ============================  ======================

The notch takes 176 rows (45.1% of the die height) and 1,779 sites (40.0% of
the die width). The lower leg of the core keeps 208 rows (786.24 um), which
hold the macro block of section 3.3 (two rows of SRAM pairs of 297.56 um with
57.76 um between them), a 20 um halo above and below the block, 3.74 um left
by snapping the macros to the rows, and a south strip of 89.62 um.

The shapes are listed below in block coordinates, with the origin at the
south-west corner of the die. These are the coordinates of the LEF abstract
and of the integration notes.

=================  =======================  ============================================
Shape              Size (um)                Extent (um)
=================  =======================  ============================================
Die bounding box   2,135.04 x 1,474.20      (0, 0) to (2,135.04, 1,474.20)
Die notch          853.92 x 665.28          (1,281.12, 808.92) to (2,135.04, 1,474.20)
Core bounding box  2,114.88 x 1,451.52      (10.08, 11.34) to (2,124.96, 1,462.86)
Core notch         853.92 x 665.28          (1,271.04, 797.58) to (2,124.96, 1,462.86)
=================  =======================  ============================================

The core keeps the margin from every edge of the die, the notch edges
included, so the inside corner of the core is at (1,271.04, 797.58) and that
of the die at (1,281.12, 808.92).

3.2 Regions
-----------

Data flows from west to east in chip order. The links enter on the west edge,
chip 0 at the north, the SRAM pairs fill the middle of the lower leg, and the
vector output leaves on the east edge of the lower leg. The flow fixes no unit
to a region. Global placement places each unit from its connections to the
pins and the macros, and the regions below are used to hold the density.
Their bounds follow the core, the inside corner and the macro block grown by
its halo.

The regions, their areas and their cell densities in placement P5 (commit
7e0cd94) are given below. A density is the standard-cell area in the region
over its area outside the macros, measured by scripts/utilization.tcl.

=================  ==========================================  =========  ==============
Region             Bounds (um)                                 Area       Density, P5
=================  ==========================================  =========  ==============
Upper leg          (10.08, 797.58) to (1,271.04, 1,462.86)     0.839 mm2  49.5%
West lower leg     (10.08, 100.96) to (599.68, 797.58)         0.411 mm2  50.0%
Macro block        (599.68, 100.96) to (1,942.72, 797.58)      0.936 mm2  channels only
South strip        (10.08, 11.34) to (2,124.96, 100.96)        0.190 mm2  50.6%
East strip         (1,942.72, 100.96) to (2,124.96, 797.58)    0.127 mm2  28.9%
=================  ==========================================  =========  ==============

Every region must stay under 60% in each placed database, the final one
included, because the clock trees, hold buffers and repair buffers come after
placement. In run R2 they took the east strip from 54.5% at placement (P4) to
61.4% after routing. Global placement therefore holds the east strip to 50%
with a partial blockage, which is removed before legalization because the
detailed placer takes it for a full one. The routed density of P5 has not
been measured. In release 1.2 the aligners' new clock gates and their
branches took the south strip from 53.3% at placement to 60.11% routed in
build D10, so global placement holds the south strip to 90% of its density
with a second partial blockage. Build D11 placed it at 47.7%.

The units came out of placement P5 as follows, judged by where their
flip-flops stand.

=================================  ==========================================
Unit                               Placement in P5
=================================  ==========================================
Receive paths of chips 0 and 1     Upper leg
Receive path of chip 2             West lower leg (91%), rest in the upper leg
Receive path of chip 3             South strip (53%), west lower leg (35%)
                                   and upper leg (12%)
Read capture registers             Pair channels and their ends
bank_reader control                Upper leg (79%)
bank_reader select, skid buffer    East strip (73%) and east end of the
and output registers               south strip, along the out_* pins
axil_regfile and the register      South strip, by the s_axi_* pins
strobes of core_config
core_config values and counters    Upper leg
=================================  ==========================================

3.3 Macros and channels
-----------------------

The two banks of a chip form a pair. The macro has all its signal pins on one
edge, the south edge in R0. The macros of a pair are stacked, the upper one
(side 0) in R0 and the lower one (side 1) mirrored (MX), so that the pin edges
of both face a 60 um channel between them. That channel holds the read capture
registers and the port multiplexers of sram_bank. A pair measures
596.48 x 297.56 um.

The four pairs form one 2 x 2 block in the lower leg. The central channel
between the columns is 110 um wide before the snap to the site grid and is
centred below the inside corner of the core. The top row ends one halo below
the notch, and the bottom row stands 60 um below the top row. Both rows are
then moved down to the row grid, which leaves 57.76 um between them. The
macros stand as follows in placement P5, read from its floorplan database.

=====  ====  ======  ===========  =======================  =====================
Chip   Bank  Side    Orientation  x (um)                   y (um)
=====  ====  ======  ===========  =======================  =====================
0      0     0       R0           619.68 to 1,216.16       655.06 to 773.84
0      1     1       MX           619.68 to 1,216.16       476.28 to 595.06
1      2     0       R0           1,326.24 to 1,922.72     655.06 to 773.84
1      3     1       MX           1,326.24 to 1,922.72     476.28 to 595.06
2      4     0       R0           619.68 to 1,216.16       299.74 to 418.52
2      5     1       MX           619.68 to 1,216.16       120.96 to 239.74
3      6     0       R0           1,326.24 to 1,922.72     299.74 to 418.52
3      7     1       MX           1,326.24 to 1,922.72     120.96 to 239.74
=====  ====  ======  ===========  =======================  =====================

The channels that this leaves are listed below.

==========================  ==========  ===========================================
Channel                     Width (um)  Extent (um)
==========================  ==========  ===========================================
Pair channel, top row       60.00       y 595.06 to 655.06, x 619.68 to 1,922.72
Pair channel, bottom row    60.00       y 239.74 to 299.74, x 619.68 to 1,922.72
Central channel             110.08      x 1,216.16 to 1,326.24, y 120.96 to 773.84
Between the rows            57.76       y 418.52 to 476.28
Above the top row           23.74       y 773.84 to 797.58 (core notch edge)
==========================  ==========  ===========================================

The pair channels of the two columns line up, so each row's channel runs
through the central channel and opens on the east strip, where the reader's
select and output registers stand. Metal5 over the macros carries what the
channels cannot.

Every macro has a halo of 20 um, in which the rows are cut and a placement
blockage keeps cells out. The central channel and the gap between the rows
carry soft placement blockages, which keep global placement out and leave
room for buffers. Macros are placed only in R0 or MX, on the manufacturing
grid, and are fixed (FIRM) before placement.

3.4 Pins
--------

The pins are placed on the edges below. No pin is placed on the north edge or
on the edges of the notch. Pins are 0.3 um wide and 1.0 um deep. The positions
are those of placement P5 in block coordinates.

===============================  ===============  ===================================================
Ports                            Edge, layer      Position
===============================  ===============  ===================================================
link_data[63:0]                  West, Metal3     Link 0 at the north end to link 15 at the south,
                                                  one slot of 1/16 of the core height (90.72 um)
                                                  each. The four bits of a link are 4.2 um apart,
                                                  bit 4k+3 (earliest) at the north. Link 0 spans
                                                  y 1,411.20 to 1,423.80, link 15 y 50.40 to 63.00.
out_valid, out_ready,            East, lower      From y 34.44 (out_valid) to y 774.48
out_first, out_last, out_bin,    leg, Metal3      (out_data[79]) in the order listed, each bus from
out_window, out_status,                           bit 0, about 6.2 um apart, so the handshake
out_data                                          stands at the south end by the reader
scan_en, scan_mode               South, Metal4    x 537.60 and 552.48
core_clk, core_rst_n,            South, Metal4    x 575.04 to 605.28, in the order listed
reg_clk, reg_rst_n
s_axi_aw*, s_axi_w*, s_axi_b*,   South, Metal4    x 652.80 to 1,207.68, in the order listed, below
s_axi_ar*, s_axi_r*                               the register file
scan_in[k], scan_out[k]          South, Metal2    One pair for each chain, scan_out[k] about 4.8 um
                                                  east of scan_in[k], at the centre of the chain's
                                                  band (table below)
===============================  ===============  ===================================================

Chain k is stitched through the k-th eighth of the flip-flops counted from west
to east, and its two pins stand at the centre of its band, estimated from the
row area. The scan pins are on Metal2 because several of them fall among the
Metal4 pins of the register port. They stand as follows.

=====  =============  =====  =============
Chain  scan_in x      Chain  scan_in x
=====  =============  =====  =============
0      79.68 um       4      703.68 um
1      223.68 um      5      963.84 um
2      367.68 um      6      1,225.44 um
3      511.68 um      7      1,987.68 um
=====  =============  =====  =============

3.5 Routing layers and power grid
---------------------------------

Signals are routed on Metal2 to Metal5. Metal1 carries the cell pins and the
supply rails. The macros block Metal1 to Metal4 over their area, so only Metal5
crosses them. TopMetal1 carries the grid alone, and TopMetal2 is not used
anywhere in the block because it belongs to the chip.

The grid is made of the shapes below. Over each SRAM a macro grid of Metal5
straps crosses and connects its Metal4 supply pins (VDD!, VDDARRAY! and VSS!).
The TopMetal1 straps are the block's supply pins (VDD and VSS).

==========  =============================  =======  ============================
Layer       Shapes                         Width    Pitch of one net
==========  =============================  =======  ============================
Metal1      Rails along the rows           0.44 um  Two rows (7.56 um)
Metal5      Horizontal straps, whole core  1.2 um   20 rows (75.6 um)
Metal5      Horizontal straps over SRAMs   2.0 um   40 um, three of each net
TopMetal1   Vertical straps, 28 of each    3.0 um   75.6 um
            net
==========  =============================  =======  ============================

VDD and VSS straps alternate at half the pitch of one net. The widths hold the
static drop of section 8.6, and the Metal5 straps over the macros are kept
narrow enough to leave Metal5 tracks for the read buses.

3.6 Antenna diodes at the macros
--------------------------------

The SRAM's abstract gives each input its gate area and the part of the
macro's own Metal2 that the pin carries, and nothing of the metal further
inside or of where the macro's own drivers join their output pins. The flow's
antenna check and repair (check_antennas, repair_antennas) and the sign-off
antenna check, which is check_antennas on the routed wires, judge the nets
that cross the macro edge from that abstract. On the GDS, with the macro's
metal and gates, a gate behind an SRAM input can collect more metal than the
ratio of 200 allows, and so can a gate that an SRAM output drives, since the
output's driver joins the net only through the macro's own metal.

Every signal input of each SRAM (218 a macro, 1,744 in all, tied BIST pins
included) and every gate that an SRAM output drives therefore gets an
sg13g2_antennanp of its own (flow/macro_diodes.tcl). A diode counts only from
the metal that joins it, so it stands beside what it protects: in line with
the SRAM pin in the first or second row outside the halo, or on the gate's
own site. The diodes of the SRAM inputs take their sites before global
placement, on the free sites nearest their places, so that the placer spreads
the logic of the pin channels around them; they stay off their nets until
global route. The diodes of the gates go in at global route ahead of the
first route and are legalised. Every diode stands FIRM from then on, so that
later legalisation does not move it. At global route the diodes are off
their nets until repair_design is done, because
the timer counts them as fanout where sign-off does not; in the repair stage
they stay on their nets during the repairs, since taking a pin off its net
after the parasitics are read stops the resizer. After the repairs each
diode goes back on the net that its pin is then on, so that it follows its
pin onto a net that a buffer has made. A gate that a repair puts behind an
SRAM output, and a pin whose diode lies more than 60 um (SRAM pin) or 30 um
(gate) from it, x plus y, gets a diode of its own, at global route and in
each round of the repair stage.

make macro-diodes holds the final database to this rule
(scripts/check_macro_diodes.tcl), and make antenna-strict measures the final
GDS with the SRAMs' own metal and gates: it runs a copy of the kit's antenna
deck in which a driver or a diode counts only at the layers from which it is
joined (scripts/antenna_strict.sh).

4 Units
=======

4.1 Unit list
-------------

The block is built from the units below, one module a file.

=================  ======  ===================================================
Unit               Copies  Function
=================  ======  ===================================================
link_aligner       16      Input register, SYNC search at all 10 offsets, lock
                           and loss, 4-to-10 gearbox, packet framing,
                           BITERR and LOSS counters
deskew_fifo        16      DESKEW_DEPTH x 12-bit word buffer, clock-gated entries
chip_deskew        4       Lines up the four lanes of a chip on header word 0
header_decoder     4       SEC-DED decode one lane a cycle, field and window
                           checks, CORR and DROP counters
chip_packer        4       48-bit bank words, written and dropped maps, window
                           close
sram_bank          8       SRAM macro, port multiplexer, tied BIST pins,
                           48-bit read capture register that loads zero when
                           the bank is not read
chip_receiver      4       Receive path of one chip (four aligners,
                           chip_deskew, header_decoder, chip_packer) and its
                           registered SYNC copy
bank_reader        1       Bank ownership, wait set, timeout, read sequence,
                           OR of the banks' read words, lane status, output
                           buffer
axil_regfile       1       AXI4-Lite slave on reg_clk
core_config        1       Configuration registers and counter read multiplexer
event_counter      50      16-bit saturating counter
clock_gate         291     Wrapper of sg13g2_slgcp_1
reset_sync         2       Two-stage reset synchroniser with scan bypass
=================  ======  ===================================================

4.2 Internal interfaces
-----------------------

The units are joined by the following signals. All are registered at their
source unless stated.

================================  ==========================================
Signal (unit to unit)             Meaning
================================  ==========================================
word_valid, word_type[1:0],       Aligner to chip_deskew: one packet word;
word[9:0], locked                 type 0 header word 0, 1 header words 1 to 4,
                                  2 sample word
sram_write, sram_side,            Packer to its two sram_bank instances
sram_addr[7:0], sram_data[47:0],  (addr is {g, bin}, mask per bit)
sram_mask[47:0]
close_valid, close_side,          Packer to reader: the bank of side close_side
close_window[15:0],               is closed for close_window with its complete
close_complete[31:0],             and dropped channel maps
close_dropped[31:0]
chip_live                         Chip enabled with one enabled locked link
bank_read[7:0],                   Reader to the banks: read of bank m at
read_address[7:0]                 {g, bin}. bank_read is combinational from
                                  the reader's address register and stall
bank_capture, bank_select[7:0]    Reader to the banks: capture strobe of
                                  every capture cycle (combinational), and the
                                  banks whose read is at the macro output
bank_data[383:0]                  Capture registers of the eight banks to the
                                  reader, 48 bits each
wr_strobe, wr_addr[11:2],         Register file to core_config, held one
wr_data[31:0]                     reg_clk cycle
rd_addr[11:2], rd_data[31:0]      Register file to core_config and back,
                                  rd_data registered on core_clk
core_reset_lead                   Core reset, two core cycles early at
                                  assertion, to the register file
================================  ==========================================

A bank that is selected in a capture cycle loads its read word. A bank that is
not selected loads zero once and then keeps its capture clock gated until it
is selected again, and after a core reset the first capture cycle clears every
bank that is not read. A beat reads one bank of each of two chips, so the
reader forms the low word of the beat (chips 0 and 2) as the OR of banks 0, 1,
4 and 5 and the high word (chips 1 and 3) as the OR of banks 2, 3, 6 and 7. No
select signal crosses the read bus.

4.3 Receive path rules
----------------------

The interface specification states what the ports show. The receive path
implements it by the following rules, which fix the cases that it leaves to the
design.

* The aligner unlocks at the clock edge after its enable falls, and its wide
  registers are then clock-gated. BITERR and LOSS events are registered one
  cycle before they are counted.
* A SYNC change reaches the aligners two cycles after the SYNC register
  changes, because each chip receiver keeps a registered copy of it.
* The lanes of a chip are released together when every enabled and locked lane
  has header word 0 at its head, or when such a lane holds DESKEW_DEPTH - 1
  words. The lanes still without header word 0 are then counted in MISS and
  drop their words up to their next header word 0. A released lane that unlocks
  is flushed and drops out of the group without a MISS count. A write into a
  full deskew buffer is discarded.
* The window decision of a release is taken once, on its lowest lane with a
  valid header (SEC-DED, marker, channel mod 4 equal to the lane, length of 32
  or less). The other lanes are accepted only with the same group and window.
  The candidate of the two-group rule is set by an unexpected window on that
  lane and cleared by an accepted one. A release with no valid header leaves it
  unchanged.
* A release marks its lanes with dropped headers in the dropped map when it
  belongs to the current window. A release with no valid header belongs to
  it until a release of the window's group 7 has been taken (window_done in
  header_decoder). After that it marks nothing and opens no window, so its
  channels read as no sample in the next window. A header dropped by the
  window check is counted in DROP but marks nothing.
* A window closes after bin 31 of a group-7 release that had an accepted lane,
  and on a release of the next window if anything was written or marked since
  the last close. A window that holds only dropped headers is therefore still
  closed. A release of an adopted window abandons the window in progress and
  clears the maps without a close.
* A chip that stops being live abandons its window. When it is live again, the
  first accepted header sets the window, and the rest of that window is
  written and closed.

5 Memories and bank hand-over
=============================

5.1 Banks and word layout
-------------------------

Each bank is one RM_IHPSG13_1P_256x48_c2_bm_bist macro inside an sram_bank
wrapper, which also holds the port multiplexer, the tied BIST pins (A_BIST_EN
low), A_DLY tied high and the 48-bit read capture register. Bank m = 2c + p is
ping-pong side p of chip c, and it holds one window of that chip. The word at
address {g, t} (g in bits 7:5, t in bits 4:0) holds time bin t of channels 4g
to 4g + 3. Lane l of the word is laid out as follows.

=================  =======  ==============================================
Bits               Field    Content
=================  =======  ==============================================
12l+9 : 12l        sample   Sample of channel 4g + l, zero unless valid
12l+11 : 12l+10    status   Status code (interface specification, section 4.4)
                            as written, 00, 01, or 10 for a bin at or past length
=================  =======  ==============================================

The packer writes the lanes that take part in the packet group and masks the
others through A_BM, so a missing lane leaves older contents in place. Whether
stored contents reach the port is decided by two 32-bit channel maps that the
packer keeps for its write bank and clears when it takes the bank for a new
window:

* The complete map marks a channel whose bin 31 has been written under an
  accepted header in this window. Bins are written in order, so all 32 bins
  are then from this window.
* The dropped map marks a channel whose header was dropped in this window.

The maps go to the reader with the close (close_complete, close_dropped). The
reader gives each lane of a beat its status by the first rule below that
applies.

==================================================  ======  ===========
Condition                                           Status  Sample
==================================================  ======  ===========
Chip's bank taken back by an overrun (5.7)          11      0
Chip has not closed the window when emission        10      0
starts
Channel in the dropped map                          11      0
Channel not in the complete map                     10      0
Otherwise                                           stored  stored
==================================================  ======  ===========

5.2 Read sequence
-----------------

For bin t, beat b reads address {g, t} (g = b mod 8) from the closed banks of
chips 2h and 2h + 1 (h = b div 8) on the sides given by their closes, two
macros a cycle. Each sram_bank loads its capture register only when it is
selected in a capture cycle, and loads zero in the next capture cycle, so the
low word is the OR of banks 0, 1, 4 and 5 and the high word the OR of banks 2,
3, 6 and 7 (section 4.2). The select register holds the merged words, and the
output register forms the beat of the interface specification, section 4.5. A window therefore reads each bank of chips 0 and 1
last in beat 503 and each bank of chips 2 and 3 last in beat 511.

5.3 Ownership
-------------

Each bank is owned by one side at a time, its chip_packer or bank_reader, and
only the owner drives the macro port through the sram_bank multiplexer. After a
core reset all banks belong to their packers and side 0 is the write bank. A
bank passes through the states below.

=======  ======  ====================================  ===================================
State    Owner   Entered when                          Left when
=======  ======  ====================================  ===================================
Write    packer  The packer takes the bank for a new   The packer closes the window (5.4)
                 window
Closed   reader  The window is closed                  The reader releases it (sections 6.2, 5.6 and 5.7)
Free     packer  The reader releases it                The packer takes it at its next
                                                       close
=======  ======  ====================================  ===================================

Closing window W hands the write bank to the reader and takes the chip's other
bank for the next window. The reader releases a bank in the cycle after its
capture register holds the last word read from it (section 6.2), at once for a
late close (5.6), and when its window is dropped by an overrun (5.7).

5.4 Closing a window
--------------------

A chip closes its current window in two cases:

* The last frame word of group 7 (bin 31, valid or padding) is written.
* A header of the next window is accepted while anything is written or marked
  in the current window (interface specification, section 4.3).

A window adopted by the two-group rule abandons the window in progress, which
is never emitted. A close of either of the last two windows that the reader
started is late (5.6), so no window is emitted twice when one chip runs ahead
of the others on a header that a triple error turned into a valid header of
the next window. A front end that restarts within the assumption of the
interface specification, section 3.2, sends a window number that the reader
has not started, and its windows are emitted as after a pause. A restart to
an earlier number that is not one of the last two started windows can have a
window emitted twice.

A timeout never closes a bank. A disabled chip does not close its window. Its
write bank stays with the packer and what it holds is never emitted.

5.5 Wait set and timeout
------------------------

The wait set of the interface specification, section 4.5, decides when the
reader starts a window. It holds every chip that is enabled, has at least one
enabled and locked link, and has not timed out since it last closed a window.
Emission of window W starts when every chip of the wait set has closed W, or
CHIP_TIMEOUT cycles after the first close of W.

A chip of the wait set that has not closed W when emission starts times out.
TIMEOUT counts once, the chip leaves the wait set, and its lanes read as no
sample in W. Its packer keeps writing W into its write bank, and its later
close of W is late (5.6). A chip returns to the wait set when it closes any
window, that late close included. A chip that never closes a window (a silent
chip) therefore times out once and never delays a window again. A chip outside
the wait set that closes W before emission starts is emitted normally.

5.6 Late close
--------------

A close is late when its window equals one of the last two windows that the
reader started (last_window and prior_window). A chip closes a started window
again when it timed out in that window, or when it ran one window ahead on a
miscorrected header (5.4), and in both cases the window is the last started one
or the one before it. Any other number is a new window, also one that lies
below the last started window after a front-end restart. A window dropped whole
was never started, so a later close of it is not late. The bank of a late
close is released at once without being read, and LATE counts once. The packer
goes on with its other bank as after any close.

Window numbers repeat after 65,536 windows. A pause of 65,534 or 65,535
windows without a core reset, after which the front ends count on, brings back
one of the last two started numbers, and the first one or two windows after it
are taken as late.

5.7 Overrun
-----------

The links cannot be held off, so a packer never waits for a bank. If a close
finds the chip's other bank still owned by the reader (an overrun), the packer
takes it back at once. The reader completes the vector in progress with
status lost and zero data in that chip's samples, without reading that bank
again, drops the rest of the window, releases the window's other banks and
counts OVERRUN once. If the window has not started, its other banks are
released in the cycle of the first take-back, so a chip that closes later
finds its other bank free and the window counts once. Such a take-back in the
cycle in which the window would start holds the start, and the window is
dropped whole. OVERRUN counts each window once, also when one cycle cuts the
window being emitted and drops a waiting one, or drops two waiting windows.
The windows of one cycle wait in a backlog (overrun_backlog) and are counted
one a cycle. The back-pressure that the block takes without an overrun is
derived in section 6.2.

5.8 Order
---------

The reader emits one window at a time. Windows leave in the order in which
they were first closed, and a window whose start condition is met while
another is being emitted starts after it.

5.9 Model check
---------------

The hand-over was model-checked with Rumur before its RTL was written (make
model). One model holds the messages between two chips' packers and the
reader (close, take-back, release, timeout, late). It checks exclusive
ownership, that no sample leaves as valid unless it was written for that window
after the bank was taken, order by first close, and that the block can always
close and emit again. A second model runs the reader pipeline cycle by cycle
(ownership read at read issue, address register, macro, capture register,
select and output registers, a two-entry skid buffer, back-pressure and a
take-back by either chip or both in any cycle). It checks that taken-back data
never leaves as valid and that no beat is lost or duplicated without a lost
status.

The models found the rules below, which the design follows.

* A take-back turns the chip's lanes to lost in a read that is still in the
  address register, because the macro port passes to the packer before that
  read reaches it.
* A bank is released only when no read of it is left in the address register
  or at the macro output, that is, after its last read is captured.
* A take-back and the start of a window in the same cycle count one overrun.
* A close and the timeout in the same cycle: the close counts.
* A take-back between two vectors ends the window at once with no all-lost
  vector, and a window dropped before its first beat shows nothing at the port.
* A chip that closed a window and is then disabled is still read in that
  window.
* The packer's port holds A_REN low, so A_DOUT of the kit's macro keeps the
  last read word while the pipeline stalls.

The hand-over model also holds the rule of section 5.7, which the bench found
after the RTL was written. A take-back of a bank whose window has not started
drops that window whole, and the reader releases the window's other waiting
banks in the same step. The model checks that no waiting bank of a dropped
window remains, so such a window is never started, never taken back a second
time and never closed again. Both chips can close in one step when both write
the last samples of a window, so two take-backs of one waiting window, or of
one window being emitted, are taken together.

The reader model counts OVERRUN. It drops a waiting window at its first
take-back as in section 5.7, and it classes each take-back by the state of the
bank in the cycle of the close, as the table below shows.

==============================================  =========  ===================
Bank in the cycle of the close                  Take-back  OVERRUN
==============================================  =========  ===================
Closed, its window not started                  Drop       1 for the window
Started, a read not past the address register   Cut        1 unless cut before
Started, every read past the address register   Hand-back  None
==============================================  =========  ===================

The model checks that no window is counted twice, that a window is counted
only when it was cut or dropped, and that every cut or dropped window is
counted, also when both chips take back in one cycle. The hand-back covers the
cycles between a bank's last read and its release after capture. Counting it,
as release 1.0 did, counts a window a second time after a cut, or counts a
window that left whole, and the model fails on that rule.

The RTL counts each window as the reader model does. With COUNT_EACH_WINDOW
set false the model counts at most one window a cycle, and then a cut of the
window being emitted and a drop of a waiting window in one cycle are counted
once.

The models cover one chip pair, two groups of two bins, window numbers of two
bits and a timeout without a cycle count. They leave out the TIMEOUT and LATE
counters, resets, header errors other than a missing window, the interface
assumption on skew, and the SRAM clock advance. Two closes meet in one step
only at the last samples of a window, because a close on a header of the next
window comes a packet earlier. The reader model reads every chip in every beat
and has no window numbers, so its waiting banks form one window and late closes
are left out. It does not cover the earlier last read of chips 0 and 1 (beat
503, section 5.2), so a hand-back by those chips ahead of a cut by chips 2 or 3
in the same vector is not covered. A take-back of a waiting bank in the cycle
in which its window would start holds the start in the RTL (5.7). The model
starts that window with the chip and cuts it before its first beat, which
also shows nothing at the port and counts one overrun. The hand-over model
marks a close late only when its window is the last started one, since its
window numbers of two bits have no order, and it leaves out the header
errors that let one chip run a window ahead. The reader model has one
capture register a beat and no per-bank capture registers, so the clearing of
unselected banks and the OR of section 5.2 are checked by the bench's data
compare only.

6 Internal timing
=================

6.1 Cycle table
---------------

Cycle 0 is the cycle in which the last bit of a window's last frame word is on
link_data of the latest link, with all links of every chip aligned and
out_ready high. The stages below fix the latency.

=====  ============================================================
Cycle  Stage
=====  ============================================================
1      Input register holds the last bits
2      Aligner word register holds the last word
3      Deskew buffer holds the word, chip_deskew pops it
4      Popped word register
5      Packer word register drives the SRAM write, bank written at
       the end of the cycle
6      close_valid seen by the reader, start decided
7      Reader address register drives the first read
8      SRAM read data
9      Read capture register of each bank, OR of the banks
10     Select register
11     Output register, first beat on out_valid
=====  ============================================================

The latency is therefore 11 cycles against the bound of 14.

6.2 Bank release and overrun
----------------------------

The reader releases a bank at the clock edge at which its read capture
register takes the last word read from it, two cycles after that read was in
the address register. A close is checked against the state of the chip's other
bank in the cycle in which close_valid is seen. With out_ready high and all
links aligned, the events of a window fall in the cycles below, counted as in
section 6.1 from its last frame word. D is the distance to the last frame word
of the next window (interface specification, section 4.6).

=============================================  ======
Event                                          Cycle
=============================================  ======
close_valid of every chip seen by the reader   6
First read (beat 0) in the address register    7
Last read of the banks of chips 0 and 1        510
Last read of the banks of chips 2 and 3        518
Banks of chips 0 and 1 free                    512
Banks of chips 2 and 3 free                    520
close_valid of the next window seen            D + 6
=============================================  ======

When out_ready is low in S cycles of the emission while out_valid is high,
every later read is delayed by S - 1 cycles. The first such cycle moves a beat
into the two-entry skid buffer and the second fills it. The pipeline stops on
the registered full state of the buffer, so it stops from the third cycle and
for one cycle after out_ready rises again. The last reads of chips 2 and 3
then come in cycle 518 + S - 1. A close seen after that cycle finds its bank
read out and hands it back without an overrun (interface specification,
section 4.7), so the next close must not be seen before cycle 518 + S, which
gives S <= D - 512. No overrun therefore occurs when out_ready is low for at
most D - K_OVR cycles during the emission, with K_OVR = 512. Release 1.0
counted a close before the bank's release in cycle 520 + S - 1 as an overrun,
which gave K_OVR = 513.

The backpressure run of the testbench checks K_OVR at the block's ports, where
D - 512 cycles of out_ready low leave the window whole and D - 511 cycles give
an overrun. Built with the read path probes (tests/probes/run.sh), it also
measures the cycles of the table at the reader's ports. With D = 895 and
out_ready low for 382 cycles from the first beat, the last reads come in cycles
891 and 899, and the next closes are seen in cycle 901, two cycles after the
last read of chips 2 and 3, from which the probes derive K_OVR = 512.

At an overrun the vector in progress is the one whose beat is in the reader's
address register in the cycle in which the close is seen. From that beat on,
the chip's samples read 11 with zero data to the end of the vector, and beats
already read keep their data. If that beat is beat 0, the vector is not emitted.
The other banks of the window are released after their last read is captured.
When the chips close the next window in different cycles, a later close that
still finds its bank in the cut vector takes it back in the same way, from the
beat in the address register at that close. OVERRUN counts the window once.

6.3 Deskew depth
----------------

DESKEW_DEPTH must hold the skew and the header decode wait. 100 ns of skew is
14 cycles, or 5.6 words, so the earliest lane holds at most 6 words when the
latest lane's header word 0 arrives. A lane is released as missing only at
DESKEW_DEPTH - 1 words, so DESKEW_DEPTH - 1 must exceed 6. The headers are then
popped at the latest lane's word rate, which the earliest lane also matches, and
the decoder holds the sample pops for 6 cycles after header word 4 is popped. In
that time the earliest lane gains about 2 words, so it holds at most 8 words at
the first sample pop. The minimum depth is therefore 8, and 9 leaves one spare
entry for the rounding of the word phases.

The unit table of the plan put the block near 31,000 cells at a depth of 16.
The first synthesis gave 40,428 cells at that depth, because the receive path
came out at about 30,000 cells against 22,000 planned. Each step of depth is
about 400 cells, so the build uses the depth nearest 31,000 that keeps a spare
entry, DESKEW_DEPTH = 9. The block remains above the planned size.

7 Test
======

7.1 Modes
---------

The block is timed and tested in the three modes below. scan_mode is static in
shift and capture.

========  ==========  ==========  =========  =======
Mode      core_clk    reg_clk     scan_mode  scan_en
========  ==========  ==========  =========  =======
func      7.14 ns     14.28 ns    0          0
shift     40 ns       40 ns       1          1
capture   7.14 ns     14.28 ns    1          0
========  ==========  ==========  =========  =======

In shift both clock ports carry the 25 MHz shift clock. Each mode has a
separate SDC.

7.2 Scan chains
---------------

Every flip-flop is a scan flip-flop, stitched into 8 chains from scan_in[k] to
scan_out[k] in placement order. The longest chain is at most 5% longer than the
shortest. With the first-cut count of about 8,150 flip-flops a chain holds about
1,020, and one load takes about 41 us at 25 MHz. scan_out is driven low in the
RTL and connected to the chains by the flow.

The reg_clk flip-flops of axil_regfile and its reset synchroniser lie at the
start of one chain. That chain passes to core_clk flip-flops once, through a
lockup latch (sg13g2_dllrq_1) clocked by reg_clk, transparent while reg_clk is
low and with its reset tied inactive. The latch holds the last reg_clk bit for
half a shift cycle, so skew between the two clock trees cannot cause a hold
failure at the crossing. No chain ends on the first stage of a reset
synchroniser, because that stage samples an asynchronous port.

Every chain is checked by a shift simulation of the final netlist.

7.3 Resets and clock gates in test
----------------------------------

scan_mode bypasses both reset synchronisers, so in shift and capture the reset
ports drive the reset nets directly and the tester controls them. The clock
gates pass all clock edges while scan_en is high (section 2.3).

7.4 SRAMs
---------

The SRAMs are black boxes for test. Their BIST pins are tied off in sram_bank,
and memory test is not in the scope of this block.

8 Budgets
=========

8.1 Cells and area
------------------

The block is planned at 31,000 standard cells. The first-cut unit estimates add
up to about 29,100 cells at DESKEW_DEPTH 16, and each step of DESKEW_DEPTH moves
about 400 cells (16 lanes of 12 flip-flops and their multiplexers). DESKEW_DEPTH
is set from the first synthesis count, within 8 to 20 and never below the
minimum of section 6.3. The fanout trees of section 8.2 and the repair buffers
come on top of the planned size. Section 3.1 derives the area and the
outline.

8.2 Fanout
----------

The fanout limit of 8 of the cell library holds on all nets, clocks included.
A tree of fanout 8 needs about one buffer for every seven sinks, which gives the
figures below.

====================  ===========  ===========
Net                   Sinks        Buffers
====================  ===========  ===========
core_clk and reg_clk  about 8,150  about 1,150
scan_en               about 8,300  about 1,200
Reset nets            about 8,150  about 1,150
Total                              about 3,500
====================  ===========  ===========

At a mean of about 11 um2 these buffers take about 38,000 um2, which the region
densities of section 3.2 leave room for.

8.3 Timing
----------

At the slow corner a core_clk stage has 7.14 ns, less 0.2 ns of uncertainty,
about 0.35 ns of 5% derate and about 0.15 ns of register setup, which leaves
about 6.4 ns for clock-to-output, logic and wire. Paths between the clock
domains get the same budget (section 2.1), and paths inside the reg_clk domain
have the whole reg_clk period. The known long paths are planned as follows.

=================================  =============================================
Path                               Plan
=================================  =============================================
SRAM read to capture register      Capture register at the macro pin edge
                                   behind the zero mask (NAND2 and inverter,
                                   about 0.2 ns), SRAM clock advance of
                                   section 2.4
Read buses from the pairs to       One stage of up to about 1.6 mm through the
bank_reader                        pair channels, about 3 ns
                                   with repeaters
Bank OR                            Four-input OR of each word bit from cells of
                                   two and three inputs, with no select signal
                                   across the read bus
Header decoder                     Syndrome, correction and field checks, split
                                   over two stages if one does not close
=================================  =============================================

8.4 Port budgets
----------------

The ports are held to the budgets below. Every delay is counted from the mean
clock arrival at the block's registers, all minimum delays are 0 ns, inputs are
driven by sg13g2_buf_4 and outputs are loaded with 15 fF. The inside budget is
what remains of the period after the outside delay and the setup uncertainty.

=============================  =========  =========  =========  =============
Ports                          Direction  Clock      Outside    Inside
=============================  =========  =========  =========  =============
link_data                      in         core_clk   2.9 ns     4.04 ns
out_ready                      in         core_clk   2.5 ns     4.44 ns
out_* outputs                  out        core_clk   2.5 ns     4.44 ns
s_axi_* inputs                 in         reg_clk    7.1 ns     6.78 ns
s_axi_* outputs                out        reg_clk    7.1 ns     6.78 ns
=============================  =========  =========  =========  =============

The input registers of the links stand at the west pins and the output
registers at the east pins, so these budgets hold the wire on each side of the
register short.

8.5 Hold
--------

Hold is met at both corners with 50 ps of uncertainty, and the fast corner
binds. The short paths that
need repair are the SRAM inputs, the deskew buffer entries and the clock-gate
enables. The delay cells are not on the approved list, so hold is repaired with
buffers, and hold buffers must stay under 8% of the cell area. The SRAM clock
advance keeps the largest hold requirement, that of the SRAM data inputs, out
of this budget at the slow corner.

8.6 IR drop
-----------

The static drop on each rail (VDD and VSS) stays within 2% of the supply,
measured from the TopMetal1 supply pins with the activity of the workload run.
This is the block's share of the chip's drop budget.
