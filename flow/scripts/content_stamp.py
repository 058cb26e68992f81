#!/usr/bin/env python3
"""Content stamp of a stage's inputs.

A stage is redone when the content of its inputs changes, not their dates: its rule depends on a stamp
that holds the digests of its input files and the text of its settings, and the stamp is rewritten only
when that content differs from what it holds. With --config, the files that a flow configuration names
count too: the configuration and the files it includes, every file of the project that one of its
variables names, and the scripts that those source beside themselves.

    content_stamp.py STAMP [--config CONFIG]... [--value TEXT]... [FILE]...

A missing input is an error, so that a stage is never taken as current on an input that is not there.
"""
import argparse
import hashlib
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SOURCED = re.compile(r"source \[file join \[file dirname \[info script\]\] ([^\]\s]+)\]")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def configuration_files(config):
    """The configuration, its includes and the project files that its variables name."""
    printer = ("stamp-print: ; $(info $(MAKEFILE_LIST) "
               "$(foreach v,$(.VARIABLES),$(if $(filter file,$(origin $(v))),$($(v)))))@:")
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", config, "--eval", printer, "stamp-print"],
                            capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        sys.exit(f"content stamp: cannot read {config}: {result.stderr.strip()}")
    files = set()
    for word in result.stdout.split():
        path = os.path.abspath(word)
        if path.startswith(ROOT + os.sep) and os.path.isfile(path) and "/build/" not in path[len(ROOT):]:
            files.add(path)
    return files


def sourced_files(files):
    """Scripts that the given Tcl scripts source from their own folder, followed through."""
    pending = [path for path in files if path.endswith(".tcl")]
    found = set(files)
    while pending:
        path = pending.pop()
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
        for name in SOURCED.findall(text):
            other = os.path.normpath(os.path.join(os.path.dirname(path), name))
            if not os.path.isfile(other):
                sys.exit(f"content stamp: {path} sources {other}, which is missing")
            if other not in found:
                found.add(other)
                pending.append(other)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stamp")
    parser.add_argument("--config", action="append", default=[])
    parser.add_argument("--value", action="append", default=[])
    parser.add_argument("files", nargs="*")
    arguments = parser.parse_intermixed_args()

    files = set()
    for path in arguments.files:
        if not os.path.isfile(path):
            sys.exit(f"content stamp: {arguments.stamp}: input {path} is missing")
        files.add(os.path.abspath(path))
    for config in arguments.config:
        files |= configuration_files(config)
    files = sourced_files(files)

    lines = [f"value {value}" for value in arguments.value]
    lines += [f"{digest(path)}  {os.path.relpath(path, ROOT)}" for path in sorted(files)]
    text = "\n".join(lines) + "\n"

    old = None
    if os.path.exists(arguments.stamp):
        with open(arguments.stamp, encoding="utf-8") as handle:
            old = handle.read()
    name = os.path.relpath(arguments.stamp, ROOT)
    if old == text:
        print(f"stamp {name}: unchanged")
        return
    os.makedirs(os.path.dirname(os.path.abspath(arguments.stamp)), exist_ok=True)
    with open(arguments.stamp + ".new", "w", encoding="utf-8") as handle:
        handle.write(text)
    os.replace(arguments.stamp + ".new", arguments.stamp)
    print(f"stamp {name}: {'new' if old is None else 'changed'}")


if __name__ == "__main__":
    main()
