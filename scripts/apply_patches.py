#!/usr/bin/env python3
"""Apply the ECO patches to copies of the released sources.

The copies are written only where their content changes, so that make redoes a stage when a patch or a released
file changes and not when the copy is merely refreshed.
"""

import argparse
import filecmp
import pathlib
import shutil
import subprocess
import sys
import tempfile


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder that receives the patched copies")
    parser.add_argument("--source", action="append", required=True, help="released folder to copy, such as rtl")
    parser.add_argument("patches", nargs="*", help="unified diffs with a/ and b/ prefixes, applied in order")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    with tempfile.TemporaryDirectory() as work:
        work = pathlib.Path(work)
        for source in args.source:
            shutil.copytree(source, work / pathlib.Path(source).name)
        for patch in args.patches:
            result = subprocess.run(["patch", "-p1", "-d", str(work), "-i", str(pathlib.Path(patch).resolve()),
                                     "--batch", "--forward", "--no-backup-if-mismatch", "--reject-file=-"],
                                    capture_output=True, text=True)
            if result.returncode != 0:
                sys.exit(f"apply_patches: {patch} does not apply:\n{result.stdout}{result.stderr}")
            print(f"applied {patch}")

        changed = 0
        for source in args.source:
            name = pathlib.Path(source).name
            fresh = {path.relative_to(work / name) for path in (work / name).rglob("*") if path.is_file()}
            target = out / name
            for old in [path for path in target.rglob("*") if path.is_file()] if target.exists() else []:
                if old.relative_to(target) not in fresh:
                    old.unlink()
                    changed += 1
            for relative in sorted(fresh):
                copy = target / relative
                if copy.exists() and filecmp.cmp(copy, work / name / relative, shallow=False):
                    continue
                copy.parent.mkdir(parents=True, exist_ok=True)
                shutil.copyfile(work / name / relative, copy)
                changed += 1
        print(f"{changed} file(s) of {out} written")


if __name__ == "__main__":
    main()
