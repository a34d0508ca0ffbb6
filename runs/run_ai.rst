The top's clock trees levelled on the routed layout (run AI)
============================================================

Run AH's top passed every sign-off check but size, and flat timing
(``tests/flat/timing.py``) failed only on core_clk and pclk: at the slow
corner their registers took 5.08 to 6.38 ns, with 1.302 ns of skew,
against the specification's 5.1 and 0.8 ns. Run AI reads why on run AH's
own extraction and adds five ECO rounds to its routed top (rounds 8 to 12)
that rebuild the trunks and level the trees on the routed wires. Every
round starts from the round before; the partition is run Z2's, unchanged.

Arrivals below are at the slow corner. Late-derated figures are the
timer's late arrivals with the constraints' 5% derate; nominal figures
are those over 1.05, which is the middle of the early and late arrivals
that flat timing reports.

What run AH's extraction showed
-------------------------------

Read on sign-off's slow extraction of run AH (late-derated):

- The stop gates' trunk runs along the south edge gap with an
  ``sg13g2_buf_16`` every 600 um. A stage took 0.20 to 0.24 ns, of which
  0.17 to 0.19 ns was the buffer itself and 0.03 to 0.06 ns its wire.
- The tree stage had put delay chains of ``sg13g2_buf_2`` ahead of the
  trunks (9 at the core_clk trunk, 2 at the stop gates' trunk) and on the
  four stop gates' branches (20, 16, 9 and 5 buffers; 2.1 ns on
  ``u_part0``'s). It had levelled them on placement estimates, and the
  routed trunk to the far partition came about 0.8 ns later than estimated: the
  partitions' pclk pins arrived at 3.685, 3.992, 4.037 and 4.076 ns.
- Of the top's 13,929 core_clk registers, most reach their pins within
  0.5 ns of each other, but a few groups behind inferred clock gates
  (``_262725_``, ``_262744_``, ``_262745_``, ``_262727_``, ``_262757_``,
  64 to 89 registers each) spread over 0.45 to 0.49 ns and lie up to
  0.4 ns behind the rest; the free registers spread over 0.6 ns.

Each partition's registers lie 1.57 to 2.17 ns (nominal) beyond its pclk
pin in flat timing of run AH, where the stop gate's ``sg13g2_buf_8``
drives the pin; the partition's own run reads 1.66 to 2.28 ns from a
port with the constraints' driving cell.

Rounds 8 to 12
--------------

Round 8 (``flow/usrx_top/eco_clock_trunks.tcl``) takes the 61 delay
buffers out and every second buffer of the stop gates' trunk (6) and of
the core_clk trunk (2), so that each remaining buffer drives 1,200 um.
On the next extraction such a stage took 0.32 to 0.46 ns where two of
600 um had taken 0.38 to 0.54 ns, and ``u_part3``'s pclk pin came at
3.119 ns instead of 4.076 (late-derated). Its registers then lay at 4.54
to 5.14 ns nominal, still over 5.1.

Round 9 (``eco_clock_branches.tcl``) gives each stop gate's branch that
leaves the trunk before its end a buffer of its own at its foot, so that
the trunk buffers no longer drive the 600 um climb up the channels
(``stop_trunk_net_0`` had carried 0.34 pF against 0.27 on a net without
a branch). ``u_part3``'s registers then lay at 4.31 to 4.91 ns.

Round 10 (``eco_clock_levels.tcl``) measures every group of registers on
its own extraction: the free registers of the top's tree (3,846), the
registers of each of core_clk's clock gates, and each partition (its pin
plus the offsets above). It moves each group by delay buffers taken out
of or put into the chain ahead of its gate, tree or branch, so that the
middle of every group's range of arrivals comes to one time: the
earliest that every group can reach, since a group comes earlier only by
as many buffers as its chain holds. Here ``u_part3`` set it (4.612 ns);
the round took 16 buffers out and put 268 in (15 at ``u_part0``'s
branch).

