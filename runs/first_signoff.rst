First sign-off runs (runs Q, R and S)
=====================================

This record holds the first whole ``signoff run`` of each level, on the
routed layouts of runs O and P, and the floorplan rule of run Q. Both
layouts are unfinished: neither level routes clean (runs/floorplan_for_routing.rst),
so these runs measure how far each level is from sign-off. Every miss
stands in ``signoff/pending`` with its figure.

Short row pieces (run Q)
------------------------

In run O the grid generator fed the 26.9 um strip of rows east of
``u_cwbuf_hi`` with a 148 um VDD piece of TopMetal1 off the strap pitch,
and ``flow/check_floorplan.tcl`` failed on it. The floorplan now removes
every row piece shorter than one strap pitch plus one strap width
(76.6 um); the 38 rows of that strip are the only ones. Placement of that
floorplan in a build folder of its own, at 2 threads (the CI target
``ci-place``), gave pclk +0.429 ns with ideal clocks, and the check passed
(utilization 0.517 against 0.52). The routed partition of runs R and S is
run O's, from before the rule.

Partition (run R)
-----------------

``signoff run signoff/usrx_part.toml -j 4 --record`` on run O's final
database and GDS (commit f75bc7e's configuration, 4,203 s). The verdict
line:

.. code-block:: text

   SIGNOFF FAIL usrx_part (not signed off): 18 passed; failed: size, rtl,
   structure, crossings, antenna, drc, lvs, clocks, electrical; open:
   routing, slack

Of the failures, three were the configuration's, mended after the run and
judged again with ``--only`` in folders of their own:

- size failed only because its pending row no longer failed: the
  synthesized netlist has 47,048 logic cells (buffers and ties aside)
  against the 51,000 allowed. The row is gone.
- structure listed 18 unread inputs: ``grant_data[61:60]`` (the partition
  reads bit 59 of the port field, its local port) and ``reg_wdata[31:16]``
  (its writable registers are 16 bits wide). Listed under ``[[allow]]``
  with those reasons, structure passes (7 of 7).
- crossings found 1,182 crossings with no entry. The configuration now
  names the receive FIFOs' Gray pointers and overflow toggles
  (synchroniser), their words (qualified), and the four reset paths
  (reset, in ``func``); crossings passes (8 of 8).

The rest are misses of the layout or the netlist:

.. code-block:: text

   FAIL  rtl          604 of 11286 registers' next states differ from the RTL
   FAIL  antenna      2144 nets break an antenna rule (worst ratio 458.14 on Metal3)
   FAIL  drc          3 of 20 items passed; M2.b 97167, M3.b 5849, M4.b 5500, M2.a 888
   FAIL  lvs          9 of 10 items passed; 1341 shorts
   FAIL  clocks       rx_clk port skew 0.50438 ns (at most 0.5); clock slew 244.55 ps
                      at 3 of 11009 pins, typical corner
   FAIL  electrical   2 of 19 items passed; slow corner: 2045 pins over slew
                      (worst 5.313 ns), 1814 over capacitance (worst 792 fF),
                      13 clock buffers at fanout 32 (at most 8)
   OPEN  routing      4 of 24 items passed; 33,805 router violations
   OPEN  slack        setup -2.2553 ns (3441 of 22391 endpoints), output setup
                      -0.82842 ns, hold -0.27189 ns at the fast corner (142 endpoints)

Passed: lock, design, bench (16 runs, through the top's bench), coverage
(lines 98.2%, branches 97.1%), mutants (93.3% of all, 90% of control),
gatesim, equiv, macros, grid, placement, power (48.6 mW), ir (0.088% static
drop over ideal supplies at the TopMetal1 pins), parasitics, corners, sdc,
constrained, exceptions, goals.

Sign-off's setup slack at the slow corner, -2.255 ns, is 0.64 ns worse than
the flow's own final stage read on the same extraction (-1.612 ns). The
electrical misses come from routes that the detailed router left unfinished
and from the route stage, which runs no repair after its second global
route. The 13 clock buffers at fanout 32 are roots of gated subtrees.

The rtl check pairs the final netlist's registers with the RTL's. 604 of
11,286 differ or have no partner, most in ``u_dec.u_syn.hold``,
``u_parser.u_field.info_queue``, ``u_dec.u_kes.omega``,
``u_dec.u_syn.accumulator`` and ``u_dec.ctx_wdata``; equiv (final against
synthesized netlist) and gatesim (every bench run on both netlists) pass.
The synthesis log shows the cause for the first two: Yosys infers these
arrays as memories and removes their constant-zero bit lanes (28 of
``hold``'s 160 bits a word, one of ``info_queue``'s), and the memory's
flip-flops then take the remaining bits' new numbers, so the netlist's
``hold[0][131]`` holds the RTL's ``hold[0][159]``. The memory passes also
merge some read registers into the memories. Run T
(``register_names.rst``) keeps these arrays out of memory inference; on
run O's layout the rtl check still fails.

.. image:: usrx_part_final.png

The partition's final layout of run T with its wires (``make
part-final-picture``; ``register_names.rst``): the feedthrough bands of Metal5 across the north and
south interface clusters, and the wires crowding the middle, where the
unfinished routes lie.

Top (run S)
-----------

The top's route stage had stopped in run P during the detailed router's
second pass. Run S takes the route stage's saved global-route database of
run P and runs the stage's tail: one detailed-route pass (iteration 0
only) at 10 threads, 2 h 0 min, 1,619,408 violations, then the final
stage and the GDS (``make top-final`` with the route database kept). The
final stage on extracted parasitics at the slow corner:

