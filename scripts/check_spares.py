#!/usr/bin/env python3
"""Spare cell clusters of a routed top: masters, tie-offs, clock and scan chain."""
import argparse
import re
import sys

CLUSTER_CELLS = {
    "tie": "TIELOx1_ASAP7_75t_R",
    "nand2_0": "NAND2x1_ASAP7_75t_R",
    "nand2_1": "NAND2x1_ASAP7_75t_R",
    "nor2_0": "NOR2x1_ASAP7_75t_R",
    "nor2_1": "NOR2x1_ASAP7_75t_R",
    "inv_0": "INVx1_ASAP7_75t_R",
    "inv_1": "INVx1_ASAP7_75t_R",
    "buf": "BUFx2_ASAP7_75t_R",
    "aoi22": "AOI22x1_ASAP7_75t_R",
    "mux": "AO22x1_ASAP7_75t_R",
    "flop": "SDFHx1_ASAP7_75t_R",
}
SUPPLY_PINS = {"VDD", "VSS"}
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
TIE_STATE = "used tie low of the cluster's free inputs"

failures = []


def fail(reason):
    failures.append(reason)


class Unreadable(Exception):
    pass


def read_lefs(paths):
    """Direction of every pin of every macro, by macro name."""
    macros = {}
    for path in paths:
        try:
            with open(path) as file:
                text = file.read()
        except OSError as problem:
            raise Unreadable(f"cannot read {path}: {problem}")
        found = 0
        for macro in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(2), re.M | re.S):
                direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", pin.group(2), re.M)
                if not direction:
                    raise Unreadable(f"{path}: pin {pin.group(1)} of {macro.group(1)} has no direction")
                pins[pin.group(1)] = direction.group(1)
            macros[macro.group(1)] = pins
            found += 1
        if not found:
            raise Unreadable(f"{path} defines no macro")
    return macros


