.. ============================================================================
.. r34_floor_rule.rst : noise floor kept beside detections, eco/0006
.. ============================================================================

=====================================================================
r34 Noise floor beside a detection
=====================================================================

Run r26 left most frames that start 32 to 96 samples into a column
untracked, as a limit of the specified search (interface datasheet, 7.3).
This run changes that rule with eco/0006-search-floor-beside-detection.patch,
measures the decode rate again and rebuilds the top to GDS.

1 Cause
=======

A column that holds parts of two symbols spreads the burst over its own bin
and the bin beside it. That bin is no local maximum, so it was never
detected and updated its floor from the burst's skirt. After some tens of
columns a column whose phase flip moved the peak into that bin held no
detection at all, and the candidate closed. The bench run ``+test=single
+case=late_miss`` shows it on seed 1111:

::

    BENCH FAIL at 2066364000 ps, core cycle 211587, case late_miss final checks: frame 0 (column 2, bin 82, length 1, CRC 5218) not decoded

Variants of the reference model on the 13,440 frames of the start-offset
sweep decode 9,888 with the old rule and 13,374 when the bins beside a
detection keep their floor. A variant in which every bin at or above its
floor plus threshold keeps its floor decodes the same 13,374, but its
floors never rise after a low preset or a rise of the noise, so it was not
taken.

2 Fix
=====

A bin now updates its floor only when neither it nor a neighbour is
detected. Search takes eight bins a step, so the right neighbour of a
step's last bin is detected one step later. The patch writes that bin's
updated floor with its step as before, keeps the old value and a valid
flag, and the next step writes the old value back into the ring if it
detects the neighbour. The left neighbour of a step's first bin comes from
a flop loaded with the last detection of the step before. Synthesis gives
62,558 cells against 62,519, with 14 more flops.

The model follows the same rule. Only the late_miss case changed: its
frame in bin 82 was listed as one that may be missed, and is now expected.
The new late_edge case puts two bursts in bins 8c+7 leaking into 8c+6 and
two in bins 8c+6 leaking into 8c+7, so that both boundary paths decide a
frame (doc/verification.rst, section 4.3). The next table gives the runs of
the case and of ``make check-late``.

=======================================  ======================================================
Run                                      Result
=======================================  ======================================================
late_miss, eco/series                    BENCH PASS, frame in bin 82 decoded in pass 0
late_miss, 0006 taken off                frame 0 (column 2, bin 82, length 1, CRC 5218) not decoded
late_miss, 0005 taken off                frame 1 (column 2, bin 53, length 1, CRC d581) not decoded
late_edge, eco/series                    BENCH PASS
late_edge, restore removed               frame 0 (bin 111, CRC 6caa) not decoded
late_edge, left detection tied to 0      frame 1 (bin 14, CRC 8104) not decoded
=======================================  ======================================================

A probe outside the testbench printed the 128 floors after every live
column of the late_miss, late and single cases, and all 176 columns equal
the model's. With either boundary path cut, 58 of the 60 columns of
late_miss differ. The twelve runs of design.json pass, and the top's
mutation check draws the same survivors as before (92 and 93).

3 Effect
========

``make sweep-offset`` (6 minutes on six cores) prints the following total
line, with the slice's count before the model's.

::

    all              13440  13266  13374

The next table compares the figures with those of run r26.

==================================  ==========  ==========  ==========
Figure                              0001-0005   0001-0006   Model
==================================  ==========  ==========  ==========
sweep of plan section 15, frames    9,789       13,266      13,374
of 13,440                                                   (9,888)
late seeds 1100-1279, frames of     568         720         716
720                                                         (567)
sweep at 32 samples, 0.15-0.3 bin   58          400         400 (66)
sweep at 96 samples, 0.15-0.3 bin   61          398         400 (61)
==================================  ==========  ==========  ==========

The model's figures in parentheses are those of the old rule. The late
seeds were written by the late cases' generator into a scratch root and run
with ``+test=single`` on each, one simulation a core. Most of the 174
frames of the sweep that the slice still misses start 104 samples or more
into a column, 0.3 to 0.45 bin off, where the track opens more than a bin
off and acquisition cannot pull it in.

4 Layout
========

Only the top changes. The flow rebuilt it from synthesis, and the
partition's final DEF is unchanged (md5 2f02f0806bb4). The following table
compares the top's flow reports with those of run r31.

==============================  ============  ============
Figure                          r31           with 0006
==============================  ============  ============
cells (without fill, decap)     89,045        89,246
cell area (um2)                 1,587,439     1,601,420
utilization                     52.4%         52.5%
global route overflow (tracks)  34            54
flow setup, slow (ns)           +0.070        +0.085
flow hold, fast (ns)            +0.047        +0.095
router violations               0             0
clock skew, slow and fast (ns)  0.111, 0.102  0.137, 0.074
==============================  ============  ============

The skew row comes from ``make check-clock`` on the routed layout, which
also passed ``make check-flat``. The whole sign-off of this layout is run
r35.

5 Settling on noise alone
=========================

The rule slows the floor where it lies far below the noise, because many
bins are then detected and their neighbours learn nothing either.
``python3 model/floor_settle.py`` counts the columns until ten successive
columns hold fewer than ten detections on average, on noise alone in the
model, and ``--before`` does the same for the old rule.

::

    reset floor, sigma 5       131 columns
    floor preset 0, sigma 5    306 columns
    noise rise 6 dB            58 columns
    noise rise 12 dB           137 columns

The old rule gives 46, 80, 30 and 47 columns. Until the floor settles the
candidate table fills with noise tracks, so a frame can be missed. The
bench's cases preset the floor at the settled noise level, as the plan's
power-cycling timeline does, and see no settling.

6 Review of the change
======================

A review of the change worked cases through the model and the RTL. A unit
testbench of track_search compared the detections and the 128 floors after
every column with the model under random waterfall and link stalls, and
found them equal. It is now ``make check-floor`` (doc/verification.rst,
section 4.3). The review found that a burst two bins beside an older
carrier or burst is captured by the older track more often (review case
S8). ``python3 model/floor_neighbours.py`` prints the following over 400
random cases of each kind.

::

    beside   rule          decoded  captured  other
    carrier  before 0006       194        59    147
    carrier  with 0006         242        80     78
    burst    before 0006        87        85    228
    burst    with 0006         118       150    132
    beside a carrier: 14 decoded only before 0006
    beside a burst: 9 decoded only before 0006

It also found that the model's duplicate filter took the bin distance
without the wrap at 128, unlike burst_dedup, which is fixed in the model
and stated in the datasheet (7.5).

7 Unchecked
===========

The settling figures come from the model on noise alone,
not from the slice, and no bench case sends a frame while the floor
settles. The variant that keeps floors at or above the threshold was
rejected by reasoning, not by a run with a noise rise.
