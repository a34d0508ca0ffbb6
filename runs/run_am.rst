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
