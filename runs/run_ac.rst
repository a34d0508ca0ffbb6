Top clocks in two-corner sessions, and routes round the partitions (runs AB and AC)
===================================================================================

Run Z's top left three faults open (``runs/run_z.rst``): after its tree
stage every pclk missed setup by 2.0 to 4.0 ns at about 115 endpoints,
hold repair had added 11,643 delay cells, and the route stage's global
route overflowed by 35,703, so the detailed router ended with 81,816
violations. This pass finds the cause of the first two in the timer, and
of the third in the partitions' abstracts, and runs the top again from
placement on run Z2's partition views (commit b7aeccf and the route hook
below). Figures are at the slow corner unless named.

Partition clocks in a two-corner session
----------------------------------------

The tree, route and ECO stages load the slow and fast corners together.
Read back in such a session on run Z's tree, the worst paths into
``u_part0`` gave (``report_checks -corner``, capture clock latency at
``u_part0/pclk``)::

   slow, setup   1.714 ns     fast, setup   1.714 ns
   slow, hold    4.018 ns     fast, hold    4.018 ns

In a session with the slow corner alone, the same pin reads 3.64 to
4.02 ns at the slow corner. The generated clock ``pclk0`` got one source
latency for every corner: setup into a partition was timed against the fast
corner's latency and hold against the slow one's, which made the setup
misses and most of the hold repair. A ``-combinational`` generated clock
reads the same. Sign-off times one corner at a time and is not affected.

In the flow's sessions with several corners (``::flow_several_corners``,
set by ``read_constraints``), the top's constraints now leave the
generated clocks out: each partition clock is core_clk itself through its
stop gate, with the same edges, and the scan ports of the partitions'
pclk chains count from the arrival at the partition's pclk pin
(``-reference_pin``), as the generated clock's budget does. The
single-corner stages and sign-off keep ``pclk0`` to ``pclk3``.

Routes round the partitions
---------------------------

Each partition's abstract blocks Metal1 to Metal5, and its interface pins
(``test_mode``, ``scan_in``, ``scan_out``, the stop gates' enables) stand
at mid-height on the edge that faces the next channel. Run Z's route-stage
congestion report, read by area:

=========================  ==========
Where                      overflow
=========================  ==========
over the four partitions   20,796
inner channels             3,118
south edge gap             2,672
top region                 3,149
=========================  ==========

on 665 nets that crossed a partition (``test_mode`` the worst, then the
port nets of the west edge and the repair buffers that placement had put
on straight lines between their pins). The tie cells of the partitions'
unused pins had been legalized out of the channels, whose placement
blockages held them off, into the edge gaps up to 850 um from their pins,
and their 199 nets in each inner channel ran up it.

- ``flow/usrx_top/channels.tcl`` cuts the strip into five zones (west
  channel, the channel between ``u_part0`` and ``u_part1``, the top region
  with its two channels, the channel between ``u_part2`` and ``u_part3``,
  the east channel). A net whose pins lie in more than one zone gets an
  exit repeater in an edge gap at its driver's zone, one every 600 um along
  the gap, and an entry repeater at each other zone, so that every piece is
  a straight run in a gap or inside one zone. It runs ahead of the
  placement stage's repair (a new ``before_repair`` hook in
  ``flow/lib/place.tcl``, empty for the partition) and again at the start
  of the route stage.
