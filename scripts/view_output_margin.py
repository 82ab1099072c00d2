#!/usr/bin/env python3
"""Margin of the slice views' clock-to-output arcs at the top's loads.

The top times each slice output through the view: for max, the larger of
the view's two rising_edge arcs (the model's arc, condition "clk", and the
early arc, condition "!clk"), scaled by the top SDC's late cell derate; for
min, the early arc scaled by the early cell derate. This script compares
those values, at the load that each slice output pin sees in the routed top
(scripts/slice_output_loads.tcl), with the slice's own arrivals at that load
on the sign-off's parasitics (scripts/view_output_arrivals.tcl), both read
linearly between the loads of the view's table and beyond its ends. The
top's STA reads the view at the net's whole load, the view's output pin
capacitance among it; the slice's own arrival is read at the load outside
that pin, which is what the slice drives beyond its port. The arrivals must have been
timed with the clock slew that the top delivers at the slices' clk pins at
that corner (the largest of the four), since the view's arcs start from an
ideal clock edge.

A pin fails when the view's max is below the measured late arrival, or the
view's min above the measured early arrival, by more than the tolerance.

The inputs' setup and hold tables of the view, measured with an ideal clock
edge (flow/scripts/view_checks.tcl), are compared the same way with the
checks measured at the top's clock slew (view_input_checks_<corner>.txt),
at each slew of the tables: an input fails where the measured setup or hold
is larger than the view's.

Any line that cannot be read, any output without both arcs or without
arrivals, or a net load below the view's pin capacitance fails too.
"""
import argparse
import bisect
import re
import sys

TOLERANCE_PS = 0.05


class Failure(Exception):
    pass


def derate(sdc_path, side):
    text = open(sdc_path).read()
    found = re.findall(rf"^set_timing_derate -{side} -cell_delay ([0-9.]+)\s*$", text, re.M)
    if len(found) != 1:
        raise Failure(f"{sdc_path}: {len(found)} global {side} cell derates")
    return float(found[0])


def parse_floats(text):
    return [float(value) for value in text.split(",")]


class Table:
    """A view table over the load or the input slew (index), and over the
    clock's slew too (clock_index) where the view has the second dimension."""

    def __init__(self, clock_index, index, rows):
        self.clock_index = clock_index
        self.index = index
        self.rows = rows
        if len(rows) != (len(clock_index) if clock_index else 1) or any(len(row) != len(index) for row in rows):
            raise Failure(f"a table of {len(rows)} rows does not match its indices")

    def at(self, clock_slew, x):
        values = [interpolate(self.index, row, x, extrapolate=True) for row in self.rows]
        if self.clock_index is None:
            return values[0]
        return interpolate(self.clock_index, values, clock_slew, extrapolate=True)

    def at_index(self, clock_slew, position):
        """The value at one point of the index, read at the clock slew."""
        values = [row[position] for row in self.rows]
        if self.clock_index is None:
            return values[0]
        return interpolate(self.clock_index, values, clock_slew, extrapolate=True)


def templates(text):
    """template name -> (variables, indices)."""
    result = {}
    for name, body in re.findall(r'lu_table_template\(([^)]+)\) \{(.*?)\}', text, re.S):
        variables = re.findall(r'variable_\d : (\w+);', body)
        indices = [parse_floats(index) for index in re.findall(r'index_\d\("([^"]+)"\);', body)]
        result[name] = (variables, indices)
    return result


def read_table(kind, body, known, where):
    """The table of group kind (cell_rise, rise_constraint, ...) in body."""
    match = re.search(kind + r'\(([^)]*)\) \{(.*?)\}', body, re.S)
    if not match:
        raise Failure(f"{where}: no {kind} table")
    template, table = match.groups()
    if template not in known:
        raise Failure(f"{where}: {kind} uses the unknown template {template}")
    variables, indices = known[template]
    own = [parse_floats(index) for index in re.findall(r'index_\d\("([^"]+)"\);', table)]
    indices = own or indices
    rows = [parse_floats(row) for row in re.findall(r'"([^"]+)"', table.split("values", 1)[1])]
    clock_variables = ("input_net_transition", "related_pin_transition")
    if len(variables) == 2 and variables[0] in clock_variables:
        return Table(indices[0], indices[1], rows)
    if len(variables) == 1 and variables[0] not in clock_variables:
        return Table(None, indices[0], rows)
    raise Failure(f"{where}: {kind} has the variables {variables}")


