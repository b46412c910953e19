#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys


class ManifestError(Exception):
    pass


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise ManifestError(f"git {' '.join(arguments)}: {result.stderr.strip() or 'exit ' + str(result.returncode)}")
    return result.stdout


def source_state():
    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    if not changes:
        return commit, "tree clean"
    return commit, f"tree with uncommitted changes in {len(changes)} paths: " + ", ".join(
        line[3:] for line in changes)


def main():
    parser = argparse.ArgumentParser(description="write the manifest of the hand-off views")
    parser.add_argument("folder", help="hand-off folder")
    parser.add_argument("views", nargs="+", help="file names of the views, relative to the folder")
    parser.add_argument("--output", default="MANIFEST", help="manifest file name in the folder")
    arguments = parser.parse_args()

    try:
        rows = []
        for name in arguments.views:
            path = os.path.join(arguments.folder, name)
            if not os.path.isfile(path):
                raise ManifestError(f"view {path} is missing")
            size = os.path.getsize(path)
            if size == 0:
                raise ManifestError(f"view {path} is empty")
            rows.append((checksum(path), size, name))

        # a file in the folder without a checksum would ship unchecked
        listed = set(arguments.views) | {arguments.output, arguments.output + ".new"}
        strays = sorted(name for name in os.listdir(arguments.folder)
                        if os.path.isfile(os.path.join(arguments.folder, name)) and name not in listed)
        if strays:
            raise ManifestError(f"{arguments.folder} holds files that are not views: {', '.join(strays)}")

        commit, tree = source_state()
    except (OSError, ManifestError) as error:
        print(f"FAIL hand-off manifest: {error}")
        return 1

    lines = [
        "# hand-off views of bmr, written by scripts/handoff_manifest.py",
        f"commit {commit}",
        tree,
        "# sha256, bytes, file",
    ]
    lines += [f"{digest}  {size:>12}  {name}" for digest, size, name in sorted(rows, key=lambda row: row[2])]
    target = os.path.join(arguments.folder, arguments.output)
    with open(target + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(target + ".new", target)
    print(f"hand-off manifest: {len(rows)} views, {sum(row[1] for row in rows):,} bytes, commit {commit[:12]}, {tree.split(':')[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
