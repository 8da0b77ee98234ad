# Static IR drop of both levels, added up per rail

import argparse
import json
import re
import sys

RAIL_ITEM = re.compile(r"^drop/(\S+)$")
DROP_TEXT = re.compile(r"^(\S+) % \(at most [^)]*\)")


def rail_drops(path):
    """The report, its name, the drop of each rail in % of the supply from sign-off's ir check, and a list of faults."""
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        return {}, None, None, [f"no sign-off report {path} ({error})"]
    name = report.get("name", "?")
    check = report.get("checks", {}).get("ir") if isinstance(report.get("checks"), dict) else None
    if not isinstance(check, dict) or not check.get("items"):
        return report, name, None, [f"{path} has no items of the ir check"]

    drops, faults = {}, []
    for item in check["items"]:
        match = RAIL_ITEM.match(item.get("name", ""))
        if not match:
            continue
        text = item.get("text", "")
        value = DROP_TEXT.match(text)
        if item.get("status") == "error" or not value:
            faults.append(f"{path}: {item.get('name')} has no drop figure ({text})")
            continue
        drops[match[1]] = float(value[1])
    if not drops and not faults:
        faults.append(f"{path}: the ir check names no rail")

    # The check's own figure is the worst rail, and is written only when every rail was measured
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        faults.append(f"{path} has no figure ir_drop_pct")
    elif drops and abs(figure - max(drops.values())) > 1e-3 * max(1.0, figure):
        faults.append(f"{path}: ir_drop_pct {figure:.4g}% is not the worst rail's {max(drops.values()):.4g}%")
    return report, name, drops, faults


def figure(report, name):
    value = report.get("figures", {}).get(name)
    return value if isinstance(value, (int, float)) else None


def main():
    parser = argparse.ArgumentParser(description="Add up the static IR drop of the slice and the top per rail")
    parser.add_argument("-limit", type=float, required=True, help="limit of the sum, % of the supply")
    parser.add_argument("-slices", type=int, required=True, help="slice instances in the top")
    parser.add_argument("-grade", nargs=3, action="append", required=True, metavar=("MHZ", "SLICE_REPORT", "TOP_REPORT"),
                        help="a grade with the sign-off reports of the slice and the top at that grade")
    options = parser.parse_args()

    status = 0
    print(f"ir: {'grade':9} {'rail':5} {'slice':>8} {'top':>8} {'added':>8} {'limit':>7}")
    for grade, slice_path, top_path in options.grade:
        label = f"{grade} MHz"
        slice_report, slice_name, slice_drops, faults = rail_drops(slice_path)
        top_report, top_name, top_drops, top_faults = rail_drops(top_path)
        faults += top_faults
        if slice_drops is not None and top_drops is not None and not faults:
            if set(slice_drops) != set(top_drops):
                faults.append(f"the slice's rails {sorted(slice_drops)} are not the top's {sorted(top_drops)}")

            # The top's drop counts each slice at the power of the slice's own run only when that run
            # read the slice's GDS; a partial run does not, and the slices then draw no current
            slice_power = figure(slice_report, "power_mw")
            macro_power = figure(top_report, "macro_power_mw")
            if slice_power is None or macro_power is None:
                faults.append(f"no power_mw in {slice_path} or no macro_power_mw in {top_path}")
            elif macro_power < options.slices * slice_power * 0.999:
                faults.append(f"{top_name} counts {macro_power:.2f} mW of macro power, less than {options.slices} slices "
                              f"at the {slice_power:.2f} mW of {slice_name}, so its drop leaves the slices' current out")
        if faults:
            for fault in faults:
                print(f"ir: {label}, {fault}")
            print(f"ir: FAIL at {label}, the drop of both levels is not known")
            status = 1
            continue

        # Add up each rail and hold the sum to the limit
        over = []
        for rail in sorted(top_drops):
            added = slice_drops[rail] + top_drops[rail]
            print(f"ir: {label:9} {rail:5} {slice_drops[rail]:7.3f}% {top_drops[rail]:7.3f}% {added:7.3f}% "
                  f"{options.limit:6.1f}%")
            print(f"FIGURE ir_{grade}mhz_{rail}_added_pct {added:.3f}")
            if added > options.limit:
                over.append(f"{rail} {added:.3f}%")
        if over:
            print(f"ir: FAIL at {label}, over {options.limit:g}%: {', '.join(over)} ({slice_name} and {top_name})")
            status = 1
        else:
            print(f"ir: pass at {label}, every rail within {options.limit:g}% ({slice_name} and {top_name})")
    print("ir: FAIL" if status else "ir: PASS")
    return status


if __name__ == "__main__":
    sys.exit(main())
