# Hand-off folder and its manifest

import argparse
import hashlib
import json
import os
import shutil
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def copy(arguments):
    items = []
    for item in arguments.item:
        destination, _, source = item.partition("=")
        if not source:
            sys.exit(f"handoff: item {item} is not DESTINATION=SOURCE")
        items.append((destination, source))

    # Read what each sign-off run judged, and where it wrote its own files
    judged = {}
    verdicts = {}
    written = {}
    for report_path in arguments.signoff_report:
        if not os.path.isfile(report_path):
            sys.exit(f"handoff: FAIL, {report_path} is missing, run make signoff first")
        with open(report_path) as stream:
            report = json.load(stream)
        verdicts[report["top"]] = report["verdict"]
        written[os.path.dirname(report_path)] = report_path
        for path, digest in report.get("inputs", {}).items():
            judged[path] = (digest, report_path)
        print(f"handoff: sign-off of {report['top']} ended {report['verdict']}, {report_path}")

    # Stop on a missing or empty file, naming every one
    missing = [source for _, source in items if not os.path.isfile(source) or os.path.getsize(source) == 0]
    for source in missing:
        print(f"handoff: missing or empty {source}")
    if missing:
        sys.exit(f"handoff: FAIL, {len(missing)} of {len(items)} files missing, run make signoff and make flat-timing")

    # Stop on a file that changed after the sign-off run that judged it
    changed = []
    for _, source in items:
        if source in judged:
            digest, report_path = judged[source]
            if sha256(source) != digest:
                changed.append(f"{source} (judged by {report_path})")
    for entry in changed:
        print(f"handoff: changed since sign-off: {entry}")
    if changed:
        sys.exit(f"handoff: FAIL, {len(changed)} files differ from what sign-off judged, run make signoff again")

    # Stop on a result older than the files it was computed from
    for rule in arguments.after:
        prefix, _, reference = rule.partition("=")
        for destination, source in items:
            if destination.startswith(prefix) and os.path.getmtime(source) < os.path.getmtime(reference):
                sys.exit(f"handoff: FAIL, {source} is older than {reference}, run make flat-timing again")

    # Copy into a fresh folder
    if os.path.isdir(arguments.out):
        shutil.rmtree(arguments.out)
    for destination, source in items:
        target = os.path.join(arguments.out, destination)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
    with open(os.path.join(arguments.out, "SOURCES.tsv"), "w") as stream:
        stream.write("file\tsource\tsign-off\n")
        for destination, source in items:
            if source in judged:
                origin = f"judged by {judged[source][1]}"
            else:
                origin = next((f"written by {report}" for folder, report in written.items()
                               if os.path.commonpath([folder, source]) == folder), "-")
            stream.write(f"{destination}\t{source}\t{origin}\n")
        for top, verdict in verdicts.items():
            stream.write(f"verdict of {top}\t{verdict}\t-\n")
    print(f"handoff: copied {len(items)} files into {arguments.out}, "
          f"{sum(source in judged for _, source in items)} of them checked against sign-off's record")


def manifest(arguments):
    rows = []
    for folder, _, names in os.walk(arguments.out):
        for name in names:
            path = os.path.join(folder, name)
            relative = os.path.relpath(path, arguments.out)
            if relative == "MANIFEST.tsv":
                continue
            rows.append((relative, os.path.getsize(path), sha256(path)))
    rows.sort()
    with open(os.path.join(arguments.out, "MANIFEST.tsv"), "w") as stream:
        stream.write("file\tbytes\tsha256\n")
        for relative, size, digest in rows:
            stream.write(f"{relative}\t{size}\t{digest}\n")
    total = sum(size for _, size, _ in rows)
    print(f"handoff: wrote {arguments.out}/MANIFEST.tsv, {len(rows)} files, {total / 1e6:.1f} MB")


parser = argparse.ArgumentParser()
parser.add_argument("step", choices=("copy", "manifest"))
parser.add_argument("--out", required=True)
parser.add_argument("--item", action="append", default=[])
parser.add_argument("--signoff-report", action="append", default=[])
parser.add_argument("--after", action="append", default=[])
arguments = parser.parse_args()
if arguments.step == "copy":
    copy(arguments)
else:
    manifest(arguments)
