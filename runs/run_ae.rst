The top's tree split by groups, and its ECO at sign-off's corner capacitance (run AE)
=====================================================================================

Run AD's layout was wrong in function: its tree stage had put the register
port's two clock gates on core_clk (``runs/run_ad.rst``). This pass runs
the top again from run AD's placement (whose inputs have not changed) with
that fault fixed (commit 528b76d) and one more change to the tree stage
(commit 8afebd5), routes it, and judges it whole. Sign-off of that layout
then showed that the flow's own extraction reads wire capacitance below
sign-off's at the slow and fast corners; the ECO and final stages were
changed (commit 690a5bb) and run again from the same routed database.
Both layouts are called run AE below: AE1 with the ECO stage of commit
8afebd5, AE2 with that of commit 690a5bb. Everything before the ECO stage
is the same database in both. Figures are at the slow corner unless
named; all runs at eight threads.

The tree stage
--------------

The register port's gates: the tree stage now moves only the clock gates on
the core_clk trunk's end onto the gate tree (223 of 225). The final
stage counts 89 reg_clk registers, as run AC did (run AD: 12).

The bank tree: read on run AD's tree (``cts.odb``), the tree builder had
put the eight banks' clock pins on two ``sg13g2_buf_8``, one per bank
column, each at the centre of its column (y = 1,091 um) driving banks at
y = 195 to 1,578 um. The step that splits far sinks off a tree buffer had
moved such a buffer, whose sinks all lay over 300 um away, to their
centre as one group, which left them as far apart as before. The step
(``split_far_sinks`` in ``flow/usrx_top/cts.tcl``) now groups the far
leaf sinks (registers, banks and clock gates), each group within 300 um of
its first sink, and gives each group a buffer of the same cell at its
centre, fed from the same net; a buffer with no near sink takes the first
group itself. Tree buffers' inputs are never split off: a trial that split
them too (killed during its tree stage) carried the long wires up to the
clock gates' own outputs, and before levelling one gated group read
7.98 ns against 4.10 ns for the free registers, with 7,939 delay buffers
to level them. In run AE each bank has a buffer of its own beside its
clock pin. After the tree stage (a probe of ``cts.odb``), 76 tree
buffers still have a load over 300 um away, 51 of them over 400 um and
the longest at 1,500 to 1,600 um; the step leaves such wires only where
the far loads are tree buffers' inputs.

=========================================  ===============  ===============
Tree stage (estimates on the placement)    run AD           run AE
=========================================  ===============  ===============
tree buffers added / moved by the split    224 / 37         83 / 23
gated groups before levelling (ns)         3.54 to 5.52     3.59 to 4.60
delay buffers, two levelling rounds        3,248 + 408      1,187 + 235
top's mean against the partitions' (ns)    5.80 / 5.81      6.008 / 6.020
top's registers (ns)                       4.43 to 6.35     4.85 to 6.38
hold before repair                         -0.350 ns        -0.350 ns
hold buffers                               4,018            2,019
core_clk after repair                      -3.033 ns        -2.962 ns
=========================================  ===============  ===============

The top's mean needed a delay chain of eleven buffers at its root in run
AE (balancing rounds: +1.091, -0.207, +0.012 ns), as its trees are now
shallower than the partitions' insertion. The core_clk misses after the
tree stage are functional-mode ``scan_out`` paths from the partitions.

Route stage
-----------

First global route: overflow 480 (run AD: 483), all in the south edge gap
under ``u_part2`` and ``u_part3``'s SerDes delay chains, as before.
core_clk before repair -1.013 ns over 7 endpoints (run AD: -1.155 ns, 60),
after repair -0.869 ns over 3, all functional-mode ``scan_out``; hold
after repair +0.021 ns (run AD: -0.069 ns).

The detailed router's count after each of its sixteen rounds (09:40 to
11:49 for the whole stage)::

   164,930  76,668  72,769  6,039  620  315  214  171
       171     169      82     80   57   37   36   36

36 left (run AD: 41): 23 shorts and 13 spacing faults, 34 of them at
x = 7,894 to 7,914 um in the south edge gap under ``u_part3``'s SerDes
delay chains and 2 at (5,032, 688) um in the top region.

