Both levels with the one-cycle completion of cut codewords (run AL)
===================================================================

Simulation at the ports showed two ways to lose a granted burst behind cut
bursts that follow one another. The scheduler padded a cut codeword one zero
word a cycle and popped nothing from the port meanwhile, so a chain of cut
and short bursts overflowed the 32-word receive FIFO under the next whole
burst. And the parser kept the information of two bursts per port, so a
burst paired behind two short bursts found no entry and was never parsed.
The directed runs cut_chain, cut_chain_pair and info_queue show both; each
fails on commit f80f2b5 (doc/verification.rst, Directed runs).

The mends, in commits a8b3cbb, ded22c8 and 6aa139a:

- the scheduler sends a cut codeword's padding as one zero word marked
  last, the syndrome unit scales the codeword's syndromes by the missing
  zero words (three binary steps on the way into the holding register, two
  in the next cycle), and the Chien/Forney unit reads the buffer past the
  last written word as zero;
- only a codeword's first word waits for a free decoder slot;
- the parser's burst information queues hold nine entries a port, one for
  each decoder slot and one for the scheduler;
- the receive FIFOs hold 64 words.

With the one-cycle completion and 32-word FIFOs, cut_chain passed but
cut_chain_pair still read FIFO_OVERFLOW 2 on every port: both ports of a
pair then bring codewords faster than the decoder's 42 cycles at width 6,
and first words waited up to 60 cycles for a slot. A temporary probe on the
FIFO pointers read at most 37 waiting words with 64-word FIFOs, and 4, 5
and 3 in cut_follow, cut_chain and info_queue.

Run AL is ``make part-final part-final-views top-final -j2 THREADS=7`` in a
new build folder, from synthesis on at both levels.

Cell count
----------

``signoff run --only size`` on the synthesized partition::

  fail cells: 71660 cells (at most 51000), buffers and ties aside; 34000 planned

Run AK's RTL had 55,812 cells. The one-cycle completion and the nine-entry
queues (commits a8b3cbb and ded22c8) gave 61,421, and the 64-word FIFOs
with the two-step scaling most of the other 10,239. The partition misses
its ceiling by 41%, which ``signoff/pending`` lists (``usrx_part:size``).

Partition
---------

The outline follows the synthesized cell area, so it grew from 1,659.36 x
1,833.30 um to 1,954.08 x 2,022.30 um (26 TopMetal1 pitches wide), and the
strip from 9,476.64 x 1,893.78 um to 10,409.76 x 2,082.78 um (4.998:1).
The starting utilization is 51.42% over the rows.

Stage by stage at the slow corner (propagated clocks from the tree on)::

  stage    pclk WNS   failing  hold     note
  place    +0.279     0        -0.633   ideal clocks
  cts      +0.279     0        +0.096
  grt      -0.212     53       +0.042   after repair, global-route parasitics
  route    0 violations after the router and after three antenna rounds
  eco      +0.254     0        +0.021   at its start, on the route stage's extraction
  final    +0.262     0        +0.207   own extraction

Global routing read no overflow (Metal2 73%, Metal3 60%). The route stage
put in 292 hold buffers and 219 diodes. The ECO stage's clock edit took
seven delay buffers out of pclk's latest branch and predicted 2.221 to
2.667 ns at the registers; repair then put in 285 hold buffers. The final
stage reads::

  clock      registers    least     mean greatest
  pclk          10126    2.221    2.458    2.679
  rx_clk         9110    1.615    1.770    2.046

a pclk spread of 0.458 ns. Synthesis to the final GDS took 2 hours 35
minutes (03:37 to 06:12) at ``THREADS=7``, beside the top's synthesis and
placement and a sign-off bench run of the top.

Before the last RTL change, a first pass of this run on commit ded22c8
(one-step scaling, 32-word FIFOs) read pclk +0.089 ns at placement and
-1.013 ns at 17 endpoints after the tree. Its worst path at placement ran
from the syndrome unit's port register through the five scaling steps into
the holding register. That pass was stopped in its route stage.

Top
---

The top's placement reads core_clk +0.600 ns with ideal clocks, and one
endpoint each of pclk0 (-0.562 ns) and pclk3 (-0.294 ns), at
functional-mode scan outputs, as on run AK.
Its tree stage reads core_clk -2.524 ns at 11 endpoints and hold +0.037 ns,
much as run AK's did before its ECO rounds (-2.637 ns at 11 endpoints).

The partition's scan shift simulation (``tests/scan/run.sh usrx_part
build/usrx_part/final.odb``) passes on every chain in 1,030 s beside the
sign-off run and the top's stages, and the four-state reset simulation
(``tests/xprop/run.sh``) passes in 22 s.

Partition sign-off
------------------

The whole sign-off run (``signoff run signoff/usrx_part.toml -j 8
--record``) first stopped on crossings: the configuration still named the
32-word FIFOs' top pointer bit (``wr_ptr[5]``), which synthesis merges with
its Gray code's. With bit 6 named (commit 5830995) crossings pass.
The run was started again and ends SIGNOFF FAIL: 25 checks pass, size is
open, and slack, mutants and rtl fail. Slack::

  fail setup/func/slow_1p08V_125C: -0.12778 ns (at least 0), u_if.u_regs.g_path[1].update_carry$_DFF_P_/Q
    to u_if.u_regs.g_port[1].g_event[0].g_counter.high_bits[25]$_DFF_PN0_/D; 7 of 38968 endpoints miss,
    by 0.4507 ns in all

The flow's final stage read the same path at +0.262 ns. Sign-off's data
arrival is 10.435 ns against the flow's 10.010 ns: 0.05 ns in the launch
clock and 0.37 ns along the 23 gates of the carry chain, whose wires are
long. Sign-off scales the extraction's capacitance by 1.12 at the slow
corner. The top's stages and the partition's views read the extraction so
(``extraction_cap_scale``), but the partition's ECO and final stages read
it at nominal capacitance, so the ECO stage's setup repair never saw these
paths. On run AK the same gap was about 0.1 ns, on other paths. The mend,
not yet made or run, is to read the partition's extraction with the scale
in its ECO and final stages and repair setup there.

Two more checks of that run fail. The mutant draw catches 24 of 30 (at
least 85% asked). Its survivors show where the bench is weak on the new
logic: a constant bit of the cut-codeword scaling (``padded_syndrome``),
the wrap of the parser's nine-entry queue (``info_write``), the parser's
burst information taken while its input is ignored (``in_bi_valid``), the
parser's truncation flag (``f_trunc``), the context memory's write enable
and a synchronizer's reset. None has a better test yet. The comparison of
the final netlist with the RTL (``rtl``) leaves 1 of 458 outputs
(``reg_ack``) and 10,765 of 19,498 registers unproved, most of them the
64-word FIFOs' storage (8,448 registers unmatched) and the registers fed
from it; the cause has not been looked into. The equivalence of the
synthesized and final netlists (``equiv``) passes.
