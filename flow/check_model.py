#!/usr/bin/env python3
import argparse
import csv
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent
KIT_CORNERS = {"slow": "SS", "typ": "TT", "fast": "FF"}
MACROS = ["fakeram7_64x256", "fakeram_256x64", "fakeram7_128x64", "fakeram7_2048x39"]

# The model must match flat timing within 10 ps on every arc and on the clk
# insertion delay. That is under half of the 25 ps setup uncertainty, and
# above the few picoseconds that the model's load tables interpolate.
TOLERANCE = 10.0
SESSION_LIMIT = 3600


def kit_libraries(corner):
    nldm = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    kit = KIT_CORNERS[corner]
    cells = sorted(str(path) for path in nldm.glob(f"*_{kit}_*")
                   if not re.search(r"SRAM|FAKE|250407", path.name))
    if not cells:
        raise RuntimeError(f"no {kit} cell libraries in {nldm}")
    return cells + [str(nldm / f"{macro}.lib") for macro in MACROS]


# MODEL
def model_ports(liberty):
    # {name: (direction, msb, lsb)}, with msb and lsb None for a single pin
    text = Path(liberty).read_text()
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([\w$]+)", text, flags=re.M)
    if len(cells) != 1:
        raise RuntimeError(f"{liberty} holds {len(cells)} cells, expected one")
    ports = {}
    indexes = defaultdict(list)
    for match in re.finditer(r"pin\(\"([^\"]+)\"\)\s*\{\s*direction\s*:\s*(\w+)", text):
        name, direction = match.groups()
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if bit:
            indexes[bit.group(1)].append(int(bit.group(2)))
            ports[bit.group(1)] = (direction, None, None)
        else:
            ports[name] = (direction, None, None)
    for name, bits in indexes.items():
        ports[name] = (ports[name][0], max(bits), min(bits))
    if not ports:
        raise RuntimeError(f"{liberty} has no pins")
    return cells[0], ports


