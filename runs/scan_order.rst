Scan order and a partition that routes (runs U to Y)
=====================================================

Every run up to T left the partition with a global-route overflow in a band
across its middle and a detailed route that never came near convergence,
with the vertical layers carrying about 1.8 times the horizontal ones. Run
U finds the cause in the scan chains and routes the partition clean.

Cause
-----

The half-perimeter wirelength of run T's placed partition, split by net,
showed 6.05 m in y against 1.67 m in x. Flip-flop outputs alone held 4.84 m
in y and 0.31 m in x, and the longest of them were three-pin nets such as
``u_parser.u_msgq.storage[1346]`` at 19 um wide and 1,532 um tall: the
flip-flop's own load and the next flip-flop of its scan chain at the other
end of the partition.

``stitch_chains`` orders flip-flops by stripe and then by their position
along it, with two nested ``lsort`` calls. Tcl's ``lsort`` is stable, so
the outer call sets the primary key, and the code sorted by stripe inside
and by position outside. The chains ran in x order across every stripe,
and each hop crossed the partition's height. The stripe is now sorted last.
``flow/check_floorplan.tcl`` measures the mean hop of every chain and fails
one above the stripe height (40 um). On run T's placement it fails all four
chains:

.. code-block:: text

   chain 0: mean hop 488.6 um
   MISS chain 0 hops 488.6 um on average, more than the 40.0 um stripe
   chain 3: mean hop 271.2 um
   check_floorplan: 4 misses

and on run U's placement it passes with 17.5 to 20.3 um.

Partition (run U)
-----------------

Run U is the committed flow at the scan fix, on run T's netlist. With the
congestion gone, the partition's route hook, which had lowered the layer
adjustments, put Metal4 on its own pitch, left out hold and antenna repair
on the global routes and stopped the router after one repair round, was
removed, so the partition routes with the route stage's shared settings
(adjustments 0.65, 0.5, 0.15 and 0.15, repair on the global routes, antenna
repair, up to 24 router iterations). Eight threads.

============================================  =================  =================
Partition                                     run T              run U
============================================  =================  =================
Mean scan hop (um)                            271 to 497         17.5 to 20.3
Legalized HPWL (m)                            7.72               3.18
Placement, pclk setup (ns)                    +0.490             +0.502
Global route of placement at 0.65/0.5/0.15    242,437 (run O)    0, in 17 s
Tree stage, pclk setup / hold (ns)            -0.188 / +0.050    +0.261 / +0.050
Route stage global route overflow             5,961              0
Detailed router violations                    314,825            0
Routed wirelength (m) / vias                  10.31 / 730,901    4.01 / 489,654
Detailed route time                           2 h 28 min         45 min
Final stage, pclk setup / hold, slow (ns)     -2.761 / -0.020    -0.572 / +0.100
Nets over the antenna ratio (final stage)     2,184              0
============================================  =================  =================

The router's counts, from ``build/usrx_part/route.log``:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 55454.
   [INFO DRT-0199]   Number of violations = 18981.
   [INFO DRT-0199]   Number of violations = 18214.
   [INFO DRT-0199]   Number of violations = 896.
   [INFO DRT-0199]   Number of violations = 19.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.

The first route took 40 minutes. ``check_antennas`` then found 20 nets, and
one antenna round (repair and a new detailed route, 4 min 42 s) left none.
On the global routes, antenna repair took the count from 348 to 0, and hold
repair inserted 304 buffers. Neither stalled, as they had among congested
nets.

The worst paths of the final stage are the feedthroughs. A feedthrough's
budget is 8.695 ns less 4.634 ns at ``fti_*``, 2.4 ns at ``fto_*`` and the
uncertainty, about 1.4 ns for 1.4 mm of wire, and the hold repair of the
tree and route stages put a ``sg13g2_dlygate4sd3_1`` on some of them, which
takes 1.6 ns driving that wire:

.. code-block:: text

     4.634    6.708 ^ input external delay
     0.259    6.967 ^ fti_reg_wdata[26] (in)
     1.619    8.586 ^ hold26802/X (sg13g2_dlygate4sd3_1)
     0.094    8.681 ^ fto_reg_wdata[26] (out)
    -0.572   slack (VIOLATED)

Removing ``-allow_setup_violations`` from the route stage's hold repair
changed nothing (run W, stopped after its global route: the same 304 hold
buffers and the same slack), since on the global routes those paths still
met setup. The delay cells on the feedthroughs are taken out in run X.

Feedthroughs and hold cells (run X)
-----------------------------------

Run U's sign-off (``runs/first_signoff.rst``) confirmed the feedthroughs as
the only setup misses, 266 of 462 outputs, and found three more kinds of
miss: 56 register-port inputs 22 ps short of hold at the fast corner, ten
SRAM outputs over their 64 fF limit (79.4 fF, which the global routes had
read below it), and 63 feedthrough ports with no buffer. Every
feedthrough of the partition was a bare net from port to port at
placement, since synthesis removes the RTL's buffers, and the hold repair
of the tree and route stages took ``sg13g2_dlygate4sd3_1`` for every one of
its 925 cells. Run X changes four things and runs the partition again
from its floorplan, at eight threads:

