#!/usr/bin/env python3
"""Write MANIFEST.txt of one hand-off folder (build/handoff/REVISION/LEVEL).

Each file of the folder is listed with what it is, the build stage that made
it (make target, and the input hash of its stamp), its size and its SHA-256.
The make rule that collects the folder calls this script last.

    handoff_manifest.py FOLDER --revision base --level lewis_rvc --commit SHA
        --stage layout=TARGET:STAMP --stage parasitics=TARGET:STAMP
        --stage constraints=TARGET:STAMP --stage views=TARGET:STAMP
        [--note layout=TEXT] [--note views=TEXT] [--source KIND=PATH ...]
"""

import argparse
import hashlib
import os
import sys

CORNERS = {
    "slow": "SS, 0.63 V, 100 C",
    "typical": "TT, 0.70 V, 25 C",
    "fast": "FF, 0.77 V, 0 C",
}


def describe(name, level, revision, is_top):
    """Return (kind, what) for one file name of the folder, or None."""
    what = None
    if name == f"{level}.odb":
        return "layout", "database of the routed layout after the flow's final stage"
    if name == f"{level}.def":
        return "layout", "DEF of the same routed layout (cells, pins, wires, supply straps)"
    if name == f"{level}.gds":
        if is_top:
            bank = "the bank's ECO" if revision == "eco" else "the bank's base"
            what = (f"GDS of the routed layout, with {bank} GDS merged into the four rvc_bank instances; "
                    "the register files (fakeregfile_64x64) are empty cells, as the kit has no layout of them")
        else:
            what = ("GDS of the routed layout; the SRAMs (fakeram*) are empty cells, "
                    "as the kit has no layout of them")
        return "layout", what
    if name == f"{level}.v":
        return "layout", "final Verilog netlist of the routed layout, scan chains stitched"
    for corner, label in CORNERS.items():
        if name == f"{level}_{corner}.spef":
            return "parasitics", (
                f"extracted parasitics for the {corner} corner ({label}). The kit has one set of RC rules "
                "for every corner, so the slow, typical and fast SPEF are one extraction under three names "
                "(hard links, identical content)")
        if name == f"{level}_{corner}.lib":
            return "views", f"Liberty timing model at the {corner} corner ({label}), written from the routed layout in a session of its own"
    for mode in ("func", "shift"):
        if name == f"{level}_{mode}.sdc":
            return "constraints", f"effective constraints of the {mode} mode, written by the timer (generated, see its header)"
        if name == f"{level}_{mode}.clocks.txt":
            return "constraints", f"clock arrival at the registers on port paths, {mode} mode, at each corner (report of the same session)"
    if name == f"{level}.lef":
        return "views", "abstract LEF: outline, pins, supply pins and blockages"
    return None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("folder")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--project", default=os.getcwd(), help="the checkout, which stamp paths are given against")
    parser.add_argument("--stage", action="append", default=[], help="KIND=TARGET:STAMP")
    parser.add_argument("--source", action="append", default=[], help="KIND=PATH, where the stage left the files")
    parser.add_argument("--note", action="append", default=[], help="KIND=TEXT, added to that kind's files")
    args = parser.parse_args()

    stages = {}
    for entry in args.stage:
        kind, _, rest = entry.partition("=")
        target, _, stamp = rest.partition(":")
        digest = open(stamp).read().strip() if os.path.exists(stamp) else "no stamp"
        stages[kind] = f"make {target} (stamp {os.path.relpath(stamp, args.project)}, inputs {digest[:12]})"
    sources = dict(entry.split("=", 1) for entry in args.source)
    notes = dict(entry.split("=", 1) for entry in args.note)

    is_top = args.level != "rvc_bank"
    rows = []
    unknown = []
    for name in sorted(os.listdir(args.folder)):
        if name == "MANIFEST.txt":
            continue
        found = describe(name, args.level, args.revision, is_top)
        if found is None:
            unknown.append(name)
            continue
        kind, what = found
        if kind in notes and name.endswith((".odb",) if kind == "layout" else (".lef", ".lib")):
            what += f"; {notes[kind]}"
        path = os.path.join(args.folder, name)
        rows.append((name, kind, what, os.path.getsize(path), sha256(path)))
    if unknown:
        sys.exit(f"handoff_manifest.py: no description for {', '.join(unknown)}")

    lines = [
        f"Hand-off views of {args.level}, revision {args.revision}",
        f"Folder: build/handoff/{args.revision}/{args.level}",
        f"Collected by make handoff-{args.revision} at commit {args.commit}",
        "Generated file: written by scripts/handoff_manifest.py from the make rule that collects the folder.",
        "",
        "Stages (make target, its stamp, and the hash of the inputs it was made from):",
    ]
    for kind in ("layout", "parasitics", "constraints", "views"):
        if kind in stages:
            source = f"; files from {sources[kind]}" if kind in sources else ""
            lines.append(f"  {kind:<12} {stages[kind]}{source}")
    lines += ["", "Files:"]
    for name, kind, what, size, digest in rows:
        lines.append(f"  {name}")
        lines.append(f"      {kind}: {what}")
        lines.append(f"      {size} bytes, sha256 {digest}")
    if any(name.endswith(".spef") for name, *_ in rows):
        lines += ["", "Corners: the three SPEF files are the same extraction. The kit's RC rules",
                  "(rcx_patterns.rules of the platform) hold one process corner, so no corner",
                  "has RC of its own; corners differ only in the Liberty of the cells."]
    with open(os.path.join(args.folder, "MANIFEST.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
