Two more ECO rounds on run AF's routed top: scan outputs, electrical limits and antennas (run AG)
==================================================================================================

Run AF's whole sign-off run left four of the top's checks open beside its
size: antennas on 373 nets, setup at one endpoint (-0.046 ns) and at the
functional-mode ``scan_out`` outputs of ``u_part0`` and ``u_part3``
(-0.242 and -0.296 ns), and slew, capacitance and fanout pins. Run AG
reads each cause on run AF's layout and adds two ECO rounds to its
routed database (``eco2.odb``): the third round edits the top
(``flow/usrx_top/eco_edits.tcl``, commit 31c9981) and repairs antennas on
the detailed routes; the fourth mends the setup paths that the third
round's reroutes had slowed (``flow/usrx_top/eco_slow_stages.tcl``,
commit 6033dae). The placement, tree and route stages are run AF's,
unchanged. Every stage ran at eight threads. All figures are at the slow
corner unless named.

Causes read on run AF
---------------------

- ``scan_out``: sign-off's worst path from ``u_part0`` leaves the
  partition's pin in the channel east of it (x = 1,497 um, halfway up),
  goes down to the south gap, east to the top region, to the port's
  buffer ``scan_out_0_buffer`` at (4,433, 888) um in the top region's
  centre, back west along the north gap and down to the port on the west
  edge: 4.13 ns from the partition's pin to the port, through 20
  repeaters. Placement had put every partition chain's port buffer in the
  top region's centre, so each of the twelve pclk chains ran there and
  back; ``u_part3``'s chains took about 12 mm where 9.1 mm reach the
  port.
- slew: the worst pins (3.356 ns against 2.507) are clock gates' scan
  enables on nets driven by ``sg13g2_buf_1`` cells from placement. The
  flow's constraints hold ``scan_en`` and ``test_mode`` at 0 in
  functional mode, and repair_design skips nets under a constant, so no
  stage had repaired them; sign-off reads their slew in both modes.
- capacitance: flip-flop outputs in ``u_bbuf.u_msgq3`` at up to 344.6 fF
  against the cell's 300 fF. The ECO rounds' repair_design counted them
  (run AF's second round: 28 capacitance violations) and inserted two
  buffers, which did not take the load off those drivers.
- fanout: one tree buffer (``clkbuf_2_3_0__131002_``) with nine loads;
  repair_design leaves clock nets alone.
- antennas: the route stage's repair met the rule on the global routes;
  the detailed routes differ from them, and no stage repaired after them.

Third ECO round (eco3)
----------------------

Ahead of the incremental global route, the round's edits:

- remove the repeaters between each partition's pclk ``scan_out`` pin and
  the buffer at its port (12 chains, 13 to 19 buffers each, 185 in all)
  and lay a new chain of ``sg13g2_buf_16`` every 600 um from the pin up
  the partition's channel, along the north gap and down the west gap
  (5 repeaters over 3.25 mm for ``u_part0``, 8 over 4.76 mm for
  ``u_part1``, 13 over 7.6 mm for ``u_part2``, 15 over 9.12 mm for
  ``u_part3``), and move each net's antenna diode beside the first
  repeater;
- split the tree buffer with nine loads into two (four loads to the
  twin);
- run repair_design with ``scan_en`` and ``test_mode`` free (9 slew,
  3 fanout and 33 capacitance violations counted with 10% margins;
  12 buffers, 3 cells resized), then the functional case again;
- give each slew or capacitance violator left on the extraction a larger
  buffer, or a ``sg13g2_buf_8`` beside its driver that takes the net
  (14 nets: 2 resized, 12 buffered).

A first launch stopped with GRT-0703 (a pin without a routed segment)
when the buffers were removed inside the incremental global route; the
edits now come before it, and every changed cell is moved one site and
back once legalized, so that the incremental route takes up its nets.

==================================  =======================
Third round                         eco3
==================================  =======================
setup / hold before (extraction)    -0.151 ns (3) / +0.050 ns
setup endpoints repaired            11
hold buffers                        5
new, resized or moved cells         171
router faults, first route          4,472 to 0 in 5 passes
antenna (flow's check)              372 nets
antenna round 1                     837 diodes, 10 jumpers:
                                    23,980 faults to 0; 52 nets
antenna round 2                     110 diodes, 2 jumpers:
                                    3,345 faults to 0; 4 nets
antenna round 3                     5 diodes: 303 faults to 0;
                                    none
run time                            49 minutes
==================================  =======================

The round's final stage read every pclk ``scan_out`` met (pclk0
+2.916 ns, pclk1 +2.609, pclk2 +1.285, pclk3 +0.898 ns) but core_clk
setup at -0.338 ns on 70 endpoints, all from
``u_clkrst.seq_state[11]`` through one ``sg13g2_nor2_2`` (``_131669_``)
whose net had grown to 0.215 pF in the antenna rounds' reroutes (1.38 ns
of slew, 1.09 ns of delay, and 1.30 ns in the ``sg13g2_nand3_1`` after
it); its wire and its successor's were 22% and 150% longer than in
run AF. A probe on that final database read no capacitance pin over its
limit and the old slew pins gone, but 11 new slew pins on the nets of
repair_design's own buffers on the test controls, and fanout over 8 at
many drivers, every one of them from antenna diodes, which sign-off
does not count.

