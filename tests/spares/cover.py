#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import math
import sys
import tomllib
from collections import defaultdict

SPARE_PREFIX = "spare_"
ROW_ORIENTATIONS = {"N", "S", "FN", "FS"}
TURNED_ORIENTATIONS = {"W", "E", "FW", "FE"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
SUPPLIES = {"POWER", "GROUND"}


class CheckError(Exception):
    pass


class Usage(argparse.ArgumentParser):
    def error(self, message):
        raise CheckError(f"usage: {message}")


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = []
        self.width = None
        self.height = None
        self.pins = {}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"


class Component:
    def __init__(self, name, master, place, orientation):
        self.name = name
        self.master = master
        self.place = place
        self.orientation = orientation
        self.box = None

    def centre(self):
        return ((self.box[0] + self.box[2]) / 2, (self.box[1] + self.box[3]) / 2)


def cluster_of(name):
    fields = name.split("_")
    return fields[1] if len(fields) > 2 else name


# lef

def read_lef(path, macros):
    try:
        with open(path) as lef:
            lines = lef.readlines()
    except OSError as error:
        raise CheckError(f"cannot read LEF {path}: {error.strerror}")

    bus = "[]"
    macro = None
    pin = None
    in_properties = False
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        named = len(words) > 1
        if keyword == "PROPERTYDEFINITIONS":
            in_properties = True
        elif in_properties:
            in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
        elif macro is None:
            if keyword == "BUSBITCHARS" and named:
                bus = words[1].strip('"')
            elif keyword == "MACRO" and named:
                macro = Macro(words[1])
        elif pin is not None:
            if keyword == "END" and named and words[1] == pin.name:
                pin = None
            elif keyword == "DIRECTION" and named:
                pin.direction = words[1]
            elif keyword == "USE" and named:
                pin.use = words[1]
        elif keyword == "END" and named and words[1] == macro.name:
            macros[macro.name] = macro
            macro = None
        elif keyword == "PIN" and named:
            pin = Pin(words[1])
            macro.pins[bus_name(words[1], bus)] = pin
        elif keyword == "CLASS":
            macro.kind = [word for word in words[1:] if word != ";"]
        elif keyword == "SIZE":
            try:
                macro.width = float(words[1])
                macro.height = float(words[3])
            except (IndexError, ValueError):
                raise CheckError(f"{path}: cannot read the size of {macro.name}: {line.strip()}")
    if macro is not None:
        raise CheckError(f"{path}: macro {macro.name} has no END")


def bus_name(name, bus):
    if bus == "[]" or len(bus) != 2:
        return name
    return name.replace(bus[0], "[").replace(bus[1], "]")


# def

def read_def(path):
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error.strerror}")

    design = None
    units = None
    starts = {}
    declared = {}
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "DESIGN" and len(words) > 1:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "PINS", "NETS") and words[0] not in starts:
                declared[words[0]] = int(words[1])
                starts[words[0]] = number + 1
        except (IndexError, ValueError):
            raise CheckError(f"{path} line {number + 1} cannot be read: {line.strip()[:80]}")
    for section in ("COMPONENTS", "NETS"):
        if section not in starts:
            raise CheckError(f"{path} has no {section} section")
    if not units:
        raise CheckError(f"{path} has no UNITS DISTANCE MICRONS")
    return lines, design, units, starts, declared


def statements(lines, start, section):
    text = []
    first = start
    for number in range(start, len(lines)):
        line = lines[number].strip()
        if line.startswith(f"END {section}"):
            if text:
                yield first, " ".join(text)
            return
        if not line:
            continue
        if not text:
            first = number
        text.append(line)
        if line.endswith(";"):
            yield first, " ".join(text)
            text = []
    raise CheckError(f"{section} has no END {section}")


