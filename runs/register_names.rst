Run T: register names kept through synthesis
============================================

Run T is the committed flow from synthesis to placement at both levels, in
a build folder of its own, after the synthesis change below, and the rtl,
equiv and structure checks of ``signoff run --only`` on each placed
database.

Cause
-----

On run O's layout the rtl check found 604 of 11,286 registers that differ
from the RTL or have no partner (run R, ``first_signoff.rst``). Yosys had
inferred ``u_dec.u_syn.hold``, ``u_parser.u_field.info_queue`` and other
arrays as memories; its memory passes removed constant bit lanes,
renumbered the remaining bits and merged read registers into the
memories, so the netlist's names no longer named the RTL's bits.

Change
------

``flow/lib/synth.tcl`` now runs ``proc`` and ``memory_map`` right after
elaboration, ahead of ``synth``'s memory passes, so every array becomes
flip-flops under the RTL's own word and bit numbers (``hold[0][159]`` is
the RTL's ``hold[0][159]``). Constant lanes are still removed, by the
ordinary register optimizations, and then stand as registers of the RTL
without a partner, which the check notes and does not fail. read_slang's
``--no-implicit-memories`` was tried first: it names the array's bits as
one flat vector (``hold[300]``), which the check cannot pair with its own
``hold[1][140]``, so it was not kept.

Figures
-------

=================  ============  ============  ========  ========
Level              Logic cells   Flip-flops    Area      Place WNS
=================  ============  ============  ========  ========
partition, run O   98,011        11,009        1.119     +0.324
partition, run T   98,324        11,009        1.119     +0.490
top, run P         147,338       14,069        1.472     +0.002
top, run T         146,131       14,018        1.467     +0.193
=================  ============  ============  ========  ========

Cells are from Yosys's statistics of the synthesized netlist, ABC's buffers
and ties in; area is the standard-cell area in mm2 entering the floorplan;
WNS is the place stage's setup slack in ns at the slow corner with ideal
clocks (pclk, and core_clk at the top). The top of run T is placed against
run T's own partition views from its tree stage.

The checks, from ``signoff run signoff/usrx_part.toml --only
rtl,equiv,structure`` with ``[files]`` pointed at run T's placed partition:

::

    PASS  structure    7 of 7 items passed, 16 s
    PASS  equiv        6 of 6 items passed, 23 s
    FAIL  rtl          7 of 8 items passed, 607 s
            fail pending/*: nothing fails under the pending row usrx_part:rtl: remove the row
            note: not a full proof: 17 of 35211 compare points rest on 20000 random cycles (u_dec.u_cf.gather[0], u_dec.u_cf.gather[1], u_dec.u_cf.gather[2] and 14 more)

and at the top, with run T's placed top and the partition's tree-stage
views:

::

    PASS  equiv        6 of 6 items passed, 40 s
    PASS  structure    7 of 7 items passed, 68 s
    PASS  rtl          6 of 6 items passed, 164 s

The partition's rtl check thus finds nothing failing on the new netlist;
its pending row stays, since the layout that the whole run reads is still
run O's. The same check on a floorplan database, before the scan chains are
stitched, fails equiv on 11,007 registers whose SCE pins are still
undriven, so the check needs the placed database.

Routed partition and its whole run
----------------------------------

The committed flow then took run T's partition on from its tree stage
(pclk at the registers 2.06 to 2.86 ns, rx_clk 1.51 to 2.17 ns, slow
corner) through routing, the final stage and the GDS. Its first global
route overflowed by 5,961 after ten rounds, against 11,334 in run O; run T
differs from run O in the short-row rule of the floorplan and in this
synthesis change, and which of the two lowered the overflow was not
measured. The route stage was stopped by the kernel once, when a
rule-deck session of the top's sign-off run took the machine's memory; the
detailed route was then run from the stage's saved global-route database
with the stage's own settings (first pass and one repair round, 6 threads,
2 h 28 min): 358,378 violations after the first pass, 314,825 after the
repair round (run O: 357,773). The final stage on extracted parasitics at
the slow corner:

::

    clock          wns_ns     tns_ns  failing    hold_ns
    pclk           -2.761  -2539.641     3118     -0.020
    rx_clk          4.920      0.000        0      0.265

The worst paths run through long wires that no repair has seen since the
second global route, such as a nand2_1 driving 0.247 pF with a 2.30 ns
slew.

``signoff run signoff/usrx_part.toml -j 6 --record`` on that layout
(35 min), recorded in ``runs/signoff.csv``:

::

    PASS  lock, design, size, structure, placement, grid, equiv, macros,
          parasitics, corners, crossings, coverage, bench (16 runs),
          constrained, exceptions, sdc, power (49.2 mW), ir (0.098%),
          gatesim, mutants, rtl, goals
    OPEN  antenna      2184 nets break an antenna rule
    OPEN  electrical   slow corner: 2098 pins over slew (worst 4.478 ns), 1942 over
                       capacitance (worst 661.8 fF), 13 clock buffers over fanout 8
    OPEN  slack        setup -3.6409 ns (3787 of 22389 endpoints), output setup
                       -0.46631 ns (reg_rdata[11]), hold -0.17939 ns (fast, 264 endpoints)
    OPEN  lvs          1313 shorts
    OPEN  clocks       clock slew 185.4 ps (at most 150) at 4 of 11009 pins, typical
    OPEN  routing      4 of 22 items passed: 34,449 router violations
    OPEN  drc          3 of 19 items passed: 101,563 rule-deck violations
    SIGNOFF OPEN usrx_part (not signed off): 22 passed; open: routing, antenna,
          drc, lvs, slack, clocks, electrical

Against run R (run O's layout), rtl, crossings and structure now pass, and
rx_clk's port skew is within its limit; setup is 1.39 ns worse and hold
0.09 ns better. Every open check has its row in ``signoff/pending``. The
top's layout (run S) still holds run O's partition and was not rebuilt.
