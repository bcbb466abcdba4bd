# rda_ctb

rda_ctb is the link aligner and time-bin corner-turn buffer at the input of the
TPC readout concentrator. It aligns 16 links from four front-end chips, lines
up the four links of each chip, decodes and corrects the packet headers, stores
one 32-sample window of each chip in a ping-pong pair of 256x48 SRAMs, and
sends each time bin out as a 128-sample vector on an 80-bit valid/ready port.
An AXI4-Lite port at half the core clock holds the enables, SYNC and the error
counters. The block is built flat in IHP SG13G2 at 140 MHz from the approved
cell list, with an L-shaped outline.

![Routed layout, run R9](runs/rda_ctb_layout.png)

Release 1.1 is the current release. It corrects the OVERRUN count of release
1.0 (design review E-1, interface specification, section 4.7) by a functional
ECO on the routed layout of release 1.0: the same abstract, pins, outline and
clock tree, every cell of 1.0 where it was, 21 gates added and 6 dead gates
removed. Run R9, one `make signoff SIGNOFF_FLAGS=--release` on a clean
checkout of commit 007b0b1 with an empty build folder, not resumed, rebuilt
release 1.0 and the ECO and signed off both: SIGNOFF PASS for rda_ctb and
for rda_ctb_eco with the release bars, [frozen] included, and every check of
the project passes on both databases. Release 1.0's database equals that of
its own release run R8 at every stage, and build D9 of the same commit gave
the same databases as R9, the ECO stage included (runs/eco.rst,
runs/reproducibility.rst). The top takes the new GDS, netlists, parasitics
and timing models and keeps the LEF, pin table and SDCs of 1.0
(doc/integration.rst, section 13).

## Targets and results

The table gives each target of the specification against the figure of
release 1.1's run R9, the ECO's database (see runs/README.rst). Where R9 did
not measure a figure again, the row names release 1.0's run R8, whose layout
the ECO keeps but for 21 added and 6 removed gates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow, 1.08 V, 125 C | 7.14 ns, WNS >= 0 | +0.440 ns (1.0: +0.496 ns) | R9 |
| Hold at slow and fast corners | >= 0 | +0.163 ns slow, +0.039 ns fast | R9 |
| Latency, last frame word to first beat | <= 14 cycles | 11 cycles | R9 bench |
| Cycles from first to last beat of a window | <= 512 | 512 | R9 bench |
| Die area (bounding box of the L) | <= 3,148,000 um2 | 3,147,476 um2 (2135.04 x 1474.20 um) | R9 |
| Utilization at floorplan | 52% | 52.2% | R8 |
| Region densities | under 60% | 49.6% to 52.6% placed (east strip 29.1%), 53.3% to 58.9% routed (east strip 32.5%) | R8 |
| Cells | 31,000 planned | 36,726 after synthesis of the patched RTL (1.0: 36,717) | R9 |
| Scan chains | 8, within 5% | 8 of 962 to 963 flip-flops, shift simulation passes | R9 |
| Off-list instances | none, tree, hold, tie and fill included | none in the final database | R9 (check_cells) |
| Hold buffers | under 8% of cell area | 0.27% | R9 (hold_share) |
| Clock tree, slow corner | skew <= 0.8 ns, insertion <= 4.0 ns | 0.578 ns, 3.395 ns | R9 (clock_report) |
| Clock slew, typical corner | <= 150 ps | 64 ps worst | R9 |
| Port skew to the mean arrival | <= 0.5 ns | 0.302 ns | R9 |
| Static IR drop | within 2% a rail | 0.080% worst rail (0.97 mV), 47.3 mW workload power | R9 |
| Fanout 8, slew, capacitance | Liberty and SDC limits | met | R9 |
| DRC, LVS, antennas | clean | clean | R9 |
| Equivalence, gate-level simulation | pass | pass, and the ECO's netlist proved against the patched RTL's by ABC | R9 |
| Bench, coverage | every run passes, 90% lines and branches | 12 runs pass, 99.75% lines, 98.94% branches | R9 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | R9 |
| Frozen layout of 1.0 | pins, pin order, outline, clock tree, placement | kept; 21 cells added, 6 removed, 0 moved, 74 nets rerouted | R9 |
| Two builds of one commit | equal databases and views | equal at every stage, the ECO included (D9, R9; D7, D8, R7, R8 for 1.0) | runs/reproducibility.rst |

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

