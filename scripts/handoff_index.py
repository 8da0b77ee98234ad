# Hand-off index of one level

import argparse
import re
import sys
from pathlib import Path

VIEWS = {
    "{level}.gds": "layout, with the kit's cells and the blocks merged in",
    "{level}.lef": "abstract: outline, pins, blockages and supply straps",
    "{level}_ss.lib": "timing view at SS",
    "{level}_tt.lib": "timing view at TT",
    "{level}_ff.lib": "timing view at FF",
    "{level}.v": "routed netlist, scan chains stitched",
    "{level}.spef": "parasitics of the routed layout",
    "{level}_scan_chains.txt": "scan chains as routed",
    "{level}_pins.csv": "pin assignment",
}
MODES = ("func", "shift")
CORNERS = ("ss", "ff")
SHIFT_PERIOD_PS = 10000


def fail(message):
    print(f"handoff: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Write the index of a level's hand-off folder")
    parser.add_argument("-level", required=True)
    parser.add_argument("-built", type=int, required=True, help="grade that the layout is built for, MHz")
    parser.add_argument("-grades", required=True, help="grades of the core clock, MHz")
    parser.add_argument("folder")
    options = parser.parse_args()
    level = options.level
    grades = [int(grade) for grade in options.grades.split()]
    folder = Path(options.folder)
    if options.built not in grades:
        fail(f"the layout's grade {options.built} MHz is not among {grades}")

    # Sort every file into the views of both grades and the SDCs of one grade
    views = {pattern.format(level=level): use for pattern, use in VIEWS.items()}
    sdc_name = re.compile(rf"^{re.escape(level)}_(\d+)mhz_({'|'.join(MODES)})_({'|'.join(CORNERS)})\.sdc$")
    rows = []
    found = set()
    bodies = {}
    for path in sorted(folder.iterdir()):
        if path.name == "README.txt":
            continue
        if path.name in views:
            rows.append((path.name, "every", views[path.name]))
            continue
        match = sdc_name.match(path.name)
        if not match:
            fail(f"{path} is neither a view nor a grade's SDC")
        grade, mode, corner = int(match[1]), match[2], match[3]
        if grade not in grades:
            fail(f"{path} is for {grade} MHz, which is not a grade of the block")

        # The title and the core clock must be the grade's
        with open(path) as source:
            text = source.read()
        if f", {grade} MHz grade," not in text.partition("\n")[0]:
            fail(f"{path}: the title line does not name the {grade} MHz grade")
        period = re.search(r"^create_clock -name core_clk -period (\S+)", text, re.MULTILINE)
        expected = SHIFT_PERIOD_PS if mode == "shift" else round(1e6 / grade)
        if not period or abs(float(period[1]) - expected) > 0.5:
            fail(f"{path}: core_clk period {period[1] if period else 'missing'}, {expected} ps expected")
        found.add((grade, mode, corner))
        bodies.setdefault((mode, corner), set()).add(text.partition("\n")[2])
        rows.append((path.name, f"{grade} MHz", f"{mode} mode at {corner.upper()}, with {level}_{corner}.lib"))

    missing = [name for name in views if not (folder / name).is_file()]
    missing += [f"{level}_{grade}mhz_{mode}_{corner}.sdc" for grade in grades for mode in MODES for corner in CORNERS
                if (grade, mode, corner) not in found]
    if missing:
        fail(f"{folder} lacks {', '.join(missing)}")

    # Write the index
    others = " and ".join(f"{grade} MHz" for grade in grades if grade != options.built)
    same = [mode for mode in MODES if all(len(bodies[mode, corner]) == 1 for corner in CORNERS)]
    width = max(len(name) for name, _, _ in rows) + 2
    lines = [
        f"{level} hand-off views",
        "",
        f"The layout is built for the {options.built} MHz grade of core_clk, and serves the {others} grade as well.",
        "The GDS, LEF, Liberty, netlist and SPEF serve every grade. Each SDC serves only the grade in its",
        "name. Use the SDC of your grade, mode and corner with the Liberty view of that corner.",
    ]
    for mode in same:
        lines.append(f"The {mode} SDCs of the grades differ only in their title line.")
    lines += ["", f"{'File':{width}}{'Grade':11}Use"]
    lines += [f"{name:{width}}{grade:11}{use}" for name, grade, use in rows]
    (folder / "README.txt").write_text("\n".join(lines) + "\n")
    print(f"handoff: {level} index of {len(rows)} files in {folder / 'README.txt'}, "
          f"{len(found)} SDCs for {len(grades)} grades")
    return 0


if __name__ == "__main__":
    sys.exit(main())
