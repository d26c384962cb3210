.. ============================================================================
.. r11_top_signoff_aim.rst : top timed as sign-off reads it
.. ============================================================================

=================================================
r11 Top level timed as sign-off reads the layout
=================================================

Run r10 met timing in the flow (+0.089 ns) and missed it at sign-off
(-0.358 ns), and two outputs carried 302 fF against their 300 fF limit.
Sign-off scales wire capacitance by 1.12 at the slow corner, and the worst
paths had single-drive gates with 1.7 ns edges, whose delay grows most with
load. Three changes went into the top's flow at commit c27ff3c: slew and
capacitance are repaired with 15% margin, edges are held to 0.75 ns in the
flow mode, and every stage from placement on times and repairs with the
layout tool's aim at sign-off. Each setting was judged on a routed layout
with ``signoff run --only slack,electrical``.

================================  =========  =========  =======  ======  =================
Setting                           Flow WNS   Sign-off   Hold     Cells   Utilization
================================  =========  =========  =======  ======  =================
r10 (no aim, no margins)          +0.089     -0.358     +0.083   80,847  52.8%
margins and 0.75 ns edges         +0.105     -0.472     +0.083   87,972  n/m
aim, default factors              -0.364     +0.559     +0.123   95,076  54.5%
aim without coupling              +0.388     -0.075     +0.088   87,646  53.9%
aim without coupling or factor    +0.330     +0.046     +0.096   88,761  54.1%
================================  =========  =========  =======  ======  =================

The default aim counts crosstalk, which this sign-off does not, and its
repairs added 15,000 buffers. The last setting was kept. Its whole sign-off
(build/so_top_r11) passed slack, electrical, bench, placement, antenna,
grid, coverage, equivalence and routing, and failed crossings::

    FAIL  crossings    11 of 13 items passed, 215 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: rst_core_n (asynchronous)
                 to u_cancel.rst_n (clk_core)

The routed repair had rebuilt the partition's reset mux (test_mode selects
rst_core_n or the synchronizer) into an a21oi with redundant inputs. The
function was unchanged, but rst_core_n now reached the partition's reset
through a gate that test_mode = 0 no longer blocked. The run was stopped
there. The project's clock check also read 54.1% utilization against the
52% target, because scan, the tree and the repairs grew the cells by 1.45
over synthesis where the floorplan allowed 1.25. Run r12 keeps the muxes
and sizes the core from the measured growth. IR drop, DRC and LVS were not
reached.
