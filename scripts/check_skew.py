#!/usr/bin/env python3
import argparse
import csv
import statistics
import sys
from pathlib import Path

GROUPS = [
    ("top flops", "top", "flop"),
    ("register files", "top", "macro"),
    ("bank flops", "bank", "flop"),
    ("bank SRAMs", "bank", "macro"),
]


def give_up(message):
    print(f"FAIL {message}")
    sys.exit(1)


def spread(times):
    return min(times), statistics.fmean(times), max(times)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True, choices=["SS", "FF"])
    parser.add_argument("--arrivals", required=True, type=Path)
    parser.add_argument("--bound", required=True, type=float)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    # ARRIVALS
    # Each sink is taken midway between its early and late arrival, as the
    # port budgets take it.
    if not args.arrivals.is_file():
        give_up(f"cannot read {args.arrivals}")
    sinks = []
    with args.arrivals.open() as file:
        reader = csv.DictReader(file)
        expected = ["level", "instance", "kind", "pin", "early_ps", "late_ps"]
        if reader.fieldnames != expected:
            give_up(f"{args.arrivals} has columns {reader.fieldnames}, not {expected}")
        for number, row in enumerate(reader, start=2):
            try:
                early = float(row["early_ps"])
                late = float(row["late_ps"])
            except (TypeError, ValueError):
                give_up(f"{args.arrivals} line {number} cannot be read: {row}")
            if row["level"] not in ("top", "bank") or row["kind"] not in ("flop", "macro"):
                give_up(f"{args.arrivals} line {number} names an unknown level or kind: {row}")
            sinks.append((row["level"], row["instance"], row["kind"], row["pin"], (early + late) / 2))

    failures = []
    figures = {}
    lines = [f"Clock arrival of clk at {args.corner}, flat across both levels ({args.arrivals})", ""]

    # WITHIN EACH LEVEL
    lines.append(f"{'Sinks':<24} {'count':>6} {'min':>8} {'mean':>8} {'max':>8} {'skew':>8}  ps")
    rows = [(name, [s[4] for s in sinks if s[0] == level and s[2] == kind]) for name, level, kind in GROUPS]
    rows.append(("top level", [s[4] for s in sinks if s[0] == "top"]))
    rows.append(("bank level", [s[4] for s in sinks if s[0] == "bank"]))
    banks = sorted({s[1] for s in sinks if s[0] == "bank"})
    for bank in banks:
        rows.append((f"{bank} flops", [s[4] for s in sinks if s[1] == bank and s[2] == "flop"]))
    for name, times in rows:
        if not times:
            give_up(f"no sink among the {name}")
        low, mean, high = spread(times)
        lines.append(f"{name:<24} {len(times):>6} {low:>8.1f} {mean:>8.1f} {high:>8.1f} {high - low:>8.1f}")
        key = name.replace(" ", "_")
        figures[f"{key}_mean_ps"] = mean
        figures[f"{key}_skew_ps"] = high - low
    if banks != ["u_bank0", "u_bank1", "u_bank2", "u_bank3"]:
        give_up(f"the arrivals hold banks {banks}, not u_bank0 to u_bank3")

    # BETWEEN THE LEVELS
    # The bound is checked on the mean of each bank's flops against the mean
    # of the top's flops, since both levels budget their boundary from their
    # own mean arrival. The extremes are printed beside it.
    top_flops = [s[4] for s in sinks if s[0] == "top" and s[2] == "flop"]
    top_low, top_mean, top_high = spread(top_flops)
    lines += ["", f"Between the levels (bank minus top flops; bound {args.bound:.1f} ps either way)"]
    worst = 0.0
    for bank in banks:
        times = [s[4] for s in sinks if s[1] == bank and s[2] == "flop"]
        low, mean, high = spread(times)
        difference = mean - top_mean
        if abs(difference) > abs(worst):
            worst = difference
        verdict = "PASS" if abs(difference) <= args.bound else "FAIL"
        lines.append(f"{verdict} {bank}: means {difference:+.1f} ps, extremes {low - top_high:+.1f} to {high - top_low:+.1f} ps")
        figures[f"{bank}_minus_top_ps"] = difference
        if verdict == "FAIL":
            failures.append(f"{bank} flops {difference:+.1f} ps from the top's flops, bound {args.bound:.1f} ps")
    sram = figures["bank_SRAMs_mean_ps"] - figures["register_files_mean_ps"]
    lines.append(f"bank SRAMs minus register files, means {sram:+.1f} ps")
    figures["inter_level_ps"] = worst
    figures["bound_ps"] = args.bound

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / f"{args.corner}_skew.rpt").write_text("\n".join(lines) + "\n")
    with (args.out / f"{args.corner}_skew.summary").open("w") as file:
        file.write(f"corner {args.corner}\n")
        for key, value in figures.items():
            file.write(f"{key} {value:.1f}\n")
        file.write(f"failures {len(failures)}\n")

    print("\n".join(lines))
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS inter-level skew at {args.corner}: worst {worst:+.1f} ps, bound {args.bound:.1f} ps")


if __name__ == "__main__":
    main()
