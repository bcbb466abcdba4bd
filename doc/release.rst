===================
rda_ctb release 1.1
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

Release 1.1 corrects the OVERRUN count of release 1.0 by a functional ECO on
release 1.0's layout. Outline, pins, clock tree and every cell of 1.0 stay
where they were, and the abstract and pin table are unchanged. The release
holds the sources of both, from which every view is rebuilt, the committed
copies of the views that the top reads, and the documents.

2 Contents
==========

The release is commit 007b0b1, whose tree holds the parts below. Nothing in
it depends on files outside the checkout other than the installed tools and
the PDK. Later commits of the repository no longer hold the ECO's patches,
configuration and views (section 6), so the release is rebuilt from its own
commit only.

==================  ===============  ==================================================
Part                Folder           Contents
==================  ===============  ==================================================
RTL                 rtl/             14 SystemVerilog modules of release 1.0, one a
                                     file, with the SRAMs, clock gates and reset
                                     synchronisers behind wrappers. The top sets
                                     DESKEW_DEPTH to 9.
Testbench           tb/              Self-checking top-level testbench of release 1.0
                                     with its reference model and the 12 runs of the
                                     sign-off bench
ECO                 eco/             The 1.1 patches of the RTL (fix.patch) and of the
                                     bench (tests.patch), the register compare and
                                     logic patch, the ECO stage on the routed
                                     database and its make rules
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
Sign-off setup      signoff/         Configurations of the ``signoff`` command for
                                     rda_ctb and rda_ctb_eco, the limits of the
                                     specification and the list of misses that stand
Views               views/,          LEF abstract, Liberty timing models at the slow,
                    views/eco/       typical and fast corners, and the pin table, of
                                     release 1.0 (views/) and 1.1 (views/eco/)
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

The release commit of 1.1 is 007b0b1. It is rebuilt and signed off from a
clean checkout of that commit, with an empty build folder, by one command::

  make signoff SIGNOFF_FLAGS=--release

This runs the flow of release 1.0 from synthesis to GDS into build/rda_ctb,
writes its views, runs the ``signoff`` command on it (signoff/rda_ctb.toml)
and the project's own checks, and then builds and signs off the ECO in
build/rda_ctb_eco: the patched copy of the sources, its synthesis, the
register compare and logic patch, the ECO stage on release 1.0's final
database, the final stage, GDS, proof and views, ``signoff run
signoff/rda_ctb_eco.toml`` and the project's checks on the ECO's database.
The build needs the following, as the README lists them:

* The ``signoff`` command of the build machine.
* Yosys, OpenROAD, KLayout, Verilator, Icarus Verilog, Tcl and ImageMagick.
* The IHP SG13G2 PDK, found through ``$PDK_ROOT``.

The approved cell list is derived from the installed library during the
build. The flow runs at 8 threads unless FLOW_THREADS says otherwise. A build
at another thread count or on another machine was not compared.
``make views-copy`` and ``make eco-views-copy`` copy the rebuilt abstract,
timing models and pin table into views/ and views/eco/ when they are to be
committed again.

Release 1.0 is rebuilt from its own commit, 3c25347, with the same command
on a clean checkout of that commit. Its rtl/, tb/ and flow scripts are those
of release 1.1's tree unchanged, and build/rda_ctb of release 1.1 gives the
same databases at every stage (runs/reproducibility.rst).

4 Sign-off
==========

The release run is run R9 of the run table (runs/), the command above on a
clean checkout of commit 007b0b1 with an empty build folder, run once and not
resumed. It took 140 min. Release 1.0's part ended in SIGNOFF PASS for
rda_ctb with the release bars (31 checks, the record of R7 included), and the
project's checks passed on its final database. The ECO's part ended in
SIGNOFF PASS for rda_ctb_eco with the release bars (32 checks, [frozen] and
the record of E1 included), and the project's checks passed on the ECO's
final database: the cell list, the hold buffer share (0.27%), the clock
report at the slow and fast corners (core_clk skew 0.578 ns and latest
insertion 3.395 ns at the slow corner), the floorplan and scan targets, the
scan shift simulation and the four-state check of the patched RTL. The ECO's
netlist was proved equal to the patched RTL's netlist at all 25,014 end
points by ABC's cec before the sign-off's own equivalence check.
signoff/pending holds no row. The README lists the points that stay open.

5 Changes since release 1.0
===========================

Release 1.1 changes one rule of the bank reader. A close that finds its bank
read out but not yet released (a hand-back) no longer counts OVERRUN and no
longer marks the window cut (interface specification, section 4.7, design
review E-1). The changes are listed below.

==================================  ============================================
Part                                Change
==================================  ============================================
RTL                                 eco/fix.patch, bank_reader only: the
                                    OVERRUN event and the cut flag ``stop``
                                    take a take-back into account only while
                                    the bank's done state is clear
Bench                               eco/tests.patch: 23 take-back cases in run
                                    backpressure, OVERRUN counted by the
                                    reference model, K_OVR 512
Specification                       Interface 4.7 and 5.5, design 5.9 and 6.2
                                    (K_OVR 513 to 512)
Layout                              21 gates added, 6 gates and 2 antenna
                                    diodes removed, 74 nets routed again, no
                                    other cell moved or resized
Views                               New GDS, netlists, parasitics and timing
                                    models; LEF, pin table and hand-off SDCs
                                    equal to release 1.0's
==================================  ============================================

6 Work toward release 1.2
=========================

Commit 6ba2118 made release 1.1's patches the sources of rtl/ and tb/, so
later commits build release 1.1's function from synthesis, and the 1.1 ECO's
make rules, patches, configuration and views left the repository. The generic
ECO scripts stay in eco/ and run at commit 007b0b1. Release 1.2, which
recovers power and mends six faults at the ports (design review E-2 to
E-7, commits f782bee and ce61495), is not yet released. Its state is given
in the README and in runs/power.rst. It keeps release 1.0's abstract, pin
tables and hand-off SDCs, which views/ now holds together with the timing
models of build D15 (runs/README.rst).