- the place stage puts a ``sg13g2_buf_4`` on each port-to-port net (295);
- the two slower delay cells are barred from repair, so hold repair takes
  ``sg13g2_dlygate4sd1_1`` (1,967 of them, 1,585 from the tree stage);
- the partition's hold margin goes from 0.05 to 0.1 ns;
- repair on the global routes keeps a capacitance margin of 30%.

=============================================  =================  =================
Partition                                      run U              run X
=============================================  =================  =================
Tree stage, pclk setup / hold (ns)             +0.261 / +0.050    +0.031 / +0.098
Global routes after repair, setup / hold (ns)  -0.175 / +0.025    -0.338 / +0.048
Detailed router violations, final              0                  0
Route stage time                               53 min             52 min
Final stage, pclk setup / hold, slow (ns)      -0.572 / +0.100    +0.407 / +0.134
Worst path at the final stage                  fti to fto         fto to fti
Nets over the antenna ratio                    0                  0
=============================================  =================  =================

The worst path of run X's final stage is a feedthrough at +0.407 ns, with
its buffer in place of the delay cell. Run X's sign-off is recorded in
``runs/first_signoff.rst``.

Sign-off of run U's layout is recorded in ``runs/first_signoff.rst``.

Top (runs U and V)
------------------

The top uses the same stitching. Placed on run U's partition views, its
legalized HPWL fell from 16.8 m (run T) to about 10 m, and global routing
at 0.65, 0.5 and 0.15 from 495,396 overflow (run P) to 75,810. That overflow
no longer lies in the top region's middle but over the partitions, on
gcells of no capacity: about a thousand of the top's fenced cells (input
registers such as ``in_buf_data[13]``, bank port and stream registers) were
placed over the partitions and legalized into the north and south edge
gaps, up to 1.7 mm from their logic, since the global placer does not read
a region that only lists instances.

Two fixes were tried at placement, and neither is kept:

- A group on the region, which the global placer does follow. The
  legalizer then spent over 30 minutes in its group search at the top's
  1 mm displacement limit, and stopped at once (DPL-0017) at 240 um. With
  the group removed after global placement, legalization was quick, but
  the placement met core_clk by -7.722 ns, with 2,206 failing endpoints on
  paths of twenty cells spread across the region (run V).
- Moving every fenced cell that global placement left outside the region
  to the region's nearest edge, before repair. Legalization then moved
  them far enough to lose 1.9 ns (core_clk -2.016 ns), and global routing
  overflowed by 195,766, now mostly horizontal at the region's edges, where
  the partitions' interface pins enter (run V).

The committed top flow is therefore run U's. Its route stage still carries
the settings that answered run P's congestion. Built through the tree on
run U's placement, the top met core_clk by -0.478 ns and pclk0 to pclk3 by
-2.6 to -4.1 ns (about 115 endpoints each, as in run P), and its route
stage's global route, at that stage's adjustments of 0.2, 0.15, 0 and 0.05,
overflowed by 127,125 against 251,330 in run P:

.. code-block:: text

   Metal2         1059635        536780           50.66%             1 /  9 / 46002
   Metal3         1319531        821704           62.27%             9 /  2 / 64596
   Metal4         1567232        180007           11.49%             1 / 12 / 8564
   Metal5         1520409        369148           24.28%             7 /  1 / 7963

The detailed route was not started on it. The top needs its fenced cells
kept in the region without losing placement quality, and room at the
region's edges for the partitions' interface pins, before it is routed.

SRAM outputs, clock fanout and scan ports (run Y)
-------------------------------------------------

Run X's sign-off left four kinds of miss (``runs/first_signoff.rst``). Run
Y takes on two of them, from the partition's placement at eight threads:

- each SRAM output drives a ``sg13g2_buf_4`` placed at its pin (192), so
  that the long read nets hang on the buffer rather than the macro;
- after the tree builder, the sinks of every clock buffer over the fanout
  limit are split, in order along x, among new buffers of at most eight
  (34 of them). On run X's tree database the same split took the worst
  clock-buffer fanout from 32 to 8 and left setup at +0.031 ns.

The third change, a buffer at each scan port, came after run Y had
started. It was run through placement and the floorplan check only
(pass, mean hops 17.2 to 20.1 um). The hold endpoint at the SRAM input is
not addressed.

=============================================  =================  =================
Partition                                      run X              run Y
=============================================  =================  =================
Placement, pclk setup / hold (ns)              +0.476 / -0.655    +0.313 / -0.645
Tree stage, pclk setup / hold (ns)             +0.031 / +0.098    +0.094 / +0.097
Global routes after repair, setup / hold (ns)  -0.338 / +0.048    -0.237 / +0.061
Detailed router violations, final              0                  0
Route stage time                               52 min             48 min
Final stage, pclk setup / hold, slow (ns)      +0.407 / +0.134    +0.379 / +0.110
=============================================  =================  =================

