# rda_ctb

rda_ctb is the link aligner and time-bin corner-turn buffer at the input of the
TPC readout concentrator. It aligns 16 links from four front-end chips, lines
up the four links of each chip, decodes and corrects the packet headers, stores
one 32-sample window of each chip in a ping-pong pair of 256x48 SRAMs, and
sends each time bin out as a 128-sample vector on an 80-bit valid/ready port.
An AXI4-Lite port at half the core clock holds the enables, SYNC and the error
counters. The block is built flat in IHP SG13G2 at 140 MHz from the approved
cell list, with an L-shaped outline.

![Routed layout, build D15](runs/rda_ctb_layout.png)

Release 1.1 is the current release (commit 007b0b1, run R9). Release 1.2,
which recovers power and mends six faults at the ports (design review E-2
to E-7), is built but not recorded or released. Its RTL gates the aligners'
SYNC search registers and loads their word registers only with a word,
which cuts the toggles at 1,728 deskew entries (design specification,
section 2.3; runs/power.rst). The layout is rebuilt from synthesis on
release 1.0's outline, pins, macro placement and power grid. A trim in two
steps, around the repair stage, changes clock buffer masters so that the
mean clock arrivals come back to those of release 1.0's hand-off SDC, and
with them the SDC itself (design specification, section 2.6); it has not yet
reached them.

Build D15 is the layout of the same RTL with an antenna diode beside every
SRAM input and every gate that an SRAM output drives (design specification,
section 3.6; runs/antenna.rst), built from synthesis in this checkout's build
folder with `make final views TRIM_TRIALS=0 FLOW_THREADS=8` at commit
212fa3e, that is without the trim, and judged by
`signoff run signoff/rda_ctb.toml -j 11` with D15's timing models in views/.
On D14's GDS the SRAMs' own metal put six gates, two in each of three SRAMs, over the antenna
ratio of 200 (236.1 and 205.6) while every antenna check passed, because
check_antennas reads the SRAMs from their abstract. The sign-off command now
also runs a copy of the kit's antenna deck in which a driver or a diode
counts only from the metal that joins it, as an own deck in its drc check;
on D14's GDS it failed drc on five items. On D15 the deck finds
no marker (scripts/antenna_strict.sh, 699 s on 4 threads), and the sign-off
antenna and drc checks pass (drc with the own deck). D15 is not signed
off: its run of the command ends in SIGNOFF FAIL (26 groups pass; the
hand-off SDCs open on their pending rows; record fails on cell area and wire
length besides its pending rows) and fails electrical (capacitance of three SRAM A_DOUT outputs,
worst banks[5] A_DOUT[12] at 122 fF against 64 fF; slew of A_DIN[38] of
banks[0] and banks[1] at 0.604 ns against 0.595 ns), slack (one hold
endpoint, bank_data[79]_reg/Q to bank_data[80]_reg/SCD, -0.031 ns slow,
-0.004 ns fast) and clocks (clock slew at the typical corner, 364.65 ps at
bank_data[351]_reg/CLK against 150 ps, 27 pins over), and
`make macro-diodes` fails on four repair buffers behind SRAM outputs that
found no free site for a diode within 30 um. The cause lay in the pin
channels between the SRAMs (runs/antenna.rst, section 6): the diodes, placed
at global route, took a quarter of their rows after placement had filled
them, and the repair stage's legalisation then moved resized and new cells
up to 187 um, across an SRAM, which made the long A_DOUT nets and the
clock leaf net that spans two SRAMs. The flow at this commit reserves the
SRAM inputs' diodes before global placement, and its repair stage lets the
cells within 10 um of a changed cell move in legalisation, since a cell
that needs a gap of its own width among held cells was moved across an
SRAM even with room in the channel; its layout, D16, has not been finished
or judged (runs/antenna.rst, section 7). No layout of release 1.2's
RTL both carries the diodes and passes sign-off. The table below gives D14's
figures, the last layout judged without the diodes.

D14, the layout of the RTL at commit ce61495 without these diodes, ended its
second sign-off run in SIGNOFF OPEN (29 groups pass, the hand-off SDCs and
the record check open on pending rows; setup +0.326 ns, hold +0.051 ns fast,
38.256 mW). D14 and D15 were built without the trim, because the trim's
detailed routes first left nets without a wire and then stopped on D13
(runs/power.rst, section 8). Release 1.2 is therefore not cut.