def pin_bodies(text, direction):
    pin_re = re.compile(r'pin\("([^"]+)"\) \{\s*direction : ' + direction + ';')
    next_pin = re.compile(r'\n    pin\(|\n  \}')
    for match in pin_re.finditer(text):
        end_match = next_pin.search(text, match.start() + 1)
        yield match.group(1), text[match.start():end_match.start() if end_match else len(text)]


def view_arcs(lib_path):
    """output -> {'clk'|'!clk': {'rise'|'fall': Table over the load},
    'capacitance': the output pin's capacitance}."""
    text = open(lib_path).read()
    known = templates(text)
    arcs = {}
    for name, body in pin_bodies(text, "output"):
        capacitance = re.search(r'capacitance : ([0-9.eE+-]+);', body)
        timing = re.findall(r'timing\(\) \{\s*related_pin : "[^"]+";\s*when : "(!?clk)";\s*'
                            r'timing_type : rising_edge;(.*?)\n      \}', body, re.S)
        if not timing:
            if "timing_type : rising_edge" in body:
                raise Failure(f"{lib_path}: {name} has a rising_edge arc that cannot be read")
            continue
        arcs[name] = {}
        for when, arc in timing:
            arcs[name][when] = {edge: read_table(f"cell_{edge}", arc, known, f"{lib_path}: {name}")
                                for edge in ("rise", "fall")}
        if set(arcs[name]) != {"clk", "!clk"}:
            raise Failure(f"{lib_path}: {name} has the arcs {sorted(arcs[name])}, expected clk and !clk")
        if not capacitance:
            raise Failure(f"{lib_path}: {name} has no capacitance")
        arcs[name]["capacitance"] = float(capacitance.group(1))
    loads = {tuple(table.index) for arc in arcs.values() for when, edges in arc.items() if when != "capacitance"
             for table in edges.values()}
    if len(loads) != 1:
        raise Failure(f"{lib_path}: {len(loads)} load indices on the output arcs")
    return arcs, list(loads.pop())


def arrivals(path, loads):
    """(output, side, edge) -> values over the loads, and the clock slew."""
    table = {}
    clock_slew = None
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if number == 1:
            if len(fields) != 2 or fields[0] != "clock_slew":
                raise Failure(f"{path}:1: no clock_slew line")
            clock_slew = float(fields[1])
            continue
        if len(fields) != 5 or fields[1] not in ("max", "min") or fields[2] not in ("rise", "fall"):
            raise Failure(f"{path}:{number}: cannot read '{line.rstrip()}'")
        name, side, edge, load, arrival = fields
        table.setdefault((name, side, edge), {})[float(load)] = float(arrival)
    result = {}
    for key, values in table.items():
        missing = [load for load in loads if not any(abs(load - seen) < 1e-3 for seen in values)]
        if missing:
            raise Failure(f"{path}: {key[0]} {key[1]} {key[2]} has no arrival at {missing} fF")
        result[key] = [values[min(values, key=lambda seen: abs(seen - load))] for load in loads]
    if clock_slew is None:
        raise Failure(f"{path}: empty")
    return result, clock_slew


def view_checks(lib_path):
    """input -> {'setup.rise'|...: Table over the input slew}."""
    text = open(lib_path).read()
    known = templates(text)
    result = {}
    for name, body in pin_bodies(text, "input"):
        for kind, arc in re.findall(r'timing_type : (setup|hold)_rising;(.*?)\n      \}', body, re.S):
            if "view_check_slew" not in arc:
                continue
            for edge in ("rise", "fall"):
                result.setdefault(name, {})[f"{kind}.{edge}"] = read_table(
                    f"{edge}_constraint", arc, known, f"{lib_path}: {name}")
    if not result:
        raise Failure(f"{lib_path}: no input check table over the slew")
    return result


