#!/usr/bin/env python3
# ============================================================================
# check_timing_model.py    timing model against the flat port slacks
# ============================================================================
"""Run as: check_timing_model.py CORNER MODEL.lib HANDOFF.sdc FLAT.txt WORK_DIR LIBERTY...

Times the Liberty model of dundeen_cbc inside a wrapper with the port budgets
of the hand-off SDC, and compares the setup and hold slack of every port with
the flat analysis of the final database at the same corner (FLAT.txt, written
by flow/handoff_measure.tcl). The LIBERTY files give the ports' driving cell.
Exits 1 on a difference over 1 ps, on a port missing from either side, or on
anything that keeps the comparison from running. Every problem is listed in
WORK_DIR/problems_CORNER.txt.
"""

import re
import subprocess
import sys
from pathlib import Path

TOLERANCE_PS = 1.0
WORST_SHOWN  = 5
CELL         = "dundeen_cbc"
WRAPPER      = "dundeen_cbc_wrapper"
REPOSITORY   = Path(__file__).resolve().parents[1]


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Wrapper from the model's ports
# ----------------------------------------------------------------------------

def model_ports(path):
    """[(name, direction, (high, low) or None)] of the model's cell."""
    text = Path(path).read_text()
    widths = {}
    for match in re.finditer(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text):
        fields = dict(re.findall(r"(\w+)\s*:\s*([^;]+);", match.group(2)))
        widths[match.group(1)] = (int(fields["bit_from"]), int(fields["bit_to"]))
    cell = re.search(r'cell\s*\(\s*"?' + CELL + r'"?\s*\)\s*\{', text)
    if not cell:
        fail(f"{path}: no cell {CELL}")

    ports = []
    depth = 0
    position = cell.end()
    group = re.compile(r'(bus|pin)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{|\{|\}')
    while depth >= 0:
        match = group.search(text, position)
        if not match:
            fail(f"{path}: cell {CELL} does not end")
        position = match.end()
        if match.group(0) == "}":
            depth -= 1
            continue
        if match.group(1) and depth == 0:
            body = text[position:position + 400]
            direction = re.search(r"direction\s*:\s*(\w+)", body)
            if not direction:
                fail(f"{path}: {match.group(2)} has no direction")
            bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", body) if match.group(1) == "bus" else None
            if bus_type and bus_type.group(1) not in widths:
                fail(f"{path}: bus {match.group(2)} has no type")
            ports.append((match.group(2), direction.group(1), widths[bus_type.group(1)] if bus_type else None))
        depth += 1
    if not ports:
        fail(f"{path}: no ports")
    return ports


def write_wrapper(ports, path):
    lines = [f"module {WRAPPER} ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, width in ports:
        bits = f" [{width[0]}:{width[1]}]" if width else ""
        lines.append(f"  {direction}{bits} {name};")
    connections = ", ".join(f".{name}({name})" for name, _, _ in ports)
    lines.append(f"  {CELL} u_block ({connections});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Model session
# ----------------------------------------------------------------------------

# The SDC is read as the chip reads it. The model's arcs already hold its
# derates, so the block instance is timed without one, as the model's comment
# requires. The model already holds the case analysis of the mode, and the
# wrapper has no inner pin to hold, so a case analysis that matches nothing is
# skipped.
SESSION = """\
foreach lib {{{libraries}}} {{ read_liberty $lib }}
read_liberty {model}
read_verilog {wrapper}
link_design {top}

rename set_case_analysis sdc_case_analysis
proc set_case_analysis {{value objects}} {{
  if {{[llength $objects]}} {{ sdc_case_analysis $value $objects }}
}}

set corner {corner}
set ::clock_tree_built 1
source {sdc}
foreach side {{-early -late}} {{
  set_timing_derate $side 1.0 -cell_delay [get_cells u_block]
  set_timing_derate $side 1.0 -cell_check [get_cells u_block]
}}
source {slacks}
write_port_slacks {out}
puts "CHECK SESSION DONE"
"""


def model_slacks(corner, model, sdc, work, libraries):
    wrapper = work / "wrapper.v"
    write_wrapper(model_ports(model), wrapper)
    out = work / f"model_{corner}.txt"
    if out.exists():
        out.unlink()
    script = work / f"model_{corner}.tcl"
    script.write_text(SESSION.format(
        libraries=" ".join(str(Path(lib).resolve()) for lib in libraries), model=Path(model).resolve(),
        wrapper=wrapper.resolve(), top=WRAPPER, corner=corner, sdc=Path(sdc).resolve(),
        slacks=REPOSITORY / "flow" / "handoff_slacks.tcl", out=out.resolve()))
    log = work / f"model_{corner}.log"
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)], cwd=REPOSITORY,
                                capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"sta did not run: {error}")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "CHECK SESSION DONE" not in result.stdout:
        fail(f"the model session failed, see {log}")
    errors = [line for line in (result.stdout + result.stderr).splitlines() if "Error" in line]
    if errors:
        fail(f"the model session reported {errors[0]!r}, see {log}")
    return read_slacks(out)


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def read_slacks(path):
    """{port: (direction, setup, hold)} with None for a port that no path reaches."""
    if not Path(path).is_file():
        fail(f"{path} is missing")
    slacks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 4 or words[1] not in ("input", "output"):
            fail(f"{path}:{number}: unexpected line {line!r}")
        try:
            setup, hold = (None if word == "none" else float(word) for word in words[2:])
        except ValueError:
            fail(f"{path}:{number}: unexpected line {line!r}")
        slacks[words[0]] = (words[1], setup, hold)
    if not slacks:
        fail(f"{path} holds no port")
    return slacks


