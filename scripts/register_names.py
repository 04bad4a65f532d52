#!/usr/bin/env python3
"""Registers of the RTL that have no flip-flop of the same name in a netlist, by unit.

    python3 scripts/register_names.py NETLIST.v [REPORT]

The RTL is read by Yosys with its register arrays mapped word by word, and a register bit goes by any name
of the net at its output (rtl/..., flattened with dots). A netlist flop goes by its instance name without
the $_DFF_..._ suffix that synthesis appends. The report lists both directions; it judges nothing.
"""

import collections
import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# kit cells and SRAMs that the RTL instantiates, as black boxes
STUBS = """(* blackbox *) module ICGx2_ASAP7_75t_SL (input ENA, input SE, input CLK, output GCLK); endmodule
(* blackbox *) module OR2x4_ASAP7_75t_SL (input A, input B, output Y); endmodule
(* blackbox *) module fakeram_256x128 (input clk, input we_in, input ce_in, input [7:0] addr_in,
  input [127:0] wd_in, output [127:0] rd_out); endmodule
(* blackbox *) module fakeram7_256x256 (input clk, input we_in, input ce_in, input [7:0] addr_in,
  input [255:0] wd_in, output [255:0] rd_out); endmodule
"""


def rtl_sources():
    # in design.json's order, which the single compilation unit needs
    return [ROOT / name for name in json.loads((ROOT / "design.json").read_text())["files"]]


def rtl_registers(folder):
    script = Path(folder) / "read.ys"
    output = Path(folder) / "rtl.json"
    sources = " ".join(str(path) for path in rtl_sources())
    stubs = Path(folder) / "cells.v"
    stubs.write_text(STUBS)
    script.write_text(
        f"read_slang --top lishui_acq --single-unit --compat=vcs --ignore-assertions --ignore-timing "
        f"-I{ROOT / 'rtl'} {sources} {stubs}\n"
        "hierarchy -top lishui_acq\n"
        "proc\nflatten\nmemory_collect\nmemory_map\nopt_clean\n"
        f"write_json {output}\n")
    subprocess.run(["yosys", "-q", "-s", str(script)], check=True)
    module = json.loads(output.read_text())["modules"]["lishui_acq"]

    names = collections.defaultdict(set)
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names[bit].add(name if len(net["bits"]) == 1 else f"{name}[{index}]")

    registers = []
    for cell in module["cells"].values():
        if "dff" in cell["type"].lower():
            for bit in cell["connections"].get("Q", []):
                registers.append(names.get(bit, set()))
    return registers


def netlist_flops(path):
    flops = set()
    pattern = re.compile(r"\s*((?:DFF|SDF)\S*)\s+(\S+)")
    for line in open(path):
        match = pattern.match(line)
        if match:
            name = match.group(2).lstrip("\\")
            flops.add(re.sub(r"\$_[A-Z0-9_]+_$", "", name))
    return flops


def unit(name):
    return re.sub(r"(\[\d+\])+$", "", name)


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    netlist = sys.argv[1]
    with tempfile.TemporaryDirectory() as folder:
        registers = rtl_registers(folder)
    if not registers:
        sys.exit("no register read from the RTL")
    flops = netlist_flops(netlist)
    if not flops:
        sys.exit(f"no flip-flop found in {netlist}")

    matched = set()
    unpaired = []
    for aliases in registers:
        hits = aliases & flops
        if hits:
            matched |= hits
        else:
            unpaired.append(min(aliases, key=len) if aliases else "(unnamed)")
    strangers = sorted(flops - matched)

    lines = [f"netlist {netlist}",
             f"{len(registers)} RTL register bits, {len(flops)} netlist flops",
             f"{len(unpaired)} RTL register bits without a netlist flop of the same name",
             f"{len(strangers)} netlist flops without an RTL register bit of the same name", ""]
    for title, names in (("RTL registers without a same-name flop", unpaired),
                         ("netlist flops without a same-name RTL register", strangers)):
        lines.append(title)
        for name, count in sorted(collections.Counter(unit(name) for name in names).items()):
            lines.append(f"  {count:5d}  {name}")
        lines.append("")
    text = "\n".join(lines)
    if len(sys.argv) == 3:
        Path(sys.argv[2]).write_text(text)
    print(text)


if __name__ == "__main__":
    main()
