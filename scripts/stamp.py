#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def tree_hash(path):
    digest = hashlib.sha256()
    for root, folders, files in os.walk(path):
        folders.sort()
        for name in sorted(files):
            member = os.path.join(root, name)
            digest.update(f"{file_hash(member)}  {os.path.relpath(member, path)}\n".encode())
    return digest.hexdigest()


def listing(inputs, variables):
    lines = []
    for path in inputs:
        if os.path.isdir(path):
            lines.append(f"{tree_hash(path)}  {path}/")
        elif os.path.isfile(path):
            lines.append(f"{file_hash(path)}  {path}")
        else:
            sys.exit(f"stamp: missing input {path}")
    lines += [f"variable {item}" for item in variables]
    return "".join(line + "\n" for line in lines)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except FileNotFoundError:
        return None


def changes(old, new):
    if old is None:
        return "no stamp"
    before = set(old.splitlines())
    changed = [line.split("  ", 1)[-1] for line in new.splitlines() if line not in before]
    return ", ".join(changed) if changed else "inputs removed"


# A current stage gets the date of its oldest output, and a stale one the date of now, so that
# make compares the stamp with the outputs and never with the dates of a checkout. The new
# listing waits in STAMP.next until the stage's recipe has ended.
def check(stamp, outputs, inputs, variables, adopt):
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    new = listing(inputs, variables)
    old = read(stamp)
    missing = [path for path in outputs if not os.path.exists(path)]
    if adopt and not missing and old != new:
        with open(stamp, "w") as handle:
            handle.write(new)
        old = new
        print(f"stamp: {stamp} adopted for the existing {' '.join(outputs)}")
    if old == new and not missing:
        if os.path.exists(stamp + ".next"):
            os.remove(stamp + ".next")
        oldest = min(os.stat(path).st_mtime_ns for path in outputs)
        os.utime(stamp, ns=(oldest, oldest))
        return
    if adopt:
        sys.exit(f"stamp: {stamp} not adopted, missing {' '.join(missing)}")
    reason = f"missing {' '.join(missing)}" if missing else changes(old, new)
    print(f"stamp: {os.path.basename(stamp)} reruns ({reason})")
    with open(stamp + ".next", "w") as handle:
        handle.write(new)
    if old is None:
        open(stamp, "w").close()
    os.utime(stamp)


def done(stamp):
    if os.path.exists(stamp + ".next"):
        os.replace(stamp + ".next", stamp)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    checking = commands.add_parser("check")
    checking.add_argument("stamp")
    checking.add_argument("--outputs", nargs="+", required=True)
    checking.add_argument("--inputs", nargs="*", default=[])
    checking.add_argument("--variables", nargs="*", default=[])
    finishing = commands.add_parser("done")
    finishing.add_argument("stamp")
    arguments = parser.parse_args()
    if arguments.command == "check":
        adopt = os.environ.get("STAMP_ADOPT") == "1"
        check(arguments.stamp, arguments.outputs, arguments.inputs, arguments.variables, adopt)
    else:
        done(arguments.stamp)


if __name__ == "__main__":
    main()
