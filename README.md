# Vignemale-USRX

Vignemale-USRX is the upstream receiver of an XG-PON1 OLT line card in IHP SG13G2 at 115 MHz. It takes eight
burst-mode SerDes lanes at 2.48832 Gb/s, finds and descrambles each ONU burst, corrects it with RS(248,232),
parses the XGTC burst and its XGEM frames, reassembles fragments in a 32 KB burst buffer and streams whole frames to
the packet processor on one 256-bit interface. DBRu reports leave on their own stream. Four hardened copies of one
two-port partition (`usrx_part`) sit in a row under the top (`usrx_top`), which holds the burst buffer, the
streamer, grant distribution, the register port and clock and reset control.

![The strip after placement: four partitions on the row, the top region between them with its eight banks around the spine](runs/usrx_top_place.png)

The picture is the top after placement in run P, its own cells fenced into the top region, drawn by
`make top-picture` (flow/lib/picture.tcl).

The design is **not signed off**. The partition's whole sign-off run ends SIGNOFF OPEN (run T: 22 checks pass, seven
open) and the top's SIGNOFF FAIL (run S), and neither level routes clean. See "Status" below and `signoff/pending`.

## Targets and results

Figures come from the runs named in the last column (runs/runs.rst). Placement figures have ideal clocks; tree-stage
figures have propagated clocks and placement parasitics, after setup and hold repair; global-route figures have
global-route parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Decode throughput, input saturated | at most 42 cycles a codeword | 42.00 (CHIEN_WIDTH 6) | bench `saturation`, commit f1df752 |
| Bench | every run passes | 12 of 12 at both levels | `signoff run --only bench,mutants`, commit f1df752 |
| Mutants caught (all / control) | 26 of 30, 14 of 20 | partition 28/30, 18/20; top 27/30, 18/20 | same runs |
| Coverage, lines / branches | 90% / 90% | partition 98.2% / 97.1%; top 98.3% / 96.9% | `signoff run --only coverage`, commit 50c1537 |
| Partition cells | 34,000 planned x 1.5 | 47,216 logic cells, buffers and ties aside (met) | sign-off, run T |
| Top cells | 20,000 planned x 1.5 | 67,997, buffers and ties aside (missed) | sign-off, run S |
| Partition setup, pclk (8.695 ns) | slack at least 0 | +0.463 ns after the tree; -0.945 ns on the global routes after their repair (open) | run O |
| Partition hold | slack at least 0 | +0.050 ns after the tree (both corners loaded) | run O |
| Top setup, core_clk (8.695 ns) | slack at least 0 | +0.283 ns after the tree; -1.745 ns on the global routes, unrepaired (open) | run P |
| Top setup, pclk0-3 | slack at least 0 | -2.57 to -4.11 ns after the tree's hold repair (open) | run P |
| Partition global-route overflow | none | 5,961 after ten rounds (open) | run T |
| Partition detailed route | no violation | 314,825 after the first pass and one repair round; GDS streamed (open) | run T |
| Partition setup / hold, extracted, slow corner | slack at least 0 | -2.761 ns (3,118 endpoints) / -0.020 ns (open) | run T, final stage |
| Partition setup / hold, sign-off, all corners | slack at least 0 | setup -3.641 ns (3,787 endpoints, slow); hold -0.179 ns (264 endpoints, fast) (open) | sign-off, run T |
| Partition DRC / LVS | clean | 101,563 rule-deck violations; 1,313 shorts (open) | sign-off, run T |
| Partition power / static drop | | 49.2 mW; 0.098% over ideal supplies at its TopMetal1 pins | sign-off, run T |
| Partition antennas | none | 2,184 nets over the ratio (open) | sign-off, run T |
| Top global-route overflow | none | 251,330, in a band across the middle bank rows (open) | run P |
| Top detailed route | no violation | 1,619,408 after the first pass, the only one (open) | run S |
| Top setup / hold, sign-off, all corners | slack at least 0 | setup -4.783 ns (7,967 endpoints, slow); hold -0.839 ns (320 endpoints, slow), -0.661 ns (1,016, fast); recovery -1.508 ns (open) | sign-off, run S (whole run, `-j 2`) |
| core_clk and pclk insertion / skew | 5.1 ns / 0.8 ns across the hierarchy | 6.12 to 8.48 ns / 2.36 ns flat, slow corner (open); rx_clk 1.76 to 4.89 ns / 0.825 ns against 4.6 / 0.6 (open) | runs R and S, `tests/flat/timing.py` |
| Strip outline | 5:1 | 8,883.84 x 1,776.60 um (5.0005:1) from the floorplan stage | run O, `build/usrx_part/outline.rpt` |
| Channels | 30.24 to 40 um | 30.24 to 30.86 um, measured on the final layouts | runs O and S, `tests/flat/layout.sh` |
| Partition utilization | 52% at the floorplan | 51.62% at the floorplan; 60.86% on the final layout of run O and 59.99% on run T's (cells over core less SRAMs, fillers out) | runs O and T, `tests/flat/layout.sh` |
| Scan shift, every chain | passes | partition passes on its final database (252 s, run O; 163 s, run T), top on its final database (427 s, run S) | `tests/scan/run.sh` |
| No unknown control output after reset | passes | passes on both levels' final databases (partition: runs O and T) | runs O, S and T, `tests/xprop/run.sh` |
| Flat timing, both modes, three corners | slack at least 0 | setup -4.783 ns (core_clk, slow), hold -0.839 ns (core_clk, slow) (open) | runs R and S, `tests/flat/timing.py` |
| IR drop, DRC, LVS | specification's limits | partition: 0.098% static drop over ideal supplies, 101,563 rule-deck violations, 1,313 shorts (run T); top: 1,438 shorts and 55,740 wire faults at the macros' edges, 798,145 rule-deck violations with the maximal deck not ended for want of memory (open) | runs R and S |

