"""Splice the changed nets' wiring from the scratch routing session into the changed DEF.

Every other net keeps its release 1.1 wiring as the changed DEF has it. Each changed net must
be in both files with the same pins, and be a regular net in the scratch DEF; vias that the
router defined there are added to the VIAS section.
"""

import argparse
import re
import sys


def sections(lines):
    """Start and end line of each top-level section."""
    found = {}
    name = None
    for index, line in enumerate(lines):
        match = re.match(r"^(VIAS|NETS|SPECIALNETS|COMPONENTS|PINS) (\d+) ;", line)
        if match:
            name = match.group(1)
            found[name] = [index, None, int(match.group(2))]
        elif name and line.startswith("END " + name):
            found[name][1] = index
            name = None
    return found


def entries(lines, start, end):
    """Entries of a section as name -> list of lines, in order."""
    result = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"^\s*- (\S+)", line)
        if match and current is None:
            current = match.group(1)
            result[current] = []
            order.append(current)
        if current is None:
            raise ValueError(f"line outside an entry: {line.rstrip()}")
        result[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        raise ValueError(f"entry {current} does not end")
    return result, order


def pins(entry):
    text = " ".join(line.strip() for line in entry)
    head = text.split("+")[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changed-def", required=True)
    parser.add_argument("--routed-def", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = [name for name in open(args.nets).read().split() if name]
    base = open(args.changed_def).readlines()
    routed = open(args.routed_def).readlines()
    base_sections = sections(base)
    routed_sections = sections(routed)
    for name in ("VIAS", "NETS"):
        for label, found in (("changed", base_sections), ("routed", routed_sections)):
            if name not in found or found[name][1] is None:
                sys.exit(f"error: no {name} section in the {label} DEF")

    base_nets, base_order = entries(base, *base_sections["NETS"][:2])
    routed_nets, _ = entries(routed, *routed_sections["NETS"][:2])
    errors = 0
    for name in changed:
        if name not in base_nets or name not in routed_nets:
            print(f"error: changed net {name} is missing from the {'changed' if name not in base_nets else 'routed'} DEF")
            errors += 1
            continue
        if pins(base_nets[name]) != pins(routed_nets[name]):
            print(f"error: net {name} has other pins in the routed DEF")
            errors += 1
        if any("+ ROUTED" in line for line in base_nets[name]):
            print(f"error: net {name} is still routed in the changed DEF")
            errors += 1
    unrouted = [name for name in changed if name in routed_nets and len(pins(routed_nets[name])) > 1
                and not any("+ ROUTED" in line for line in routed_nets[name])]
    for name in unrouted:
        print(f"error: net {name} was not routed")
        errors += 1
    if errors:
        sys.exit(f"error: {errors} problems, nothing written")

    base_vias, via_order = entries(base, *base_sections["VIAS"][:2])
    routed_vias, routed_via_order = entries(routed, *routed_sections["VIAS"][:2])
    new_vias = [name for name in routed_via_order if name not in base_vias]
    for name in base_vias:
        if name in routed_vias and base_vias[name] != routed_vias[name]:
            sys.exit(f"error: via {name} differs between the two DEFs")

    # Pins in the database's order, which the DEF writer changes by putting the supply pins first
    pin_start, pin_end, pin_count = base_sections["PINS"]
    base_pins, _ = entries(base, pin_start, pin_end)
    order = [name for name in open(args.pin_order).read().split() if name]
    if sorted(order) != sorted(base_pins) or len(order) != pin_count:
        sys.exit("error: the pin order does not list the DEF's pins")

    via_start, via_end, via_count = base_sections["VIAS"]
    net_start, net_end, net_count = base_sections["NETS"]
    if not via_end < pin_start < net_start:
        sys.exit("error: the DEF's sections are not in the order VIAS, PINS, NETS")
    out = base[:via_start]
    out.append(f"VIAS {via_count + len(new_vias)} ;\n")
    out.extend(base[via_start + 1:via_end])
    for name in new_vias:
        out.extend(routed_vias[name])
    out.extend(base[via_end:pin_start + 1])
    for name in order:
        out.extend(base_pins[name])
    out.extend(base[pin_end:net_start + 1])
    for name in base_order:
        out.extend(routed_nets[name] if name in changed else base_nets[name])
    out.extend(base[net_end:])
    with open(args.out, "w") as stream:
        stream.writelines(out)
    wire = sum(1 for name in changed for line in routed_nets[name] if re.search(r"\) \( ", line))
    print(f"spliced {len(changed)} nets ({len(changed) - len(unrouted)} routed, {wire} segments), "
          f"{len(new_vias)} new vias, into {args.out}")


if __name__ == "__main__":
    main()
