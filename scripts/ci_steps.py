"""Step tables of a CI run timed by scripts/ci_measure.sh.

Reads OUT_DIR/steps.tsv, summary.txt and machine.log and prints, as
reStructuredText, the time of each release's function checks, layouts and
project checks, and every step of 20 s or more.
Usage: python3 scripts/ci_steps.py OUT_DIR
"""
import re
import sys
from pathlib import Path

LONG_STEP = 20.0


def release_named(command):
    if re.search(r"router_1_2\.toml|build/r12/|(^|\s)r12-", command):
        return "1.2"
    if re.search(r"router_eco\.toml|build/eco/|(^|\s)eco-", command):
        return "1.1"
    return None


def release_of(row, parents):
    """The release that the line or the nearest line above it names, else 1.0."""
    while row is not None:
        release = release_named(row[6])
        if release:
            return release
        row = parents.get(id(row))
    return "1.0"


def kind_of(command):
    if command.startswith("while [ ! -e "):
        return "waits for a layout"
    if re.match(r"(sha256sum|if cmp|mkdir|cp|ln|touch|test|rm|mv|grep|sed) ", command):
        return "stamps and file steps"
    if re.search(r"signoff run \S+ --only", command):
        return "function checks"
    if re.search(r"SYNTH_OUT=|eco_source\.py|insert_box_body\.py|final_gds\.py|flow/\w+\.tcl", command):
        return "layout"
    return "project checks"


def label_of(command):
    match = re.search(r"signoff run signoff/(\w+)\.toml (--only|--early)", command)
    if match:
        return "sign-off %s, %s" % (match.group(1), "function checks" if match.group(2) == "--only" else "early")
    for pattern, text in ((r"SYNTH_OUT=", "synthesis"), (r"EQUIV_RTL=", "equivalence")):
        if re.search(pattern, command):
            return text
    match = re.search(r"(?<![\w/])(flow|scripts|tools|tests/faults)/(\w+\.(?:tcl|sh|py))", command)
    if match:
        return "%s/%s" % match.groups()
    return command.split()[0]


def is_leaf(command):
    return not re.search(r"(^|\s)make\s", command)


def main():
    out = Path(sys.argv[1])
    summary = dict(re.findall(r"(\w+) (\S+)", (out / "summary.txt").read_text()))
    start = float(summary["start"])
    # Each row names the row of the make that ran it. An early log has no
    # such numbers, and its make ran one line at a time, so the line above
    # a row is the one of the next lower level whose time holds it.
    rows = []
    numbers = {}
    for line in (out / "steps.tsv").read_text().splitlines():
        fields = line.split("\t")
        if len(fields) == 7:
            fields[6:6] = ["", ""]
        if len(fields) != 9:
            sys.exit("unparsed line in steps.tsv: %r" % line)
        level, begin, end, wall, rss, status, number, parent, command = fields
        row = (int(level), float(begin) - start, float(end) - start, float(wall), int(rss), int(status), command,
               number, parent)
        rows.append(row)
        numbers[number] = row
    parents = {}
    for row in rows:
        if row[7]:
            parents[id(row)] = numbers.get(row[8])
        else:
            holders = [other for other in rows if other[0] == row[0] - 1 and other[1] <= row[1] and other[2] >= row[2]]
            parents[id(row)] = min(holders, key=lambda other: other[2] - other[1]) if holders else None
    leaves = [row for row in rows if is_leaf(row[6])]
    if not leaves:
        sys.exit("no steps in steps.tsv")

    print("Run of commit %s: %.1f min, exit status %s." % (summary["commit"][:7], float(summary["seconds"]) / 60,
                                                          summary["status"]))
    # An early sampler logged memory alone, without the busy share
    samples = [line.split() for line in (out / "machine.log").read_text().splitlines()]
    widths = set(len(sample) for sample in samples)
    if not samples or len(widths) != 1 or widths - {2, 3}:
        sys.exit("machine.log is empty or has an unparsed line")
    memory = [int(sample[1]) for sample in samples]
    text = "Memory in use at most %.1f GB" % (max(memory) / 1024)
    if widths == {3}:
        busy = [int(sample[2]) for sample in samples]
        text += "; cores busy %.0f%% on average, %d%% at most" % (sum(busy) / len(busy), max(busy))
    else:
        text += "; the busy share of the cores was not sampled"
    print("%s (%d samples, 5 s apart)." % (text, len(samples)))
    print()

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Steps")
    print("     - Count")
    print("     - Sum of step times (min)")
    print("     - First start (min)")
    print("     - Last end (min)")
    groups = [("%s %s" % (release, kind), [row for row in leaves
                                            if release_of(row, parents) == release and kind_of(row[6]) == kind])
              for release in ("1.0", "1.1", "1.2") for kind in ("function checks", "layout", "project checks")]
    for kind in ("stamps and file steps", "waits for a layout"):
        groups.append(("%s, all releases" % kind, [row for row in leaves if kind_of(row[6]) == kind]))
    for name, group in groups:
        if not group:
            continue
        print("   * - %s" % name)
        print("     - %d" % len(group))
        print("     - %.1f" % (sum(row[3] for row in group) / 60))
        print("     - %.1f" % (min(row[1] for row in group) / 60))
        print("     - %.1f" % (max(row[2] for row in group) / 60))
    print()

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Step")
    print("     - Release")
    print("     - Start (min)")
    print("     - Time (min)")
    print("     - Largest process (GB)")
    for row in leaves:
        if row[3] < LONG_STEP or kind_of(row[6]) == "waits for a layout":
            continue
        print("   * - %s%s" % (label_of(row[6]), "" if row[5] == 0 else " (exit %d)" % row[5]))
        print("     - %s" % release_of(row, parents))
        print("     - %.1f" % (row[1] / 60))
        print("     - %.1f" % (row[3] / 60))
        print("     - %.1f" % (row[4] / 1024 / 1024))


if __name__ == "__main__":
    main()
