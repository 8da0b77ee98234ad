# Read-back slack against sign-off's figures

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Compare read-back slack with sign-off's figures")
    parser.add_argument("-grade", required=True, help="grade of the core clock, MHz")
    parser.add_argument("-report", required=True, help="sign-off's report.json of the level at that grade")
    parser.add_argument("-tolerance", type=float, required=True, help="largest difference, ps")
    parser.add_argument("results", nargs="+", help="read-back results: design grade mode corner side slack_ps")
    options = parser.parse_args()

    try:
        with open(options.report) as source:
            figures = json.load(source)["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"handoff: FAIL at {options.grade} MHz, no sign-off figures in {options.report} ({error})")
        return 1

    # The report must time core_clk at the grade's period
    rows, missing, unread, other = [], [], [], []
    period = figures.get("period_ns")
    expected = round(1e6 / int(options.grade)) / 1000
    if not isinstance(period, (int, float)):
        missing.append("sign-off has no figure period_ns")
    elif abs(period - expected) > 5e-4:
        other.append(f"{options.report} times core_clk at {period:g} ns, not at the grade's {expected:g} ns")

    # Each result line against the figure of its mode and corner
    apart = 0
    for path in options.results:
        try:
            with open(path) as source:
                lines = [line.split() for line in source if line.strip()]
        except OSError as error:
            unread.append(f"no read-back result {path} ({error})")
            continue
        if len(lines) != 2 or any(len(words) != 6 for words in lines):
            unread.append(f"{path} is not two lines of level, grade, mode, corner, side and slack")
            continue
        if any(words[1] != options.grade for words in lines):
            unread.append(f"{path} is not for the {options.grade} MHz grade")
            continue
        for design, grade, mode, corner, side, value in lines:
            name = f"{side}_slack_{mode}_{corner.upper()}_ns"
            readback = float(value)
            signoff = figures.get(name)
            if not isinstance(signoff, (int, float)):
                rows.append((design, mode, corner.upper(), side, readback, None))
                missing.append(f"sign-off has no figure {name}")
                continue
            rows.append((design, mode, corner.upper(), side, readback, 1000 * signoff))
            apart += abs(readback - 1000 * signoff) > options.tolerance

    print(f"handoff: {'level':9} {'grade':9} {'mode':6} {'corner':6} {'side':6} {'read-back':>10} {'sign-off':>10} {'apart':>8}")
    grade = f"{options.grade} MHz"
    for design, mode, corner, side, readback, signoff in rows:
        figure = "missing" if signoff is None else f"{signoff:.3f}"
        difference = "" if signoff is None else f"{readback - signoff:+.3f}"
        print(f"handoff: {design:9} {grade:9} {mode:6} {corner:6} {side:6} {readback:10.3f} {figure:>10} {difference:>8}")
    for line in other + unread + missing:
        print(f"handoff: {line}")
    if other or unread or missing or apart:
        print(f"handoff: FAIL at {grade}, {apart} figures more than {options.tolerance:g} ps from sign-off's, "
              f"{len(missing)} without a sign-off figure, {len(unread)} results unread"
              + (", and the report is of another grade" if other else ""))
        return 1
    print(f"handoff: PASS at {grade}, {len(rows)} figures within {options.tolerance:g} ps of sign-off's in {options.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
