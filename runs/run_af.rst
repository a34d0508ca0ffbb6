The top on the routed partition's views, and its SerDes chains spread out (runs AE3, AE4 and AF)
================================================================================================

Sign-off of run AE2 found hold short by up to 0.165 ns on partition
outputs where the flow read +0.042 ns. The top's stages had timed the
partitions on views written from the partition's tree stage; the views of
the routed partition give a clock-to-output 0.27 ns earlier at the fast
corner (``dbru_alloc_id[10]``: 1.012 ns against 1.285 ns at the smallest
load) and 0.44 ns earlier at the slow one. From the tree stage on, the
top's stages now read the routed partition's views (commit 0f20953), and
the tree balances against the routed partition's pclk insertion (1.981 ns
on the mean, not the tree stage's 2.206 ns). Those views are written one
corner a session, on sign-off's corner capacitances (1.12 pF at the slow
corner, 0.88 pF at the fast one), and rebuilt when their inputs' contents
change.

Three layouts follow. AE3 runs only the new ECO stage on run AE's routed
database; AE4 adds a second ECO round to AE3; AF runs the top again from
run AD's placement with the tree, route and ECO stages of this pass. All
figures are at the slow corner unless named.

The bench's start-up
--------------------

The clean checkout's top (``runs/run_ae.rst``) failed every seed-3 test of
its gate-level simulation at the first core_clk edge (6.35 ns, printed as
6000 ps after truncation to whole nanoseconds), on the syndrome unit's
drain assertion in ``u_part2``. A partition's reset is ``rst_n`` combined
with its soft reset from a top register (``u_clkrst.soft_rst_q``). When
that register starts at 1 in the simulation's random state, the
partition's reset is low from time 0, so ``rst_n``'s one fall before the
clocks start gave the partition's synchronizer no edge, and the assertion
read random state at the first edge. The bench now lets every reset fall
twice before the clocks start (commit 2b3841b): the first fall clears the
register, the second reaches the partition. On the same netlist,
sign-off's gatesim passes 24 of 24 (``--only gatesim``, 1,125 s). The
partition's whole sign-off run on run Z2's layout was repeated with the
new bench (``-j 6``, 52 minutes, recorded): SIGNOFF PASS, 29 checks, with
only the power figure moved (43.2822 mW from 43.2832 mW).

Run AE3: the ECO on the routed partition's views
------------------------------------------------

The ECO stage ran on run AE's routed database with the new views, the
constraints of commit a444ef6 (the scan pins keep the whole cycle in
functional mode, as they are asynchronous there) and the ECO changes of
that commit (no ``sg13g2_buf_1`` in the ECO's repairs, 10% slew and
capacitance margins), at six threads. Its first launch stopped after the
detailed route on a script edited while it ran; the figures below are from
the second.

==================================  ===============  ===============
ECO stage                           AE2              AE3
==================================  ===============  ===============
setup before (extraction)           -0.624 ns (406)  -0.624 ns (402)
hold before                         \-               -0.195 ns
slew / capacitance pins repaired    18 / 34          39 / 87
buffers added by that repair        23               76
setup after repair                  -0.095 ns (1)    +0.007 ns
hold buffers                        613              763
router faults left                  4                10
antenna (flow's check)              614 nets         620 nets
final stage setup                   -0.088 ns (5)    -0.088 ns (7)
final stage hold                    +0.042 ns        -0.101 ns (1)
==================================  ===============  ===============

The router's ten faults are shorts at x = 7,901 to 7,909 um in the south
gap under ``u_part3``, among the SerDes delay chains' nets, where AE2's
four stood.

Sign-off of AE3
---------------

``signoff run signoff/usrx_top.toml -j 6 --record`` on AE3's final
database and GDS, from 17:49 to 18:33, beside run AF's route stage
(recorded): SIGNOFF FAIL, 23 checks pass.

::

   FAIL  sdc          25 of 27 items passed, 1457 s
           fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 17 more: [0, 0] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 0.4)
   SIGNOFF FAIL usrx_top (not signed off): 23 passed; failed: sdc; open: size, routing, antenna, lvs, slack, electrical