Round 11 repairs hold, setup and limits on round 10's extraction (the
ECO stage's own repairs, with 0.25 ns of setup margin): 119 buffers for
limits, 5 cells resized for setup, 319 hold buffers. Its detailed route
left core_clk setup at -0.040 ns at two endpoints on the final stage's
extraction, from ``u_bbuf.u_msgq0.head_page[1]`` to
``u_bbuf.u_pages0.chain_head[9][1]`` and ``[53][3]``, behind an
``sg13g2_nand4_1`` that drove 0.064 pF at 1.17 ns of slew. Round 12
mends such stages with round 4's edits (``eco_slow_stages.tcl``) at lower
bounds (slew over 0.6 ns, load over 0.04 pF).

==================================  ==================  ==========
core_clk and pclk registers         range, nominal ns   skew, ns
==================================  ==================  ==========
run AH, flat timing                 5.078 to 6.380      1.302
after round 9, round 10's reading   2.799 to 5.206      2.407
after round 10, as round 10 chose   4.290 to 4.964      0.674
after round 10, next extraction     4.291 to 5.000      0.709
final layout, flat timing           4.291 to 4.998      0.707
==================================  ==================  ==========

A first version of round 9 also fed the core_clk trunk from the stop
gates' first trunk net, to take a load off the port. The port's wire was
one wire to both trunks' first buffers, so that saved 0.02 ns on the
stop gates' side and cost the top's tree a whole stage (0.24 ns). On
that version the late gated group ``_262757_`` set round 10's time
(4.721 ns): round 10 chose 4.374 to 5.047 ns and the next extraction
read 4.402 to 5.088 ns. Flat timing of that version's final layout
(func mode, slow and fast corners) read 4.402 to 5.087 ns with 0.685 ns
of skew at the slow corner and 0.427 ns at the fast one, within a
picosecond of the reading of its round 10 layout on the next extraction,
but setup -0.057 ns at six
endpoints of the same path family after its round 11, which had kept
only the level's 0.1 ns of setup margin. Its sign-off run (not recorded,
stopped after the slack check) failed on that setup. That version is
left out of the flow.

Clean rebuild
-------------

The fresh clone of run AH (commit d90b533, empty build folder, ``make
-j2 signoff THREADS=8``) went on after the top's route stage, with
the clone at run AH's last commit. The partition's ECO stage ran again
(its script had changed) and wrote the same database, byte for byte, so
its final stage did not run again; the partition's sign-off there ends::

  SIGNOFF PASS usrx_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

