# flow/drc_windows.py RUN_FOLDER...: distinct DRC windows over the sign-off runs given
# run with $PYTHON_EXE (klayout module); each RUN_FOLDER is a sign-off --out folder with drc/
import glob
import hashlib
import sys

import klayout.db as db

# a window is known by the shapes of its clip on one layer, which are the same for
# the same window in every run and differ between windows
WINDOW_LAYER = 7


def windows(folder):
    paths = sorted(glob.glob(f"{folder}/drc/window*.gds"))
    if not paths:
        sys.exit(f"drc windows: no window clips in {folder}/drc")
    keys = set()
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        boxes = []
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == WINDOW_LAYER:
                shapes = layout.top_cell().begin_shapes_rec(index)
                while not shapes.at_end():
                    boxes.append(str(shapes.shape().bbox().transformed(shapes.trans())))
                    shapes.next()
        if not boxes:
            sys.exit(f"drc windows: no shapes on layer {WINDOW_LAYER} in {path}")
        keys.add(hashlib.sha256("\n".join(sorted(boxes)).encode()).hexdigest())
    if len(keys) != len(paths):
        sys.exit(f"drc windows: {len(paths)} clips in {folder} but {len(keys)} distinct windows")
    return keys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: drc_windows.py RUN_FOLDER...")
    seen = set()
    for folder in sys.argv[1:]:
        keys = windows(folder)
        print(f"{folder}: {len(keys)} windows, {len(keys - seen)} new")
        seen |= keys
    print(f"distinct windows: {len(seen)}")


if __name__ == "__main__":
    main()
