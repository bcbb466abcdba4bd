=========================
Clock tree redesign (R6)
=========================

1 Cause
=======

Run R4 missed the clock tree budget of the design specification (section
2.5) with 1.113 ns of core_clk skew and 4.130 ns of latest insertion at the
slow corner, and sign-off's clock slew limit with 202.9 ps on three register
clock pins at the typical corner. scripts/clock_stages.tcl split R4's paths by
stage on the sign-off parasitics.

==========================  ===========  ===========  ===========
Stage, R4, slow corner      Latest       Earliest     Difference
==========================  ===========  ===========  ===========
Port and trunk              0.620 ns     0.620 ns     0
Delay buffers               1.411 ns     0.804 ns     0.606 ns
Clock gate                  0.160 ns     0.169 ns     -0.009 ns
Tree levels                 1.707 ns     1.362 ns     0.345 ns
Wire in the tree            0.231 ns     0.061 ns     0.170 ns
Total                       4.130 ns     3.017 ns     1.113 ns
==========================  ===========  ===========  ===========

The tool's tree builder balanced the gated branches against the free one
with chains of delay buffers (nine stages on the latest path), and its levels
came out eleven deep with a repeater every 200 um. Each edit made after it
fixed one symptom and moved another. Without its delay buffers the tree would
still have run from 1.658 to 3.664 ns.

2 Fix
=====

The clock stage now builds both trees itself (flow/clock_tree.tcl) from the
placed registers upward, with the same stages on every register path: leaf,
gate or stand-in, branch, region, tap, a binary junction tree and the root at
the clock pin (specification, section 2.5). Clock gates are cloned for each
branch beyond the first, and no group holds nodes on both sides of a macro.
The trunk takes a repeater every 600 um, the spacing read off
scripts/repeater_table.tcl, and a rule of 0.4 um width and 0.42 um spacing on
Metal4 and Metal5. The router put about 15.3 mm of R6's 16.9 mm of trunk on
Metal2 and Metal3 at the default width, where the rule sets nothing, so the
wide rule acts on a tenth of the trunk only. Each SRAM
clock pin hangs on a trunk net through two buffers, one beside the trunk
driver and one beside the pin, and the taps are balanced with delay stages
after them. Nothing edits the tree after
the tree stage. The ECO stage checks that the tree's cells and loads are
unchanged after each round and stops if they are not. The figures of the
trials in section 3 led to the final settings.

From the tree stage on, the flow estimates wires with figures fitted to the
sign-off extraction of R4. The kit's figures give Metal2 and Metal3 three to
five times the extracted resistance.

3 Trials
========

Trials C0 to C3 ran the clock stage and global route on placement P5, which
the flow reproduces exactly, and were judged before detailed routing. C4 and
C5 are builds of the whole flow on a clean clone (with the RTL of commit
d1142a3, so a placement of their own), judged after detailed routing. The
tree stage reads the placement estimate and global route its own estimate,
both after repair (reports/\*_clock_tree.txt). Routed databases were
extracted by the flow's rules, with the capacitance scaled by 1.12 as
sign-off scales it at the slow corner. Figures are core_clk at the slow
corner, as skew / latest insertion in ns.

======  ====================================  ==============  ==============  ==============
Trial   Change                                Tree stage      Global route    Extracted
======  ====================================  ==============  ==============  ==============
C0      first build, taps balanced again at   0.397 / 2.639   0.677 / 3.176   not run
        global route
C1      no edits after the tree stage         0.397 / 2.639   0.550 / 2.894   0.657 / 2.926
C2      SRAM taps on trunk nets only          0.257 / 2.638   0.546 / 2.990   not run
C3      regions of 300 um (from 400)          0.319 / 2.814   0.568 / 3.200   not run
C4      C3 at commit d1142a3                  0.338 / 2.810   0.594 / 3.134   0.705 / 3.196
C5      no group across a macro, SRAM tap     0.322 / 2.820   0.354 / 2.955   0.325 / 2.867
        buffer beside its trunk driver
======  ====================================  ==============  ==============  ==============