ECO and final stages, AE1
-------------------------

The ECO stage's extraction read core_clk at -0.361 ns over 4 endpoints
before its repairs (run AD: -0.847 ns over 308) and hold at -0.220 ns.
It repaired 10 slew and 25 capacitance misses (17 buffers, 2 cells
resized), resized one cell for setup (``scan_out[12]`` stayed at
-0.361 ns), and put in 802 hold buffers (run AD: 2,527); 822 cells were
new or resized and 814 nets routed again. The router's ten rounds::

   5,560  1,258  1,189  47  36  36  12  12  10  10

left 10 shorts: 9 at x = 7,904 to 7,913 um in the south gap and one at
(5,031, 688) um, a Metal4 short between VDD and
``u_bbuf.g_bank[3].u_port.sram_dout[2]``. The final stage read, on its
own extraction at nominal capacitance:

============================  =====================  =====================
                              run AE1                run AD
============================  =====================  =====================
core_clk setup                -0.041 ns (1)          -0.201 ns (43)
pclk0 / pclk3 setup           -0.406 / -0.503 ns     -0.635 / -0.615 ns
hold, worst                   +0.069 ns              -0.065 ns
router violations             10                     17
antenna (flow's check)        616 nets               602 nets
core_clk tree, min to max     4.428 to 6.733 ns      \-
============================  =====================  =====================

The core_clk miss is a clock gate's enable check (``_262620_``); the
pclk misses are functional-mode ``scan_out`` paths.

Read on the final extraction in a probe session (slow corner), the top's
registers reach their clock pins at:

=========================  ===============================================
Registers                  arrival (ns)
=========================  ===============================================
free (3,846)               5.75 to 6.50, 3,844 of them 5.75 to 6.25
behind the 223 gates       5.75 to 6.75; 9,593 of 10,083 at 5.75 to 6.25,
                           88 at 6.50 to 6.75
banks (8 pins)             4.75 to 5.25
=========================  ===============================================

Every gate's group now has its mean at 5.87 to 6.54 ns, its tree at most
1.40 ns deep (run AD: five groups at 6.50 to 7.34 ns, trees 2.3 to
2.8 ns deep).

Sign-off of AE1
---------------

``signoff run signoff/usrx_top.toml --record -j 8``, the whole run, from
12:30 to 13:05 (its record since replaced by AE2's): SIGNOFF FAIL, 19
checks pass. crossings, equiv, rtl, drc
and clocks fail only because their pending rows, written for run AD, had
nothing left to cover ("nothing fails under the pending row: remove the
row"): each of them passes on AE1. Open: size (67,406 cells), antenna
(616 nets), electrical, slack, routing (10 faults), lvs (3 shorts).
Sign-off's figures: clock skew 0.955 ns, port skew 0.348 ns, clock slew
76.6 ps at worst, power 241.14 mW, static IR drop 0.087%.

Slack: setup -0.508 ns at the slow corner over 365 of 30,137 endpoints
(65.3 ns in all), where the final stage had read -0.041 ns at one. Read
in one probe session on the same netlist, the path from
``u_bbuf.u_msgq2.head_page[3]`` to ``u_bbuf.u_pages1.chain_head[21][3]``
has +0.103 ns of slack on the flow's SPEF and -0.497 ns on sign-off's, as
sign-off reports it: sign-off's slow and fast extractions carry the
capacitance unit at 1.12 and 0.88 pF in their headers, the flow's at 1 pF.
Output setup -0.112 ns (``scan_out[14]``); hold -0.234 ns (slow, 25
endpoints, ``u_part2/buf_data[55]`` to ``in_buf_data[183]``), -0.110 ns
(typical), -0.072 ns (fast, 25 endpoints).

The ECO stage at sign-off's corner capacitance (AE2)
----------------------------------------------------

The ECO and final stages now read their extraction with the capacitance
unit at 1.12 pF at the slow corner and 0.88 pF at the fast one, for a
level that sets ``extraction_cap_scale`` (the top); the partition reads it
as before. On the same routed database, the ECO stage read core_clk at
-0.624 ns over 406 endpoints before its repairs, and hold at -0.254 ns. It
repaired 18 slew and 34 capacitance misses (23 buffers, 4 cells resized),
resized 45 cells for setup (405 endpoints to 5, worst -0.576 ns at
``scan_out[12]``), and put in 613 hold buffers; 684 cells were new or
resized and 766 nets routed again.

The router's ten rounds::

   7,043  1,269  1,151  71  36  36  11  11  4  4

left 4 shorts, all in the south gap at x = 7,903 to 7,913 um between
SerDes delay chains' nets (two on Metal4, two on Metal5); the short to
VDD in the top region is gone. The final stage, now at 1.12 pF:

============================  =====================  =====================
                              run AE2                run AE1 (at 1 pF)
============================  =====================  =====================
core_clk setup                -0.088 ns (5)          -0.041 ns (1)
pclk0 / pclk3 setup           -0.603 / -0.729 ns     -0.406 / -0.503 ns
hold, worst                   +0.042 ns              +0.069 ns
router violations             4                      10
antenna (flow's check)        614 nets               616 nets
============================  =====================  =====================

The core_clk misses run from the reset sequencer's state
(``u_clkrst.seq_state[11]``) to the page manager and the sequencer's own
settle counter; the pclk misses are functional-mode ``scan_out`` paths.

Sign-off of AE2
---------------

``signoff run signoff/usrx_top.toml --record -j 8``, the whole run on
AE2's final database and GDS, with the pending rows of AE1's five passing
checks taken out, from 13:48 to 14:26 (recorded in ``runs/signoff.csv``):
SIGNOFF OPEN, 24 checks pass and six stay open, each on its pending row.

- pass: lock, design, placement, structure, bench, grid, coverage, equiv,
  crossings, macros, parasitics, corners, power (241.11 mW), exceptions,
  clocks (clock skew 0.961 ns, port skew 0.348 ns, clock slew 76.6 ps at
  worst), constrained, sdc, gatesim, ir (0.087% static drop over ideal
  supplies), rtl, drc (the kit's main deck, no marker; the extra rules
  left out by the configuration, density not checked), mutants, levels,
  goals;
- size: 67,406 cells against 30,000 (unchanged);
- antenna: 614 nets;
- electrical: at the slow corner 47 pins over the slew limit (worst
  3.011 ns against 2.507 at ``_262714_/SCE``) and 39 over the capacitance
  limit (worst 458.7 fF against 300 at ``load_slew59646/X``); 24 and 11
  pins over the capacitance limit at the typical and fast corners; one
  tree buffer (``clkbuf_2_3_0__131002_``) with a fanout of 9 against 8 at
  every corner. The banks' clock pins meet the slew limit at every corner
  (run AD: 0.704 ns against 0.476 at the typical corner);
- slack: setup -0.088 ns at the slow corner (5 of 30,137 endpoints,
  ``u_clkrst.seq_state[11]`` to ``u_bbuf.u_pages0.owned[27]``) and output
  setup -0.119 ns (``scan_out[14]`` from ``u_part3``), against AE1's
  -0.508 ns over 365 endpoints; hold -0.165 ns (slow, 30 endpoints,
  ``u_part2/dbru_alloc_id[10]`` to ``in_dbru_alloc_id[38]``), -0.102 ns
  (typical) and -0.090 ns (fast, 32 endpoints), all from a partition's
  output to the top's first register. The flow's final stage read hold at
  +0.042 ns: the top's stages time the partitions on the views written
  from the partition's tree stage, sign-off on those of its final layout;
- routing: 4 router faults, all shorts, at x = 7,904 to 7,913 um in the
  south gap;
- lvs: 4 shorts, at those router faults, between SerDes delay chains' nets
  (AE1: 3, one of them VDD to a bank port's read data net).

The project's checks on the final database
------------------------------------------

On AE1's final database and GDS:

- Scan shift (``tests/scan/run.sh``): passes (401 s); chains 16 to 18 of
  4,643 flip-flops each, chain 19 of 89 (reg_clk) with 4,754 bits checked.
- Four-state reset simulation (``tests/xprop/run.sh``): passes (88 s).
- Via cut spacing (``tests/layout/cut_spacing.py``): no router cut pair
  under 0.23 um on Via1 to Via4.

On AE2's final database and GDS: scan shift passes (458 s, the same
chains), the four-state reset simulation passes (93 s), and no router cut
pair is under 0.23 um on Via1 to Via4.

Flat timing across the hierarchy (``tests/flat/timing.py`` on sign-off's
outputs of AE2 and of the partition's run Z2, six sessions of 303 to
353 s, every loaded driver annotated): FLAT TIMING FAIL.

==========================  ==========================  =====================
Flat, slow corner           run AE2                     runs R and S
==========================  ==========================  =====================
core_clk setup              -0.088 ns (5)               -4.783 ns
rx_clk3 setup               -0.846 ns (21)              met
core_clk hold               -0.103 ns (9); fast -0.104  -0.839 ns
                            ns (45)
pclk0 to pclk3              met                         -2.26 to -3.157 ns
core_clk and pclk           5.10 to 6.69 ns, skew       6.12 to 8.48 ns, skew
insertion                   1.589 ns (5.1 / 0.8)        2.36 ns
rx_clk insertion            1.43 to 4.18 ns, skew       1.76 to 4.89 ns, skew
                            0.498 ns (4.6 / 0.6)        0.825 ns
==========================  ==========================  =====================

The skew's two ends are a partition's earliest register
(``u_part0/u_dec.u_kes.syndrome[124]``, 5.10 ns) and the top's bank port
registers (``u_bbuf.g_bank[3].u_port.rd_data[63]``, 6.69 ns); at the
fast corner the skew is 0.788 ns (met). The rx_clk3 misses are seen only
flat; the script does not write their paths, and they are not yet read.

The top from a clean checkout
-----------------------------

``make signoff THREADS=6 TOP_SIGNOFF_JOBS=6`` ran from 09:41 in the clone
whose empty build folder had rebuilt the partition (``runs/run_ad.rst``),
updated to commit 8afebd5, at the same time as run AE: the partition's
stages and the top's synthesis were found up to date by their digests,
and the top ran from its floorplan (09:43) through placement, tree
(09:52), route (12:40; 24 router faults after sixteen rounds), ECO (13:27,
13 left; at 1 pF, as in AE1) and GDS (13:30). At six threads its
placement and tree differ from run AE's (82 tree buffers added by the
split against 83). The partition's whole sign-off run there ends SIGNOFF
PASS (28 checks; its lock check reads not applicable in that clone's
folder). In the top's whole run, the gate-level simulation of the final
netlist fails 12 of its 24 items, every test from seed 3, at simulation time 6000:
the syndrome unit's assertion that a port's result is drained before its
next codeword ends fires in ``u_part2``. Run AE1's and AE2's whole runs
pass all 24 on the same partition netlist. The cause is not yet read. That
whole run (at ``-j 6``, 46 minutes) ends SIGNOFF FAIL with 17 checks
passing: gatesim fails as above, and equiv, rtl, crossings and clocks
only on that commit's pending rows, which had nothing left to cover;
open: size, routing, antenna, drc (2 markers, M2.b and M3.b, in the south
gap), lvs, slack (setup -0.663 ns over 392 endpoints, from its ECO at
1 pF) and electrical. Its flat timing and scan and reset simulations were
still running when this record was written.

Open
----

- The south edge gap under ``u_part3``: the SerDes inputs' delay chains
  crowd it, and the router's faults are there.
- One Metal4 short between VDD and a bank port's read data net in the top
  region.
- Antenna repair at the top, and the kit's density rules (no metal fill).
- Slew and capacitance at a few dozen pins at the slow corner.
- The banks' clock pins about 1 ns before the registers', and the flat
  core_clk and pclk skew (1.589 ns at the slow corner against 0.8).
- The top's stages time the partitions on views from the partition's tree
  stage, so sign-off's hold misses on partition outputs (-0.165 ns) are
  not seen by the ECO stage; it should read the final views.
- rx_clk3's flat setup misses (-0.846 ns, 21 endpoints).
- The gate-level simulation's failure on seed 3 of the top built from a
  clean checkout at six threads.