Earlier builds of release 1.2's power RTL (before the mends) are in
runs/power.rst: D11 (37.12 mW, core_clk mean 15 ps short) and D12s
(37.14 mW, hold met, means 10 and 26 ps off), the first builds with the
trim. D13 (38.02 mW, setup +0.342 ns) is the layout of the first four mends
without the trim (runs/power.rst, section 8).

## Targets and results

The table gives each target of the specification against the figures of
build D14 (release 1.2's RTL with the mends, built without the trim, not
released), and of release 1.1's run R9 where they differ.

| Target | Specification | D14 (1.2, not released) | R9 (release 1.1) |
|---|---|---|---|
| Workload power, typical corner | goal of 1.2: <= 40.2 mW | 38.26 mW | 47.25 mW |
| Clock tree power | none | 13.04 mW | 15.29 mW |
| Core clock, setup at slow, 1.08 V, 125 C | 7.14 ns, WNS >= 0 | +0.326 ns | +0.440 ns |
| Hold at slow and fast corners | >= 0 | +0.186 ns slow, +0.051 ns fast | +0.163 ns, +0.039 ns |
| Latency, last frame word to first beat | <= 14 cycles | 11 cycles | 11 cycles |
| Cycles from first to last beat of a window | <= 512 | 512 | 512 |
| Die area (bounding box of the L) | <= 3,148,000 um2 | 3,147,476 um2 (2135.04 x 1474.20 um) | same |
| Utilization at floorplan | 52% | 52.49% | 52.2% (R8) |
| Region densities | under 60% | 55.52% worst routed (west lower leg); south strip 53.10% | 58.9% worst (R8) |
| Cells | 31,000 planned | 37,185 after synthesis | 36,726 |
| Scan chains | 8, within 5% | 8 of 966 to 967 flip-flops, shift simulation passes | 963 to 964 |
| Off-list instances | none | none in the final database (check_cells) | none |
| Hold buffers | under 8% of cell area | 0.21% (252 buffers, repair_timing's and the repair stage's endpoint chains counted) | 0.27% |
| Clock tree, slow corner | skew <= 0.8 ns, insertion <= 4.0 ns | skew 0.551 ns (clock_report), mean arrival 2.825 ns, latest 3.134 ns | 0.578 ns, 3.395 ns |
| Clock slew, typical corner | <= 150 ps | 63.3 ps worst | 63.7 ps |
| Port skew to the mean arrival | <= 0.5 ns | 0.243 ns | 0.302 ns |
| Static IR drop | within 2% a rail | 0.125% worst rail (1.50 mV) | 0.080% |
| Fanout 8, slew, capacitance | Liberty and SDC limits | met | met |
| DRC, LVS, antennas | clean | DRC and LVS clean; antennas clean by check_antennas, but the strict antenna deck finds six gates inside three SRAMs over 200 (236.1 worst) | clean by check_antennas (the strict deck was not run) |
| Equivalence, gate-level simulation | pass | pass | pass |
| Bench, coverage | every run passes, 90% lines and branches | 12 runs pass, 99.76% lines, 99.32% branches | 99.75%, 98.94% |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 19 of 20 |
| LEF, pin tables, hand-off SDCs | equal to release 1.0's | LEF and pin tables equal; SDCs differ in the mean arrivals (core_clk 2.825 against 3.053 ns, reg_clk 2.816 against 2.965 ns) | equal |