- sdc: the functional scan budget of 0 is below the 0.4 ns that
  sign-off's port budget check wants outside; the 5% budget is back
  (commit dd0ca8e), so AE3's functional ``scan_out`` paths, which the
  ECO met at a budget of 0, are not judged against it here.
- slack: hold now misses at one endpoint only, at every corner and in both
  modes: -0.101 ns (slow), -0.172 ns (typical), -0.194 ns (fast), a scan
  data input from ``u_dbru.dbru_port[2]`` to
  ``u_bbuf.g_bank[3].u_port.rd_data[19]/SCD``, whose capture clock
  arrives 1.15 ns after the launch (7.01 against 5.87 ns, slow). AE2's
  30 partition outputs meet. Setup: -0.088 ns at 7 endpoints, from
  ``u_clkrst.seq_state[11]`` to the page manager, as in AE2.
- electrical: at the slow corner 17 pins over the slew limit (AE2: 47;
  worst 3.011 ns against 2.507 at ``_262714_/SCE``, a clock gate's scan
  enable) and 10 over the capacitance limit (AE2: 39; worst 354.4 fF
  against 300 at ``u_bbuf.u_msgq3.head_data[15]/Q``); 2 pins at the
  typical corner, none at the fast one; the tree buffer
  ``clkbuf_2_3_0__131002_`` still drives 9 loads against 8.
- routing: 10 router faults, all shorts (2 on Metal2, 3 on Metal4, 5 on
  Metal5) at x = 7,901 to 7,909 um; lvs: 5 shorts there, between SerDes
  delay chains' nets and one partition diode.
