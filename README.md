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

The design is **not signed off**. The partition routes clean and its whole sign-off run ends SIGNOFF OPEN (run X: 27
checks pass; one hold endpoint 7 ps short, SRAM output load, 13 over-full clock buffers and four unbuffered scan
ports open). The run after it (run Y, SRAM output buffers and split clock buffers) ends SIGNOFF FAIL on two LVS shorts
not yet located. The top's last whole run ends SIGNOFF FAIL (run S), and the top is not yet routed on the new partition.
See "Status" below and `signoff/pending`.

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
| Partition setup, pclk (8.695 ns) | slack at least 0 | +0.031 ns after the tree; -0.338 ns on the global routes after their repair | run X |
| Partition hold | slack at least 0 | +0.098 ns after the tree (both corners loaded) | run X |
| Top setup, core_clk (8.695 ns) | slack at least 0 | +0.283 ns after the tree; -1.745 ns on the global routes, unrepaired (open) | run P |
| Top setup, pclk0-3 | slack at least 0 | -2.57 to -4.11 ns after the tree's hold repair (open) | run P |
| Partition global-route overflow | none | 0 (met) | runs U and X |
| Partition detailed route | no violation | 0 after eight iterations, route stage 52 min at 8 threads (met) | run X |
| Partition setup / hold, extracted, slow corner | slack at least 0 | +0.407 ns / +0.134 ns (met) | run X, final stage |
| Partition setup / hold, sign-off, all corners | slack at least 0 | setup +0.272 ns (slow, met); hold -0.007 ns at one endpoint, an SRAM input at the fast corner (open) | sign-off, run X |
| Partition slew / capacitance / fanout | Liberty limits | slew met; 6 SRAM outputs up to 91.8 fF against 64; 13 clock buffers at a fanout of 32 against 8 (open) | sign-off, run X |
| Partition DRC / LVS | clean | clean, both rule decks (density not checked) and LVS (met) | sign-off, run X |
| Partition power / static drop | | 43.4 mW; 0.080% over ideal supplies at its TopMetal1 pins | sign-off, run X |
| Partition antennas | none | none (met) | sign-off, run X |
| Top global-route overflow | none | 251,330, in a band across the middle bank rows (open) | run P |
| Top detailed route | no violation | 1,619,408 after the first pass, the only one (open) | run S |
| Top setup / hold, sign-off, all corners | slack at least 0 | setup -4.783 ns (7,967 endpoints, slow); hold -0.839 ns (320 endpoints, slow), -0.661 ns (1,016, fast); recovery -1.508 ns (open) | sign-off, run S (whole run, `-j 2`) |
| core_clk and pclk insertion / skew | 5.1 ns / 0.8 ns across the hierarchy | 6.12 to 8.48 ns / 2.36 ns flat, slow corner (open); rx_clk 1.76 to 4.89 ns / 0.825 ns against 4.6 / 0.6 (open) | runs R and S, `tests/flat/timing.py` |
| Strip outline | 5:1 | 8,866.08 x 1,772.82 um (5.0011:1) from the floorplan stage, partitions 1,467.36 x 1,712.34 um (8,883.84 x 1,776.60 um in run O) | runs T, U and X, `build/usrx_part/outline.rpt` |
| Channels | 30.24 to 40 um | 30.24 to 30.86 um, measured on the final layouts | runs O and S, `tests/flat/layout.sh` |
| Partition utilization | 52% at the floorplan | 51.45% over the rows at the floorplan (runs U and X); 60.86% on the final layout of run O and 59.99% on run T's (cells over core less SRAMs, fillers out) | runs O, T and X, `tests/flat/layout.sh` |
| Scan shift, every chain | passes | partition passes on its final database (185 s, run X), top on its final database (427 s, run S) | `tests/scan/run.sh` |
| No unknown control output after reset | passes | passes on both levels' final databases (partition: run X) | runs S and X, `tests/xprop/run.sh` |
| Flat timing, both modes, three corners | slack at least 0 | setup -4.783 ns (core_clk, slow), hold -0.839 ns (core_clk, slow) (open) | runs R and S, `tests/flat/timing.py` |
| IR drop, DRC, LVS | specification's limits | partition: 0.080% static drop over ideal supplies, DRC and LVS clean (run X); top: 1,438 shorts and 55,740 wire faults at the macros' edges, 798,145 rule-deck violations with the maximal deck not ended for want of memory (open) | runs S and X |

## Status

Done: the specification and interface (`doc/`), the Murphi models, the reference model and its cases, the full RTL
of both levels at CHIEN_WIDTH 6, the testbench with twelve runs (all passing, mutant and coverage bars met at both
levels), the constraints by mode, the flow from synthesis through detailed routing at both levels with our own clock
trunks at the top, the final and GDS stage scripts, and the project's own checks (scan shift simulation, four-state
reset simulation, flat timing, layout measurement), each seen to fail on a bad input. The RTL is frozen (see below).

Open, each listed in `signoff/pending`:
- The scan chains were stitched across stripes until run U (a sort order fault in `stitch_chains`), which made every
  hop run the height of the block and was the cause of both levels' congestion. With the fix the partition routes
  clean with the route stage's shared settings, antenna and hold repair included (runs/scan_order.rst). Its whole
  sign-off run (run X) leaves open one hold endpoint 7 ps short at the fast corner, six SRAM outputs over their
  64 fF limit, 13 clock buffers that the tree builder left at a fanout of 32, and four scan ports stitched after the
  ports were buffered.
- Run Y, the partition with a buffer at each SRAM output and the tree builder's over-full clock buffers split, clears
  the fanout misses and four of the six SRAM loads (two left at 70.0 and 67.8 fF), but its sign-off finds two shorts
  between nets that the router's check and both rule decks pass (runs/first_signoff.rst). The scan port buffers of
  the same commit were run through placement only.
- The top is far above its planned cell count (67,997 against 30,000 allowed), so the strip is 8.9 x 1.78 mm
  instead of the plan's 5.7 x 1.14 mm. The partition is within its count (47,216 against 51,000, run X).
- The top is not routed on the new partition. With the fixed chains its global route still overflows (127,125 at
  its route stage's adjustments, run U): about a thousand of its fenced cells are placed over the partitions and
  legalized into the edge gaps, and the partitions' interface pins crowd the region's edges. Two fixes of the
  first kind were tried and not kept (run V).
- The top's last whole sign-off run (run S, at `-j 2`, recorded) is on a layout with the old chains and run O's
  partition. It passes 21 checks and ends SIGNOFF FAIL on levels, with size, routing, antenna, drc, lvs, slack,
  clocks and electrical open: setup -4.783 ns, hold -0.839 ns and a recovery miss of -1.508 ns, 797,629 rule-deck
  violations from the unfinished route. The kit's maximal deck, which sign-off runs flat, outgrew the machine's
  memory (47 GB) in both attempts, so density and that deck's rules were not checked (runs/first_signoff.rst).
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
