#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_route.py : routed level against slack, router and net rules
# ----------------------------------------------------------------------------
"""Holds a routed level to the rules of a landing: no router violation, no
unrouted signal net and no negative slack in any scene, unless signoff/pending
lists the miss under the key that this script prints."""

import argparse
import re
import sys
from pathlib import Path


def read_pending(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def router_violations(log):
    counts = re.findall(r"Number of violations = (\d+)", log.read_text())
    if not counts:
        raise ValueError(f"{log}: no violation count of the detailed router")
    return int(counts[-1])


def scene_slacks(report):
    rows = {}
    lines = [line for line in report.read_text().splitlines() if not line.startswith("#")]
    if not lines or lines[0].split()[:3] != ["scene", "setup_ps", "setup_tns_ps"]:
        raise ValueError(f"{report}: not a scene slack table")
    for line in lines[1:]:
        words = line.split()
        if not words:
            continue
        if len(words) != 5:
            raise ValueError(f"{report}: unparsed line '{line}'")
        scene, setup, setup_tns, hold, hold_tns = words
        rows[scene] = (float(setup), float(setup_tns), float(hold), float(hold_tns))
    if not rows:
        raise ValueError(f"{report}: no scene")
    return rows


def unrouted_nets(def_file):
    text = def_file.read_text()
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not match:
        raise ValueError(f"{def_file}: no NETS section")
    unrouted = []
    for body in match.group(1).split(";"):
        body = body.strip()
        if not body.startswith("-"):
            continue
        name = body.split()[1]
        connections = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", body.split("+")[0]))
        if connections >= 2 and "ROUTED" not in body:
            unrouted.append(name)
    return unrouted


def check_level(build, level, pending):
    misses = []
    rows = []

    violations = router_violations(build / level / "route.log")
    rows.append(("router violations", str(violations)))
    if violations:
        misses.append((f"{level}_router_violations", f"{violations} violations"))

    # The top's slew ECO routes again only when it added buffers.
    eco_log = build / level / "eco.log"
    if eco_log.exists():
        buffers = (build / level / "reports" / "eco.slew.rpt").read_text().splitlines()[1:]
        violations = router_violations(eco_log) if buffers else 0
        rows.append(("ECO buffers / violations", f"{len(buffers)} / {violations}"))
        if violations:
            misses.append((f"{level}_eco_router_violations", f"{violations} violations"))

    unrouted = unrouted_nets(build / level / "final" / f"{level}.def")
    rows.append(("unrouted signal nets", str(len(unrouted))))
    if unrouted:
        misses.append((f"{level}_unrouted_nets", f"{len(unrouted)} nets, first {unrouted[0]}"))

    for scene, (setup, setup_tns, hold, hold_tns) in scene_slacks(
            build / level / "reports" / "final.scenes.rpt").items():
        rows.append((f"{scene} setup / hold ps", f"{setup:.1f} / {hold:.1f}"))
        if setup < 0:
            misses.append((f"{level}_setup_{scene}", f"{setup:.1f} ps, TNS {setup_tns:.1f} ps"))
        if hold < 0:
            misses.append((f"{level}_hold_{scene}", f"{hold:.1f} ps, TNS {hold_tns:.1f} ps"))

    for name, value in rows:
        print(f"{level:9s} {name:28s} {value}")
    failed = False
    for key, figure in misses:
        listed = key in pending
        failed |= not listed
        print(f"{level:9s} MISS {key}: {figure}{' (listed in pending)' if listed else ''}")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--build", default="build", type=Path)
    parser.add_argument("--pending", default="signoff/pending", type=Path)
    arguments = parser.parse_args()

    pending = read_pending(arguments.pending)
    failed = False
    for level in arguments.levels:
        try:
            failed |= check_level(arguments.build, level, pending)
        except (OSError, ValueError) as error:
            print(f"{level:9s} cannot run: {error}")
            failed = True
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
