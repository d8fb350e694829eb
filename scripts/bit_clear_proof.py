#!/usr/bin/env python3
"""The bit-clear proof of release 1.6: release 1.5.1's RTL against the patched RTL,
with no AHB write carrying bit 31, in two parts run with Yosys and SBY.

  equal  Release 1.5.1's RTL and the patched RTL with CTRL[31]'s register replaced
         by 0, flattened, with registers paired by name: every paired net is proved
         equal (equiv_make, equiv_simple). Cells and memories are the same boxes on
         both sides, and the proof takes a box with equal inputs to give equal
         outputs.
  hold   The patched RTL with the properties of eco/formal/bit_clear_hold.sv bound
         into its top: with bit 31 of every write at 0, CTRL[31] is 0 from the end
         of both resets on, for any order of the two clocks' edges, proved by
         ABC's PDR.

Together: with no write carrying bit 31, the patched RTL acts as release 1.5.1's
after both resets. --bad runs each part on the input that must fail: 'equal' with
the register left in place, where the points that it feeds stay unproven, and
'hold' with bit 31 free, where a bounded search must reach CTRL[31] = 1.
A part that cannot run, or whose result line is missing, fails.
"""
import argparse
import os
import re
import subprocess
import sys

TOP = "otoro_srg"
REGISTER = "u_regs.early_read_dis_q"


def run(cmd, cwd, log):
    with open(log, "w") as out:
        return subprocess.run(cmd, cwd=cwd, stdout=out, stderr=subprocess.STDOUT).returncode


def design_block(files, stubs, name):
    return [
        "read_verilog -sv -lib " + " ".join(stubs),
        f"read_slang --top {TOP} " + " ".join(files),
        f"hierarchy -top {TOP}",
        "proc",
        "flatten",
        "memory_map",
        "opt_clean",
        f"rename {TOP} {name}",
    ]


def equal(args):
    lines = design_block(args.base_rtl, args.stub, "gold")
    lines += ["design -stash gold"]
    lines += design_block(args.patched_rtl, args.stub, "gate")
    if not args.bad:
        # The register must exist under its name, or the proof stops here.
        lines += [
            f"select -assert-count 1 gate/w:{REGISTER}",
            f"delete gate/w:{REGISTER} %ci1:+$dff[Q] gate/c:* %i",
            "cd gate",
            f"connect -set {REGISTER} 1'b0",
            "cd ..",
            "opt_clean",
        ]
    lines += [
        "design -stash gate",
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "read_verilog -sv -lib " + " ".join(args.stub),
        "equiv_make gold gate equiv",
        "hierarchy -top equiv",
        "equiv_simple -seq 2",
        "equiv_status",
    ]
    script = os.path.join(args.out, "equal.ys")
    with open(script, "w") as f:
        f.write("# written by scripts/bit_clear_proof.py\n" + "\n".join(lines) + "\n")
    log = os.path.join(args.out, "equal.log")
    rc = run(["yosys", "-q", "-l", log, "-s", script], args.out, os.path.join(args.out, "equal.out"))
    text = open(log).read() if os.path.exists(log) else ""
    found = re.search(r"Found (\d+) \$equiv cells in equiv:", text)
    split = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    whole = re.search(r"Equivalence successfully proven!", text)
    if rc != 0 or not found:
        print(f"FAIL bit-clear equal: the run ended with status {rc} and no result line ({log})")
        return 1
    total = int(found.group(1))
    proven, unproven = (int(split.group(1)), int(split.group(2))) if split else (total if whole else -1, 0 if whole else -1)
    if proven < 0:
        print(f"FAIL bit-clear equal: the result line of {log} was not read")
        return 1
    if not args.bad:
        if unproven == 0 and total > 0:
            print(f"PASS bit-clear equal: {proven} of {total} paired points proved equal, "
                  f"release 1.5.1's RTL against the patched RTL with CTRL[31] at 0")
            return 0
        print(f"FAIL bit-clear equal: {unproven} of {total} paired points unproven ({log})")
        return 1
    if unproven > 0:
        names = re.findall(r"Unproven \$equiv \S+ \\(\S+)_gold( \[\d+\])?", text)
        listed = ", ".join(n + b.strip() for n, b in names) or "names not read"
        print(f"PASS bit-clear equal, bad input: with CTRL[31]'s register left in place "
              f"{unproven} of {total} points stay unproven, as they must ({listed})")
        return 0
    print(f"FAIL bit-clear equal, bad input: all {total} points proved with CTRL[31]'s register in place")
    return 1


