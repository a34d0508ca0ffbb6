The top's own tree levelled, the reset bound, and the ECO stage at the top (run AD)
=================================================================================

Run AC left the top with four kinds of miss (``runs/run_ac.rst``): its own
tree's skew (registers behind the 225 inferred clock gates up to 1.5 ns
after the free ones), the reset pins' bounded paths to the far partitions,
the router's 321 faults in two places, and hold, slew and capacitance that
no stage after the route repaired. This pass reads the cause of each on
run AC's layout and runs the top again from its floorplan: floorplan,
placement and tree stage from the working tree that became commit
0252e91 (the tree stage's code as committed there, less procedures that it
does not call), the route, ECO and final stages from commit 3854296. The
placement's figures came out the same as run AC's. Figures are at the
slow corner unless named.

The top's own tree
------------------

Read on run AC's extraction (a probe session of the slow corner), the
top's registers reached their clock pins at:

=========================  ====================
Registers                  arrival (ns)
=========================  ====================
free (3,846)               5.75 to 6.50
behind the 225 gates       6.25 to 8.00
banks (16 pins)            5.75 to 6.25
=========================  ====================

Each inferred gate sat on the core_clk trunk's end among the free
registers, so it reached its own clock pin as late as they did, and its
own tree (0.50 to 1.37 ns, growing with its register count) came on top.
The worst path of run AC's final stage launched from a gated register at
7.40 ns and was captured at 5.51 ns.

The tree stage (``flow/usrx_top/cts.tcl``) now:

- gives the gates a tree of their own, fed beside the trunk's last stage
  (``gate_root``);
- moves the sinks of a tree buffer that lie over 300 um from it to a new
  buffer of the same cell at their centre (224 added, 37 moved in run AD):
  the tree builder had left some buffers of spread groups up to 1.2 mm
  from a sink, where run AC read up to 732 ps of clock slew at the typical
  corner. The resizer's ``repair_clock_nets`` was tried first: it buffered
  the stop gates' trunk too, so the far partition's pin came 4.8 ns after
  the near one's, and it cannot be held off a net (RSZ-3006 on a
  dont_touch net);
- brings every gate's registers and the free registers to the latest
  group's mean by chains of ``sg13g2_buf_2`` ahead of each gate's clock pin
  and ahead of the free tree's trunk stage, in two rounds (run AD: 3,248
  and 408 buffers; groups from 3.54 to 5.52 ns, then 5.47 to 5.80 ns);
  the chains are routed as signals, not on Metal4 and Metal5 as the tree
  is;
- puts each stop gate's delay chain at its branch's first buffer, so that
  the trunk's ``sg13g2_buf_16`` still drives the branch up the channel: in
  run AC the chain stood in the gap, and its last ``sg13g2_buf_2`` drove
  600 um of branch, 0.4 ns slower routed than estimated;
- drives each partition's pclk pin from a ``sg13g2_buf_8`` after its stop
  gate (run AC: 162 ps of slew at the typical corner from the gate's own
  cell).

After the tree (run AD, estimates from the placement): the top's mean
5.80 ns against the partitions' 5.81 ns, so the top's root needed no
delay chain (run AC: 20 buffers, 2.2 ns); the top's registers from 4.43
to 6.35 ns (run AC: 5.67 to 7.32 ns), the banks at 4.01 ns; hold before
repair -0.350 ns (run AC: -0.839 ns), 4,018 hold buffers (run AC: 4,395).

A step that measured the trees again on the global routes and topped up
the chains stopped the route stage with EST-0104 (inconsistent parasitics
state) three times, and was taken out. Its one measurement, on run AD's
first global routes: free registers 5.37 ns, gated groups 4.94 to
6.06 ns, stop gates' pins 3.31 to 3.35 ns.

The reset pins
--------------

Run AC's worst setup path in sign-off ran from ``rst_n`` to a diode at
``u_part3``'s reset pin: 3.6 ns of wire against a bound of 8.695 ns, and
still -1.624 ns of slack, because the path started at 6.71 ns. The
reset ports' input delay counted from the tree's mean arrival
(``-reference_pin``), and ``set_max_delay -ignore_clock_latency`` leaves
such a start in. Their input delay is now on the clock alone. Sign-off's
sdc, constrained and exceptions checks pass with this file on run AC's
layout (``--only``, 27 of 27 sdc items).

Global routes
-------------

Diodes at the partitions' edges now stand only on nets whose pins lie
40 um or more apart (1,336 diodes; 1,926 partition pins on shorter nets
have none): the smallest gate in the library has 0.0975 um2 of gate area,
and a Metal2 wire 0.2 um wide and twice 40 um long gives a ratio of 164
against the limit of 200. In run AC the 2,971 diodes had crowded the
channel between ``u_part0`` and ``u_part1``, where the feedthrough pins
of both partitions face each other, and the router had left 219 of its
321 faults there.

