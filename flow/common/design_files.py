# ============================================================================
# design_files.py
# RTL file list of a design description
# ============================================================================

import glob
import json
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: design_files.py DESIGN_JSON")
    with open(sys.argv[1]) as handle:
        design = json.load(handle)

    files = []
    for pattern in design["files"]:
        matches = sorted(glob.glob(pattern))
        if not matches:
            sys.exit(f"design_files.py: {pattern} matches no file")
        files.extend(name for name in matches if name not in files)
    print(" ".join(files))


if __name__ == "__main__":
    main()
