#!/usr/bin/env python3
import hashlib
import os
import subprocess
import sys

if len(sys.argv) != 4:
    sys.exit("usage: manifest.py HANDOFF_DIR SOURCES.tsv RUN")
folder, sources_path, run = sys.argv[1:]
run = run.strip() or "unnamed"
if any(character in run for character in "\t\n"):
    sys.exit("manifest: the run name holds a tab or a line break")


def git(*arguments):
    result = subprocess.run(["git"] + list(arguments), capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("manifest: git %s failed: %s" % (" ".join(arguments), result.stderr.strip()))
    return result.stdout


commit = git("rev-parse", "HEAD").strip()
tree = "modified" if git("status", "--porcelain").strip() else "clean"

sources = {}
for line in open(sources_path):
    fields = line.rstrip("\n").split("\t")
    if len(fields) != 2:
        sys.exit("manifest: unparsed line in %s: %s" % (sources_path, line.rstrip()))
    sources[fields[0]] = fields[1]

names = []
for root, _, files in os.walk(folder):
    for name in files:
        names.append(os.path.relpath(os.path.join(root, name), folder))
names = sorted(name for name in names if name != "manifest.tsv")
unlisted = [name for name in names if name not in sources]
if unlisted:
    sys.exit("manifest: no source is recorded for %s" % ", ".join(unlisted))
missing = [name for name in sources if name not in names]
if missing:
    sys.exit("manifest: recorded files are missing: %s" % ", ".join(sorted(missing)))

with open(os.path.join(folder, "manifest.tsv"), "w") as out:
    out.write("file\tsha256\tbytes\tsource\trun\tcommit\twork_tree\n")
    for name in names:
        path = os.path.join(folder, name)
        digest = hashlib.sha256()
        with open(path, "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                digest.update(block)
        out.write("\t".join([name, digest.hexdigest(), str(os.path.getsize(path)), sources[name], run, commit, tree]) + "\n")
print("manifest: %d files of run %s, commit %s, work tree %s" % (len(names), run, commit[:12], tree))
