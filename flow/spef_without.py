"""Copy of a SPEF without the nets listed in a file, one name per line."""
import sys

source, names, target = sys.argv[1:4]
dropped = {line.strip().replace("\\", "") for line in open(names) if line.strip()}
index = {}
kept = 0
skipped = 0

with open(source) as spef, open(target, "w") as out:
    in_map = False
    skipping = False
    for line in spef:
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and not line.startswith("*D_NET") and " " in line.strip():
            key, name = line.split(None, 1)
            index[key] = name.strip().replace("\\", "")
        elif line.startswith("*D_NET"):
            in_map = False
            key = line.split()[1]
            skipping = index.get(key, key.replace("\\", "")) in dropped
            if skipping:
                skipped += 1
            else:
                kept += 1
        if not skipping:
            out.write(line)
        if skipping and line.startswith("*END"):
            skipping = False

print(f"spef_without: {kept} nets kept, {skipped} left out")
