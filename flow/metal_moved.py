"""Old nets beside the change whose wiring differs from release 1.5's (arguments: old DEF, new DEF, routed nets,
gate map, output)."""
import sys


def names(path):
    with open(path) as listed:
        return [line.split()[0] for line in listed if line.strip() and not line.startswith("#")]


def def_name(name):
    return "".join("\\" + c if c in "[]" else c for c in name)


# Each path of a ROUTED statement starts with its layer and a whole point, so the paths are compared as a set
# and their order in the DEF does not count.
def wiring(def_path, wanted):
    text = {}
    current = None
    in_nets = False
    with open(def_path) as routed:
        for line in routed:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                current = wanted.get(stripped.split()[1])
                if current is not None:
                    text[current] = []
            if current is not None:
                text[current].append(stripped)
                if stripped.endswith(";"):
                    current = None

    paths = {}
    for name, lines in text.items():
        body = " ".join(lines).rstrip(" ;")
        routed = body.find("+ ROUTED")
        body = body[routed + len("+ ROUTED"):] if routed >= 0 else ""
        for cut in (" + USE", " + SOURCE", " + WEIGHT", " + PROPERTY"):
            if cut in body:
                body = body[:body.index(cut)]
        paths[name] = sorted(" ".join(path.split()) for path in body.split(" NEW ") if path.strip())
    missing = sorted(set(wanted.values()) - set(paths))
    if missing:
        sys.exit(f"metal moved: {len(missing)} nets not in {def_path}: {' '.join(missing)}")
    return paths


def main(old_def, new_def, routed_list, gate_map, out_path):
    gates = set(names(gate_map))
    beside = [name for name in names(routed_list) if name not in gates]
    wanted = {def_name(name): name for name in beside}
    old = wiring(old_def, wanted)
    new = wiring(new_def, wanted)

    moved = []
    for name in beside:
        gone = len(set(old[name]) - set(new[name]))
        added = len(set(new[name]) - set(old[name]))
        if old[name] == new[name]:
            print(f"metal moved: {name} kept, {len(new[name])} paths")
        else:
            print(f"metal moved: {name} moved, {gone} of {len(old[name])} paths gone and {added} added")
            moved.append(name)
    print(f"metal moved: {len(moved)} of {len(beside)} old nets beside the change moved")

    with open(out_path, "w") as out:
        out.write(f"# old nets beside the change routed apart from {old_def}, written by flow/metal_moved.py\n")
        for name in moved:
            out.write(f"{name}\n")


if __name__ == "__main__":
    main(*sys.argv[1:6])
