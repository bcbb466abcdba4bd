=========================================
Repeatable build (D7, D8, R7, R8, D9, R9)
=========================================

1 Cause
=======

Builds D6 and R6 ran the same flow inputs at 8 threads, D6 on commit 8e12847
and R6 on 7ce2d02, which added only views. Their tree-stage reports agreed to
the last digit, but R6's views failed [[rebuilt]] against D6's, and from global
route on the layouts differed. scripts/fingerprint.py was written to find the
first difference. It dumps a database as sorted text (instances with master,
location, orientation and status, pins, nets with their connections, decoded
wires and route guides, power shapes, rules, groups and blockages) and hashes
each section, so that object ids, creation order and file bytes play no part.
Stage by stage, D6 against R6 read as follows.

==============  ===========================================================
Stage           D6 against R6
==============  ===========================================================
2_floorplan     equal
3_place         equal
4_cts           2 of 45,902 instances differ, both in orientation only
                (R0 against MY, MX against R180, same location)
5_1_grt         312 and 332 instance lines differ (antenna diodes), and the
                route guides of most nets
==============  ===========================================================

The only difference between the two tree-stage logs is the last command of
the stage, the detailed placer's optimize_mirroring.

::

  < [INFO DPL-0020] Mirrored 17785 instances
  > [INFO DPL-0020] Mirrored 17787 instances
  < [INFO DPL-0022] HPWL after           2478926.0 u
  > [INFO DPL-0022] HPWL after           2478923.6 u

The placer keeps its net boxes in a hash table keyed by the net's address,
copies them out in table order and sorts them by half perimeter with an
unstable sort, so nets of equal length are tried in an order that follows
where they lie in memory. Each mirror changes the boxes that later candidates
are judged on, so the order decides a few cells. Six runs of
optimize_mirroring on R6's placed database, each in a fresh session, three of
them with address randomisation off, mirrored the same 2,506 cells. In a flow
session the addresses also follow what the earlier commands allocated.

Global routing was then run twice from R6's tree-stage database, side by side
at 8 threads, with the database written after each of its seven steps (first
route, reports, legalisation, repair_design with its incremental route,
repair_timing, the last incremental route, repair_antennas). Each pair of
databases was equal in bytes, so global routing and the antenna repair repeat
exactly on equal input, and the difference at global route came from the
two mirrored cells.

2 Fix
=====

flow/mirror.tcl applies the placer's rule in an order that follows only the
design. Nets with more than 100 pins, supply and special nets do not count.
The counted nets are taken longest first, ties by name, and within a net the
pins by instance and pin name. A cell with a pin on the edge of one of its
nets' boxes is flipped about its vertical axis and kept so unless the summed
half perimeter of its nets grows. Placement and the tree stage call
mirror_cells where they called optimize_mirroring. It takes about 6 s a call
on this design. Turning address randomisation off was not chosen, because the
heap of a threaded session also depends on thread timing, and because CI
machines may not allow the personality change.

===========  ===================================  ===================================
Stage        optimize_mirroring (R6)              mirror_cells (D7)
===========  ===================================  ===================================
Placement    15,912 cells, HPWL -1.3%             15,928 cells, counted nets -1.3%
Tree stage   17,787 cells, HPWL -1.4%             17,792 cells, counted nets -1.4%
===========  ===================================  ===================================

3 Two builds
============

