Both levels with the 32-word receive FIFO (run AK)
===================================================

With both ports of a pair padding a cut codeword at once, the scheduler
pops neither port's receive FIFO for about 60 pclk cycles, and the burst
that follows each cut 4 words later overflowed the 16-word FIFO and was
lost. The FIFO now holds 32 words (commit e8225b9), and the directed run
``cut_follow`` has two more rounds with exactly that shape on every pair
(commit 9c25752): it passes with 32 words and fails with 16 (FIFO_OVERFLOW
1 to 4 on every port, 149 of 200 frames). Up to 19 words wait, as the
write side counts them. The partition's ports did not change.

Run AK is ``make part-final part-final-views`` and then ``make top-final``
at ``THREADS=8`` in the main build folder, over run AJ's databases, so
every stage whose inputs changed ran again: the partition from synthesis
on, the top from its floorplan on.

Cell count
----------

``signoff run --only size`` on the synthesized partition::

  fail cells: 55812 cells (at most 51000), buffers and ties aside; 34000 planned

The 32 words add 5,067 cells to run AJ's 50,745, most of them the 2,112
storage flip-flops and the wider read multiplexers. The partition misses
its ceiling by 9.4%, which ``signoff/pending`` lists (``usrx_part:size``).

Partition
---------

The partition's outline follows its synthesized cell area, so it grew
from 1,542.24 x 1,757.70 um to 1,659.36 x 1,833.30 um (22 TopMetal1
pitches wide), and the strip from 9,090.72 x 1,818.18 um to 9,476.64 x
1,893.78 um (5.0041:1). The starting utilization is 51.97% over the rows.

Stage by stage at the slow corner (propagated clocks from the tree on)::

  stage    pclk WNS   failing  hold     note
  place    +0.211     0        -0.650   ideal clocks
  cts      +0.447     0        +0.094
  grt      -0.075     15       +0.085   after repair, global-route parasitics
  route    0 violations after the router, none after antenna repair
  eco      +0.486     0        +0.011   at its start, on the route stage's extraction
  final    +0.487     0        +0.171   own extraction

Global routing read no overflow (Metal2 73%, Metal3 59%). The route stage
put in 293 hold buffers and 167 diodes over three antenna rounds, and
took 77 minutes beside the top's placement. Synthesis to the final stage
took 1 hour 45 minutes.

Clock spread and the ECO stage
------------------------------

The first pass of the final stage had pclk at the registers from 1.801 to
2.652 ns (mean 2.075 ns), a spread of 0.851 ns where run AJ's was
0.737 ns. On its own that spread exceeds the 0.8 ns skew target across
the hierarchy, which flat timing judges. The 136 registers beyond 2.45 ns
all lay in the scheduler (its grant queues, ``pend_data``, ``sd_data``):
the tree builder's balancing had put ``sg13g2_buf_16`` delay buffers
(``delaybuf_100``, ``_23``, ``_24``, ``_22`` and ``_11``) between the root
and their clock gates, while the earliest registers (the Chien/Forney
unit's, 1.80 ns) had none. A partial sign-off run of that layout also
found one capacitance pin over its limit at the slow corner::

  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_dec.cw_rdata[0]$_DFF_P_/Q 306.5 fF (at most 300)

The ECO stage now begins with an edit (``flow/usrx_part/eco.tcl``, commit
e8e8760) that takes delay buffers out of the latest sink's branch, the
one nearest the root first, while no sink below a buffer comes earlier
than the earliest sink, and then runs repair_design and setup repair on
the extraction before hold repair. On run AK it took out five buffers
(``delaybuf_23``, ``_24``, ``_11``, ``_69`` and ``_53``) and predicted
1.801 to 2.294 ns. Repair put 11 buffers on 7 data nets that it read
over the fanout limit, ``u_dec.cw_rdata[0]`` among them, and 124 hold
buffers; the
detailed route ended with no violation after 5 diodes. The final stage
reads::

  clock      registers    least     mean greatest
  pclk           9506    1.801    2.048    2.404
  rx_clk         4876    1.392    1.641    1.751

a pclk spread of 0.603 ns. The prediction counts only the buffers'
own delays, not the longer wires that their loads now hang on, and came
0.11 ns early at the latest register.

.. image:: usrx_part_final_ak.png

The routed partition of run AK, drawn by ``make part-final-picture``
(flow/lib/picture.tcl): the three SRAMs along the north and south edges,
with the densest wiring in the bands beside them. The top's
tree stage and everything after it ran again on these views.

Top
---

The wider partitions give a strip of 9,476.64 x 1,893.78 um with a top
region 2,657.76 um wide. The top's placement read core_clk +0.577 ns
with ideal clocks, and one endpoint each of pclk0 (-0.101 ns) and pclk3
(-0.841 ns), at functional-mode scan outputs. Its tree stage ran twice:
first on the partition views of the first ECO pass, and again after the
partition's clock edit. The second levelled the top against the routed
partition's mean insertion (top registers 4.648 to 6.044 ns, mean
5.807 ns), put 1,501 delay cells ahead of 264 SerDes inputs and 1,824 hold
buffers, and read core_clk -2.637 ns at 11 endpoints, led by
functional-mode ``scan_out`` paths, which round 3 lays out again.

