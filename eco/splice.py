#!/usr/bin/env python3
"""Release 1.2.1 change, step 3: the edited DEF with the changed nets' entries
taken from the scratch session's routed DEF, and the router's violations
that touch those nets."""
import argparse
import re
import sys


def read_changed(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def net_entries(def_path, names):
    wanted = set(names)
    header = []
    entries = {}
    section = None
    current = None
    with open(def_path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith(("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN ", "UNITS")):
                    header.append(line)
                if re.match(r"^NETS \d+ ;", stripped):
                    section = "nets"
                continue
            if section == "nets":
                if stripped == "END NETS":
                    break
                if current is None and stripped.startswith("- "):
                    name = stripped.split()[1]
                    current = name if name in wanted else ""
                    if current:
                        entries[current] = [line]
                elif current:
                    entries[current].append(line)
                if current is not None and stripped.endswith(";"):
                    current = None
    return header, entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edit", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = read_changed(args.changed)
    header, entries = net_entries(args.def_path, names)
    missing = [name for name in names if name not in entries]
    if missing:
        print(f"FAIL splice: nets missing from {args.def_path}: {' '.join(missing)}")
        return 1
    unrouted = [name for name in names if not any("ROUTED" in line for line in entries[name])]

    # Every line of the edited DEF is kept but the changed nets' entries.
    replaced = set()
    with open(args.edit) as source, open(args.out, "w") as out:
        in_nets = False
        skipping = False
        for line in source:
            stripped = line.strip()
            if re.match(r"^NETS \d+ ;", stripped):
                in_nets = True
            elif stripped == "END NETS":
                in_nets = False
            if in_nets and not skipping and stripped.startswith("- ") and stripped.split()[1] in entries:
                name = stripped.split()[1]
                out.writelines(entries[name])
                replaced.add(name)
                skipping = not stripped.endswith(";")
                continue
            if skipping:
                skipping = not stripped.endswith(";")
                continue
            out.write(line)
    if replaced != set(names):
        print(f"FAIL splice: nets not found in {args.edit}: {' '.join(sorted(set(names) - replaced))}")
        return 1

    # Violations of the scratch session between held wires and the mouth's
    # blockage are not in the real layout; those of a changed net are.
    changed = set(names)
    violations = 0
    with open(args.drc) as handle:
        for line in handle:
            if line.strip().startswith("srcs:"):
                sources = {word.split(":", 1)[1] for word in line.split()[1:] if word.startswith("net:")}
                if sources & changed:
                    violations += 1
    print(f"splice: {len(names)} nets written, {len(unrouted)} without wire ({' '.join(unrouted)}), "
          f"{violations} router violations on them")
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
