#!/usr/bin/env python3
# ============================================================================
# check_clock.py    clock insertion, skew and SLVT share
# ============================================================================
"""Run as: openroad -python -exit -no_splash scripts/check_clock.py DATABASE [SPEF]

Without SPEF, parasitics are estimated from the placement. Exits 1 on any
failure.
"""

import os
import re
import subprocess
import sys
import tempfile

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

CLOCK          = "clk"
CORNERS        = ("ss", "ff")
MACROS         = 8
INSERTION_PS   = 350.0
SKEW_PS        = 80.0
SLVT_SHARE_PCT = 28.0
VT_PATTERN     = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def limit(name, target):
    """A target, tightened by the environment variable NAME if it is set."""
    value = os.environ.get(name)
    if value is None:
        return target
    try:
        value = float(value)
    except ValueError:
        check(False, f"{name} = {value!r} is not a number")
        return target
    check(value <= target, f"{name} = {value:g} would relax the target of {target:g}")
    return min(value, target)


# ----------------------------------------------------------------------------
# Clock arrivals from OpenSTA
# ----------------------------------------------------------------------------

# The Python shell of openroad has no Tcl interpreter, and so no SDC reader,
# so that the timing runs in a Tcl session of its own.
ARRIVALS_TCL = r"""
read_db $::env(CLOCK_CHECK_DATABASE)
source flow/load.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Insertion and skew are properties of the tree, so they are measured without
# the SDC's on-chip variation derates.
unset_timing_derate

if {$::env(CLOCK_CHECK_SPEF) ne ""} {
  foreach corner {ss ff} { read_spef -corner $corner $::env(CLOCK_CHECK_SPEF) }
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set clock [sta::find_clock $::env(CLOCK_CHECK_CLOCK)]
if {$clock eq "NULL" || $clock eq ""} { error "no clock $::env(CLOCK_CHECK_CLOCK)" }
set edge_time [$clock time rise]
sta::worst_slack_cmd max

set out [open $::env(CLOCK_CHECK_RESULTS) w]
puts $out "propagated\t[$clock is_propagated]"

# Sinks are the clock pins of registers, latches and macros. A clock gate
# passes the clock on and is no sink.
foreach pin [sta::all_registers -clock_pins] {
  set inst [$pin instance]
  set gate 0
  foreach output [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $output]} { set gate 1 }
  }
  if {$gate} continue

  # Arrival of the clock's rising source edge, latest and earliest per corner
  array unset late
  array unset early
  array unset kind
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> scene name mark how]} continue
        if {$name ne $::env(CLOCK_CHECK_CLOCK) || $mark ne "^"} continue
        set time [expr {[$path arrival] - $edge_time}]
        set kind($scene) $how
        if {$side eq "max"} {
          if {![info exists late($scene)] || $time > $late($scene)} { set late($scene) $time }
        } else {
          if {![info exists early($scene)] || $time < $early($scene)} { set early($scene) $time }
        }
      }
      $paths finish
    }
  }
  foreach scene [array names late] {
    set earliest [expr {[info exists early($scene)] ? $early($scene) : $late($scene)}]
    puts $out [join [list sink [get_full_name $pin] [[$inst cell] name] $scene $late($scene) $earliest $kind($scene)] \t]
  }
}
puts $out done
close $out
"""


def clock_arrivals(database, spef, threads, work):
    results = os.path.join(work, "arrivals.txt")
    script = os.path.join(work, "arrivals.tcl")
    log = os.path.join(work, "arrivals.log")
    with open(script, "w") as handle:
        handle.write(ARRIVALS_TCL)
    environment = dict(os.environ, CLOCK_CHECK_DATABASE=os.path.abspath(database),
                       CLOCK_CHECK_SPEF=os.path.abspath(spef) if spef else "",
                       CLOCK_CHECK_CLOCK=CLOCK, CLOCK_CHECK_RESULTS=results)
    with open(log, "w") as output:
        status = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(threads), script],
                                cwd=REPOSITORY, env=environment, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(results):
        with open(log) as output:
            lines = [line for line in output if "STA-1111" not in line]
        sys.stdout.writelines(lines[-15:])
        raise RuntimeError(f"the timing session ended with status {status}")

    propagated = None
    sinks = {corner: [] for corner in CORNERS}
    complete = False
    with open(results) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "propagated":
                propagated = fields[1] == "1"
            elif fields[0] == "sink":
                pin, cell, corner, late, early, how = fields[1:]
                if corner in sinks:
                    sinks[corner].append((pin, cell, float(late) * 1e12, float(early) * 1e12, how))
            elif fields[0] == "done":
                complete = True
    if not complete:
        raise RuntimeError(f"{results} is incomplete")
    return propagated, sinks


# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------

