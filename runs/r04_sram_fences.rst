.. ============================================================================
.. r04_sram_fences.rst : bank-side registers fenced at the macro pins
.. ============================================================================

=======================================
r04 SRAM-pin registers and timing met
=======================================

Run r03 showed every failing path starting at a 1024x64 macro output (7.7 ns
clock-to-output at the slow corner) and ending at a capture register up to
1.9 mm away, or at a BIST fail flag behind a 64-bit compare. Two changes
followed.

- RTL: each large bank's BIST comparator reads the capture register instead
  of the macro output, with compare and expect one stage later and one more
  drain cycle before mbist_done.
- Flow: flow/sram_regions.tcl finds, by netlist traversal from each macro's
  pins, the registers that capture its read data (141 for each 1024x64 bank,
  148 for the live FFT buffer) and the registers that drive its inputs, and
  fences them into rows in front of the pin edge. Global placement became
  timing-driven, because fencing alone left 440 endpoints failing on
  pwr_iso_en paths.

The capture wires are now 71 to 76 um with no buffer.

==================  ==========  ==========  ==========
Figure (top)        r03         RTL only    r04
==================  ==========  ==========  ==========
WNS (ns)            -2.833      -0.039      +0.206
TNS (ns)            -103.2      -0.082      0
failing endpoints   n/r         3           0
cells               76,526      75,824      75,933
buffers             10,673      10,535      9,201
utilization         52.1%       52.3%       52.3%
==================  ==========  ==========  ==========

The partition stays at +0.899 ns (50.5% utilization, 19,800 cells). The
worst remaining paths of the top at placement:

======  ==========================================================  =====
Slack   Path                                                        Gates
======  ==========================================================  =====
+0.206  live FFT butterfly product to its second sum stage          31
+0.295  live FFT butterfly twiddle to its second product stage      37
+0.349  pwr_iso_en through the clamps to pwr_ctrl's drop count      12
+0.355  pwr_iso_en through the clamps to ring bank 7 requests       6-7
======  ==========================================================  =====

These margins are thin for the clock tree and routing. The butterfly's
second stage can take one more register split, and pwr_iso_en crosses 7.4 mm
from the east edge to the far banks; both are candidates for the next RTL
changes if global route confirms them. Not checked in this run: clock tree,
hold, routing.