def hold(args):
    name = "hold_bad" if args.bad else "hold"
    define = "-D BIT_31_FREE " if args.bad else ""
    files = args.cell + args.patched_rtl + [args.wrapper]
    wrapper = os.path.basename(args.wrapper)
    options = ["mode bmc", "depth 60"] if args.bad else ["mode prove"]
    engine = "smtbmc yices" if args.bad else "abc pdr"
    sby = [
        "# written by scripts/bit_clear_proof.py",
        "[options]", *options, "multiclock on", "",
        "[engines]", engine, "",
        "[script]",
        "read_verilog -sv -lib " + " ".join(os.path.basename(s) for s in args.stub),
        f"read_slang {define}--top {TOP} " + " ".join(os.path.basename(f) for f in files),
        f"hierarchy -top {TOP}",
        "proc",
        # The RTL's own assertions are not part of this proof.
        f"delete t:$check a:src={wrapper}* %d",
        "flatten",
        "cutpoint -blackbox",
        "opt_clean",
        "",
        "[files]",
        *[os.path.abspath(f) for f in args.stub + files],
    ]
    path = os.path.join(args.out, name + ".sby")
    with open(path, "w") as f:
        f.write("\n".join(sby) + "\n")
    rc = run(["sby", "-f", name + ".sby"], args.out, os.path.join(args.out, name + ".out"))
    text = open(os.path.join(args.out, name + ".out")).read()
    status = re.search(r"DONE \((\w+), rc=(\d+)\)", text)
    if not status:
        print(f"FAIL bit-clear hold: no verdict line in {name}.out (status {rc})")
        return 1
    verdict = status.group(1)
    if not args.bad:
        if verdict == "PASS" and rc == 0:
            print("PASS bit-clear hold: with no write carrying bit 31, CTRL[31] stays 0 after "
                  "both resets, for any order of the clocks' edges (PDR)")
            return 0
        print(f"FAIL bit-clear hold: the proof ended {verdict} ({name}.out)")
        return 1
    failed = re.search(r"failed assertion .* at " + re.escape(wrapper) + r":\S+ step (\d+)", text)
    if verdict == "FAIL" and failed:
        print(f"PASS bit-clear hold, bad input: with bit 31 free CTRL[31] is 1 at step {failed.group(1)}, as it must be")
        return 0
    print(f"FAIL bit-clear hold, bad input: ended {verdict} without the wrapper's assertion failing ({name}.out)")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("part", choices=["equal", "hold"])
    parser.add_argument("--base-rtl", nargs="+", default=[])
    parser.add_argument("--patched-rtl", nargs="+", required=True)
    parser.add_argument("--cell", nargs="+", default=[], help="cell models read as logic (hold)")
    parser.add_argument("--stub", nargs="+", required=True, help="modules read as boxes")
    parser.add_argument("--wrapper", default="eco/formal/bit_clear_hold.sv", help="properties bound into the top (hold)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--bad", action="store_true")
    args = parser.parse_args()
    args.base_rtl = [os.path.abspath(f) for f in args.base_rtl]
    args.patched_rtl = [os.path.abspath(f) for f in args.patched_rtl]
    args.cell = [os.path.abspath(f) for f in args.cell]
    args.stub = [os.path.abspath(f) for f in args.stub]
    args.wrapper = os.path.abspath(args.wrapper)
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    if args.part == "equal" and not args.base_rtl:
        parser.error("equal needs --base-rtl")
    return equal(args) if args.part == "equal" else hold(args)


if __name__ == "__main__":
    sys.exit(main())
