# Vignemale-USRX

Vignemale-USRX is the upstream receiver of an XG-PON1 OLT line card in IHP SG13G2 at 115 MHz. It takes eight
burst-mode SerDes lanes at 2.48832 Gb/s, finds and descrambles each ONU burst, corrects it with RS(248,232),
parses the XGTC burst and its XGEM frames, reassembles fragments in a 32 KB burst buffer and streams whole frames to
the packet processor on one 256-bit interface. DBRu reports leave on their own stream. Four hardened copies of one
two-port partition (`usrx_part`) sit in a row under the top (`usrx_top`), which holds the burst buffer, the
streamer, grant distribution, the register port and clock and reset control.

![The strip after placement: four partitions on the row, the top region between them with its eight banks around the spine](runs/usrx_top_place.png)

The picture is the top of run AK after placement, drawn by `make top-picture` (flow/lib/picture.tcl).

## Status

The design is **not signed off**. The RTL is that of commit 6aa139a. Beyond the partition's earlier mends for the
defects that simulation at the ports found (doc/verification.rst, Directed runs), it completes a cut codeword in one
decoder cycle, lets only a codeword's first word wait for a decoder slot, keeps nine bursts' information a port in
the parser and has receive FIFOs of 64 words, so that no granted burst is lost behind cut and short bursts in a row.
Every directed run (14 of 14), the bench at both levels and every unit bench pass on it.

Run AL laid out both levels on this RTL (runs/run_al.rst), and run AM repeats its partition from the routed database with the ECO and final stages reading the extraction at sign-off's capacitance scale (runs/run_am.rst, commit 415f9e8). Run AM's partition meets timing at sign-off (setup +0.026 ns, hold +0.048 ns). Its whole sign-off run (recorded, `-j 6`) ends SIGNOFF FAIL with 26 checks passing, mutants and size open and one that fails: the comparison of the final netlist with the RTL leaves the output `reg_ack` and 10,765 of 19,498 registers unproved. Single-cycle proofs with the registers paired by name find the reported registers equal to the RTL, and the likely start of the cascade is the one-hot recoding of the scheduler's state machines, which needs a new synthesis to change (runs/run_am.rst).

Run AM's top goes on from its clock tree stage on the new partition views. It is routed and was in its second ECO round when the session's runs ended, so none of the top's later ECO rounds, its final stage, its whole sign-off run, flat timing or the hand-off views have run on the current RTL.

The last finished layout of the top is run AK's, made at commit 9d1ae20 on the RTL of commit 2283beb, before the
mends above (runs/run_ak.rst). Its final stage read setup +0.150 ns on core_clk, +0.092 ns on pclk3 and hold
+0.073 ns at the slow corner. Its whole sign-off run did not finish, and its build is gone. The top's last whole
sign-off run is on run AI's layout (runs/run_ai.rst), on the RTL before the mends: SIGNOFF OPEN, 29 checks passing
and only size open. The hand-off views (`make handoff`) have not been built from final layouts of both levels that
hold the current RTL.

Open, each in `signoff/pending`:

- The partition has 71,660 cells against its ceiling of 51,000 (34,000 planned x 1.5), missed by 41%. Run AK's
  RTL had 55,812. The one-cycle completion and the nine-entry queues brought 61,421, and the 64-word receive FIFOs
  most of the rest.
- The top has about 68,000 cells against 30,000 (20,000 planned x 1.5), so the strip of run AL is 10.41 x 2.08 mm
  instead of the plan's 5.7 x 1.14 mm.
- The partition's mutants check catches 25 of 30 against 26. The five survivors change no output in any reachable
  state by a reading of the RTL, not a proof (doc/verification.rst, Mutants).
- The partition's comparison of the final netlist with the RTL fails (above).
- The top of run AM has no finished layout, ECO rounds, whole sign-off, flat timing or strict antenna reading, and no
  hand-off has been built from final layouts of both levels.
- Flat clock targets (core_clk and pclk at every sink within 5.1 ns of insertion and 0.8 ns of skew). On run AI's
  layout the sinks spread over 1.612 ns. On run AK the top's final stage read its registers and banks at 5.179 to
  6.244 ns, past the insertion target (runs/run_ak.rst). Runs AL and AM have no flat timing yet.

Not checked: the kit's density rules, at either level, since the flow adds no metal fill; and at the top the kit's
extra rules, which its sign-off configuration leaves out (`decks.extra_rules = false`, as sign-off does at a release
over 10,000 cells), since run flat over the strip they outgrew the machine's 47 GB (run S). Sign-off's antenna check
does not check the partitions' inputs at the top, whose abstract gives no gate area (its own note). The strict
antenna reading (`tests/layout/antenna_strict.sh`, part of `make signoff`) reads them on the top's GDS.

The top's ECO rounds 3 to 15 (`flow/usrx_top/eco_*.tcl`) were written for run AK's top and ran on it at commit
9d1ae20. They stay in the flow (`flow/flow.mk`), and whether run AM's top needs each of them is not known until its
routed layout reaches them.

## Targets and results

