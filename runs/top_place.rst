Top placement with repair (runs H and K)
========================================

The top was placed with the partition's abstract and one Liberty view per
corner, each written in a session of its own, with the same place stage as
the partition: timing-driven global placement, scan stitching,
``repair_design``, ``repair_timing -setup`` with a 0.6 ns margin, and
detailed placement. Run H used the views of run G and the top RTL while its
long core_clk paths were being restructured. Run K used the views of run J
and the top RTL of commit 16c345c, which holds that restructuring, and the
flow with a tie cell for each tied pin.

Density
-------

The top region is sized by the plan: two bank columns and a spine of at least
250 um, 25 pitches less a channel (1,865.76 um) in run K, with the strip's
height set by the partitions. Since the output queue grew to 64 frames a
group, the top's own logic no longer fits it at a sensible density::

    cells 82214
    cell_area_um2 1476371.8
    row_area_um2 2277186.3
    utilization 0.6483

    [INFO GPL-0019] Utilization:                    85.823 %
    [WARNING GPL-0302] Target density 0.7500 is too low for the available free area.

The rows include the channels. On the bands and the spine alone, which the
plan makes the top's placement region, the same cells would take 79% of the
1.88 mm2. The placer pads each cell by a site on both sides, which turns the
65% into 86%, and the timing-driven passes raised its target density to 0.95.
Legalization then moved cells up to 714 um.

Timing
------

Every clock except core_clk meets with margin (run K: pclk0 to pclk3 +1.477
to +4.145 ns, reg_clk +2.485 ns, rx_clk0 to rx_clk3 +4.762 to +6.648 ns).
core_clk does not::

    [INFO RSZ-0094] Found 3705 endpoints with setup violations.
       0* | ... |   -8.362 |    -1182.8 |    -2698.6 |   3705 | u_bbuf.u_pages0.chain_head\[21\]\[0\]$_DFFE_PP_/D
    final | ... |   -3.839 |     -687.0 |    -1225.8 |   3028 | u_bbuf.u_pages0.chain_head\[59\]\[5\]$_DFFE_PP_/D
    repair: 21 rebuffer cells in chains of more than 4

The worst paths after placement run through the page manager's chain
tracking, and most of their delay is wire. Buffers of size 16 drive 0.2 to
0.5 pF, so the cells of one path sit hundreds of microns apart::

    Startpoint: _265104_ (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_bbuf.u_pages0.chain_head[59][5]$_DFFE_PP_
         4    0.499    0.130    1.531    9.452 v wire58410/X (sg13g2_buf_16)
                                        -5.056   slack (VIOLATED)

On this top the removal of the 21 chained rebuffer cells cost about 0.7 ns
before the sizing pass, the opposite of what such chains did elsewhere.

===  ====================  =========  ==========  =======  ==========  =========
Run  Step                  WNS        TNS         Failing  Hold        Cells
===  ====================  =========  ==========  =======  ==========  =========
H    before repair         -3.858 ns  -420.0 ns   574      -0.710 ns   69,691
H    after repair          -1.852 ns  -34.0 ns    43       -0.710 ns   87,045
K    before repair         -8.362 ns  -2534.9 ns  1,369    -0.697 ns   82,214
K    after repair          -5.056 ns  -884.4 ns   510      -0.692 ns   103,034
===  ====================  =========  ==========  =======  ==========  =========

Figures are for core_clk. Cells are counted entering the floorplan before
repair and after detailed placement after it. Of run K's cells entering the
floorplan, 14,217 are tie cells.

Congestion
----------

Global routing of run K, with the capacity reduced by 0.65 on Metal2, 0.5 on
Metal3 and 0.15 on Metal4 and Metal5, and ten rip-up rounds, took 23 minutes
and ended far from routable::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          977947        660619           67.55%             2 / 15 / 139758
    Metal3         1524043        964140           63.26%            14 /  2 / 170483
    Metal4         2399530       1069054           44.55%             2 / 20 / 244190
    Metal5         2601790        806213           30.99%            18 /  2 / 98962
    Total          7503310       3500026           46.65%            36 / 39 / 653393

The router lists only 20,000 congested cells of its grid. Sorted by where they
lie, they carry this share of the overflow:

==================  =====  ========
Region              Cells  Overflow
==================  =====  ========
over the banks      5,487  34,699
bands A and B       5,889  25,238
over a partition    6,617  17,887
spine               1,512  14,457
channels            495    1,392
==================  =====  ========

The spine is congested, but no more than the rest of the top region. The
cells over a partition have no capacity at all, because the abstract blocks
Metal1 to Metal5, so some of the top's nets are drawn across a partition.
That was not followed up.

Outcome
-------

The top region needs room for its own logic. Sizing it like the partitions,
for 52% of the bands and the spine, would take a spine of about 750 um and a
top region about 2.3 mm wide, with the strip and the partitions following
from the outline derivation. Either that, or less storage at the top, must
come before the top can close timing or route. Run H's global route was
stopped after five rip-up rounds, which is how the unbuffered tie and scan
enable nets were found.

Not checked: hold (ideal clocks), clock trees, the fast corner, detailed
routing, and the top's supply grid after the strip changed.
