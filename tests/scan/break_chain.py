"""Copy a stitched netlist with one scan input reconnected as a fault file describes."""
import re
import sys


def read_table(path):
    rows = []
    with open(path) as table:
        lines = [line.rstrip("\n") for line in table if line.strip() and not line.startswith("#")]
    header = lines[0].split("\t")
    for line in lines[1:]:
        rows.append(dict(zip(header, line.split("\t"))))
    return rows


def plain(name):
    return name.replace("\\", "").strip()


def main():
    netlist_path, chains_path, fault_path, output_path = sys.argv[1:5]
    faults = read_table(fault_path)
    if len(faults) != 1:
        sys.exit(f"{fault_path} must describe exactly one fault")
    fault = faults[0]
    chains = {row["chain"]: row for row in read_table(chains_path)}
    chain = chains.get(fault["chain"])
    if chain is None:
        sys.exit(f"chain {fault['chain']} is not in {chains_path}")
    target = plain(chain[fault["flop"]])

    with open(netlist_path) as netlist:
        text = netlist.read()

    # instances as write_verilog prints them, one pin per line
    instance = re.compile(r"^ (\S+) (\\\S+ |\S+) \((.*?)\);$", re.M | re.S)
    found = {}
    for match in instance.finditer(text):
        found[plain(match.group(2))] = match
    if target not in found:
        sys.exit(f"instance {target} is not in {netlist_path}")

    if fault["source"] in ("0", "1"):
        source = "1'b" + fault["source"]
    else:
        driver = found.get(plain(chain[fault["source"]]))
        if driver is None:
            sys.exit(f"instance {plain(chain[fault['source']])} is not in {netlist_path}")
        pin = re.search(r"\.QN\((.*?)\)", driver.group(3), re.S)
        source = pin.group(1)

    match = found[target]
    body, count = re.subn(r"\.SI\((.*?)\)", lambda old: f".SI({source})", match.group(0), flags=re.S)
    if count != 1:
        sys.exit(f"instance {target} has {count} SI pins")
    with open(output_path, "w") as output:
        output.write(text[:match.start()] + body + text[match.end():])
    print(f"chain {fault['chain']}: SI of {target} now takes {source.strip()}")


if __name__ == "__main__":
    main()
