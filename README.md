# Vignemale-USRX

Vignemale-USRX is the upstream receiver of an XG-PON1 OLT line card in IHP SG13G2 at 115 MHz. It takes eight
burst-mode SerDes lanes at 2.48832 Gb/s, finds and descrambles each ONU burst, corrects it with RS(248,232),
parses the XGTC burst and its XGEM frames, reassembles fragments in a 32 KB burst buffer and streams whole frames to
the packet processor on one 256-bit interface. DBRu reports leave on their own stream. Four hardened copies of one
two-port partition (`usrx_part`) sit in a row under the top (`usrx_top`), which holds the burst buffer, the
streamer, grant distribution, the register port and clock and reset control.

![The strip after placement: four partitions on the row, the top region between them with its eight banks around the spine](runs/usrx_top_place.png)

The picture is the top after placement in run Z, its own cells kept inside the top region for global placement, drawn
by `make top-picture` (flow/lib/picture.tcl).

The design is **not signed off** as a whole, and its layouts hold the RTL as it was before the partition's mends
below. Simulation at the ports found eleven partition defects (a stop acknowledged over a just-queued grant, pages
lost to an ABORT ahead of its LINK, `rx_rst_n` at its minimum length half done, the receive FIFO overflowing behind
a cut codeword, and seven more; doc/verification.rst, Directed runs). Each is mended in the RTL at commit 1421ce9
and has a directed run of the bench that failed before the mend and passes after it, except that the 16-word
receive FIFO still overflows when both ports of a pair pad at once or one streams (run cut_follow, a listed miss).
Run AJ, the new run of both levels on that RTL from an empty build folder (runs/run_aj.rst), has laid out the
partition (final stage: setup +0.440 ns, hold +0.198 ns at the slow corner; scan shift and four-state reset
simulations pass) and signed it off again: its whole sign-off run there ends SIGNOFF PASS (29 checks, recorded).
Its whole sign-off run was repeated on the same layout with the same figures. The top is routed through eleven of its twelve ECO rounds, the eleventh ending with no router or antenna violation, and is not yet signed off. Every other layout figure below is of runs AI and
Z2, on the RTL before the mends. On that RTL the partition was signed off: its whole sign-off run on run Z2's layout
ends
SIGNOFF PASS (29 checks; runs/run_z.rst), and `make -j2 signoff` from a clean checkout rebuilt it byte for byte
(same databases, final DEF and netlist) and its sign-off there ended SIGNOFF PASS again (runs AH and AI). The top's
last run (run AI, runs/run_ai.rst, picture runs/usrx_top_final.png) adds five ECO rounds to run AH's routed top that
rebuild the clock trunks and level the clock trees on the routed wires' own extraction. Flat timing across the
hierarchy puts core_clk and pclk at 4.29 to 5.00 ns at the registers at the slow corner, but the top's eight banks
take the clock at 3.39 to 3.51 ns, so these clocks' sinks span 1.612 ns against 0.8 (open). The top's whole sign-off
run ends SIGNOFF OPEN with 29 checks passing, setup, hold, antennas,
electrical limits, routing, LVS and DRC among them, and only size open (67,406 cells against 30,000). The
clean checkout's top stopped in its third ECO round, where OpenROAD's hold repair ended on an error (RSZ-3009).
See "Status" below and `signoff/pending`.

## Targets and results

