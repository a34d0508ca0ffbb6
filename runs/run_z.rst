Via cut spacing, SRAM pins and the top's region (runs Z1, Z2 and Z)
===================================================================

Run Y's whole sign-off run ended SIGNOFF FAIL on two LVS shorts that the
router's own check and both rule decks passed, with one hold endpoint and
two SRAM outputs open (``runs/scan_order.rst``). This pass finds the cause
of the shorts, changes the partition's flow for all three misses, runs the
partition again (run Z), and keeps the top's cells inside their region at
global placement (runs Z1 and Z2 on run U's partition views, then run Z on
run Z's).

The LVS shorts
--------------

Sign-off's layout extraction reported::

   shorts: 2 shorts: _063309_ [_146935_/Y (1283.52, 1139.67)] with _063311_ [_146937_/Y (1203.84, 1147.23)],
   _063520_ [_147174_/Y (1154.16, 1177.47)] with _063617_ [_147275_/Y (1127.04, 1215.27)]

The coordinates are the drivers', not the faults'. In run Y's GDS each
pair of nets meets at one ``sg13g2_nor3_1`` (``_146940_`` and
``_147277_``) whose B and C inputs, 0.41 um apart, are each reached by a
``Via1_YY`` at the pin's centre, so the two Via1 cuts stand 0.22 um apart,
the deck's minimum. Traced on Metal1 to Metal3 and the vias in KLayout, the
two nets stay apart. The kit's GDS input rules for the layout extractor
(``layer m2c VIA1``) grow each cut by 5 nm and then close gaps of up to
2 x 105 nm, which turns two cuts 0.22 um apart into one contact, so the
extractor reads the two nets as one. Run Y's GDS holds exactly two pairs of
router cuts of different nets at 0.22 um, the two shorts; Via2 to Via4 hold
none, and the rules for them are the same.

The route stage now raises the cut spacing of Via1 to Via4 in the database
from 0.22 to 0.23 um before pin access and routing
(``space_cuts_for_extraction`` in ``flow/lib/tech.tcl``), which is stricter
than the deck. ``tests/layout/cut_spacing.py`` lists router cut pairs under
0.23 um. On run Y's GDS it fails::

   Via1: 224885 router cuts, 5 pairs under 0.23 um
   CUT SPACING FAIL

(the two pairs at 0.22 um and three at 0.225 um, which the extractor does
not merge), and on run Z's GDS it passes with none on any via layer. It also
fails on a missing file.

SRAM outputs and SRAM hold
--------------------------

- The SRAM output buffers are put back at their pins after global
  placement and set FIRM after legalization.
- Hold repair in the tree and route stages gives each SRAM clock pin
  0.15 ns more hold uncertainty than the constraints' 0.05 ns
  (``with_sram_hold_margin``), since run Y's route stage saw more than its
  0.1 ns margin at ``u_dec.u_cwbuf_hi.u_sram/A_DIN[7]``, which sign-off
  found 8 ps short. On run Z's routed and extracted partition that input
  reads +0.22 ns at the fast corner.

Run Z, partition
----------------

Commit 7fc00ad's flow at eight threads: route stage 49 minutes, detailed
route 54,918 violations to none, no antenna violation after the antenna
round. Final stage pclk +0.421 ns, hold +0.108 ns (slow corner).

``signoff run signoff/usrx_part.toml -j 8 --record`` (recorded)::

   FAIL  lvs          10 of 11 items passed, 634 s
           fail pending/*: nothing fails under the pending row usrx_part:lvs: remove the row
   OPEN  slack        34 of 36 items passed, 403 s
           fail hold/func/fast_1p32V_m40C: -0.002997 ns (at least 0), u_parser.u_field.info_queue[1][5]$_DFF_P_/Q to u_fifo1.rd_gray[1]$_DFFE_PN0P_/SCD; 1 of 22366 endpoints miss
   OPEN  electrical   15 of 19 items passed, 402 s
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_dec.u_ctxmem.u_sram/B_DOUT[21] 72.39 fF (at most 64), u_dec.u_cwbuf_hi.u_sram/B_DOUT[25] 65.75 fF (at most 64)
   SIGNOFF FAIL usrx_part (not signed off): 26 passed; failed: lvs; open: slack, electrical

LVS passes; the run fails only on the pending row that it made stale,
which is now removed. Setup +0.350 ns, power 43.07 mW. The scan port
buffers pass (``port_buffers``).

What is still open, and why:

- The two SRAM outputs no longer have their buffer: setup repair took
  ``sram_buffer_22`` out (``B_DOUT[21]`` drives a flip-flop 320 um away)
  and replaced the other with a repair buffer 220 um away. The buffers are
  now created ``dont_touch``.
- The hold endpoint is a scan input 3 ps short. Read again in the flow,
  with run Z's final parasitics loaded for both corners, the same path
  reads 0.00 ns at the fast corner, while the route stage, on global-route
  estimates, had repaired it past its 0.1 ns margin. Hold is therefore
  repaired once more on the routed wires' own extraction (the ECO stage,
  below).

The top's region (runs Z1, Z2 and Z)
------------------------------------

The global placer does not read a region that only lists instances, so in
run U about a thousand of the top's fenced cells were placed over the
partitions and legalized into the edge gaps. The top's place hook
(``flow/usrx_top/place.tcl``) now narrows the core to the top region for
global placement alone, with the port buffers held at their ports, and
restores it before legalization. Global route of the placed top at
0.65/0.5/0.15, ten rounds:

==========================================  ========  ===============
Top placement                               Overflow  core_clk setup
==========================================  ========  ===============
run U, region not read                      75,810    +0.502 ns
run Z1, core narrowed                       129,251   +0.601 ns
run Z2, and partition tie cells held        15,046    +0.550 ns
run Z, as Z2 on run Z's partition views     14,335    +0.556 ns
==========================================  ========  ===============

In run Z1 the 590 tie cells on the outer partitions' unused feedthrough
inputs were pulled into the region with the rest, so each tied pin at the
strip's west or east edge was wired across two partitions (for example
``u_part0/fto_buf_data[7]`` to its tie cell at x = 3,028 um). Run Z2 holds
each such tie cell at its pin during global placement. What overflows in
run Z2 lies over partitions 0 and 1 on about 80 nets that reach the west
edge ports (register port, test and scan), whose buffers sit in the north
and south edge gaps and at the region's west edge, and whose routes then
cross a partition where its abstract leaves no capacity.

The top on run Z's views, through the tree and into routing
-----------------------------------------------------------

Tree stage (six threads), slow corner with propagated clocks, after
repair:

.. code-block:: text

   clock          wns_ns     tns_ns  failing    hold_ns
   core_clk        0.621      0.000        0      0.047
   pclk0          -2.982   -176.748      114      0.118
   pclk3          -3.993   -173.080      116      0.056
   rx_clk3        -2.461     -2.461        1      0.180

Hold repair inserted 11,643 buffers. The cause is the clock arrangement
rather than the logic: ``build/usrx_top/cts_tree.txt`` gives core_clk a
latency of 5.03 to 7.21 ns (2.18 ns of skew) at the top's registers and
banks, while pclk0 reaches its partition's pin at 1.56 ns. Each path from a
top register into a partition (for example ``u_grant.up_time[3]`` to
``u_part0/up_time[3]``) therefore launches some 4.5 ns after the
partition's capture edge, and hold repair fills it with delay cells
(sixteen ``dlygate4sd1`` in series on that path) until setup fails by
3 ns. The top's tree script does not yet balance the stop gates' pclk
against the top's own core_clk latency; that, not a setting, is the next
work on the top's clocks.

The route stage's own global route, at its hook's adjustments
(0.2/0.15/0/0.05, Metal4 at 0.42 um), overflowed by 35,703 (run U:
127,125):

.. code-block:: text

   Metal2         1059635        449344           42.41%             1 /  8 / 13238
   Metal3         1319531        758645           57.49%            11 /  2 / 15215
   Metal4         1567232        162846           10.39%             1 / 10 / 4822
   Metal5         1520409        385357           25.35%             7 /  1 / 2428
   Total          5466807       1756192           32.12%            20 / 21 / 35703

With repair on the global routes and antenna repair enabled, the stage
stopped in antenna repair after 924 and then 384 violations, when its
legalizer could not place 11 cells (hold buffers and a port buffer) in
the crowded edge gaps::

   [INFO DPL-0034] Detailed placement failed on the following 11 instances:
   [ERROR DPL-0036] Detailed placement failed.

The top's route hook now routes on the tree stage's repairs again, with no
antenna repair beyond the diodes at the partitions' edges, and stops the
detailed router after its fourth round (iterations 0 to 3).

Run Z2, partition: SIGNOFF PASS
-------------------------------

Run Z's flow with the SRAM output buffers ``dont_touch`` (their pin nets
from creation, the buffers once globally placed, after their supply pins
are joined, since ``global_connect`` passes over ``dont_touch`` cells) and
the ECO stage between route and final (``flow/lib/eco.tcl``). The first
attempt also held the buffers FIRM, which broke the tree stage's padding
check where they abut (DPL-0011, DPL-0033); that was taken out.

==============================  ==================  ==================
Partition, pclk setup / hold    run Z               run Z2
==============================  ==================  ==================
Placement                       +0.313 / -0.645 ns  +0.450 / -0.634 ns
Tree stage                      +0.094 / +0.099 ns  +0.376 / +0.099 ns
Global routes after repair      -0.257 / +0.075 ns  +0.045 / +0.075 ns
Routed, extracted, fast hold    0.000 ns            +0.004 ns (before the ECO)
ECO stage                       \-                  26 cells, router to no violation
Final stage, slow corner        +0.421 / +0.108 ns  +0.429 / +0.206 ns
==============================  ==================  ==================

``signoff run signoff/usrx_part.toml -j 8 --record`` on run Z2's layout
(recorded, about 35 minutes beside the top's detailed route)::

   figures: ... cell_area_um2=1.3536e+06 wire_length_um=4.1154e+06 power_mw=43.283 period_ns=8.695
            setup_slack_ns=0.33411 hold_slack_ns=0.029853
   SIGNOFF PASS usrx_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.334 ns (slow), +0.745 (typical), +0.930 (fast); hold +0.181,
+0.096 and +0.030 ns; rule decks 0 violations; static drop 0.081%
(0.976 mV); power 43.28 mW. ``tests/layout/cut_spacing.py`` passes on its
GDS, and the project's scan shift (128 s, every chain) and four-state reset
simulation (19 s) pass on its final database.

Run Z's top routed with those settings (six threads; global route, fill
and three router rounds after the first, about 1 h 35 min). The router's
count fell in every round, from 261,081 after the first to 154,624,
154,427 and 81,816 after the fourth (run P's top: 1,611,915 after its one
pass)::

   [INFO DRT-0199]   Number of violations = 81816.
   Viol/Layer      Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Cut Spacing          0     97      0     81      0    150      0
   Metal Spacing     6985      0   4582      0   4424      0    483
   Short            19825    443  24035    231  15474    155   4848

The database went on to the final stage and the GDS (below); no sign-off
run was made on it in this pass, since the top's whole run took 4 h 28 min
on run S's layout.

Run Z's top, final stage and GDS
--------------------------------

The ECO stage passes the top's routed database through. The final stage
extracted it and streamed its GDS with run Z2's partition merged in (the
picture was drawn then as ``runs/usrx_top_final.png``, since drawn again
for later runs; the lines across the two western
partitions are the west-edge port nets). Slow corner on the extraction,
with the router's shorts still in the wires:

.. code-block:: text

   clock          wns_ns     tns_ns  failing    hold_ns
   core_clk       -2.056    -26.948       35     -0.141
   pclk0          -1.537    -37.451       50     -0.428
   pclk3          -1.282    -10.295       27      1.630
   rx_clk1         2.858      0.000        0     -0.746

``tests/layout/cut_spacing.py`` fails on the top's GDS, as the router's
own count foretold: no Via1 pair, but 25 Via2, 15 Via3 and 5 Via4 pairs
under 0.23 um, among the cut-spacing faults that the fourth round left.

The project's scan shift (264 s, every chain) and four-state reset
simulation (64 s) pass on the top's final database with run Z2's partition.
