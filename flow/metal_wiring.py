"""Copy the routing of the listed nets out of a routed DEF (arguments: DEF, net list, output)."""
import sys


def def_name(name):
    return "".join("\\" + c if c in "[]" else c for c in name)


def main(def_path, list_path, out_path):
    wanted = {}
    with open(list_path) as names:
        for line in names:
            if line.strip() and not line.startswith("#"):
                wanted[def_name(line.split()[0])] = line.split()[0]
    found = {}
    in_nets = False
    current = None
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
                name = stripped.split()[1]
                current = wanted.get(name)
                if current is not None:
                    found[current] = []
            if current is not None:
                found[current].append(stripped)
                if stripped.endswith(";"):
                    current = None
    missing = sorted(set(wanted.values()) - set(found))
    if missing:
        sys.exit(f"metal wiring: {len(missing)} nets not in {def_path}: {' '.join(missing[:10])}")
    with open(out_path, "w") as out:
        out.write(f"# routing of {len(found)} changed nets, copied by flow/metal_wiring.py from {def_path}\n")
        for name in sorted(found):
            text = " ".join(found[name])
            routed = text.find("+ ROUTED")
            if routed < 0:
                out.write(f"{name}\n")
                continue
            body = text[routed + len("+ ROUTED"):].rstrip(" ;")
            for cut in (" + USE", " + SOURCE", " + WEIGHT", " + PROPERTY"):
                if cut in body:
                    body = body[:body.index(cut)]
            out.write(f"{name} {body.strip()}\n")


if __name__ == "__main__":
    main(*sys.argv[1:4])