Figures come from the runs named in the last column (runs/runs.rst). Placement figures have ideal clocks; tree-stage
figures have propagated clocks and placement parasitics, after setup and hold repair; global-route figures have
global-route parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Decode throughput, input saturated | at most 42 cycles a codeword | 42.00 (CHIEN_WIDTH 6) | bench `saturation`, commit f1df752 |
| Bench | every run passes | 12 of 12 at both levels | `signoff run --only bench,mutants`, commit 1421ce9 |
| Directed runs | every run passes | 22 of 23 (the twelve sign-off runs and ten directed runs); cut_follow fails, a listed miss | `tests/directed/run.sh`, commit 1421ce9 |
| Mutants caught (all / control) | 26 of 30, 14 of 20 | partition 26/30, 20/20; top 28/30, 18/20 (met; commit 1e8d2af: 28/30 and 20/20, 28/30 and 19/20) | `signoff run --only bench,mutants`, commits 1421ce9 and 1e8d2af |
| Coverage, lines / branches | 90% / 90% | partition 98.4% / 97.2%; top 98.4% / 97.0% | `signoff run --only coverage`, commit 1421ce9 |
| Partition cells | 34,000 planned x 1.5 | 50,745 logic cells, buffers and ties aside (met; run X, before the mends: 47,216) | `signoff run --only size` on the synthesized netlist, commit 1421ce9 |
| Top cells | 20,000 planned x 1.5 | 67,997, buffers and ties aside (missed) | sign-off, run S |
| Partition setup, pclk (8.695 ns) | slack at least 0 | +0.376 ns after the tree; +0.045 ns on the global routes after their repair (met) | run Z2 |
| Partition hold | slack at least 0 | +0.099 ns after the tree (both corners loaded); +0.05 ns at the fast corner after the ECO stage, on the flow's extraction (met) | run Z2 |
| Top setup, core_clk (8.695 ns) | slack at least 0 | -2.962 ns after the tree (10 endpoints, functional-mode scan_out from the partitions, whose clocks these sessions time as core_clk); -0.869 ns on the global routes after their repair (3 endpoints, scan_out only); -0.046 ns extracted at the final stage after the second ECO round (run AF, 1 endpoint); +0.073 ns after run AG's fourth to sixth rounds, at sign-off's slow-corner capacitance; +0.123 ns after run AI's clock rounds (its repair round's route left -0.040 ns at 2 endpoints, which its twelfth round mends) (met) | runs AE, AF, AG and AI |
| Top setup, pclk0-3, final stage | slack at least 0 | functional-mode scan_out laid along the edge gaps: pclk0 +2.837 ns, pclk1 +2.121, pclk2 +0.953, pclk3 +0.625 ns (met; run AF, through the top region's centre: pclk0 -0.242 ns, pclk3 -0.296 ns) | run AG |
| Top hold, final stage, slow corner | slack at least 0 | +0.067 ns on the routed partition's views (met; run AG: +0.120 ns); 2,061 hold cells from the tree stage, 717 from the route stage, 530, 37, 5 and 31 from the first four ECO rounds, 319 from the eleventh, 963 SerDes delay cells | runs AF, AG and AI |
| Partition global-route overflow | none | 0 (met) | runs U and X |
| Partition detailed route | no violation | 0, route stage about 45 min at 8 threads, ECO stage 0 (met) | run Z2 |
| Partition setup / hold, extracted, slow corner | slack at least 0 | +0.429 ns / +0.206 ns (met) | run Z2, final stage |
| Partition setup / hold, sign-off, all corners | slack at least 0 | setup +0.334 ns (slow), hold +0.030 ns (fast) (met) | sign-off, run Z2 |
| Partition slew / capacitance / fanout | Liberty limits | met (SRAM outputs each drive a dont_touch buffer at the pin) | sign-off, run Z2 |
| Partition DRC / LVS | clean | clean, both rule decks (density not checked) and LVS, with Via1 to Via4 cuts held 0.23 um apart (met) | sign-off, run Z2 |
| Partition power / static drop | | 43.28 mW; 0.081% over ideal supplies at its TopMetal1 pins | sign-off, run Z2 |
| Partition antennas | none | none (met) | sign-off, run Z2 |
| Top global-route overflow | none | 57 at the route stage, vertical on Metal4 and Metal5 near the top region's east edge, none in the south gap (run AE: 480, all in the south gap under u_part2's and u_part3's SerDes inputs; run Z: 35,703) (open) | run AF |
| Top detailed route | no violation | 48 after the router's sixteenth round (run AE: 36), none after each of the twelve ECO rounds (met; run AE4: 1 short) | runs AF, AG and AI |
| Top antennas | none | none on sign-off's check (met; run AF: 373 nets after the route stage's repair on the global routes); three rounds of repair on the detailed routes in the third ECO round (952 diodes), one more net in each of the fifth and sixth | sign-off, runs AG, AH and AI (whole) |
| Top antennas, strict reading of the GDS | no gate over 220 (sign-off's notes on closing; the kit's limit is 200) | none over 220, six gates at 200.1 to 202.8 (two cells in the partition, one in the top region) (met; run AG: 20 gates over 220, up to 276.3, at ten partition inputs driven across a channel) | runs AH and AI, `tests/layout/antenna_strict.sh` |
| Top slew / capacitance / fanout | Liberty and SDC limits | met at every corner in both modes (round 7 with diodes only: 16 diode pins at up to 3.122 ns against 2.507; run AF: 26 slew and 14 capacitance pins at the slow corner, one tree buffer at a fanout of 9) | sign-off, runs AG, AH and AI (whole) |
| Top setup / hold, sign-off, all corners | slack at least 0 | run AI's whole run: setup +0.123 ns (slow), hold +0.043 ns (fast), both modes (met; run AG's: +0.073 ns, +0.048 ns); run AF: setup -0.046 ns at 1 endpoint and -0.296 ns at functional-mode scan outputs; run AE2, whose stages timed the partitions on their tree stage's views: hold -0.165 ns at 30 partition outputs | sign-off, runs AI, AG, AF and AE2 (whole) |
| Top clocks, sign-off | specification's skew and slew bars | clock skew 0.625 ns, port skew 0.342 ns (reg_clk), clock slew 75.8 ps at worst (met; run AD: 415.7 ps at 8 pins) | sign-off, run AI (whole) |
| core_clk and pclk insertion / skew, every sink | 5.1 ns / 0.8 ns across the hierarchy | registers 4.29 to 5.00 ns (0.707 ns), the top's bank clock pins 3.386 to 3.509 ns, so 1.612 ns over all sinks, flat, slow corner (missed; the registers alone: 0.514 ns typical, 0.426 ns fast; run AH: registers 5.08 to 6.38 ns; runs R and S: 2.36 ns); rx_clk 1.33 to 3.93 ns / 0.498 ns against 4.6 / 0.6 (met at every corner) | runs AI and Z2, `tests/flat/timing.py` |
| Strip outline | 5:1 | 9,090.72 x 1,818.18 um (4.9999:1) from the floorplan stage, partitions 1,542.24 x 1,757.70 um, top region 2,740.32 um wide, derived from the mended partition's larger cell area (runs T to AI: 8,866.08 x 1,772.82 um, partitions 1,467.36 x 1,712.34 um; run O: 8,883.84 x 1,776.60 um) | runs AJ, T, U and X, `build/usrx_part/outline.rpt` |
| Channels | 30.24 to 40 um | 30.24 to 30.86 um, measured on the final layouts | runs O and S, `tests/flat/layout.sh` |
| Partition utilization | 52% at the floorplan | 51.45% over the rows at the floorplan (runs U and X); 60.86% on the final layout of run O and 59.99% on run T's (cells over core less SRAMs, fillers out) | runs O, T and X, `tests/flat/layout.sh` |
| Scan shift, every chain | passes | partition passes on its final database (128 s, run Z2); top passes on run AE1's (401 s; chain 19 of 89 reg_clk registers), AE2's (458 s), AE4's (353 s), AF's (304 s), AG's (345 s), AH's (392 s) and AI's (329 s) | `tests/scan/run.sh` |
| No unknown control output after reset | passes | passes on both levels' final databases (partition: run Z2; top: runs AE1, 88 s, AE2, 93 s, AE4, 74 s, AF, 71 s, AG, 86 s, AH, 87 s, and AI, 91 s) | runs AE, AE4, AF, AG, AH, AI and Z2, `tests/xprop/run.sh` |
| Flat timing, both modes, three corners | slack at least 0 | setup +0.123 ns (core_clk, slow), hold +0.043 ns (fast) (met; run AH: +0.073 ns, +0.048 ns; run AF: setup -0.046 ns at 1 endpoint; runs R and S: -4.783 ns) | runs AI and Z2, `tests/flat/timing.py` |
| Flat slew and capacitance, both modes, three corners | Liberty and SDC limits | no pin over (met; round 7's first layout, a diode on every channel input: 72 slew and 68 capacitance pins at the slow corner, worst -0.764 ns at `u_part1/feedthrough_buffer_218/A`) | runs AI, AH and Z2, `tests/flat/timing.py` |
| IR drop, DRC, LVS | specification's limits | partition: 0.081% static drop over ideal supplies, DRC and LVS clean (run Z2); top: ir passes (0.095% static drop; run AG: 0.080%), the main deck passes (no marker), LVS clean (met) | runs AI (whole run) and Z2 |

## Status

Done: the specification and interface (`doc/`), the Murphi models, the reference model and its cases, the full RTL
of both levels at CHIEN_WIDTH 6, the testbench with twelve runs (all passing, mutant and coverage bars met at both
levels), the constraints by mode, the flow from synthesis through detailed routing at both levels with our own clock
trunks at the top, the final and GDS stage scripts, and the project's own checks (scan shift simulation, four-state
reset simulation, flat timing, layout measurement), each seen to fail on a bad input. The partition's RTL changed
for the eleven defects above (see "RTL freeze").

