.. ============================================================================
.. r08_top_signoff.rst : first whole sign-off of the routed top
.. ============================================================================

=====================================
r08 First whole sign-off of the top
=====================================

The routed top of run r07 (commit 9aed034) was signed off as a whole, with
the partition read through its routed views, at commit b15eaae. The run was
made before the supply entry points and the clock gate's latch were added to
the configuration, so its IR drop is fed over all TopMetal1 pin shapes and
the latch is reported. The following lines are taken from the report.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  bench        16 of 16 items passed, 20 s
    FAIL  structure    5 of 6 items passed, 55 s
    PASS  placement    3 of 3 items passed, 94 s
    PASS  antenna      1 of 1 items passed, 159 s
    FAIL  crossings    3 of 6 items passed, 240 s
    PASS  equiv        6 of 6 items passed, 240 s
    PASS  grid         9 of 9 items passed, 245 s
    PASS  parasitics   3 of 3 items passed, 315 s
    FAIL  electrical   36 of 37 items passed, 319 s
    PASS  coverage     3 of 3 items passed, 322 s
    FAIL  slack        115 of 120 items passed, 336 s
    PASS  corners      18 of 18 items passed, 353 s
    PASS  clocks       32 of 32 items passed, 494 s
    PASS  exceptions   3 of 3 items passed, 495 s
    PASS  constrained  33 of 33 items passed, 495 s
    PASS  sdc          43 of 43 items passed, 496 s
    PASS  gatesim      24 of 24 items passed, 561 s
    PASS  macros       15 of 15 items passed, 580 s
    PASS  routing      6 of 6 items passed, 818 s
    PASS  power        4 of 4 items passed, 848 s
    PASS  mutants      2 of 2 items passed, 854 s
    PASS  ir           3 of 3 items passed, 990 s
    FAIL  rtl          4 of 6 items passed, 1135 s
    ERROR lvs          12 of 13 items passed, 1345 s

The failures, and the fix each one calls for:

- structure: the enable latch of the partition's clock gate, now listed with
  its reason; structure passes when run again alone on the same layout.
- crossings: no [[crossing]] entries existed. They now list the reset
  synchronizers, the FIFO's Gray pointers and alive flags, the FIFO words
  into m_axis (qualified), and in capture the test-mode reset bypass; chain
  18's scan ports now count from clk_host. Crossings passes when run again
  alone on the same layout (14 of 14 items).
- electrical: the four partition scan outputs reach their ports through the
  clamps with no port buffer; the flow must buffer them.
- slack: bank 3's BIST fail flag misses by 0.731 ns in func (its comparator
  is not fenced with the capture register); the reset bypass misses recovery
  by 0.370 ns in shift and capture on 76 endpoints; pwr_sw_rst_n misses the
  partition's reset pin by 0.806 ns in capture.
- rtl: 13 registers of the duplicate filter and the BIST data inputs of
  waterfall bank 3 differ from the RTL as this check reads it, although the
  project's equivalence proof of the placed netlist passes. Merged equal
  registers are the first suspect.
- lvs: the top accepts the partition's GDS only once the partition's own
  sign-off passes; it is OPEN on mutants.

Every other check passed, among them slack in every other mode and corner,
electrical but the port buffers, routing, antenna, grid, gatesim, coverage,
mutants (27 of 30 and 16 of 20) and power. DRC had not finished when this
record was written.
