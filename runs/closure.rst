=====================
Closure pass (run R3)
=====================

1 Run
=====

R3 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
ad822a3, with an empty build folder. Placement P5 and global route G5 are its
own stages. The figures below come from that run's reports and from the
sign-off's report.json, unless a line names another run.

2 Misses of R2 and their causes
===============================

2.1 Setup on the read bus
-------------------------

R2 missed setup by 0.946 ns on 24 endpoints of the select stage. The worst
path started at reader.capture_beat, whose bit 3 and the two side registers
chose one of two banks for each of the 96 bits of the two words, so three
registers fanned out across the whole read bus. An a21oi_1 and a buf_1 drove
156 fF and 257 fF of wire out of the pair channels::

  reader.capture_side[0]_reg/Q  ->  a21oi_1 (156 fF)  ->  buf_1 (257 fF)
  ->  o21ai_1  ->  reader.select_data[..]_reg/D          slack -0.946

That is a structure fault before it is a sizing one. The RTL now leaves the
choice to the banks. A bank loads its capture register only when it is
selected in a capture cycle and loads zero at the next one, so each word of
the reader is the OR of its four banks and no select signal leaves the reader
(commit 0670635, design specification, section 5.2). The bench passes all runs
with the latency unchanged at 11 cycles. At global route of P5 the worst
setup slack before repair was -0.343 ns, on packer clock-gate enables and not
on the read bus, and +0.091 ns after repair.

2.2 Clock tree
--------------

The seven roots with fanout 16 to 32 came from the tree builder, which hung
every sink cluster of a small gated clock on its root buffer. Their slew of
279 ps at the typical corner followed from the same loads. A traced
distribution of the register arrivals of the first P5 tree showed two further
causes of skew. The packer's word gate stood about 600 um from the SRAM write
registers that it clocks, so its branch came 0.8 ns late, and the leaf of the
output port registers hung on a 1,200 um wire across the SRAM block.

The clock stage now moves each clock gate to the centre of its registers
before the tree is built, splits every tree net over fanout 8 into groups
with a buffer each, trims gated branches toward the mean as before, and moves
late leaves of the free tree onto earlier taps. The specification gives the
budget of the tree (section 2.5): 4.0 ns insertion and 0.8 ns skew at the
slow corner, derived from the derate and the hold cost, which
scripts/clock_report.tcl holds.

==========================  ===========  ===========  ===========
Figure at the tree stage    First tree   Gates moved  Leaves moved
==========================  ===========  ===========  ===========
core_clk skew, slow         1.160 ns     0.742 ns     0.599 ns
Latest insertion, slow      3.929 ns     3.585 ns     3.441 ns
Hold buffers                2,635        2,388        2,365
==========================  ===========  ===========  ===========

These figures use the placement estimate (scripts/clock_report.tcl on each
4_cts.odb of P5).

2.3 Placement density
---------------------

The east strip reached 61.35% after routing in R2 against the floorplan's
bound of 60%, since the tree, hold and repair buffers went on top of 54.5% at
placement. A partial blockage of 50% over the strip now shapes global
placement, and is removed before legalization. P5 places the strip at 28.9%
and the other regions at 49.5% to 50.6%, with WNS +0.027 ns at the slow corner
with ideal clocks.

2.4 ECO stage
-------------

flow/eco.tcl repairs the routed database on its own extraction in rounds:
repair_design, a buffer at each pin left within 15% of its slew or capacitance
limit (at the macro edge for an SRAM input), setup repair and hold repair with
scan_en free, legalization of the changed cells only, rerouting of the
touched nets, antenna repair and fill. It writes 5_2_eco.odb, which the final
stage reads.

2.5 R3 results
--------------

The ECO stage of R3 started from these figures at its own extraction and
closed in two rounds (build/rda_ctb/reports/5_2_eco.txt)::

  figure                           before    round 1    round 2
  setup WNS, slow (ns)             -0.290      0.001      0.255
  hold WNS, slow (ns)              -0.485      0.045      0.072
  hold WNS, fast (ns)              -0.207      0.028      0.032
  max slew violators                   22         16          0
  max capacitance violators            35          2          0
  max fanout violators                  6          1          0

The sign-off of R3 passed slack, electrical, equivalence, crossings, DRC,
LVS, antennas, power and IR drop. It failed clocks on two items::

  port_skew/func/slow_1p08V_125C/core_clk: 0.5072 ns (at most 0.5),
    chips[3].receiver.deskew.lanes[2].buffer.occupancy[0]_reg/CLK at 3.686,
    mean 3.178; 2 of 200 port registers over
  slew/func/typ_1p20V_25C: 247.28 ps (at most 150),
    banks[7].bank.capture_select_reg/CLK; 44 of 7704 pins over

The slow pins are the reader's data and capture leaves, where six registers
and up to 16 antenna diodes spread over several hundred um, and one free
leaf of chip 3 came 0.5 ns late. scripts/clock_report.tcl read the same tree
at 0.886 ns of skew at the slow corner (latest 3.777 ns, earliest 2.890 ns),
over the budget of 0.8 ns. The ECO stage therefore also moves late free
leaves and splits slow clock nets, on its own extraction, in its first round
(commit 5db9a6c), and R4 is the build with that change.

2.6 R4 results
--------------

