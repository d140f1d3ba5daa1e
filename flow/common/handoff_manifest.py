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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+")
    parser.add_argument("--root", required=True, help="checkout the files were built from")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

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