- The gap is the one nearer the driver and the leaving pins, and within
  100 um of the middle the one with fewer nets so far (run AB sent all but
  the lowest 30% north, and the west ports' nets overflowed the west
  channel's upper half and the north gap).
- The channel blockages go once global placement is done (the core is
  narrowed to the top region for it), so ties and repeaters stand at their
  pins.
- SerDes inputs count from rx_clk's edge at its west pin, while each rx_clk
  reaches its partition's registers 2 to 4 ns later; hold repair, allowed
  only the fastest delay cell, put about 2,500 cells in the south gap (run
  AB). Ahead of that repair, each SerDes input now gets
  ``sg13g2_dlygate4sd3_1`` cells for all but 0.2 ns of its fast-corner
  miss.

Tree stage
----------

==============================  ==================  ==================  ==================
Top, tree stage                 run Z               run AB              run AC
==============================  ==================  ==================  ==================
Repeaters (placement, route)    \-                  792, 9              807, 12
Hold cells from repair          11,643              6,802               4,395
SerDes delay cells              \-                  \-                  1,007 on 230 inputs
core_clk setup                  +0.621 ns           -3.238 ns (12)      -2.964 ns (10)
pclk0 to pclk3 setup            -2.04 to -3.99 ns   (timed as core_clk) (timed as core_clk)
==============================  ==================  ==================  ==================

In runs AB and AC the partition clocks are timed as core_clk, so their
paths join core_clk's group; what fails there is the functional-mode path
from a partition's last scan flip-flop to its ``scan_out`` port at the
west edge (``u_part3`` to ``scan_out[12]``: 4.67 ns inside the partition
from its pclk pin, then the length of the strip, against 95% of the
cycle). Balance (run AC, slow corner, both corners loaded): core_clk's
registers at 5.67 to 7.32 ns, mean 6.345 ns; each partition's registers at
its pin plus the partition's own 2.21 ns, mean 6.361 ns. The balance rounds
put 2.0 ns of delay at the root of the top's tree and 0.3 ns at the stop
gates' trunk, besides levelling the four gates (20, 16, 9 and 5 delay
buffers). Within the top's own tree the registers behind the 225 inferred
clock gates arrive 0.25 to 1.25 ns after the ungated ones (run AB, slow
corner: ungated 6.5 to 6.75 ns, gated 6.75 to 8.0 ns, SRAMs 6.25 to
6.5 ns), which the tree builder's ``-balance_levels`` did not change (a
tree stage run with it on run AB's placement gave the same balance
rounds and the same 6,802 hold cells). That
spread makes hold misses between the top's own registers; how many of the
hold cells in the top region it accounts for, against the paths from the
partitions, was not measured.

Route stage
-----------

Global route at the route stage's own adjustments:

=====================  ===========
Run                    overflow
=====================  ===========
Z                      35,703
AB                     21,206
AC                     551
=====================  ===========

Run AC's is left in the south gap under ``u_part3``'s SerDes inputs
(x 7,500 to 8,000 um) and on 23 nets at the partitions' south edges there.
Its global routes read core_clk setup -1.744 ns with 586 failing endpoints
before repair (the router led some nets round the banks: a ``nor2_2``
driving 0.378 pF at a slew of 2.45 ns), and the top's route stage had
repaired nothing since run Z. Repair on the global routes is back on for
the top (antenna repair stays off); that first attempt of run AC was
stopped at its detailed route. With it: 118 buffers for 126 nets over the
capacitance limit, setup on 112 endpoints, hold on 364 (15 cells), and
after the second global route core_clk setup -0.691 ns (3 endpoints,
``scan_out``), hold -0.238 ns.

The detailed router then ran its sixteen rounds (iterations 0 to 15, 1 h
40 min at eight threads), its count falling in every round but one::

   164,907  77,147  72,083  6,356  1,147  805  668  641
       640     615     399    385    329  328  321  321

against run Z's 261,081 after its first round and 81,816 after its
fourth. The last round's report::

   Viol/Layer      Metal2 Metal3   Via3 Metal4 Metal5
   Cut Spacing          0      0      1      0      0
   Metal Spacing       26     15      0     28      3
   Short               55    110      0     61     22

Read by place from ``route_drc.rpt``: 225 in the channel between
``u_part0`` and ``u_part1`` near y = 1,545 um, on the feedthrough nets
from ``u_part0``'s interface pins to ``u_part1``'s outer pins
(``ft0_reg_wdata``, ``ft0_reg_rdata``, ``ft0_up_time``) and the supply;
96 in the south gap at x 7,800 to 8,000 um, among ``u_part3``'s SerDes
inputs and their delay cells. None lies over a partition.

Final stage and GDS
-------------------

The ECO stage passes the top's routed database through. The final stage
extracted it and streamed its GDS with run Z2's partition merged in
(drawn then as ``runs/usrx_top_final.png``, since drawn again for later
runs). Slow corner on the extraction, with the
router's 321 faults still in the wires:

.. code-block:: text

   clock          wns_ns     tns_ns  failing    hold_ns
   core_clk       -0.762    -12.515       72     -0.511
   pclk0          -0.357     -0.357        1      0.537
   pclk3          -0.442     -0.442        1      1.735
   rx_clk2         2.073      0.000        0     -0.037

(run Z: core_clk -2.056 ns, pclk0 -1.537 ns, hold -0.746 ns). The core_clk
misses are between the top's own registers, launched late and captured
early: the worst launches at 7.397 ns and captures at 5.513 ns
(``u_bbuf.u_msgq2.head_data[1]`` to ``u_bbuf.u_pages1.chain_head[35][1]``),
with ``inv_1`` cells driving 0.18 to 0.22 pF on the way. The top's tree
reaches its registers at 5.86 to 7.97 ns on the extraction (2.67 ns of
skew with the SRAMs, ``final_tree.txt``). The pclk misses are the
functional-mode ``scan_out`` paths. The final stage's antenna check finds
601 nets (709 pins), with no antenna repair at the top.

