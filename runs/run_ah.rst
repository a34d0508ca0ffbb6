The channel nets between partitions: antennas and slew read flat, and a clean rebuild (run AH)
==============================================================================================

Run AG's top passed every sign-off check but size. Two of the top's
blind spots were still open: sign-off's antenna check does not look inside
the partitions' abstracts, and each level's electrical check sees a
partition pin with the driver or load that the level's own constraints
assume. Run AH reads the strict antenna deck and the flat slew and
capacitance limits on run AG's layout, adds a seventh ECO round for the
nets that they found, and starts ``make -j2 signoff`` from a clean
checkout.

Strict antenna reading
----------------------

``tests/layout/antenna_strict.sh`` runs the kit's antenna deck, edited at
run time so that a gate counts as protected only by diffusion joined
through the layers made so far, and then judges it against the
without-diode limits. ``tests/layout/antenna_report.py`` reads the
KLayout report, groups the markers by gate and keeps the ratio of each.
Sign-off's notes on closing let a ratio up to 220 stand on this reading,
so the check fails on gates over 220 and lists the others.
``tests/layout/antenna_selftest.sh`` draws five small layouts: a gate with
Metal1 at a ratio of 250 fails, at 210 stands, at 25 passes, and with a
diode on the same Metal1 passes. With the diode joined only through
Metal2 it fails, where the kit's own deck passes it (0 gates).

==============================  =================  =================  ==========
GDS                             gates over 200     gates over 220     worst
==============================  =================  =================  ==========
partition, run Z2               4                  0                  202.8
top, run AG                     50                 20                 276.3
top, round 7 with diodes only   6                  0                  202.8
top, round 7 final              6                  0                  202.8
==============================  =================  =================  ==========

The partition's four gates are two cells: an input of the SRAM
``u_dec.u_cwbuf_hi.u_sram`` (202.8) and the flip-flop
``u_dec.cw_rdata[0]`` behind the other SRAM's output (200.3). They come
back at the top with its one gate at 200.1 in the top region. The twenty
gates over 220 on run AG are ten partition inputs, five on ``u_part1``
and their mirror images on ``u_part2`` (``fto_buf_data[8]``,
``fto_buf_data[46]``, ``fto_buf_mask[4]``, ``fto_reg_rdata[12]`` and
others), each the hold delay cell behind the pin. Each net runs from
``u_part0``'s or ``u_part3``'s output pin straight across the 30 um
channel. The route stage gives no diode to a net under 40 um, and the
partition's own wires, which count flat, are invisible to the top's
check. The partition run took 18.6 minutes (3.7 GB), the top 66 minutes
(8.5 GB).

Seventh ECO round (eco7)
------------------------

The first version of the round put an ``sg13g2_antennanp`` beside every
one of the 590 inputs that one partition drives straight from another.
It left the strict reading at six gates, none over 220, but the whole
sign-off run on it (recorded, then replaced) ended FAIL on electrical::

  fail slew/func/slow_1p08V_125C: 16 pins over; worst eco_diode_381/A 3.122 ns (at most 2.507)

The diode only exposed the edge. The partition's view gives
``fto_buf_valid`` 0.427 pF of input capacitance, its own wire across the
partition, and the sending partition drives it from its port buffer
``output8427`` (``sg13g2_buf_1``), which its own flow sized for the
0.010 pF of the partition's output load. Flat timing, which now reads the
slew and capacitance limits too, found on the same layout 72 slew pins
(worst ``u_part1/feedthrough_buffer_218/A``, -0.764 ns) and 68
capacitance pins (worst ``u_part3/output8427/X``, -0.202 pF) at the slow
corner. Run AG's layout has the same nets and drivers, without the
diodes.