## Status

Done: the specification and interface (`doc/`), the Murphi models, the reference model and its cases, the full RTL
of both levels at CHIEN_WIDTH 6, the testbench with twelve runs (all passing, mutant and coverage bars met at both
levels), the constraints by mode, the flow from synthesis through detailed routing at both levels with our own clock
trunks at the top, the final and GDS stage scripts, and the project's own checks (scan shift simulation, four-state
reset simulation, flat timing, layout measurement), each seen to fail on a bad input. The RTL is frozen (see below).

Open, each listed in `signoff/pending`:
- The top is far above its planned cell count (67,997 against 30,000 allowed), so the strip is 8.9 x 1.78 mm
  instead of the plan's 5.7 x 1.14 mm. The partition is within its count (47,216 against 51,000, run T).
- Neither level routes clean. The partition's detailed route stopped after its first pass and one repair round
  (314,825 router violations, run T); sign-off reads 101,563 rule-deck violations and 1,313 shorts on it.
  The top stopped after its first pass with 1,619,408 (run S); its region overflows in a band across its two middle
  bank rows, which only the spine crosses. Both need less logic or a different arrangement than the plan's
  (runs/floorplan_for_routing.rst, runs/first_signoff.rst).
- The incremental global route of the router stalls among congested nets, so the route stage skips hold and antenna
  repair on the global routes of the partition and every repair at the top: antenna, slew and capacitance misses at
  both levels follow (runs R and S).
- Timing: partition setup -3.641 ns and hold -0.179 ns at sign-off (run T); top setup -4.783 ns, hold -0.839 ns and
  a recovery miss of -1.508 ns on the core reset's distribution stage (run S). Clock skew at the top's ports is
  0.873 ns against 0.5.
- The rtl check failed on the partition's routed layout of run O (604 registers), whose synthesis had inferred
  arrays as memories and renumbered their bits. Synthesis now maps arrays to registers first, and the rtl check
  passes on the partition routed from that netlist (run T) and on the top placed from it; the top's routed layout
  (run S) is not yet rebuilt (runs/register_names.rst).
- The top's whole sign-off run (run S, at `-j 2`, recorded) passes 21 checks and ends SIGNOFF FAIL on levels, since
  the partition has no passing run, with size, routing, antenna, drc, lvs, slack, clocks and electrical open. Its
  main rule deck finds 797,629 violations from the unfinished route; the kit's maximal deck, which sign-off runs
  flat, outgrew the machine's memory (47 GB) in both attempts, so density and that deck's rules were not checked
  (runs/first_signoff.rst).
- The top's routed layout (run S) holds run O's partition, synthesized and placed before the changes of run T; the
  partition's own layout of record is run T's, from the committed flow.

## RTL freeze

The RTL is frozen as of commit 16c345c, the last change to `rtl/`. None of the runs of this pass
called for an RTL change, since the routing misses lie in the floorplan. A later change to `rtl/` needs a reason from a
report, a review or a failing test, named in its commit.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, wrappers of SRAMs, clock gates and synchronizers), `part/` (partition), `top/` |
| `tb/` | the self-checking top-level testbench |
| `model/` | Python reference model and the case generator (`python3 -m model.gen_cases`) |
| `tests/` | generated cases (`tests/cases/`), unit benches (`tests/unit/`), the scan shift, four-state reset and flat timing checks (`tests/scan/`, `tests/xprop/`, `tests/flat/`), the CI script (`tests/ci.sh`) |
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
| `make signoff` | both levels from synthesis to GDS, `signoff run --record` on each, then flat timing, the layout measurement, the scan shift and the four-state reset simulations on the final layouts |
| `make handoff` | gathers GDS, LEF, Liberty per corner, netlist, parasitics and constraints of both levels in `build/handoff/` |
| `make part-cts`, `part-route`, `part-final`, `top-cts`, `top-route`, `top-final` | each level through the clock tree, routing, or to its database and GDS |
| `make part-final-views` | the routed partition's abstract and Liberty views, one session a corner, for the top's sign-off and the hand-off |
| `make part-picture`, `top-picture`, `part-final-picture`, `top-final-picture` | layout pictures of each level, placed or routed |
| `tests/scan/run.sh LEVEL ODB`, `tests/xprop/run.sh LEVEL ODB` | scan shift and four-state reset simulations of a level's database |
| `tests/flat/timing.py TOP PART`, `tests/flat/layout.sh TOP_ODB PART_ODB` | flat timing from sign-off's outputs of both levels, and the layout measurement |
| `make ci-place` | the partition through global placement, and the floorplan check |
| `make part-place`, `make top-place` | each level through placement |
| `make model` | the Murphi models (outside CI) |
| `python3 -m model.gen_cases` | regenerates `tests/cases/` |
