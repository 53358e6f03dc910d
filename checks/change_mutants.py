#!/usr/bin/env python3
# ==============================================================================
# change_mutants.py
# Mutants of a functional change against its run
# ==============================================================================

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_support  # noqa: E402

CHECK = "change_mutants"
TOP = "feldspar_fti_tb"
PACKAGE = "fti_pkg.sv"
BENCH_FILES = ("model/fti_model_pkg.sv", "tb/fti_tb_pkg.sv", "tb/feldspar_fti_tb.sv")
MODELS = ("fakeram7_256x32", "fakeram_256x128", "ICGx1_ASAP7_75t_R")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)\b.*$", re.MULTILINE)
FIRST_ERROR = re.compile(r"^ERROR at .*$", re.MULTILINE)


def fail(message):
    check_support.fail(CHECK, message)


def rtl_files(rtl_dir):
    """The package first, then every other source of the folder."""
    names = sorted(os.path.basename(path) for path in glob.glob(os.path.join(rtl_dir, "*.sv")))
    if PACKAGE not in names:
        fail(f"no {PACKAGE} in {rtl_dir}")
    names.remove(PACKAGE)
    return [os.path.join(rtl_dir, name) for name in [PACKAGE] + names]


# ------------------------------------------------------------------------------
# Mutated copy
# ------------------------------------------------------------------------------
# A patch names its files as a/rtl/NAME and b/rtl/NAME, so it applies with
# one level stripped in a folder that holds rtl/. It must apply exactly: a
# hunk that lands only with fuzz or an offset may no longer be the intended
# mutation.
def mutated_copy(rtl_dir, patch, work_dir):
    if os.path.isdir(work_dir):
        shutil.rmtree(work_dir)
    copy = os.path.join(work_dir, "rtl")
    shutil.copytree(rtl_dir, copy, ignore=shutil.ignore_patterns("applied", "patch.sha"))
    with open(patch) as handle:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0",
                                 "--no-backup-if-mismatch", "-d", work_dir],
                                stdin=handle, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True)
    if result.returncode != 0 or re.search(r"offset|fuzz", result.stdout):
        fail(f"{patch} does not apply exactly to {rtl_dir}: {result.stdout.strip()}")

    changed = []
    for path in rtl_files(copy):
        original = os.path.join(rtl_dir, os.path.basename(path))
        with open(path) as mutated, open(original) as source:
            if mutated.read() != source.read():
                changed.append(os.path.basename(path))
    if not changed:
        fail(f"{patch} leaves every source as it was")
    return copy, changed


# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------
def run_bench(label, rtl_dir, args, out_dir):
    """Runs the change's run on one RTL copy and gives its verdict line."""
    files = rtl_files(rtl_dir)
    files += check_support.macro_models(CHECK, args.models, MODELS)
    files += [os.path.join(args.bench, name) for name in BENCH_FILES]
    simulator = f"{args.simulator} {args.run}"
    status, output, log = check_support.simulate(CHECK, simulator, TOP, files, out_dir,
                                                 args.timeout)
    verdicts = list(VERDICT.finditer(output))
    if len(verdicts) != 1:
        fail(f"{label}: the run gave {len(verdicts)} verdicts (simulator exit {status}), see {log}")
    passed = verdicts[0].group(1) == "PASS"
    if passed and status != 0:
        fail(f"{label}: BENCH PASS with simulator exit {status}, see {log}")
    first = FIRST_ERROR.search(output)
    detail = first.group(0) if first else verdicts[0].group(0)
    return passed, detail, log


def main():
    parser = argparse.ArgumentParser(description="every mutant of a change fails its run")
    parser.add_argument("--rtl", required=True, help="patched RTL folder of the change")
    parser.add_argument("--bench", required=True, help="patched bench folder with tb/ and model/")
    parser.add_argument("--mutants", required=True, help="folder of mutant patches")
    parser.add_argument("--run", required=True, help="plusargs of the run, such as +test=NAME")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--models", help="folder of macro and clock gate models, default BENCH/tb/models")
    parser.add_argument("--out", required=True, help="build folder of this check")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    args = parser.parse_args()
    if not args.models:
        args.models = os.path.join(args.bench, "tb", "models")

    patches = sorted(glob.glob(os.path.join(args.mutants, "*.patch")))
    if not patches:
        fail(f"no mutant patch in {args.mutants}")
    for name in BENCH_FILES:
        if not os.path.isfile(os.path.join(args.bench, name)):
            fail(f"missing bench source {os.path.join(args.bench, name)}")
    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)

    # Unchanged RTL
    unchanged, detail, log = run_bench("unchanged RTL", args.rtl, args,
                                       os.path.join(args.out, "unchanged"))
    print(f"{'unchanged RTL':24} {'passes' if unchanged else 'FAILS'}  {detail}")
    misses = [] if unchanged else [f"the unchanged RTL fails the run, see {log}"]

    # Mutants
    caught = 0
    for patch in patches:
        name = os.path.splitext(os.path.basename(patch))[0]
        work_dir = os.path.join(args.out, name)
        copy, changed = mutated_copy(args.rtl, patch, work_dir)
        passed, detail, log = run_bench(name, copy, args, work_dir)
        print(f"{name:24} {'SURVIVES' if passed else 'caught'}  ({', '.join(changed)}) {detail}")
        if passed:
            misses.append(f"mutant {name} passes the run, see {log}")
        else:
            caught += 1

    for miss in misses:
        print(f"{CHECK}: {miss}")
    if misses:
        fail(f"{caught} of {len(patches)} mutants caught, and the unchanged RTL "
             f"{'passes' if unchanged else 'fails'}")
    print(f"{CHECK}: PASS ({caught} of {len(patches)} mutants caught by {args.run}, "
          "the unchanged RTL passes)")


if __name__ == "__main__":
    main()
