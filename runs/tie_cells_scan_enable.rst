Tie cells and the scan enable tree (run J)
==========================================

The first global route of the top (run H) spent about two and a half minutes
on each rip-up round and warned about three nets::

    [WARNING GRT-0281] Net _136400_ has a large fanout of 12250 terminals.
    [WARNING GRT-0281] Net core_clk has a large fanout of 4118 terminals.
    [WARNING GRT-0281] Net scan_en has a large fanout of 13901 terminals.

``_136400_`` is the output of the one ``sg13g2_tiehi`` that synthesis left:
every flip-flop without a reset has ``RESET_B`` tied high, and all of them
hang on that cell. The partition has the same net with 7,389 loads. Neither
this net nor ``scan_en`` was ever buffered, because ``repair_design`` leaves
tie nets alone and the SDC holds ``scan_en`` at 0 by case analysis, which
makes it a constant for ``buffer_ports`` and ``repair_design`` too.
``core_clk`` is the clock and waits for its tree.

The floorplan stage now runs ``repair_tie_fanout`` for both tie cells, so each
tied pin gets a tie cell of its own, and the place stage lifts the case
analysis on ``scan_en`` until ``repair_design`` has run, which builds its
buffer tree under the fanout limit of 8. The tie cells count in the
standard-cell area, so the partition outline grew by itself::

    [INFO RSZ-0042] Inserted 7484 tie sg13g2_tiehi instances.
    [INFO RSZ-0042] Inserted 674 tie sg13g2_tielo instances.
    [INFO RSZ-0038] Inserted 2246 buffers in 305 nets.

==========================  ====================  ====================
Item                        Run I                 Run J
==========================  ====================  ====================
cells entering floorplan    47,050                55,206
standard-cell area          1.060 mm2             1.119 mm2
TopMetal1 pitch             77.76 um (20 / 24)    75.84 um (21 / 25)
partition                   1,524.96 x 1,561.14   1,562.40 x 1,598.94
strip                       8,117.28 x 1,621.62   8,296.80 x 1,659.42
starting utilization        51.88%                51.81%
pclk WNS before repair      -0.956 ns             -1.308 ns
pclk TNS before repair      -386.9 ns             -435.0 ns
pclk WNS after repair       +0.370 ns             +0.162 ns
pclk hold (ideal clocks)    -0.602 ns             -0.614 ns
rx_clk WNS after repair     +6.255 ns             +6.338 ns
cells after placement       52,816                62,824
==========================  ====================  ====================

The pitch counts are those of the partition and of the top region. The worst
path of run J is inside the syndrome unit, from the codeword tags to the
hold registers through 17 gates::

    Startpoint: u_dec.u_syn.in_tags[3]$_DFF_PN0_
    Endpoint: u_dec.u_syn.hold[0][36]$_DFF_P_
         7    0.168    1.060    1.034    1.034 ^ u_dec.u_syn.in_tags[3]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
                                         0.162   slack (MET)

Run J gave the same placed database at one, four and eight threads, so the
thread count is no longer part of a stage's digest and a new count reruns
nothing. ``make ci-place`` takes four and a half minutes from a clean build
folder at eight threads and gives the same slack.

Not checked: the drive of ``scan_en`` in the shift mode, which only the
clock-tree stage and sign-off will time.
