"""Dates every tracked file by the commit that last changed its content.

The flow (OpenROAD-flow-scripts) redoes a stage when an input is newer than the stage's
result. A new checkout dates every file at the moment it was written, which would redo every
stage of a kept build folder. Each tracked file that matches the checked-out commit gets the
time of the last commit that changed it instead, so that a stage is redone only when the
content of one of its inputs changed after the stage was built. Files with local changes keep
their own date.

Usage: python3 scripts/restamp.py   (from anywhere inside the checkout)
"""

import json
import os
import subprocess
import sys

# design.json also holds the bench settings, which the flow does not read, so it is dated by the
# last commit that changed its file list
FILE_LIST = "design.json"


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout


def file_list(revision):
    try:
        return json.loads(git("show", f"{revision}:{FILE_LIST}")).get("files")
    except (subprocess.CalledProcessError, ValueError):
        return None


# the oldest commit of the newest run of commits whose file list equals the checked-out one
def file_list_date(stamp):
    current = file_list("HEAD")
    for line in git("log", "--format=%H %ct", "--no-renames", "HEAD", "--", FILE_LIST).splitlines():
        revision, date = line.split()
        if file_list(revision) != current:
            break
        stamp = int(date)
    return stamp


def main():
    try:
        top = git("rev-parse", "--show-toplevel").strip()
    except (OSError, subprocess.CalledProcessError):
        print("restamp: not a git checkout; stages follow the files' own dates")
        return 0
    os.chdir(top)
    tracked = set(git("ls-files", "-z").split("\0")) - {""}
    changed = set(git("diff", "--name-only", "-z", "HEAD").split("\0")) - {""}
    # the log runs newest first, so the first time a file is named is its last change
    dated = {}
    stamp = None
    for line in git("log", "--format=@%ct", "--name-only", "--no-renames", "HEAD").splitlines():
        if line.startswith("@"):
            stamp = int(line[1:])
        elif line and line not in dated:
            dated[line] = stamp
    if FILE_LIST in dated and FILE_LIST not in changed:
        dated[FILE_LIST] = file_list_date(dated[FILE_LIST])
    count = 0
    for name in sorted(tracked - changed):
        if name not in dated or not os.path.isfile(name) or os.path.islink(name):
            continue
        os.utime(name, (dated[name], dated[name]), follow_symlinks=False)
        count += 1
    print(f"restamp: {count} files dated by their last commit, {len(changed & tracked)} with local changes kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