R4 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
5db9a6c with an empty build folder. Its stages up to detailed routing are
those of R3, since nothing before the ECO stage changed. The ECO stage stopped
on EST-0104 after the new clock edits, which were database edits outside the
resizer. After the fix (commit 6d851c0, the parasitics read again after the
edits) the same build went on with ``make signoff``, which reran the ECO stage
and those after it and nothing else. In its first round the ECO stage moved
29 late free leaves and put 40 buffers on slow clock nets, and every register
kept its clock gate::

  figure                           before    round 1    round 2
  setup WNS, slow (ns)             -0.290      0.011      0.275
  hold WNS, slow (ns)              -0.485     -0.311      0.081
  hold WNS, fast (ns)              -0.207     -0.148      0.023
  max slew violators                   22         29          0
  max capacitance violators            35          0          0
  max fanout violators                  6          1          0

The port skew item of clocks now passes. The clock slew fell from 44 pins at
up to 247 ps to 3 pins at up to 203 ps, at the typical corner::

  slew/func/typ_1p20V_25C: 202.91 ps (at most 150),
    chips[3].receiver.deskew.pop_count[0]_reg/CLK; 3 of 7704 pins over

That register hangs alone on a branch buffer of the tree 820 um away, and
the split of slow clock nets left nets with one load alone. The tree budget
got worse: scripts/clock_report.tcl reads 1.113 ns of skew and 4.130 ns of
latest insertion at the slow corner, where R3 read 0.886 ns and 3.777 ns. The
buffers on the split nets add a stage to their branches, and the leaf moves
were judged with a fixed wire allowance of 0.2 ns a millimetre, which the
routed taps exceeded. Hold buffers rose from 3.06% to 3.32% of the cell
area, still under the bound of 8%.

==========================  ===========  ===========  ===========
Figure                      R2           R3           R4
==========================  ===========  ===========  ===========
Setup WNS, slow             -0.946 ns    +0.255 ns    +0.275 ns
Hold WNS, fast              -0.037 ns    +0.032 ns    +0.023 ns
Slew and capacitance        33, 26       0, 0         0, 0
Clock nets over fanout 8    7            0            0
Clock slew, typical         278.9 ps     247.3 ps     202.9 ps
Port skew, slow             0.467 ns     0.507 ns     met
Tree skew, slow             0.750 ns     0.886 ns     1.113 ns
Hold buffers                5.76%        3.06%        3.32%
East strip, routed          61.35%       32.2%        32.4%
Sign-off checks failed      4            2            1
==========================  ===========  ===========  ===========

R2's tree skew was read on the placement estimate, R3's and R4's on the
extracted SPEF of the views. The first sign-off of R4 also failed rebuilt,
since the committed views were still earlier copies. With R4's views and
recorded figures committed (09edbd9), ``make signoff`` in the same build ran
the sign-off again and ended::

  SIGNOFF OPEN rda_ctb (not signed off): 30 passed; open: clocks

The project's checks that follow it gave check_cells and hold_share PASS and
clock_report FAIL (skew and insertion at the slow corner), which stopped make.
Run by hand on R4, check_floorplan, the scan shift simulation through all 8
chains and the four-state check pass.

3 Attempts that failed
======================

* A partial blockage given as ``-max_density 0.50`` emptied the east strip,
  since the option takes percent. Given as 50, it held global placement at
  50%, but the detailed placer then took it for a full blockage and stopped
  (DPL-0036). It is now removed after global placement.
* Moving late leaves again at global route, on the routed estimate, took the
  skew from 0.60 ns at the tree stage to 0.97 ns after extraction, because
  that estimate put the mean arrival 0.35 ns above the extracted one. The
  move now happens at the tree stage only.
* The first version of the leaf move also moved leaves that lay behind a
  clock gate onto free taps. The sign-off's equivalence check of that build
  found 623 registers whose next state differed, and the workload failed on
  the final netlist. Only free leaves move now, and the clock and global
  route stages fail if any register changes its clock gate.
* The first release build stopped at global route with no SRAM clock tap
  within 200 um of bank 6. The reach now doubles until a tap is found.
* A repeater halfway along each slow clock net with a single load, for the
  lone register of R4, was tried as R5: the ECO stage with that change on a
  copy of R4's routed database, then ``signoff run --only
  clocks,slack,electrical,equiv``. Slack, electrical and equivalence passed,
  and the clock slew moved to 170 ps on 6 pins of the reader's data leaves
  (``reader.data_mode[6]_reg/CLK``). The change is not kept. The split of a
  slow net into two halves does not bring such leaves under the limit, so the
  next attempt belongs in the clock stage, where a leaf cluster spanning
  several hundred um can be broken up before routing.

4 Congestion at the channel mouths
==================================

The map rda_ctb_congestion.png shows global route G5 of R3, drawn by ``make
runs-congestion``. Each 7.2 um gcell is coloured by the route guides on
Metal2 to Metal5 that cover it, against the tracks that the layer reserves
leave there (blue empty, green half, yellow 80%, red full or over). Only
Metal5 counts over the macros. A guide covers its whole gcell even where its
net only crosses an edge, so the map overstates the load and serves to
compare regions. The router itself reported no overflow.

The load is highest at the west mouths of the pair channels and at the inside
corner of the L, where the upper leg's logic meets the SRAM block. The east
mouths and the east strip stay under half, since the read bus of the OR no
longer gathers at the reader's select registers.
