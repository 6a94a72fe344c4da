#!/usr/bin/env python3
"""Write a level's stand-alone hand-off constraints, one file a mode, from the
project's constraints and the register clock arrivals of its final layout."""

import argparse
import csv
import hashlib
import re
import subprocess
import sys

MODES = ("func", "bist", "shift")
CORNERS = ("SS", "TT", "FF")
HELPER = "source /opt/signoff/sdc.tcl"
MEAN = "set outside [at_mean_arrival clk]"


class GenerationError(Exception):
    pass


def read_arrivals(path):
    """Reference pin and late and early arrival of every register clock pin at one corner."""
    reference = None
    arrivals = {}
    with open(path) as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if row[0] == "reference":
                reference = row[1]
            elif row[0] != "mean":
                arrivals[row[0]] = (float(row[1]), float(row[2]))
    if reference is None or reference not in arrivals:
        raise GenerationError(f"{path}: no reference register among the arrivals")
    return reference, arrivals


def choose_reference(corners):
    """The register whose clock arrivals stay nearest a constant offset from the
    constraints' reference at every corner, late and early alike."""
    pins = set.intersection(*(set(arrivals) for _, arrivals in corners.values()))
    best = None
    for pin in sorted(pins):
        offsets = []
        spread = 0.0
        for edge in (0, 1):
            errors = [arrivals[pin][edge] - arrivals[reference][edge]
                      for reference, arrivals in corners.values()]
            offsets.append((max(errors) + min(errors)) / 2)
            spread = max(spread, (max(errors) - min(errors)) / 2)
        if best is None or spread < best[0]:
            best = (spread, pin, offsets)
    if best is None:
        raise GenerationError("no register is clocked at every corner")
    spread, pin, (late, early) = best
    residuals = {}
    for corner, (reference, arrivals) in corners.items():
        residuals[corner] = tuple(
            arrivals[pin][edge] - arrivals[reference][edge] - offset
            for edge, offset in ((0, late), (1, early)))
    return pin, late, early, residuals


def select_mode(lines, mode):
    """The constraint lines of one mode, with the project's switches resolved."""
    selected = []
    stack = []
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        match = re.fullmatch(r'if \{\$sdc_mode eq "(\w+)"\} \{', stripped)
        if match:
            if match.group(1) not in MODES:
                raise GenerationError(f"line {number}: unknown mode {match.group(1)}")
            stack.append(match.group(1) == mode)
            continue
        if stripped == "if {![info exists ::env(SDC_TIMING_VIEW)]} {":
            # the hand-off times the block with its drivers, so the switch and its comment go
            if not selected or not selected[-1].strip().startswith("#"):
                raise GenerationError(f"line {number}: the timing view switch has no comment above it")
            selected.pop()
            stack.append(True)
            continue
        if stripped == "} else {":
            if not stack:
                raise GenerationError(f"line {number}: else without if")
            stack[-1] = not stack[-1]
            continue
        if stripped == "}":
            if not stack:
                raise GenerationError(f"line {number}: unmatched brace")
            stack.pop()
            continue
        if re.search(r"\bif\b|\bproc\b|::env|\binfo\b", stripped) or \
                (stripped.startswith("source") and stripped != HELPER):
            raise GenerationError(f"line {number}: cannot resolve '{stripped}'")
        if all(stack):
            selected.append(line[4 * len(stack):] if line.startswith(" " * 4 * len(stack)) else line)
    if stack:
        raise GenerationError("unclosed if at the end of the constraints")
    return selected


def resolve(lines, pin, late, early):
    """Replace the sign-off helper by the chosen reference pin, with each delay moved by
    the pin's offset from the constraints' reference."""
    numbers = {}
    result = []
    helper_seen = False
    for line in lines:
        stripped = line.strip()
        if stripped == HELPER:
            helper_seen = True
            continue
        if stripped == MEAN:
            if not helper_seen:
                raise GenerationError("the mean arrival is taken before the helper is read")
            result.append("# port budgets count from the mean clock arrival at the registers, which this")
            result.append("# register's clock pin stands for, with each delay moved by the pin's offset")
            result.append(f"set reference [get_pins {{{pin}}}]")
            continue
        match = re.fullmatch(r"set (\w+) (-?\d+(?:\.\d+)?)", stripped)
        if match:
            numbers[match.group(1)] = float(match.group(2))
        match = re.fullmatch(r"(set_input_delay|set_output_delay) \{\*\}\$outside -(max|min) (\S+) (.+)", stripped)
        if match:
            command, side, value, objects = match.groups()
            if value.startswith("$"):
                if value[1:] not in numbers:
                    raise GenerationError(f"'{stripped}': {value} is not a number set above")
                budget = numbers[value[1:]]
            else:
                budget = float(value)
            # the timer takes the reference's late arrival for -max and its early one for -min
            offset = late if side == "max" else early
            delay = budget - offset if command == "set_input_delay" else budget + offset
            indent = line[:len(line) - len(line.lstrip())]
            result.append(f"{indent}{command} -clock clk -reference_pin $reference -{side} {delay:.3f} {objects}")
            continue
        if "$outside" in stripped or "at_mean_arrival" in stripped or "/opt/" in stripped:
            raise GenerationError(f"cannot resolve '{stripped}'")
        result.append(line)
        if stripped.startswith("create_clock"):
            result.append("set_propagated_clock [all_clocks]")
    if not helper_seen:
        raise GenerationError("the constraints take no mean arrival")
    return result


def when(offset):
    return f"{abs(offset):.3f} ps {'before' if offset < 0 else 'after'}"


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True,
                              text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                               capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return head + (" with uncommitted changes" if dirty else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--layout", required=True, help="the final DEF, named with its digest")
    parser.add_argument("--arrivals", required=True, nargs=3, metavar=CORNERS,
                        help="arrival tables at SS, TT and FF")
    parser.add_argument("--out", required=True, help="folder for LEVEL.MODE.sdc")
    args = parser.parse_args()

    try:
        corners = {corner: read_arrivals(path) for corner, path in zip(CORNERS, args.arrivals)}
        pin, late, early, residuals = choose_reference(corners)
        with open(args.constraints) as handle:
            source = handle.read().splitlines()
        written = []
        for mode in MODES:
            lines = resolve(select_mode(source, mode), pin, late, early)
            header = [
                f"# {args.level} constraints for mode {mode}, for timing the block's final layout",
                f"# generated by scripts/handoff_sdc.py (make handoff) from {args.constraints}; do not edit",
                f"# layout {args.layout} (sha256 {digest(args.layout)[:16]}), commit {commit()}",
                f"# the clock reaches the reference pin {when(late)} (late) and {when(early)} (early)",
                f"# the mean arrival at the registers, within "
                + ", ".join(f"{abs(a):.3f} and {abs(b):.3f} ps at {corner}" for corner, (a, b) in residuals.items()),
            ]
            path = f"{args.out}/{args.level}.{mode}.sdc"
            with open(path, "w") as handle:
                handle.write("\n".join(header + [""] + lines) + "\n")
            written.append(path)
    except (GenerationError, OSError) as error:
        print(f"FAIL handoff-sdc/{args.level}: {error}")
        return 1
    worst = max(abs(value) for pair in residuals.values() for value in pair)
    print(f"pass handoff-sdc/{args.level}: {' '.join(written)}, reference {pin}, "
          f"offsets {late:+.3f}/{early:+.3f} ps, residual at most {worst:.3f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
