# rda_ctb

rda_ctb is the link aligner and time-bin corner-turn buffer at the input of the
TPC readout concentrator. It aligns 16 links from four front-end chips, lines
up the four links of each chip, decodes and corrects the packet headers, stores
one 32-sample window of each chip in a ping-pong pair of 256x48 SRAMs, and
sends each time bin out as a 128-sample vector on an 80-bit valid/ready port.
An AXI4-Lite port at half the core clock holds the enables, SYNC and the error
counters. The block is built flat in IHP SG13G2 at 140 MHz from the approved
cell list, with an L-shaped outline.

![Routed layout, run R8](runs/rda_ctb_layout.png)

Release 1.0 is signed off by run R8, one `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of commit 3c25347 with an empty
build folder, not resumed: SIGNOFF PASS with the release bars (31 checks,
the record included), and every check of the project passes. The flow builds the same databases
and views twice. Builds D7 and D8 of one commit agree at every stage, and R7
and R8 rebuilt the same layout (runs/reproducibility.rst). The clock tree is
the designed tree of runs/clock_tree.rst. core_clk skew is 0.578 ns and the
latest insertion 3.395 ns at the slow corner against the budget of 0.8 and
4.0 ns, and the worst clock pin sees 64 ps of slew at the typical corner.

## Targets and results

The table gives each target of the specification against the figure of the
release run R8 (see runs/README.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow, 1.08 V, 125 C | 7.14 ns, WNS >= 0 | +0.496 ns | R8 |
| Hold at slow and fast corners | >= 0 | +0.163 ns slow, +0.040 ns fast | R8 |
| Latency, last frame word to first beat | <= 14 cycles | 11 cycles | R8 bench |
| Cycles from first to last beat of a window | <= 512 | 512 | R8 bench |
| Die area (bounding box of the L) | <= 3,148,000 um2 | 3,147,476 um2 (2135.04 x 1474.20 um) | R8 |
| Utilization at floorplan | 52% | 52.2% | R8 |
| Region densities | under 60% | 49.6% to 52.6% placed (east strip 29.1%), 53.3% to 58.9% routed (east strip 32.5%) | R8 |
| Cells | 31,000 planned | 36,717 after scan replacement | R8 |
| Scan chains | 8, within 5% | 8 of 962 to 963 flip-flops, shift simulation passes | R8 |
| Off-list instances | none, tree, hold, tie and fill included | none in the final database | R8 (check_cells) |
| Hold buffers | under 8% of cell area | 0.27% (3.32% in R4) | R8 (hold_share) |
| Clock tree, slow corner | skew <= 0.8 ns, insertion <= 4.0 ns | 0.578 ns, 3.395 ns (R4: 1.113 ns, 4.130 ns) | R8 (clock_report) |
| Clock slew, typical corner | <= 150 ps | 64 ps worst, 0 of 7,704 pins over (203 ps on 3 pins in R4) | R8 |
| Port skew to the mean arrival | <= 0.5 ns | 0.302 ns | R8 |
| Static IR drop | within 2% a rail | 0.071% VDD, 0.080% VSS (0.97 mV), 47.3 mW workload power | R8 |
| Fanout 8, slew, capacitance | Liberty and SDC limits | met | R8 |
| DRC, LVS, antennas | clean | clean | R8 |
| Equivalence, gate-level simulation | pass | pass | R8 |
| Bench, coverage | every run passes, 90% lines and branches | 12 runs pass, 99.75% lines, 98.94% branches | R8 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | R8 |
| Two builds of one commit | equal databases and views | equal at every stage (D7, D8, R7, R8) | runs/reproducibility.rst |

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
| `make signoff` | The whole flow to GDS, the hand-off views, `signoff run`, and the project's own checks on the final database |
| `make views` | The hand-off views of the final database (doc/integration.rst) |
| `make views-copy` | The views that are committed under views/ |
| `make runs-picture`, `make runs-congestion` | The pictures under runs/ |
| `make model`, `make model-faults` | The two Rumur models of the bank hand-over, and their rule switches (outside CI) |
| `make probes`, `make probe-faults` | The read path assertions over every bench run (in CI), and their planted faults (outside CI) |
| `make fingerprints`, `make fingerprint-compare OTHER=...` | Content fingerprints of each stage's database, and their comparison with another build |
| `make fingerprint-faults` | The fingerprint comparison on a moved cell and a removed wire |
| `make handoff-compare` | Port slacks under the flow's and the hand-off SDC (doc/integration.rst, section 7) |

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
- doc/release.rst: what release 1.0 contains
- runs/: the run table and the run records

## Open items

signoff/pending holds no row. Further points, written down plainly:

- The SRAM clock advance is 0.835 to 1.242 ns at the slow corner in R8
  against the target of about 0.8 ns, because the taps are balanced after
  the SRAM taps are chosen (design specification, section 2.4). Setup and
  hold of the SRAM paths pass at every corner.
- The taps are balanced with 137 delay stages (0.472 ns on the mean path at
  the slow corner in R8), because the junction tree over 30 taps is balanced
  by stage count only. The clock pins were not moved under the top junction.
- The trunk's wide rule covers Metal4 and Metal5 only, and the router put
  about 15.3 mm of the 16.9 mm of trunk on Metal2 and Metal3 at the default
  width (measured on R6, not again on R8). Holding the trunk nets alone to
  Metal4 and Metal5, or widening them on every layer, was not tried. Clock
  nets are not routed ahead of the data nets.
- The south strip is routed at 58.9% against the bound of 60%.
- The skew window between the clock pins is 0.110 ns early to 0.153 ns late
  in R8 (0.205 to 0.230 ns in R3); the early limit is a configuration
  register write in functional mode (doc/integration.rst, section 5.2).
- `make probe-faults` (4.8 min on this machine under load) stays outside CI,
  which aims at 20 minutes. `.ci/run` with `make probes` in it took
  19.5 min on a clean clone of commit 3c25347 on this machine, beside
  another build.
- Reading bank_reader, not by simulation: after a started window is cut by a
  take-back, the other chips' banks of that window stay held until their
  last read is captured, which takes longer under back-pressure. A close of
  one of those chips in that gap looks as if it would count OVERRUN a second
  time without dropping anything more. Neither the models (which count no
  events) nor the bench runs cover this case, and it was not simulated.
- The hand-over model sends one close at a time, so two chips taking back
  banks of the same waiting window in one cycle is not covered by it.
- Two mutants of the sign-off's draw survive and are held to be equivalent
  (doc/design_review.rst, section 3).
- The front ends are assumed never to restart to an earlier window number
  (design review M-4).
