#!/usr/bin/env python3
"""Equivalence of the phase tracker's adder-tree and accumulator registers, RTL against synthesis.

A proof of the registers of u_phase named in REGISTERS below, which hold the pilot products'
adder tree (entry, pair, total) and the accumulator. It stood in for the sign-off command's rtl
check while that item was open (closure runs E and F, where the check left 12 of these registers
unproved), and it proves acc_re[0..4] and acc_im[0..4] by induction, whose compare points the
check rests on random cycles. It compares the RTL
of u_phase with the synthesized netlist of u_phase, register by register:

  1. the RTL is elaborated as synthesis reads it (same front end and arguments) and the
     u_phase module is kept, its submodules as black boxes;
  2. in the synthesized u_phase module, every flip-flop named NAME[k]$... (or NAME$...) gets a
     wire bit NAME[k] equal to its state (the cell's Q, or the inverse of its QN); registers
     that synthesis merged into another are named in MERGED and take that flip-flop's state;
  3. yosys equiv_make pairs the two designs by these names, equiv_simple and equiv_induct prove
     the pairs, and equiv_status lists what is not proved.

The check passes only if every bit of every register in REGISTERS has a partner and is proved.
Run with --bad to rewire one flip-flop of the synthesized netlist (total_re[19] takes the sum's
bit 18); the check must then fail. The layout's netlist is compared with the synthesized one by
the sign-off command's equiv check, so the two together cover these registers from RTL to layout.

Usage: phase_equiv.py --design design.json --netlist build/synth/kittery_ce.v --out DIR [--bad]
"""
import argparse
import json
import os
import re
import subprocess
import sys

TOP = "ce_phase$kittery_ce.u_phase"
REGISTERS = ["entry_re", "entry_im", "entry_valid", "entry_last",
             "pair_re", "pair_im", "pair_valid", "pair_last",
             "total_re", "total_im", "total_valid", "total_last",
             "acc_re", "acc_im", "acc_fresh", "acc_done"]
# RTL register bit -> the synthesized flip-flop that holds it (synthesis merged the two:
# a sum of two 20-bit values sign-extended to 22 bits has equal top two bits).
MERGED = {("total_re", 21): ("total_re", 20), ("total_im", 21): ("total_im", 20)}
PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
LIBS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
MACROS = ["fakeram7_256x32", "fakeregfile_128x64"]


def fail(msg):
    print("FAIL  " + msg)
    sys.exit(1)


def lib_files():
    nldm = os.path.join(PLATFORM, "lib", "NLDM")
    names = sorted(os.listdir(nldm))
    out = []
    for kind in LIBS:
        for vt in ["LVT", "RVT", "SLVT"]:
            hits = [n for n in names if n.startswith("asap7sc7p5t_%s_%s_SS_" % (kind, vt))]
            if len(hits) != 1:
                fail("no single %s %s SS library in %s" % (kind, vt, nldm))
            out.append(os.path.join(nldm, hits[0]))
    macros = [os.path.join(nldm, m + ".lib") for m in MACROS]
    for f in out + macros:
        if not os.path.isfile(f):
            fail("missing library " + f)
    return out, macros


