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

The design is **not signed off** as a whole. The partition is: its whole sign-off run on run Z2's layout ends
SIGNOFF PASS (29 checks; runs/run_z.rst). The top routes to 321 router violations (run AC, runs/run_ac.rst,
picture runs/usrx_top_final.png), but its own tree's skew leaves setup and hold misses and it has had no whole
sign-off run on the new partition; its last whole run is run S's. See "Status" below and `signoff/pending`.

## Targets and results

Figures come from the runs named in the last column (runs/runs.rst). Placement figures have ideal clocks; tree-stage
figures have propagated clocks and placement parasitics, after setup and hold repair; global-route figures have
global-route parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Decode throughput, input saturated | at most 42 cycles a codeword | 42.00 (CHIEN_WIDTH 6) | bench `saturation`, commit f1df752 |
| Bench | every run passes | 12 of 12 at both levels | `signoff run --only bench,mutants`, commit 1e8d2af; sign-off, run X |
| Mutants caught (all / control) | 26 of 30, 14 of 20 | partition 28/30, 20/20; top 28/30, 19/20 | same runs |
| Coverage, lines / branches | 90% / 90% | partition 98.4% / 97.3%; top 98.4% / 97.0% | `signoff run --only coverage`, commit 1e8d2af |
| Partition cells | 34,000 planned x 1.5 | 47,216 logic cells, buffers and ties aside (met) | sign-off, run X |
| Top cells | 20,000 planned x 1.5 | 67,997, buffers and ties aside (missed) | sign-off, run S |
| Partition setup, pclk (8.695 ns) | slack at least 0 | +0.376 ns after the tree; +0.045 ns on the global routes after their repair (met) | run Z2 |
| Partition hold | slack at least 0 | +0.099 ns after the tree (both corners loaded); +0.05 ns at the fast corner after the ECO stage, on the flow's extraction (met) | run Z2 |
| Top setup, core_clk (8.695 ns) | slack at least 0 | -2.964 ns after the tree (10 endpoints, functional-mode scan_out from the partitions, whose clocks these sessions time as core_clk); -0.691 ns on the global routes after their repair (3 endpoints); -0.762 ns extracted, final stage (72 endpoints, the top's own tree skew) (open) | run AC |
| Top setup, pclk0-3, final stage | slack at least 0 | pclk0 -0.357 ns, pclk3 -0.442 ns (one scan_out each), pclk1 and pclk2 met (open) | run AC |
| Top hold, final stage, slow corner | slack at least 0 | -0.511 ns (core_clk) (open); 4,395 hold cells and 1,007 SerDes delay cells from the tree stage | run AC |
| Partition global-route overflow | none | 0 (met) | runs U and X |
| Partition detailed route | no violation | 0, route stage about 45 min at 8 threads, ECO stage 0 (met) | run Z2 |
| Partition setup / hold, extracted, slow corner | slack at least 0 | +0.429 ns / +0.206 ns (met) | run Z2, final stage |
| Partition setup / hold, sign-off, all corners | slack at least 0 | setup +0.334 ns (slow), hold +0.030 ns (fast) (met) | sign-off, run Z2 |
| Partition slew / capacitance / fanout | Liberty limits | met (SRAM outputs each drive a dont_touch buffer at the pin) | sign-off, run Z2 |
| Partition DRC / LVS | clean | clean, both rule decks (density not checked) and LVS, with Via1 to Via4 cuts held 0.23 um apart (met) | sign-off, run Z2 |
| Partition power / static drop | | 43.28 mW; 0.081% over ideal supplies at its TopMetal1 pins | sign-off, run Z2 |
| Partition antennas | none | none (met) | sign-off, run Z2 |
| Top global-route overflow | none | 551 at the route stage, at its own adjustments (35,703 in run Z), in the south gap under u_part3's SerDes inputs (open) | run AC |
| Top detailed route | no violation | 321 after the router's sixteenth round (164,907 after its first; run Z: 81,816 after its fourth), in the channel between u_part0 and u_part1 and the south gap under u_part3 (open) | run AC |
| Top setup / hold, sign-off, all corners | slack at least 0 | setup -1.624 ns (758 endpoints, slow: the reset pins' bounded paths across the strip and core_clk paths within the top's tree); hold -0.594 ns (slow), -0.244 ns (fast, 107 endpoints); recovery -0.743 ns (open) | sign-off `--only` run on run AC's layout (no rule decks); run S's whole run: setup -4.783 ns |
| core_clk and pclk insertion / skew | 5.1 ns / 0.8 ns across the hierarchy | 6.12 to 8.48 ns / 2.36 ns flat, slow corner (open); rx_clk 1.76 to 4.89 ns / 0.825 ns against 4.6 / 0.6 (open) | runs R and S, `tests/flat/timing.py` |
| Strip outline | 5:1 | 8,866.08 x 1,772.82 um (5.0011:1) from the floorplan stage, partitions 1,467.36 x 1,712.34 um (8,883.84 x 1,776.60 um in run O) | runs T, U and X, `build/usrx_part/outline.rpt` |
| Channels | 30.24 to 40 um | 30.24 to 30.86 um, measured on the final layouts | runs O and S, `tests/flat/layout.sh` |
| Partition utilization | 52% at the floorplan | 51.45% over the rows at the floorplan (runs U and X); 60.86% on the final layout of run O and 59.99% on run T's (cells over core less SRAMs, fillers out) | runs O, T and X, `tests/flat/layout.sh` |
| Scan shift, every chain | passes | partition passes on its final database (128 s, run Z2), top on its final database with run Z2's partition (255 s, run AC) | `tests/scan/run.sh` |
| No unknown control output after reset | passes | passes on both levels' final databases (partition: run Z2; top: run AC, 70 s) | runs AC and Z2, `tests/xprop/run.sh` |
| Flat timing, both modes, three corners | slack at least 0 | setup -4.783 ns (core_clk, slow), hold -0.839 ns (core_clk, slow) (open) | runs R and S, `tests/flat/timing.py` |
| IR drop, DRC, LVS | specification's limits | partition: 0.081% static drop over ideal supplies, DRC and LVS clean (run Z2); top: 0.115% static drop over ideal supplies and 15 LVS shorts at the router's remaining faults (run AC, `--only` run); the top's rule decks not run on run AC (run S: 798,145 violations, maximal deck not ended for want of memory) (open) | runs AC, S and Z2 |

## Status

Done: the specification and interface (`doc/`), the Murphi models, the reference model and its cases, the full RTL
of both levels at CHIEN_WIDTH 6, the testbench with twelve runs (all passing, mutant and coverage bars met at both
levels), the constraints by mode, the flow from synthesis through detailed routing at both levels with our own clock
trunks at the top, the final and GDS stage scripts, and the project's own checks (scan shift simulation, four-state
reset simulation, flat timing, layout measurement), each seen to fail on a bad input. The RTL is frozen (see below).

