Partition outline from the netlist, repair at placement (runs G and I)
======================================================================

After the parser's message queue and the counters were rewritten, the
partition netlist no longer matched the outline that had been set by hand
from the first synthesis. The partition's floorplan stage now derives the
outline itself, and the place stage repairs setup before it reports.

Outline
-------

The floorplan stage measures the netlist after ABC's buffers are removed and
the scan flip-flops swapped in, adds the SRAM footprints and their keep-outs,
and sizes the core for 52% starting utilization. The keep-outs are the 5 um
halos on each SRAM's free sides, rounded out to whole sites and rows the way
``cut_rows`` cuts them. The core is then fitted to the strip: a partition plus
a channel and the top region plus a channel must each be a whole number of
TopMetal1 pitches, the top region must hold both bank columns and a spine of
at least 250 um, and the strip is 5:1. For each count of pitches a partition
may take, the pitch grows in whole sites until the core is large enough, and
the count whose pitch lands nearest 76.2 um is kept. The stage writes the
derivation to ``build/usrx_part/outline.rpt`` and the sizes to
``outline.tcl``, which every later stage of both levels reads. For run G::

    A_cells      1060366.2 um2  standard cells, 47245 of them (scan flip-flops in, buffers out)
    A_macros      288799.9 um2  SRAM footprints
    A_keepout      21644.0 um2  SRAM keep-outs in whole rows and sites
    A_core       2349609.6 um2  = A_cells / 0.52 + A_macros + A_keepout

    P       77.76 um  TopMetal1 pitch in whole sites, nearest to 76.2 um
    w     1524.96 um  partition width = 20 P - c (c = 30.24 um)
    w_t   1836.00 um  top region width = 24 P - c, spine 267.04 um (at least 250.0 um)
    H     1621.62 um  strip height = W / 5 in whole rows (5.0057:1)
    starting utilization 51.89% over the rows (51.34% over the core less the SRAMs)

Starting utilization is now taken over the rows, that is the core less the
SRAMs and their keep-outs, which is what the derivation sizes. The check
script holds it to 52% within one point and also checks the pitch counts,
the 5:1 strip and the channel widths.

Repair
------

Global placement stays timing-driven. After scan stitching the place stage
runs ``repair_design`` and then ``repair_timing -setup`` with a 0.6 ns
margin, because setup on this kit reads about that much worse once globally
routed. Rebuffer chains deeper than four cells are removed and their paths
sized instead. The partition never had one (the deepest had three cells).
Slack is reported per clock before and after repair.

In run G the repair closed every pclk endpoint. The margin could not be
reached on a few paths into output ports, which now set the worst slack::

    [INFO RSZ-0094] Found 1667 endpoints with setup violations.
        final |  0 |  131 |  59 |  0 |  31 | +0.1% |  0.313 | -110.4 |  0.0 |  29 | dbru_report[18]

    Startpoint: u_if.dbru_report[18]$_DFF_PN0_
    Endpoint: dbru_report[18] (output port clocked by pclk)
         2    0.278    1.738    1.487    1.487 ^ u_if.dbru_report[18]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
                                         0.315   slack (MET)

Run I repeated run G on the partition RTL of commit 3d5d3a2, which loads the
solver's syndromes through fixed slices. The netlist was 195 cells smaller and
the outline did not change.

====  =============  =========  ===========  =======  =========  ===========
Run   Step           pclk WNS   pclk TNS     Failing  pclk hold  rx_clk WNS
====  =============  =========  ===========  =======  =========  ===========
G     before repair  -0.988 ns  -405.4 ns    1,191    -0.624 ns  +6.285 ns
G     after repair   +0.315 ns  0            0        -0.617 ns  +6.289 ns
I     before repair  -0.956 ns  -386.9 ns    883      -0.610 ns  +6.252 ns
I     after repair   +0.370 ns  0            0        -0.602 ns  +6.255 ns
====  =============  =========  ===========  =======  =========  ===========

Clocks are ideal at placement and hold is not repaired. The worst hold slack
is the SRAMs' data input hold (``A_DIN``), left for the clock-tree stage. Two
identical runs of G, in the checkout and in a clean build folder, gave the
same outline and slack.

Not checked: clock trees, routing, the fast corner, and whether the pitch of
77.76 um keeps the partition's drop within its 1.5%.
