#!/usr/bin/env python3
"""Flat timing of usrx_top and its four partitions in every mode and corner."""

import argparse
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
SDC = ROOT / "flow" / "sdc" / "usrx_top.sdc"
EXCEPTIONS = str(ROOT / "flow" / "sdc" / "usrx_flat_{mode}.sdc")

MODES = ["func", "shift"]
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SESSION_TIMEOUT = 3600

# insertion and skew limits in ns, from the clock tree targets; they bind
# every sink of the clocks, SRAM clock pins as well as registers
CORE_CLOCKS = ["core_clk", "pclk0", "pclk1", "pclk2", "pclk3"]
CORE_INSERTION = 5.1
CORE_SKEW = 0.8
RX_INSERTION = 4.6
RX_SKEW = 0.6
SINK_KINDS = {"register": "registers", "sram": "SRAM pins"}

# Drivers left without parasitics that still drive a pin. A few can be
# tie-offs that extraction skips; more means a SPEF that does not fit.
UNANNOTATED_LIMIT = 10


def netlist_and_spefs(folder, corners, use_spef, problems, scratch):
    netlist = folder / "layout" / "final.v"
    if not netlist.is_file():
        problems.append(f"missing {netlist}")
    spefs = {}
    if use_spef:
        for short in corners:
            long = CORNERS[short]
            # sign-off names a SPEF after the kit's corner
            found = [path for path in (folder / "parasitics" / f"{long}.spef",
                                       folder / "parasitics" / f"{short}.spef") if path.is_file()]
            if found:
                spefs[short] = found[0]
            elif short == "typ":
                spefs[short] = nominal_spef(folder, problems, scratch)
            else:
                problems.append(f"missing {folder / 'parasitics' / (long + '.spef')}")
    return netlist, spefs


def nominal_spef(folder, problems, scratch):
    """Sign-off writes no typical SPEF. Its slow and fast ones are one nominal
    extraction with the capacitance unit scaled to 1.12 and 0.88 pF, so the
    typical corner takes the slow one with the unit set back to 1 pF."""
    slow = folder / "parasitics" / f"{CORNERS['slow']}.spef"
    nominal = scratch / "typ_nominal.spef"
    if not slow.is_file():
        problems.append(f"missing {slow}, from which the typical corner's SPEF is made")
        return None
    scratch.mkdir(parents=True, exist_ok=True)
    units = 0
    with open(slow) as source, open(nominal, "w") as target:
        for number, line in enumerate(source):
            if number < 40 and line.startswith("*C_UNIT "):
                if line.split()[1:] != ["1.12", "PF"]:
                    problems.append(f"{slow}: unexpected capacitance unit {line.strip()!r}")
                line = "*C_UNIT 1 PF\n"
                units += 1
            target.write(line)
    if units != 1:
        problems.append(f"{slow}: {units} *C_UNIT lines in its header, not one")
        return None
    return nominal


def run_session(mode, corner, top, part, ideal, out):
    results = out / "sessions" / f"{mode}_{corner}.txt"
    log = results.with_suffix(".log")
    results.unlink(missing_ok=True)
    env = dict(os.environ)
    env.update({
        "FLAT_MODE": mode, "FLAT_CORNER": corner, "FLAT_RESULTS": str(results), "FLAT_SDC": str(SDC),
        "FLAT_EXCEPTIONS": str(EXCEPTIONS.format(mode=mode)),
        "FLAT_TOP_NETLIST": str(top[0]), "FLAT_PART_NETLIST": str(part[0]),
        "FLAT_TOP_SPEF": str(top[1].get(corner, "")), "FLAT_PART_SPEF": str(part[1].get(corner, "")),
        "FLAT_IDEAL": "1" if ideal else "0",
    })
    started = time.monotonic()
    with open(log, "w") as handle:
        try:
            code = subprocess.run(["sta", "-no_init", "-threads", "1", "-exit", str(HERE / "timing.tcl")],
                                  env=env, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                  timeout=SESSION_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    return mode, corner, code, time.monotonic() - started, results, log


def parse(results, log, code):
    """The session's figures, and what made them unusable."""
    figures = {"slack": [], "sinks": [], "unannotated": [], "odd_pins": [], "stages": {}, "limits": []}
    problems = []
    if code != 0:
        errors = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("Error")]
        problems.append(f"sta ended with {code}, see {log}" + (f": {errors[0]}" if errors else ""))
    if not results.is_file():
        problems.append(f"no results, see {log}")
        return figures, problems
    lines = results.read_text().splitlines()
    if not lines or lines[-1] != "end":
        problems.append(f"results end early, see {log}")
    for line in lines:
        if line.startswith("#"):
            continue
        words = line.split()
        key = words[0] if words else ""
        try:
            if key == "partitions":
                figures["partitions"] = words[1:]
            elif key == "stage":
                figures["stages"][words[1]] = int(words[2])
            elif key == "annotation":
                figures["annotation"] = None if words[1] == "none" else [int(word) for word in words[1:4]]
            elif key == "unannotated_net":
                figures["unannotated"].append(words[1])
            elif key == "slack":
                group = " ".join(words[5:])
                if not group:
                    raise ValueError
                figures["slack"].append((words[1], group, float(words[2]), float(words[3]), int(words[4])))
            elif key == "sinks":
                clock, level, kind, count = words[1], words[2], words[3], int(words[4])
                least, mean, most = (float(word) for word in words[5:8])
                figures["sinks"].append((clock, level, kind, count, least, mean, most, words[8], words[9]))
            elif key == "limit":
                figures["limits"].append((words[1], int(words[2]), float(words[3]), words[4]))
            elif key == "clock_pin_clocks":
                figures["odd_pins"].append(" ".join(words[1:]))
            elif key == "end":
                pass
            else:
                raise ValueError
        except (IndexError, ValueError):
            problems.append(f"unparsed line in {results}: {line!r}")
    return figures, problems


