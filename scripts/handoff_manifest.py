# Hand-off manifest

import argparse
import csv
import hashlib
import os
import re
import subprocess
import sys

# Sign-off's name of each corner
CORNER_NAMES = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def expected_views(level, corners, modes):
    """List the file name, view, corner, mode and opening pattern of every view of a level."""
    views = [
        (f"{level}.gds", "gds", "", "", None),
        (f"{level}.lef", "lef", "", "", rf"^MACRO {level}$"),
        (f"{level}.v", "netlist", "", "", rf"^module {level}\b"),
        (f"{level}.pg.v", "netlist with supplies", "", "", rf"^module {level}\b"),
    ]
    for corner in corners:
        name = CORNER_NAMES[corner]
        views.append((f"{level}_{corner}.lib", "liberty", name, "", rf"^library \({level}_{corner}\)"))
        views.append((f"{level}_{corner}.spef", "spef", name, "", rf'^\*DESIGN "{level}"$'))
    for mode in modes:
        views.append((f"{level}.{mode}.sdc", "sdc", "", mode, r"^\s*create_clock\b"))
    return views


def check_view(path, pattern):
    """Return what is wrong with a view, or None."""
    if not os.path.isfile(path):
        return "is missing"
    if os.path.getsize(path) == 0:
        return "is empty"
    with open(path, "rb") as handle:
        head = handle.read(65536)
    if pattern is None:
        if not head.startswith(b"\x00\x06\x00\x02"):
            return "is not a GDS stream"
    elif not re.search(pattern, head.decode("utf-8", "replace"), re.MULTILINE):
        return f"has no line like {pattern} near its start"
    return None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def source_commit():
    """Return the commit of the working tree, marked dirty if the tree has changes."""
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "--no-optional-locks", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    return f"{commit}-dirty" if status.strip() else commit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="hand-off folder, one folder a level")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True, choices=sorted(CORNER_NAMES))
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--release", required=True, help="the release that the views belong to")
    parser.add_argument("--out", required=True)
    parser.add_argument("--extra", nargs=4, action="append", default=[], metavar=("LEVEL", "FILE", "VIEW", "PATTERN"),
                        help="a further file of a level, such as a spare map, with the pattern of its first lines")
    args = parser.parse_args()

    # Remove the earlier manifest, so that a failed check leaves none behind
    if os.path.exists(args.out):
        os.remove(args.out)

    try:
        commit = source_commit()
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"HANDOFF FAIL: the commit can't be read: {error}")
    print(f"handoff: source {commit}")

    # Check every view of each level, and any file that is not one
    rows = []
    faults = []
    for level in args.levels:
        folder = os.path.join(args.dir, level)
        views = expected_views(level, args.corners, args.modes)
        views += [(file_name, view, "", "", pattern) for extra_level, file_name, view, pattern in args.extra
                  if extra_level == level]
        for file_name, view, corner, mode, pattern in views:
            path = os.path.join(folder, file_name)
            fault = check_view(path, pattern)
            if fault:
                faults.append(f"{path} {fault}")
                continue
            size = os.path.getsize(path)
            rows.append([os.path.join(level, file_name), level, view, corner, mode, size, sha256(path),
                         args.release, commit])
            print(f"handoff: {level:9} {view:22} {corner or mode:16} {size:>10} bytes")
        known = {view[0] for view in views}
        if os.path.isdir(folder):
            for file_name in sorted(set(os.listdir(folder)) - known):
                faults.append(f"{os.path.join(folder, file_name)} is not a view of the hand-off")

    if faults:
        for fault in faults:
            print(f"handoff: {fault}")
        sys.exit(f"HANDOFF FAIL: {len(faults)} faults in {args.dir}")

    # Write the manifest
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["file", "level", "view", "corner", "mode", "bytes", "sha256", "release", "commit"])
        writer.writerows(rows)
    print(f"HANDOFF PASS: {len(rows)} views of {len(args.levels)} levels of release {args.release} in {args.out}")


if __name__ == "__main__":
    main()