.. code-block:: text

   clock          wns_ns     tns_ns  failing    hold_ns
   core_clk       -3.623  -3282.703     5326     -0.690
   pclk0          -3.347   -108.710       97     -0.383
   pclk1          -1.605    -25.206       51      0.106
   pclk2          -1.178    -26.847       60      0.897
   pclk3          -1.603    -55.013       83      1.849
   rx_clk1         5.977      0.000        0     -0.780

core_clk reaches its registers between 5.49 and 8.48 ns at the slow corner
(2.99 ns of skew), against 6.18 ns mean at the tree stage; the unfinished
routes of the top region lengthen the tree's wires.

The first ``signoff run signoff/usrx_top.toml -j 14 --record`` on that
layout ran until its rule-deck step, where the machine ran out of memory
(47 GB): the kernel stopped the sign-off process and one of the rule-deck
sessions, and the run wrote no record. A run of the remaining checks at
``-j 2`` (``--only``, its own folder) lost its maximal rule deck the same
way, at 34 GB.

The whole run was then repeated at ``-j 2`` on the same layout and
configuration (started at commit 5a11297, 4 h 28 min; the commits made while it ran change only synthesis and documents) and recorded in
``runs/signoff.csv``:

.. code-block:: text

   PASS  lock, design, structure, equiv, crossings, placement, bench (20 runs),
         rtl, grid, power, coverage, parasitics, corners, macros, ir,
         exceptions, constrained, sdc, gatesim, mutants, goals
   OPEN  size         67997 cells (at most 30000), buffers and ties aside
   OPEN  antenna      3612 nets break an antenna rule (ratio 206.37 on Metal3, at most 200)
   OPEN  lvs          1485 faults at the banks' edges, 54255 at the partitions',
                      1438 shorts; inside/usrx_part: nothing shows that this macro is clean
   OPEN  drc          2 of 3 items passed
         error run: klayout exited with -9: no output (the maximal deck)
   OPEN  electrical   slow corner: 7407 pins over slew (worst 9.395 ns), 4149 over
                      capacitance (worst 828 fF), 4 over fanout (clone_1__265093_/GCLK 34)
   OPEN  slack        setup -4.7827 ns (7967 of 30244 endpoints, u_stream to
                      u_bbuf.g_bank[0].u_port.sram_addr), output setup -2.0235 ns
                      (scan_out[13]), hold -0.83864 / -0.7607 / -0.66055 ns (slow /
                      typical / fast), recovery -1.5084 ns (rst_n to
                      u_clkrst.u_rst_core.dist_stage)
   OPEN  clocks       core_clk port skew 0.87339 ns (at most 0.5) slow, 0.60461 ns
                      typical; clock slew 1065.7 ps at 200 of 14069 pins, typical
   OPEN  routing      4 of 27 items passed (Metal2 spacing 25091, Via2 cut shorts 8802, ...)
   FAIL  levels       usrx_part: build/signoff/usrx_part/report.json says FAIL
   SIGNOFF FAIL usrx_top (not signed off): 21 passed; failed: levels; open: size,
         routing, antenna, drc, lvs, slack, clocks, electrical

