#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# manifest.py: sizes and checksums of a hand-off folder
# ----------------------------------------------------------------------------

import argparse
import hashlib
import os
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--run", required=True)
parser.add_argument("--name", default="manifest.tsv")
arguments = parser.parse_args()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout


# Any change to the working tree, new files included, marks the commit dirty.
commit = git("rev-parse", "HEAD").strip()
if git("status", "--porcelain"):
    commit += "-dirty"

rows = []
for folder, _, names in os.walk(arguments.folder):
    for name in names:
        path = os.path.join(folder, name)
        relative = os.path.relpath(path, arguments.folder)
        if relative == arguments.name:
            continue
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        rows.append((relative, os.path.getsize(path), digest.hexdigest()))
if not rows:
    sys.exit(f"manifest: no files in {arguments.folder}")

with open(os.path.join(arguments.folder, arguments.name), "w") as stream:
    stream.write(f"# commit\t{commit}\n# run\t{arguments.run}\n")
    stream.write("file\tbytes\tsha256\n")
    for relative, size, digest in sorted(rows):
        stream.write(f"{relative}\t{size}\t{digest}\n")
print(f"manifest: {len(rows)} files, commit {commit}, run {arguments.run}")