Each figure names the run that made it (runs/runs.rst). Runs AL and AM hold the current RTL (run AM: the partition from its ECO stage on). Run AK holds the RTL before the
mends of cut bursts in a row, and runs AI and Z2 the RTL before the earlier mends; they stand only where runs AL and AM have no
figure yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Decode throughput, input saturated | at most 42 cycles a codeword | 42.00 cycles (CHIEN_WIDTH 6) in the bench's saturation run, which passes on the current RTL | bench `saturation`, commit 21e2d83 |
| Bench | every run passes | top 20 of 20, partition 16 of 16 | top: sign-off `--only lock,design,bench,mutants,coverage`, commit 156d341; partition: sign-off, run AM (whole, recorded) |
| Directed runs | every run passes | 14 of 14 (cut_chain, cut_chain_pair and info_queue among them) | `tests/directed/run.sh`, commit 271bdcd |
| Mutants caught (all / control) | 26 of 30, 14 of 20 | top 28/30, 19/20 (met); partition 25/30 (missed, open), 20/20 | top: sign-off `--only lock,design,bench,mutants,coverage`, commit 156d341; partition: sign-off, run AM (whole, recorded) |
| Coverage, lines / branches | 90% / 90% | top 98.6% / 97.1% (met); partition 98.6% / 97.4% (met) | top: commit 21e2d83; partition: sign-off, run AM |
| Partition cells | 34,000 planned x 1.5 | 71,660, buffers and ties aside (missed by 41%) | `signoff run --only size`, commit 6aa139a |
| Top cells | 20,000 planned x 1.5 | 67,997, buffers and ties aside (missed) | sign-off, run S (the top's RTL has not changed since) |
| Strip outline | 5:1 | 10,409.76 x 2,082.78 um (4.998:1), partitions 1,954.08 x 2,022.30 um, top region 2,412.00 um wide | run AL, `build/usrx_part/outline.rpt` |
| Partition setup / hold, final stage, slow corner | slack at least 0 | +0.026 ns / +0.199 ns on its own extraction at sign-off's capacitance scale (met) | run AM |
| Partition pclk at its registers | within the 0.8 ns skew of the hierarchy | 2.050 to 2.749 ns, 0.699 ns (met) | run AM, final stage's tree report |
| Partition sign-off, all checks | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass, rtl fails, mutants and size open; setup +0.026 ns, hold +0.048 ns, clock skew 0.460 ns, port skew 0.146 ns, clock slew 144.8 ps, 52.01 mW, static drop 0.08%, utilisation 65.03%, DRC and LVS clean | sign-off, run AM (whole, recorded) |
| Partition scan shift / reset simulation | passes | passes (1,083 s beside other runs, every chain) / passes (23 s) | run AM, `tests/scan/run.sh`, `tests/xprop/run.sh` |
| Top, run AL | every stage | placement core_clk +0.600 ns (ideal clocks), pclk0 -0.562 ns and pclk3 -0.294 ns at one functional-mode scan output each; tree stage core_clk -2.524 ns at 11 endpoints, hold +0.037 ns; later stages not yet run | run AL |
| Top, run AM | every stage | tree stage core_clk -2.519 ns at 11 endpoints (functional-mode scan outputs), hold +0.038 ns; global routes core_clk -1.544 ns at 16 endpoints, hold -0.145 ns; 967 router violations after the detailed route; ECO round 1 starts at -1.662 ns (761 endpoints) and ends with 233 router violations, round 2 starts at -1.055 ns (170 endpoints); rounds 2 to 15 and later stages not finished | run AM |
| Top, run AK (RTL before the mends of cut bursts in a row) | every stage | placement core_clk +0.577 ns (ideal clocks); tree stage -2.637 ns at 11 endpoints, led by functional-mode scan outputs; global routes -1.446 ns at 5 endpoints, hold -0.110 ns, 672 gcells over by one track in the north gap; 956 router violations after the route stage; round 11 after its repairs -0.786 ns at 82 endpoints (the banks' read paths, whose clock pins round 10 set 0.9 ns late); round 13 takes 21 delay buffers out of the banks' chains, round 14 mends slow stages, round 15 takes scan_out[13]'s port buffer out; final stage setup +0.150 ns (core_clk), +0.092 ns (pclk3), hold +0.073 ns, no router violation | run AK, final stage after round 15 |
| Top sign-off, all checks | SIGNOFF PASS | SIGNOFF OPEN: 29 checks pass (setup +0.123 ns, hold +0.043 ns, antennas, electrical limits, routing, LVS and DRC among them), size open | run AI (RTL before the mends), recorded |
| core_clk and pclk insertion / skew, every sink | 5.1 ns / 0.8 ns across the hierarchy | 3.386 to 4.998 ns, 1.612 ns, flat, slow corner (missed: the top's banks take the clock at 3.39 to 3.51 ns); rx_clk met | run AI (RTL before the mends), `tests/flat/timing.py` |
| Flat setup / hold, both modes, three corners | slack at least 0 | setup +0.123 ns, hold +0.043 ns, no pin over its slew or capacitance limit (met) | run AI (RTL before the mends), `tests/flat/timing.py` |
| Top antennas, strict reading of the GDS | no gate over 220 | none over 220 (met) | run AI (RTL before the mends), `tests/layout/antenna_strict.sh` |
| Top scan shift / reset simulation | passes | passes (329 s / 91 s) | run AI (RTL before the mends) |

## RTL freeze

The RTL is frozen as of commit 6aa139a. A later change to `rtl/` needs a reason from a report, a review or a failing
test, named in its commit.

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
| `make part-cts`, `part-route`, `part-eco`, `part-final`, `top-cts`, `top-route`, `top-eco`, `top-final` | each level through the clock tree, routing, the ECO stage (slew, capacitance, setup and hold on the routed wires' extraction; in the partition first delay buffers out of pclk's latest branch; at the top `top-eco` makes the first of fifteen rounds and `top-final` the rest), or to its database and GDS |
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
