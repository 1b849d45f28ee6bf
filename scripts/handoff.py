#!/usr/bin/env python3
# Hand-off collection

import argparse
import concurrent.futures
import hashlib
import os
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

root = Path(__file__).resolve().parents[1]
levels = ["srf_bank", "srf_hub", "srf"]
configurations = {"reva": "signoff/{}.toml", "revb": "signoff/{}_revb.toml"}
corners = ["slow", "typ", "fast"]
liberty_keys = {"slow": "slow", "typ": "typical", "fast": "fast"}
extraction_tags = {"slow": "SS", "typ": "TT", "fast": "FF"}
plain_script = root / "scripts" / "handoff_sdc.tcl"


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
parser.add_argument("--write-sdc", action="store_true",
                    help="write the plain constraints with OpenROAD before collecting them")
parser.add_argument("--jobs", type=int, default=1)
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--openroad", default="openroad")
options = parser.parse_args()
build = Path(options.build).resolve()
out = Path(options.out).resolve() if options.out else build / "handoff"
plain_folder = build / "handoff_sdc"


# Take a configuration's path, with build/ standing for the build folder
# and $NAME for an entry of its [vars]
def locate(path, variables=None):
    for name, value in (variables or {}).items():
        path = path.replace(f"${name}", value)
    parts = Path(path).parts
    return build.joinpath(*parts[1:]) if parts[0] == "build" else root / path


# List the views of one level and revision. A plain SDC comes with the
# inputs that it is written from.
def views(revision, level):
    configuration = root / configurations[revision].format(level)
    try:
        with open(configuration, "rb") as file:
            settings = tomllib.load(file)
        variables = settings.get("vars", {})
        gds = locate(settings["files"]["gds"])
        modes = [(mode["name"], mode["sdc"]) for mode in settings["mode"]]
        partitions = [macro["lib"] for macro in settings.get("macro", []) if "lib" in macro]
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError) as error:
        cannot_run(f"cannot read the files and modes of {configuration}: {error!r}")
    folder = gds.parent.parent
    abstract = folder / ("own_views" if level == "srf" else "views")
    database = folder / "results" / "6_final.odb"
    # Sign-off's own extraction of the configuration's layout (make's
    # signoff_rc), which the views and the sign-off runs read: one SPEF a
    # corner
    extraction = build / "signoff" / f"{configuration.stem}_rc" / "parasitics"
    parasitics = {corner: extraction / f"{tag}.spef" for corner, tag in extraction_tags.items()}
    listed = [dict(kind="gds", corner="-", mode="-", sources=[gds], name=f"{level}.gds"),
              dict(kind="lef", corner="-", mode="-", sources=[abstract / f"{level}.lef"], name=f"{level}.lef")]
    for corner in corners:
        listed.append(dict(kind="liberty", corner=corner, mode="-", sources=[abstract / f"{level}_{corner}.lib"],
                           name=f"{level}_{corner}.lib"))
    listed.append(dict(kind="netlist", corner="-", mode="-", sources=[folder / "results" / "6_final.v"],
                       name=f"{level}.v"))
    # Sign-off extracts with the kit's one RC model, so its three corners'
    # files must be equal, and one SPEF stands for every corner
    listed.append(dict(kind="spef", corner="all", mode="-", sources=[parasitics["typ"]], name=f"{level}.spef",
                       equal=[parasitics["slow"], parasitics["fast"]]))
    for mode, files in modes:
        constraints = [root / path for path in files]
        listed.append(dict(kind="sdc_signoff", corner="all", mode=mode, sources=constraints,
                           name=f"{level}_{mode}_signoff.sdc"))
        for corner in corners:
            try:
                libraries = [locate(lib[liberty_keys[corner]], variables) for lib in partitions]
            except (KeyError, TypeError) as error:
                cannot_run(f"no {corner} view of a partition in {configuration}: {error!r}")
            name = f"{level}_{mode}_{corner}.sdc"
            recipe = dict(database=database, parasitics=parasitics[corner], constraints=files, libraries=libraries)
            listed.append(dict(kind="sdc", corner=corner, mode=mode, sources=[plain_folder / revision / name],
                               name=name, recipe=recipe))
    return listed


# Name a view by its revision, level, kind, corner and mode
def title(view):
    words = [view["revision"], view["level"], view["kind"], view["corner"], view["mode"]]
    return " ".join(word for word in words if word not in ("-", "all"))


# Return the files that a plain SDC is written from
def recipe_inputs(recipe):
    return [recipe["database"], recipe["parasitics"], *recipe["libraries"],
            *[root / path for path in recipe["constraints"]], plain_script]


# Name every file in the list that is missing or empty, once, with the
# first view that needs it
reported = set()


def missing_files(view, files):
    found = []
    for source in files:
        if source in reported:
            continue
        if not source.is_file():
            found.append(f"{title(view)}: {source} is missing")
        elif source.stat().st_size == 0:
            found.append(f"{title(view)}: {source} is empty")
        else:
            continue
        reported.add(source)
    return found


