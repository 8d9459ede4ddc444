#!/usr/bin/env python3
"""Timing of the metal-only ECO against its base, from the tables of flow/eco_timing.tcl."""

import argparse
import sys
from pathlib import Path

CORNERS = ("SS", "FF")


def read_table(path, columns):
    if not path.is_file():
        raise SystemExit(f"ECO_TIMING FAIL: no table {path}")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) not in columns:
            raise SystemExit(f"ECO_TIMING FAIL: {path}:{number} does not parse: {line!r}")
        rows.append(fields)
    if not rows:
        raise SystemExit(f"ECO_TIMING FAIL: {path} is empty")
    return rows


def slacks(path):
    return {name: (float(setup), float(hold)) for name, setup, hold in read_table(path, (3,))}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", type=Path, required=True, help="folder with the base's tables")
    parser.add_argument("--eco", type=Path, required=True, help="folder with the ECO's tables")
    parser.add_argument("--patch-setup-ps", type=float, default=20.0)
    parser.add_argument("--loss-max-ps", type=float, default=5.0)
    parser.add_argument("--loss-listed-ps", type=float, default=1.0)
    args = parser.parse_args()

    failures = []

    # Paths through the patch
    patch_endpoints = set()
    print("Worst paths through each patch cell (slack in ps)")
    print(f"{'spare':22} {'corner':6} {'check':5} {'slack':>8}  startpoint -> endpoint")
    for corner in CORNERS:
        for fields in read_table(args.eco / f"{corner}.patch.tsv", (3, 5)):
            spare, kind = fields[0], fields[1]
            if len(fields) == 3:
                failures.append(f"{spare} has no {kind} path at {corner}")
                continue
            slack, start, end = float(fields[2]), fields[3], fields[4]
            patch_endpoints.add(end)
            print(f"{spare:22} {corner:6} {kind:5} {slack:8.1f}  {start} -> {end}")
            if kind == "setup" and slack < args.patch_setup_ps:
                failures.append(f"setup through {spare} at {corner} is {slack:.1f} ps, under {args.patch_setup_ps:.0f}")
            if kind == "hold" and slack < 0:
                failures.append(f"hold through {spare} at {corner} is {slack:.1f} ps")
    print()

    # Pins whose worst path runs through the patch
    patch_pins = {}
    for corner in CORNERS:
        for name, kind, slack in read_table(args.eco / f"{corner}.patch_pins.tsv", (3,)):
            patch_pins[(corner, name, kind)] = float(slack)
    worst_patch_pin = min(patch_pins.values(), default=None)
    print(f"{len(patch_pins)} pin checks have their worst path through the patch, the worst at "
          f"{worst_patch_pin:.1f} ps; they are held to the patch's margin, not compared with the base")
    for (corner, name, kind), slack in patch_pins.items():
        if kind == "setup" and slack < args.patch_setup_ps:
            failures.append(f"setup through the patch at {name} is {slack:.1f} ps at {corner}")
        if kind == "hold" and slack < 0:
            failures.append(f"hold through the patch at {name} is {slack:.1f} ps at {corner}")
    print()

    # Every other endpoint against the base
    for corner in CORNERS:
        base = slacks(args.base / f"{corner}.slack.tsv")
        eco = slacks(args.eco / f"{corner}.slack.tsv")
        missing = sorted(set(base) - set(eco))
        if missing:
            failures.append(f"{len(missing)} endpoints of the base have no slack after the ECO at {corner}, {missing[0]} first")
        losses = []
        for name in sorted(set(base) & set(eco)):
            if name in patch_endpoints:
                continue
            for index, check in enumerate(("setup", "hold")):
                if (corner, name, check) in patch_pins:
                    continue
                before, after = base[name][index], eco[name][index]
                if before - after > args.loss_listed_ps:
                    losses.append((before - after, check, name, before, after))
        worst = {check: min((eco[name][index] for name in eco), default=None)
                 for index, check in enumerate(("setup", "hold"))}
        print(f"{corner}: {len(set(base) & set(eco))} endpoints compared, {len(patch_endpoints)} patch endpoints aside, "
              f"worst setup {worst['setup']:.1f} ps, worst hold {worst['hold']:.1f} ps after the ECO")
        print(f"{corner}: {len(losses)} endpoint checks lose more than {args.loss_listed_ps:.0f} ps")
        for loss, check, name, before, after in sorted(losses, reverse=True):
            print(f"  {check:5} {name:60} {before:8.1f} -> {after:8.1f}  ({loss:.1f} ps)")
            if loss > args.loss_max_ps:
                failures.append(f"{check} at {name} loses {loss:.1f} ps at {corner}, over {args.loss_max_ps:.0f}")
        if worst["hold"] is not None and worst["hold"] < 0:
            failures.append(f"hold at {corner} is {worst['hold']:.1f} ps after the ECO")
        print()

    # Rerouted and tapped nets
    print("Worst slack through each rerouted or tapped net, base -> ECO (ps)")
    for corner in CORNERS:
        base = {fields[0]: fields[1:] for fields in read_table(args.base / f"{corner}.nets.tsv", (2, 3))}
        eco = {fields[0]: fields[1:] for fields in read_table(args.eco / f"{corner}.nets.tsv", (2, 3))}
        for name in sorted(eco):
            before = base.get(name, ["missing"])
            after = eco[name]
            print(f"  {corner} {name:28} setup {before[0]:>8} -> {after[0]:>8}   hold {before[-1]:>8} -> {after[-1]:>8}")
    print()

    for failure in failures:
        print(f"eco_timing: {failure}")
    if failures:
        print(f"ECO_TIMING FAIL: {failures[0]}" + (f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""))
        return 1
    print(f"ECO_TIMING PASS: patch paths >= {args.patch_setup_ps:.0f} ps setup and >= 0 hold at SS and FF, "
          f"no other endpoint loses more than {args.loss_max_ps:.0f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
