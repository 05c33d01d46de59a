"""Count the DRC windows that several sign-off runs drew, and how many
they share.

Each sign-off DRC run writes the windows it drew as drc/window<N>.gds in
its --out folder. A window is named here by the centre of its shapes on
GDS layer 12 (ASAP7 M1), rounded to 4 um, which is well under the
window pitch. Used for the release 1.1 record.

Run with the Python that has the klayout module:
    $PYTHON_EXE runs/experiments/drc_windows.py OUT1 OUT2 ...
"""
import glob
import sys

import klayout.db as db


def windows(out):
    files = sorted(glob.glob(out + "/drc/window*.gds"))
    if not files:
        sys.exit(f"drc_windows: no window GDS in {out}/drc")
    keys = set()
    for name in files:
        layout = db.Layout()
        layout.read(name)
        layer = layout.find_layer(12, 0)
        if layer is None:
            sys.exit(f"drc_windows: {name} has no layer 12")
        box = layout.top_cell().dbbox_per_layer(layer)
        if box.empty():
            sys.exit(f"drc_windows: {name} has no shape on layer 12")
        keys.add((round(box.center().x / 4), round(box.center().y / 4)))
    if len(keys) != len(files):
        sys.exit(f"drc_windows: {out}: {len(files)} windows but {len(keys)} centres")
    return keys


runs = {out: windows(out) for out in sys.argv[1:]}
for out, keys in runs.items():
    print(f"{out}: {len(keys)} windows")
names = list(runs)
for i, a in enumerate(names):
    for b in names[i + 1:]:
        print(f"{a} and {b}: {len(runs[a] & runs[b])} shared")
print(f"together: {len(set().union(*runs.values()))} windows")
