#!/usr/bin/env python3
# Frame facts against a digest: frame_digest.py check FACTS DIGEST, or write FACTS DIGEST --source NAME
import argparse
import hashlib
import sys
from pathlib import Path

KINDS = ["die", "core", "track", "row", "obstruction", "blockage", "sram", "tap", "pin", "grid"]


def digest_of(facts_file):
    lines = [line for line in Path(facts_file).read_text().splitlines() if line.strip()]
    by_kind = {kind: [] for kind in KINDS}
    for line in lines:
        kind = line.split()[0]
        if kind not in by_kind:
            sys.exit(f"{facts_file}: a line of unknown kind: {line}")
        by_kind[kind].append(line)
    return {kind: (len(found), hashlib.sha256("\n".join(sorted(found)).encode()).hexdigest())
            for kind, found in by_kind.items()}


parser = argparse.ArgumentParser()
parser.add_argument("mode", choices=["check", "write"])
parser.add_argument("facts")
parser.add_argument("digest")
parser.add_argument("--source", default="")
args = parser.parse_args()

now = digest_of(args.facts)

# WRITE
if args.mode == "write":
    lines = [f"# Written by scripts/frame_digest.py (make r14-frame-digest) from the frame facts of {args.source}.",
             "# Each line: kind, count of facts, sha256 of the sorted facts."]
    lines += [f"{kind} {count} {sha}" for kind, (count, sha) in now.items()]
    Path(args.digest).write_text("\n".join(lines) + "\n")
    print(f"wrote {args.digest}: {sum(count for count, _ in now.values())} facts")
    sys.exit(0)

# CHECK
# Every kind must be in the digest with facts, and match in count and hash.
expected = {}
for line in Path(args.digest).read_text().splitlines():
    if line.startswith("#") or not line.strip():
        continue
    fields = line.split()
    if len(fields) != 3 or fields[0] not in KINDS:
        sys.exit(f"{args.digest}: cannot read the line {line!r}")
    expected[fields[0]] = (int(fields[1]), fields[2])

failures = 0
for kind in KINDS:
    count, sha = now[kind]
    if kind not in expected:
        print(f"FAIL {kind:<12} not in {args.digest}")
        failures += 1
        continue
    base_count, base_sha = expected[kind]
    passed = base_count > 0 and count == base_count and sha == base_sha
    note = "equal" if passed else ("hash differs" if count == base_count else "count differs")
    print(f"{'ok  ' if passed else 'FAIL'} {kind:<12} {base_count} lines in the digest, {count} here, {note}")
    failures += not passed

if failures:
    print(f"FRAME CHECK FAIL: {failures} kinds differ from the digest")
    sys.exit(1)
print(f"FRAME CHECK PASS: {sum(count for count, _ in now.values())} facts equal to the digest")
