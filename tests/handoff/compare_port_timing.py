#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict


def read_timing(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"no port timing: {error}")
    for line in lines:
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            raise SystemExit(f"{path}: unreadable line {line!r}")
        group, port, check, time, slack, _ = fields
        if (group, port, check) in rows:
            raise SystemExit(f"{path}: {port} {check} given twice")
        rows[(group, port, check)] = (None, None) if time == "unconstrained" else (
            float(time), None if slack == "-" else float(slack))
    if not rows:
        raise SystemExit(f"{path}: no port timing")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "BLOCK", "MODEL"),
                        help="corner name, the block's own port timing and the model's")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--capacitance-tolerance", type=float, required=True, help="relative, for the clock ports")
    args = parser.parse_args()

    failures = []
    print(f"{'corner':7} {'group':9} {'check':24} {'ports':>5} {'worst':>8} {'mean':>8} {'slack':>8}  worst port")
    for corner, block_path, model_path in args.corner:
        block = read_timing(block_path)
        model = read_timing(model_path)
        for key in sorted(set(block) ^ set(model)):
            failures.append(f"{corner}: {key[1]} {key[2]} timed in one view only")
        differences = defaultdict(list)
        for key in sorted(set(block) & set(model)):
            group, port, check = key
            (block_time, block_slack), (model_time, model_slack) = block[key], model[key]
            if block_time is None or model_time is None:
                failures.append(f"{corner}: {port} {check} unconstrained in the " + ("block" if block_time is None else "model"))
                continue
            if check == "capacitance_fF":
                relative = (model_time - block_time) / block_time
                print(f"{corner:7} {group:9} {port + ' capacitance':24} {1:5} {relative * 100:7.2f}%")
                if abs(relative) > args.capacitance_tolerance:
                    failures.append(f"{corner}: {port} capacitance {model_time:.4f} fF in the model, {block_time:.4f} in the block")
                continue
            row = (group, check) if group != "clock" else (group, f"{port} {check}")
            slack_shift = None if block_slack is None else model_slack - block_slack
            differences[row].append((model_time - block_time, port, slack_shift))
        for (group, check), found in sorted(differences.items()):
            worst = max(found, key=lambda item: abs(item[0]))
            mean = sum(value for value, _, _ in found) / len(found)
            shifts = [shift for _, _, shift in found if shift is not None]
            shift = f"{sum(shifts) / len(shifts):8.1f}" if shifts else f"{'':8}"
            print(f"{corner:7} {group:9} {check:24} {len(found):5} {worst[0]:8.3f} {mean:8.3f} {shift}  {worst[1]}")
            beyond = [port for value, port, _ in found if abs(value) > args.tolerance_ps]
            if beyond:
                failures.append(f"{corner} {group} {check}: {len(beyond)} of {len(found)} beyond {args.tolerance_ps} ps, "
                                f"worst {worst[1]} by {worst[0]:.3f} ps")

    print("worst and mean: model minus block in ps, on the port-referred times; slack: the mean change in slack "
          "when the top reads the block's budgets from its clock port")
    for failure in failures[:60]:
        print("MISS", failure)
    if len(failures) > 60:
        print(f"MISS and {len(failures) - 60} more")
    if failures:
        print(f"FAIL: {len(failures)} misses beyond {args.tolerance_ps} ps "
              f"(capacitance {args.capacitance_tolerance * 100:g}%) or ports not compared")
        sys.exit(1)
    print(f"PASS: every port path and clock latency within {args.tolerance_ps} ps, "
          f"clock port capacitance within {args.capacitance_tolerance * 100:g}%")


if __name__ == "__main__":
    main()