=====================================  ===============  ===============
Route stage, global routes             run AC           run AD
=====================================  ===============  ===============
overflow, first global route           551              483
core_clk before repair                 -1.744 ns (586)  -1.155 ns (60)
core_clk after repair                  -0.691 ns (3)    -1.073 ns (3)
hold after repair                      -0.238 ns        -0.069 ns
=====================================  ===============  ===============

(endpoints in brackets). After the repair, only functional-mode
``scan_out`` paths from ``u_part0`` and ``u_part3`` miss, against the 5%
of the cycle that the constraints leave them; the top's own core_clk paths
meet. The overflow markers after the repair (217) all lie in the south
edge gap under the SerDes inputs of ``u_part2`` and ``u_part3``: the tree
stage put 1,007 ``sg13g2_dlygate4sd3_1`` cells on the SerDes inputs
(380 under ``u_part2`` and 479 under ``u_part3``, 168 of them within
200 um at x = 7,800 um), since those inputs count from rx_clk's edge at its
west pin and rx_clk reaches the partitions' registers 2 to 4 ns later.

Detailed route
--------------

The router's count after each of its sixteen rounds (about 1 h 45 min at
eight threads, 05:45 to 07:28)::

   167,139  79,048  74,138  6,469  728  361  293  274
       273     271     131    104   88   43   41   41

(run AC: 164,907 after the first round, 321 after the last). All 41 left
lie in one place, x = 7,900 to 8,000 um in the south edge gap under
``u_part3``'s SerDes inputs: 32 shorts and 9 spacing faults on Metal2 to
Metal5, on the SerDes delay chains' nets and the SerDes ports' nets. The
channel between ``u_part0`` and ``u_part1``, where run AC left 219, is
clear.

ECO stage
---------

The ECO stage (``flow/lib/eco.tcl``) now runs at the top: it extracts the
routed top in a session of its own, then, with the slow and fast corners
loaded, repairs slew and capacitance (``eco_design``; 11 slew and 22
capacitance misses found, 19 buffers inserted on 30 nets, 2 cells
resized), setup (``eco_setup``; 53 cells resized) and hold
(``eco_hold``; 2,527 hold buffers, hold from -0.735 ns to +0.050 ns at
1,625 endpoints), with no cell padding, as the top's rows were legalized
without it (a trial on run AC's routed top with the stage's default of
one site had stopped at its padding check on 57 cells). Its extraction
read core_clk setup at -0.847 ns over 308 endpoints before the repairs.
2,598 cells were new or resized and 2,051 nets were routed again; the
router's ten rounds left 17 violations (11,092 after the first), all in
the same place as the route stage's 41. Antenna repair stays off at the
top: on the trial from run AC's top it placed 1,456 diodes on 603 nets,
and the router then began again from 5,513 violations and had 819 left
after twelve rounds.

Final stage
-----------

On the final stage's extraction at the slow corner (run AC in brackets):

============================  =====================  =====================
                              run AD                 run AC
============================  =====================  =====================
core_clk setup                -0.201 ns (43)         -0.762 ns (72)
pclk0 / pclk3 setup           -0.635 / -0.615 ns     -0.357 / -0.442 ns
hold, worst                   -0.065 ns              -0.511 ns
router violations             17                     321
antenna (flow's check)        602 nets               601 nets
============================  =====================  =====================

The pclk misses are one functional-mode ``scan_out`` each, from the
partition's pin to the west edge. The worst core_clk path launches at
7.26 ns from ``u_bbuf.u_msgq2.head_page[0]`` and is captured at 5.41 ns.

Read on the extraction in a probe session (slow corner), the top's
registers reach their clock pins at:

=========================  ===============================================
Registers                  arrival (ns)
=========================  ===============================================
free (3,846)               5.50 to 6.50, 3,828 of them 5.75 to 6.25
behind the 225 gates       5.50 to 7.50; 9,588 of 10,160 at 5.75 to 6.25,
                           358 at 6.50 to 7.50
banks (8 pins)             4.50 to 5.00
=========================  ===============================================

Five gates' groups (64 to 89 registers each) stay late, their means 6.50
to 7.34 ns, their trees 2.3 to 2.8 ns deep on the extraction against 0.5
to 1.4 ns for the rest; run AC's worst group was among them. The trees
were levelled on estimates from the placement, and on the global routes
the groups already read 4.94 to 6.06 ns.

The project's checks on the final database
------------------------------------------

- Scan shift (``tests/scan/run.sh``): **fails** on run AD. Chain 19, the
  top's reg_clk chain, traces to two clock roots, core_clk and reg_clk.
  The tree stage had moved every inferred clock gate onto the new core_clk
  gate tree, the register port's two gates on reg_clk among them, so 77
  of reg_clk's 89 registers ran on core_clk (the final stage counts 12
  reg_clk registers; run AC: 89). Run AD's layout is therefore wrong in
  function and is not a candidate for sign-off; its timing and routing
  figures stand only as a measure of the tree and route changes. The tree
  stage now moves only the gates on the core_clk trunk's end (223 of
  225); a tree stage from run AD's placement with the fix puts 223 gates
  on the core_clk gate tree.