Balancing the taps again at global route raised the skew, because the delay
stages that it added came out longer than the estimate that chose them, so
C1 dropped it. In C1 an SRAM tap on a tap net made that tap's registers
0.15 ns late after the balance, so C2 hangs the SRAMs on trunk nets only.
Routing the clock nets on Metal4 and Metal5 only (a trial of C1's tree) gave
0.608 ns of skew at global route against 0.533 ns on Metal2 to Metal5, and
was not kept.

The clock slew was read by an own probe at the typical corner, on the
extraction without scaling, over every input pin of the clock nets. The
figures below are the worst of those. Sign-off judges the clock pins of
registers and macros only, and the probe restricted to those pins gives
exactly sign-off's figure on R4 (202.9 ps on three pins). The worst pins of
C1, C4 and D6 are buffer inputs of the tree, which sign-off does not judge,
so they cost delay and variation only. Those of C5 are SRAM clock pins, which
it judges. On D6 the worst register or macro clock pin reads 61.9 ps.

======  ==================  =================================================
Trial   Worst slew, tree    Where
======  ==================  =================================================
C1      150.9 ps (2 over)   gate clone behind a region net of 400 um
C4      302.9 ps (8 over)   trunk net of junction 15 with four SRAM tap
                            buffers at their pins; a tap net whose regions
                            lay above and below one SRAM row
C5      229.5 ps (7 over)   SRAM clock pins driven over up to 800 um by one
                            buffer; junction nets with two edges of up to
                            1,000 um
D6      197.3 ps (3 over)   the wire between an SRAM's two tap buffers, and
                            the feed of the top junction
======  ==================  =================================================

C3 holds regions to 300 um because of C1. C5 splits any group with nodes on
both sides of a macro at the macro, which took the skew after routing from
0.705 to 0.325 ns, and moves the SRAM tap buffers beside their trunk
drivers. D6 and R6 add a second buffer beside each SRAM pin and a trunk
repeater every 600 um instead of 1,000 um.

4 Result
========

R6 is the whole flow and sign-off on a clean clone of commit 7ce2d02, and R6b
the sign-off of R6's database against R6's views (runs/README.rst). The
clock figures below are at the slow corner on the views' extraction
(scripts/clock_report.tcl and scripts/clock_stages.tcl, run by
``make signoff`` in R6b), and the slew and port skew are sign-off's.

============================  ===========  ===========  ==================
Figure                        R4           R6           Budget or limit
============================  ===========  ===========  ==================
core_clk skew                 1.113 ns     0.569 ns     0.8 ns
Latest insertion              4.130 ns     3.338 ns     4.0 ns
Mean insertion                3.314 ns     3.003 ns     \-
Delay buffers, mean path      1.040 ns     0.472 ns     \-
Worst clock pin slew, typ     202.9 ps     62.2 ps      150 ps
Pins over the slew limit      3            0            0
Port skew, slow               passed       0.307 ns     0.5 ns
Hold buffers                  3.32%        0.27%        8%
Setup WNS, slow               +0.275 ns    +0.457 ns    0
Hold WNS, fast                +0.023 ns    +0.048 ns    0
============================  ===========  ===========  ==================

Between the latest and the earliest register of R6, the tree cells differ
by 0.474 ns and the wire by 0.107 ns, and the delay stages take back
0.197 ns. The latest register is a read capture register in the pair channels
(bank_data[296]), whose branch runs along the 60 um channel. R6's sign-off
passes the clocks check, 24 of 24 items, and R6b passes every check. No
antenna diode sits on a clock net of R6's final database; the antenna repair
put its 327 diodes on data nets only.

5 Not done
==========

The clock nets are not routed ahead of the other nets: global routing takes
them together with the data nets, and the tree is judged on the global-route
estimate and on extraction after detailed routing. The clock pins were not
moved. The top junction lies 995 um of trunk from
core_clk in R6, and a pin under it would save about 0.08 ns at the cost of
moving the register port's pins. The junction tree over 30 taps is balanced
by stage count, and 137 delay stages in front of the taps make up the rest,
0.472 ns on the mean path. The taps are balanced on the placement estimate
only. Two builds of the same inputs (D6 and R6) gave the same tree-stage
reports but different databases, and from global route on different
layouts. The cause was found later in the placer's mirroring step, whose
order follows memory addresses (reproducibility.rst).
