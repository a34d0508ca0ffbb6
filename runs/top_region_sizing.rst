Top region sized from its netlist (run L)
=========================================

Run K showed that the top region, sized only by its two bank columns and a
spine of at least 250 um, was 79% full of the top's own logic, so the placer
spread cells into the channels and legalized some of them 714 um away. The
partition's floorplan stage, which derives the strip for both levels, now
also reads the top's standard-cell area from the top's netlist and sizes the
top region for that area at 55% plus the eight banks and their keep-outs. The
strip height then follows from 5:1 with whole TopMetal1 pitches, and each
partition keeps its 52% core with a narrower and taller outline. The top's
cells are kept out of the channels between hard blocks. From
``build/usrx_part/outline.rpt``::

    A_top        1472089.9 um2  top standard cells, from the top's synth.v
    A_region     3918157.3 um2  = A_top / 0.55 + 8 banks with keep-outs
    P       77.28 um  TopMetal1 pitch in whole sites, nearest to 76.2 um
    w     1515.36 um  partition width = 20 P - c (c = 30.24 um)
    w_t   2365.44 um  top region width = 31 P - c, spine 796.48 um (at least 250.0 um)
    W     8608.32 um  strip width = 4 w + w_t + 6 c
    H     1719.90 um  strip height = W / 5 in whole rows (5.0051:1)

The top region now starts at 52.7% (``region_utilization`` of the top's
floorplan). Placed slack at slow_1p08V_125C with ideal clocks:

==========  ==============  ==============  ==============
Clock       Run K, repaired  Run L, before   Run L, repaired
==========  ==============  ==============  ==============
core_clk    -5.056 ns       -0.399 ns       +0.605 ns
pclk3       +1.477 ns       \-              -0.327 ns (1 endpoint)
==========  ==============  ==============  ==============

Every other clock of the top meets (pclk0 to pclk2 +2.035 to +3.930 ns,
reg_clk +3.085 ns, rx_clk0 to rx_clk3 +4.776 to +6.600 ns), and the
partition placed in the new outline meets pclk by +0.438 ns with a starting
utilization of 51.43% over its rows. The one pclk3 endpoint is within the 5%
goal but open. The top's congestion was not measured again in this run, and
hold is left for the clock tree.