Fourth ECO round (eco4)
-----------------------

The round reads the worst path to each of the 70 failing endpoints on
the extraction and finds two stages over 0.8 ns of slew and 0.08 pF of
load (``_131669_/Y``, given a ``sg13g2_buf_8`` beside it, and
``place43553``, resized), then mends the slew and capacitance violators
(2 nets, both drivers resized). It runs no repair_design: on a first
launch, stopped by hand, repair_design counted the antenna diodes as
loads, found 67 fanout violations and put 119 buffers between drivers
and their diodes.

==================================  =======================
Fourth round                        eco4
==================================  =======================
setup / hold before (extraction)    -0.338 ns (70) / -0.029 ns
setup endpoints left to repair      13 (in-session figures keep the
                                    changed drivers' old loads)
cells resized by repair_timing      10
hold buffers                        31
new or resized cells                45
router faults                       735 to 0 in 4 passes
antenna (flow's check)              2 nets; 2 diodes; none
run time                            22 minutes
==================================  =======================

Final stage on eco4: every clock meets at the slow corner (core_clk
+0.073 ns, pclk3 +0.898 ns, reg_clk +3.938 ns, rx_clk2 +1.551 ns), hold
+0.120 ns; the flow's antenna check finds no net.

Sign-off of the fourth round
----------------------------

``signoff run signoff/usrx_top.toml -j 12 --record`` on the fourth
round's final database and GDS, from 00:09 to 00:36, with the pending
rows of slack, antenna and electrical taken out beforehand, after a run
of those three checks alone (``--only``, its own folder) had found
nothing under them (recorded):

::

   PASS  antenna      1 of 1 items passed, 160 s
   FAIL  parasitics   0 of 3 items passed, 459 s
           fail slow_1p08V_125C: 25 of 111452 loaded nets have no or partial parasitics (unrouted or open?): eco_scan_out_4_4_in60304, ...
   PASS  electrical   19 of 19 items passed, 460 s
   PASS  slack        36 of 36 items passed, 464 s
   FAIL  routing      5 of 6 items passed, 973 s
           fail opens: 25 of 111456 signal nets open: eco_scan_out_14_0_in60408 (eco_scan_out_14_060424/A on Metal1 at 7360.610 889.985 um does not reach partition_diode_1321/A), ...
   FAIL  lvs          10 of 11 items passed, 1546 s
           fail opens: 25 opens: net60416 is in 9 pieces, ...
   PASS  drc          3 of 3 items passed, 1605 s
   SIGNOFF FAIL usrx_top (not signed off): 26 passed; failed: routing, lvs, parasitics; open: size

Antenna, electrical and slack pass for the first time on the top (setup
+0.073 ns at the slow corner, hold +0.049 ns at the fast one, no slew,
capacitance or fanout pin over its limit, no net over an antenna ratio),
but 25 nets made by the third round's edits carry no wire: 20 of the 123
new ``scan_out`` repeater nets, four nets of repair_design's buffers on
the test controls and one of the limit buffers. Their timing in that run
is that of bare pins, so the slack figures above do not hold for them.
The incremental global route leaves out a net that has neither wire nor
guide when it begins, whatever moves later; a net made again inside it
is routed (a scratch session on the fourth round's database gave all 25
guides). The ECO stage now does so for every such net, and fails if any
net is left without wires after its detailed route (commit below).

Fifth ECO round (eco5)
----------------------

The fifth round starts from the fourth round's routed database and
repairs nothing (``ECO_SETTINGS="eco_design 0 eco_setup 0
eco_hold_repair 0"``): it makes the 25 nets again inside the
incremental route, routes them and repairs antennas.

==================================  =======================
Fifth round                         eco5
==================================  =======================
nets made again                     25
router faults                       1,020 to 0 in 4 passes
antenna (flow's check)              1 net; 3 diodes; 1 net
nets without wires at the end       none
run time                            21 minutes
==================================  =======================

The net left over the antenna ratio is ``net60416``, one of the four
nets that repair_design made on the scan enable tree in the third round,
now routed: Metal3 at ``place53882/A`` (a ``sg13g2_buf_1`` from
placement) at a cumulative ratio of 477.89 against 200, with three
diodes on it. The final stage on eco5 reads every clock met at the slow
corner (core_clk +0.073 ns; the functional-mode ``scan_out`` paths,
now on routed wires, at pclk0 +2.837, pclk1 +2.121, pclk2 +0.953 and
pclk3 +0.625 ns), hold +0.120 ns.

Sign-off of the fifth round
---------------------------

``signoff run signoff/usrx_top.toml -j 12 --record`` on the fifth
round's final database and GDS, from 01:32 to 02:05, beside the sixth
round for its last 15 minutes, with a pending row for the one antenna
net (recorded):

::

   OPEN  antenna      0 of 1 items passed, 168 s
           fail nets: 1 nets break an antenna rule: net60416 on Metal3 at place53882/A (ratio 477.89, at most 200.00)
   PASS  parasitics   3 of 3 items passed, 666 s
   FAIL  electrical   17 of 19 items passed, 666 s
           fail slew/func/slow_1p08V_125C: 12 pins over; worst ANTENNA_1355/A 3.289 ns (at most 2.507), _262732_/SCE 3.289 ns (at most 2.507)
           fail slew/shift/slow_1p08V_125C: 12 pins over; worst ANTENNA_1355/A 3.289 ns (at most 2.507), _262732_/SCE 3.289 ns (at most 2.507)
   PASS  slack        36 of 36 items passed, 670 s
   PASS  routing      6 of 6 items passed, 1039 s
   SIGNOFF FAIL usrx_top (not signed off): 27 passed; failed: electrical; open: size, antenna

The 25 nets are routed (routing, lvs, parasitics and drc pass), and setup
(+0.073 ns, slow) and hold (+0.050 ns, fast) still meet with them
extracted. The one net over the slew limit is ``net60416`` again: the
third round's repair_design had sized its driver with the net unrouted,
and a ``sg13g2_buf_1`` on it (from placement) is the antenna pin. The
third round's own edits ran before the stage bars ``sg13g2_buf_1``
(``eco_dont_use``) and before any extraction of those nets.

Sixth ECO round (eco6)
----------------------

The sixth round (``flow/usrx_top/eco_limits.tcl``, commit 27da746), again
without timing repairs, resizes the driver of the one net over the slew
limit and gives the buffer whose input breaks the antenna rule the next
size up (``place53882``: ``sg13g2_buf_1`` to ``sg13g2_buf_4``).

==================================  =======================
Sixth round                         eco6
==================================  =======================
cells resized                       2
nets routed again                   3
router faults                       171 to 0 in 4 passes
antenna (flow's check)              1 net (``net46716``, into
                                    ``_146016_/B1``, rerouted);
                                    1 diode; none
run time                            20 minutes
==================================  =======================

Final stage on eco6: core_clk +0.073 ns, pclk0 to pclk3 at +2.837,
+2.121, +0.953 and +0.625 ns, reg_clk +3.938 ns, rx_clk at +1.551 ns or
more, hold +0.120 ns at the slow corner; no net over an antenna ratio on
the flow's check.

Sign-off of run AG
------------------

A run of the antenna and electrical checks alone (``--only``, its own
folder, 02:16 to 02:23) found nothing under either pending row, so the
antenna row was taken out. Then ``signoff run signoff/usrx_top.toml
-j 13 --record`` on the sixth round's final database and GDS, from 02:23
to 02:52 (recorded):

::

   PASS  antenna      1 of 1 items passed
   PASS  parasitics   3 of 3 items passed, 407 s
   PASS  electrical   19 of 19 items passed, 408 s
   PASS  slack        36 of 36 items passed, 420 s
   PASS  clocks       16 of 16 items passed, 878 s
   PASS  routing      6 of 6 items passed, 974 s
   PASS  lvs          11 of 11 items passed, 1599 s
   PASS  drc          3 of 3 items passed, 1684 s
   SIGNOFF OPEN usrx_top (not signed off): 29 passed; open: size; not applicable: frozen, rebuilt, faults, record

==========================  =====================  =====================
Sign-off, top               run AF                 run AG
==========================  =====================  =====================
checks passing              26                     29
open                        size, antenna, slack,  size
                            electrical
antenna                     373 nets               none
setup, slow corner          -0.046 ns (1)          +0.073 ns
output setup (scan_out)     -0.296 ns (3)          met
hold, every corner          met (+0.050 ns)        met (+0.048 ns, fast)
slew / capacitance /        26 / 14 / 1 (slow)    none
fanout pins
core_clk port skew, slow    0.148 ns               0.149 ns
clock slew                  80.3 ps                76.8 ps
power                       241 mW                 240.9 mW
static drop                 0.083%                 0.080%
wire length                 \-                     10.35 m
==========================  =====================  =====================

The size check stays open (67,406 cells against 30,000; its pending row
is unchanged). Every other check of the top's configuration passes on
this layout: lock, design, placement, grid, antenna, bench, structure,
equiv, crossings, macros, coverage, parasitics, electrical, slack,
corners, gatesim (24 of 24), clocks, constrained, exceptions, sdc,
routing, power, rtl, ir, mutants, lvs, drc (the kit's main deck, density
not checked), levels and goals.

The project's checks
--------------------

On the sixth round's final database and GDS: scan shift passes (345 s,
every chain; chain 19 with its 89 reg_clk registers), the four-state
reset simulation passes (86 s), and the via cut spacing check passes. The
fourth and fifth rounds' final databases passed the same three (scan
shift 392 s and 424 s, four-state 89 s and 91 s).

Flat timing across the hierarchy (``tests/flat/timing.py``, 15.5 minutes)
ran on the netlist and SPEF that sign-off wrote for the sixth round's
final layout in the antenna and electrical run above (the same layout as
the whole run), with the partition's run Z2 outputs: FLAT TIMING FAIL,
on the core_clk and pclk insertion and skew only.

==========================  ==========================  ==========================
Flat                        run AF                      run AG
==========================  ==========================  ==========================
core_clk setup, slow        -0.046 ns (1)               +0.073 ns
pclk setup, slow            \-                          +0.334 ns
rx_clk3 setup, slow         +0.526 ns                   +0.531 ns
hold, every corner          met (+0.050 ns, fast)       met (+0.048 ns, fast)
core_clk and pclk,          5.08 to 6.44 ns, skew       5.08 to 6.38 ns, skew
slow corner                 1.365 ns (0.969 typical,    1.302 ns (0.928 typical,
                            0.723 fast)                 0.695 fast)
top's / partitions' means   5.73 / 5.38 to 5.76 ns      5.68 / 5.38 to 5.75 ns
rx_clk                      1.44 to 4.03 ns, skew       1.44 to 3.99 ns, skew
                            0.498 ns (met)              0.498 ns (met)
==========================  ==========================  ==========================

The latest sinks are the top's own registers (``u_bbuf.u_msgq2`` at
6.38 ns), whose spread (5.43 to 6.38 ns) is that of run AF's tree: the
ECO rounds changed the tree only by splitting one buffer.

Open
----

- The top's cell count (67,406 against 30,000), the one open check of
  its sign-off.
- The flat core_clk and pclk skew (1.302 ns at the slow corner, 0.928 ns
  at the typical one, against 0.8) and insertion (6.38 ns against 5.1),
  from the spread of the top's own registers.
- The ECO rounds' in-session figures: a driver whose net an edit has
  buffered keeps its old load in the timer until the next extraction, so
  the round's repairs read it pessimistically.
- Run AG's layout comes from six ECO rounds on run AF's route; a clean
  build runs the ECO stage with the corrections of rounds five and six in
  it (nets made again inside the incremental route, the final check for
  nets without wires), so its third round already routes the 25 nets, and
  its figures need not equal these.