Global routing read core_clk -1.446 ns at 5 endpoints and hold
-0.110 ns after repair (47 hold buffers), with 672 gcells over capacity
(Metal3 41, Metal4 368, Metal5 263), nearly all by one track in the north
gap, where the feedthrough nets between neighbouring partitions
(``channel_place_net_*``) run; run AJ's global routes had none. Antenna
repair on the global routes put in 456 diodes (644 violations before,
none after).

Partition sign-off
------------------

The first whole sign-off run of the partition (before its ECO edit)
failed at crossings, since the 32-word FIFO's pointers have six bits and
the configuration named the merged top bit as ``wr_ptr[4]``; the entry
now names ``wr_ptr[5]`` (commit 1164ee1), and that check passes alone.
The run was stopped when the capacitance miss and the clock spread above
had been found.

The second whole run, on the partition after its ECO edit (``-j 6``),
passed every layout, timing, electrical, antenna, DRC, LVS, power and IR
check and left size open, and failed at the bench's run stop_race, and so
at bench, coverage, mutants and gatesim::

  fail run/test=stop_race: BENCH FAIL 209587.1 ns: register 1035 reads 00000000, expected 00000042 under mask ffffffff

Registers 0x35 and 0x55 are FIFO_OVERFLOW of the two ports. The run's
last sweep stops pclk 66 times and sends each port one ungranted burst of
40 SerDes words (20 FIFO words), which filled the 16-word FIFO but not
the 32-word one. The sweep now sends 88 words (commit 1e4633f), and the
twelve sign-off runs and eleven directed runs pass in RTL simulation.
That run's figures were not kept, since the next run empties its folder.
The third whole run, on the new bench (commit ec082cd, ``-j 6``,
recorded, 62 minutes beside the top's route and ECO rounds), ends::

  SIGNOFF OPEN usrx_part (not signed off): 28 passed; open: size; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.380 ns, hold +0.046 ns, clock skew 0.589 ns, port skew
0.318 ns, clock slew 128.7 ps, 46.49 mW on the workload, static drop
0.08%, utilisation 66.07%, mutants 26 of 30 and 20 of 20, coverage 98.4%
of lines and 97.2% of branches. The top's function checks on the same
bench (``--only lock,design,bench,mutants,coverage``) pass: bench 20 of
20 items, mutants 28 of 30 and 18 of 20, coverage 98.4% and 97.0%.
The partition's scan shift simulation
(392 s, every chain) and four-state reset simulation (16 s) pass on its
final database.

Not run or open
---------------

- The top's route stage ended at 956 router violations after its
  sixteenth pass. Rounds 1 and 2 ran (setup at their starts -1.185 ns at
  933 endpoints and -1.248 ns at 8, hold -0.430 and -0.293 ns; 353 and
  348 router violations after them), and round 3 began at -1.251 ns at 5
  endpoints. Rounds 3 to 12 (round 10 now with the move of late clock
  gates, commit a6544f9), the final stage, sign-off, flat
  timing, the strict antenna reading, the top's scan and reset
  simulations and the hand-off had not run or finished.
- The partition misses its cell ceiling (55,812 against 51,000).