- antenna: 620 nets; size: 67,406 cells.
- pass: lock, design, placement, structure, crossings, equiv, grid, bench,
  coverage, parasitics, corners, clocks (port skew 0.172 ns on core_clk,
  0.348 ns on reg_clk; clock slew 76.7 ps), constrained, exceptions, power
  (241.2 mW), macros, rtl, gatesim (24 of 24), ir (0.087% static drop),
  drc (the kit's main deck), mutants, levels, goals.

Run AE4: a second ECO round
---------------------------

The second round (``ECO_SOURCE=eco ECO_TARGET=eco2``, commit dd0ca8e,
four threads) starts from AE3's ECO database, extracts it again, repairs
slew and capacitance, setup with 0.1 ns of margin and hold, and routes
the changed nets again. It read the constraints with the functional scan
budget at 0, as the 5% budget was restored after it began; the final
stage and sign-off read the restored constraints.

==================================  ==========================
Second ECO round                    AE4
==================================  ==========================
setup / hold before                 -0.088 ns (7) / -0.194 ns
slew / capacitance pins             1 / 24
setup after repair (0.1 ns margin)  +0.102 ns, 20 cells resized
hold buffers                        51 (46 endpoints)
nets routed again                   109
router faults left                  1 (AE3: 10)
final stage setup, core_clk         -0.104 ns (1)
final stage setup, pclk0 / pclk3    -0.047 / -0.242 ns
final stage hold                    +0.053 ns
==================================  ==========================

The router's one fault is a Metal5 short between two SerDes chains' nets
at (7,908.5, 17.85) um. The core_clk miss runs from
``u_clkrst.seq_state[9]`` to ``u_bbuf.u_pages0.owned[27]``, which the
round had left at +0.102 ns: the nets that an ECO round changes carry no
extraction while it repairs (EST-0027), and the route then adds their
wires. The pclk misses are functional-mode ``scan_out`` paths, met at a
budget of 0 and short by the restored 5%.

Sign-off of AE4
---------------

``signoff run signoff/usrx_top.toml -j 6 --record`` on AE4's final
database and GDS, from 18:57 to 19:39, beside run AF's route stage
(recorded):

::

   OPEN  slack        34 of 36 items passed, 714 s
           fail setup/func/slow_1p08V_125C: -0.10409 ns (at least 0), u_clkrst.seq_state[9]$_DFFE_PN0P_/Q to u_bbuf.u_pages0.owned[27]$_DFF_PN0_/D; 1 of 30137 endpoints miss, by 0.1041 ns in all
           fail output_setup/func/slow_1p08V_125C: -0.24246 ns (at least 0), u_part3/scan_out[2] to scan_out[14]; 2 of 380 endpoints miss, by 0.289 ns in all
   OPEN  routing      4 of 6 items passed, 1767 s
           fail shorts: 1 shorts: serdes_delay_net_613 to serdes_delay_net_713 on Metal5 at 7908.500 17.850 um
   SIGNOFF OPEN usrx_top (not signed off): 24 passed; open: size, routing, antenna, lvs, slack, electrical

- Hold meets at every corner in both modes (worst +0.050 ns); AE2 missed
  by 0.165 ns at 30 partition outputs, AE3 by 0.194 ns at one scan input.
- Setup: one endpoint at -0.104 ns and two functional-mode ``scan_out``
  outputs at up to -0.242 ns, as the final stage read.
- routing and lvs: the one short; antenna: 620 nets; size: 67,406 cells.
- electrical: as AE3 (17 slew and 10 capacitance pins at the slow corner,
  worst 2.989 ns at ``_262714_/SCE`` and 353.6 fF at
  ``u_bbuf.u_msgq3.head_data[15]/Q``; 2 capacitance pins at the typical
  corner; the one tree buffer at a fanout of 9).
- pass: lock, design, structure, placement, bench, equiv, crossings,
  grid, coverage, parasitics, corners, power (241.18 mW), constrained,
  exceptions, clocks (core_clk port skew 0.173 ns, reg_clk 0.348 ns,
  clock slew 76.6 ps), sdc, macros, ir, drc (the kit's main deck), gatesim
  (24 of 24), rtl, mutants, levels, goals.

On AE4's final database and GDS the project's checks pass: scan shift
(353 s, every chain of both levels, chain 19 with its 89 reg_clk
registers), the four-state reset simulation (74 s) and the via cut
spacing (no router cut pair under 0.23 um on Via1 to Via4).

Flat timing across the hierarchy (``tests/flat/timing.py`` on sign-off's
outputs of AE4 and of the partition's run Z2, 14 minutes, every loaded
driver annotated): FLAT TIMING FAIL.

==========================  ==========================  ==========================
Flat                        run AE2                     run AE4
==========================  ==========================  ==========================
core_clk setup, slow        -0.088 ns (5)               -0.104 ns (1)
rx_clk3 setup, slow         -0.846 ns (21)              -0.845 ns (21)
core_clk hold               -0.103 ns (slow, 9), -0.104 met at slow and typical,
                            ns (fast, 45)               -0.027 ns (fast, 1)
core_clk and pclk,          5.10 to 6.69 ns, skew       5.10 to 6.68 ns, skew
slow corner                 1.589 ns                    1.582 ns (1.095 typical,
                                                        0.799 fast)
rx_clk                      1.43 to 4.18 ns, skew       1.44 to 4.18 ns, skew
                            0.498 ns                    0.498 ns (met)
==========================  ==========================  ==========================

The top's core_clk registers reach their pins at 5.73 to 6.68 ns (mean
6.01 ns) and the partitions' pclk registers at 5.10 to 5.97 ns (means
5.40 to 5.67 ns) at the slow corner, so the top runs 0.3 to 0.6 ns behind
the partitions on the mean. AE4's tree is run AE's, balanced against the
partition's tree-stage insertion (2.206 ns) where the routed partition's
is 1.981 ns; run AF's tree balances against the latter.

Run AF: the tree, route and ECO again
-------------------------------------

Run AF starts again from run AD's placement (``place.odb``, unchanged),
with the tree stage of commit 0f20953, whose SerDes chains are laid out
along the gap, and the route stage of commit 3c2d0da, which repairs
antennas on the global routes. Its tree and route stages read the
constraints with the functional scan budget at 0 (commits a444ef6 to
dd0ca8e); its ECO rounds and final stage read the 5% budget. Eight
threads.

