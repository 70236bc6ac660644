#!/usr/bin/env python3
# ============================================================================
# bad_views.py : hand-off tree with one view broken
# ============================================================================
"""Usage: bad_views.py HANDOFF_DIR OUT_DIR --empty LEVEL/FILE
       bad_views.py HANDOFF_DIR OUT_DIR --swap LEVEL/FILE LEVEL/FILE

OUT_DIR mirrors the hand-off tree by links. --empty leaves one view as an
empty file, --swap exchanges two views.
"""

import argparse
import os
import shutil
import sys


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("handoff")
    parser.add_argument("out")
    parser.add_argument("--empty")
    parser.add_argument("--swap", nargs=2)
    options = parser.parse_args()
    if not options.empty and not options.swap:
        sys.exit(__doc__)

    if os.path.isdir(options.out):
        shutil.rmtree(options.out)
    for level in ("cqf_port", "cqf_top"):
        source = os.path.join(options.handoff, level)
        if not os.path.isdir(source):
            sys.exit(f"bad_views: {source} is missing")
        os.makedirs(os.path.join(options.out, level))
        for name in os.listdir(source):
            os.symlink(os.path.abspath(os.path.join(source, name)), os.path.join(options.out, level, name))

    if options.empty:
        target = os.path.join(options.out, options.empty)
        if not os.path.lexists(target):
            sys.exit(f"bad_views: no view {options.empty}")
        os.remove(target)
        open(target, "w").close()
        print(f"bad_views: {options.empty} left empty")
    else:
        first, second = (os.path.join(options.out, name) for name in options.swap)
        for path in (first, second):
            if not os.path.lexists(path):
                sys.exit(f"bad_views: no view {path}")
        first_target, second_target = os.readlink(first), os.readlink(second)
        os.remove(first)
        os.remove(second)
        os.symlink(second_target, first)
        os.symlink(first_target, second)
        print(f"bad_views: {options.swap[0]} and {options.swap[1]} swapped")


if __name__ == "__main__":
    main()
