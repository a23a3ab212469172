#!/usr/bin/env python3
# ============================================================================
# manifest.py : sizes, hashes and commit of the hand-off files
# ============================================================================
# Usage: manifest.py HANDOFF_DIR OUT LEVEL=BUILD_DIR... -- FILE...

import hashlib
import os
import subprocess
import sys


def fail(message):
    print(f"manifest: FAIL, {message}")
    sys.exit(1)


folder, out_path = sys.argv[1:3]
rest = sys.argv[3:]
if "--" not in rest:
    fail("no -- between the builds and the files")
split = rest.index("--")
builds = [entry.split("=", 1) for entry in rest[:split]]
expected = rest[split + 1:]
if not expected or any(len(build) != 2 for build in builds):
    fail("no files, or a build not given as LEVEL=DIR")


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode:
        fail(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
# Every level folder must hold exactly the files named, so that a file left
# from an earlier build cannot pass as part of this one.
found = set()
for level in sorted({path.split("/")[0] for path in expected}):
    for name in os.listdir(os.path.join(folder, level)):
        found.add(f"{level}/{name}")
missing = sorted(set(expected) - found)
extra = sorted(found - set(expected))
if missing:
    fail(f"missing {' '.join(missing)}")
if extra:
    fail(f"not part of the hand-off: {' '.join(extra)}")

rows = []
for path in sorted(expected):
    digest = hashlib.sha256()
    with open(os.path.join(folder, path), "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    rows.append((os.path.getsize(os.path.join(folder, path)), digest.hexdigest(), path))

# ----------------------------------------------------------------------------
# Commit
# ----------------------------------------------------------------------------
commit = git("rev-parse", "HEAD").strip()
changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]

lines = ["Navarrete-ORC hand-off", ""]
lines += [f"build   {level}: {path}" for level, path in builds]
lines.append(f"commit  {commit}")
if changes:
    lines.append("tree    dirty, these paths differ from the commit:")
    lines += [f"          {change}" for change in changes]
else:
    lines.append("tree    clean")
lines.append("")
width = max(len(str(size)) for size, _, _ in rows)
lines.append(f"{'bytes':>{width}}  {'sha256':64}  file")
lines += [f"{size:>{width}}  {digest}  {path}" for size, digest, path in rows]
with open(out_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"manifest: {len(rows)} files, {sum(size for size, _, _ in rows)} bytes, commit {commit[:12]}"
      f"{', tree dirty' if changes else ''}")
