#!/usr/bin/env python3
# ============================================================================
# stage.py : run a flow stage when its inputs' content changes
# ============================================================================
"""Usage: stage.py STAMP [--after STAMP ...] [--input FILE ...]
       [--settings FILE:SECTION,... ...] [--output FILE ...] [--key TEXT]
       -- COMMAND ...

The checkout is laid anew for every build, so a stage compares the content
of its inputs with its stamp instead of file dates. --settings takes only
the named ruled sections of a settings file ("-" for the lines before the
first), so that a placement setting does not send a level back to
synthesis.
"""

import argparse
import hashlib
import os
import re
import subprocess
import sys

RULE = re.compile(r"^# -{20,}$")


def sections(path, wanted):
    """The text of the named sections of a settings file."""
    if not os.path.isfile(path):
        sys.exit(f"stage: settings file {path} is missing")
    lines = open(path).read().splitlines()
    found = {"-": []}
    current = "-"
    index = 0
    while index < len(lines):
        if RULE.match(lines[index]) and index + 2 < len(lines) and RULE.match(lines[index + 2]):
            current = lines[index + 1].lstrip("# ").strip()
            found.setdefault(current, [])
            index += 3
            continue
        found[current].append(lines[index])
        index += 1
    missing = [name for name in wanted if name not in found]
    if missing:
        sys.exit(f"stage: {path} has no section {missing[0]}")
    return "\n".join("\n".join(found[name]) for name in wanted)


def digest(after, inputs, settings, key):
    total = hashlib.sha256()
    total.update(key.encode())
    for path in after:
        if not os.path.isfile(path):
            sys.exit(f"stage: the stage before has no stamp {path}")
        total.update(open(path, "rb").read())
    for path in sorted(set(inputs)):
        if not os.path.isfile(path):
            sys.exit(f"stage: input {path} is missing")
        total.update(path.encode())
        total.update(hashlib.sha256(open(path, "rb").read()).digest())
    for item in settings:
        path, _, names = item.partition(":")
        total.update(item.encode())
        total.update(sections(path, names.split(",")).encode())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(add_help=False)
    parser.add_argument("stamp")
    parser.add_argument("--after", nargs="*", default=[])
    parser.add_argument("--input", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[])
    parser.add_argument("--output", nargs="*", default=[])
    parser.add_argument("--key", default="")
    if "--" not in sys.argv:
        sys.exit(__doc__)
    split = sys.argv.index("--")
    options = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]

    wanted = digest(options.after, options.input, options.settings, options.key)
    current = open(options.stamp).read().strip() if os.path.isfile(options.stamp) else ""
    missing = [path for path in options.output if not os.path.exists(path)]
    name = os.path.basename(options.stamp)
    if current == wanted and not missing:
        print(f"stage: {name} is up to date")
        return 0

    reason = "missing " + missing[0] if missing else "inputs changed" if current else "no stamp"
    print(f"stage: {name} runs ({reason})", flush=True)
    if os.path.exists(options.stamp):
        os.remove(options.stamp)
    result = subprocess.run(command)
    if result.returncode:
        return result.returncode
    missing = [path for path in options.output if not os.path.exists(path)]
    if missing:
        sys.exit(f"stage: {name} left no {missing[0]}")
    os.makedirs(os.path.dirname(options.stamp) or ".", exist_ok=True)
    with open(options.stamp, "w") as handle:
        handle.write(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