Open, each listed in `signoff/pending`:
- The partition is signed off on run Z2's layout (SIGNOFF PASS, 29 checks; runs/run_z.rst). The way there: the scan
  chains had been stitched across stripes until run U (runs/scan_order.rst); run Y's two LVS shorts were Via1 cuts of
  different nets at the deck's minimum spacing, which the kit's extraction input rules merge, so the route stage keeps
  cuts 0.23 um apart; the SRAM outputs each drive a dont_touch buffer at the pin; and an ECO stage repairs hold once
  more on the routed wires' own extraction.
- The top is far above its planned cell count (67,997 against 30,000 allowed), so the strip is 8.9 x 1.78 mm
  instead of the plan's 5.7 x 1.14 mm. The partition is within its count.
- The top's own tree (runs AD and AE, runs/run_ad.rst and runs/run_ae.rst): core_clk's inferred clock gates have a
  tree of their own, and every gate's registers and the free registers are levelled by delay chains to the latest
  group; the register port's two gates stay on reg_clk (run AD had moved them, and the scan shift simulation found
  it). Far leaf sinks of a tree buffer are grouped within 300 um, each group on a buffer of its own, so each bank now
  has its own buffer at its pin; each stop gate drives its partition's pclk pin through a buffer. On run AE's
  extraction about 13,440 of the top's 13,930 core_clk registers reach their pins within 5.75 to 6.25 ns, every gate's
  group has its mean at 5.87 to 6.54 ns, and the banks run about 1 ns early. Sign-off's clocks check passes (clock
  skew 0.961 ns, port skew 0.348 ns, clock slew 76.6 ps). The tree stage levels on estimates from the placement;
  since run AI, ECO rounds 8 to 12 level the trees again on the routed wires (see below).