def measured_checks(path):
    table = {}
    clock_slew = None
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if number == 1:
            if len(fields) < 4 or fields[0] != "clock_slew" or fields[2] != "slews":
                raise Failure(f"{path}:1: no clock_slew and slews line")
            clock_slew = float(fields[1])
            slews = [float(value) for value in fields[3:]]
            continue
        if len(fields) != 2 + len(slews) or not re.match(r"^(setup|hold)\.(rise|fall)$", fields[1]):
            raise Failure(f"{path}:{number}: cannot read '{line.rstrip()}'")
        table.setdefault(fields[0], {})[fields[1]] = [float(value) for value in fields[2:]]
    if clock_slew is None or not table:
        raise Failure(f"{path}: empty")
    return table, clock_slew, slews


def input_margin(corner, lib_path, checks_path, top_slew):
    view = view_checks(lib_path)
    measured, clock_slew, slews = measured_checks(checks_path)
    if abs(clock_slew - top_slew) > 0.05:
        raise Failure(f"{checks_path} was timed with a clock slew of {clock_slew} ps, the top delivers "
                      f"{top_slew:.2f} ps at {corner}")
    worst = {}
    failures = []
    for name, kinds in view.items():
        if name not in measured:
            raise Failure(f"{checks_path}: no measured check of {name}")
        for kind, table in kinds.items():
            if kind not in measured[name]:
                raise Failure(f"{checks_path}: no {kind} of {name}")
            if table.index != slews:
                raise Failure(f"{lib_path}: {name} {kind} has the slews {table.index}, the measurement {slews}")
            values = [table.at_index(top_slew, position) for position in range(len(slews))]
            for slew, modelled, found in zip(slews, values, measured[name][kind]):
                margin = modelled - found
                side = kind.split(".")[0]
                entry = (margin, name, kind, slew, modelled, found)
                if side not in worst or margin < worst[side][0]:
                    worst[side] = entry
                if margin < -TOLERANCE_PS:
                    failures.append(entry)
    for side in ("setup", "hold"):
        if side not in worst:
            raise Failure(f"{lib_path}: no {side} table over the slew")
        margin, name, kind, slew, modelled, found = worst[side]
        print(f"view_output_margin: {corner} input {side} (view minus measured): worst {margin:+.1f} ps at "
              f"{name} {kind}, input slew {slew:g} ps (view {modelled:.1f} ps, measured {found:.1f} ps), "
              f"{len(view)} inputs")
    for margin, name, kind, slew, modelled, found in failures[:10]:
        print(f"view_output_margin: FAIL {corner} input {name} {kind} at {slew:g} ps: view {modelled:.1f} ps, "
              f"measured {found:.1f} ps ({margin:+.1f} ps)")
    return len(failures)


def interpolate(xs, ys, x, extrapolate=False):
    if len(xs) == 1:
        return ys[0]
    if not extrapolate and (x < xs[0] or x > xs[-1]):
        raise Failure(f"load {x} fF lies outside the table {xs[0]} to {xs[-1]} fF")
    x_in = min(max(x, xs[0]), xs[-1])
    if x_in != x:
        i = 1 if x < xs[0] else len(xs) - 1
        return ys[i - 1] + (ys[i] - ys[i - 1]) * (x - xs[i - 1]) / (xs[i] - xs[i - 1])
    i = max(1, bisect.bisect_left(xs, x))
    return ys[i - 1] + (ys[i] - ys[i - 1]) * (x - xs[i - 1]) / (xs[i] - xs[i - 1])


def pin_loads(path):
    """The slice output pins with their loads, and the slice clock pins' slews."""
    result = []
    slews = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) == 3 and re.match(r"^u_slice[0-3]/clk$", fields[0]) and fields[1] == "slew":
            slews[fields[0]] = float(fields[2])
        elif len(fields) == 2 and re.match(r"^u_slice[0-3]/", fields[0]):
            result.append((fields[0], float(fields[1])))
        else:
            raise Failure(f"{path}:{number}: cannot read '{line.rstrip()}'")
    if not result:
        raise Failure(f"{path}: no slice output pin")
    if len(slews) != 4:
        raise Failure(f"{path}: {len(slews)} slice clock slews, expected 4")
    return result, slews


