===================
rda_ctb release 1.0
===================

1 Design
========

rda_ctb is the link aligner and time-bin corner-turn buffer at the input of the
TPC readout concentrator. It aligns 16 links from four front-end chips, lines
up the four links of each chip, decodes the packet headers and stores one
32-sample window of each chip in a ping-pong pair of 256x48 SRAMs. Each time
bin leaves as a 128-sample vector on an 80-bit valid/ready port, and an
AXI4-Lite port on the half-rate register clock holds the enables, SYNC and the
error counters. The block is one flat hardened level in IHP SG13G2 at 140 MHz,
built from the approved cell list, with eight SRAM macros and an L-shaped
outline.

Release 1.0 hands the block to the concentrator top. It holds the sources
from which every view is rebuilt, the committed copies of the views that the
top reads, and the documents.

2 Contents
==========

The release contains the parts below. Every folder is in the repository, and
nothing in it depends on files outside the checkout other than the installed
tools and the PDK.

==================  ===============  ==================================================
Part                Folder           Contents
==================  ===============  ==================================================
RTL                 rtl/             14 SystemVerilog modules, one a file, with the
                                     SRAMs, clock gates and reset synchronisers behind
                                     wrappers. The top sets DESKEW_DEPTH to 9.
Testbench           tb/              Self-checking top-level testbench with its
                                     reference model and the 12 runs of the sign-off
                                     bench
Hand-over models    model/           Two Rumur models of the bank hand-over, run by
                                     ``make model``
Constraints         constraints/     One SDC for each mode (func, shift, capture) and
                                     their common part
Flow                flow/            Tcl scripts of synthesis, scan, floorplan,
                                     macro and pin placement, power grid, placement,
                                     clock tree, routing, the ECO stage on the
                                     routed database, the final stage and the
                                     views, driven by make
Checks              scripts/,        The project's own checks (cell list, floorplan
                    tests/           and scan targets, clock tree, hold buffers,
                                     abstract, hand-off SDC, scan shift simulation,
                                     four-state check) and their bad-input cases
Sign-off setup      signoff/         Configuration of the ``signoff`` command, the
                                     limits of the specification and the list of
                                     misses that stand
Views               views/           LEF abstract, Liberty timing models at the slow,
                                     typical and fast corners, and the pin table
Documents           doc/, runs/      Design specification, interface specification,
                                     design review, integration notes, this note,
                                     the run table and the run records
==================  ===============  ==================================================

The files in views/ are the committed copies of what ``make views`` writes
from the final database. Each says so in its first line. The sign-off compares
them with the views built from its own database, so a release whose copies
differ from its layout does not pass. GDS, netlists, parasitics and the
hand-off SDCs are not committed and are rebuilt with the layout. The
integration notes, section 2, list every view and how the top uses it.

3 Rebuilding
============

The release commit is 3c25347. It is rebuilt and signed off from a clean
checkout of that commit, with an empty build folder, by one command::

  make signoff SIGNOFF_FLAGS=--release

This runs the whole flow from synthesis to GDS into build/rda_ctb, writes the
hand-off views into build/rda_ctb/views, runs the ``signoff`` command on the
result and then runs the project's own checks on the final database. The
build needs the following, as the README lists them:

* The ``signoff`` command of the build machine.
* Yosys, OpenROAD, KLayout, Verilator, Icarus Verilog, Tcl and ImageMagick.
* The IHP SG13G2 PDK, found through ``$PDK_ROOT``.

The approved cell list is derived from the installed library during the
build. Builds D7, D8, R7 and R8 of the same flow gave the same databases at
every stage and the same views (runs/reproducibility.rst), so the committed
views match a rebuild with the same tools and kit. The flow runs at
8 threads unless FLOW_THREADS says otherwise. A build at another thread
count or on another machine was not compared. ``make views-copy`` copies the rebuilt abstract, timing models and pin
table into views/ when they are to be committed again.

The block is signed off when one such run gives SIGNOFF PASS and every check
of the project passes. Until then each miss stands in signoff/pending with its
figure and cause.

4 Sign-off
==========

The release run is run R8 of the run table (runs/), the command above on a
clean checkout of commit 3c25347 with an empty build folder, run once and not
resumed. It ended in SIGNOFF PASS with the release bars (31 checks, the
record included), and the project's own checks of ``make signoff``
passed: the cell list, the hold buffer share (0.27%), the clock report at the
slow and fast corners (core_clk skew 0.578 ns and latest insertion 3.395 ns
at the slow corner), the floorplan and scan targets, the scan shift
simulation and the four-state check. signoff/pending holds no row. The README lists the points that stay
open.