The tree stage balanced the top against the routed partition's insertion
(rounds +0.865, -0.221 and +0.024 ns; the top's mean 5.771 ns against the
partitions' 5.795 ns, where run AE had 6.008 against 6.020). The SerDes
chains now take 963 delay cells at 210 inputs (run AE: 1,007 at 230):

::

   hold: u_part0: 16 chains over 951.4 to 1091.0 um in 7 gap rows
   hold: u_part1: 62 chains over 2330.7 to 2871.7 um in 7 gap rows
   hold: u_part2: 66 chains over 5963.5 to 6539.5 um in 7 gap rows
   hold: u_part3: 66 chains over 7391.3 to 8106.9 um in 7 gap rows

==================================  ===============  ===============
Route stage, global routes          run AE           run AF
==================================  ===============  ===============
overflow, Metal2 / 3 / 4 / 5        58 / 312 / 6     0 / 0 / 48 / 9
                                    / 104
overflow, total                     480              57
core_clk setup after repair         -0.869 ns        +0.274 ns
core_clk hold after repair          +0.021 ns        +0.012 ns
antenna violations on the routes    not repaired     666, then 0
==================================  ===============  ===============

The horizontal overflow in the south gap is gone; what is left is
vertical, on Metal4 in a few columns at x = 5,695 to 5,764 um near the top
region's east edge, among core_clk leaf nets. Antenna repair put 654
jumpers on 509 nets and 384 diodes in its first round and ended at none
after four. Its first trial stopped in the incremental global route after
the diodes, on the overflow that the stage leaves to the detailed router
(GRT-0232); the repair now allows it (commit 3c2d0da). The core_clk setup
figures of AF's tree and route stages are at the scan budget of 0 and do
not compare with AE's.

The route stage took 2 h 38 min (its detailed route 2 h 17 min, beside
AE3's and AE4's stages and sign-off runs). Its detailed router left 48
violations after sixteen rounds (run AE: 36): 39 Metal2 spacing and 9
shorts, none in the south gap, at x = 5,018 to 5,049 um and 3,836 um in
the top region, most on single nets. Both ECO rounds then routed clean.

==================================  ===============  ===============
ECO rounds                          first            second
==================================  ===============  ===============
setup / hold before                 -0.668 ns (352)  -0.331 ns (31)
                                    / -0.120 ns      / -0.232 ns
slew / capacitance pins             34 / 54          6 / 28
setup after repair                  -0.193 ns (3,    -0.152 ns (3,
                                    scan_out[12])    scan_out[12])
hold buffers                        530              37
nets routed again                   777              58
router faults left                  0                0
antenna (flow's check)              373 nets         373 nets
==================================  ===============  ===============

The final stage reads core_clk setup at -0.046 ns (one endpoint,
``u_bbuf.u_msgq2.head_page[0]`` to the page manager), the functional-mode
``scan_out`` outputs at -0.242 ns (pclk0) and -0.296 ns (pclk3), and hold
at +0.100 ns. The flow's antenna check counts 373 nets (AE4: 620): the
repair met the rule on the global routes, and the detailed routes differ
from them.

Sign-off of AF
--------------

``signoff run signoff/usrx_top.toml -j 12 --record`` on AF's final
database and GDS, from 20:44 to 21:08, with the pending rows of routing
and lvs taken out beforehand, since the router had left no fault
(recorded):

::

   PASS  routing      6 of 6 items passed, 776 s
   PASS  lvs          11 of 11 items passed, 1340 s
   PASS  drc          3 of 3 items passed, 1417 s
   SIGNOFF OPEN usrx_top (not signed off): 26 passed; open: size, antenna, slack, electrical

==========================  =====================  =====================
Sign-off, top               run AE4                run AF
==========================  =====================  =====================
checks passing              24                     26
routing / lvs               1 short / 1 short      clean / clean
antenna                     620 nets               373 nets
setup, slow corner          -0.104 ns (1)          -0.046 ns (1)
output setup (scan_out)     -0.242 ns (2)          -0.296 ns (3)
hold, every corner          met (+0.050 ns)        met (+0.050 ns)
slew pins, slow / typical   17 / 0                 26 / 3
capacitance pins, slow /    10 / 2                 14 / 4
typical
core_clk port skew, slow    0.173 ns               0.148 ns
clock slew                  76.6 ps                80.3 ps
power                       241.18 mW              241 mW
static drop                 0.087%                 0.083%
==========================  =====================  =====================

- slack: setup misses at one endpoint (``u_bbuf.u_msgq2.head_page[0]``
  to ``u_bbuf.u_pages1.chain_head[10][1]``), and the functional-mode
  ``scan_out`` outputs of ``u_part3`` and ``u_part0`` at the 5% budget;
  hold meets at every corner in both modes.
- antenna: 373 nets, the worst the net into ``scan_out_7_buffer`` at a
  ratio of 492.93 on Metal3.
- electrical: 26 slew pins at the slow corner (worst 3.356 ns at
  ``_262714_/SCE``, a clock gate's scan enable, as in AE4) and 3 at the
  typical corner (``u_clkrst.u_gate2.u_cell/SCE`` at 2.598 ns, beside a
  partition diode); 14 and 4 capacitance pins; the tree buffer at a
  fanout of 9.
- pass: lock, design, placement, grid, bench, structure, crossings, equiv,
  coverage, macros, parasitics, corners, gatesim (24 of 24), routing,
  clocks, exceptions, constrained, rtl, power, sdc, ir, mutants, lvs, drc
  (the kit's main deck, density not checked), levels, goals.

On AF's final database and GDS the project's checks pass: scan shift
(304 s, every chain, chain 19 with its 89 reg_clk registers), the
four-state reset simulation (71 s) and the via cut spacing.

Flat timing across the hierarchy (``tests/flat/timing.py`` on sign-off's
outputs of AF and of the partition's run Z2, 13 minutes, every loaded
driver annotated): FLAT TIMING FAIL, on setup at one endpoint and on the
core_clk and pclk skew.

==========================  ==========================  ==========================
Flat                        run AE4                     run AF
==========================  ==========================  ==========================
core_clk setup, slow        -0.104 ns (1)               -0.046 ns (1)
rx_clk3 setup, slow         -0.845 ns (21)              +0.526 ns (met)
hold, every corner          -0.027 ns (fast, 1)         met (+0.050 ns, fast)
core_clk and pclk,          5.10 to 6.68 ns, skew       5.08 to 6.44 ns, skew
slow corner                 1.582 ns (1.095 typical,    1.365 ns (0.969 typical,
                            0.799 fast)                 0.723 fast)
top's / partitions' means   6.01 / 5.40 to 5.67 ns      5.73 / 5.38 to 5.76 ns
rx_clk                      1.44 to 4.18 ns, skew       1.44 to 4.03 ns, skew
                            0.498 ns (met)              0.498 ns (met)
==========================  ==========================  ==========================

Balanced against the routed partition's insertion, the top's mean now
lies within the partitions' means; the skew that is left is the spread
of the top's own registers (5.49 to 6.44 ns, 0.95 ns) and of each
partition's (0.60 ns), whose ends do not line up. The rx_clk3 misses that
AE2 and AE4 showed flat are gone. AF's SerDes chains, sized on the
routed partition's views, hold 963 delay cells against run AE's 1,007,
which is the likely cause; the paths were not read.

Open
----

- Antennas: 373 nets on run AF's layout, where the repair on the global
  routes had met the rule.
- Setup after an ECO round: its changed nets carry no extraction while it
  repairs, and their wires then cost up to 0.2 ns.
- The functional-mode ``scan_out`` paths from ``u_part3`` (7.4 mm to the
  west edge), short by up to 0.242 ns at the 5% budget.
- Slew at a clock gate's scan enable and a few capacitance pins at the
  slow corner, and the tree buffer at a fanout of 9.
- The flat core_clk and pclk skew (1.365 ns at the slow corner against
  0.8): the top's own registers spread over 0.95 ns.
- The top's cell count (67,406 against 30,000).
