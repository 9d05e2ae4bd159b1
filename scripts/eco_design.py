#!/usr/bin/env python3
"""Design description of the patched sources, for the ECO's sign-off runs."""

import argparse
import json
import os
import sys

# Keys whose values name files or folders
PATH_KEYS = ("files", "inc", "data", "spec", "model", "verilog")


def rebase(value, source, root):
    """The path inside the patched copy where the copy holds it, else the path as it is."""
    if isinstance(value, list):
        return [rebase(item, source, root) for item in value]
    if isinstance(value, str) and os.path.exists(os.path.join(root, source, value)):
        return os.path.join(source, value)
    return value


def convert(design, source, root):
    moved = 0
    kept = []
    for key in PATH_KEYS:
        for holder in (design, design.get("bench") or {}):
            if key not in holder or holder[key] is None:
                continue
            before = holder[key]
            holder[key] = rebase(before, source, root)
            for old, new in zip(before if isinstance(before, list) else [before],
                                holder[key] if isinstance(holder[key], list) else [holder[key]]):
                if old == new:
                    kept.append(old)
                else:
                    moved += 1
    return moved, kept


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="patched copy, relative to the project root")
    parser.add_argument("--out", required=True, help="folder for the converted design descriptions")
    parser.add_argument("--plusarg", action="append", default=[],
                        help="added to every bench run, for example the patched copy's case folder")
    parser.add_argument("designs", nargs="+",
                        help="design descriptions, taken from the patched copy where a patch changed them")
    args = parser.parse_args()

    root = os.getcwd()
    os.makedirs(args.out, exist_ok=True)
    for name in args.designs:
        path = os.path.join(args.source, name)
        if not os.path.exists(path):
            path = name
        with open(path) as handle:
            design = json.load(handle)
        moved, kept = convert(design, args.source, root)
        if moved == 0:
            print(f"eco_design: {name} names no file of the patched copy")
            return 1
        bench = design.get("bench") or {}
        if args.plusarg:
            if not bench.get("plusargs"):
                print(f"eco_design: {name} has no bench runs to take {' '.join(args.plusarg)}")
                return 1
            bench["plusargs"] = [" ".join([run] + args.plusarg) for run in bench["plusargs"]]
        missing = [item for item in kept if not os.path.exists(os.path.join(root, item))]
        if missing:
            print(f"eco_design: {name} names files that exist nowhere: {', '.join(missing)}")
            return 1
        target = os.path.join(args.out, os.path.basename(name))
        with open(target, "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")
        print(f"eco_design: {target}: {moved} paths into {args.source}, {len(kept)} kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
