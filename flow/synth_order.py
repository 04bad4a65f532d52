#!/usr/bin/env python3
"""Synthesized netlist with Yosys's pass-through buffers in a fixed order: synth_order.py IN.v OUT.v"""
import re
import sys

# Yosys's insbuf, the last step of synthesis, buffers each pass-through connection in the order of the module's
# connection list, which another run builds in another order. The buffers then get the same numbers on other
# wires. They are the block of highest-numbered cells, all of the smallest buffer, so their numbers are dealt
# out again in the order of the wires they join.
BUFFER = "BUFx2_ASAP7_75t_L"
cell = re.compile(r"^  (\S+) (_(\d+)_) \(\n((?:    .*\n)*?)  \);\n", re.M)

text = open(sys.argv[1]).read()
cells = sorted(cell.finditer(text), key=lambda match: int(match.group(3)))
run = []
for match in reversed(cells):
    if match.group(1) != BUFFER:
        break
    run.append(match)
if not run:
    sys.exit(f"{sys.argv[1]}: no pass-through buffers at the end of the numbered cells")

# connections, output first
def order(match):
    pins = dict(re.findall(r"^    \.(\w+)\((.*?)\),?$", match.group(4), re.M))
    return (pins["Y"], pins["A"])

ordered = sorted(run, key=order)
names = sorted((match.group(2) for match in run), key=lambda name: int(name.strip("_")))
replacement = {}
for name, source in zip(names, ordered):
    replacement[name] = f"  {BUFFER} {name} (\n{source.group(4)}  );\n"

# each numbered buffer's block is rewritten in place
out = []
position = 0
for match in sorted(run, key=lambda match: match.start()):
    out.append(text[position:match.start()])
    out.append(replacement[match.group(2)])
    position = match.end()
out.append(text[position:])
open(sys.argv[2], "w").write("".join(out))
print(f"{len(run)} pass-through buffers put in order")
