#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py : sign-off records and manifest of the hand-off
# ============================================================================
"""judged: check that a whole sign-off run judged exactly these files and
write its record. manifest: list every file of the hand-off folder with its
size, sha256 and the commit of the checkout.
"""

import argparse
import hashlib
import json
import os
import subprocess
import sys

WHOLE_RUN_VERDICTS = ("PASS", "OPEN")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write_if_changed(path, text):
    """Keep the file's date where its content stands, so make copies nothing."""
    if os.path.exists(path):
        with open(path) as handle:
            if handle.read() == text:
                return
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


# ----------------------------------------------------------------------------
# Sign-off record
# ----------------------------------------------------------------------------
def judged(args):
    with open(args.report) as handle:
        report = json.load(handle)
    name = report.get("name", "?")
    verdict = report.get("verdict", "?")
    faults = []

    if verdict not in WHOLE_RUN_VERDICTS or report.get("not_run"):
        faults.append(f"{args.report} is a {verdict} run, not a whole run that passed or is open")

    inputs = {os.path.normpath(path): digest for path, digest in report.get("inputs", {}).items()}
    rows = []
    for path in args.files:
        key = os.path.normpath(path)
        if not os.path.isfile(path):
            faults.append(f"{path} is missing")
        elif key not in inputs:
            faults.append(f"{path} was not an input of the {name} sign-off run")
        elif sha256(path) != inputs[key]:
            faults.append(f"{path} has changed since the {name} sign-off run")
        else:
            rows.append(f"{inputs[key]}  {key}")

    if faults:
        for fault in faults:
            print(f"handoff: {fault}", file=sys.stderr)
        return 1

    open_items = []
    for check, result in report.get("checks", {}).items():
        if result.get("status") in ("pass", "n/a"):
            continue
        items = [item["name"] for item in result.get("items", []) if item.get("status") != "pass"]
        open_items.append(f"{check}: {', '.join(items) if items else result.get('status')}")

    lines = [f"{name} SIGNOFF {verdict}",
             f"report   {os.path.normpath(args.report)}, signoff {report.get('version', '?')}"]
    lines += [f"open     {item}" for item in open_items] or ["open     none"]
    lines += ["", "Files judged by this run (sha256, path):"] + rows
    write_if_changed(args.out, "\n".join(lines) + "\n")
    print(f"handoff: {name} SIGNOFF {verdict}, {len(rows)} files judged as they stand")
    return 0


# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout.strip()


def manifest(args):
    folder = os.path.normpath(args.folder)
    expected = {os.path.normpath(path) for path in args.files}
    out = os.path.normpath(args.out)
    faults = [f"{path} is missing or empty" for path in sorted(expected)
              if not os.path.isfile(path) or os.path.getsize(path) == 0]

    found = []
    for root, _, names in os.walk(folder):
        for file_name in names:
            path = os.path.join(root, file_name)
            if path == out:
                continue
            relative = os.path.relpath(path, folder)
            if path not in expected and not relative.startswith("logs" + os.sep):
                faults.append(f"{path} is no hand-off file; make handoff-clean removes it")
            found.append(path)

    if faults:
        for fault in faults:
            print(f"handoff: {fault}", file=sys.stderr)
        return 1

    try:
        commit = git("rev-parse", "HEAD")
        changed = git("status", "--porcelain").splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"handoff: the checkout's commit can't be read ({error})", file=sys.stderr)
        return 1
    tree = f"dirty, {len(changed)} changed or untracked paths" if changed else "clean"
    source = f"{commit}-dirty" if changed else commit

    lines = ["# Sourwood-XTC hand-off",
             f"# commit  {commit}",
             f"# tree    {tree}",
             "\t".join(("file", "bytes", "sha256", "commit"))]
    for path in sorted(found):
        lines.append("\t".join((os.path.relpath(path, folder), str(os.path.getsize(path)), sha256(path), source)))
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff: {len(found)} files listed in {out}, commit {commit[:12]}, tree {tree}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    record = commands.add_parser("judged")
    record.add_argument("--report", required=True)
    record.add_argument("--out", required=True)
    record.add_argument("files", nargs="+")
    record.set_defaults(run=judged)

    listing = commands.add_parser("manifest")
    listing.add_argument("--folder", required=True)
    listing.add_argument("--out", required=True)
    listing.add_argument("files", nargs="+")
    listing.set_defaults(run=manifest)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