- Four-state reset simulation (``tests/xprop/run.sh``): passes (79 s).
- Via cut spacing (``tests/layout/cut_spacing.py``): no router cut pair
  under 0.23 um on Via1 to Via3 (run AC: one on Via3).

Sign-off of run AD's layout
---------------------------

``signoff run signoff/usrx_top.toml --record -j 14`` on run AD's final
database and GDS (the whole run, the kit's extra rules left out by the
configuration), from 07:59 to 08:26. Three checks catch the register
port's gates on core_clk:

- crossings: 83 reg_clk to core_clk crossings with no entry
  (``cpu_wdata[9]`` to ``u_regs.held_wdata[9]`` and the rest);
- equiv and rtl: 77 registers' clocks and edges differ from the
  synthesised netlist and from the RTL (``u_regs.cpu_rdata`` and the
  rest).

The run ended after 26 minutes with SIGNOFF FAIL (recorded in
``runs/signoff.csv``): 19 checks pass, crossings, equiv and rtl fail for
the fault, and eight stay open. Run AC's ``--only`` figures in brackets:

- pass: lock, design, placement, grid, structure, bench, coverage,
  parasitics, corners, gatesim, macros, exceptions, constrained, sdc,
  power (250.07 mW; 237.01), ir (0.109% static drop over ideal supplies;
  0.115%), mutants, levels, goals;
- size: 67,406 cells against 30,000 (unchanged);
- antenna: 602 nets (601), worst ratio 729.8 on Metal3;
- electrical: at the slow corner 43 pins over the slew limit (116) and
  40 over the capacitance limit (57); at the typical and fast corners the
  clock pins of ``u_bbuf.u_bank1`` and ``u_bank3`` over the slew limit
  (0.704 ns against 0.476 at the typical corner): one buffer of the tree
  builder's bank tree drives four banks spread over 1.4 mm;
- clocks: port skew within its bar at every corner (run AC: 0.605 ns
  against 0.5); clock slew over 150 ps at 8 of 14,018 pins at the typical
  corner, worst 415.7 ps (109 pins, 732 ps);
- slack: setup -6.538 ns at the slow corner and output setup -4.711 ns,
  both on the register port's paths that the fault puts on core_clk; hold
  -0.209 ns (slow, 55 endpoints), -0.131 ns (typical), -0.127 ns (fast,
  46 endpoints);
- routing: 17 router faults, 12 of them shorts, all at x = 7,900 to
  8,000 um in the south gap;
- lvs: 9 shorts (15), all at those router faults, between SerDes delay
  chains' nets;
- drc: the kit's main deck finds 3 markers (M2.b 2, M4.b 1), at those
  router faults (run AC's GDS: 62); the extra rules left out, density not
  checked.

Shift-mode output setup reads -14.398 ns on ``scan_out[19]``, the
reg_clk chain, whose registers the fault put on core_clk.

The partition from a clean checkout
-----------------------------------

``make part-final THREADS=6`` in a fresh clone of commit 3854296, with an
empty build folder, rebuilt the partition from synthesis to GDS in about
70 minutes; its final DEF and netlist are the same, byte for byte, as
run Z2's (signed off), and its tree, global-route and final slack tables
are the same. The top was not rebuilt from a clean checkout, and
``make signoff`` has not been run end to end.

Open
----

- Run the top again from its tree stage with the fix of commit 528b76d,
  and judge it whole.
- Five gates' groups stay up to 1.3 ns late on the extraction; the
  levelling uses estimates from the placement, and levelling again on the
  global routes stopped the route stage (EST-0104).
- The banks' clock tree: one buffer drives four banks over 1.4 mm, and
  the banks' pins run about 1.5 ns before the registers.
- The south edge gap under ``u_part3``: the SerDes inputs' delay chains
  crowd it, and all of the router's faults are there.
- Antenna repair at the top, and the kit's density rules (no metal fill).
- Flat timing across the hierarchy is still measured on runs R and S.
