#!/usr/bin/env python3
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+\S+\s*\)\s*")


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: damage.py SPARED_DEF DAMAGED_DEF MASTER")
    source, target, master = sys.argv[1:]
    with open(source) as handle:
        lines = handle.readlines()

    # components
    removed = set()
    kept = []
    section = None
    statement = []
    for line in lines:
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            section = "COMPONENTS"
        elif words[:2] == ["END", "COMPONENTS"]:
            section = None
        elif words[:1] == ["NETS"]:
            section = "NETS"
        elif words[:2] == ["END", "NETS"]:
            section = None
        elif section == "COMPONENTS" and (statement or words[:1] == ["-"]):
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            first = statement[0].split()
            if len(first) > 2 and first[1].startswith("spare_") and first[2] == master:
                removed.add(first[1])
            else:
                kept.extend(statement)
            statement = []
            continue
        elif section == "NETS" and "spare_" in line:
            line = CONNECTION.sub(lambda match: "" if match.group(1) in removed else match.group(0), line)
        kept.append(line)
    if not removed:
        raise SystemExit(f"damage.py: no spare of {master} in {source}")

    # declared count
    for index, line in enumerate(kept):
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            kept[index] = f"COMPONENTS {int(words[1]) - len(removed)} ;\n"
            break
    with open(target, "w") as handle:
        handle.writelines(kept)
    print(f"damage.py: {len(removed)} spares of {master} removed")


if __name__ == "__main__":
    main()