def section(text, name, path):
    start = re.search(rf"^\s*{name}\s+(\d+)\s*;", text, re.M)
    end = text.find(f"END {name}", start.end()) if start else -1
    if end < 0:
        raise Unreadable(f"{path} has no {name} section")
    statements = [statement.strip() for statement in text[start.end():end].split(";")]
    statements = [statement for statement in statements if statement]
    if len(statements) != int(start.group(1)):
        raise Unreadable(f"{path}: {name} gives {start.group(1)} items and holds {len(statements)}")
    return statements


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Units, placed components, ports and the pins of each net of a DEF."""
    try:
        with open(path) as file:
            text = file.read()
    except OSError as problem:
        raise Unreadable(f"cannot read {path}: {problem}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Unreadable(f"{path} gives no units")

    components = {}
    for statement in section(text, "COMPONENTS", path):
        found = re.fullmatch(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not found:
            raise Unreadable(f"{path}: component not read: {statement[:80]}")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", found.group(3))
        if place:
            state, x, y, orientation = place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)
        elif re.search(r"\+\s+UNPLACED", found.group(3)):
            state, x, y, orientation = "UNPLACED", None, None, None
        else:
            raise Unreadable(f"{path}: component {found.group(1)} has no placement")
        components[unescape(found.group(1))] = (found.group(2), state, x, y, orientation)

    ports = {}
    for statement in section(text, "PINS", path):
        found = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+).*?\+\s+DIRECTION\s+(\w+)", statement, re.S)
        if not found:
            raise Unreadable(f"{path}: pin not read: {statement[:80]}")
        ports[unescape(found.group(1))] = (unescape(found.group(2)), found.group(3))

    nets = {}
    for statement in section(text, "NETS", path):
        found = re.match(r"-\s+(\S+)", statement)
        if not found:
            raise Unreadable(f"{path}: net not read: {statement[:80]}")
        head = statement[found.end():]
        plus = re.search(r"(?<![^\s)])\+\s", head)
        head = head[:plus.start()] if plus else head
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        if re.sub(r"\(\s*\S+\s+\S+\s*\)", "", head).strip():
            raise Unreadable(f"{path}: connections of net {found.group(1)} not read")
        pins = [(unescape(owner), unescape(pin)) for owner, pin in pins]
        for owner, pin in pins:
            if owner not in components and not (owner == "PIN" and pin in ports):
                raise Unreadable(f"{path}: net {found.group(1)} reaches {owner}/{pin}, which the DEF does not hold")
        nets[unescape(found.group(1))] = pins
    return int(units.group(1)), components, ports, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="the routed top's DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of every master that the DEF places")
    parser.add_argument("--clusters", type=int, default=40)
    parser.add_argument("--clock", default="clk", help="clock port of the spare flops")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--list", help="spare list for the hand-off, written after a pass")
    parser.add_argument("--used", nargs="+", default=[],
                        help="spares that each metal-only change took: name, tab, function")
    args = parser.parse_args()

    used = {}
    for listing in args.used:
        try:
            with open(listing) as lines:
                for number, line in enumerate(lines, 1):
                    if not line.strip():
                        continue
                    name, tab, function = line.rstrip("\n").partition("\t")
                    if not tab or not name or not function.strip():
                        raise Unreadable(f"{listing}:{number}: not name, tab, function")
                    if name in used:
                        raise Unreadable(f"{listing}:{number}: {name} is already used, as {used[name]}")
                    used[name] = function
        except (OSError, Unreadable) as problem:
            print(f"FAIL {problem}")
            print("spares: FAIL, used list not read")
            return 1

    try:
        macros = read_lefs(args.lef)
        scale, components, ports, nets = read_def(args.layout)
    except Unreadable as problem:
        print(f"FAIL {problem}")
        print("spares: FAIL, layout not read")
        return 1
    for master in sorted({master for master, *_ in components.values()} - macros.keys()):
        fail(f"no LEF gives {master}")

    # nets by pin, and the driver of each net
    net_of = {}
    driver = {}
    for net, pins in nets.items():
        for owner, pin in pins:
            net_of[owner, pin] = net
            if owner == "PIN":
                if ports[pin][1] == "INPUT":
                    driver.setdefault(net, []).append((owner, pin))
            elif macros.get(components[owner][0], {}).get(pin) == "OUTPUT":
                driver.setdefault(net, []).append((owner, pin))

    def source(net):
        drivers = driver.get(net, [])
        return drivers[0] if len(drivers) == 1 else None

    # The port at the root of a net, back through repeaters and clock gates
    def root_port(net):
        for _ in range(64):
            start = source(net)
            if start is None:
                return None
            owner, pin = start
            if owner == "PIN":
                return pin
            master = components[owner][0]
            if master.startswith("ICG"):
                net = net_of.get((owner, "CLK"))
            elif REPEATER.match(master):
                net = net_of.get((owner, "A"))
            else:
                return None
        return None

    # Chains walked back from each scan output port: repeaters, flops from QN to SI, and
    # hardened blocks from a scan output to the scan input of the same index
    chain_of = {}
    chains = 0
    for port, (net, direction) in sorted(ports.items()):
        if direction != "OUTPUT" or not port.startswith("scan_out"):
            continue
        chains += 1
        flops = []
        for _ in range(len(components) + 1):
            start = source(net)
            if start is None:
                fail(f"chain to {port} has no single driver on {net}")
                break
            owner, pin = start
            if owner == "PIN":
                if pin != "scan_in" + port[len("scan_out"):]:
                    fail(f"chain to {port} starts at port {pin}")
                else:
                    for flop in flops:
                        chain_of[flop] = port
                break
            master = components[owner][0]
            if REPEATER.match(master):
                net = net_of.get((owner, "A"))
            elif master.startswith("SDFH") and pin == "QN":
                flops.append(owner)
                net = net_of.get((owner, "SI"))
            elif pin.startswith("scan_out"):
                net = net_of.get((owner, "scan_in" + pin[len("scan_out"):]))
            else:
                fail(f"chain to {port} meets {owner}/{pin}")
                break
            if net is None:
                fail(f"chain to {port} is open at {owner}")
                break

    # clusters
    clusters = {}
    for name in components:
        if not name.startswith("spare_"):
            continue
        found = re.fullmatch(r"spare_(\d+)_(\w+)", name)
        if not found or found.group(2) not in CLUSTER_CELLS:
            fail(f"{name} is no cell of a spare cluster")
            continue
        clusters.setdefault(int(found.group(1)), {})[found.group(2)] = name
    if sorted(clusters) != list(range(args.clusters)):
        missing = sorted(set(range(args.clusters)) - clusters.keys())
        extra = sorted(clusters.keys() - set(range(args.clusters)))
        fail(f"{len(clusters)} clusters, {len(missing)} of 0 to {args.clusters - 1} missing"
             + (f", {len(extra)} beyond them" if extra else ""))

    spare_names = {name for cluster in clusters.values() for name in cluster.values()}
    for name in sorted(set(used) - spare_names):
        fail(f"{name} is listed as used but is no spare cell")

    cells = sum(len(cluster) for cluster in clusters.values())
    tied = 0
    clocked = 0
    chained = 0
    for index, cluster in sorted(clusters.items()):
        for role, master in CLUSTER_CELLS.items():
            name = cluster.get(role)
            if name is None:
                fail(f"cluster {index} has no {role}")
            elif components[name][0] != master:
                fail(f"{name} is {components[name][0]}, not {master}")
            elif components[name][1] == "UNPLACED":
                fail(f"{name} is not placed")
        if "tie" not in cluster or "flop" not in cluster:
            continue

        tie = cluster["tie"]
        low = net_of.get((tie, "L"))
        if low is None or source(low) != (tie, "L"):
            fail(f"{tie} drives no net of its own")
            continue
        for role, name in cluster.items():
            if role == "tie":
                continue
            if name in used:
                # A used spare must have left the tie on some input and drive a load; inputs
                # that its function leaves unused stay on the tie.
                inputs = [pin for pin, direction in macros.get(components[name][0], {}).items()
                          if direction == "INPUT" and pin not in SUPPLY_PINS and (role != "flop" or pin == "D")]
                if all(net_of.get((name, pin)) == low for pin in inputs):
                    fail(f"{name} is listed as used but all its inputs are on {low}")
                output = "QN" if role == "flop" else "Y"
                net = net_of.get((name, output))
                if net is None or len(nets[net]) < 2:
                    fail(f"{name} is listed as used but its {output} drives nothing")
                continue
            for pin, direction in macros.get(components[name][0], {}).items():
                if pin in SUPPLY_PINS:
                    continue
                net = net_of.get((name, pin))
                if direction == "INPUT" and (role != "flop" or pin == "D"):
                    if net == low:
                        tied += 1
                    else:
                        fail(f"{name}/{pin} is on {net or 'no net'}, not on {low} of {tie}")
                elif direction == "OUTPUT" and role != "flop" and net is not None and len(nets[net]) > 1:
                    fail(f"{name}/{pin} drives {net}, so the cell is not free")
        strangers = [f"{owner}/{pin}" for owner, pin in nets[low] if owner not in cluster.values()]
        if strangers:
            fail(f"{low} also reaches {', '.join(strangers[:3])}")

        flop = cluster["flop"]
        clock = root_port(net_of.get((flop, "CLK")))
        if clock == args.clock:
            clocked += 1
        else:
            fail(f"{flop}/CLK traces to {clock or 'no port'}, not {args.clock}")
        enable = root_port(net_of.get((flop, "SE")))
        if enable != args.scan_enable:
            fail(f"{flop}/SE traces to {enable or 'no port'}, not {args.scan_enable}")
        if flop in chain_of:
            chained += 1
        else:
            fail(f"{flop} is on no chain from a scan input to a scan output")

    shown = 0
    for failure in failures:
        shown += 1
        if shown <= 40:
            print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    spare_chains = len({chain_of[cluster["flop"]] for cluster in clusters.values() if cluster.get("flop") in chain_of})
    verdict = "FAIL" if failures else "pass"
    print(f"spares: {len(clusters)} clusters, {cells} cells, {tied} inputs tied low, {clocked} flops on {args.clock}, "
          f"{chained} chained in {spare_chains} of {chains} chains: {verdict}")
    if failures:
        return 1

    if args.list:
        # enough decimals to give every DEF unit exactly where the units are a power of ten
        digits = len(str(scale - 1))
        with open(args.list, "w") as out:
            for index, cluster in sorted(clusters.items()):
                for role in CLUSTER_CELLS:
                    name = cluster[role]
                    master, _, x, y, orientation = components[name]
                    state = TIE_STATE if role == "tie" else f"used {used[name]}" if name in used else "free"
                    out.write(f"{name} {master} {x / scale:.{digits}f} {y / scale:.{digits}f} {orientation} {state}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
