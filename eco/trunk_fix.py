# Wire edits of a metal-only ECO

import sys

USAGE = "usage: trunk_fix.py EDITS START_DEF ECO_DEF"


def read_edits(path):
    """Return {net: {"remove": [...], "add": [...]}} in the file's order."""
    edits = {}
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "net" and len(words) == 2:
                net = words[1]
                if net in edits:
                    raise ValueError(f"{path}:{number}: net {net} named twice")
                edits[net] = {"remove": [], "add": []}
            elif words[0] in ("remove", "add") and net and len(words) > 2 and words[1] == "NEW":
                edits[net][words[0]].append(" ".join(words[1:]))
            else:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not edits:
        raise ValueError(f"{path} names no net")
    return edits


def edit_net(name, lines, edit):
    """Apply one net's edits to its DEF lines and return the new lines."""
    header, statements = lines[0], list(lines[1:])
    if not statements or not statements[-1].rstrip().endswith(";"):
        raise ValueError(f"net {name}: no wiring ends the entry")
    statements[-1] = statements[-1].rstrip()[:-1].rstrip()
    keys = [" ".join(statement.split()) for statement in statements]

    # Remove each listed statement, which must stand exactly once
    for wanted in edit["remove"]:
        where = [index for index, key in enumerate(keys) if key == wanted]
        if len(where) != 1:
            raise ValueError(f"net {name}: '{wanted}' stands {len(where)} times, not once")
        if keys[where[0]].startswith("+ ROUTED"):
            raise ValueError(f"net {name}: '{wanted}' opens the wiring and cannot be removed")
        del statements[where[0]]
        del keys[where[0]]

    # Add the new statements after the rest, each once
    for wanted in edit["add"]:
        if wanted in keys:
            raise ValueError(f"net {name}: '{wanted}' is already there")
        statements.append("      " + wanted)
        keys.append(wanted)
    statements[-1] += " ;"
    return [header] + statements


def main(argv):
    if len(argv) != 4:
        sys.exit(USAGE)
    edits_file, start_def, eco_def = argv[1:]
    try:
        edits = read_edits(edits_file)
    except (OSError, ValueError) as error:
        print(f"[trunk_fix] FAIL: {error}")
        return 1
    print(f"[trunk_fix] {len(edits)} nets to edit, from {edits_file}", flush=True)

    # Copy the DEF, and rewrite the named nets' entries in the NETS section
    done = set()
    in_nets = False
    net_lines = None
    net_name = None
    try:
        with open(start_def) as source, open(eco_def, "w") as target:
            for line in source:
                if line.startswith("NETS "):
                    in_nets = True
                elif line.startswith("END NETS"):
                    in_nets = False
                if net_lines is not None:
                    net_lines.append(line.rstrip("\n"))
                    if line.rstrip().endswith(";"):
                        for new_line in edit_net(net_name, net_lines, edits[net_name]):
                            target.write(new_line + "\n")
                        done.add(net_name)
                        net_lines = None
                    continue
                if in_nets and line.startswith("    - "):
                    name = line.split()[1]
                    if name in edits:
                        if name in done:
                            raise ValueError(f"net {name} stands twice in {start_def}")
                        net_name = name
                        net_lines = [line.rstrip("\n")]
                        continue
                target.write(line)
    except (OSError, ValueError) as error:
        print(f"[trunk_fix] FAIL: {error}")
        return 1
    missing = [name for name in edits if name not in done]
    if missing:
        print(f"[trunk_fix] FAIL: no net {', '.join(missing)} in {start_def}")
        return 1
    for name, edit in edits.items():
        print(f"[trunk_fix] {name}: {len(edit['remove'])} wire statements removed, {len(edit['add'])} added")
    print(f"[trunk_fix] wrote {eco_def}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
