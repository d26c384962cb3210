.. ============================================================================
.. r02_first_placement.rst : first placement of both levels
.. ============================================================================

==========================
r02 First placement
==========================

Both levels were synthesized from the full RTL and placed on the designed
floorplan: the partition alone first, then the top with the partition's
abstract. Utilization came out at 51.3% (partition) and 52.3% (top).

The partition met timing at placement with 0.885 ns to spare. The top missed
by 1.566 ns with 79.7 ns of total negative slack. Two kinds of path failed:

- SRAM read data into the BIST comparators, a 64-bit compare after the 7.3 ns
  read access, in all twelve large banks.
- scan_out[9] to scan_out[12], from pwr_iso_en through the clamps to the
  ports, which have half the period outside on each side and so no budget.

The placed check failed on scan: 13,339 flops in 8 + 1 chains gave chains of
1,622 to 1,684 flops against the limit of 800. Early sign-off failed on the
setup uncertainty, which the SDC computed as 0.292969 ns against the locked
0.293 ns, and on a 40 ns bound on crossings in shift against the locked
9.765625 ns.

Fixes in the next run: 18 clk_core chains (23 scan ports), the uncertainty
rounded up to the picosecond, crossings bounded at 9.765625 ns in every mode,
pwr_iso_en held low in shift and capture, and the clamp path to the
partition's scan outputs cut outside shift (those outputs carry data only in
shift).
