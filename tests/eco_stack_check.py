#!/usr/bin/env python3
import argparse
import filecmp
import fnmatch
import os
import re
import subprocess
import sys
import tempfile


def patched_files(path):
    with open(path) as handle:
        text = handle.read()
    names = re.findall(r"^\+\+\+ b/(\S+)", text, re.MULTILINE)
    if not names:
        raise ValueError(f"{path} patches no file")
    return text, names


# one file's sections of a unified patch
def sections(text, keep):
    parts = re.split(r"(?m)^(?=--- a/)", text)
    chosen = []
    for part in parts:
        match = re.match(r"--- a/(\S+)", part)
        if match and keep(match.group(1)):
            chosen.append(part)
    return "".join(chosen)


def tree(root, entries):
    found = set()
    for entry in entries:
        path = os.path.join(root, entry)
        if os.path.isfile(path):
            found.add(entry)
            continue
        if not os.path.isdir(path):
            raise ValueError(f"{path} is missing")
        for folder, folders, files in os.walk(path):
            # byte code that Python writes beside a module it imports
            folders[:] = [name for name in folders if name != "__pycache__"]
            for name in files:
                if not name.endswith(".pyc"):
                    found.add(os.path.relpath(os.path.join(folder, name), root))
    return found


def read(path, base, copy):
    with open(path, "rb") as handle:
        data = handle.read()
    return data.replace(base.encode() + b"/", copy.encode() + b"/")


def raw(path):
    with open(path, "rb") as handle:
        return handle.read()


def patch(arguments, folder):
    return subprocess.run(["patch", "--dry-run", "--force", "-R", "-p1", "-d", folder] + arguments,
                          capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser(description="A stacked change's copy against the copy of its base.")
    parser.add_argument("--base", required=True, help="the base's copy of the sources")
    parser.add_argument("--copy", required=True, help="the change's copy, patched")
    parser.add_argument("--patch", required=True, help="the change's patch")
    parser.add_argument("--holds", required=True, help="the base's own patch, whose RTL the copy must hold")
    parser.add_argument("--kept", nargs="*", default=[], help="files that the patch must leave as they are")
    parser.add_argument("--rewritten", nargs="*", default=[],
                        help="files (patterns) in which the copy step wrote the copy's path for the base's; "
                             "every other file outside the patch must equal the base's byte for byte")
    parser.add_argument("entries", nargs="+", help="files and folders copied from the base")
    arguments = parser.parse_args()
    base = os.path.normpath(arguments.base)
    copy = os.path.normpath(arguments.copy)
    failures = []

    try:
        change_text, changed = patched_files(arguments.patch)
        base_text, _ = patched_files(arguments.holds)
        base_files = tree(base, arguments.entries)
        copy_files = tree(copy, arguments.entries)
    except (OSError, ValueError) as error:
        print(f"FAIL input: {error}")
        return 2

    # the tile's sources stay as released, so that its sign-off still describes them
    for name in sorted(set(changed) & set(arguments.kept)):
        failures.append(f"the patch changes {name}, which must stay as released")

    # case files are generated again in the copy
    generated = re.compile(r"tests/cases/.*\.hex$")
    base_files = {name for name in base_files if not generated.match(name)}
    copy_files = {name for name in copy_files if not generated.match(name)}

    # every file outside the patch equal to the base's; in the files that the
    # copy step rewrites, the base's paths read as the copy's. Other files keep
    # the base's text as it is, a path that they quote included.
    for name in sorted(base_files - copy_files):
        failures.append(f"{name} is in the base but not in the copy")
    for name in sorted(copy_files - base_files - set(changed)):
        failures.append(f"{name} is in the copy but neither in the base nor in the patch")
    outside = sorted((base_files & copy_files) - set(changed))
    rewritten = [name for name in outside
                 if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.rewritten)]
    for pattern in arguments.rewritten:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in outside):
            failures.append(f"no file outside the patch matches the rewritten pattern {pattern}")
    for name in outside:
        if name in rewritten:
            expected = read(os.path.join(base, name), base, copy)
        else:
            expected = raw(os.path.join(base, name))
        if expected != raw(os.path.join(copy, name)):
            failures.append(f"{name} differs from the base outside the patch")

    # the patched files are the base's with the patch and nothing else
    with tempfile.TemporaryDirectory() as scratch:
        for name in changed:
            if name not in copy_files:
                failures.append(f"{name} is named by the patch but missing in the copy")
                continue
            os.makedirs(os.path.dirname(os.path.join(scratch, name)), exist_ok=True)
            with open(os.path.join(scratch, name), "wb") as handle:
                handle.write(raw(os.path.join(copy, name)))
        undone = subprocess.run(["patch", "--force", "-R", "-p1", "-s", "-d", scratch, "-i",
                                 os.path.abspath(arguments.patch)], capture_output=True, text=True)
        if undone.returncode:
            failures.append(f"the patch does not come off the copy: {undone.stdout.strip()} {undone.stderr.strip()}")
        else:
            for name in changed:
                if name in base_files and name in copy_files and not filecmp.cmp(
                        os.path.join(scratch, name), os.path.join(base, name), shallow=False):
                    failures.append(f"{name} is not the base's with the patch alone")

    # the base's own RTL change is held in the copy
    rtl = sections(base_text, lambda name: name.startswith("rtl/"))
    if not rtl:
        failures.append(f"{arguments.holds} changes no RTL")
    else:
        with tempfile.NamedTemporaryFile("w", suffix=".patch") as handle:
            handle.write(rtl)
            handle.flush()
            held = patch(["-i", handle.name], copy)
        if held.returncode:
            failures.append(f"the copy does not hold the RTL of {arguments.holds}: {held.stdout.strip()}")

    print(f"base {base}, copy {copy}: {len(outside)} files outside the patch ({len(rewritten)} with the copy's "
          f"paths), {len(changed)} patched")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("STACK CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
