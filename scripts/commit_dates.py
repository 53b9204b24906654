#!/usr/bin/env python3
"""Set each tracked file's date to that of the last commit that changed it.

make decides by dates, and a checkout gives every file the time of the checkout. A build folder
kept from an earlier checkout of the same commits would then be built again from the start,
although no input changed. With each file dated by its last commit, a stage is built again only
when a commit changed one of its inputs after the stage was built. Files with changes that are
not committed keep their dates. 'make layout' runs this first; it needs the full history.
"""
import os
import subprocess
import sys


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout


def main():
    os.chdir(git("rev-parse", "--show-toplevel").strip())
    if git("rev-parse", "--is-shallow-repository").strip() == "true":
        sys.exit("commit_dates: the clone is shallow, so a file's last commit is not known")
    tracked = set(git("ls-files", "-z").split("\0")) - {""}
    modified = set()
    for line in git("status", "--porcelain", "-z", "--untracked-files=no").split("\0"):
        if line:
            modified.add(line[3:])
    dates = {}
    stamp = None
    for line in git("-c", "core.quotePath=false", "log", "--format=@%ct", "--name-only", "--no-renames", "HEAD").splitlines():
        if line.startswith("@"):
            stamp = int(line[1:])
        elif line and stamp is not None and line in tracked and line not in dates:
            dates[line] = stamp
    missing = sorted(tracked - set(dates))
    if missing:
        sys.exit(f"commit_dates: no commit found for {len(missing)} tracked files, first {missing[0]}")
    changed = 0
    for path, stamp in dates.items():
        if path in modified or os.path.islink(path):
            continue
        if int(os.stat(path).st_mtime) != stamp:
            os.utime(path, (stamp, stamp))
            changed += 1
    print(f"commit_dates: {len(dates)} tracked files, {changed} dated by their last commit, "
          f"{len(modified)} with uncommitted changes left as they are")


if __name__ == "__main__":
    main()
