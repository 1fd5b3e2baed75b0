#!/usr/bin/env python3
"""Give unchanged flow inputs back the date of their last build.

The flow decides what to rebuild by file dates, and a fresh checkout dates
every file now. This script keeps, per build folder, each input's content
hash and date. An input whose content matches the recorded hash gets the
recorded date back, so only inputs whose content changed look new.

Usage: keep_dates.py STATE_FILE FILE...
"""

import hashlib
import json
import os
import sys


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main(argv):
    if len(argv) < 2:
        print("usage: keep_dates.py STATE_FILE FILE...", file=sys.stderr)
        return 2
    state_path, files = argv[0], argv[1:]
    state = {}
    if os.path.exists(state_path):
        with open(state_path) as handle:
            state = json.load(handle)
    restored = 0
    for path in files:
        key = os.path.abspath(path)
        current = digest(path)
        entry = state.get(key)
        if entry and entry["sha256"] == current:
            os.utime(path, ns=(entry["mtime_ns"], entry["mtime_ns"]))
            restored += 1
        else:
            state[key] = {"sha256": current, "mtime_ns": os.stat(path).st_mtime_ns}
    os.makedirs(os.path.dirname(os.path.abspath(state_path)), exist_ok=True)
    with open(state_path + ".tmp", "w") as handle:
        json.dump(state, handle, indent=1, sort_keys=True)
    os.replace(state_path + ".tmp", state_path)
    print(f"keep_dates: {restored} of {len(files)} inputs unchanged since the last build")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
