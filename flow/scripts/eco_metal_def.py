# =============================================================================
# eco_metal_def.py
# Splice and comparison of DEF nets for the metal-only ECO
# =============================================================================

import argparse
import os
import re
import sys


def sections(path):
    """Entries of the COMPONENTS, SPECIALNETS and NETS sections, by name."""
    found = {"COMPONENTS": {}, "SPECIALNETS": {}, "NETS": {}}
    section = None
    name = None
    with open(path) as text:
        for line in text:
            match = re.match(r"(COMPONENTS|SPECIALNETS|NETS) \d+ ;", line)
            if match:
                section = match.group(1)
                continue
            if line.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                name = match.group(1)
                found[section][name] = [line]
            elif name is not None:
                found[section][name].append(line)
    return found


def read_names(path):
    """Changed nets, in the DEF's escaped form."""
    with open(path) as text:
        return {re.sub(r"([\[\]])", r"\\\1", line.strip()) for line in text if line.strip()}


def wires(entry):
    return sum(len(re.findall(r"(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW) ", line)) for line in entry)


# -----------------------------------------------------------------------------
# Splice
# -----------------------------------------------------------------------------

def splice(arguments):
    names = read_names(arguments.nets)
    routed = sections(arguments.routed)["NETS"]
    missing = sorted(name for name in names if name not in routed)
    if missing:
        sys.exit("eco_metal_def: nets missing from the routed DEF: " + ", ".join(missing))

    section = None
    skip = False
    spliced = 0
    with open(arguments.edited) as text, open(arguments.out, "w") as out:
        for line in text:
            if re.match(r"NETS \d+ ;", line):
                section = "NETS"
            elif line.startswith("END NETS"):
                section = None
            if section == "NETS":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    skip = match.group(1) in names
                    if skip:
                        out.writelines(routed[match.group(1)])
                        spliced += 1
                        continue
                if skip:
                    continue
            out.write(line)
    if spliced != len(names):
        sys.exit(f"eco_metal_def: {spliced} of {len(names)} changed nets found in the edited DEF")
    print(f"Spliced: {spliced} routed nets into {arguments.out}")


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def compare(arguments):
    names = read_names(arguments.nets)
    before = sections(arguments.before)
    after = sections(arguments.after)
    failures = []

    for section in ("COMPONENTS", "SPECIALNETS"):
        differ = sorted(name for name in set(before[section]) | set(after[section])
                        if before[section].get(name) != after[section].get(name))
        print(f"{section:12s} {len(before[section]):7d} before, {len(after[section]):7d} after, "
              f"{len(differ)} differ")
        if differ:
            failures.append(f"{section}: " + ", ".join(differ[:10]))

    kept = [name for name in before["NETS"] if name not in names]
    differ = sorted(name for name in kept if before["NETS"][name] != after["NETS"].get(name))
    added = sorted(name for name in after["NETS"] if name not in before["NETS"] and name not in names)
    wires_before = sum(wires(before["NETS"][name]) for name in kept)
    wires_after = sum(wires(after["NETS"].get(name, [])) for name in kept)
    print(f"{'NETS':12s} {len(kept):7d} unchanged nets: {wires_before} wires and vias before, "
          f"{wires_after} after, {len(differ)} nets differ")
    for name in sorted(names):
        print(f"  changed {name}: {wires(before['NETS'].get(name, []))} wires and vias before, "
              f"{wires(after['NETS'].get(name, []))} after")
    if differ:
        failures.append("nets outside the change differ: " + ", ".join(differ[:10]))
    if added:
        failures.append("nets added outside the change: " + ", ".join(added[:10]))
    if failures:
        sys.exit("eco_metal_def: " + "; ".join(failures))


def release(arguments):
    routed = set(open(arguments.nets).read().split())
    held = set()
    for line in open(arguments.report):
        if line.strip().startswith("srcs:"):
            for source in line.split()[1:]:
                if source.startswith("net:") and source[4:] not in routed:
                    held.add(source[4:])
    earlier = set()
    if os.path.exists(arguments.out):
        earlier = set(open(arguments.out).read().split())
    if not held - earlier:
        sys.exit("eco_metal_def: no held net left to release for the violations in " + arguments.report)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(sorted(held | earlier)) + "\n")
    print(f"eco_metal_def: releasing {len(held - earlier)} more held nets: {' '.join(sorted(held - earlier))}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("splice")
    command.add_argument("--edited", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("compare")
    command.add_argument("--before", required=True)
    command.add_argument("--after", required=True)
    command.add_argument("--nets", required=True)
    command = commands.add_parser("release")
    command.add_argument("--report", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--out", required=True)
    arguments = parser.parse_args()
    {"splice": splice, "compare": compare, "release": release}[arguments.command](arguments)


if __name__ == "__main__":
    main()
