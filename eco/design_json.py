#!/usr/bin/env python3
# =============================================================================
# design_json.py : design description of the ECO source copy
# =============================================================================

import argparse
import json
import pathlib
import sys

COPIED = ("rtl/", "tb/")


def moved(path, copy, root):
    if not path.startswith(COPIED):
        sys.exit(f"design_json: {path} lies outside rtl/ and tb/, which the copy holds")
    new_path = f"{copy}/{path}"
    if not (root / new_path).exists():
        sys.exit(f"design_json: {new_path} is missing from the copy")
    return new_path


def main():
    parser = argparse.ArgumentParser(description="Point design.json at the ECO source copy.")
    parser.add_argument("--base", default="design.json")
    parser.add_argument("--copy", default="build/eco/src")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    root = pathlib.Path.cwd()
    copy = args.copy.rstrip("/")
    design = json.loads((root / args.base).read_text())

    design["files"] = [moved(path, copy, root) for path in design["files"]]
    design["inc"] = [moved(path, copy, root) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path, copy, root) for path in bench["files"]]
    bench["inc"] = [moved(path, copy, root) for path in bench["inc"]]

    out = root / args.out
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"design_json: {args.out}, {len(design['files'])} design and "
          f"{len(bench['files'])} bench files in {copy}")


if __name__ == "__main__":
    main()