def parse_component(text):
    words = text.split()
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        return None
    place = None
    orientation = None
    for index, word in enumerate(words[:-1]):
        if word != "+":
            continue
        keyword = words[index + 1]
        if keyword in PLACEMENTS:
            shape = words[index + 2:index + 7]
            if len(shape) < 5 or shape[0] != "(" or shape[3] != ")":
                return None
            try:
                place = (int(shape[1]), int(shape[2]))
            except ValueError:
                return None
            orientation = shape[4]
            if orientation not in ROW_ORIENTATIONS | TURNED_ORIENTATIONS:
                return None
        elif keyword == "UNPLACED":
            place = None
    return Component(words[1], words[2], place, orientation)


def read_components(lines, start, declared, failures):
    components = {}
    found = 0
    for number, text in statements(lines, start, "COMPONENTS"):
        found += 1
        component = parse_component(text)
        if component is None:
            failures.append(f"component at line {number + 1} cannot be read: {text[:100]}")
        else:
            components[component.name] = component
    if found != declared:
        failures.append(f"COMPONENTS declares {declared}, {found} found")
    return components


def read_nets(lines, start):
    """Connections of every net that reaches a spare cell, and the number of nets."""
    nets = {}
    count = 0
    name = None
    connections = []
    in_connections = False
    for number in range(start, len(lines)):
        line = lines[number].strip()
        if not line:
            continue
        if name is None:
            if line.startswith("END NETS"):
                return nets, count
            words = line.split()
            if words[0] != "-" or len(words) < 2:
                raise CheckError(f"NETS line {number + 1} cannot be read: {line[:80]}")
            name = words[1]
            words = words[2:]
            connections = []
            in_connections = True
        elif in_connections:
            words = line.split()

        # routing follows the first + outside a connection
        index = 0
        while in_connections and index < len(words):
            word = words[index]
            if word == "(":
                if index + 2 >= len(words):
                    raise CheckError(f"NETS line {number + 1} cannot be read: {line[:80]}")
                connections.append((words[index + 1], words[index + 2]))
                while index < len(words) and words[index] != ")":
                    index += 1
            elif word in ("+", ";"):
                in_connections = False
            index += 1

        if line.endswith(";"):
            count += 1
            if any(owner.startswith(SPARE_PREFIX) for owner, _ in connections):
                nets[name] = connections
            name = None
    raise CheckError("NETS has no END NETS")


def read_ports(lines, start):
    ports = {}
    for _, text in statements(lines, start, "PINS"):
        words = text.split()
        direction = "INPUT"
        for index, word in enumerate(words[:-1]):
            if word == "DIRECTION":
                direction = words[index + 1]
        if len(words) > 1:
            ports[words[1]] = direction
    return ports


# limits

