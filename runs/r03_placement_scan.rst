.. ============================================================================
.. r03_placement_scan.rst : placement with 23 chains
.. ============================================================================

================================
r03 Placement with 23 scan chains
================================

With 23 scan ports the placed check passes on both levels (19 always-on
chains of 66 to 767 flops at the top, 4 chains of about 509 in the
partition), and early sign-off passes lock, sdc, constrained and exceptions
at both levels.

The top's worst slack moved from -1.566 to -2.833 ns. Every failing path now
starts at a 1024x64 macro output (7.7 ns clock-to-output at the slow corner)
and ends at that bank's read capture register or its BIST fail flag, through
chains of repair inverters: the capture registers are placed far from the
macro pins.

================  ==========  ==========
Figure            r02         r03
================  ==========  ==========
top WNS (ns)      -1.566      -2.833
top TNS (ns)      -79.7       -103.2
top cells         77,713      76,526
longest chain     1,684       767
================  ==========  ==========

The cause is placement, not logic: the plan requires each read to be captured
at the macro pins. The next run confines the bank-side registers of each
macro to rows in front of its pins, and the BIST comparators take the captured
word instead of the macro output.
