.. ============================================================================
.. r01_unit_synthesis.rst : unit sizes against the plan
.. ============================================================================

==================================
r01 Unit synthesis and planned size
==================================

Each unit was synthesized alone at slow_1p08V_125C and 9.765625 ns, before
scan. Every unit met the clock by the synthesis estimate. The counts are far
above the plan's estimates, which were made before any RTL existed.

==============  =========  ========  ============================================
Unit            Estimate   Cells     Main contents
==============  =========  ========  ============================================
ingest          600        975       packer, two staging words, configuration
ring_ctrl       2,700      5,149     8 bank ports, 1,581 flops
live_fft        5,500      14,780    butterfly 5,033, two log-power units 2,800
wf_ctrl         1,200      3,921     4 bank ports, 997 flops
wf_readback     (in above) 1,004     column and status records
track_search    6,000      10,011    at 8 lanes (11,720 at 16, 15,171 at 32)
burst_engine    4,500      18,700    job queue 4,731, mixer 2,631
host_if         1,000      2,632     16 x 33 FIFO storage, 528 flops
pwr_ctrl        900        2,431     own copy of the job's 169 symbol bits
mbist           1,800      254       controllers only; comparators sit by macros
unbrx_cancel    11,500     18,052    butterfly and log power 7,100 of it
==============  =========  ========  ============================================

The flops that the specification requires already exceed several estimates
(the 128 noise floors and the 32-entry candidate table are 3,357 cells of
flops in track search alone), so the estimates could not be met without
cutting function. SEARCH_LANES was set to 8, the value that brings the count
closest to the planned size. The planned size is corrected in the
specification to about 78,000 standard cells at the top level and 20,000 in
the partition after placement, and no function was cut.

The locked planned sizes are 42,600 cells for the top and 21,400 for the
partition, and synthesis may give 1.5 times that. The top's synthesized
netlist is at 63,867 cells (59,096 without buffers) against a bar of 63,900,
so the size check has almost no margin (run r02).