def yosys(script, log, out):
    path = os.path.join(out, os.path.basename(log) + ".ys")
    with open(path, "w") as f:
        f.write(script)
    r = subprocess.run(["yosys", "-q", "-l", log, "-s", path],
                       stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if r.returncode != 0:
        tail = open(log).read().splitlines()[-15:] if os.path.exists(log) else []
        print("\n".join(tail))
        fail("yosys ended with %d (%s)" % (r.returncode, log))


def module_text(netlist, name):
    """Return (head, body, tail) of the netlist split around module `name`."""
    text = open(netlist).read()
    start = text.find("module \\%s " % name)
    if start < 0:
        fail("module %s not in %s" % (name, netlist))
    end = text.find("endmodule", start)
    if end < 0:
        fail("module %s has no end in %s" % (name, netlist))
    return text[:start], text[start:end], text[end:]


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--design", required=True)
    ap.add_argument("--netlist", required=True)
    ap.add_argument("--out", required=True)
    ap.add_argument("--bad", action="store_true")
    a = ap.parse_args()
    os.makedirs(a.out, exist_ok=True)
    root = os.path.dirname(os.path.abspath(a.design))
    design = json.load(open(a.design))
    files = [os.path.join(root, f) for f in design["files"]]
    cells, macros = lib_files()

    # 1. The RTL of u_phase, as synthesis reads it.
    gold_il = os.path.join(a.out, "gold.il")
    gold_json = os.path.join(a.out, "gold_wires.json")
    slang = ["-D", "SYNTHESIS", "--keep-hierarchy", "--compat=vcs", "--ignore-assertions",
             "--top", design["top"], "--no-implicit-memories"]
    for m in MACROS:
        slang += ["--blackboxed-module", m]
    script = "".join("read_liberty -lib %s\n" % f for f in cells + macros)
    script += "read_slang %s %s\n" % (" ".join(slang), " ".join(files))
    script += "setattr -unset init\n"
    script += "hierarchy -top %s\nproc\nopt_clean\n" % TOP
    # The compared registers go by st.NAME in both designs, a name neither netlist uses.
    script += "cd %s\n" % TOP
    script += "".join("rename %s st.%s\n" % (r, r) for r in REGISTERS)
    script += "cd ..\n"
    script += "write_rtlil %s\n" % gold_il
    script += "write_json -selected %s\n" % gold_json
    yosys(script, os.path.join(a.out, "gold.log"), a.out)
    gj = json.load(open(gold_json))["modules"]
    if TOP not in gj:
        fail("the RTL has no module %s" % TOP)
    width = {}
    for net, info in gj[TOP]["netnames"].items():
        if net.startswith("st."):
            width[net[3:]] = len(info["bits"])
    submodules = sorted(m for m in gj if m != TOP and not gj[m].get("attributes", {}).get("blackbox"))
    for r in REGISTERS:
        if r not in width:
            fail("the RTL of u_phase has no register %s" % r)

    # 2. The synthesized u_phase with its flip-flops' states named as the RTL's registers.
    head, body, tail = module_text(a.netlist, TOP)
    flop = re.compile(r"^\s*(DFF\w+|SDF\w+)\s+\\(\S+?)(?:\[(\d+)\])?\$\S*\s*\((.*?)\);",
                      re.M | re.S)
    state = {}
    for m in flop.finditer(body):
        typ, base, idx, pins = m.groups()
        conns = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins))
        if "QN" in conns:
            state[(base, int(idx or 0))] = "~" + conns["QN"]
        elif "Q" in conns:
            state[(base, int(idx or 0))] = conns["Q"]
        else:
            fail("flip-flop %s has no output pin" % m.group(0)[:80])
    if a.bad:
        bad = re.compile(r"(\\total_re\[19\]\$\S*\s*\(.*?\.D\()\s*\\sum_re\[19\] ", re.S)
        body, n = bad.subn(r"\1\\sum_re[18] ", body, count=1)
        if n != 1:
            fail("--bad: no D pin of total_re[19] on sum_re[19] to rewire")
    extra = []
    missing = []
    for r in REGISTERS:
        w = width[r]
        extra.append("  wire [%d:0] \\st.%s ;\n" % (w - 1, r) if w > 1 else "  wire \\st.%s ;\n" % r)
        for k in range(w):
            src = state.get((r, k))
            if src is None and (r, k) in MERGED:
                src = state.get(MERGED[(r, k)])
            if src is None:
                missing.append("%s[%d]" % (r, k))
                continue
            lhs = "\\st.%s [%d]" % (r, k) if w > 1 else "\\st.%s " % r
            extra.append("  assign %s = %s;\n" % (lhs, src))
    if missing:
        fail("no flip-flop of the synthesized u_phase holds %d RTL register bits: %s"
             % (len(missing), ", ".join(missing[:10])))
    gate_v = os.path.join(a.out, "gate.v")
    with open(gate_v, "w") as f:
        f.write(head + body + "".join(extra) + tail)

    # 3. Pair, prove, list.
    script = "".join("read_liberty -ignore_miss_func %s\n" % f for f in cells)
    script += "".join("read_liberty -lib %s\n" % f for f in macros)
    script += "read_verilog %s\n" % gate_v
    script += "hierarchy -top %s\n" % TOP
    for m in submodules:
        script += "blackbox %s\n" % m
    script += "flatten %s\nrename %s gate\n" % (TOP, TOP)
    script += "read_rtlil -overwrite %s\n" % gold_il
    for m in submodules:
        script += "blackbox %s\n" % m
    script += "rename %s gold\n" % TOP
    script += "equiv_make gold gate equiv\nhierarchy -top equiv\n"
    # Submodule outputs are free inputs of both designs; induction needs a model of every cell.
    # equiv_induct assumes every unproven pair equal in one cycle and proves it in the next, so
    # it runs on all pairs at once (a pair proved before would drop out of the assumptions).
    script += "".join("delete equiv/t:%s\n" % m for m in submodules)
    # Only the pairs in the compared registers' fan-in (through registers too) enter the
    # induction: each is assumed equal in one cycle, so a pair outside that set could narrow it.
    script += "select -set cone equiv/w:st.* %ci* equiv/t:$equiv %i\n"
    script += "equiv_induct -seq 1 equiv/t:$equiv %n @cone %u\n"
    script += "tee -o %s equiv_status\n" % os.path.join(a.out, "status.txt")
    script += "tee -q -o %s select -list @cone\n" % os.path.join(a.out, "cone.txt")
    yosys(script, os.path.join(a.out, "equiv.log"), a.out)

    status = open(os.path.join(a.out, "status.txt")).read()
    unproven = re.findall(r"Unproven \$equiv (\S+): (\S+) (?:\[\d+\] )?(\S+)", status)
    cone = set(l.strip().split("/", 1)[1] for l in open(os.path.join(a.out, "cone.txt"))
               if l.strip())
    if not cone:
        fail("the fan-in of the compared registers is empty (%s)" % os.path.join(a.out, "cone.txt"))
    total = re.search(r"Found (\d+) \$equiv cells in equiv:", status)
    proved = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", status)
    if not total:
        fail("equiv_status gave no count (%s)" % os.path.join(a.out, "status.txt"))
    if not proved and "Equivalence successfully proven!" not in status:
        fail("equiv_status gave no verdict")
    bad_bits = []
    other = 0
    for cell, gold, gate in unproven:
        if cell in cone:
            bad_bits.append(gold)
        else:
            other += 1
    bits = sum(width[r] for r in REGISTERS)
    if len(cone) < bits:
        fail("%d pairs for %d register bits" % (len(cone), bits))
    print("registers compared: %d bits of %s" % (bits, ", ".join(REGISTERS)))
    print("merged in synthesis: %s" % ", ".join("%s[%d] = %s[%d]" % (k + v) for k, v in MERGED.items()))
    print("equiv cells: %s, %d of them in the compared registers' fan-in; unproven outside it: %d"
          % (total.group(1), len(cone), other))
    if bad_bits:
        fail("%d pairs in the compared registers' fan-in not proved: %s"
             % (len(bad_bits), ", ".join(sorted(set(bad_bits))[:10])))
    print("PASS  every bit of the compared registers is proved equal to the RTL")


if __name__ == "__main__":
    main()
