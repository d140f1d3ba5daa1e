#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys


def commit(root):
    head = subprocess.run(["git", "-C", root, "rev-parse", "HEAD"], capture_output=True, text=True, check=True)
    status = subprocess.run(["git", "-C", root, "status", "--porcelain", "--untracked-files=no"],
                            capture_output=True, text=True, check=True)
    return head.stdout.strip() + ("-dirty" if status.stdout.strip() else "")


def check(root, manifests):
    head = commit(root)
    status = 0
    for manifest in manifests:
        commits = set()
        with open(manifest) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) != 4:
                    print(f"{manifest}: cannot read line: {line.rstrip()}")
                    return 1
                commits.add(fields[3])
        if not commits:
            print(f"{manifest}: no files")
            status = 1
        elif commits != {head} or head.endswith("-dirty"):
            print(f"{manifest}: names {', '.join(sorted(commits))}, checkout is {head}")
            status = 1
        else:
            print(f"{manifest}: commit {head}")
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+")
    parser.add_argument("--root", required=True, help="checkout the files were built from")
    parser.add_argument("--output")
    parser.add_argument("--check", action="store_true",
                        help="the files are manifests, which must name the checkout's commit, clean")
    options = parser.parse_args()
    if options.check:
        return check(options.root, options.files)
    if not options.output:
        parser.error("--output is required")

    built_from = commit(options.root)
    lines = []
    for path in options.files:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{os.path.basename(path)} {os.path.getsize(path)} {digest.hexdigest()} {built_from}\n")
    with open(options.output + ".tmp", "w") as handle:
        handle.writelines(lines)
    os.replace(options.output + ".tmp", options.output)
    print(f"{options.output}: {len(lines)} files, commit {built_from}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
