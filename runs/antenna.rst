=================================
Antenna diodes at the SRAM pins
=================================

1 Fault
=======

check_antennas, in the flow and in the sign-off command's antenna check,
judges a net that crosses an SRAM's edge from the macro's abstract. The
abstract gives each SRAM input its gate area and the Metal2 that the pin
carries (ANTENNAPARTIALMETALAREA 0.72 to 12.2 um2 a pin), but not the metal
further inside the macro, nor where the macro's own output drivers join their
pins. Measured on the GDS with the SRAMs' metal and gates, a gate behind an
SRAM input of build D14 holds more metal than the ratio of 200 allows, while
check_antennas finds no violation. The kit's antenna deck does not show it
either, since it counts any diffusion on a net as protection at every layer,
also where only a higher metal joins it to the gate.

2 Check
=======

``make antenna-strict`` (scripts/antenna_strict.sh) writes a copy of the kit's
antenna deck into the build folder, with three edits: the diode flag of the
deck is always 0, and each layer's ratio is 0 where the net, built up to that
layer, holds a diffusion of more than 0.16 um2, and counted otherwise. A
driver or a diode therefore counts only from the metal that joins it. The
copy runs on the whole final GDS, SRAMs included, and
scripts/antenna_report.py reads its report: every marker fails, as do a
report without one of the deck's 31 rules and a marker whose ratio cannot be
read. ``make antenna-faults`` shows the check failing on an sg13g2_inv_1 whose
input carries a Metal1 plate of 100 um2 (ratio 415.4 on Metal1 and above) and
passing on the same layout with an sg13g2_antennanp joined on Metal1, and on
the inverter alone.

3 D14
=====

The final GDS of D14, built again from commit 65b306e in a scratch folder
with ``make final TRIM_TRIALS=0 FLOW_THREADS=8`` (the repair stage ended on
D14's figures: setup +0.326 ns, hold +0.050 ns fast), gave 30 markers under
``scripts/antenna_strict.sh`` on 6 threads (587 s), on three gates in the
SRAMs, each marker repeated on every layer from the first one over the limit::

  Ant.b_Metal3 to TopMetal2  ratio 236.1  gates at (911.80, 685.83) and
                                          (911.80, 687.64) um, in banks[0]
  Ant.b_Metal3               ratio 204.9  gates at x 977.12 um, y 305.31 and
                                          307.12 um (banks[4]), 232.36 and
  Ant.b_Metal4 to TopMetal2  ratio 205.6  234.17 um (banks[5])

The gates lie inside the macros, 31 um above the pin edge of banks[0], 6 um
above that of banks[4] and 7 um below that of banks[5]. The report gives
gates, not nets, and the SRAM pins that they sit behind were not traced.

The same deck also runs in the sign-off command's drc check, as an own deck
(signoff/rda_ctb.toml, [decks]). ``signoff run signoff/rda_ctb.toml --only drc
-D results=<D14 rebuilt> -j 4`` on the same final database and GDS failed drc
on five items, own/antenna_strict/Ant.b_Metal3 to Ant.b_TopMetal2, six
markers each at the places above, and passed the kit's decks (1,899 s; the
own deck on one thread took about 12 minutes of it).

4 Flow
======

The flow now puts an sg13g2_antennanp beside each signal input of each SRAM
(218 a macro, 1,744 in all) and beside each gate that an SRAM output drives
(384 at the clock tree stage), as the design specification, section 3.6,
describes (flow/macro_diodes.tcl, called from flow/global_route.tcl and
flow/eco.tcl). Each diode carries the name of its pin as a property, so that
it can follow the pin onto a new net after a repair, and stands FIRM from
its first legalisation on. Three earlier forms of the same stage were tried
on this RTL and taken out again before the build below:

- Diodes free to move in later legalisation: at the end of the global route
  stage 110 pins lay more than 50 um from their diodes, since the repairs'
  legalisation had pushed them away; with a reach of 60 um and new diodes
  placed in three passes after the repairs and three after antenna repair,
  each pass pushed more out (58, 19 and 32; 69, 76 and 103), and 133 pins
  were left without one.
- Diodes on their nets during repair_design at global route: the resizer
  counted them as fanout and buffered nets for them, and its buffers split
  pins from their diodes (one such net held four A_BM pins of banks[2], their
  four diodes and two more loads). Setup at the end of that stage was
  -0.040 ns, against +0.076 ns on D14 rebuilt and +0.122 ns with the diodes
  off their nets during repair_design.