Open, each listed in `signoff/pending`:
- The partition is signed off on run Z2's layout (SIGNOFF PASS, 29 checks; runs/run_z.rst). The way there: the scan
  chains had been stitched across stripes until run U (runs/scan_order.rst); run Y's two LVS shorts were Via1 cuts of
  different nets at the deck's minimum spacing, which the kit's extraction input rules merge, so the route stage keeps
  cuts 0.23 um apart; the SRAM outputs each drive a dont_touch buffer at the pin; and an ECO stage repairs hold once
  more on the routed wires' own extraction.
- The top is far above its planned cell count (67,997 against 30,000 allowed), so the strip is 8.9 x 1.78 mm
  instead of the plan's 5.7 x 1.14 mm. The partition is within its count.
- The top's tree is balanced to the partitions (means 6.35 and 6.36 ns after the tree, run AC), once the flow's
  two-corner sessions time the partition clocks right: with the slow and fast corners loaded together, OpenSTA gave
  each generated pclk the fast corner's latency for setup and the slow one's for hold, which had made run Z's pclk
  setup misses and most of its 11,643 hold cells (runs/run_ac.rst). Within the top's own tree the registers behind
  its 225 inferred clock gates arrive up to 1.25 ns after the ungated ones (run AB), and on the extraction the tree
  reaches the top's registers at 5.86 to 7.97 ns; the final stage's worst core_clk path launches at 7.40 ns and
  captures at 5.51 ns. core_clk's insertion (about 6.4 ns) is above the 5.1 ns target.