``tests/layout/cut_spacing.py`` fails on the top's GDS with one Via3 pair
at (1511.275, 1549.705), the router's one remaining cut-spacing fault
(run Z: 45 pairs); Via1, Via2 and Via4 hold none.

The project's scan shift (255 s, every chain) and four-state reset
simulation (70 s) pass on the top's final database with run Z2's
partition.

Sign-off of run AC's layout, rule decks left out
------------------------------------------------

A whole run of the top took 4 h 28 min on run S's layout, most of it in
the rule decks, whose maximal deck outgrew the machine's memory. Run AC's
layout was judged by every check but those and the function checks
(``bench``, ``coverage`` and ``mutants`` pass in CI on commit b7aeccf),
in two ``--only`` runs of their own folders, not recorded::

   signoff run signoff/usrx_top.toml -j 10 --only lock,size,structure,crossings,placement,macros,grid,
       routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels
   signoff run signoff/usrx_top.toml -j 4 --only lvs,equiv

.. code-block:: text

   PASS  lock, placement, structure, crossings, grid, macros, parasitics, corners,
         power, ir, constrained, exceptions, sdc, equiv
   OPEN  size         67406 cells (at most 30000), buffers and ties aside
   OPEN  antenna      601 nets break an antenna rule (ratio 256.40 on Metal3, at most 200)
   OPEN  electrical   slow corner: 116 pins over slew (worst 4.078 ns at _262726_/GATE),
                      57 over capacitance (worst 871.7 fF at u_grant.fwd_data[31]$_DFF_PN0_/Q)
   OPEN  slack        setup -1.6241 ns (slow, rst_n to partition_diode_2875/A; 758 of 30137
                      endpoints), hold -0.59398 / -0.36149 / -0.24449 ns (slow / typical /
                      fast), recovery -0.74288 ns (rst_n to u_clkrst.u_rst_core.dist_stage)
   OPEN  clocks       core_clk port skew 0.60496 ns (93 of 753 port registers), clock slew
                      732.16 ps at 109 of 14018 pins (typical)
   OPEN  routing      4 of 14 items passed; 159 shorts, one Via3 cut-spacing pair
   OPEN  lvs          10 of 11 items passed; 15 shorts, at the router's remaining faults
   FAIL  levels       nothing fails under the pending row usrx_top:levels: remove the row

   figures: cell_area_um2=1.8934e+06 wire_length_um=1.0514e+07 power_mw=237.01
            setup_slack_ns=-1.6241 hold_slack_ns=-0.59398

The levels check now passes on its own: the partition inside is run Z2's,
signed off at its level, so the pending row that stood for it is removed.
Static drop 0.115% on VDD and 0.097% on VSS over ideal supplies at the
TopMetal1 pins (limit 1.5%). The functional-mode ``scan_out`` paths that
the flow's final stage read at -0.36 and -0.44 ns meet in sign-off
(+0.26 ns on ``scan_out[2]``). The setup misses are the reset pins'
bounded paths (8.695 ns, ``-ignore_clock_latency``) from the west edge to
the far partitions' reset pins and their diodes, and core_clk paths within
the top's own tree; the worst hold path runs from ``in_buf_mask[17]`` to
``u_bbuf.u_msgq2.head_mask[1]``. Run S's whole run had setup -4.783 ns at 7,967
endpoints, 1,438 LVS shorts and 7,407 pins over the slew limit.

Open after this pass
--------------------

- The top's own tree: the registers behind its inferred clock gates arrive
  late against the ungated ones and the SRAMs, which makes its setup and
  hold misses; core_clk's insertion (6.4 ns) is above the 5.1 ns target.
- The reset pins' paths across the strip need repeaters or a later bound.
- The router's 321 faults in the channel between ``u_part0`` and
  ``u_part1`` and in the south gap under ``u_part3``; antenna repair at the
  top; the route stage's repair leaves 116 slew and 57 capacitance misses.
- A whole sign-off run of the top on this layout, with the rule decks.
- Hold on the top's routed extraction: a trial of the ECO stage on run AC's
  routed top (a scratch copy of ``flow/lib/eco.tcl`` with ``eco_hold`` set
  and antenna repair left out) read hold -0.511 ns at 746 endpoints with
  both corners loaded, repaired them (3 delay cells, 806 cells new or
  resized) and then stopped at its legality check (DPL-0011, padding on 57
  cells): the ECO stage pads cells by one site, where the top's stages pad
  none. The top's ECO stage still passes its database through.
