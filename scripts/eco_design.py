"""Write the design description of a patched copy of the project."""

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", type=pathlib.Path)
    parser.add_argument("copy", type=pathlib.Path, help="the copy's folder, as the description names it")
    parser.add_argument("--root", type=pathlib.Path, help="where the copy lies now, if elsewhere")
    args = parser.parse_args()
    root = args.root or args.copy

    design = json.loads(args.design.read_text())

    # RTL AND BENCH FROM THE COPY
    # The bench's data files are not patched, and the bench opens them by
    # their path in the project.
    for group in (design, design["bench"]):
        for key in ("files", "inc"):
            moved = []
            for name in group[key]:
                if not (root / name).exists():
                    sys.exit(f"eco_design: {name} is not in the copy")
                moved.append(str(args.copy / name))
            group[key] = moved

    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