- The top does not yet route clean. Nets whose pins lie on both sides of a partition now get repeaters along an
  edge gap (the abstract leaves no capacity over a partition), which took the route stage's global overflow from
  35,703 to 551, and the detailed router to 321 violations after sixteen rounds, in the channel between u_part0 and
  u_part1 and in the south gap under u_part3's SerDes inputs (run AC). Its GDS holds one via cut pair under
  0.23 um, the router's one cut-spacing fault. The final stage finds 601 nets over the antenna ratio, with no
  antenna repair at the top.
- Run AC's layout had a sign-off run of every check but the rule decks and the function checks (`--only`, not
  recorded; runs/run_ac.rst): 13 pass with equiv and lvs's own run, and size, routing, antenna, slack (setup -1.624 ns
  on the reset pins' paths and the top's own tree, hold -0.594 ns), clocks, electrical and lvs (15 shorts at the
  router's faults) stay open; levels now passes. The rule decks were not run on it.
- The top's last whole sign-off run (run S, at `-j 2`, 4 h 28 min, recorded) is on a layout with the old chains and
  run O's partition: SIGNOFF FAIL, 21 checks passing (runs/first_signoff.rst). The kit's maximal deck, which sign-off
  runs flat, outgrew the machine's memory (47 GB) in both attempts, so density and that deck's rules were not
  checked at the top.
- Flat timing across the hierarchy and the clock insertion and skew targets are measured on runs R and S only.

Not checked: the kit's density rules, at either level, since the flow adds no metal fill.

## RTL freeze

The RTL is frozen as of commit 16c345c, the last change to `rtl/`. None of the runs of this pass
called for an RTL change: the routing misses came from the flow's scan order and the top's floorplan. A later change to `rtl/` needs a reason from a
report, a review or a failing test, named in its commit.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, wrappers of SRAMs, clock gates and synchronizers), `part/` (partition), `top/` |
| `tb/` | the self-checking top-level testbench |
| `model/` | Python reference model and the case generator (`python3 -m model.gen_cases`) |
| `tests/` | generated cases (`tests/cases/`), unit benches (`tests/unit/`), the scan shift, four-state reset and flat timing checks (`tests/scan/`, `tests/xprop/`, `tests/flat/`), the via cut spacing check (`tests/layout/`), the CI script (`tests/ci.sh`) |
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
| `tests/ci.sh` | the CI checks (called by `.ci/run`): model self-tests, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the partition through placement with its floorplan check, `signoff run --early` on both levels |
| `make signoff` | both levels from synthesis to GDS, `signoff run --record` on each, then flat timing, the layout measurement, the via cut spacing, the scan shift and the four-state reset simulations on the final layouts |
| `make handoff` | gathers GDS, LEF, Liberty per corner, netlist, parasitics and constraints of both levels in `build/handoff/` |
| `make part-cts`, `part-route`, `part-eco`, `part-final`, `top-cts`, `top-route`, `top-eco`, `top-final` | each level through the clock tree, routing, the ECO stage (hold on the routed wires' extraction; the top passes its database through), or to its database and GDS |
| `make part-final-views` | the routed partition's abstract and Liberty views, one session a corner, for the top's sign-off and the hand-off |
| `make part-picture`, `top-picture`, `part-final-picture`, `top-final-picture` | layout pictures of each level, placed or routed |
| `tests/scan/run.sh LEVEL ODB`, `tests/xprop/run.sh LEVEL ODB` | scan shift and four-state reset simulations of a level's database |
| `tests/flat/timing.py TOP PART`, `tests/flat/layout.sh TOP_ODB PART_ODB` | flat timing from sign-off's outputs of both levels, and the layout measurement |
| `tests/layout/cut_spacing.py GDS...` | router via cuts closer than the route stage's 0.23 um (the kit's extraction merges cuts at 0.22 um) |
| `make ci-place` | the partition through global placement, and the floorplan check |
| `make part-place`, `make top-place` | each level through placement |
| `make model` | the Murphi models (outside CI) |
| `python3 -m model.gen_cases` | regenerates `tests/cases/` |
