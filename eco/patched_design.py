#!/usr/bin/env python3
"""Write the design.json of a patched copy of rtl/ and tb/."""

import argparse
import json
import pathlib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="design.json of the base revision")
    parser.add_argument("--source", required=True, help="folder that holds the patched rtl/ and tb/")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", action="append", default=[], help="plusargs of a run to add")
    parser.add_argument("--drop", action="append", default=[], help="plusargs of a base run to leave out")
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    source = pathlib.Path(args.source)
    for folder in ("rtl", "tb"):
        if not (source / folder).is_dir():
            raise SystemExit(f"{source / folder} is missing")

    def moved(path):
        copy = source / path
        if path.split("/")[0] in ("rtl", "tb") and copy.is_file():
            return str(copy)
        raise SystemExit(f"{path} has no copy in {source}")

    # files that the patch adds to rtl/ follow the base's own
    files = [moved(path) for path in design["files"]]
    listed = set(design["files"])
    for path in sorted((source / "rtl").glob("*.sv")):
        name = f"rtl/{path.name}"
        if name not in listed:
            files.append(str(path))
    design["files"] = files

    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [str(source / "tb")] + [folder for folder in bench["inc"] if folder != "tb"]
    for run in args.drop:
        if run not in bench["plusargs"]:
            raise SystemExit(f"no run {run} in {args.design}")
    bench["plusargs"] = [run for run in bench["plusargs"] if run not in args.drop] + args.run

    pathlib.Path(args.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