def compare(corner, flat, model, work):
    problems = []
    rows = []
    for port in sorted(set(flat) | set(model)):
        if port not in model or port not in flat:
            problems.append(f"{port} is missing from the {'model' if port not in model else 'flat'} analysis")
            continue
        direction = flat[port][0]
        if model[port][0] != direction:
            problems.append(f"{port} is an {direction} in the flat analysis and an {model[port][0]} in the model")
            continue
        for index, check in ((1, "setup"), (2, "hold")):
            flat_slack, model_slack = flat[port][index], model[port][index]
            if flat_slack is None and model_slack is None:
                continue
            if flat_slack is None or model_slack is None:
                problems.append(f"{port} {check}: timed only in the {'flat analysis' if model_slack is None else 'model'}")
                continue
            difference = model_slack - flat_slack
            rows.append((direction, check, port, flat_slack, model_slack, difference))
            if abs(difference) > TOLERANCE_PS:
                problems.append(f"{port} {check}: model {model_slack:.3f} ps, flat {flat_slack:.3f} ps")
    if not rows:
        problems.append("no port is timed")

    print(f"Corner {corner}: {len(rows)} port checks compared, tolerance {TOLERANCE_PS} ps")
    print(f"  {'ports':<8} {'check':<6} {'count':>6} {'over':>6} {'largest ps':>11}  at")
    for direction in ("input", "output"):
        for check in ("setup", "hold"):
            group = [row for row in rows if row[0] == direction and row[1] == check]
            if not group:
                continue
            over = sum(1 for row in group if abs(row[5]) > TOLERANCE_PS)
            largest = max(group, key=lambda row: abs(row[5]))
            print(f"  {direction + 's':<8} {check:<6} {len(group):>6} {over:>6} {largest[5]:>11.3f}  {largest[2]}")

    print(f"  {'check':<6} {'port':<20} {'flat ps':>10} {'model ps':>10} {'diff ps':>8}")
    for check in ("setup", "hold"):
        for row in sorted((row for row in rows if row[1] == check), key=lambda row: row[3])[:WORST_SHOWN]:
            print(f"  {check:<6} {row[2]:<20} {row[3]:10.3f} {row[4]:10.3f} {row[5]:8.3f}")

    listing = work / f"problems_{corner}.txt"
    listing.write_text("".join(f"  {problem}\n" for problem in problems))
    if problems:
        print(f"  {len(problems)} problems, listed in {listing}")
    return problems


def main(argv):
    if len(argv) < 6:
        fail("usage: " + __doc__.splitlines()[0].replace("Run as: ", ""))
    corner, model, sdc, flat, work = argv[:5]
    libraries = argv[5:]
    for path in [model, sdc, flat] + libraries:
        if not Path(path).is_file():
            fail(f"{path} is missing")
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)

    problems = compare(corner, read_slacks(flat), model_slacks(corner, model, sdc, work, libraries), work)
    if problems:
        fail(f"{corner}: {len(problems)} differences over {TOLERANCE_PS} ps or unmatched ports")
    print(f"PASS  {corner}: every port within {TOLERANCE_PS} ps of the flat analysis")


if __name__ == "__main__":
    main(sys.argv[1:])
