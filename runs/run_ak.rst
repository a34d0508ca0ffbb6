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

The route stage ended at 956 router violations after its sixteenth pass,
nearly all shorts to the supply on Metal4 of three signal nets that climb
past the east pair of banks, as on run AJ; the rounds route only the nets
of the cells that they change, so these stayed until round 11 routed them
again.

ECO rounds
----------

Round 3 stopped on its first pass at ``u_part3``'s scan output 1: round
2's setup repair had put a ``rebuffer`` cell on that net which drove only
the partition pin's antenna diode, so the net had two loads. The round's
scan edit now takes such a buffer out and joins its diodes to the chain
(commit 81f0464); it found one on each of ``u_part3``'s chains 1 and 2.
Each round's first reading, on the previous round's extraction (setup at
the slow corner, hold at the fast one), and the router's violations at
its end::

  round  edits                         core_clk WNS  failing  hold     router violations
  3      scan outputs, limits          -1.251        5        -0.330   1,372
  4      slow stages                   -0.007        1        +0.001   686
  5      routes, antennas              +0.073        0        +0.050   343
  6      limits                        +0.073        0        +0.050   343
  7      channel nets                  +0.073        0        +0.050   343
  8      clock trunks                  +0.073        0        +0.050   343
  9      stop gate branches            +0.073        0        -0.539   343
  10     clock levels                  +0.073        0        -0.509   686
  11     repairs, router nets          -0.871        132      -1.502   0
  12     slow stages                   -0.786        82       -0.079   0
  13     bank clocks, repairs          -0.768        81       -0.081   0
  14     slow stages, repairs          -0.267        13       +0.050   0
  15     scan_out[13]'s port buffer    +0.099        0        +0.050   0

Rounds 3 to 12 took 4 hours 17 minutes (04:51 to 09:08), at ``THREADS=8``.

Round 10 levelled the groups at a middle of 5.251 ns with 1,436 delay
buffers put in and 6 taken out, and predicted the sinks at 4.909 to
5.605 ns (0.696 ns). The level is again set by the clock gate
``_262727_``, whose registers lay at 5.338 to 5.995 ns with four delay
buffers ahead of it. The move of late gates up their tree (commit
a6544f9) made no move: it climbs only from a net whose driver is named
``clkbuf_*gate_root_net``, and the buffer above ``_262727_``'s chain is
``clkbuf_4_11_0_gate_root_net_far0``, a buffer that an earlier round
split off and renamed. That pattern is a defect of the round's script,
which this run keeps; with the move, the next group would have set the
level at about 5.01 ns. Either way the latest sinks lie past the 5.1 ns
insertion target.

Round 11 began at -0.871 ns (132 endpoints) and hold -1.502 ns, changed
7,382 cells and routed again the four signal nets of round 10's router
report: its router ended with no violation, the first since the route
stage, and antenna repair left one violation after three rounds of
diodes (130, 9, 1). Round 12 read -0.786 ns at 82 endpoints, led by the
banks' read paths::

  u_bbuf.u_bank3.u_sram/A_CLK  6.208 ns (clock), data 6.769 ns later
  u_bbuf.g_bank[3].u_port.rd_data[44]/CLK  4.793 ns    slack -0.786

Round 10 gives every bank a chain of 16 or 17 delay buffers from the
core_clk trunk, counting each bank on its own; but that trunk hangs
below the free registers' chain, which round 10 lengthened by five
buffers too, so each bank came about 0.9 ns past its predicted 5.2 to
5.3 ns (6.13 to 6.55 ns). Round 13 (``eco_bank_clocks.tcl``, commit
05bb034) takes delay buffers out of each bank's own chain, nearest the
pin first, until its read paths have 0.15 ns, while the paths into the
bank keep that margin and the bank stays no earlier than 4.81 ns; it
then runs the level's limit, setup and hold repairs. On round 12's
database it took out 21 buffers (bank 3: 8, bank 2: 6, bank 5: 3, banks
0: 2, 6 and 7: 1) and predicted every bank's read paths at +0.157 ns or
more. Played on round 11's database beforehand, the same edit left one
setup endpoint, a bank's write data register (-0.20 ns), and two
scan-data hold pins (-0.08 and -0.03 ns), for the repairs.

Round 13's repairs brought setup to +0.100 ns on the round's extraction
(147 hold buffers, 9 limit buffers), and its router ended with no
violation. Its final stage read::

  core_clk  -0.267 ns at 13 endpoints, hold +0.073 ns
  pclk3     -0.046 ns at 1 endpoint (scan_out[13], functional mode)

The core_clk paths run from ``u_stream.ring_head[3]`` to the streamer's
output registers through an ``sg13g2_buf_1`` at 0.74 ns of slew and an
``sg13g2_nand4_1`` at 1.34 ns, stages that round 12's edits mend.
Round 14 (commit 1e71fcb) runs those edits with round 12's bounds on
round 13's database (8 drivers resized, 2 buffers), then setup repair with
0.2 ns of margin and hold repair; its final stage read core_clk +0.150 ns
(hold +0.073 ns), and pclk3 still -0.046 ns at ``scan_out[13]``. That
port's chain leaves ``u_part3`` 4.07 ns after pclk (chain 2 leaves at
3.50 ns) and runs through round 3's 16 repeaters and the port's own
``sg13g2_buf_16``. Both rounds' repairs had read it at +0.1 ns: a round
loads both corners, and with both loaded the generated clocks'
latencies mix (the flow's sign-off notes say so), where the final stage
and sign-off read one corner. Round 15 (``eco_port_buffers.tcl``) takes
that port's own buffer out, so that the chain's last repeater drives the
port; without the buffer and before routing, the path read +0.16 ns on
round 14's final extraction.

.. image:: usrx_top_final_ak.png

The routed top of run AK after round 15, drawn by ``make
top-final-picture`` (flow/lib/picture.tcl): the four partitions, and
between them the top region, whose wiring is densest in two horizontal
bands.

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

- Round 15 and the final stage after it ran first as single commands
  with the flow's settings in a copy of the build folder, then by make
  in the main build folder, where both databases came out byte for byte
  the same (final stage: core_clk +0.150 ns, pclk3 +0.092 ns, hold
  +0.073 ns, every clock met). A whole sign-off run on round 14's layout
  was stopped once round 15 had been made, after its placement,
  antenna, structure and grid checks had passed; it left no recorded
  result. The top's whole sign-off run on round 15's layout, flat
  timing and the strict antenna reading were running at this record's
  writing.
- The top's scan shift simulation (447 s, every chain), its four-state
  reset simulation (117 s), the via cut spacing and the layout
  measurement pass on round 14's final database and GDS; they have not
  run on round 15's.
- The round-10 move of late clock gates made no move (above): the late
  gate ``_262727_`` sets the level, and the top's registers read 5.179
  to 6.244 ns at the slow corner on the final stage (the banks
  included), past the 5.1 ns insertion target across the hierarchy.
- The partition misses its cell ceiling (55,812 against 51,000).
