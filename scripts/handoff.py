#!/usr/bin/env python3
# Hand-off collection

import argparse
import hashlib
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

root = Path(__file__).resolve().parents[1]
levels = ["srf_bank", "srf_hub", "srf"]
configurations = {"reva": "signoff/{}.toml", "revb": "signoff/{}_revb.toml"}
corners = ["slow", "typ", "fast"]


def cannot_run(message):
    print(f"handoff: {message}")
    print("HANDOFF FAIL could not run")
    sys.exit(2)


def git(*arguments):
    result = subprocess.run(["git", "-C", str(root), *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        cannot_run(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


parser = argparse.ArgumentParser()
parser.add_argument("--build", default=str(root / "build"))
parser.add_argument("--out", default=None)
options = parser.parse_args()
build = Path(options.build).resolve()
out = Path(options.out).resolve() if options.out else build / "handoff"


# Take a configuration's path, with build/ standing for the build folder
def locate(path):
    parts = Path(path).parts
    return build.joinpath(*parts[1:]) if parts[0] == "build" else root / path


# List the views of one level and revision as (kind, corner or mode, sources, name)
def views(revision, level):
    configuration = root / configurations[revision].format(level)
    try:
        with open(configuration, "rb") as file:
            settings = tomllib.load(file)
        gds = locate(settings["files"]["gds"])
        modes = [(mode["name"], mode["sdc"]) for mode in settings["mode"]]
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError) as error:
        cannot_run(f"cannot read the files and modes of {configuration}: {error!r}")
    folder = gds.parent.parent
    abstract = folder / ("own_views" if level == "srf" else "views")
    listed = [("gds", "-", [gds], f"{level}.gds"),
              ("lef", "-", [abstract / f"{level}.lef"], f"{level}.lef")]
    for corner in corners:
        listed.append(("liberty", corner, [abstract / f"{level}_{corner}.lib"], f"{level}_{corner}.lib"))
    listed.append(("netlist", "-", [folder / "results" / "6_final.v"], f"{level}.v"))
    # The flow extracts with the kit's one RC model and reads the same SPEF at every corner
    listed.append(("spef", "all", [folder / "results" / "6_final.spef"], f"{level}.spef"))
    for name, files in modes:
        listed.append(("sdc", name, [root / path for path in files], f"{level}_{name}.sdc"))
    return listed


# Remove an earlier collection, so that a failed run leaves no manifest
manifest = out / "MANIFEST.tsv"
manifest.unlink(missing_ok=True)
for revision in configurations:
    shutil.rmtree(out / revision, ignore_errors=True)

# Check every source before copying any
collection = [(revision, level, *view) for revision in configurations for level in levels
              for view in views(revision, level)]
missing = []
for revision, level, kind, corner, sources, name in collection:
    view = " ".join(word for word in [revision, level, kind, corner] if word != "-")
    for source in sources:
        if not source.is_file():
            missing.append(f"{view}: {source} is missing")
        elif source.stat().st_size == 0:
            missing.append(f"{view}: {source} is empty")
for line in missing:
    print(f"handoff: {line}")
if missing:
    print(f"HANDOFF FAIL {len(missing)} files missing or empty, no manifest written")
    sys.exit(1)

commit = git("rev-parse", "HEAD").strip()
tree = "clean" if git("status", "--porcelain").strip() == "" else "modified"

# Copy each view, and join each mode's constraints in the configuration's order
rows = []
for revision, level, kind, corner, sources, name in collection:
    target = out / revision / level / name
    target.parent.mkdir(parents=True, exist_ok=True)
    if kind == "sdc":
        listed = " then ".join(str(source.relative_to(root)) for source in sources)
        with open(target, "w") as joined:
            joined.write(f"# {level}, {revision}, {corner} mode: {listed}, in that order\n")
            joined.write("# Written by scripts/handoff.py from the sign-off configuration's list\n")
            for source in sources:
                joined.write(f"\n# {source.relative_to(root)}\n")
                joined.write(source.read_text())
    else:
        shutil.copyfile(sources[0], target)
        if target.stat().st_size != sources[0].stat().st_size:
            cannot_run(f"the copy of {sources[0]} in {target} differs in size")
    digest = hashlib.sha256()
    with open(target, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    rows.append([revision, level, kind, corner, str(target.relative_to(out)),
                 str(target.stat().st_size), digest.hexdigest(), commit, tree])
    print(f"handoff: {revision} {level} {kind} {corner} {target.relative_to(out)}")

# Write the manifest last, under its own name only once it is whole
header = ["revision", "level", "kind", "corner", "path", "bytes", "sha256", "commit", "tree"]
partial = out / "MANIFEST.tsv.partial"
with open(partial, "w") as file:
    for row in [header] + rows:
        file.write("\t".join(row) + "\n")
partial.replace(manifest)
print(f"HANDOFF PASS {len(rows)} files of {len(levels)} levels in {len(configurations)} revisions, manifest {manifest}")