"2 of 3 items passed" in drc counts the deck runs that ended, not their
findings. The reports that they wrote hold 797,629 violations from the
main deck (Metal2 spacing 684,662, Metal4 spacing 45,294, Metal3 spacing
42,288, Metal5 spacing 9,180, Metal2 width 4,728) and 516 from the well
deck (NW.b1); the front-end deck found none. The maximal deck, run flat,
grew past 30 GB beside sign-off's own process (15 GB) and a partition
routing session (5 GB) of run T, and was stopped by the kernel, so density
and that deck's rules were not checked. The mutants check passed with five
survivors, the same as on the earlier draw (``doc/verification.rst``).

The partition inside the top counts as clean only once the partition is
signed off, so the lvs item and the levels check stay open until the
partition's misses are mended. The faults at the macros' edges are top
wires on Metal2 that the unfinished detailed route left against the banks
and the partitions.

.. image:: usrx_top_final.png

The top's final layout with its wires (``make top-final-picture``); the
picture is drawn again for each later run and now shows run AI's layout
(runs/run_ai.rst). Each partition is drawn as its abstract, which blocks
Metal1 to Metal5 over its whole outline.

Flat timing (runs R and S)
--------------------------

``tests/flat/timing.py build/signoff/usrx_top build/signoff/usrx_part``
read both levels' final netlists and sign-off's parasitics, the four
partition copies under the top, in both modes at the three corners (six
sessions, 364 to 430 s each). Sign-off writes no typical SPEF, so the
script made it from the slow one at the nominal capacitance unit. In every
session 1,154 drivers with loads had no parasitics: nets that the top's
detailed route left open. Worst slack, func mode:

.. code-block:: text

   corner  check  core_clk  pclk0   pclk1-3  rx_clk0-3  reg_clk  asynchronous  path delay
   slow    setup  -4.783    -3.157  -2.259   +0.147     +2.170   -0.406        -3.406
   slow    hold   -0.839    -0.157  -0.157   +0.255     +0.402   +1.640
   typ     setup  +0.809    +1.312                      +4.693   +3.112        +0.787
   typ     hold   -0.761    -0.244  -0.244   +0.122     +0.198   +0.770
   fast    setup  +2.235    +3.773                      +6.027   +5.126        +3.194
   fast    hold   -0.661    -0.272  -0.272   +0.017     +0.090   +0.318

Clock insertion at the registers and skew across the hierarchy, func:

.. code-block:: text

   corner  core_clk+pclk (51,396)        rx_clk0-3 (1,655 each)
   slow    6.122 to 8.481, skew 2.359    1.762 to 4.886, skew 0.825
   typ     3.842 to 5.620, skew 1.778    1.099 to 3.398, skew 0.669
   fast    2.558 to 3.969, skew 1.411    0.732 to 2.482, skew 0.540
   limit   5.1, skew 0.8                 4.6, skew 0.6

The pclk trees of the four copies start 0.57 to 0.71 ns apart at the slow
corner (mean 6.440 ns in u_part0 against 7.013 to 7.151 in the others),
and the top's own registers spread over 2.02 ns. The shift mode's hold
figures equal func's.

Partition on run U's layout
---------------------------

``signoff run signoff/usrx_part.toml -j 4 --record`` on run U's final
database and GDS (runs/scan_order.rst), configuration of commit 1e8d2af,
4,291 s:

.. code-block:: text

   SIGNOFF FAIL usrx_part (not signed off): 22 passed; failed: routing,
   antenna, drc, lvs, clocks; open: slack, electrical; not applicable:
   frozen, rebuilt, levels, faults, record

The five failures are each of the form "nothing fails under the pending
row usrx_part:CHECK: remove the row": routing, antennas, the rule decks,
LVS and the clock checks all pass on this layout, and their rows are gone
from ``signoff/pending``. The drc check notes that density was not checked.
What stays open:

