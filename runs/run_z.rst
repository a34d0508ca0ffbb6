Via cut spacing, SRAM pins and the top's region (runs Z1, Z2 and Z)
===================================================================

Run Y's whole sign-off run ended SIGNOFF FAIL on two LVS shorts that the
router's own check and both rule decks passed, with one hold endpoint and
two SRAM outputs open (``runs/scan_order.rst``). This pass finds the cause
of the shorts, changes the partition's flow for all three misses, runs the
partition again (run Z), and keeps the top's cells inside their region at
global placement (runs Z1 and Z2 on run U's partition views, then run Z on
run Z's).

The LVS shorts
--------------

Sign-off's layout extraction reported::

   shorts: 2 shorts: _063309_ [_146935_/Y (1283.52, 1139.67)] with _063311_ [_146937_/Y (1203.84, 1147.23)],
   _063520_ [_147174_/Y (1154.16, 1177.47)] with _063617_ [_147275_/Y (1127.04, 1215.27)]

The coordinates are the drivers', not the faults'. In run Y's GDS each
pair of nets meets at one ``sg13g2_nor3_1`` (``_146940_`` and
``_147277_``) whose B and C inputs, 0.41 um apart, are each reached by a
``Via1_YY`` at the pin's centre, so the two Via1 cuts stand 0.22 um apart,
the deck's minimum. Traced on Metal1 to Metal3 and the vias in KLayout, the
two nets stay apart. The kit's GDS input rules for the layout extractor
(``layer m2c VIA1``) grow each cut by 5 nm and then close gaps of up to
2 x 105 nm, which turns two cuts 0.22 um apart into one contact, so the
extractor reads the two nets as one. Run Y's GDS holds exactly two pairs of
router cuts of different nets at 0.22 um, the two shorts; Via2 to Via4 hold
none, and the rules for them are the same.

The route stage now raises the cut spacing of Via1 to Via4 in the database
from 0.22 to 0.23 um before pin access and routing
(``space_cuts_for_extraction`` in ``flow/lib/tech.tcl``), which is stricter
than the deck. ``tests/layout/cut_spacing.py`` lists router cut pairs under
0.23 um. On run Y's GDS it fails::

   Via1: 224885 router cuts, 5 pairs under 0.23 um
   CUT SPACING FAIL

(the two pairs at 0.22 um and three at 0.225 um, which the extractor does
not merge), and on run Z's GDS it passes with none on any via layer. It also
fails on a missing file.

SRAM outputs and SRAM hold
--------------------------

- The SRAM output buffers are put back at their pins after global
  placement and set FIRM after legalization.
- Hold repair in the tree and route stages gives each SRAM clock pin
  0.15 ns more hold uncertainty than the constraints' 0.05 ns
  (``with_sram_hold_margin``), since run Y's route stage saw more than its
  0.1 ns margin at ``u_dec.u_cwbuf_hi.u_sram/A_DIN[7]``, which sign-off
  found 8 ps short. On run Z's routed and extracted partition that input
  reads +0.22 ns at the fast corner.

Run Z, partition
----------------

Commit 7fc00ad's flow at eight threads: route stage 49 minutes, detailed
route 54,918 violations to none, no antenna violation after the antenna
round. Final stage pclk +0.421 ns, hold +0.108 ns (slow corner).

``signoff run signoff/usrx_part.toml -j 8 --record`` (recorded)::

   FAIL  lvs          10 of 11 items passed, 634 s
           fail pending/*: nothing fails under the pending row usrx_part:lvs: remove the row
   OPEN  slack        34 of 36 items passed, 403 s
           fail hold/func/fast_1p32V_m40C: -0.002997 ns (at least 0), u_parser.u_field.info_queue[1][5]$_DFF_P_/Q to u_fifo1.rd_gray[1]$_DFFE_PN0P_/SCD; 1 of 22366 endpoints miss
   OPEN  electrical   15 of 19 items passed, 402 s
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_dec.u_ctxmem.u_sram/B_DOUT[21] 72.39 fF (at most 64), u_dec.u_cwbuf_hi.u_sram/B_DOUT[25] 65.75 fF (at most 64)
   SIGNOFF FAIL usrx_part (not signed off): 26 passed; failed: lvs; open: slack, electrical

LVS passes; the run fails only on the pending row that it made stale,
which is now removed. Setup +0.350 ns, power 43.07 mW. The scan port
buffers pass (``port_buffers``).

What is still open, and why:

- The two SRAM outputs no longer have their buffer: setup repair took
  ``sram_buffer_22`` out (``B_DOUT[21]`` drives a flip-flop 320 um away)
  and replaced the other with a repair buffer 220 um away. The buffers are
  now created ``dont_touch``.
- The hold endpoint is a scan input 3 ps short. Read again in the flow,
  with run Z's final parasitics loaded for both corners, the same path
  reads 0.00 ns at the fast corner, while the route stage, on global-route
  estimates, had repaired it past its 0.1 ns margin. Hold is therefore
  repaired once more on the routed wires' own extraction (the ECO stage,
  below).

The top's region (runs Z1, Z2 and Z)
------------------------------------

The global placer does not read a region that only lists instances, so in
run U about a thousand of the top's fenced cells were placed over the
partitions and legalized into the edge gaps. The top's place hook
(``flow/usrx_top/place.tcl``) now narrows the core to the top region for
global placement alone, with the port buffers held at their ports, and
restores it before legalization. Global route of the placed top at
0.65/0.5/0.15, ten rounds:

==========================================  ========  ===============
Top placement                               Overflow  core_clk setup
==========================================  ========  ===============
run U, region not read                      75,810    +0.502 ns
run Z1, core narrowed                       129,251   +0.601 ns
run Z2, and partition tie cells held        15,046    +0.550 ns
run Z, as Z2 on run Z's partition views     14,335    +0.556 ns
==========================================  ========  ===============

In run Z1 the 590 tie cells on the outer partitions' unused feedthrough
inputs were pulled into the region with the rest, so each tied pin at the
strip's west or east edge was wired across two partitions (for example
``u_part0/fto_buf_data[7]`` to its tie cell at x = 3,028 um). Run Z2 holds
each such tie cell at its pin during global placement. What overflows in
run Z2 lies over partitions 0 and 1 on about 80 nets that reach the west
edge ports (register port, test and scan), whose buffers sit in the north
and south edge gaps and at the region's west edge, and whose routes then
cross a partition where its abstract leaves no capacity.