- The reset pins' bound counts from the port: with a `-reference_pin` start the bound had the tree's 6.7 ns in it
  (run AC's sign-off: setup -1.624 ns on those paths).
- The top routes clean (run AF): each partition's SerDes delay chains are laid out along the south gap in the order
  of their pins (963 delay cells hold the SerDes inputs, which count from rx_clk's west pin while rx_clk reaches the
  partitions 2 to 4 ns later; run AE stacked each lane's chains within 70 um, and its last router shorts lay there),
  and antennas are repaired on the global routes ahead of the one detailed route. Run AF still had 373 nets over the
  antenna ratio after detailed routing; run AG's ECO rounds repair them on the detailed routes (three rounds, 952
  diodes, in its third ECO round), and sign-off finds none.
- Run AG (runs/run_ag.rst) adds four ECO rounds to run AF's routed top. The third lays the partitions' pclk scan
  outputs from each partition's pin up its channel, along the north gap and down the west gap to the port's buffer
  (placement had put those buffers in the top region's centre, so each chain went there and back), runs
  repair_design with scan_en and test_mode free (the repair skips nets under a constant, which sign-off still
  judges), mends the slew and capacitance pins left on the extraction, splits the one tree buffer over the fanout
  limit, and repairs antennas on the detailed routes. The fourth mends two slow stages that the antenna reroutes
  had left on 70 failing setup paths, and runs no repair_design, which counts antenna diodes as fanout loads. The
  fifth routes 25 nets that the third round's edits had left without wires (the incremental global route leaves out
  a net that has neither wire nor guide when it begins; the ECO stage now makes such nets again inside it and fails
  if any is left), and the sixth mends the slew and antenna pins that those newly routed nets brought.
- The top's ECO stage repairs slew, capacitance, setup and hold on the routed top's own extraction, which the ECO and
  final stages read at sign-off's corner capacitance (1.12 pF at the slow corner, 0.88 pF at the fast one): at
  1 pF, run AE1's final stage met setup but for one endpoint where sign-off found 365 short by up to 0.508 ns. From
  the tree stage on, the top's stages time the partitions on the routed partition's views (run AE2, on views from
  the partition's tree stage, missed hold by 0.165 ns at 30 partition outputs in sign-off), and a second ECO round
  repairs what the first round's own detailed route moved (run AE4: hold met at every corner). The nets that an ECO
  round changes carry no extraction while it repairs, so setup can still move by 0.2 ns after its route (run AE4:
  one endpoint at -0.104 ns).
- The top's sign-off leaves out the kit's extra rules (see "Not checked"); its main deck, run in tiles, finds no
  marker on run AG's GDS (runs AF, AE4 and AE2: none, run AD: 3, run AC: 62).
- `make signoff` from a clean checkout (commit 8afebd5, six threads) rebuilt the top from its floorplan to GDS; the
  partition's sign-off there ends SIGNOFF PASS, and the top's gate-level simulation failed every seed-3 test at the
  first clock edge. A partition's reset combines rst_n with a soft reset from a top register, which a random start
  state can set, so rst_n's one fall before the clocks start gave the partition's synchronizer no edge. The bench
  now lets every reset fall twice before the clocks start; sign-off's gatesim then passes 24 of 24 on that netlist,
  and the partition's whole sign-off run with the new bench ends SIGNOFF PASS again (runs/run_af.rst).
- Run AH (runs/run_ah.rst) read the partitions' channel nets flat. The strict antenna reading found 20 gates over
  220 on run AG's GDS, at ten partition inputs that the neighbouring partition drives straight across a channel, where
  the route stage puts no diode on a net under 40 um and the partitions' own wires count too. Flat timing, which now
  reads slew and capacitance limits, found the receiving partitions' inputs loading the sending partitions' port
  buffers (`sg13g2_buf_1`, sized for 0.010 pF) with up to 0.43 pF of their own wire: 72 slew and 68 capacitance pins
  over their limits at the slow corner, hidden from each level's sign-off by the driver and load that its own
  constraints assume. A seventh ECO round puts an `sg13g2_buf_8` beside each of the 86 such inputs whose slew exceeds
  1.0 ns on the extraction and a diode beside the other 504.
- Run AI (runs/run_ai.rst) levels the top's clock trees on the routed wires. On run AH's extraction the trunks'
  600 um stages spent most of their time in the buffers themselves, the tree stage's delay chains (61 buffers,
  2.1 ns on one branch) had been set on placement estimates that the routed trunk missed by about 0.8 ns, and a few
  clock-gate groups lay 0.4 ns behind the rest. Five ECO rounds take the chains and every second trunk buffer out,
  give each stop gate's branch a buffer at its foot, move every group of registers (the free registers, each clock
  gate's, each partition) by delay buffers until the middles of their ranges meet on the round's own extraction,
  repair hold, setup and limits, and mend the two slow stages that the repair round's route left on failing setup
  paths.
- The top's last whole sign-off run is on run AI's layout (at `-j 6`, recorded): SIGNOFF OPEN, 29 checks pass, and
  only size stays open.
- `make -j2 signoff THREADS=8` from a fresh clone with an empty build folder (commit d90b533, runs AH and AI) rebuilt
  the partition byte for byte as run Z2, and its sign-off there ends SIGNOFF PASS (the lock was not compared, since
  the clone does not sit beside the locked limits). The top's floorplan, placement, tree, route and first two ECO
  rounds ran; the third stopped in OpenROAD's hold repair (RSZ-3009: insert_buffer failed on the driver
  `u_bbuf.u_msgq3.head_data[8]$_DFF_P_/Q` with no loads given). Its placement differs from run AF's, on which the
  main build's rounds ran, and the cause is not found yet.
