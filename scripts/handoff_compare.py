# Read-back slack against sign-off's figures

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Compare read-back slack with sign-off's figures")
    parser.add_argument("-report", required=True, help="sign-off's report.json of the level")
    parser.add_argument("-tolerance", type=float, required=True, help="largest difference, ps")
    parser.add_argument("results", nargs="+", help="read-back results: design mode corner side slack_ps")
    options = parser.parse_args()

    try:
        with open(options.report) as source:
            figures = json.load(source)["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"handoff: FAIL, no sign-off figures in {options.report} ({error})")
        return 1

    # Each result line against the figure of its mode and corner
    rows, missing, unread = [], [], []
    apart = 0
    for path in options.results:
        try:
            with open(path) as source:
                lines = [line.split() for line in source if line.strip()]
        except OSError as error:
            unread.append(f"no read-back result {path} ({error})")
            continue
        if len(lines) != 2 or any(len(words) != 5 for words in lines):
            unread.append(f"{path} is not two lines of level, mode, corner, side and slack")
            continue
        for design, mode, corner, side, value in lines:
            name = f"{side}_slack_{mode}_{corner.upper()}_ns"
            readback = float(value)
            signoff = figures.get(name)
            if not isinstance(signoff, (int, float)):
                rows.append((design, mode, corner.upper(), side, readback, None))
                missing.append(f"sign-off has no figure {name}")
                continue
            rows.append((design, mode, corner.upper(), side, readback, 1000 * signoff))
            apart += abs(readback - 1000 * signoff) > options.tolerance

    print(f"handoff: {'level':9} {'mode':6} {'corner':6} {'side':6} {'read-back':>10} {'sign-off':>10} {'apart':>8}")
    for design, mode, corner, side, readback, signoff in rows:
        figure = "missing" if signoff is None else f"{signoff:.3f}"
        difference = "" if signoff is None else f"{readback - signoff:+.3f}"
        print(f"handoff: {design:9} {mode:6} {corner:6} {side:6} {readback:10.3f} {figure:>10} {difference:>8}")
    for line in unread + missing:
        print(f"handoff: {line}")
    if unread or missing or apart:
        print(f"handoff: FAIL, {apart} figures more than {options.tolerance:g} ps from sign-off's, "
              f"{len(missing)} without a sign-off figure, {len(unread)} results unread")
        return 1
    print(f"handoff: PASS, {len(rows)} figures within {options.tolerance:g} ps of sign-off's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
