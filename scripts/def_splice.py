#!/usr/bin/env python3
import argparse
import sys

from def_hold import DefError, Design, read_touched, regular_statement, split_net


def connection_set(connections):
    return sorted(" ".join(words) for words in connections)


def wiring_text(parts):
    lines = []
    for status, words in parts:
        paths = [[]]
        for word in words:
            if word == "NEW":
                paths.append([])
            else:
                paths[-1].append(word)
        lines.append(f"      + {status} " + " ".join(paths[0]))
        lines.extend("      NEW " + " ".join(path) for path in paths[1:])
    return "\n".join(lines)


def splice(mapped_path, routed_path, touched_path, final_path):
    mapped = Design(mapped_path)
    routed = Design(routed_path)
    touched = read_touched(touched_path)

    # the touched nets' wiring from the routed scratch DEF
    wiring = {}
    for statement in routed.statements("NETS"):
        name, connections, _, parts = split_net(statement, routed_path)
        if name not in touched:
            if parts:
                raise DefError(f"{routed_path}: net {name} is not in the touched list but was routed")
            continue
        wiring[name] = (connection_set(connections), parts)
    missing = sorted(touched - set(wiring))
    if missing:
        raise DefError(f"{routed_path}: touched nets missing from its NETS: {' '.join(missing[:10])}")

    # vias that only the routed scratch DEF defines cannot be spliced without editing VIAS
    mapped_vias = {statement.split()[1] for statement in mapped.statements("VIAS", required=False)}
    new_vias = {statement.split()[1] for statement in routed.statements("VIAS", required=False)} - mapped_vias
    for name, (_, parts) in wiring.items():
        used = new_vias.intersection(word for _, words in parts for word in words)
        if used:
            raise DefError(f"net {name} uses vias that {mapped_path} does not define: {' '.join(sorted(used))}")

    # mapped DEF with the wiring put in
    pieces = []
    last = 0
    spliced = set()
    empty = []
    text = mapped.text
    for start, end in mapped.spans("NETS"):
        statement = text[start:end]
        name = statement.split(None, 2)[1]
        if name not in touched:
            continue
        name, connections, options, parts = split_net(statement, mapped_path)
        routed_connections, routed_parts = wiring[name]
        if connection_set(connections) != routed_connections:
            raise DefError(f"net {name} has other connections in {routed_path} than in {mapped_path}")
        if parts:
            # wiring left in the mapped DEF is dropped, so only this statement is written anew
            statement = regular_statement(name, connections, options).strip()
        spliced.add(name)
        if not routed_parts:
            if len(connections) > 1:
                raise DefError(f"{routed_path}: net {name} has {len(connections)} connections and no wiring")
            empty.append(name)
            if not parts:
                continue
        pieces.append(text[last:start])
        body = statement[:-1].rstrip()
        pieces.append(f"{body}\n{wiring_text(routed_parts)} ;" if routed_parts else f"{body} ;")
        last = end
    pieces.append(text[last:])
    missing = sorted(touched - spliced)
    if missing:
        raise DefError(f"{mapped_path}: touched nets missing from its NETS: {' '.join(missing[:10])}")

    with open(final_path, "w") as out:
        out.writelines(pieces)
    routed_count = len(spliced) - len(empty)
    print(f"spliced the wiring of {routed_count} nets into {final_path}")
    if empty:
        print(f"left without wiring, having one connection: {' '.join(sorted(empty))}")


def main():
    parser = argparse.ArgumentParser(description="The mapped DEF with the touched nets' wiring from the routed "
                                     "scratch DEF; every other byte of the mapped DEF is kept.")
    parser.add_argument("mapped_def")
    parser.add_argument("routed_scratch_def")
    parser.add_argument("touched_list")
    parser.add_argument("final_def")
    args = parser.parse_args()
    try:
        splice(args.mapped_def, args.routed_scratch_def, args.touched_list, args.final_def)
    except DefError as error:
        print(f"FAIL {error}")
        sys.exit(1)
    except (ValueError, IndexError) as error:
        print(f"FAIL cannot read a statement: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
