Both levels on the mended partition RTL (run AJ)
================================================

The partition's RTL changed for eleven defects that simulation at the
ports had found (commits from 95dcfe2 to 2b3dca4, merged at 1421ce9;
doc/verification.rst lists a directed run for each). The receive FIFO
grew from 8 to 16 words and gained a Gray count of lost bursts, the
scheduler, front ends and parser changed in a few places each, and the
partition's ports did not change. Both levels must therefore be laid out
again. Run AJ is ``make -j2 signoff THREADS=8`` in the main checkout at
commit 1421ce9, from an empty build folder, which also makes it the
clean rebuild that run AI's clone could not finish.

The flow changed with it in three places, ahead of the run:

- The ECO stage frees its edits' cells before hold repair, and steps over
  OpenROAD's RSZ-3009 by setting the driver's net dont_touch and repairing
  again (commit f02ac85). A clean checkout's third top round had stopped
  there (run AI).
- Round 10 levels each bank's clock pin with the register groups, since
  the insertion and skew targets cover every sink, and takes the
  partitions' offsets from the routed partition's own arrivals (commit
  27be7fb).
- Flat timing holds SRAM clock pins to the targets (commit 2834b2d).

On a rebuild of the partition on the RTL before the mends (same flow), its
three SRAMs take pclk at 1.90 to 1.99 ns and its registers at 1.66 to
2.28 ns, so the partition's own tree needs no change for the SRAM pins.

Cell count
----------

``signoff run --only size`` on the synthesized partition::

  50745 cells (at most 51000), buffers and ties aside; 34000 planned

Run X, before the mends, had 47,216. The FIFO's growth from 8 to 16
words is most of the difference. A 32-word FIFO, which both ports of a
pair padding at once would need (about 21 words wait), would add about
3,000 more and does not fit.

Partition
---------

Stage by stage at the slow corner (propagated clocks from the tree on)::

  stage    pclk WNS   failing  hold     note
  place    +0.370     0        -0.654   ideal clocks
  cts      +0.080     0        +0.092
  grt      -0.118     42       +0.003   after repair, global-route parasitics
  route    0 violations after the router, none after antenna repair
  eco      +0.440     0        +0.021   32 hold buffers, no net skipped
  final    +0.440     0        +0.198   own extraction

Run Z2's final stage read +0.429 ns and +0.206 ns. The route stage took
78 minutes beside another top route and the function checks of both
levels, on a machine loaded to about 20 threads.

The routed partition's pclk reaches its registers at 1.677 to 2.414 ns
(mean 1.979 ns), a spread of 0.737 ns where run Z2's was 0.618 ns (1.660
to 2.278 ns). The latest register is ``u_sched.pend_data[32]``, as in run
Z2. Since the top's round 10 lines up the middles of the groups, the
partition's own spread takes most of the 0.8 ns that flat timing allows.

.. image:: usrx_part_final_aj.png

The routed partition of run AJ, drawn by ``make part-final-picture``
(flow/lib/picture.tcl): the three SRAMs along the north and south edges,
with the densest wiring in the bands beside them.

The partition's whole sign-off run (``-j 6``, recorded, 81 minutes beside
the top's tree and route stages) ends SIGNOFF PASS with 29 checks
passing: setup +0.303 ns at the slow corner, hold +0.049 ns, power
45.05 mW on the workload run, static drop 0.06%, mutants 26 of 30 and
20 of 20, port skew 0.193 ns (pclk)::

  SIGNOFF PASS usrx_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The partition's scan shift simulation (296 s, every chain) and four-state
reset simulation pass on its final database.

Top
---

The partition's outline is derived from its synthesized cell area, which
the mends raised, so the strip grew from run AI's 8,866.08 x 1,772.82 um
to 9,090.72 x 1,818.18 um (4.9999:1). Each partition is 1,542.24 x
1,757.70 um (21 TopMetal1 pitches wide instead of 20), and the top region
between them narrowed from 2,815.20 to 2,740.32 um, still 1.3% over the
area that the top's cells at 40% density and the banks need. The top's placement read
core_clk +0.584 ns with ideal clocks. The tree stage levelled the top
against the routed partition's mean insertion (top mean 5.765 ns,
partition 5.817 ns), put 1,175 delay cells ahead of 238 SerDes inputs and
2,077 hold buffers, and read core_clk -1.500 ns at 10 endpoints, the
worst at ``scan_out[12]`` from ``u_part3`` in functional mode (run AE's
tree stage: -2.962 ns at 10 such endpoints), which round 3 lays out
again.