with setup +0.334 ns and hold +0.030 ns, as run Z2's. The lock was not
compared: the clone does not sit beside the locked limits, and the
tool found none. The partition's scan shift and four-state
reset simulations pass there. The top's first two ECO rounds ran (832
hold buffers in the first); the third stopped in OpenROAD's hold repair::

  [INFO RSZ-0046] Found 6 endpoints with hold violations.
  [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
  [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_bbuf.u_msgq3.head_data\[8\]$_DFF_P_/Q'.

The repair had found hold at -0.253 ns on the scan input
``u_bbuf.u_msgq2.head_data[1]$_DFF_P_/SCD``. In the clone's second round
database the driver's net (``u_bbuf.ctl_data[89]``) has two loads, that
scan input and an ``sg13g2_inv_1``, neither dont_touch; the third round's
edits and the repair's own choice of loads were not read. The clone's
top placement differs from run AF's, on which the main build's rounds
ran, so its rounds see other nets. The cause is not found yet.
make stopped there, so the clone's rounds 4 to 7, final stage and the
top's checks did not run; its commit has no rounds 8 to 12.

Results on the final layout
---------------------------

Round 12's detailed route ended with no violation and no antenna. The
final stage (six threads) reads core_clk setup +0.123 ns and hold
+0.067 ns at the slow corner, pclk3 +0.605 ns (run AH: +0.073, +0.120,
+0.604).

Whole sign-off run (``-j 6``, recorded)::

  OPEN  size         1 of 2 items passed, 39 s
          fail cells: 67406 cells (at most 30000), buffers and ties aside; 20000 planned
  PASS  antenna      1 of 1 items passed, 250 s
  PASS  parasitics   3 of 3 items passed, 923 s
  PASS  electrical   19 of 19 items passed, 927 s
  PASS  slack        36 of 36 items passed, 942 s
  PASS  lvs          11 of 11 items passed, 1825 s
  PASS  clocks       16 of 16 items passed, 1853 s
  PASS  routing      6 of 6 items passed, 1862 s
  PASS  drc          3 of 3 items passed, 1641 s
  PASS  ir           2 of 2 items passed, 2022 s
  SIGNOFF OPEN usrx_top (not signed off): 29 passed; open: size; not applicable: frozen, rebuilt, faults, record

==============================  ==========================  ==========================
Figure                          run AH                      run AI
==============================  ==========================  ==========================
setup, slow corner              +0.073 ns                   +0.123 ns
hold, fast corner               +0.048 ns                   +0.043 ns
power                           241.1 mW                    241.7 mW
static drop                     0.080%                      0.095% (VSS, at a branch
                                                            foot buffer)
clock slew, worst port skew     76.8 ps, 0.342 ns           75.8 ps, 0.342 ns
==============================  ==========================  ==========================

The run took 41 minutes (14:29 to 15:10); its lock check passed. Its
clocks check gives a clock skew of 0.625 ns over the top's own registers.

Flat timing (``tests/flat/timing.py`` on this run's sign-off outputs and
the partition's run Z2, six sessions of 4.5 to 5.5 minutes, two at a
time) passes: setup and hold meet in both modes at every corner
(core_clk setup +0.123 ns at the slow corner, hold +0.043 ns at the fast
one), no pin is over its slew or capacitance limit, and every clock
meets its insertion and skew targets::

  mode   corner  clocks         sinks      count  min ns  mean ns  max ns  skew ns  limits ns  verdict
  func   slow    core_clk+pclk  registers  51345  4.291   4.631    4.998   0.707    5.1/0.8    ok
  func   typ     core_clk+pclk  registers  51345  2.773   3.009    3.287   0.514    5.1/0.8    ok
  func   fast    core_clk+pclk  registers  51345  1.897   2.085    2.323   0.426    5.1/0.8    ok
  FLAT TIMING PASS

At the slow corner the top's own registers lie at 4.291 to 4.916 ns and
each partition's at 4.311 to 4.998 ns; the top's eight banks' clock pins
come at 3.386 to 3.509 ns, 0.8 to 0.9 ns ahead of the registers, which
the check lists and does not hold to the targets (run AH: 4.559 to
4.683 ns, 0.4 to 0.5 ns ahead of registers from 5.078); sign-off's slack
check times the banks' paths as they are. rx_clk is unchanged. The scan shift simulation (329 s, every chain), the
four-state reset simulation (91 s), the via cut spacing and the layout
measurement pass on the final database and GDS.

The strict antenna reading of the final GDS
(``tests/layout/antenna_strict.sh``, 56 minutes) finds no gate over 220
and the same six gates at 200.1 to 202.8 as on run AH's: the partition's
two cells and the one gate in the top region::

  0 gates over 220, 6 at or under it

Not run or open
---------------

- ``make -j2 signoff`` from a clean checkout stops in the top's third
  ECO round (RSZ-3009, above); a clean checkout of this commit has not
  run rounds 8 to 12.
- The main build's rounds 8 to 12 and final stage ran from a work tree
  of this commit's flow, one stage at a time, in a build folder that
  takes run AH's databases up to round 7; make's stage digests of those
  rounds were not written there, so the main build's make runs them
  again unless told that they are up to date.
- Round 10 takes each partition's registers to lie 1.57 to 2.17 ns
  beyond its pin, as flat timing read them on run AH: a partition with
  another tree needs those figures read again.
- The insertion at the slow corner (4.998 ns) is 0.10 ns inside its
  target, and the skew (0.707 ns) 0.09 ns inside; round 10's own choice
  was 0.04 ns early at ``u_part0``, behind the 15 delay buffers that it
  put on that partition's branch.
- Size stays open (pending).
