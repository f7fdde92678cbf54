#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

# EDITS
# Each edit must match exactly once in its file, or the copy is not made.
REVISION = re.compile(r"(\.VALUE \(8'h)([0-9A-Fa-f]{2})(\))")
CLEAR_FIRST = ("beq_regs.v", re.compile(r"\bif \(sat_set\) begin"), "if (sat_set && !sat_clear) begin")
MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)


def fail(message):
    print(message)
    sys.exit(1)


# Returns the number of the changed line.
def substitute(path, pattern, replacement, label):
    text = path.read_text()
    found = len(pattern.findall(text))
    if found != 1:
        fail("%s: %d places for %s, exactly one is needed" % (path, found, label))
    changed = pattern.sub(replacement, text)
    before = text.splitlines()
    after = changed.splitlines()
    lines = [index for index in range(len(before)) if before[index] != after[index]]
    if len(before) != len(after) or len(lines) != 1:
        fail("%s: %s changed %d lines, exactly one is needed" % (path, label, len(lines)))
    path.write_text(changed)
    return lines[0] + 1


def main():
    parser = argparse.ArgumentParser(description="Copy the RTL of a release for comparison, with checked edits.")
    parser.add_argument("design", type=Path, help="design description of the release's patched copy")
    parser.add_argument("copy", type=Path)
    parser.add_argument("--revision", help="REVISION value of the copy, two hex digits")
    parser.add_argument("--clear-first", action="store_true", help="a clear of SATURATED wins over a set that meets it")
    parser.add_argument("--prefix", help="prefix for the name of every module of the copy")
    parser.add_argument("--patch", type=Path, action="append", default=[], help="a patch of rtl/ to apply to the copy")
    arguments = parser.parse_args()

    sources = [Path(name) for name in json.loads(arguments.design.read_text())["files"]]
    if arguments.copy.exists():
        shutil.rmtree(arguments.copy)
    rtl = arguments.copy / "rtl"
    rtl.mkdir(parents=True)
    names = [source.name for source in sources]
    if len(set(names)) != len(names):
        fail("%s: two RTL files share a name" % arguments.design)
    for source in sources:
        if not source.is_file():
            fail("%s: missing" % source)
        shutil.copy(source, rtl / source.name)
    copies = [rtl / name for name in names]

    # PATCHES
    for patch in arguments.patch:
        result = subprocess.run(["patch", "-s", "-p1", "-d", str(arguments.copy), "-i", str(patch.resolve())],
                                capture_output=True, text=True)
        if result.returncode != 0 or list(arguments.copy.rglob("*.rej")) or list(arguments.copy.rglob("*.orig")):
            fail("%s: does not apply to the copy: %s" % (patch, (result.stdout + result.stderr).strip()))
        print("%s: %s applied" % (arguments.copy, patch))

    # REVISION
    if arguments.revision is not None:
        if not re.fullmatch(r"[0-9A-Fa-f]{2}", arguments.revision):
            fail("--revision takes two hex digits, not %s" % arguments.revision)
        value = arguments.revision.upper()
        path = rtl / "beq_regs.v"
        values = REVISION.findall(path.read_text())
        if len(values) == 1 and values[0][1].upper() == value:
            print("%s: REVISION stays 0x00%s" % (path, value))
        else:
            line = substitute(path, REVISION, lambda match: match.group(1) + value + match.group(3), "the REVISION value")
            print("%s:%d: REVISION 0x00%s becomes 0x00%s" % (path, line, values[0][1].upper(), value))

    # SATURATED
    if arguments.clear_first:
        name, pattern, replacement = CLEAR_FIRST
        line = substitute(rtl / name, pattern, replacement, "the set of SATURATED")
        print("%s:%d: %s" % (rtl / name, line, (rtl / name).read_text().splitlines()[line - 1].strip()))

    # MODULE NAMES
    # Every module declared in the copy takes the prefix, at its declaration and wherever its
    # name stands as a word. Cells and SRAMs of the kit are declared elsewhere and keep theirs.
    if arguments.prefix is not None:
        texts = {path: path.read_text() for path in copies}
        modules = sorted({name for text in texts.values() for name in MODULE.findall(text)})
        if not modules:
            fail("%s: no modules to rename" % arguments.copy)
        clash = [name for name in modules if name.startswith(arguments.prefix)]
        if clash:
            fail("modules already named with %s: %s" % (arguments.prefix, " ".join(clash)))
        word = re.compile(r"\b(%s)\b" % "|".join(modules))
        for path, text in texts.items():
            path.write_text(word.sub(lambda match: arguments.prefix + match.group(1), text))
        renamed = {name for path in copies for name in MODULE.findall(path.read_text())}
        expected = {arguments.prefix + name for name in modules}
        if renamed != expected:
            fail("%s: modules after renaming: %s" % (arguments.copy, " ".join(sorted(renamed ^ expected))))
        left = [path.name for path in copies if word.search(path.read_text())]
        if left:
            fail("old module names left in %s" % " ".join(left))
        print("%s: %d modules renamed with %s" % (arguments.copy, len(modules), arguments.prefix))

    (arguments.copy / "files.txt").write_text("".join("%s\n" % path for path in copies))
    print("%s: %d RTL files" % (arguments.copy, len(copies)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