def combine(sinks, clocks, kinds):
    """Count, least, mean and most latency over the clocks' sinks of the given kinds, and the extreme pins."""
    rows = [row for row in sinks if row[0] in clocks and row[2] in kinds]
    if not rows:
        return None
    count = sum(row[3] for row in rows)
    least = min(rows, key=lambda row: row[4])
    most = max(rows, key=lambda row: row[6])
    mean = sum(row[3] * row[5] for row in rows) / count
    return count, least[4], mean, most[6], least[7], most[8]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", type=Path, nargs="?",
                        help="the top's sign-off folder (layout/final.v, parasitics/CORNER.spef)")
    parser.add_argument("part", type=Path, nargs="?", help="the partition's sign-off folder")
    parser.add_argument("--out", type=Path,
                        help="folder for summary.txt and sessions/ (build/flat, or build/flat_saved with --sessions)")
    parser.add_argument("--no-spef", action="store_true",
                        help="development only: zero wire load and ideal clocks")
    parser.add_argument("--sessions", type=Path,
                        help="judge again the results that earlier sessions left in this folder (MODE_CORNER.txt), "
                        "without running sta")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    args = parser.parse_args()

    modes = args.modes.split(",")
    corners = args.corners.split(",")
    problems = []
    if not set(modes) <= set(MODES) or not set(corners) <= set(CORNERS):
        parser.error(f"modes are {MODES} and corners {list(CORNERS)}")
    if args.sessions is None and args.part is None:
        parser.error("give the top's and the partition's sign-off folders, or --sessions")
    out = args.out or ROOT / "build" / ("flat_saved" if args.sessions else "flat")
    lines = []
    if args.no_spef:
        lines.append("DEVELOPMENT RUN: no SPEF (zero wire load) and ideal clocks; these are not sign-off figures")

    if args.sessions:
        lines.append(f"saved sessions {args.sessions}")
        sessions = [(mode, corner, 0, 0.0, args.sessions / f"{mode}_{corner}.txt",
                     args.sessions / f"{mode}_{corner}.log") for mode in modes for corner in corners]
    else:
        problems += [f"missing {EXCEPTIONS.format(mode=mode)}" for mode in modes
                     if not Path(EXCEPTIONS.format(mode=mode)).is_file()]
        top = netlist_and_spefs(args.top, corners, not args.no_spef, problems, out / "spef" / "top")
        part = netlist_and_spefs(args.part, corners, not args.no_spef, problems, out / "spef" / "part")
        lines += [f"top {top[0]}", f"partition {part[0]}"]
        if problems:
            report(out, lines, problems, [])
            return 1

        (out / "sessions").mkdir(parents=True, exist_ok=True)
        # two sessions at a time, one thread each
        with ThreadPoolExecutor(max_workers=2) as pool:
            jobs = [pool.submit(run_session, mode, corner, top, part, args.no_spef, out)
                    for mode in modes for corner in corners]
            sessions = [job.result() for job in jobs]

    misses = []
    slack_rows = []
    limit_rows = []
    clock_rows = []
    listed_rows = []
    times = []
    for mode, corner, code, seconds, results, log in sessions:
        where = f"{mode}/{corner}"
        times.append(f"{where} {seconds:.0f} s")
        figures, trouble = parse(results, log, code)
        problems += [f"{where}: {text}" for text in trouble]
        if trouble:
            continue
        if figures.get("partitions") != ["u_part0", "u_part1", "u_part2", "u_part3"]:
            problems.append(f"{where}: partitions {figures.get('partitions')}")

        if args.no_spef:
            lines.append(f"{where}: no parasitics read")
        else:
            unannotated, partial, loaded = figures["annotation"]
            lines.append(f"{where}: {unannotated} drivers unannotated, {partial} partly, {loaded} of them with loads")
            if loaded > UNANNOTATED_LIMIT:
                misses.append(f"{where}: {loaded} loaded drivers without parasitics, e.g. "
                              + ", ".join(figures["unannotated"][:5]))
        for pin in figures["odd_pins"][:10]:
            misses.append(f"{where}: clock pin reached by other than one clock: {pin}")

        for check, group, wns, tns, failing in figures["slack"]:
            verdict = "ok" if failing == 0 else "FAIL"
            slack_rows.append((mode, corner, check, group, f"{wns:.3f}", f"{tns:.3f}", str(failing), verdict))
            if failing:
                misses.append(f"{where}: {check} {group} WNS {wns:.3f} ns, TNS {tns:.3f} ns, {failing} endpoints")

        if sorted(kind for kind, *_ in figures["limits"]) != ["capacitance", "slew"]:
            problems.append(f"{where}: no slew and capacitance figures")
        for kind, count, worst, pin in figures["limits"]:
            limit_rows.append((mode, corner, kind, str(count), f"{worst:.3f}", pin, "ok" if count == 0 else "FAIL"))
            if count:
                misses.append(f"{where}: {count} pins over their {kind} limit, worst {pin} ({worst:.3f})")

        # core_clk and every pclk as one tree across the hierarchy, then each
        # rx_clk. Where a group has SRAM clock pins, each kind of sink gets a
        # row of its own; the verdict is on all of them together.
        groups = [("core_clk+pclk", CORE_CLOCKS, CORE_INSERTION, CORE_SKEW)]
        groups += [(f"rx_clk{pair}", [f"rx_clk{pair}"], RX_INSERTION, RX_SKEW) for pair in range(4)]
        for name, clocks, insertion_limit, skew_limit in groups:
            if combine(figures["sinks"], clocks, ["register"]) is None:
                problems.append(f"{where}: no register clocked by {name}")
                continue
            kinds = {kind: combine(figures["sinks"], clocks, [kind]) for kind in SINK_KINDS}
            if all(kinds.values()):
                for kind, (count, least, mean, most, _, _) in kinds.items():
                    clock_rows.append((mode, corner, name, SINK_KINDS[kind], str(count), f"{least:.3f}",
                                       f"{mean:.3f}", f"{most:.3f}", f"{most - least:.3f}", "", ""))
            count, least, mean, most, least_pin, most_pin = combine(figures["sinks"], clocks, list(SINK_KINDS))
            skew = most - least
            verdict = "ok" if most <= insertion_limit and skew <= skew_limit else "FAIL"
            clock_rows.append((mode, corner, name, "all sinks", str(count), f"{least:.3f}", f"{mean:.3f}",
                               f"{most:.3f}", f"{skew:.3f}", f"{insertion_limit}/{skew_limit}", verdict))
            if most > insertion_limit:
                misses.append(f"{where}: {name} insertion {most:.3f} ns over {insertion_limit} ns at {most_pin}")
            if skew > skew_limit:
                misses.append(f"{where}: {name} skew {skew:.3f} ns over {skew_limit} ns ({least_pin} to {most_pin})")
        # each clock by level and kind of sink, for the reader
        for clock, level, kind, count, least, mean, most, least_pin, most_pin in sorted(figures["sinks"]):
            listed_rows.append((mode, corner, clock, level, kind + "s", str(count), f"{least:.3f}",
                                f"{mean:.3f}", f"{most:.3f}", f"{most - least:.3f}"))

    if not args.sessions:
        lines.append("session times: " + ", ".join(times))
    report(out, lines, problems + misses,
           [("mode", "corner", "check", "path group", "WNS ns", "TNS ns", "failing", "verdict")] + slack_rows,
           [("mode", "corner", "limit", "pins over", "worst slack", "worst pin", "verdict")] + limit_rows,
           [("mode", "corner", "clocks", "sinks", "count", "min ns", "mean ns", "max ns", "skew ns",
             "limits ns", "verdict")] + clock_rows,
           [("mode", "corner", "clock", "level", "sinks", "count", "min ns", "mean ns", "max ns", "spread ns")]
           + listed_rows)
    return 1 if problems or misses else 0


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def report(out, lines, failures, *tables):
    text = list(lines)
    for rows in tables:
        if len(rows) > 1:
            text += [""] + table(rows)
    text.append("")
    text += [f"FAIL {failure}" for failure in failures]
    text.append(f"FLAT TIMING {'FAIL' if failures else 'PASS'}")
    out.mkdir(parents=True, exist_ok=True)
    (out / "summary.txt").write_text("\n".join(text) + "\n")
    print("\n".join(text))


if __name__ == "__main__":
    sys.exit(main())
