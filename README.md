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

The design is **not signed off**. Neither level is routed yet, so no whole sign-off run exists. See "Status" below
and `signoff/pending`.

## Targets and results

Figures come from the runs named in the last column (runs/runs.rst). Placement figures have ideal clocks; tree-stage
figures have propagated clocks and placement parasitics, after setup and hold repair.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Decode throughput, input saturated | at most 42 cycles a codeword | 42.00 (CHIEN_WIDTH 6) | bench `saturation`, commit f1df752 |
| Bench | every run passes | 12 of 12 at both levels | `signoff run --only bench,mutants`, commit f1df752 |
| Mutants caught (all / control) | 26 of 30, 14 of 20 | partition 28/30, 18/20; top 27/30, 18/20 | same runs |
| Coverage, lines / branches | 90% / 90% | partition 98.2% / 97.1%; top 98.3% / 96.9% | `signoff run --only coverage`, commit 50c1537 |
| Partition cells | 34,000 planned x 1.5 | about 55,200 (missed) | run J |
| Top cells | 20,000 planned x 1.5 | about 68,000 (missed) | run K |
| Partition setup, pclk (8.695 ns) | slack at least 0 | +0.470 ns after the tree; -3.101 ns on the global routes, -1.393 ns after their repair (open) | run M |
| Partition hold, fast corner alone | slack at least 0 | +0.032 ns after the tree | run M |
| Top setup, core_clk (8.695 ns) | slack at least 0 | +0.608 ns after the tree | run N |
| Top setup, pclk0-3 | slack at least 0 | -0.34 to -3.34 ns at the slow corner alone, after the tree's hold repair (open) | run N |
| Top hold, fast corner alone | slack at least 0 | core_clk -0.18 ns, rx_clk2 -0.76 ns, rx_clk3 -0.88 ns (open) | run N |
| Partition global-route overflow | none | 46,722 after ten rounds, beside the SRAM column (open) | run M |
| Top global-route overflow | none | 693,158, demand 104% of the tracks (open) | run N |
| core_clk and pclk insertion / skew | 5.1 ns / 0.8 ns across the hierarchy | about 5.8 ns; the top's own clock pins span 1.84 ns (open, tree stage, not flat) | run N |
| Partition pclk / rx_clk trees | within the skew targets | registers at 1.85 to 2.26 ns and 1.11 to 1.42 ns (slow) | run M |
| Strip outline | 5:1 | 8,608.32 x 1,719.90 um (5.0051:1), measured on the layout | run N, `tests/flat/layout.sh` |
| Channels | 30.24 to 40 um | 30.24 um, and 31.38 and 30.86 um beside the top region | run N, `tests/flat/layout.sh` |
| Partition utilization | 52% at the floorplan | 51.43% at the floorplan; 59.79% after the tree | runs L, M |
| Scan shift, every chain | passes | both levels pass on the tree-stage databases | runs M, N, `tests/scan/run.sh` |
| No unknown control output after reset | passes | both levels pass on the tree-stage databases | runs M, N, `tests/xprop/run.sh` |
| Flat timing, IR drop, DRC, LVS | specification's limits | not measured: no routed layout | |

## Status

Done: the specification and interface (`doc/`), the Murphi models, the reference model and its cases, the full RTL
of both levels at CHIEN_WIDTH 6, the testbench with twelve runs (all passing, mutant and coverage bars met at both
levels), the constraints by mode, the flow through clock trees at both levels with our own clock trunks at the top,
the scripts of the route, final and GDS stages (the last two not run yet, since neither level routes), and the project's own checks (scan shift simulation, four-state reset simulation,
flat timing, layout measurement), each seen to fail on a bad input. The RTL is frozen (see below).

Open, each listed in `signoff/pending`:
- Both levels are far above their planned cell counts, so the `size` check fails at both levels and the strip is
  8.6 x 1.72 mm instead of the plan's 5.7 x 1.14 mm.
- Neither level routes. The partition's SRAM column bars Metal1 to Metal3 over 46% of its width and leaves the
  vertical layers 80% used beside it (runs/partition_clock_route.rst). The top region holds 82,000 cells at 53% of its
  rows between eight banks, and global routing asks for 104% of its tracks (runs/top_clock_route.rst). Both need a
  change to the plan's floorplan, which needs its review. There is therefore no GDS and no whole sign-off run.
- At the tree stage, insertion of core_clk and pclk is about 5.8 ns against 5.1. The top's hold repair with two
  corners loaded cost pclk0 to pclk3 their setup and missed hold on core_clk and two rx clocks, as timing one corner
  at a time shows (runs/top_clock_route.rst).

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
| `tests/scan/run.sh LEVEL ODB`, `tests/xprop/run.sh LEVEL ODB` | scan shift and four-state reset simulations of a level's database |
| `tests/flat/timing.py TOP PART`, `tests/flat/layout.sh TOP_ODB PART_ODB` | flat timing from sign-off's outputs of both levels, and the layout measurement |
| `make ci-place` | the partition through global placement, and the floorplan check |
| `make part-place`, `make top-place` | each level through placement |
| `make model` | the Murphi models (outside CI) |
| `python3 -m model.gen_cases` | regenerates `tests/cases/` |