The route stage ran again from its saved global routes (the stage had been
stopped in its detailed route). Global routing read no overflow on any
layer (Metal2 40%, Metal3 53% used) and core_clk at -0.402 ns at three
endpoints after repair. The detailed router came down from 80,714
violations after its first pass to 347 after its sixteenth, and stayed
there. The ECO rounds then ran in 11 to 70 minutes each (round 3, with
its three antenna rounds, the longest). Slack at the start of each round,
on the previous round's extraction (slow corner, core_clk)::

  round  setup ns  failing  hold ns   router violations after the round
  1      -0.997    519      -0.167    224
  2      -0.157    6        +0.035    224
  3      -0.141    4        +0.050    719
  4      -0.047    1        -0.002    334
  5      +0.047    0        +0.041    167
  6 - 8  +0.047    0        +0.041    167

No round met RSZ-3009, so the ECO stage's step over it was not needed.

From round 5 on, every one of the 167 router violations lies on two
signal nets: 156 shorts, 10 spacing and one cut spacing, on Metal4 but
three, with VDD and VSS straps and the banks' SRAMs. One is
``u_bbuf.g_bank[4].u_port.wr_data[126]`` near x = 5,712 um, by the top
region's east edge. The other, ``net51560``, is driven by the placement
repair buffer ``place51576`` at y = 238 um and loads five
``sg13g2_a21oi_1`` at y = 1,289 to 1,293 um, so it climbs about
1,050 um past the banks ``u_bank3`` and ``u_bank5``. The ECO rounds route
only the nets whose cells they change, so neither net was routed again,
and each round's router left them as they were. With these violations the
top's sign-off would fail its routing and DRC checks, so round 11 now
begins by taking the signal nets of round 10's router report off their
wires and routing them again with no Metal4 capacity over the banks
(``flow/usrx_top/eco_router_nets.tcl``, commit 467ea50). Round 10 was
run again for it, and its router also ended at 334 violations.

Round 10 levelled the groups at a middle of 5.145 ns on its own
extraction (slow corner, nominal), with 1,197 delay buffers put in and
one taken out. The clock gate ``_262727_``, whose 89 registers lay at
5.095 to 5.403 ns with one buffer in its chain, set that time, where
run AI's level had been 4.612 ns, set by ``u_part3``. Every bank came
16 buffers later (3.46 to 3.53 ns before), and ``u_part0`` 20::

  sinks before: 2.718 to 5.403 ns, spread 2.684; after, as predicted: 4.779 to 5.535 ns, spread 0.756

The predicted spread is inside the 0.8 ns skew target, but the latest
sinks come about 0.43 ns after the 5.1 ns insertion target, which flat
timing would find. Round 11 began at core_clk setup -0.776 ns (234 endpoints) and hold
-1.603 ns on round 10's extraction, and changed 8,179 cells (hold, setup
and limits). Its edit took the two nets off their wires, and its
detailed route ended with no violation, the first since the route stage,
and no antenna violation after two rounds of diodes (109, then 4, then
0). Round 12 and the final stage were running when this record was
written.

Not run or open
---------------

- The insertion target at the top's latest sinks (about 5.5 ns predicted
  against 5.1 ns), set by the late clock gate ``_262727_``; no round
  mends it yet.
- The top's last ECO rounds, its final stage and sign-off, flat timing,
  the strict antenna reading, the top's scan and reset simulations and
  the hand-off had not finished. The step over RSZ-3009 was not needed
  by rounds 1 to 8, so whether it works is still not known.
- The partition's whole sign-off run was repeated on the same layout
  (commit 1dd62a1, recorded, ``-j 6``): SIGNOFF PASS, 29 checks, with the
  same figures.
- An old-RTL rebuild of both levels with the same flow (a clone at commit
  27be7fb) was stopped in its top route stage to give this run the
  machine; its partition gave the SRAM figures above.
- cut_follow stays a listed miss (the 16-word FIFO).