rtl/ and tb/ are release 1.0's and stay as they are, so that make rebuilds
its database. Release 1.1 changes the RTL and the bench by patches in eco/,
which make applies to a copy (eco/source.sh): eco/fix.patch keys the OVERRUN
count in bank_reader on the bank's done state (design review E-1), and
eco/tests.patch adds the take-back cases to run backpressure. With the
cases alone, release 1.0 fails that run on 12 cases (runs/eco_bench_base.txt);
with both patches every run passes.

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
| `make signoff` | Release 1.0's flow to GDS, its views, `signoff run` and the project's checks, then the same for the ECO of release 1.1 (`make eco-signoff`) |
| `make views` | The hand-off views of the final database (doc/integration.rst) |
| `make views-copy` | The views that are committed under views/ |
| `make runs-picture`, `make runs-congestion` | The pictures under runs/ |
| `make model`, `make model-faults` | The two Rumur models of the bank hand-over, and their rule switches (outside CI) |
| `make probes`, `make probe-faults` | The read path assertions over every bench run (in CI), and their planted faults (outside CI) |
| `make fingerprints`, `make fingerprint-compare OTHER=...` | Content fingerprints of each stage's database, and their comparison with another build |
| `make fingerprint-faults` | The fingerprint comparison on a moved cell and a removed wire |
| `make handoff-compare` | Port slacks under the flow's and the hand-off SDC (doc/integration.rst, section 7) |
| `make eco-final`, `make eco-views` | Release 1.1: the patched RTL's synthesis, the register compare and logic patch, the ECO stage on release 1.0's final database, its final database, GDS and proof, and its views (build/rda_ctb_eco) |
| `make eco-signoff` | `signoff run signoff/rda_ctb_eco.toml` and the project's checks on the ECO's database (also run by `make signoff`) |
| `make eco-bench-base`, `make eco-bench` | The bench with eco/tests.patch on release 1.0 (record runs/eco_bench_base.txt) and on the patched RTL |
| `make eco-probes`, `make eco-probe-faults` | The read path assertions on the patched RTL, and their planted faults |
| `make eco-arcs`, `make eco-faults` | Timing model arcs of 1.1 against 1.0, and the proof and arc compare on bad inputs |
| `make eco-fingerprints` | Content fingerprints of the ECO's databases |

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
- doc/release.rst: what release 1.1 contains, and how release 1.0 is rebuilt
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
- OVERRUN counts at most one event a cycle, so a cut of the window being
  emitted and a drop of the waiting window in the same cycle count one
  overrun for two windows. It needs a chip that closed no window while the
  output was stalled for more than a window, which the interface assumption
  on skew rules out. The reader model shows it with COUNT_EACH_WINDOW set
  false (design specification, section 5.9). RTL unchanged.
- A take-back of a waiting bank in the cycle in which its window starts does
  not hold the start: the window leaves without that chip, whose lanes read
  10, where interface section 4.7 drops the window whole. One overrun is
  counted and no wrong data leaves. Seen in a scratch simulation of the
  patched bank_reader, not by a bench run; RTL unchanged, as in release 1.0.
- The RTL keeps some banks held longer than section 4.7 gives (chips 0 and 1
  after a cut at beat 8 or later, every chip after a cut at beat 0), until the
  cycle after the window ends. This cannot be seen at the ports.
- The probe overrun_once checks at most one OVERRUN a window. A count for a
  window that should not count at all is caught by the bench's cases only.
- Run saturation takes 21 to 33 s of the bench's 40 s on this machine,
  depending on the load, so the bench's time is close to its bar on a busy
  machine. The 1.1 cases add about 1 s.
- The ECO's bench, probes and proof run in `make signoff` and by their own
  targets, not in CI, which keeps the checks of release 1.0's sources.
- Two mutants of the sign-off's draw survive and are held to be equivalent
  (doc/design_review.rst, section 3).
- The front ends are assumed never to restart to an earlier window number
  (design review M-4).