- Flat timing across the hierarchy (run AI with the partition's run Z2): setup and hold meet at every corner in
  both modes (core_clk setup +0.123 ns at the slow corner, hold +0.043 ns at the fast one), no pin is over its slew
  or capacitance limit, core_clk and pclk reach their registers at 4.29 to 5.00 ns with 0.707 ns of skew at the
  slow corner (run AH: 5.08 to 6.38 ns, 1.302 ns), and rx_clk meets its targets. The insertion and skew targets
  cover every sink of a clock, and the check now holds SRAM clock pins to them as well as registers. The top's
  banks take core_clk at 3.386 to 3.509 ns on run AI's layout, so core_clk and pclk span 1.612 ns at the slow
  corner and the check fails there. Run AI's run of the check listed those pins without judging them, and the
  check has not been run again on that layout.

The hand-off (`make handoff`) gives each level's SPEF at every corner and a constraints file per mode and corner
that sources nothing. Its SPEF and SDC rules ran on a rebuild of the partition on the RTL before the mends, whose
final stage read run Z2's slack (+0.429 ns setup, +0.206 ns hold). There the three SPEF files equalled sign-off's
own parasitics byte for byte but for the date line, and the six SDC files gave every port the same slack as
`flow/sdc/usrx_part.sdc` to 0.1 ps. The top's hand-off has not been built on a final layout; its SDC writer ran
only on a placed top, in func mode at the slow corner.

Not checked: the kit's density rules, at either level, since the flow adds no metal fill; and at the top the kit's
extra rules, which its sign-off configuration leaves out (`decks.extra_rules = false`, as sign-off does at a release
over 10,000 cells), since run flat over the strip they outgrew the machine's 47 GB in both attempts (run S). Sign-off's
antenna check does not check the partitions' inputs at the top, whose abstract gives no gate area (its own note); the
strict antenna reading (`tests/layout/antenna_strict.sh`, part of `make signoff`) reads them on the top's GDS.

## RTL freeze

The RTL is frozen as of commit 1421ce9. Until then it had been frozen at commit 16c345c, and the partition's files
changed only to mend the eleven defects that the directed runs show, one commit each (the scheduler, the receive
FIFO and front ends, and the parser). The receive FIFO grew from 8 to 16 words, which leaves the partition 255
cells under its ceiling, so a FIFO of 32 words, which would cover both ports of a pair padding at once, does not
fit. A later change to `rtl/` needs a reason from a report, a review or a failing test, named in its commit.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, wrappers of SRAMs, clock gates and synchronizers), `part/` (partition), `top/` |
| `tb/` | the self-checking top-level testbench |
| `model/` | Python reference model and the case generator (`python3 -m model.gen_cases`) |
| `tests/` | generated cases (`tests/cases/`), the bench's directed runs (`tests/directed/`), unit benches (`tests/unit/`), the scan shift, four-state reset and flat timing checks (`tests/scan/`, `tests/xprop/`, `tests/flat/`), the via cut spacing check (`tests/layout/`), the CI script (`tests/ci.sh`) |
| `murphi/` | Murphi models of the reassembly protocol and the parser's context swap (`make model`) |
| `flow/` | synthesis and place-and-route scripts per stage and block, constraints by mode (`flow/sdc/`) |
| `signoff/` | sign-off configurations; the `*.limits.toml` files are the specification's locked limits |
| `designs/` | design descriptions read by sign-off |
| `doc/` | specification, interface, integration notes, design review, verification plan |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed tools of the machine: Yosys (with `read_slang`), OpenROAD, Verilator, Icarus
Verilog, KLayout, Rumur (`make model` only), Python 3, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME` (platform files read in place) and `signoff`, the sign-off command, which judges every level.

## Commands

| Command | What it does |
|---|---|
| `tests/ci.sh` | the CI checks (called by `.ci/run`): model self-tests, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the directed runs, the partition through placement with its floorplan check, `signoff run --early` on both levels |
| `make -j2 signoff THREADS=8` | both levels from synthesis to GDS, `signoff run --record` on each, then flat timing, the layout measurement, the via cut spacing, the strict antenna reading, the scan shift and the four-state reset simulations on the final layouts; each check leaves its exit status in `build/checks/`, the target fails if any check failed, and under `-j2` the partition's checks run beside the top's stages |
| `make handoff` | the views of both levels in `build/handoff/`, listed in its README.txt: GDS, LEF, netlists, and for each corner Liberty, SPEF (the final stage's extraction with its capacitance unit at 1.12, 1 and 0.88 pF, as sign-off reads it) and SDC per mode with the port delays as numbers, and the flat exceptions per mode (doc/integration.rst, Views) |
| `make part-cts`, `part-route`, `part-eco`, `part-final`, `top-cts`, `top-route`, `top-eco`, `top-final` | each level through the clock tree, routing, the ECO stage (hold on the routed wires' extraction; at the top also slew, capacitance and setup, without antenna repair), or to its database and GDS |
| `make part-final-views` | the routed partition's abstract and Liberty views, one session a corner, for the top's sign-off and the hand-off |
| `make part-picture`, `top-picture`, `part-final-picture`, `top-final-picture` | layout pictures of each level, placed or routed |
| `tests/directed/run.sh [RUN...]` | the bench's runs beyond sign-off's twelve (`tests/directed/runs.txt`, where a listed miss carries its reason), or the runs named; fails on a failed run and on a listed miss that passes |
| `tests/scan/run.sh LEVEL ODB`, `tests/xprop/run.sh LEVEL ODB` | scan shift and four-state reset simulations of a level's database |
| `tests/flat/timing.py TOP PART`, `tests/flat/layout.sh TOP_ODB PART_ODB` | flat timing from sign-off's outputs of both levels, and the layout measurement; `tests/flat/timing.py --sessions DIR` judges saved session results again, such as the cases in `tests/cases/flat_timing/` (`banks_early` must fail, `banks_level` pass, both with `--modes func --corners slow`) |
| `tests/layout/cut_spacing.py GDS...` | router via cuts closer than the route stage's 0.23 um (the kit's extraction merges cuts at 0.22 um) |
| `tests/layout/antenna_strict.sh GDS TOPCELL OUTDIR`, `tests/layout/antenna_selftest.sh OUTDIR` | the strict antenna reading of a layout (the kit's deck, with diffusion counted only through the layers made so far; fails on a ratio over 220), and its self-test on five small layouts |
| `make ci-place` | the partition through global placement, and the floorplan check |
| `make part-place`, `make top-place` | each level through placement |
| `make model` | the Murphi models (outside CI) |
| `python3 -m model.gen_cases` | regenerates `tests/cases/` |