.. code-block:: text

   output_setup/func/slow_1p08V_125C: -0.72235 ns, fti_reg_wdata[26] to
     fto_reg_wdata[26]; 266 of 462 endpoints miss
   hold/func/fast_1p32V_m40C: -0.022118 ns, reg_wdata[2] to
     u_if.reg_wdata_reg[2]; 56 of 22366 endpoints miss
   capacitance/func/slow_1p08V_125C: 10 pins over; worst
     u_dec.u_cwbuf_lo.u_sram/B_DOUT[4] 79.43 fF (at most 64)
   fanout/func/slow_1p08V_125C: 13 pins over; worst clkbuf_0__085347_/X 32
   port_buffers: 63 ports meet logic with no buffer or pad between

Register-to-register setup and hold pass at every corner in both modes.
Power is 43.5 mW (49.2 mW on run T's layout) and the wirelength that
sign-off reads 4.01 m. The scan shift simulation (219 s) and the
four-state reset simulation (18 s) pass on this database.

Partition on run X's layout
---------------------------

``signoff run signoff/usrx_part.toml -j 8 --record`` on run X's final
database and GDS (runs/scan_order.rst), configuration of commit dfc0b2a,
2,369 s:

.. code-block:: text

   SIGNOFF OPEN usrx_part (not signed off): 27 passed; open: slack,
   electrical; not applicable: frozen, rebuilt, levels, faults, record

Setup passes at every corner in both modes (worst +0.272 ns at the slow
corner, to a clock gate; outputs +0.334 ns), and so do recovery and
removal. What stays open:

.. code-block:: text

   hold/func/fast_1p32V_m40C: -0.006815 ns, u_dec.u_syn.in_data[37] to
     u_dec.u_cwbuf_hi.u_sram/A_DIN[5]; 1 of 22366 endpoints miss
   capacitance/func/slow_1p08V_125C: 6 pins over; worst
     u_dec.u_cwbuf_hi.u_sram/B_DOUT[11] 91.79 fF (at most 64)
   fanout/func/slow_1p08V_125C: 13 pins over; worst clkbuf_0__085347_/X 32
   port_buffers: 4 ports meet logic with no buffer or pad between:
     scan_in[3], scan_out[0], scan_out[1], scan_out[2]

Power is 43.4 mW, static drop 0.080% (0.96 mV), clock skew as sign-off
reads it 0.532 ns and port skew 0.216 ns. Routing, antennas, both rule
decks (density not checked), LVS, clocks, crossings, equivalence, rtl,
gatesim and mutants pass. The scan shift simulation (185 s) and the
four-state reset simulation (16 s) pass on this database.

Partition on run Y's layout
---------------------------

``signoff run signoff/usrx_part.toml -j 12 --record`` on run Y's final
database and GDS (runs/scan_order.rst), configuration of commit 29b6b4c
with the pending rows of run X, 2,609 s:

.. code-block:: text

   SIGNOFF FAIL usrx_part (not signed off): 26 passed; failed: lvs; open:
   slack, electrical; not applicable: frozen, rebuilt, levels, faults,
   record

LVS finds two shorts that the router's own check and both rule decks
pass; run X's layout had none:

.. code-block:: text

   shorts: 2 shorts: _063309_ [_146935_/Y (1283.52, 1139.67)] with _063311_
     [_146937_/Y (1203.84, 1147.23)], _063520_ [_147174_/Y (1154.16,
     1177.47)] with _063617_ [_147275_/Y (1127.04, 1215.27)]

They were not located before this record. Setup passes at every corner in
both modes (worst +0.211 ns), and no clock buffer is over the fanout
limit. What stays open besides:

.. code-block:: text

   hold/func/fast_1p32V_m40C: -0.008193 ns, u_dec.u_syn.in_data[39] to
     u_dec.u_cwbuf_hi.u_sram/A_DIN[7]; 1 of 22366 endpoints miss
   capacitance/func/slow_1p08V_125C: 2 pins over; worst
     u_dec.u_cwbuf_lo.u_sram/B_DOUT[6] 70.02 fF (at most 64)
   port_buffers: 3 ports meet logic with no buffer or pad between:
     scan_out[0], scan_out[1], scan_out[2]

The two SRAM outputs still over their limit each drive one buffer, which
placement may move away from the pin. Run Y predates the scan port
buffers. Power is 43.0 mW and static drop 0.075%.
