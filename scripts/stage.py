#!/usr/bin/env python3
# ============================================================================
# stage.py -- content stamps of the flow's stages
# ============================================================================
#
# A stage is up to date when its outputs exist and its stamp holds the key
# of its inputs: the stamp of the stage before it, the content of the
# scripts and files that it reads, and the settings that it is given. The
# stamp also holds the checksum of the stage's main output, so that a stage
# that runs again and writes another database makes every later stage run
# again, whatever the files' dates.
#
#   stage.py run NAME --stamps DIR [--after [DIR/]PREV] [--inputs FILE ...]
#                [--setting TEXT ...] --outputs FILE ... -- COMMAND ...
#   stage.py show NAME --stamps DIR
#
# "run" checks the key, runs COMMAND when the stage is not up to date (or
# always, with STAGE_FORCE=1), and writes the stamp only when COMMAND
# succeeds. A stage whose stamp or outputs are missing runs. Exit status is
# that of COMMAND, 0 when the stage was up to date, and 2 when a named input
# or the earlier stage's stamp is missing.

import argparse
import hashlib
import os
import subprocess
import sys
import resource
import time


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def read_stamp(directory, name):
    path = os.path.join(directory, name + ".stamp")
    if not os.path.isfile(path):
        return None
    fields = {}
    with open(path) as stream:
        for line in stream:
            key, _, value = line.rstrip("\n").partition(" ")
            fields[key] = value
    return fields


def stage_key(options):
    lines = ["stage " + options.name]
    if options.after:
        # A stage of another folder is named by its stamps folder and name
        directory, name = os.path.split(options.after)
        previous = read_stamp(directory or options.stamps, name)
        if previous is None or "output" not in previous:
            raise FileNotFoundError("no stamp of stage %s in %s" % (name, directory or options.stamps))
        lines.append("after %s %s" % (previous["key"], previous["output"]))
    for path in sorted(set(options.inputs)):
        if not os.path.isfile(path):
            raise FileNotFoundError("input %s of stage %s is missing" % (path, options.name))
        lines.append("input %s %s" % (path, file_digest(path)))
    for setting in options.setting:
        lines.append("setting " + setting)
    return hashlib.sha256("\n".join(lines).encode()).hexdigest(), lines


def main():
    parser = argparse.ArgumentParser(description="Content stamps of the flow's stages")
    parser.add_argument("command", choices=("run", "show"))
    parser.add_argument("name")
    parser.add_argument("--stamps", required=True)
    parser.add_argument("--after", default="")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--setting", action="append", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    arguments = sys.argv[1:]
    command = []
    if "--" in arguments:
        command = arguments[arguments.index("--") + 1:]
        arguments = arguments[:arguments.index("--")]
    options = parser.parse_args(arguments)

    if options.command == "show":
        stamp = read_stamp(options.stamps, options.name)
        print(stamp if stamp else "%s: no stamp" % options.name)
        return 0

    if not command:
        print("stage %s: no command given" % options.name)
        return 2
    if not options.outputs:
        print("stage %s: no outputs given" % options.name)
        return 2

    try:
        key, lines = stage_key(options)
    except FileNotFoundError as error:
        print("stage %s: cannot run: %s" % (options.name, error))
        return 2

    stamp = read_stamp(options.stamps, options.name)
    present = all(os.path.isfile(path) for path in options.outputs)
    if stamp and stamp.get("key") == key and present and os.environ.get("STAGE_FORCE") != "1":
        print("stage %s: up to date (key %s)" % (options.name, key[:12]))
        return 0
    if stamp is None:
        reason = "no stamp"
    elif not present:
        reason = "outputs missing"
    elif stamp.get("key") != key:
        reason = "inputs changed"
    else:
        reason = "forced"

    os.makedirs(options.stamps, exist_ok=True)
    stamp_path = os.path.join(options.stamps, options.name + ".stamp")
    if os.path.exists(stamp_path):
        os.remove(stamp_path)
    print("stage %s: runs (%s)" % (options.name, reason), flush=True)
    start = time.time()
    status = subprocess.call(command)
    seconds = time.time() - start
    # The largest resident set of any process that the command started
    # (this process runs one command, so the children's maximum is its own)
    peak_kb = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss
    if status != 0:
        print("stage %s: failed with status %d after %d s" % (options.name, status, seconds))
        return status
    missing = [path for path in options.outputs if not os.path.isfile(path)]
    if missing:
        print("stage %s: command passed but wrote no %s" % (options.name, " ".join(missing)))
        return 1
    with open(stamp_path + ".tmp", "w") as stream:
        stream.write("key %s\n" % key)
        stream.write("output %s\n" % file_digest(options.outputs[0]))
        stream.write("seconds %d\n" % seconds)
        stream.write("peak_kb %d\n" % peak_kb)
        for line in lines:
            stream.write("# %s\n" % line)
    os.replace(stamp_path + ".tmp", stamp_path)
    print("stage %s: done in %d min %d s, peak %.1f GB" % (options.name, seconds // 60, seconds % 60, peak_kb / 1048576.0))
    return 0


if __name__ == "__main__":
    sys.exit(main())
