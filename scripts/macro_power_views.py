#!/usr/bin/env python3
# ============================================================================
# macro_power_views.py    fakeram Liberty copies without power
# ============================================================================

"""Writes a run-time copy of a fakeram Liberty file whose internal power groups
are removed and whose leakage is zero. Sign-off adds the specification's power
estimate for each macro instead, so the placeholder figures of the kit's file
(1.345 pJ a clock edge and 129 uW of leakage) must not count as well."""

import re
import sys
from pathlib import Path


def strip_power(text):
    out = []
    position = 0
    removed = 0
    for match in re.finditer(r"internal_power\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        depth = 0
        end = match.end() - 1
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        out.append(text[position:match.start()])
        position = end + 1
        removed += 1
    out.append(text[position:])
    result, leakage = re.subn(r"(?<![a-z_])cell_leakage_power\s*:\s*[0-9.eE+-]+\s*;", "cell_leakage_power : 0;", "".join(out))
    return result, removed, leakage


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: macro_power_views.py KIT_LIB OUT_LIB")
    source = Path(sys.argv[1])
    target = Path(sys.argv[2])
    text, removed, leakage = strip_power(source.read_text())

    # A file with no power groups or no leakage is not the view this expects.
    if removed == 0 or leakage != 1 or "internal_power" in text:
        sys.exit(f"{source}: expected internal power groups and one leakage figure "
                 f"(found {removed} groups, {leakage} leakage figures)")
    if text.count("{") != text.count("}"):
        sys.exit(f"{source}: braces do not balance after the edit")

    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    print(f"{target}: {removed} internal power groups removed, leakage set to 0")


if __name__ == "__main__":
    main()
