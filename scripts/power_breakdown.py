#!/usr/bin/env python3
import argparse
import collections
import re
import sys

UNITS = {"w": 1e3, "mw": 1.0, "uw": 1e-3}
NAME_COLUMNS = ("instance", "name", "inst")
MASTER_COLUMNS = ("master", "cell", "ref_name", "lib_cell", "libcell")
POWER_KINDS = ("internal", "switching", "leakage", "total")
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L"}
CLOCK_PINS = {"CLK", "wclk", "rclk", "clk", "reg_clk"}
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# repair_design and repair_timing name their buffers by the stage that ran them and by the repair
REPAIR = re.compile(r"^(place|cts|groute|grt|route|rebuffer|split|wire|max_length|load_slew|fanout|gate_clone|clone|"
                    r"rsz|repair|buffer|sizeup|eco)\d")
CLOCK_TREE = re.compile(r"^clk(buf|load|inv)")


def fail(message):
    sys.exit(f"power breakdown: {message}")


def plain(name):
    return name.replace("\\", "").strip()


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if len(lines) < 2:
        fail(f"{path} holds no instance")
    header = [field.strip().lower() for field in lines[0].split("\t")]
    name_column = next((header.index(name) for name in NAME_COLUMNS if name in header), None)
    if name_column is None:
        fail(f"{path}: no instance column in the header {header}")
    master_column = next((header.index(name) for name in MASTER_COLUMNS if name in header), None)
    power_columns = {}
    for index, field in enumerate(header):
        found = re.fullmatch(r"(internal|switching|leakage|total)(?:_power)?_(w|mw|uw)", field)
        if found:
            power_columns[found.group(1)] = (index, UNITS[found.group(2)])
    if "total" not in power_columns:
        fail(f"{path}: no total power column with a unit (_w, _mw or _uw) in the header {header}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
        power = {}
        for kind, (index, scale) in power_columns.items():
            try:
                power[kind] = float(fields[index]) * scale
            except ValueError:
                fail(f"{path}:{number}: '{fields[index]}' is not a number")
        master = fields[master_column] if master_column is not None else None
        rows[plain(fields[name_column])] = (master, power)
    return rows, sorted(power_columns)


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    modules = re.findall(r"^module\s+(\w+)", text, re.MULTILINE)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, not one flat module")
    module = modules[0]
    cells = {}
    for master, name, pins in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", text,
                                         re.MULTILINE | re.DOTALL):
        if master in ("module", "input", "output", "inout", "wire"):
            continue
        connections = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins))
        cells[plain(name)] = (master, {pin: plain(net) for pin, net in connections.items()})
    if not cells:
        fail(f"{path} holds no cell")
    return module, cells


def clock_cells(cells):
    """Cells that drive a net of a clock tree, traced back from the clock pins of registers and macros."""
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    pending = [net for master, pins in cells.values() for pin, net in pins.items() if pin in CLOCK_PINS]
    seen = set()
    found = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            continue
        master, pins = cells[driver]
        if re.match(r"^(BUF|INV|HB|CKINV|ICG)", master):
            found.add(driver)
            pending += [pins[pin] for pin in ("A", "CLK") if pin in pins]
    return found


def unit_of(name, module):
    if "." not in name:
        return module
    first = name.split(".")[0]
    return re.split(r"[\[$]", first)[0] or first


def kind_of(name, master, clock, module):
    if not master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")):
        return "macros"
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "taps and fill"
    if master.startswith(("TIEHI", "TIELO")):
        return "tie cells"
    if master.startswith("ICG"):
        return "clock gates"
    if CLOCK_TREE.match(name) or name in clock:
        return "clock buffers and inverters"
    if re.match(r"^(DFF|SDF|DHL|DLL|ASYNC)", master):
        return f"flops {unit_of(name, module)}"
    if name.startswith("hold"):
        return "hold buffers"
    if re.match(r"^(input|output)\d", name):
        return "port buffers"
    if REPAIR.match(name):
        return "repair buffers"
    return "other logic"


def flavour_of(master):
    found = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    return FLAVOURS[found.group(1)] if found else "macros"


def table(title, groups, columns, total):
    lines = [title, f"{'':<34} {'count':>6} " + " ".join(f"{column:>10}" for column in columns) + f" {'share':>7}"]
    for name in sorted(groups, key=lambda key: -groups[key][1].get("total", 0.0)):
        count, power = groups[name]
        share = 100.0 * power["total"] / total if total else 0.0
        lines.append(f"{name:<34} {count:>6} " + " ".join(f"{power.get(column, 0.0):>10.3f}" for column in columns)
                     + f" {share:>6.1f}%")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="instances.tsv of an estimate or of a sign-off run")
    parser.add_argument("netlist", help="the database's netlist (write_netlist.tcl)")
    parser.add_argument("--figure", action="append", default=[], metavar="MASTER=MW",
                        help="power added to each instance of a master that the table leaves without it")
    arguments = parser.parse_args()

    rows, columns = read_table(arguments.table)
    module, cells = read_netlist(arguments.netlist)
    missing = [name for name in rows if name not in cells]
    if missing:
        fail(f"{len(missing)} instances of {arguments.table} are not in {arguments.netlist}, such as {missing[:3]}")
    figures = {}
    for item in arguments.figure:
        master, _, value = item.partition("=")
        try:
            figures[master] = float(value)
        except ValueError:
            fail(f"--figure {item}: expected MASTER=MW")

    clock = clock_cells(cells)
    kinds = collections.defaultdict(lambda: [0, collections.Counter()])
    flavours = collections.defaultdict(lambda: [0, collections.Counter()])
    total = 0.0
    for name, (master, power) in rows.items():
        netlist_master = cells[name][0]
        if master is not None and master != netlist_master:
            fail(f"{name} is {master} in the table and {netlist_master} in the netlist")
        power = collections.Counter(power)
        if netlist_master in figures:
            power["total"] += figures[netlist_master]
            power["internal"] += figures[netlist_master]
        kind = kinds[kind_of(name, netlist_master, clock, module)]
        kind[0] += 1
        kind[1].update(power)
        flavour = flavours[flavour_of(netlist_master)]
        flavour[0] += 1
        flavour[1].update(power)
        total += power["total"]

    order = [column for column in POWER_KINDS if column in columns]
    lines = [f"power of {arguments.table} by kind of cell, mW", ""]
    lines += table("kind", kinds, order, total)
    lines += ["", f"{'total':<34} {len(rows):>6} {total:>10.3f} mW", ""]
    lines += table("flavour", flavours, [column for column in ("leakage", "total") if column in columns], total)
    if "leakage" in columns:
        leakage = sum(power["leakage"] for _, power in flavours.values())
        lines += ["", "leakage share by flavour"]
        for name, (count, power) in sorted(flavours.items()):
            share = 100.0 * power["leakage"] / leakage if leakage else 0.0
            lines.append(f"{name:<8} {count:>6} cells {power['leakage']:>10.5f} mW {share:>6.1f}%")
    else:
        lines += ["", f"{arguments.table} has no leakage column"]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
