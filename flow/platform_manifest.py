#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys

HEADER = [
    "# SHA-256 of every file that flow/platform.tcl writes, relative to its output folder.",
    "# Written by flow/platform_manifest.py (make platform-manifest) from a generation out of",
    "# the installed kit. Do not edit it by hand: regenerate it with the change that it follows.",
]


def fail(message):
    sys.exit(f"platform manifest: {message}")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# every file below the folder, by path relative to it
def scan(folder):
    if not os.path.isdir(folder):
        fail(f"no folder {folder}")
    sums = {}
    for root, directories, files in os.walk(folder):
        directories.sort()
        for name in files:
            path = os.path.join(root, name)
            sums[os.path.relpath(path, folder)] = digest(path)
    if not sums:
        fail(f"{folder} holds no file")
    return sums


def read_manifest(path):
    if not os.path.isfile(path):
        fail(f"no manifest {path}")
    sums = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            words = line.split("  ", 1)
            if len(words) != 2 or len(words[0]) != 64 or not words[1]:
                fail(f"{path}:{number}: expected 'SHA-256  PATH'")
            if words[1] in sums:
                fail(f"{path}:{number}: {words[1]} is listed twice")
            sums[words[1]] = words[0]
    if not sums:
        fail(f"{path} lists no file")
    return sums


def write(folder, manifest):
    sums = scan(folder)
    with open(manifest, "w") as handle:
        handle.write("\n".join(HEADER) + "\n")
        for name in sorted(sums):
            handle.write(f"{sums[name]}  {name}\n")
    print(f"platform manifest: {len(sums)} files written to {manifest}")


def check(folder, manifest):
    expected = read_manifest(manifest)
    found = scan(folder)
    differences = 0
    for name in sorted(set(expected) | set(found)):
        if name not in found:
            print(f"missing {name}")
        elif name not in expected:
            print(f"extra {name}")
        elif found[name] != expected[name]:
            print(f"changed {name}")
        else:
            continue
        differences += 1
    if differences:
        print(f"platform manifest: FAIL, {differences} of {len(expected)} files differ from {manifest}")
        return 1
    print(f"platform manifest: PASS, {len(found)} files equal to {manifest}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("folder")
    parser.add_argument("manifest")
    arguments = parser.parse_args()
    if arguments.action == "write":
        write(arguments.folder, arguments.manifest)
        return 0
    return check(arguments.folder, arguments.manifest)


if __name__ == "__main__":
    sys.exit(main())
