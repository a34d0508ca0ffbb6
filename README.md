# Vignemale-USRX

Vignemale-USRX is the upstream receiver of an XG-PON1 OLT line card in IHP SG13G2 at 115 MHz. It takes eight
burst-mode SerDes lanes at 2.48832 Gb/s, finds and descrambles each ONU burst, corrects it with RS(248,232),
parses the XGTC burst and its XGEM frames, reassembles fragments in a 32 KB burst buffer and streams whole frames to
the packet processor on one 256-bit interface. DBRu reports leave on their own stream. Four hardened copies of one
two-port partition (`usrx_part`) sit in a row under the top (`usrx_top`), which holds the burst buffer, the
streamer, grant distribution, the register port and clock and reset control.

![The strip after placement: four partitions with their SRAMs on the outer edges, the top region with eight banks around the spine](runs/usrx_top_place.png)

The picture is the top after placement (run K), drawn by `make top-picture` (flow/lib/picture.tcl).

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
| Partition setup, pclk (8.695 ns) | slack at least 0 | +0.162 ns at placement | run J |
| Partition setup, rx_clk (12.86 ns) | slack at least 0 | +6.29 ns at placement | run J |
| Top setup, core_clk (8.695 ns) | slack at least 0 | -5.056 ns at placement (missed) | run K |
| Top global-route overflow | none | 653,393 at placement (missed) | run K |
| Top setup, pclk0-3, rx_clk0-3, reg_clk | slack at least 0 | all met, +1.5 ns or more | run K |
| Partition starting utilization | 52% | 51.81% over the rows | run J |
| Strip outline | 5:1 | 8,296.80 x 1,659.42 um (4.9998:1) | run J outline |
| Channels | at most 40 um | 30.24 um | run J outline |
| Hold, insertion, skew, IR drop, DRC, LVS | specification's limits | not measured yet (no clock tree or routing) | |

## Status

Done: the specification and interface (`doc/`), the Murphi models, the reference model and its cases, the full RTL
of both levels at CHIEN_WIDTH 6, the testbench with twelve runs (all passing, mutant bars met at both levels), the
constraints by mode, and the flow through global placement at both levels on floorplans derived from the netlist.

Open, each listed in `signoff/pending`:
- Both levels are far above their planned cell counts (partition about 3.2 times, top about 6.8 times the plan), so
  the `size` check fails at both levels and the strip is 8.3 x 1.66 mm instead of the plan's 5.7 x 1.14 mm.
- The top misses core_clk by 5.056 ns at placement and its global route overflows by 653,393 (run K,
  `runs/top_place.rst`). Its RTL paths have over 1.5 ns of slack on the netlist; the miss comes from a top region
  sized by the plan that its own logic fills to 79% (cells legalized up to 714 um away, capture flip-flops far from
  their banks). The next step is a top region sized from its netlist, which moves the strip's height, and a cut of
  the top's storage.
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
