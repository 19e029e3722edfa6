#!/usr/bin/env python3
# Writes the ECO's sources: scripts/eco_source.py FOLDER [PATCH ...]
import json
import shutil
import subprocess
import sys
from pathlib import Path

folder = Path(sys.argv[1])
patches = [Path(name) for name in sys.argv[2:]]
part = folder.with_name(folder.name + ".part")

# COPY
shutil.rmtree(part, ignore_errors=True)
part.mkdir(parents=True)
shutil.copytree("rtl", part / "rtl")
shutil.copytree("tb", part / "tb")
shutil.copy("design.json", part / "design.json")

# PATCHES
# A patch that is missing or empty changes nothing. One that does not apply
# cleanly stops the build, since a fuzzy hunk could land in the wrong place.
for patch in patches:
    if not patch.is_file() or not patch.read_text().strip():
        print(f"{patch}: no patch")
        continue
    result = subprocess.run(
        ["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "--reject-file=-",
         "-d", str(part), "-i", str(patch.resolve())],
        capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr, end="")
        sys.exit(f"{patch} does not apply to the frozen sources")

# DESIGN DESCRIPTION
# Paths into rtl/ and tb/ now point into the copy.
def moved(path):
    return f"{folder.as_posix()}/{path}" if path.split("/")[0] in ("rtl", "tb") else path

design = json.loads((part / "design.json").read_text())
design["generated"] = "by scripts/eco_source.py from design.json and the ECO's patches; do not edit"
for key in ("files", "inc"):
    design[key] = [moved(path) for path in design[key]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(path) for path in design["bench"][key]]
design["model"] = moved(design["model"])
(part / "design.json").write_text(json.dumps(design, indent=2) + "\n")

shutil.rmtree(folder, ignore_errors=True)
part.rename(folder)
