Partition ECO at sign-off's extraction scale (run AM)
=====================================================

Run AL's partition missed setup at sign-off by 0.128 ns at 7 endpoints,
on the counter carry chains of the register block, where its own final
stage read +0.262 ns. The ECO and final stages read the extraction at
nominal capacitance, while sign-off scales it by 1.12 at the slow corner
and 0.88 at the fast one. The top's stages and the partition's views
already read it so.

Commit 415f9e8 gives the ECO and final stages sign-off's scale unless the
level's settings name their own, and raises the partition ECO's setup
margin from 0.05 to 0.1 ns, since the stage's own detailed route moves
setup. Run AM starts from run AL's routed partition (its route stage's
digest is unchanged) and runs ``make part-final part-final-views
THREADS=7``.

Partition
---------

::

  stage       pclk WNS   failing  hold     note
  eco start   -0.135     8        +0.021   route stage's extraction, scaled
  eco repair  +0.194     0        +0.050   2 cells resized, 303 hold buffers
  final       +0.026     0        +0.199   own extraction, slow corner, scaled

The clock edit again took seven delay buffers out of pclk's latest branch.
The detailed route ended with no violations, and one round of antenna
repair cleared 11. The ECO took 22 minutes and the final stage, GDS and
views 6 more. The final stage reads pclk at the registers from 2.050 to
2.749 ns (0.699 ns of skew in its tree report).

``signoff run signoff/usrx_part.toml --only
parasitics,slack,clocks,electrical,corners`` on the result passes all
five::

  PASS  slack        36 of 36 items passed, 267 s
  setup/func/slow_1p08V_125C 0.026321 ns (at least 0), u_if.u_regs.g_path[1].update_carry$_DFF_P_/Q
    to u_if.u_regs.g_port[1].g_event[0].g_counter.high_bits[25]$_DFF_PN0_/D
  hold/func/fast_1p32V_m40C 0.047873 ns (at least 0)

The same setup path reads +0.026 ns in the flow's final stage and at
sign-off. The setup margin is thin, and a later change of the partition
should keep more than the ECO's 0.1 ns.

Partition sign-off
------------------

The whole sign-off run (``signoff run signoff/usrx_part.toml -j 6
--record``, 93 minutes beside the top's route stage) ends::

  SIGNOFF FAIL usrx_part (not signed off): 26 passed; failed: rtl; open: mutants, size

Slack, clocks, electrical limits, DRC, LVS, antennas, crossings, the
equivalence of the synthesized and final netlists, gate-level simulation,
bench and coverage pass. Power reads 52.008 mW. The partition's scan shift
simulation (``tests/scan/run.sh``) passes on every chain in 1,083 s and
the four-state reset simulation (``tests/xprop/run.sh``) in 23 s, both on
this layout.

Mutants catch 25 of 30 (26 needed) and 20 of 20, with the errors run's new
cut codewords (commit 156d341). The five survivors change no output in any
reachable state by a reading of the RTL, which is not a proof, and
``signoff/pending`` lists them (doc/verification.rst, Mutants).

The comparison with the RTL (``rtl``) fails as on run AL, since the
netlist is the same: the output ``reg_ack`` and 10,765 of 19,498
registers are unproved. We cut both designs at their flip-flops, paired
the registers by name (merged registers tied together) and proved single
next-state functions by SAT, with ``scan_en`` and ``test_mode`` at 0. The
RTL was read with the check's own read script. ``hold_valid``,
``hold_count``, ``done_slot``, all 16 bits of ``u_fifo0.overflow_gray``,
a sample of the FIFO storage and of the syndrome holding registers, and
``reg_ack`` are equal to the RTL. The scheduler's valid output and the
FIFO read pointers could not be proved so, because they depend on the
scheduler's port state machines, which synthesis recodes one-hot
(``state[0..3]`` in the netlist, ``state[1:0]`` in the RTL). That recoding
is the likely start of the cascade, but it is not proved, and it does not
explain why run AK's netlist passed the same check. A trial synthesis with ``-nofsm`` on both of
the script's ``synth`` calls (not committed) keeps ``state[1:0]`` as in
the RTL, with 620 more cells (148,023 against 147,403) and 4 fewer
flip-flops. With the same cut, ABC's SAT sweep over every paired register
proves 17,163 of 19,320 register points and all 46 outputs of the cut
against 16,615 on the flow's netlist: 548 more, all in the scheduler and
what it drives (``sd_valid`` and the FIFO read pointers among them), and
none fewer. Of the rest, the next state of ``reg_ack``'s register cannot
be proved by name pairing, because synthesis merged the RTL's
``u_if.u_regs.read_pending`` into ``u_if.reg_in_flight[0]``, and 1,914
depend on other RTL registers without a partner. Sign-off's own rtl check
was not run on the trial netlist, so whether it then passes is not known.
Adopting the change needs a new synthesis and layout of both levels.

Top
---

The top runs again from its tree stage on the new partition views
(``make top-final THREADS=7``). Its tree stage reads core_clk -2.519 ns at
11 endpoints (functional-mode scan outputs, as on runs AK and AL) and hold
+0.038 ns; global routing reads core_clk -1.544 ns at 16 endpoints and
hold -0.145 ns. The detailed router ended with 967 violations after 3
hours 8 minutes (run AK: 956, which its ECO rounds cleared). The ECO
rounds then began. Each round's first reading, on the extraction of the
database before it, and the router's violations at its end::

  round  core_clk WNS  failing  hold     router violations
  1      -1.662        761      -0.280   233 (390 antenna nets)
  2      -1.055        170      -0.023   not finished

Round 2 was running when the session's runs ended. Rounds 3 to 15, the
final stage and the sign-off of the top have not run on this RTL.
