#!/usr/bin/env python3
"""Build-order check: every build product that a stage's input stamp hashes is made before it.

Each stage of both levels keeps a stamp, the sha256 of its input files, and a stamp hashes the
files that its stage reads: scripts, constraints, and products of other stages such as the tile's
views. A product that the stamp hashes but that is not among the stamp's prerequisites is built
only if some other target happens to ask for it first, so an empty build folder, or a parallel
make, reaches the stage without it.

The check copies the committed files into an empty folder and dry-runs there, traced, the targets
that 'make signoff' builds before its sign-off runs, and the hand-off. It reads the trace in order:
each stamp's recipe names its inputs after 'sha256sum', and each input under build/ must have been
updated earlier in the same trace. It fails on any that was not, on a target without a rule, and on
a trace that does not make both levels' last databases, GDS, views and hand-off abstract.

  tests/flow/make_order.py              check the committed files
  tests/flow/make_order.py --self-test  check that the check refuses a Makefile whose block
                                        clock-tree stamp no longer waits for the tile's views
"""
import argparse
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
UPDATE = re.compile(r"update target '([^']+)'")
STAMP = re.compile(r"sha256sum (.*?) && echo")
# The line that the self-test removes: the block's stage stamps waiting for the tile's views.
BAD_LINE = re.compile(r"^\$\(foreach stage,cts grt route final,.*\.inputs\.sha\):")


def copy_tree(target):
    files = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, check=True, capture_output=True).stdout
    for name in files.decode().split("\0"):
        if not name:
            continue
        source = ROOT / name
        if not source.is_file():
            continue
        destination = target / name
        destination.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, destination)


def signoff_prerequisites(folder):
    """The targets that 'make signoff' builds before its sign-off runs, from make's database.

    The sign-off recipe itself is not dry-run: make runs a recipe line that calls $(MAKE) even
    with -n, and that line also holds the sign-off runs.
    """
    result = subprocess.run(["make", "-p", "-n", "FORCE"], cwd=folder, capture_output=True, text=True, timeout=600)
    for line in result.stdout.splitlines():
        if line.startswith("signoff:"):
            return line.split(":", 1)[1].split()
    raise RuntimeError("no rule for signoff in make's database")


def dry_run(folder):
    # MAKE names a command that does nothing, since make runs a line that calls $(MAKE) even in a
    # dry run: the tile's synthesis would otherwise run the flow's own make, which synthesizes.
    # That line writes its log into the tile's log folder, which must exist. The hand-off, which
    # the project checks after sign-off read, is a goal of its own.
    goals = signoff_prerequisites(folder) + ["handoff"]
    (folder / "build/kf_tile/logs").mkdir(parents=True)
    result = subprocess.run(["make", "-n", "-k", "--trace", "MAKE=:"] + goals, cwd=folder,
                            capture_output=True, text=True, timeout=600)
    return goals, result.stdout + result.stderr


def check(text):
    problems = []
    updated = set()
    stamps = 0
    for line in text.splitlines():
        match = UPDATE.search(line)
        if match:
            updated.add(match.group(1))
            continue
        if "No rule to make target" in line:
            problems.append(line.strip())
        match = STAMP.search(line)
        if not match:
            continue
        stamps += 1
        target = line.rsplit("> ", 1)[-1].strip()
        for name in match.group(1).split():
            if name.startswith("build/") and name not in updated:
                problems.append(f"{target.removesuffix('.new')} hashes {name}, which is not made before it")
    for product in ("build/kf_tile/9_eco.gds", "build/kf_tile/views/kf_tile_FF.lib", "build/kf_block/8_eco.odb",
                    "build/kf_block/8_eco.gds", "build/handoff/kf_block/kf_block.lef"):
        if product not in updated:
            problems.append(f"the dry run does not make {product}")
    if stamps < 20:
        problems.append(f"only {stamps} stamp recipes in the dry run; the trace was not read")
    return sorted(set(problems)), stamps


def run(bad):
    with tempfile.TemporaryDirectory(prefix="make_order_") as work:
        folder = Path(work)
        copy_tree(folder)
        if bad:
            makefile = folder / "flow/kf_block_back.mk"
            lines = makefile.read_text().splitlines(keepends=True)
            kept = [line for line in lines if not BAD_LINE.match(line)]
            if len(kept) != len(lines) - 1:
                print("FAIL make_order: self-test could not find the line to remove")
                return 1
            makefile.write_text("".join(kept))
        goals, text = dry_run(folder)
        problems, stamps = check(text)
    if bad:
        wanted = [p for p in problems if "views_grt/kf_tile_FF.lib" in p]
        if wanted:
            print(f"PASS make_order self-test: refused the broken Makefile ({wanted[0]})")
            return 0
        print("FAIL make_order self-test: the broken Makefile passed")
        for problem in problems:
            print("  " + problem)
        return 1
    for problem in problems:
        print("  " + problem)
    if problems:
        print(f"FAIL make_order: {len(problems)} problems in {stamps} stamp recipes")
        return 1
    print(f"PASS make_order: every build product hashed by {stamps} stamp recipes on the way to {' '.join(goals)}"
          " is made before its stamp")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--self-test", action="store_true")
    options = parser.parse_args()
    try:
        return run(options.self_test)
    except (subprocess.SubprocessError, OSError, RuntimeError) as error:
        print(f"FAIL make_order: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
