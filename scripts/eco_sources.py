#!/usr/bin/env python3
"""Patched copy of the sources for an ECO."""

import argparse
import io
import os
import re
import shutil
import subprocess
import sys
import tarfile

# Words of the patch tool's output that mean a hunk did not apply exactly
# where the patch says
INEXACT = re.compile(r"offset|fuzz|FAILED|reject|Reversed|Skipping|malformed|Only garbage|can't find file", re.I)


def committed_files(paths, out):
    """Write the committed version of the paths into out, and list its files."""
    archive = subprocess.run(["git", "archive", "--format=tar", "HEAD", "--"] + paths, capture_output=True)
    if archive.returncode != 0:
        raise SystemExit("eco_sources: git archive failed: %s" % archive.stderr.decode().strip())
    with tarfile.open(fileobj=io.BytesIO(archive.stdout)) as tar:
        tar.extractall(out, filter="data")
        return [member.name for member in tar.getmembers() if member.isfile()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder of the patched copy, made anew")
    parser.add_argument("--record", required=True, help="file that lists the patches applied")
    parser.add_argument("--source", action="append", required=True, help="file or folder of the repository to copy as committed")
    parser.add_argument("--generate", action="append", default=[],
                        help="generator script of the copy to run once the patches are in, such as the case generator")
    parser.add_argument("patches", nargs="*")
    args = parser.parse_args()

    if not args.patches:
        print("eco_sources: no patch given; an ECO needs at least one")
        return 1
    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    files = committed_files(args.source, args.out)
    if not files:
        print("eco_sources: no committed file under %s" % " ".join(args.source))
        return 1
    print("eco_sources: %d committed files copied into %s" % (len(files), args.out))

    lines = []
    for patch in args.patches:
        print("eco_sources: applying %s" % patch)
        result = subprocess.run(["patch", "-p1", "--fuzz=0", "--batch", "--forward", "--no-backup-if-mismatch",
                                 "--reject-file=-", "-i", os.path.abspath(patch)],
                                cwd=args.out, capture_output=True, text=True)
        output = result.stdout + result.stderr
        for line in output.splitlines():
            print("  " + line)
        if result.returncode != 0 or INEXACT.search(output):
            print("eco_sources: %s does not apply exactly to the committed files" % patch)
            print("ERROR: the patched copy is incomplete")
            return 1
        touched = re.findall(r"^patching file (\S+)", output, re.M)
        lines.append("%s %s" % (patch, " ".join(touched)))

    # Write the generated files again with the patched generators, since the
    # patches leave them out
    for script in args.generate:
        print("eco_sources: running %s in the copy" % script)
        result = subprocess.run([sys.executable, script], cwd=args.out, capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout + result.stderr)
            print("eco_sources: %s failed in the copy" % script)
            print("ERROR: the patched copy is incomplete")
            return 1
        lines.append("%s run" % script)

    with open(args.record, "w") as stream:
        stream.write("# Patches applied to %s, in this order, with the files each changed, and the generators run\n" % args.out)
        for line in lines:
            stream.write(line + "\n")
    print("eco_sources: %d patches applied" % len(args.patches))
    return 0


if __name__ == "__main__":
    sys.exit(main())
