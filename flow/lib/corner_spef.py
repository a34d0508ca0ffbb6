#!/usr/bin/env python3
"""A level's nominal extraction with its capacitance at one corner, as sign-off reads it."""

import re
import shutil
import sys
from pathlib import Path

# The kit's extraction rules are nominal only. Sign-off reads the slow and
# fast corners with the capacitance unit of the extraction's header set to
# 1.12 and 0.88 pF, and the typical corner as extracted. Resistance is not
# scaled.
CAPACITANCE_SCALE = {"slow": "1.12", "typ": "1", "fast": "0.88"}


def main():
    if len(sys.argv) != 4 or sys.argv[2] not in CAPACITANCE_SCALE:
        print(f"usage: {sys.argv[0]} NOMINAL_SPEF {'|'.join(CAPACITANCE_SCALE)} OUTPUT_SPEF", file=sys.stderr)
        return 2
    nominal, corner, output = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])
    if not nominal.is_file():
        print(f"corner_spef: missing {nominal}", file=sys.stderr)
        return 1

    # header and name map, up to the first net
    head = []
    with open(nominal) as source:
        for line in source:
            if line.startswith("*D_NET"):
                break
            head.append(line)
        else:
            print(f"corner_spef: {nominal} holds no net", file=sys.stderr)
            return 1
        units = [number for number, text in enumerate(head) if text.startswith("*C_UNIT")]
        if len(units) != 1 or head[units[0]].split() != ["*C_UNIT", "1", "PF"]:
            found = "; ".join(head[number].strip() for number in units) or "none"
            print(f"corner_spef: {nominal}: expected one '*C_UNIT 1 PF' line ahead of the nets, found: {found}",
                  file=sys.stderr)
            return 1
        head[units[0]] = f"*C_UNIT {CAPACITANCE_SCALE[corner]} PF\n"

        # Sign-off takes the divider to be | when a name in the map holds an
        # unescaped slash, because a reader would otherwise look for a module
        # there; the hand-off does the same.
        if any(re.match(r"\*\d+ \S*[^\\\s]/", line) for line in head):
            dividers = [number for number, text in enumerate(head) if text.split() == ["*DIVIDER", "/"]]
            if len(dividers) != 1:
                print(f"corner_spef: {nominal}: a name holds a slash and the header has no '*DIVIDER /'",
                      file=sys.stderr)
                return 1
            head[dividers[0]] = "*DIVIDER |\n"

        # written beside the target and renamed, so that a failed run leaves no file
        partial = output.with_name(output.name + ".partial")
        with open(partial, "w") as target:
            target.writelines(head)
            target.write(line)
            shutil.copyfileobj(source, target, 1 << 24)
    partial.replace(output)
    print(f"corner_spef: {output} at the {corner} corner, capacitance unit {CAPACITANCE_SCALE[corner]} pF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