- In the repair stage, a second diode for each pin whose first lay out of
  reach: such diodes, up to 300 um from their gates after a repair had moved
  the gate, stayed on the nets as wire, and the second round of the repair
  stage ended with 8 slew and 9 capacitance violators (SRAM A_BM inputs of
  banks[0] and banks[1] up to 1.16 ns, and A_DOUT outputs of banks[1] up to
  0.17 pF against 0.06 pF). That run was stopped in its third round.

Taking a diode off its net after the repair stage has read the parasitics
stops the resizer (EST-0104), so in that stage the diodes stay on their nets
during the repairs and are moved, removed or added only after them.

5 D15
=====

D15 is the RTL of D14 built with this flow from synthesis,
``make final views TRIM_TRIALS=0 FLOW_THREADS=8`` at commit 212fa3e. Its
global route stage placed 2,128 diodes before routing (moved up to 27.26 um
in legalisation), removed one out of reach and added two after repair, and
ended with setup +0.122 ns at global route and no pin without its diode.
The repair stage ran its four rounds:

=====  =========  ==========  ==========  =====  ===========  ============
Round  Setup      Hold, slow  Hold, fast  Slew   Capacitance  Diodes added
=====  =========  ==========  ==========  =====  ===========  ============
1      +0.237 ns  +0.121 ns   +0.018 ns   2      13           58 of 59
2      +0.529 ns  +0.164 ns   +0.050 ns   0      6            19 of 23
3      +0.148 ns  +0.126 ns   +0.041 ns   0      3            5 of 10
4      +0.444 ns  -0.031 ns   -0.004 ns   2      3            4 of 8
=====  =========  ==========  ==========  =====  ===========  ============

(figures of the stage's own extraction after each round; a diode that found
no free site within reach was removed again). The final database holds 2,215
diodes at the SRAMs, and 2,620 sg13g2_antennanp in all.

On D15's GDS ``scripts/antenna_strict.sh`` found no marker (699 s on 4
threads). ``make macro-diodes`` fails on four gates without a diode within
30 um: wire13408/A (banks[1].bank.sram_dout[17]) and limit_buffer_4513539,
4613540 and 4713541, repair buffers behind SRAM outputs.

``signoff run signoff/rda_ctb.toml -j 11`` on D15, with its timing models in
views/, ended in SIGNOFF FAIL: 26 groups pass, drc among them with the own
deck (2,090 s), antenna, routing, lvs, equiv, gatesim, bench, coverage,
mutants, power (38.447 mW), ir and sdc; setup is +0.444 ns; the three
hand-off SDCs stay open on their pending rows; record fails on cell area
(875,470 um2 against 853,680 within 17,100) and wire length (3,020,100 um
against 2,954,600 within 59,100) besides its pending rows, and on the
pending row of setup slack, under which nothing failed any more (removed);
and it fails:

- electrical: capacitance at banks[5] and banks[1] A_DOUT[12] and one more
  A_DOUT pin, worst 122 fF against 64 fF at the slow corner; slew at A_DIN[38]
  of banks[0] and banks[1], 0.604 ns against 0.595 ns;
- slack: one hold endpoint, bank_data[79]_reg/Q to bank_data[80]_reg/SCD,
  -0.031 ns slow, -0.009 ns typical, -0.004 ns fast, in every mode;
- clocks: clock slew at the typical corner, 364.65 ps at
  bank_data[351]_reg/CLK against 150 ps, 27 of 7,730 pins over. Its leaf net
  clock_leaf_net_1791 drives four flip-flops and two diodes of
  repair_antennas; section 6 gives the cause.

No ECO was run on D15. On its final database check_cells, hold_share
(0.22%) and check_floorplan pass; clock_report fails at the slow corner
(core_clk skew 0.837 ns against 0.80 ns) and passes at the fast one; the
scan shift simulation and the four-state check were not run on D15.

6 Cause of D15's misses
=======================

Read on D15's databases with OpenROAD (scripts run outside the repository):

- The four pin channels, between the two SRAMs of a pair whose pin edges
  face each other, have 11,273 um2 of rows each (five rows between the
  halos). Global placement filled them to 49.8 to 52.4% and the clock tree
  stage to 57.7 to 60.3%; the diodes placed at global route took another
  23.7 to 25.0%, and the final database holds 62.6 to 66.6% logic, 25.3 to
  25.8% diodes and 8.2 to 11.8% filler there.
- Global route's legalisation moved no cell more than 60 um. The repair
  stage's legalisation of its new and resized cells, with every other cell
  held, moved cells up to 181.8, 186.8 and 185.2 um in rounds 1 to 3: 32
  cells of the final database lie 60 to 187 um from their places at the
  clock tree stage, 27 of them bank_data flip-flops that the stage had
  resized. With no free site in its channel, a cell went across an SRAM
  into the next channel or the strip under the SRAM block.
