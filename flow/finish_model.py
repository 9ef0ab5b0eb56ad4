#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

TAP_CLOCK_PIN = "jtag_tck"
SLEW_TEMPLATE = "input_transition"


# LIBERTY TEXT
def groups(lines, start, end, pattern):
    # (first, last) line indexes of each group whose opening line matches
    found = []
    index = start
    while index < end:
        if re.match(pattern, lines[index]):
            depth = 0
            for last in range(index, end):
                depth += lines[last].count("{") - lines[last].count("}")
                if depth == 0:
                    break
            else:
                raise RuntimeError(f"unclosed group at line {index + 1}")
            found.append((index, last))
            index = last + 1
        else:
            index += 1
    return found


def read_pins(path):
    # {pin: (direction, [timing group lines])} and the text as lines
    lines = Path(path).read_text().splitlines()
    pins = {}
    for first, last in groups(lines, 0, len(lines), r'\s*pin\("([^"]+)"\)\s*\{'):
        name = re.match(r'\s*pin\("([^"]+)"\)', lines[first]).group(1)
        direction = None
        for line in lines[first:last]:
            match = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if match:
                direction = match.group(1)
        timings = [lines[a:b + 1] for a, b in groups(lines, first + 1, last, r"\s*timing\(\)\s*\{")]
        pins[name] = (direction, first, last, timings)
    if not pins:
        raise RuntimeError(f"{path} has no pins")
    return lines, pins


def attribute(group, name):
    for line in group:
        match = re.match(rf'\s*{name}\s*:\s*"?([\w\[\]]+)"?\s*;', line)
        if match:
            return match.group(1)
    return None