Setup at D14 is 0.21 ns under D12s's (+0.532 ns). Its worst path runs from
chips[2].receiver.close_valid through the reader's close, late rule and
start logic to the enable of its data_gate, launched on one half of the
clock trunk and captured on the other; it misses the record check's tolerance of 0.143 ns
on setup (D15's +0.444 ns lies within it). The
worst hold path is at the fast corner, +0.051 ns. D14 has 764 more cells
after synthesis than D13, mostly two- and three-input NAND gates; its late
rule compares each close with two started windows where D13's subtracted
one, and the two netlists were not compared further.

## RTL

The RTL was frozen at commit 01d3be5 for the first full passes. It changed
twice since then. In commit 0670635 the read bus became an OR of cleared
banks, because the bank select of R2 missed setup by 0.946 ns (runs/closure.rst,
design review R3-1). In commit d1142a3 a window that has not started is
dropped whole at the first take-back of one of its banks, because the bench
run backpressure, with chips 2 and 3 closing ten cycles after chips 0 and 1,
found such a window counted twice in OVERRUN and its first vector emitted
(design review DR-3). A later RTL change needs a reason from a report, a
review finding or a failing test, and its commit names that reason.

rtl/ and tb/ hold release 1.1's sources since commit 6ba2118, which applied
the two patches of that release (the OVERRUN rule of design review E-1 and the
take-back cases of run backpressure). Release 1.2 changed rtl/link_aligner.sv
for power: the SYNC match counts and lock offset sit behind a search gate, and
the word register and its type load only with a word at the gearbox, behind a
word gate (design specification, section 2.3). The breakdown of release 1.1
that called for each of them is in runs/power.rst. Commit f782bee mends four
faults at the ports in header_decoder and bank_reader (design review E-2 to
E-5), and commit ce61495 two more, the late rule in bank_reader and the core
reset's entry in reset_sync (E-6 and E-7). The bench has a case for each
that fails on the RTL before its mend. These mends are built from synthesis
in a new layout (D14), so no ECO carries them. The scripts in eco/ are those of release 1.1's functional ECO on
release 1.0's layout; they stay outside the build and CI and run at commit
007b0b1, whose Makefile holds their rules (doc/release.rst).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It checks the documents,
runs `signoff run signoff/rda_ctb.toml --only lock,design,bench,coverage,mutants`,
runs the read path assertions over every bench run (`make probes`), builds
the flow through placement, runs `signoff run --early` on the placed
database, holds the placed design to the floorplan and scan targets
(scripts/check_floorplan.tcl, scripts/check_cells.tcl), and runs the scan
shift simulation and the four-state check.

| Command | What it does |
|---|---|
| `make place` | Synthesis, floorplan and placement into build/rda_ctb |
| `make ci` | The checks of continuous integration |
| `make signoff` | The flow to GDS with the clock arrival trim, the views, `signoff run` and the project's checks |
| `make final views TRIM_TRIALS=0` | The layout without the clock arrival trim, as builds D13 to D15 were made (design specification, section 2.6) |
| `make views` | The hand-off views of the final database (doc/integration.rst) |
| `make views-copy` | The views that are committed under views/ |
| `make runs-picture`, `make runs-congestion` | The pictures under runs/ |
| `make model`, `make model-faults` | The two Rumur models of the bank hand-over, and their rule switches (outside CI) |
| `make probes`, `make probe-faults` | The read path assertions over every bench run (in CI), and their planted faults (outside CI) |
| `make fingerprints`, `make fingerprint-compare OTHER=...` | Content fingerprints of each stage's database, and their comparison with another build |
| `make fingerprint-faults` | The fingerprint comparison on a moved cell and a removed wire |
| `make hold-share-faults` | The hold share check on hold buffers over the limit, under repair_timing's names and under the repair stage's endpoint chain names |
| `make spef-opens-faults` | The open check of the extraction (scripts/spef_opens.py) on a dropped resistor and an unreadable line |
| `make handoff-compare` | Port slacks under the flow's and the hand-off SDC (doc/integration.rst, section 7) |
| `make power-estimate STAGE=4_cts` | Workload power at the typical corner on a stage's database, before routing (runs/power.rst) |
| `make arcs`, `make arcs-faults` | Timing model arcs against release 1.1's, and the compare on a model that lost an arc |
| `make macro-diodes` | A diode of its own beside each SRAM input and each gate that an SRAM output drives, on the final database (scripts/check_macro_diodes.tcl) |
| `make antenna-strict` | Antenna ratios of the final GDS with the SRAMs' metal and gates, drivers and diodes counted only from the metal that joins them (scripts/antenna_strict.sh, about 10 minutes on 6 threads) |
| `make antenna-faults` | Both checks on bad layouts: a Metal1 plate on an inverter's input, and a final database with one SRAM pin's diode removed |

`make signoff SIGNOFF_FLAGS=--record` also renews runs/signoff.csv, and
`SIGNOFF_FLAGS=--release` applies the release bars. The command takes only
one of the two in a run, since a release compares its figures with the
record. The
project needs the `signoff` command of this machine, which is its sign-off,
together with Yosys, OpenROAD, KLayout, Verilator, Icarus Verilog, Tcl,
ImageMagick and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` also needs
Debian's `rumur` package. `build/` may be a link to a cache folder, and every
result in it is rebuilt from the committed files.

## Documents

- doc/specification.rst: the design, its floorplan, clocking, hand-over and budgets
- doc/interface.rst: ports, link format, registers and behaviour at the ports
- doc/design_review.rst: the review findings and what covers each
- doc/integration.rst: notes for the concentrator top
- doc/release.rst: what release 1.2 contains, and how releases 1.0 and 1.1 are rebuilt
- runs/: the run table and the run records

## Open items

signoff/pending holds seven rows, with D15's figures: the three hand-off
SDCs, and the power, the count of excepted endpoints, the cell area and the
wire length of the record check. Release 1.2 is not cut until they are closed. Further
points, written down plainly:

- D15 (antenna diodes at the SRAMs) misses sign-off and a project check, as
  the status above lists: A_DOUT capacitance (3 pins, up to 122 fF against
  64 fF), A_DIN[38] slew (2 pins, 0.604 ns against 0.595 ns), one hold
  endpoint (-0.031 ns slow), clock slew at the typical corner (27 pins, up to
  364.65 ps against 150 ps, on a leaf net whose flip-flops the repair stage
  moved across two SRAMs; clock_report gives core_clk a skew of 0.837 ns
  against 0.80 ns at the slow corner), and four repair buffers behind SRAM
  outputs without a diode within 30 um (make macro-diodes). Their cause
  was the full pin channels (runs/antenna.rst, section 6); the stage stopped
  after its fourth round, and no ECO was run on D15. Its record check also
  fails on cell area (875,470 um2 against the record's 853,680 um2 within
  17,100) and wire length (3,020,100 um against 2,954,600 um within 59,100);
  the 2,215 diodes add 12,057 um2 and their wires by design, and both stand
  in signoff/pending. The scan shift simulation and the four-state check
  were not run on D15.
- The flow at this commit (the SRAM inputs' diodes reserved before global
  placement, neighbours of changed cells free in the repair stage's
  legalisation) has been run through the first steps of the repair stage:
  CI's checks pass on its placed database, and global route ends with
  setup +0.117 ns, no overflow and every SRAM pin and gate with its diode.
  In the repair stage's first round the largest move of a changed cell
  fell from 177.7 to 88.3 um, and no flip-flop moved over 20 um. Its
  layout, D16, was not finished; no sign-off run judges it
  (runs/antenna.rst, section 7).
- The sign-off command's antenna check runs check_antennas, which reads the
  SRAMs from their abstract and does not see the metal and gates inside
  them. The strict copy of the kit's antenna deck stands in for it: it runs
  as an own deck in the command's drc check ([decks] in signoff/rda_ctb.toml,
  written into the build folder by `make antenna-deck`, which `make signoff`
  runs first), and with its ratios as `make antenna-strict`. A run of the
  command without that file fails drc.
- The flow's timer counts the diodes at the SRAMs as fanout, which sign-off
  does not; in the repair stage they stay on their nets during repair, so
  repair_design buffers some nets for them (30 fanout violators in the
  stage's last round by the flow's count).

- The trim (design specification, section 2.6) reached reg_clk's arrival
  within 0.12 ps on D11 but left core_clk 15.4 ps early; on D12 neither
  clock reached its figure, and D13 and D14 were built without it. Every detailed
  route on a routed database changes trunk wires (runs/power.rst, section
  7): with the trunk rule on, the router leaves gaps in trunk wires that it
  takes apart (17 of 35 nets after a route with no change), which the open
  check routes again; with the rule off, as the flow sets it for the repair
  and trim stages, it rewires them at the default width, and the repair
  stage moved the mean core_clk arrival by -48 ps or by +139 to +146 ps.
  Holding the clock nets' wires as FIXED wiring kept the trunk whole in a
  first route, but the router carries a net's fixed state into its next
  call in the same session and then left nets without a wire
  (runs/power.rst, section 8), so it was taken out again. It would serve
  with each detailed route in an OpenROAD session of its own. The trunk
  levels below the trunk top now give the coarse mix steps of about 1 ps.
  reg_clk's mixes missed the timer by up to 22 ps on D12 and by 7 to 11 ps
  on D13.
- A trim build of D13's routed database with the flow of commit 12b0d39 (6
  threads, a copy of the build folder) ended its coarse step at 3.0493 ns
  (core_clk, aim 3.049 ns) and 2.9756 ns (reg_clk); its repair stage then
  moved core_clk by +99 ps, and the fine step's first plan stayed 59 ps
  above the target (runs/power.rst, section 8.3). It had not reached the
  final stage when D13 was committed and is not used.
- An incremental global route that held the repair stage's nets to Metal2
  and Metal3 gave more shorts on Metal4 and Metal5, and one around each trim
  trial rerouted no net and broke the next trial's guides (DRT-0218); both
  were taken out again (runs/power.rst, section 7.3).
- The trunk lay 96.2% on Metal4 and Metal5 after D11's detailed route and
  89.1% in its final database, since the reroutes of the open check and the
  trim do not run the global router. With the rule off during the later
  routes, parts of the trunk are rewired at the default width; D12's share
  at the wide width was not measured.
- Release 1.2's record run and its release run (two clean builds, then
  `make signoff SIGNOFF_FLAGS=--release`) have not been made. views/ holds
  D15's timing models (runs/README.rst says how D15 was built).
- Lever L3 (leaves sg13g2_buf_2, branch buffers sg13g2_buf_4) saved 2.09 mW
  more at the clock tree stage but cost 0.21 ns of setup at global route
  (runs/power.rst). The taps are still balanced with delay stages, the SRAM
  clock advance is 0.774 to 1.163 ns at the slow corner on D14
  (clock_report), and the reset still reaches
  its flip-flops through chains of sg13g2_buf_1, as the points below give
  for earlier runs.

- The SRAM clock advance is 0.835 to 1.242 ns at the slow corner in R8
  against the target of about 0.8 ns, because the taps are balanced after
  the SRAM taps are chosen (design specification, section 2.4). Setup and
  hold of the SRAM paths pass at every corner.
- The taps are balanced with 137 delay stages (0.472 ns on the mean path at
  the slow corner in R8), because the junction tree over 30 taps is balanced
  by stage count only. The clock pins were not moved under the top junction.
- Clock nets are not routed ahead of the data nets.
- The skew window between the clock pins is 0.110 ns early to 0.153 ns late
  in R8 (0.205 to 0.230 ns in R3); the early limit is a configuration
  register write in functional mode (doc/integration.rst, section 5.2).
- `make probe-faults` (4.8 min on this machine under load) stays outside CI,
  which aims at 20 minutes. `.ci/run` with `make probes` in it took
  19.5 min on a clean clone of commit 3c25347 on this machine, beside
  another build.
- A close is late when its window equals one of the last two started
  windows (design specification, section 5.6). Window numbers repeat after
  65,536 windows, so after a pause of 65,534 or 65,535 windows (0.42 s)
  without a core reset the first one or two windows are taken as late and
  not emitted. No bench case covers it, since it needs about 59 million
  cycles of simulation. The reference model counts a close late for any of
  the last eight windows that it decided (started, or dropped whole before
  the first beat), so the two would differ on a close of a window three or
  more windows back, which the interface assumptions rule out, and on a
  second close of a window dropped whole. No case sends either.
- The core's reset asserts two core cycles after the register port stops
  and releases with it (design specification, section 2.2), so a core_rst_n
  pulse of the minimum four cycles holds the core in reset for one to two
  cycles. A pulse of two cycles or less, below the minimum, can glitch the
  core's reset.
- Run axi raises scan_mode at a quiet point of functional traffic, with
  scan_en low, to check that the reset bypass keeps the core out of reset
  while core_rst_n is high. The interface gives scan_mode as static, and no
  case changes it during traffic. Its second part pulses core_rst_n for the
  minimum four cycles in scan_mode, which the synchronised path would also
  act on, so it does not tell the bypass from the synchroniser.
- The RTL keeps some banks held longer than section 4.7 gives (chips 0 and 1
  after a cut at beat 8 or later, every chip after a cut at beat 0), until the
  cycle after the window ends. This cannot be seen at the ports.
- The probe overrun_once checks at most one OVERRUN a window. A count for a
  window that should not count at all is caught by the bench's cases only.
- Run saturation takes 21 to 33 s of the bench's 40 s on this machine,
  depending on the load, so the bench's time is close to its bar on a busy
  machine. The 1.1 cases add about 1 s.
- One mutant of the sign-off's draw survives and is held to be equivalent
  (doc/design_review.rst, section 3).
- The front ends are assumed never to restart to an earlier window number
  (design review M-4).
