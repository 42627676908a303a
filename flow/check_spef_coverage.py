# ============================================================================
# check_spef_coverage.py : every routed net of a level in its SPEF
# ============================================================================

import argparse

from check_def import CheckError, run, verdict


def plain(name):
    return name.replace("\\", "")


def def_nets(path):
    """Signal nets of the DEF with their connection counts."""
    nets = {}
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            if line.startswith("NETS "):
                break
        else:
            raise CheckError(f"{path}: no NETS section")
        name = None
        head = ""
        for line in handle:
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = plain(text.split()[1])
                head = text
            elif name is not None:
                head += " " + text
            else:
                continue
            # Connections come before the first property
            if " + " in head or head.endswith(";") or text.startswith("+"):
                connections = head.split(" + ")[0].split(";")[0]
                nets[name] = connections.count("(")
                name = None
        else:
            raise CheckError(f"{path}: ends inside the NETS section")
    return nets


def spef_nets(path):
    """Nets that the SPEF describes, by their names in the design."""
    names = {}
    nets = set()
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    with handle:
        section = None
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                section = "nets"
            if section == "map" and line.startswith("*") and not line.startswith("*NAME_MAP"):
                key, value = line.split(None, 1)
                names[key] = plain(value.strip())
            elif line.startswith("*D_NET "):
                words = line.split()
                if len(words) != 3:
                    raise CheckError(f"{path}: net line not read: {line.strip()}")
                nets.add(names.get(words[1], plain(words[1])))
    if not nets:
        raise CheckError(f"{path}: no *D_NET")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", action="append", required=True)
    args = parser.parse_args()

    nets = def_nets(args.def_file)
    wired = {name for name, count in nets.items() if count >= 2}
    passed = True
    for spef in args.spef:
        found = spef_nets(spef)
        missing = sorted(wired - found)
        unknown = sorted(found - set(nets))
        text = (f"{args.level:8s} {len(wired)} nets of two or more pins, {len(missing)} missing "
                f"from {spef}, {len(unknown)} named there that the DEF lacks")
        examples = (missing + unknown)[:5]
        if examples:
            text += f" (such as {', '.join(examples)})"
        passed &= verdict(not missing and not unknown, text)
    return passed


run(main)