def write_wrapper(cell, ports, path):
    lines = [f"module ivf_engine_model ({', '.join(sorted(ports))});"]
    for name, (direction, msb, lsb) in sorted(ports.items()):
        width = "" if msb is None else f" [{msb}:{lsb}]"
        lines.append(f"  {direction}{width} {name};")
    connections = ", ".join(f".{name}({name})" for name in sorted(ports))
    lines.append(f"  {cell} u_model ({connections});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# SESSIONS
def run_session(view, environment, out):
    log = out / f"{view}.log"
    result = subprocess.run(["sta", "-no_init", "-exit", str(HERE / "model_ports.tcl")],
                            env={**os.environ, **environment, "VIEW": view},
                            stdout=log.open("w"), stderr=subprocess.STDOUT, timeout=SESSION_LIMIT)
    if result.returncode != 0:
        raise RuntimeError(f"{view} session failed, see {log}")
    table = Path(environment["OUT"])
    if not table.exists():
        raise RuntimeError(f"{view} session wrote no {table}, see {log}")
    return table


def read_slacks(path):
    slacks = {}
    with open(path) as source:
        for row in csv.DictReader(source):
            slacks[row["port"]] = (row["direction"], number(row["setup_slack_ps"]), number(row["hold_slack_ps"]))
    if not slacks:
        raise RuntimeError(f"{path} lists no ports")
    return slacks


def number(text):
    # an unconstrained port has no slack
    try:
        value = float(text)
    except ValueError:
        return None
    return value if abs(value) < 1e9 else None


def read_latency(path):
    # {(min|max, rise|fall): ps} of the clk insertion delay, from the latency
    # line under each "rise -> rise" and "fall -> fall" heading
    found = {}
    edge = None
    for line in Path(path).read_text().splitlines():
        heading = re.match(r"\s*(rise|fall) -> (rise|fall)\s*$", line)
        if heading:
            edge = heading.group(1) if heading.group(1) == heading.group(2) else None
            continue
        total = re.match(r"\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+latency\s*$", line)
        if total and edge:
            found[("min", edge)] = float(total.group(1))
            found[("max", edge)] = float(total.group(2))
    if ("max", "rise") not in found or ("min", "rise") not in found:
        raise RuntimeError(f"no clk insertion delay in {path}")
    return found


# COMPARISON
def compare(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    errors = []
    libraries = kit_libraries(arguments.corner)

    cell, ports = model_ports(arguments.liberty)
    early_cell, early_ports = model_ports(arguments.early_liberty)
    if (early_cell, early_ports) != (cell, ports):
        errors.append("the early model has other ports than the late one")
    wrapper = out / "model_wrapper.v"
    write_wrapper(cell, ports, wrapper)

    common = {"MODE": arguments.mode, "CONSTRAINTS": str(ROOT / "constraints/ivf_engine.sdc")}
    flat = run_session("flat", {**common, "LIBS": " ".join(libraries), "OUT": str(out / "flat.csv"),
                                "TOP_NETLIST": arguments.top_netlist, "PART_NETLIST": arguments.part_netlist,
                                "TOP_SPEF": arguments.top_spef, "PART_SPEF": arguments.part_spef}, out)
    driver = Path(str(flat) + ".driver")
    if not driver.is_file() or not driver.read_text().strip():
        raise RuntimeError(f"the flat session wrote no input driver to {driver}")
    model = run_session("model", {**common, "LIBS": " ".join([arguments.liberty, arguments.early_liberty] + libraries),
                                  "OUT": str(out / "model.csv"), "WRAPPER": str(wrapper),
                                  "DRIVER": str(driver)}, out)
    flat_slacks = read_slacks(flat)
    model_slacks = read_slacks(model)

    rows = []
    flat_latency = read_latency(str(flat) + ".latency")
    model_latency = read_latency(str(model) + ".latency")
    for key in sorted(flat_latency):
        if key not in model_latency:
            errors.append(f"clk insertion delay {key[0]} {key[1]}: not in the model")
            continue
        difference = model_latency[key] - flat_latency[key]
        rows.append((f"clk insertion {key[0]}", key[1], flat_latency[key], model_latency[key], difference))
        if abs(difference) > arguments.tolerance:
            errors.append(f"clk insertion delay {key[0]} {key[1]}: {model_latency[key]:.1f} ps in the model, "
                          f"{flat_latency[key]:.1f} ps flat")

    missing = set(flat_slacks) ^ set(model_slacks)
    for name in sorted(missing):
        errors.append(f"{name} is a port of one view only")
    for name in sorted(set(flat_slacks) & set(model_slacks)):
        direction = flat_slacks[name][0]
        checks = ("setup", "hold") if direction == "input" else ("clock-to-output max", "clock-to-output min")
        for index, check in enumerate(checks, start=1):
            reference = flat_slacks[name][index]
            modelled = model_slacks[name][index]
            if reference is None and modelled is None:
                continue
            if reference is None or modelled is None:
                side = "the model" if modelled is None else "flat timing"
                errors.append(f"{name} {check}: no timed path in {side}")
                rows.append((name, check, reference, modelled, None))
                continue
            difference = modelled - reference
            rows.append((name, check, reference, modelled, difference))
            if abs(difference) > arguments.tolerance:
                errors.append(f"{name} {check}: slack {modelled:.1f} ps in the model, {reference:.1f} ps flat")

    with open(out / "comparison.csv", "w") as table:
        table.write("port,check,flat_ps,model_ps,difference_ps\n")
        for name, check, reference, modelled, difference in rows:
            cells = ["" if value is None else f"{value:.2f}" for value in (reference, modelled, difference)]
            table.write(f"{name},{check},{','.join(cells)}\n")

    timed = [row for row in rows if row[4] is not None]
    worst = max(timed, key=lambda row: abs(row[4]), default=None)
    print(f"model {arguments.liberty} and {arguments.early_liberty}, corner {arguments.corner}, "
          f"mode {arguments.mode}, tolerance {arguments.tolerance:.1f} ps")
    over = [row for row in timed if abs(row[4]) > arguments.tolerance]
    print(f"{len(timed)} arcs compared, {len(over)} beyond the tolerance, {len(rows) - len(timed)} timed in one view only")
    if worst:
        print(f"largest difference {worst[4]:+.1f} ps at {worst[0]} {worst[1]}")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True, help="timing model of ivf_engine, late paths")
    parser.add_argument("--early-liberty", required=True, help="the same model with the early paths")
    parser.add_argument("--corner", choices=sorted(KIT_CORNERS), required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--part-spef", required=True)
    parser.add_argument("--tolerance", type=float, default=TOLERANCE, help="at most the default")
    parser.add_argument("--out", required=True, help="folder for sessions, logs and the comparison")
    arguments = parser.parse_args()
    try:
        if arguments.tolerance > TOLERANCE:
            raise RuntimeError(f"tolerance {arguments.tolerance} ps is over {TOLERANCE} ps")
        for name in ("liberty", "early_liberty", "top_netlist", "part_netlist", "top_spef", "part_spef"):
            if not Path(getattr(arguments, name)).is_file():
                raise RuntimeError(f"{getattr(arguments, name)} is missing")
        errors = compare(arguments)
    except Exception as error:  # a check that cannot run fails
        errors = [f"check could not run: {error!r}"]
    for error in errors[:40]:
        print(f"ERROR {error}")
    if len(errors) > 40:
        print(f"ERROR and {len(errors) - 40} more")
    print("MODEL FAIL" if errors else "MODEL PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