The round now reads the slew at each of the 590 inputs on the
extraction (0.034 to 3.107 ns) and puts a ``sg13g2_buf_8`` beside the
pin of the 86 above 1.0 ns, which then drives the receiving partition;
the other 504 get a diode. The incremental route leaves out the nets that
insert_buffer makes, so the ECO stage makes them again, and it now clears
an edit's dont_touch while it does. A first launch stopped there
(ODB-0370). The second routed clean (0 violations, no antenna), but its
buffers and nets took their numbers from one counter, so 70 nets were
named like buffers, and sign-off read 50 of them without parasitics. The
edits now name buffers and nets apart.

Clean rebuild
-------------

A fresh clone with an empty build folder ran ``make -j2 signoff
THREADS=8``: synthesis of both levels by 03:55, the partition's
floorplan to its routed views by 05:07 (route stage 56 minutes), the
top's placement by 04:08 and its tree by 05:18. The partition's
synthesis, floorplan, placement, tree, routing, ECO and final stages
gave the same databases, DEF and netlist, byte for byte, as run Z2. The
top's floorplan and grid are run AF's; its placement is not, since run
AF's predates later changes to the top's constraints and settings. The
clone took each of the round 7 commits before its top reached the ECO
stage.
Their ECO stages had not begun when this record was written; the running
make reads its rules from the commit that it started at, which has no
seventh round, so the next ``make signoff`` in the clone adds it.

Results on the final layout
---------------------------

Round 7's final stage (six threads) reads the same slack as run AG's
sixth: core_clk setup +0.073 ns and hold +0.120 ns at the slow corner,
pclk3 +0.604 ns (run AG: +0.625). Its detailed route ended with no
violation and no antenna.

Whole sign-off run (``-j 6``, 43 minutes, recorded)::

  OPEN  size         1 of 2 items passed, 21 s
          fail cells: 67406 cells (at most 30000), buffers and ties aside; 20000 planned
  PASS  antenna      1 of 1 items passed, 246 s
  PASS  parasitics   3 of 3 items passed, 597 s
  PASS  electrical   19 of 19 items passed, 599 s
  PASS  slack        36 of 36 items passed, 602 s
  PASS  lvs          11 of 11 items passed, 1661 s
  PASS  routing      6 of 6 items passed, 1709 s
  PASS  drc          3 of 3 items passed, 2010 s
  SIGNOFF OPEN usrx_top (not signed off): 29 passed; open: size; not applicable: frozen, rebuilt, faults, record

==============================  ==========================  ==========================
Figure                          run AG                      run AH
==============================  ==========================  ==========================
setup, slow corner              +0.073 ns                   +0.073 ns
hold, fast corner               +0.048 ns                   +0.048 ns
slew pins over (sign-off)       0                           0
flat slew / capacitance pins    not read                    0 / 0 (every corner, mode)
strict antenna, gates over 220  20                          0
power                           240.9 mW                    241.1 mW
static drop                     0.080%                      0.080%
clock slew, worst port skew     76.8 ps, 0.342 ns           76.8 ps, 0.342 ns
==============================  ==========================  ==========================

Flat timing (``tests/flat/timing.py`` on this run's sign-off outputs and
the partition's run Z2, six sessions of 6 to 7 minutes, two at a time):
setup and hold meet in both modes at every corner (+0.073 ns, +0.048 ns),
no pin is over its slew or capacitance limit, and the check fails only on
core_clk and pclk, unchanged: 5.08 to 6.38 ns with 1.302 ns of skew at the
slow corner, 0.928 ns typical and 0.694 ns fast. The scan shift
simulation (392 s, every chain), the four-state reset simulation (87 s)
and the via cut spacing pass on the final database and GDS.

The strict antenna reading of the final GDS (66 minutes) finds no gate
over 220 and the same six gates at 200.1 to 202.8 as on round 7's diode-only
and second layouts: the partition's two cells and the one gate in the top
region.

Not run or open
---------------

- The clean checkout's top: its route stage was in its fifth optimization
  round when this record was written, so its ECO rounds, final stage and
  sign-off are still to come.
- The layout picture (runs/usrx_top_final.png) is still run AG's.
