=========
Run table
=========

Every run that decided something is listed below, with its record. Timing is
at the slow corner for setup and at the fast corner for hold, with the
specification's derates and uncertainties. Area is the standard-cell area
without the macros (566,799 um2).

=====  ==========  ========  ========  ========  ========  =====  ==========  ===========================
Run    Stage       WNS (ns)  TNS (ns)  Hold      Overflow  DRC    Area (um2)  Record
=====  ==========  ========  ========  ========  ========  =====  ==========  ===========================
P1     placement   -8.92     -3793     not run   not run   \-     \-          placement.rst
P2     placement   -0.73     -2.5      not run   not run   \-     \-          placement.rst
P3     placement   +0.041    0         not run   \-        \-     900,307     placement.rst
G3     global rte  -0.60     -17.8     not run   0         \-     900,307     placement.rst
P4     placement   +0.040    0         not run   not run   \-     776,786     placement.rst
R1     sign-off    -1.249    -12.91    -0.373    0         0      882,094     first_pass.rst
R2     sign-off    -0.946    -6.789    -0.089    0         0      886,723     second_pass.rst
P5     placement   +0.027    0         not run   not run   \-     777,848     closure.rst
G5     global rte  +0.091    0         -0.048    0         \-     \-          closure.rst
R3     sign-off    +0.255    0         +0.032    0         0      864,558     closure.rst
R4     sign-off    +0.275    0         +0.023    0         0      869,083     closure.rst
=====  ==========  ========  ========  ========  ========  =====  ==========  ===========================

Hold is not judged before the clock tree, because the clocks are still ideal.
The record yosys_read.rst covers the fix that made the mutant check and the
synthesised netlists agree with the RTL.

P5, G5 and R3 are stages of one build, ``make signoff SIGNOFF_FLAGS=--record``
on a clean clone of commit ad822a3. The map rda_ctb_congestion.png is drawn
from G5 by ``make runs-congestion``. R4 is the same build continued from its
ECO stage at commit 6d851c0 (closure.rst, section 2.6).

The picture rda_ctb_layout.png is generated from the final database of R4 by
``make runs-picture`` (scripts/layout_picture.py, then a resize).
runs/signoff.csv holds the main figures of R4, written by
``make signoff SIGNOFF_FLAGS=--record``.