def table(group, name):
    # (index line, [values]) of one table in a timing group
    for first, last in groups(group, 0, len(group), rf"\s*{name}\(\w+\)\s*\{{"):
        body = group[first:last + 1]
        index = next(line for line in body if "index_1" in line)
        values = next(line for line in body if "values" in line)
        numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", values.split("(", 1)[1])]
        return group[first], index, numbers, group[last]
    return None


def interpolate(index, values, load):
    # linear in load, extrapolated from the end segments as the tools do
    for position in range(len(index) - 1):
        if load <= index[position + 1] or position == len(index) - 2:
            low, high = index[position], index[position + 1]
            return values[position] + (values[position + 1] - values[position]) * (load - low) / (high - low)
    return values[0]


# MEASUREMENTS
def read_boundary(path):
    # periods, {input: {(related, edge, check): {slew: (rise, fall)}}} and
    # {output: {state: [max rise, max fall, min rise, min fall]}}
    periods = {}
    inputs = defaultdict(lambda: defaultdict(dict))
    outputs = defaultdict(dict)
    with open(path) as source:
        reader = csv.reader(source)
        header = next(reader)
        if header != ["kind", "port", "related", "edge", "check", "slew", "rise", "fall", "min_rise", "min_fall"]:
            raise RuntimeError(f"{path}: unexpected header {header}")
        for row in reader:
            if len(row) != len(header):
                raise RuntimeError(f"{path}: row of {len(row)} fields: {row}")
            values = [None if text == "" else float(text) for text in row[6:]]
            if row[0] == "period":
                periods[row[1]] = values[0]
            elif row[0] == "input":
                inputs[row[1]][(row[2], row[3], row[4])][float(row[5])] = tuple(values[0:2])
            elif row[0] == "output":
                outputs[row[1]][row[2]] = values
            else:
                raise RuntimeError(f"{path}: unknown row {row}")
    if set(periods) != {"clk", "tck"}:
        raise RuntimeError(f"{path}: periods of clk and tck missing")
    return periods, inputs, outputs


def read_latency(path):
    # {(clock, from edge, to edge): (min, max)} with internal latency
    found = {}
    clock = None
    edges = None
    for line in Path(path).read_text().splitlines():
        heading = re.match(r"\s*Clock\s+(\S+)\s*$", line)
        if heading:
            clock = heading.group(1)
            continue
        heading = re.match(r"\s*(rise|fall) -> (rise|fall)\s*$", line)
        if heading:
            edges = heading.groups()
            continue
        total = re.match(r"\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+latency\s*$", line)
        if total and clock and edges:
            found[(clock, *edges)] = (float(total.group(1)), float(total.group(2)))
    if ("clk", "rise", "rise") not in found:
        raise RuntimeError(f"no clk latency in {path}")
    return found


# GROUPS
def check_table(related, timing_type, by_slew):
    # one constraint table a transition, over the constrained pin's transition
    slews = sorted(by_slew)
    lines = ["      timing() {", f'        related_pin : "{related}";', f"        timing_type : {timing_type};"]
    for position, name in enumerate(("rise_constraint", "fall_constraint")):
        values = [by_slew[slew][position] for slew in slews]
        if all(value is None for value in values):
            continue
        if any(value is None for value in values):
            raise RuntimeError(f"{timing_type} to {related}: a {name} is missing at some transitions")
        lines += [f"        {name}({SLEW_TEMPLATE}) {{",
                  '          index_1("' + ", ".join(f"{slew:g}" for slew in slews) + '");',
                  '          values("' + ", ".join(f"{value:.5f}" for value in values) + '");',
                  "        }"]
    lines.append("      }")
    return lines


def clock_tree(sense, timing_type, rise, fall):
    lines = ["      timing() {", f"        timing_sense : {sense};", f"        timing_type : {timing_type};"]
    for name, value in (("cell_rise", rise), ("cell_fall", fall)):
        if value is not None:
            lines += [f"        {name}(scalar) {{", f'          values("{value:.5f}");', "        }"]
    lines.append("      }")
    return lines


def output_arc(related, timing_type, tables):
    lines = ["      timing() {", f'        related_pin : "{related}";', f"        timing_type : {timing_type};"]
    for opening, index, values, closing in tables:
        lines += [opening, index, '          values("' + ",".join(f"{value:.5f}" for value in values) + '");', closing]
    lines.append("      }")
    return lines


# MODEL
def finish(arguments):
    lines, func_pins = read_pins(arguments.func)
    _, capture_pins = read_pins(arguments.capture)
    periods, inputs, outputs = read_boundary(arguments.boundary)
    latency = read_latency(arguments.latency)
    pin_clock = {"clk": "clk", TAP_CLOCK_PIN: "tck"}
    late = {}
    early = {}
    report = []

    for name, (direction, first, last, timings) in func_pins.items():
        kept = [group for group in timings
                if attribute(group, "timing_type") not in
                {"setup_rising", "setup_falling", "hold_rising", "hold_falling",
                 "rising_edge", "falling_edge", "min_clock_tree_path", "max_clock_tree_path"}]
        added = []
        late_arcs = []
        early_arcs = []

        if name in pin_clock:
            # clock tree paths with derate, positive and negative sense
            clock = pin_clock[name]
            for sense, opposite in (("positive_unate", False), ("negative_unate", True)):
                for limit, timing_type in ((0, "min_clock_tree_path"), (1, "max_clock_tree_path")):
                    values = []
                    for end in ("rise", "fall"):
                        start = end if not opposite else ("fall" if end == "rise" else "rise")
                        pair = latency.get((clock, start, end))
                        values.append(None if pair is None else pair[limit])
                    writer_has = any(attribute(group, "timing_type") == timing_type
                                     and attribute(group, "timing_sense") == sense for group in timings)
                    if writer_has and all(value is None for value in values):
                        raise RuntimeError(f"{name}: no {sense} latency of {clock} measured")
                    if any(value is not None for value in values):
                        added.append(clock_tree(sense, timing_type, *values))

        elif direction == "input":
            for (clock, edge, check), by_slew in sorted(inputs.get(name, {}).items()):
                if all(value is None for pair in by_slew.values() for value in pair):
                    continue
                related = "clk" if clock == "clk" else TAP_CLOCK_PIN
                edge = "rising" if edge == "rise" else "falling"
                added.append(check_table(related, f"{check}_{edge}", by_slew))

        elif direction == "output":
            measured = outputs.get(name)
            if measured is None or "derated" not in measured:
                raise RuntimeError(f"{name}: no arrivals measured")
            derated = measured["derated"]
            if any(value is not None for value in derated):
                source, shape_state = func_pins[name], "func"
                arcs = [group for group in source[3] if attribute(group, "timing_type") in {"rising_edge", "falling_edge"}]
                if not arcs:
                    source, shape_state = capture_pins.get(name), "capture"
                    arcs = [] if source is None else [group for group in source[3]
                                                      if attribute(group, "timing_type") == "rising_edge"
                                                      and attribute(group, "related_pin") == "clk"]
                if len(arcs) != 1:
                    raise RuntimeError(f"{name}: {len(arcs)} clock-to-output arcs to take the load dependence from")
                arc = arcs[0]
                related = attribute(arc, "related_pin")
                timing_type = attribute(arc, "timing_type")
                clock = pin_clock[related]
                edge_time = 0.0 if timing_type == "rising_edge" else periods[clock] / 2
                shape_arrivals = measured[shape_state]
                plain = measured["func"]
                load = pin_capacitance(lines, first, last)
                late_tables = []
                early_tables = []
                for position, edge in enumerate(("rise", "fall")):
                    delay = table(arc, f"cell_{edge}")
                    transition = table(arc, f"{edge}_transition")
                    if delay is None:
                        continue
                    index = [float(value) for value in re.findall(r"-?\d+\.?\d*", delay[1].split("(", 1)[1])]
                    late_value, early_value = derated[position], derated[2 + position]
                    if late_value is None or early_value is None:
                        raise RuntimeError(f"{name}: no {edge} arrival with derate")
                    late_value -= edge_time
                    early_value -= edge_time
                    # An AXI4-Lite output can arrive after a core period,
                    # because lite_clk launches it with two to spare.
                    if not 0 < early_value <= late_value < 2 * periods[clock]:
                        raise RuntimeError(f"{name}: {edge} arrivals {early_value:.1f} and {late_value:.1f} ps "
                                           f"do not fit a {timing_type} arc of {related}")
                    # the derate scales the load dependence as it scales the arrival
                    late_scale = late_value / (plain[position] - edge_time)
                    early_scale = early_value / (plain[2 + position] - edge_time)
                    # the writer's table less its own arrival is the load dependence
                    base = shape_arrivals[position] - edge_time
                    writer_error = interpolate(index, delay[2], load) - base
                    if abs(writer_error) > 1.0:
                        report.append(f"{name} {edge}: writer's table at the pin load {writer_error:+.2f} ps off its arrival")
                    late_tables.append((delay[0], delay[1],
                                        [late_value + late_scale * (value - base) for value in delay[2]], delay[3]))
                    early_tables.append((delay[0], delay[1],
                                         [early_value + early_scale * (value - base) for value in delay[2]], delay[3]))
                    if transition:
                        late_tables.append(transition)
                        early_tables.append(transition)
                late_arcs.append(output_arc(related, timing_type, late_tables))
                early_arcs.append(output_arc(related, timing_type, early_tables))

        late[name] = (first, last, kept, added + late_arcs)
        early[name] = (first, last, kept, added + early_arcs)

    for path, pins, library in ((arguments.late, late, arguments.library),
                                (arguments.early, early, f"{arguments.library}_early")):
        out = []
        position = 0
        for name, (first, last, kept, added) in sorted(pins.items(), key=lambda item: item[1][0]):
            out += lines[position:first]
            body = lines[first:last]
            timing_spans = groups(lines, first + 1, last, r"\s*timing\(\)\s*\{")
            skip = set()
            for a, b in timing_spans:
                skip.update(range(a, b + 1))
            out += [line for offset, line in enumerate(body, start=first) if offset not in skip]
            for group in kept + added:
                out += group
            out.append(lines[last])
            position = last + 1
        out += lines[position:]
        text = "\n".join(out) + "\n"
        slews = sorted({slew for port in inputs.values() for by_slew in port.values() for slew in by_slew})
        template = (f"  lu_table_template({SLEW_TEMPLATE}) {{\n    variable_1 : constrained_pin_transition;\n"
                    '    index_1("' + ", ".join(f"{slew:g}" for slew in slews) + '");\n  }\n')
        text, count = re.subn(r"^(  lu_table_template\(template_1\))", template.replace("\\", "\\\\") + r"\1",
                              text, count=1, flags=re.M)
        if count != 1:
            raise RuntimeError("no table template in the writer's model")
        text, count = re.subn(r"^library \(\S+\)", f"library ({library})", text, count=1, flags=re.M)
        if count != 1:
            raise RuntimeError("no library line in the writer's model")
        Path(path).write_text(text)
    for line in report:
        print(line)


def pin_capacitance(lines, first, last):
    for line in lines[first:last]:
        match = re.match(r"\s*capacitance\s*:\s*([-\d.]+)", line)
        if match:
            return float(match.group(1))
    return 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--func", required=True, help="writer's model in the mode")
    parser.add_argument("--capture", required=True, help="writer's model with the test mux on clk")
    parser.add_argument("--boundary", required=True, help="measured port timing")
    parser.add_argument("--latency", required=True, help="clock latency report with derate")
    parser.add_argument("--library", required=True)
    parser.add_argument("--late", required=True)
    parser.add_argument("--early", required=True)
    arguments = parser.parse_args()
    try:
        finish(arguments)
    except Exception as error:
        print(f"ERROR {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
