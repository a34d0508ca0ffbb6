Floorplan for routing (runs O and P)
====================================

Neither level routed in runs M and N. This pass changes the floorplan of
both and judges each change by global routing of the placed database,
ten rip-up rounds for the partition and three for the top, before any
detailed route.

Partition SRAMs
---------------

In run M the three SRAMs stood in a column along the outer edge, 46% of
the width, and the overflow lay beside the column's east end. Run O puts
the codeword pair side by side along the north edge, pins down, and the
context memory at the outer south corner, pins up, with the SerDes pins on
the south edge east of it. Placement density went from 0.65 to 0.60.
Placement then gave pclk +0.324 ns and the tree stage +0.463 ns, hold
+0.050 ns.

The overflow hardly moved, and it now lies in a band across the whole
width, y = 450 to 1,050 um, with the horizontal layers half used:

.. code-block:: text

   adjustments 0.2 / 0.15 / 0.05 / 0.05, Metal4 at 0.48 um
   Metal2          476618        419420           88.00%             0 /  6 / 25748
   Metal3          589347        385082           65.34%             0 /  1 / 37
   Metal4          561250        443216           78.97%             0 /  6 / 15750
   Metal5          673477        168629           25.04%             0 /  1 / 19
   Total          2300692       1416347           61.56%             0 / 14 / 41554

The flow's tracks put every layer on the cells' 0.48 um grid in x, which
suits Metal2, where the cell pins are, and costs Metal4 an eighth of its
tracks for nothing, since Metal4 carries no cell pins. With Metal4 at its
own 0.42 um pitch and adjustments of 0.15, 0.15, 0 and 0.05:

.. code-block:: text

   Metal2          579484        433354           74.78%             0 /  3 / 2764
   Metal3          653521        375473           57.45%             0 /  1 / 3
   Metal4          793216        557367           70.27%             0 /  3 / 1820
   Metal5          772956        172047           22.26%             0 /  1 / 3
   Total          2799177       1538241           54.95%             0 /  8 / 4590

=======================================  ========
Partition, global route of placement     Overflow
=======================================  ========
run M column, 0.2/0.15/0.05/0.05         46,722
run O edges, 0.65/0.5/0.15/0.15          242,437
run O edges, 0.2/0.15/0.05/0.05          41,554
run O edges, Metal4 0.42 um, 0.15/0.15   4,590
=======================================  ========

The route stage's own global route, on the tree stage's database with the
clock nets routed on every layer, left 11,334 after ten rounds.

Top region
----------

Run P sizes the top region for 40% of its own cell area rather than 55%,
which widens it from 2,365.44 to 2,871.36 um and the spine from 796 to
1,302 um, and makes the strip 8,883.84 x 1,776.60 um. Placement density
went from 0.75 to 0.50. Three rounds of global routing on the placed top:

.. code-block:: text

   adjustments 0.65 / 0.5 / 0.15 / 0.15
   Metal2          395304        513347          129.86%             2 / 13 / 180200
   Metal3          710553        617093           86.85%            10 /  2 / 54886
   Metal4          979821       1036347          105.77%             1 / 15 / 249035
   Metal5         1196881        635952           53.13%             8 /  2 / 11275
   Total          3282559       2802739           85.38%            21 / 32 / 495396

   adjustments 0.2 / 0.15 / 0 / 0.05, Metal4 at 0.42 um
   Metal2         1088951        882339           81.03%             2 /  9 / 115808
   Metal3         1345541        851521           63.28%            12 /  3 / 25161
   Metal4         1494889        906427           60.64%             1 / 12 / 115762
   Metal5         1549125        405033           26.15%            11 /  2 / 3649
   Total          5478506       3045320           55.59%            26 / 26 / 260380

Binned by 150 um, the overflow lies in a band from y = 600 to 1,050 um,
across the whole region: the two middle bank rows, back to back, and the
spine between them. Over the banks the vertical capacity is nil (the
banks block Metal1 to Metal4), yet global routing still crossed them
with about 7 tracks' demand per 7.2 um cell, and in the spine the demand
was 28.7 tracks against 22.9. All the vertical traffic between band A
and band B must cross those rows in the spine, which would need to be
about 1.6 times as wide, near 2.1 mm, for the present logic. That is a
change to the plan's bank arrangement or to the top's logic, not a
setting, so run P routes as it stands.

Clock gates cloned by the tree builder
--------------------------------------

The top's tree stage at first stopped on 199 unconstrained endpoints. The
tree builder had split two clock gates whose registers lie far apart
(``_265050_`` and ``_265093_``) into the gate and a clone, and left the
clones' clock pins open, so bank 6's input registers and some others had
no clock. The top's ``balance_trees`` now connects each clone's clock pin
to its original's clock net before anything is timed.

Route stage
-----------

The partition's route stage stalled twice in the global router's
incremental mode, which reroutes the nets that a repair has changed and,
among congested nets, took no round limit from the options that the stage gives it:

- after setup and hold repair on the global routes (run M, and again in
  run O), more than 40 minutes in the maze router;
- in antenna repair, after the global route had been run again from the
  start, more than 30 minutes.

Setup repair on the global routes itself took pclk from -1.710 to
-0.371 ns (2,614 failing endpoints to 515, 534 buffers, 834 cells resized).
Hold repair inserted only 16 buffers in about half an hour, since each one
rerouted its nets, and left -0.158 ns with both corners loaded. The route
stage now routes the nets again from the start after the repairs, and the
partition skips hold and antenna repair on the global routes. Hold stands
as the tree stage repaired it, and antenna violations as the detailed
router leaves them, for sign-off to count.

The top's route stage stalled in antenna repair in the same way after 25
minutes. The top now routes with the tree stage's repairs, no antenna repair but
the diodes at the partitions' pins, and the detailed router's first pass
and one repair round. On the global routes, unrepaired, core_clk was at
-1.745 ns, pclk0 to pclk3 at -1.805 to -3.179 ns, and the overflow 251,330.

The top's first detailed-route pass took 2 h 36 min at eight threads and
ended with 1,611,915 violations, almost all shorts and spacing on Metal2
to Metal5, as the overflow foretold:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1611915.
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Cut Spacing          0     12      0    773      0   7621      0  15625      0
   Metal Spacing      202      0 317859      0  22493      0  58209      0  19345
   Short                0     25 349185  15823 230535   8379 303670  12001 142563

The partition's route stage was stopped halfway through its first pass
(24 rounds set) for time, and its detailed route was run again from the
stage's saved global-route database with one repair round, the setting
the partition's route hook now holds. The first pass took 68 minutes at
eight threads and the repair round 77 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 391865.
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing       60      0 165502      0   5564      0   3446      0    295
   Short                0     12 116488     70  42432     13  30080     13  13944
   [INFO DRT-0199]   Number of violations = 357773.

The final stage then extracted the routed partition (slow corner) and
streamed its GDS. With these parasitics, and the shorts that they hide,
pclk setup is -1.612 ns (1,894 failing endpoints) and hold at the slow
corner -0.079 ns; check_antennas counts 2,161 pin violations, since
antenna repair was left out. The pclk registers lie at 1.94 to 2.90 ns
and the rx_clk registers at 1.18 to 2.10 ns (``final_tree.txt``), 0.96
and 0.92 ns of skew, wider than after the tree. No sign-off run has been
made on this database.