D7 and D8 are ``make final views fingerprints`` on two clean clones of commit
ed4758c (the flow of d0ca8bd and the routed-wire fingerprint), each with an
empty build folder, run side by side at 8 threads. ``make fingerprint-compare``
gave the table below (the first 16 hex digits of each stage's summary hash).

==================  ================  ================  ======
Stage               D7                D8                Result
==================  ================  ================  ======
1_synth (netlist)   236a3bd023e5a62f  236a3bd023e5a62f  equal
2_floorplan         5621e2d6bb6d1689  5621e2d6bb6d1689  equal
3_place             9dca7a8c47d16324  9dca7a8c47d16324  equal
4_cts               cfb3e607f1762343  cfb3e607f1762343  equal
5_1_grt             3d4bdd13f417b668  3d4bdd13f417b668  equal
5_route             5561322b77aaa960  5561322b77aaa960  equal
5_2_eco             c8a9379d57ca50b5  c8a9379d57ca50b5  equal
6_final             c8a9379d57ca50b5  c8a9379d57ca50b5  equal
==================  ================  ================  ======

Every database of the two builds, synthesis to final, is also equal in
bytes. The release builds R7 and R8 of section 4 gave the same hash as D7
and D8 at every stage of this table, and views equal to D7's. Only the GDS files differ in bytes, by the dates in their headers.
scripts/compare_views.py found the views equal: the LEF, the three Liberty
models, the pin table and the cell report exactly, and the GDS, both
netlists, the three SPEF files and the three hand-off SDCs on content.

On the views of D6 and R6, scripts/compare_views.py finds 13 of its 16 files
different (the LEF and the two pin tables are equal) and exits 1.

The fingerprint comparison was seen to fail on bad input. ``make fingerprint-faults`` on
R6's final database writes one copy with a cell moved by one site and one
with a net's wire removed.

::

  fingerprint_faults: good equal, as it must be
  fingerprint_faults: moved fails in insts, as it must
      A: ANTENNA_1 sg13g2_antennanp 605760 1323000 MX PLACED
      B: ANTENNA_1 sg13g2_antennanp 606240 1323000 MX PLACED
  fingerprint_faults: unwired fails in nets, as it must

The new mirroring changes the layout, so D7 was judged against R6 at global
route and on its final database before the release run. The figures are
core_clk at the slow corner.

===============================  ===============  ===============
Figure                           R6               D7
===============================  ===============  ===============
Skew, global route estimate      0.428 ns         0.452 ns
Latest insertion, same           3.239 ns         3.329 ns
Setup / hold WNS, global route   +0.100 / +0.040  +0.102 / +0.030
Global route overflow            0                0
Skew, extracted (clock_report)   0.569 ns         0.578 ns
Latest insertion, extracted      3.338 ns         3.395 ns
Hold buffers                     0.27%            0.27%
===============================  ===============  ===============

D7 and D8 each took 69 to 70 min, against 44 min for R6's flow alone, because
they shared the cores with each other and with other work (a load of up to
18 on 15 cores).

4 Release
=========

D7's views were committed in ef57497. R7 is ``make signoff`` on a clean clone
of that commit with an empty build folder, with ``--release --record`` in
SIGNOFF_FLAGS. Its flow and views ran through, and the command then refused
the pair of flags.

::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The sign-off was run again on R7's build with ``--record`` alone (SIGNOFF
PASS, 30 checks), and the project's checks of ``make signoff`` passed on R7's
final database. R7's record was committed in 3c25347. R8 is
``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of 3c25347 with an
empty build folder, run once and not resumed. It ended as follows, and the
project's checks that ``make signoff`` runs after it passed (check_cells,
hold_share, clock_report at the slow and fast corners, check_floorplan, the
scan shift simulation and the four-state check).

::

  PASS  rebuilt      5 of 5 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rda_ctb: 31 passed; not applicable: frozen, levels, faults

R8's sign-off figures equal R7's but for the bench's simulation time, and its
views equal D7's. The ECO stage took 1,580 s in R8 and 1,562 s in R7, against
1,030 s in R6, as the machine was shared with other runs.

5 Release 1.1
=============

R9 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit
007b0b1, and D9 is ``make final views fingerprints eco-final eco-views
eco-fingerprints`` on a second clean clone of that commit, each with an empty
build folder, run side by side at 8 threads. Both rebuilt release 1.0 first.
Every database of release 1.0 in R9 and D9, synthesis to final, is equal in
bytes to R8's, and D9's fingerprints equal the table of section 3, so the
base of the ECO is release 1.0's layout.

The ECO's results of D9, R9 and E1 (runs/eco.rst) compare as below: the first
16 hex digits of the netlist's and the patch's SHA-256, and of the
fingerprint summary of each database.

==================  ================  ======================
Stage               D9                R9 and E1
==================  ================  ======================
1_synth (netlist)   fa8f567a69d6b93b  equal
patch.json          2a96a5bc56eb885c  equal
5_2_eco             e118e334bb09fc85  equal, databases equal
6_final             e118e334bb09fc85  equal, databases equal
==================  ================  ======================

The ECO's databases of D9, R9 and E1 are also equal in bytes, and so are
their patch files. D9's ECO stage took 383 s and its final stage 107 s,
beside R9.

6 Not done
===========

No build at another thread count or on another machine was compared. The
fingerprint leaves out what the database does not hold, such as timing
settings of a session. The other tool steps of the flow were found to repeat
on this machine by the equal builds above, not by reading their sources, so a
tool step whose order depends on addresses in rare cases only could still be
there.
