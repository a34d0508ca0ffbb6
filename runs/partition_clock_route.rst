Partition clock trees and global routing (run M)
================================================

The partition's trees are built by the tree builder with clusters of at
most eight sinks (Liberty's fanout limit binds clock nets too). The first
tree put a buffer every 100 um along its branches. Its pclk latency at
slow_1p08V_125C ran from 2.14 to 2.87 ns, with 0.73 ns between the earliest
and latest sink. The root buffers sat at the middle of the tree, so the
``pclk`` port drove 0.146 pF of wire, which at the top a stop gate
(sg13g2_slgcp_1) would have to drive.

Two changes followed. The buffer distance went to 200 um, and
``flow/usrx_part/cts.tcl`` moves every load of each clock port beside its
pin after the tree is built. Latency at the register clock pins, as written
by the stage to ``cts_arrivals.txt`` and ``cts_tree.txt``:

=====================  =================  ==================  ==================
Tree                   pclk (slow)        rx_clk (slow)       pclk (fast)
=====================  =================  ==================  ==================
100 um                 2.14 to 2.87 ns    not split by corner 1.01 to 1.36 ns
200 um                 1.83 to 2.40 ns    1.09 to 1.49 ns     0.85 to 1.18 ns
200 um, port loads     1.85 to 2.26 ns    1.11 to 1.42 ns     0.79 to 1.11 ns
moved (run M)          (mean 2.06)        (mean 1.30)
=====================  =================  ==================  ==================

The latency report also counts clock gate and SRAM clock pins, which come
earlier, so it gives 1.67 to 2.26 ns for pclk in run M. After the tree,
setup and hold repair (fast corner for hold, 0.05 ns margin) left pclk at
+0.470 ns and hold at +0.049 ns, with 78 buffers and 152 hold buffers added.
Timed again with one corner loaded at a time, as sign-off does, pclk setup
is +0.470 ns at slow_1p08V_125C and its hold +0.032 ns at fast_1p32V_m40C
(rx_clk +0.062 ns), so the partition, which has no generated clock, is
judged alike both ways.

Global routing
--------------

With the shared layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15
above) global routing was still overflowing after sixty rip-up rounds and
about forty minutes, and so it was with 0.2, 0.15 and 0.05. A run of two
rounds only, with the lower adjustments, shows where:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          479495        420299           87.65%             2 / 20 / 34232
   Metal3          593293        417450           70.36%            16 /  2 / 12341
   Metal4          564779        421339           74.60%             2 / 14 / 34127
   Metal5          677765        274058           40.44%            15 /  2 / 10910
   Total          2315332       1533146           66.22%            35 / 38 / 91610

Binned by 150 um, the overflow lies in a band from x = 450 to 750 um and
y = 300 to 1200 um, at the east end of the SRAM column, and along the
column's north and south edges. The three SRAMs, 702.83 um wide, span
46% of the partition's width. They block Metal1 to Metal3 and carry their
supply pins upright on Metal4, so most vertical routes from the logic
between them must pass their east end. The vertical layers are
80% used over the partition and Metal5 only 40%.

Routability-driven placement does not relieve it. Placed again with
``-routability_driven`` on a scratch copy, the placer's estimate of the top
2% of congestion stayed at 1.10 over four rounds of inflation, with no cell
area inflated, and the same two rounds of global routing gave 88,576 in
place of 91,610. The demand therefore comes from the floorplan rather
than from where the cells sit.

In the route stage (run M), with the clock nets' spacing rules taken off
and the lower adjustments, ten rounds of global routing left 46,722:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          479495        417855           87.14%             1 / 12 / 16736
   Metal3          593293        451417           76.09%            13 /  2 / 1052
   Metal4          564779        423284           74.95%             1 / 11 / 27564
   Metal5          677765        246376           36.35%            17 /  1 / 1370
   Total          2315332       1538932           66.47%            32 / 26 / 46722

On the global routes pclk setup was -3.101 ns (TNS -2,503 ns over 2,772
endpoints), and repair took it to -1.393 ns. Hold repair left -0.114 ns.
The incremental global route after legalizing the repairs then spent 80
minutes among the congested nets without ending, and the run was stopped.
No detailed route of the partition exists.

To see what the detailed router makes of the overflow, a scratch script
routed the tree stage's database directly: the same global routing (ten
rounds, 12 threads), fill cells, and detailed routing with no timing repair.
Its first pass had covered 70% of the partition after 30 minutes with
279,230 violations (137,596 at 30%), and it was stopped there. At that rate
the overflow is far beyond what the detailed router can clear, so the
floorplan must change first.

The route stage now stops global routing after ten rounds and leaves the
overflow to the detailed router, which stops after 24 rounds. Whatever it
cannot clear stands in its report and fails sign-off's routing check. The
remedy is the floorplan's: SRAMs that bar less of the width, or a wider
partition, each a change to the plan's floorplan that needs its review.