- Capacitance: each of the three A_DOUT pins drives the first of a chain of
  four sg13g2_buf_4 (limit_buffer_*, the stage's buffers at a driver near its
  limits), and all four lie across the SRAM, 145 to 153 um from the pin in y (for
  banks[5] A_DOUT[12] at y 87 to 95 um below the macro, whose pins are at
  y 239.5 um); the last drives the NAND gate of the read bus in the pin
  channel. Each round buffered the output at its driver again, and each
  buffer landed across the SRAM. The diode behind a gate adds little load:
  banks[5] A_DOUT[11] drives a NAND gate 191 um away with its diode beside
  it, within its limit.
- Clock slew: clock_leaf_1791 sits in the pin channel of banks[6] and
  banks[7] at y 273 um and drives bank_data[353] there, bank_data[354] and
  [358] at y 96 um under banks[7], and bank_data[351] at y 448 um in the
  channel behind banks[6], all moved there by the repair stage; its net
  spans 350 um across two SRAMs.
- The hold endpoint and the A_DIN[38] slew (the net of place10283, whose
  driver lies above banks[0]) were left by the stage's last round.

The flow now reserves the diodes of the SRAM inputs before global placement
(flow/place.tcl, reserve_macro_diodes in flow/macro_diodes.tcl), on the free
sites nearest their places beside the pins, off their nets until global
route; the repair stage lets the cells within 10 um of a changed cell move
in its legalisation (section 7), and logs every changed cell that
legalisation moves over 20 um.


7 D16
=====

D16 is the RTL of D15 built with the flow of commit ff5a5c2 (the SRAM
inputs' diodes reserved before global placement), ``make final
TRIM_TRIALS=0 FLOW_THREADS=8`` in a clean clone with a build folder of its
own that holds D15's synthesis and floorplan results, whose inputs did not
change, so the run starts at placement.

- Placement reserved 1,744 diodes, up to 5.07 um from their places beside
  the pins. The pin channels hold 39.5 to 42.6% logic and 21.1% diodes after
  placement (D15: 49.8 to 52.4% logic, no diodes); setup +0.255 ns by the
  stage's own estimate (D15 +0.206 ns). On the placed database check_cells,
  check_floorplan (utilization 54.65%, densities 29.86 to 52.13%), the scan
  shift simulation and ``signoff run --early`` pass.
- Global route joined the 1,744 diodes to their pins' nets and placed the
  384 diodes of the gates behind SRAM outputs (moved up to 21.56 um in
  legalisation), and ended with no pin without its diode, setup +0.117 ns
  (D15 +0.122 ns), no overflow, and 48.4 to 54.0% logic and 24.1 to 24.6%
  diodes in the pin channels (D15: 58.5 to 61.1% and 23.7 to 25.0%).
- The repair stage of commit ff5a5c2, which legalised its changed cells
  with every other cell held, changed 452 cells in its first round and
  moved 110 of them over 20 um, up to 177.7 um (bank_data flip-flops among
  them), although the channels had room: with every other cell held, a
  resized cell needs a free gap of its own width, and the free sites of a
  placed row lie in gaps of a site or two. The run was stopped there.
- A trial on D16's coarse database (fillers removed, 375 bank_data
  flip-flops sized from sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2, then
  detailed_placement; an OpenROAD script outside the repository): with every
  other cell held, 144 went over 20 um, up to 163.1 um; with the cells
  within 10 um of a changed cell free to move (clock tree cells and the
  FIRM diodes held), none moved over 0.96 um and 195 neighbours moved up to
  15.1 um, the same with 20 um. Commit 40d37e8 gives the repair stage that
  rule.
- The repair stage of commit 40d37e8, started again on D16's coarse
  database, changed 452 cells in its first round, as before, and freed 3,154
  neighbours: 80 changed cells moved over 20 um, up to 88.3 um, none of
  them a flip-flop (45 wire, 25 limit_buffer and 9 fanout buffers that
  repair had just inserted, and one gate); where repair put those buffers
  was not read. It placed 64 diodes (up to 24.7 um) and removed 12 out of
  reach. Its own extraction after round 1 gave setup +0.317 ns, hold
  +0.149 ns slow and +0.027 ns fast, no slew and one capacitance violator
  (D15's round 1: +0.237 ns, +0.121 and +0.018 ns, 2 and 13). The stage
  had not ended when this record was written; the layout was not finished
  and no sign-off run judges it.

