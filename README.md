# Vignemale-USRX

Vignemale-USRX is the upstream receiver of an XG-PON1 OLT line card in IHP SG13G2 at 115 MHz. It takes eight
burst-mode SerDes lanes at 2.48832 Gb/s, finds and descrambles each ONU burst, corrects it with RS(248,232),
parses the XGTC burst and its XGEM frames, reassembles fragments in a 32 KB burst buffer and streams whole frames to
the packet processor on one 256-bit interface. DBRu reports leave on their own stream. Four hardened copies of one
two-port partition (`usrx_part`) sit in a row under the top (`usrx_top`), which holds the burst buffer, the
streamer, grant distribution, the register port and clock and reset control.

![The strip after placement: four partitions with their SRAMs on the outer edges, the top region with eight banks around the spine](runs/usrx_top_place.png)

The picture is the top after placement in run K, before the top region was sized from its netlist, drawn by `make top-picture` (flow/lib/picture.tcl).

The design is **not signed off**. See "Status" below and `signoff/pending`.

## Targets and results

Figures come from the runs named in the last column (runs/runs.rst); nothing has been routed yet, so every timing
figure is at placement, after timing repair, with ideal clocks.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Decode throughput, input saturated | at most 42 cycles a codeword | 42.00 (CHIEN_WIDTH 6) | bench `saturation`, commit f1df752 |
| Bench | every run passes | 12 of 12 at both levels | `signoff run --only bench,mutants`, commit f1df752 |
| Mutants caught (all / control) | 26 of 30, 14 of 20 | partition 28/30, 18/20; top 27/30, 18/20 | same runs |
| Partition cells | 34,000 planned x 1.5 | about 55,200 (missed) | run J |
| Top cells | 20,000 planned x 1.5 | about 68,000 (missed) | run K |
| Partition setup, pclk (8.695 ns) | slack at least 0 | +0.438 ns at placement | run L, commit d4bd1fc |
| Partition setup, rx_clk (12.86 ns) | slack at least 0 | +6.29 ns at placement | run L |
| Top setup, core_clk (8.695 ns) | slack at least 0 | +0.605 ns at placement | run L, commit d4bd1fc |
| Top setup, pclk3 | slack at least 0 | -0.327 ns at placement, one endpoint (open) | run L |
| Top global-route overflow | none | 653,393 in run K; not measured after run L's resizing | runs K, L |
| Top setup, pclk0-2, rx_clk0-3, reg_clk | slack at least 0 | all met, +2.0 ns or more | run L |
| Partition starting utilization | 52% | 51.43% over the rows | run L |
| Strip outline | 5:1 | 8,608.32 x 1,719.90 um (5.0051:1) | run L outline |
| Channels | at most 40 um | 30.24 um | run L outline |
| Hold, insertion, skew, IR drop, DRC, LVS | specification's limits | not measured yet (no clock tree or routing) | |

## Status

Done: the specification and interface (`doc/`), the Murphi models, the reference model and its cases, the full RTL
of both levels at CHIEN_WIDTH 6, the testbench with twelve runs (all passing, mutant bars met at both levels), the
constraints by mode, and the flow through global placement at both levels on floorplans derived from the netlist.

Open, each listed in `signoff/pending`:
- Both levels are far above their planned cell counts (partition about 3.2 times, top about 6.8 times the plan), so
  the `size` check fails at both levels and the strip is 8.6 x 1.72 mm instead of the plan's 5.7 x 1.14 mm.
- The top region sized by the plan was 79% full of the top's own logic, which cost 5.056 ns on core_clk and an
  overflow of 653,393 (run K). Sized from its netlist at 55% (run L), core_clk meets at placement (+0.605 ns); one
  pclk3 endpoint misses by 0.327 ns and the congestion has not been measured again.
- No clock tree, routing, GDS, or whole sign-off run exists yet, nor the scan shift simulation, the four-state reset
  simulation or flat timing. The RTL is not frozen.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, wrappers of SRAMs, clock gates and synchronizers), `part/` (partition), `top/` |
| `tb/` | the self-checking top-level testbench and its pending list |
| `model/` | Python reference model and the case generator (`python3 -m model.gen_cases`) |
| `tests/` | generated cases (`tests/cases/`), unit benches (`tests/unit/`), the CI script (`tests/ci.sh`) |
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
| `tests/ci.sh` | the CI checks (called by `.ci/run`): model self-tests, `signoff run --only lock,design,bench,mutants` on both levels, the partition through placement with its floorplan check, `signoff run --early` on both levels |
| `make ci-place` | the partition through global placement, and the floorplan check |
| `make part-place`, `make top-place` | each level through placement |
| `make model` | the Murphi models (outside CI) |
| `python3 -m model.gen_cases` | regenerates `tests/cases/` |