# Write one plain SDC with OpenROAD and return its verdict line
def write_plain(view):
    recipe = view["recipe"]
    target = view["sources"][0]
    target.parent.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ,
                       SRF_HANDOFF_CORNER=view["corner"],
                       SRF_HANDOFF_OUT=str(target),
                       SRF_HANDOFF_ODB=str(recipe["database"]),
                       SRF_HANDOFF_SPEF=str(recipe["parasitics"]),
                       SRF_HANDOFF_SDC=" ".join(recipe["constraints"]),
                       SRF_HANDOFF_LIBS=" ".join(str(library) for library in recipe["libraries"]))
    environment.pop("SRF_HANDOFF_STEP", None)
    log = target.with_suffix(".log")
    command = [options.openroad, "-exit", "-no_init", "-no_splash", "-threads", str(options.threads), str(plain_script)]
    with open(log, "w") as file:
        try:
            status = subprocess.run(command, cwd=root, env=environment, stdout=file, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            return False, f"{title(view)}: cannot start {options.openroad}: {error}"
    verdicts = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("HANDOFF_SDC ")]
    verdict = verdicts[-1] if verdicts else f"no verdict in {log}"
    passed = status == 0 and verdict.startswith("HANDOFF_SDC PASS") and target.is_file()
    return passed, f"{title(view)}: {verdict}, exit status {status}"


# Remove an earlier collection, so that a failed run leaves no manifest
manifest = out / "MANIFEST.tsv"
manifest.unlink(missing_ok=True)
for revision in configurations:
    shutil.rmtree(out / revision, ignore_errors=True)

# Name each fault, and stop with the count of them before anything is
# written
def stop_on(lines, summary):
    for line in lines:
        print(f"handoff: {line}")
    if lines:
        print(f"HANDOFF FAIL {len(lines)} {summary}, no manifest written")
        sys.exit(1)


# Check every source before copying any. A plain SDC is checked once it is
# written.
collection = [dict(view, revision=revision, level=level) for revision in configurations for level in levels
              for view in views(revision, level)]
missing = []
for view in collection:
    if "recipe" in view:
        missing += missing_files(view, recipe_inputs(view["recipe"]))
    else:
        missing += missing_files(view, view["sources"] + view.get("equal", []))
stop_on(missing, "files missing or empty")


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Hold each file that one delivered file stands for to be equal to it
unequal = []
for view in collection:
    if not view.get("equal"):
        continue
    delivered = file_digest(view["sources"][0])
    for other in view["equal"]:
        if file_digest(other) != delivered:
            unequal.append(f"{title(view)}: {other} differs from {view['sources'][0]}")
stop_on(unequal, "files differ from the one delivered for them")

# Write the plain constraints, each checked against the original in a
# session of its own
plain = [view for view in collection if "recipe" in view]
if options.write_sdc:
    print(f"handoff: writing {len(plain)} plain SDC files, {options.jobs} at a time")
    for view in plain:
        view["sources"][0].unlink(missing_ok=True)
    failed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        for passed, line in pool.map(write_plain, plain):
            print(f"handoff: {line}")
            if not passed:
                failed.append(line)
    if failed:
        print(f"HANDOFF FAIL {len(failed)} plain SDC files not written or not equal to the original, no manifest written")
        sys.exit(1)

# Hold every plain SDC to be present, newer than what it was written from,
# and free of sourced scripts
faults = []
for view in plain:
    faults += missing_files(view, view["sources"])
    target = view["sources"][0]
    if not target.is_file() or target.stat().st_size == 0:
        continue
    for source in recipe_inputs(view["recipe"]):
        if source.stat().st_mtime > target.stat().st_mtime:
            faults.append(f"{title(view)}: {target} is older than {source}")
    for number, line in enumerate(target.read_text(errors="replace").splitlines(), 1):
        if line.lstrip().startswith("source ") or "/opt/signoff" in line:
            faults.append(f"{title(view)}: {target} line {number} reads a script")
stop_on(faults, "faults in the plain SDC files")

commit = git("rev-parse", "HEAD").strip()
tree = "clean" if git("status", "--porcelain").strip() == "" else "modified"

# Copy each view, and join each mode's constraints in the configuration's order
rows = []
for view in collection:
    revision, level, kind, corner, mode, sources = (view[key] for key in
                                                    ("revision", "level", "kind", "corner", "mode", "sources"))
    target = out / revision / level / view["name"]
    target.parent.mkdir(parents=True, exist_ok=True)
    if kind == "sdc_signoff":
        listed = " then ".join(str(source.relative_to(root)) for source in sources)
        with open(target, "w") as joined:
            joined.write(f"# {level}, {revision}, {mode} mode: {listed}, in that order\n")
            joined.write("# Written by scripts/handoff.py from the sign-off configuration's list\n")
            for source in sources:
                joined.write(f"\n# {source.relative_to(root)}\n")
                joined.write(source.read_text())
    else:
        shutil.copyfile(sources[0], target)
        if target.stat().st_size != sources[0].stat().st_size:
            cannot_run(f"the copy of {sources[0]} in {target} differs in size")
    rows.append([revision, level, kind, corner, mode, str(target.relative_to(out)),
                 str(target.stat().st_size), file_digest(target), commit, tree])
    print(f"handoff: {title(view)} {target.relative_to(out)}")

# Write the manifest last, under its own name only once it is whole
header = ["revision", "level", "kind", "corner", "mode", "path", "bytes", "sha256", "commit", "tree"]
partial = out / "MANIFEST.tsv.partial"
with open(partial, "w") as file:
    for row in [header] + rows:
        file.write("\t".join(row) + "\n")
partial.replace(manifest)
print(f"HANDOFF PASS {len(rows)} files of {len(levels)} levels in {len(configurations)} revisions, manifest {manifest}")