def read_limits(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except OSError as error:
        raise CheckError(f"cannot read limits {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise CheckError(f"{path}: {error}")

    def need(condition, message):
        if not condition:
            raise CheckError(f"{path}: {message}")

    known = {"types", "ties", "held_low", "count", "total", "distance", "keepout", "logic"}
    for table in limits:
        need(table in known, f"unknown table [{table}]")
    for table in ("types", "ties", "count", "distance", "logic"):
        need(isinstance(limits.get(table), dict), f"table [{table}] missing")
    limits.setdefault("held_low", {})
    limits.setdefault("total", {})
    limits.setdefault("keepout", {})

    types = limits["types"]
    need(types and all(isinstance(master, str) for master in types.values()), "[types] must map each type to a master")
    need(len(set(types.values())) == len(types), "[types] names a master twice")
    for key in ("low", "high"):
        need(isinstance(limits["ties"].get(key), str), f"[ties] needs {key} = master")
    for kind in types:
        need(isinstance(limits["count"].get(kind), int), f"[count] has no minimum for {kind}")
    for kind in limits["count"]:
        need(kind in types, f"[count] names {kind}, which is not in [types]")
    for kind, pins in limits["held_low"].items():
        need(kind in types and isinstance(pins, list), f"[held_low] {kind} must be a type with a list of pins")
    need(set(limits["total"]) <= {"cells"} and isinstance(limits["total"].get("cells", 0), int),
         "[total] takes cells = integer")
    need(isinstance(limits["logic"].get("exclude"), list), "[logic] needs exclude = [masters]")
    distance = limits["distance"]
    for key in ("worst_um", "p95_um"):
        need(isinstance(distance.get(key), (int, float)), f"[distance] needs {key}")
    for kind, bars in distance.items():
        if isinstance(bars, dict):
            need(kind in types and set(bars) <= {"worst_um", "p95_um"},
                 f"[distance.{kind}] must be a type with worst_um or p95_um")
        else:
            need(kind in ("worst_um", "p95_um"), f"[distance] has unknown key {kind}")
    for master, gap in limits["keepout"].items():
        need(isinstance(gap, (int, float)), f"[keepout] {master} must be a distance in um")
    return limits


def bar(limits, kind, key):
    own = limits["distance"].get(kind)
    if isinstance(own, dict) and key in own:
        return float(own[key])
    return float(limits["distance"][key])


# measurement

def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def nearest(points, spares):
    """Manhattan distance from each point to the nearest of the spares, which are sorted by x."""
    xs = [x for x, _ in spares]
    count = len(spares)
    result = []
    for x, y in points:
        best = math.inf
        right = bisect.bisect_left(xs, x)
        left = right - 1
        while left >= 0 or right < count:
            if right < count:
                gap = xs[right] - x
                if gap >= best:
                    right = count
                else:
                    best = min(best, gap + abs(spares[right][1] - y))
                    right += 1
            if left >= 0:
                gap = x - xs[left]
                if gap >= best:
                    left = -1
                else:
                    best = min(best, gap + abs(spares[left][1] - y))
                    left -= 1
        result.append(best)
    return result


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def place(components, macros, units, failures):
    unknown = defaultdict(list)
    for component in components.values():
        macro = macros.get(component.master)
        if macro is None or macro.width is None:
            unknown[component.master].append(component.name)
            continue
        if component.place is None:
            continue
        width, height = macro.width, macro.height
        if component.orientation in TURNED_ORIENTATIONS:
            width, height = height, width
        x, y = component.place[0] / units, component.place[1] / units
        component.box = (x, y, x + width, y + height)
    for master, names in sorted(unknown.items()):
        failures.append(f"master {master} of {len(names)} components ({names[0]}) not in the LEFs or without a size")


def check_ties(spares, components, macros, nets, ports, limits, failures):
    tie_masters = (limits["ties"]["low"], limits["ties"]["high"])
    type_of = {master: kind for kind, master in limits["types"].items()}
    net_of = {}
    for net, connections in nets.items():
        for owner, pin in connections:
            if owner.startswith(SPARE_PREFIX):
                net_of[(owner, pin)] = net

    def drivers(net):
        found = []
        for owner, pin in nets[net]:
            if owner == "PIN":
                if ports.get(pin, "INPUT") != "OUTPUT":
                    found.append((owner, f"port {pin}"))
                continue
            component = components.get(owner)
            if component is None:
                continue
            macro = macros.get(component.master)
            entry = macro.pins.get(pin) if macro else None
            if entry is None:
                found.append((owner, f"{owner} {pin} (pin unknown)"))
            elif entry.direction in ("OUTPUT", "INOUT") and entry.use not in SUPPLIES:
                found.append((owner, f"{owner} {pin}"))
        return found

    strays = set()
    for owner, pin in sorted(net_of):
        if owner not in components:
            strays.add((net_of[(owner, pin)], owner))
            continue
        macro = macros.get(components[owner].master)
        if macro is not None and pin not in macro.pins:
            failures.append(f"{owner}: pin {pin} is not a pin of {macro.name}")
    for net, owner in sorted(strays):
        failures.append(f"net {net} reaches {owner}, which is not a component")

    # a net with a wrong number of drivers is reported once, not for each input on it
    crowded = defaultdict(list)
    for component in sorted(spares, key=lambda spare: spare.name):
        macro = macros.get(component.master)
        if macro is None:
            continue
        held_low = limits["held_low"].get(type_of[component.master], [])
        cluster = cluster_of(component.name)
        for pin in sorted(macro.pins.values(), key=lambda entry: entry.name):
            if pin.use in SUPPLIES:
                continue
            where = f"{component.name} {pin.name}"
            net = net_of.get((component.name, pin.name))
            if pin.direction == "OUTPUT":
                if net is not None:
                    failures.append(f"{where}: output on net {net}")
                continue
            if net is None:
                failures.append(f"{where}: input on no net")
                continue
            found = drivers(net)
            if len(found) != 1:
                crowded[net].append(where)
                continue
            driver, label = found[0]
            tie = components.get(driver)
            if tie is None or not driver.startswith(SPARE_PREFIX) or tie.master not in tie_masters \
                    or cluster_of(driver) != cluster:
                failures.append(f"{where}: driven by {label} on net {net}, not by a tie of cluster {cluster}")
            elif pin.name in held_low and tie.master != limits["ties"]["low"]:
                failures.append(f"{where}: tied by {driver} ({tie.master}), must be held low")
    for net, inputs in sorted(crowded.items()):
        found = [label for _, label in drivers(net)]
        listed = f" ({', '.join(found[:4])})" if found else ""
        failures.append(f"net {net} has {len(found)} drivers{listed} and feeds {len(inputs)} spare inputs ({inputs[0]})")


def check_keepouts(blocks, cells, keepouts, failures):
    for block in blocks:
        gaps = [float(gap) for pattern, gap in keepouts.items() if fnmatch.fnmatchcase(block.master, pattern)]
        if not gaps:
            failures.append(f"no keep-out for master {block.master} ({block.name})")
            continue
        gap = gaps[0]
        box = block.box
        grown = (box[0] - gap, box[1] - gap, box[2] + gap, box[3] + gap)
        for cell in cells:
            if cell.box and overlaps(cell.box, grown):
                failures.append(f"{cell.name}: within {gap:g} um of {block.name} ({block.master})")


def check(arguments):
    failures = []
    limits = read_limits(arguments.limits)
    types = limits["types"]
    type_of = {master: kind for kind, master in types.items()}
    tie_masters = (limits["ties"]["low"], limits["ties"]["high"])
    excluded = limits["logic"]["exclude"]

    macros = {}
    for path in arguments.lef:
        read_lef(path, macros)
    lines, design, units, starts, declared = read_def(arguments.def_path)
    components = read_components(lines, starts["COMPONENTS"], declared["COMPONENTS"], failures)
    place(components, macros, units, failures)

    # classification
    spares = []
    ties = []
    logic = []
    blocks = []
    unplaced = 0
    for component in components.values():
        macro = macros.get(component.master)
        if component.name.startswith(SPARE_PREFIX):
            if component.master in type_of:
                spares.append(component)
            elif component.master in tie_masters:
                ties.append(component)
            else:
                failures.append(f"{component.name}: master {component.master} is not a spare type")
                continue
            if component.place is None:
                failures.append(f"{component.name}: not placed")
        elif macro is None:
            continue
        elif component.place is None:
            unplaced += 1
        elif macro.kind[:1] == ["BLOCK"]:
            blocks.append(component)
        elif macro.kind == ["CORE"] and not any(fnmatch.fnmatchcase(component.master, pattern) for pattern in excluded):
            logic.append(component)

    # connections
    nets, net_count = read_nets(lines, starts["NETS"])
    if net_count != declared["NETS"]:
        failures.append(f"NETS declares {declared['NETS']}, {net_count} found")
    ports = read_ports(lines, starts["PINS"]) if "PINS" in starts else {}
    check_ties(spares, components, macros, nets, ports, limits, failures)
    check_keepouts(blocks, spares + ties, limits["keepout"], failures)

    # count and distance by type
    counted = defaultdict(int)
    placed = defaultdict(list)
    for component in spares:
        counted[type_of[component.master]] += 1
        if component.box:
            placed[type_of[component.master]].append(component.centre())
    centres = [cell.centre() for cell in logic]
    if not logic:
        failures.append("no logic cells")
    rows = []
    for kind, master in types.items():
        least = limits["count"][kind]
        worst_bar = bar(limits, kind, "worst_um")
        p95_bar = bar(limits, kind, "p95_um")
        if counted[kind] == 0:
            failures.append(f"type {kind} ({master}): no spares")
        elif counted[kind] < least:
            failures.append(f"type {kind} ({master}): {counted[kind]} spares, at least {least} required")
        worst = p95 = None
        if placed[kind] and centres:
            distances = nearest(centres, sorted(placed[kind]))
            worst = max(distances)
            p95 = percentile(distances, 0.95)
        for name, value, limit in (("worst", worst, worst_bar), ("95th percentile", p95, p95_bar)):
            if centres and (value is None or value > limit):
                measured = "unmeasured" if value is None else f"{value:.1f} um"
                failures.append(f"type {kind}: {name} distance {measured}, bar {limit:.1f} um")
        rows.append((kind, master, counted[kind], least, worst, worst_bar, p95, p95_bar))

    total = len(spares) + len(ties)
    most = limits["total"].get("cells")
    if most is not None and total > most:
        failures.append(f"{total} spare cells with their ties, at most {most} allowed")

    # clusters
    clusters = defaultdict(lambda: {"spares": 0, "ties": 0, "centres": []})
    for group, cells in (("spares", spares), ("ties", ties)):
        for component in cells:
            cluster = clusters[cluster_of(component.name)]
            cluster[group] += 1
            if component.box:
                cluster["centres"].append(component.centre())

    # report
    print(f"spare cover of {design} from {arguments.def_path}")
    print(f"logic cells {len(logic)}, blocks {len(blocks)}, spare cells {len(spares)}, "
          f"spare ties {len(ties)}, clusters {len(clusters)}, other cells unplaced {unplaced}")
    print()
    print(f"{'type':<10} {'master':<22} {'count':>5} {'least':>5} {'worst':>8} {'bar':>7} {'p95':>8} {'bar':>7}")
    for kind, master, count, least, worst, worst_bar, p95, p95_bar in rows:
        worst_text = "-" if worst is None else f"{worst:.1f}"
        p95_text = "-" if p95 is None else f"{p95:.1f}"
        print(f"{kind:<10} {master:<22} {count:>5} {least:>5} {worst_text:>8} {worst_bar:>7.1f} "
              f"{p95_text:>8} {p95_bar:>7.1f}")
    if clusters:
        print()
        print(f"{'cluster':<10} {'spares':>6} {'ties':>5} {'x_um':>9} {'y_um':>9}")
        for name in sorted(clusters):
            cluster = clusters[name]
            points = cluster["centres"]
            x = sum(point[0] for point in points) / len(points) if points else math.nan
            y = sum(point[1] for point in points) / len(points) if points else math.nan
            print(f"{name:<10} {cluster['spares']:>6} {cluster['ties']:>5} {x:>9.1f} {y:>9.1f}")
        sizes = [cluster["spares"] + cluster["ties"] for cluster in clusters.values()]
        print(f"cells per cluster: {min(sizes)} to {max(sizes)}, {total} in all")
    return failures


def main():
    parser = Usage(add_help=False)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limits", required=True)
    try:
        failures = check(parser.parse_args())
    except CheckError as error:
        failures = [str(error)]
    except Exception as error:
        failures = [f"check stopped: {type(error).__name__}: {error}"]
    if failures:
        print()
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"SPARES FAIL ({len(failures)} failure{'' if len(failures) == 1 else 's'})")
        return 1
    print("SPARES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
