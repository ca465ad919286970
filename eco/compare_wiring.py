#!/usr/bin/env python3
"""Compare the wiring of the metal-only ECO with release 1.5's, net by net.

Both DEF files are written by OpenROAD from databases whose untouched nets
were never decoded, so an untouched net must come out as the same text.
"""

import argparse
import re
import sys

UPPER = re.compile(r"^(Metal5|TopMetal|Via4|TopVia|via4|via5)", re.IGNORECASE)


def sections(path):
    """The COMPONENTS, SPECIALNETS and NETS statements of a DEF, by name."""
    found = {}
    current = None
    statement = []
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            word = stripped.split(" ", 1)[0]
            if current is None:
                if word in ("COMPONENTS", "SPECIALNETS", "NETS"):
                    current = word
                    found[current] = {}
                continue
            if stripped == f"END {current}":
                current = None
                continue
            statement.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(statement)
                statement = []
                name = text.split()[1]
                found[current][name] = text
    for name in ("COMPONENTS", "SPECIALNETS", "NETS"):
        if name not in found:
            sys.exit(f"{path}: no {name} section")
    return found


def route(text):
    """The routing of a NETS statement, from ROUTED on.

    The scratch route carries the changed nets' non-default rule, whose
    TAPER marks leave the database with the rule, so they are left out.
    """
    tokens = text.rstrip(";").split()
    if "ROUTED" not in tokens:
        return []
    kept = []
    skip = False
    for token in tokens[tokens.index("ROUTED"):]:
        if skip:
            skip = False
        elif token == "TAPERRULE":
            skip = True
        elif token != "TAPER":
            kept.append(token)
    return kept


def upper_layers(tokens):
    """Layers and vias of a route at Metal5 or above."""
    used = set()
    for index, token in enumerate(tokens):
        if token in ("ROUTED", "NEW") and index + 1 < len(tokens):
            if UPPER.match(tokens[index + 1]):
                used.add(tokens[index + 1])
        elif token[0].isalpha() and UPPER.match(token):
            used.add(token)
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of release 1.5 as routed")
    parser.add_argument("--eco", required=True, help="DEF of the ECO's final database")
    parser.add_argument("--routed", required=True, help="DEF of the scratch route of the changed nets")
    parser.add_argument("--touched", required=True, help="changed nets, one a line")
    arguments = parser.parse_args()

    base = sections(arguments.base)
    eco = sections(arguments.eco)
    routed = sections(arguments.routed)["NETS"]
    with open(arguments.touched) as file:
        touched = {line.strip() for line in file if line.strip()}
    failures = []

    # Cells and fill
    moved = [name for name, text in base["COMPONENTS"].items() if eco["COMPONENTS"].get(name) != text]
    added = [name for name in eco["COMPONENTS"] if name not in base["COMPONENTS"]]
    print(f"Cells: {len(base['COMPONENTS'])} in release 1.5, {len(moved)} moved or removed, {len(added)} added")
    if moved or added:
        failures.append(f"cells moved, removed or added: {(moved + added)[:5]}")

    # Supply nets and every other special wire
    changed_special = [name for name, text in base["SPECIALNETS"].items()
                       if eco["SPECIALNETS"].get(name) != text]
    changed_special += [name for name in eco["SPECIALNETS"] if name not in base["SPECIALNETS"]]
    print(f"Special nets: {len(base['SPECIALNETS'])}, {len(changed_special)} changed")
    if changed_special:
        failures.append(f"special nets changed: {changed_special[:5]}")

    # Signal nets
    changed = {name for name, text in base["NETS"].items() if eco["NETS"].get(name) != text}
    changed |= {name for name in eco["NETS"] if name not in base["NETS"]}
    untouched = sorted(changed - touched)
    print(f"Signal nets: {len(base['NETS'])} in release 1.5, {len(eco['NETS'])} now, "
          f"{len(changed)} changed, {len(touched)} to route again")
    if untouched:
        failures.append(f"{len(untouched)} untouched nets changed, first {untouched[:5]}")

    # The changed nets as routed, on Metal4 at most
    for name in sorted(touched):
        if name not in eco["NETS"]:
            failures.append(f"changed net {name} is missing")
            continue
        new = route(eco["NETS"][name])
        if name in routed and new != route(routed[name]):
            failures.append(f"net {name} differs from its scratch route")
        upper = upper_layers(new)
        if upper:
            failures.append(f"net {name} uses {sorted(upper)}")
    print(f"Changed nets checked against the scratch route and for Metal5 and above: {len(touched)}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("Wiring: every untouched net, cell and special wire as in release 1.5")


if __name__ == "__main__":
    main()
