# DRC windows covered by several sign-off draws

# Usage: python3 drc_windows.py DRC_FOLDER ...  (each a sign-off run's drc/ folder)
# A window is known by the centre of the region that its layers share, to 2 um.
import sys, glob, klayout.db as db
seen = {}
for folder in sys.argv[1:]:
    keys = set()
    for path in glob.glob(folder + "/window*.gds"):
        layout = db.Layout(); layout.read(path); top = layout.top_cell()
        boxes = [top.dbbox_per_layer(li) for li in layout.layer_indexes()]
        boxes = [b for b in boxes if not b.empty()]
        left = max(b.left for b in boxes); bottom = max(b.bottom for b in boxes)
        right = min(b.right for b in boxes); top_y = min(b.top for b in boxes)
        keys.add((round((left + right) / 2 / 2), round((bottom + top_y) / 2 / 2)))
    seen[folder] = keys
    print(f"windows: {folder}, {len(keys)} windows")
    if not keys:
        sys.exit(f"windows: no window layouts in {folder}")
print(f"windows: {len(set().union(*seen.values()))} distinct windows in {len(seen)} draws")