def corner_margin(corner, lib_path, arrivals_path, loads_path, late, early):
    arcs, loads = view_arcs(lib_path)
    measured, clock_slew = arrivals(arrivals_path, loads)
    failures = []
    worst = {"max": None, "min": None}
    pins, slews = pin_loads(loads_path)
    top_slew = max(slews.values())
    if abs(clock_slew - top_slew) > 0.05:
        raise Failure(f"{arrivals_path} was timed with a clock slew of {clock_slew} ps, the top delivers "
                      f"{top_slew:.2f} ps at {corner} (largest of {', '.join(sorted(slews))})")
    print(f"view_output_margin: {corner} clock slew at the slices' clk pins {min(slews.values()):.1f} to "
          f"{top_slew:.1f} ps, arrivals timed at {clock_slew:.2f} ps")
    for pin, load in pins:
        name = pin.split("/", 1)[1]
        if name not in arcs:
            # Outputs without a rising_edge arc (none in the slice) have no
            # clock-to-output timing to compare
            raise Failure(f"{lib_path}: {name} has no clock-to-output arc")
        # The top's STA reads the view at the net's load with the output
        # pin's capacitance in it; the slice drives the load outside it
        outside = load - arcs[name]["capacitance"]
        if outside < 0:
            raise Failure(f"{pin}: {load} fF on the net, less than the view's pin capacitance")
        for edge in ("rise", "fall"):
            for side in ("max", "min"):
                if (name, side, edge) not in measured:
                    raise Failure(f"{arrivals_path}: no {side} {edge} arrival of {name}")
            late_meas = interpolate(loads, measured[(name, "max", edge)], outside, extrapolate=True)
            early_meas = interpolate(loads, measured[(name, "min", edge)], outside, extrapolate=True)
            view_max = late * max(arcs[name]["clk"][edge].at(top_slew, load),
                                  arcs[name]["!clk"][edge].at(top_slew, load))
            view_min = early * arcs[name]["!clk"][edge].at(top_slew, load)
            for side, margin, view, meas in (("max", view_max - late_meas, view_max, late_meas),
                                             ("min", early_meas - view_min, view_min, early_meas)):
                entry = (margin, pin, edge, load, view, meas)
                if worst[side] is None or margin < worst[side][0]:
                    worst[side] = entry
                if margin < -TOLERANCE_PS:
                    failures.append((side,) + entry)
    for side, label in (("max", "late (view max minus measured)"), ("min", "early (measured minus view min)")):
        margin, pin, edge, load, view, meas = worst[side]
        print(f"view_output_margin: {corner} {label}: worst {margin:+.1f} ps at {pin} {edge}, "
              f"{load:.2f} fF (view {view:.1f} ps, measured {meas:.1f} ps), {len(pins)} pins")
    for side, margin, pin, edge, load, view, meas in failures[:10]:
        print(f"view_output_margin: FAIL {corner} {side} {pin} {edge} at {load:.2f} fF: view {view:.1f} ps, "
              f"measured {meas:.1f} ps ({margin:+.1f} ps)")
    return len(failures), top_slew


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--view-dir", required=True, help="folder with sfs_slice_<corner>.lib")
    parser.add_argument("--arrivals-dir", required=True, help="folder with view_output_arrivals_<corner>.txt")
    parser.add_argument("--loads-dir", required=True,
                        help="folder with slice_output_loads_<corner>.txt (scripts/slice_output_loads.tcl)")
    parser.add_argument("--top-sdc", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    args = parser.parse_args()
    try:
        late = derate(args.top_sdc, "late")
        early = derate(args.top_sdc, "early")
        failed = 0
        for corner in args.corners:
            lib_path = f"{args.view_dir}/sfs_slice_{corner}.lib"
            count, top_slew = corner_margin(corner, lib_path,
                                            f"{args.arrivals_dir}/view_output_arrivals_{corner}.txt",
                                            f"{args.loads_dir}/slice_output_loads_{corner}.txt", late, early)
            failed += count
            failed += input_margin(corner, lib_path, f"{args.arrivals_dir}/view_input_checks_{corner}.txt",
                                   top_slew)
    except (Failure, OSError, ValueError) as error:
        print(f"view_output_margin: FAIL {error}")
        return 1
    if failed:
        print(f"view_output_margin: FAILED, {failed} arcs where the view is optimistic")
        return 1
    print("view_output_margin: all pins passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
