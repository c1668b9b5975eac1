#!/usr/bin/env python3
# =============================================================================
# make_kit.py : linked copy of the kit with changed libraries
# =============================================================================

import argparse
import fnmatch
import gzip
import shutil
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"make_kit.py: {message}")


def read_changes(manifest):
    changes = []
    for number, line in enumerate(manifest.read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "drop" and len(words) == 2:
            changes.append((words[1], None))
        elif words[0] == "replace" and len(words) == 3:
            source = manifest.parent / words[2]
            if not source.exists():
                fail(f"{manifest}:{number}: no file {source}")
            changes.append((words[1], source))
        else:
            fail(f"{manifest}:{number}: unparsed line: {line.strip()}")
    if not changes:
        fail(f"{manifest}: no changes")
    return changes


def main():
    parser = argparse.ArgumentParser(description="Link the installed kit into a folder, "
                                                 "with Liberty files left out or replaced")
    parser.add_argument("manifest", type=Path, help="kit.txt of a case")
    parser.add_argument("--kit", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    kit = arguments.kit.resolve()
    libraries = kit / "lib" / "NLDM"
    if not libraries.is_dir():
        fail(f"no Liberty folder at {libraries}")
    changes = read_changes(arguments.manifest)

    out = arguments.out
    if out.exists():
        shutil.rmtree(out)
    (out / "lib" / "NLDM").mkdir(parents=True)

    # Kit folders other than the Liberty views
    for entry in sorted(kit.iterdir()):
        if entry.name != "lib":
            (out / entry.name).symlink_to(entry)

    # Liberty views, first matching change wins
    used = set()
    for library in sorted(libraries.iterdir()):
        target = out / "lib" / "NLDM" / library.name
        match = next(((pattern, source) for pattern, source in changes
                      if fnmatch.fnmatchcase(library.name, pattern)), None)
        if match is None:
            target.symlink_to(library)
            continue
        pattern, source = match
        used.add(pattern)
        if source is None:
            print(f"make_kit.py: left out {library.name}")
            continue
        data = source.read_bytes()
        if library.name.endswith(".gz"):
            data = gzip.compress(data, mtime=0)
        target.write_bytes(data)
        print(f"make_kit.py: {library.name} replaced by {source.name}")

    # A pattern that matches nothing would leave the kit unchanged.
    unused = [pattern for pattern, _ in changes if pattern not in used]
    if unused:
        fail(f"no kit library matches {' '.join(unused)}")


if __name__ == "__main__":
    main()
