#!/usr/bin/env python3
import argparse
import re
import sys

# Fill, taps and decaps are physical only and are left out of every count.
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_components(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    found = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not found:
        fail(f"{path} has no COMPONENTS section")
    declared = int(found.group(1))
    statements = [s.strip() for s in found.group(2).split(";") if s.strip()]
    if len(statements) != declared:
        fail(f"{path} declares {declared} components and holds {len(statements)}")

    components = {}
    for statement in statements:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            fail(f"{path}: cannot read the component '{statement[:80]}'")
        name, master = words[1], words[2]
        place = None
        at = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if at:
            place = (int(at.group(2)), int(at.group(3)), at.group(4))
        elif not re.search(r"\+\s*UNPLACED", statement):
            fail(f"{path}: {name} has no placement")
        components[name] = (master, place)
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the base revision")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--limit", type=float, required=True, help="most changed instances, percent of the start")
    parser.add_argument("--out", required=True, help="list of the changed instances")
    args = parser.parse_args()

    start = {n: c for n, c in read_components(args.start).items() if not PHYSICAL.match(c[0])}
    final = {n: c for n, c in read_components(args.final).items() if not PHYSICAL.match(c[0])}
    if not start:
        fail(f"{args.start} holds no instance")

    changes = {"added": [], "removed": [], "resized": [], "moved": []}
    for name, (master, place) in final.items():
        if name not in start:
            changes["added"].append((name, master))
        elif start[name][0] != master:
            changes["resized"].append((name, f"{start[name][0]} -> {master}"))
        elif start[name][1] != place:
            changes["moved"].append((name, master))
    for name, (master, place) in start.items():
        if name not in final:
            changes["removed"].append((name, master))

    try:
        with open(args.out, "w") as handle:
            for kind, entries in changes.items():
                for name, detail in sorted(entries):
                    handle.write(f"{kind} {name} {detail}\n")
    except OSError as error:
        fail(f"cannot write {args.out}: {error.strerror}")

    changed = sum(len(entries) for entries in changes.values())
    share = 100.0 * changed / len(start)
    for kind, entries in changes.items():
        print(f"{kind} {len(entries)}")
    line = (f"{changed} of {len(start)} instances changed ({share:.2f}%), limit {args.limit:g}%, "
            f"list {args.out}")
    if share > args.limit:
        fail(line)
    print(f"PASS {line}")


if __name__ == "__main__":
    main()