def check_tree(block, propagated, sinks):
    max_insertion = limit("CLOCK_MAX_INSERTION_PS", INSERTION_PS)
    max_skew = limit("CLOCK_MAX_SKEW_PS", SKEW_PS)
    check(propagated, f"clock {CLOCK} is not propagated")
    macros = {inst.getMaster().getName() for inst in block.getInsts() if inst.getMaster().isBlock()}
    macro_insts = {inst.getName() for inst in block.getInsts() if inst.getMaster().isBlock()}

    print("corner  sinks  macros   min ps  mean ps   max ps  skew ps  early ps")
    extremes = []
    for corner in CORNERS:
        found = sinks[corner]
        if not check(found, f"{corner}: no sink of clock {CLOCK}"):
            continue
        late = [sink[2] for sink in found]
        latest = max(found, key=lambda sink: sink[2])
        earliest = min(found, key=lambda sink: sink[2])
        skew = latest[2] - earliest[2]
        clocked = {sink[0].rsplit("/", 1)[0] for sink in found if sink[1] in macros}
        print(f"{corner:6}  {len(found):5d}  {len(clocked):6d}  {earliest[2]:7.1f}  {sum(late) / len(late):7.1f}  "
              f"{latest[2]:7.1f}  {skew:7.1f}  {min(sink[3] for sink in found):8.1f}")
        extremes.append((corner, latest, earliest))

        ideal = [sink[0] for sink in found if sink[4] != "prop"]
        check(not ideal, f"{corner}: {len(ideal)} sinks see an ideal clock, among them {ideal[0] if ideal else ''}")
        check(any(value > 0.0 for value in late), f"{corner}: every sink has an arrival of 0, so there is no tree")
        check(len(clocked) >= MACROS, f"{corner}: {len(clocked)} macro clock pins among the sinks, expected {MACROS}")
        missing = sorted(macro_insts - clocked)
        check(not missing, f"{corner}: macros without {CLOCK}: {', '.join(missing)}")
        check(latest[2] <= max_insertion,
              f"{corner}: insertion delay {latest[2]:.1f} ps at {latest[0]}, limit {max_insertion:g} ps")
        check(skew <= max_skew, f"{corner}: skew {skew:.1f} ps, limit {max_skew:g} ps")

    for corner, latest, earliest in extremes:
        print(f"{corner} latest    {latest[2]:7.1f} ps  {latest[0]}")
        print(f"{corner} earliest  {earliest[2]:7.1f} ps  {earliest[0]}")

    # Registers alone, and each macro against them
    for corner in CORNERS:
        registers = [sink[2] for sink in sinks[corner] if sink[1] not in macros]
        if registers:
            print(f"{corner} registers {min(registers):7.1f} to {max(registers):7.1f} ps, "
                  f"mean {sum(registers) / len(registers):.1f}")
        for sink in sorted(sink for sink in sinks[corner] if sink[1] in macros):
            print(f"{corner} macro     {sink[2]:7.1f} ps  {sink[0]}")


# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

def check_vt(block):
    max_share = limit("CLOCK_MAX_SLVT_PCT", SLVT_SHARE_PCT)

    # Taps, fillers and decaps carry no logic and are left out. vt_share.tcl
    # counts them, which differs from this count once the fillers are placed.
    counts = {"L": 0, "R": 0, "SL": 0}
    physical = {"L": 0, "R": 0, "SL": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        found = VT_PATTERN.search(master.getName())
        if not found:
            continue
        if master.isFiller() or master.getType().startswith(PHYSICAL_TYPES):
            physical[found.group(1)] += 1
        else:
            counts[found.group(1)] += 1
    total = sum(counts.values())
    if not check(total > 0, "no standard cell found"):
        return
    share = 100.0 * counts["SL"] / total
    everything = 100.0 * (counts["SL"] + physical["SL"]) / (total + sum(physical.values()))
    print(f"SLVT share {share:.1f}% of {total} cells ({counts['L']} L, {counts['R']} R, {counts['SL']} SL), "
          f"{everything:.1f}% with {sum(physical.values())} taps and fillers")
    check(share <= max_share, f"SLVT share {share:.1f}%, limit {max_share:g}%")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main(arguments):
    import odb
    import openroad

    if len(arguments) not in (1, 2):
        raise SystemExit(__doc__)
    database_path = arguments[0]
    spef = arguments[1] if len(arguments) == 2 else None
    for path in filter(None, (database_path, spef)):
        if not os.path.isfile(path):
            raise RuntimeError(f"{path} does not exist")

    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()

    with tempfile.TemporaryDirectory(prefix="check_clock.") as work:
        propagated, sinks = clock_arrivals(database_path, spef, openroad.thread_count(), work)
    print(f"{database_path}, parasitics {'from ' + spef if spef else 'estimated from the placement'}")
    check_tree(block, propagated, sinks)
    check_vt(block)


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except SystemExit:
        raise
    except Exception as error:
        check(False, f"{type(error).__name__}: {error}")
    for message in failures:
        print(f"FAIL: {message}")
    print(f"check_clock: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    sys.exit(1 if failures else 0)
