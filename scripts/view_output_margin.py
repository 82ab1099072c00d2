#!/usr/bin/env python3
"""Margin of the slice views' clock-to-output arcs at the top's loads.

The top times each slice output through the view: for max, the larger of
the view's two rising_edge arcs (the model's arc, condition "clk", and the
early arc, condition "!clk"), scaled by the top SDC's late cell derate; for
min, the early arc scaled by the early cell derate. This script compares
those values, at the load that each slice output pin sees in the routed top
(scripts/slice_output_loads.tcl), with the slice's own arrivals at that load
on the sign-off's parasitics (scripts/view_output_arrivals.tcl), both read
linearly between the loads of the view's table. The arrivals must have been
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
arrivals, or a load outside the table fails too.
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


def view_arcs(lib_path):
    """output -> {'clk'|'!clk': {'rise'|'fall': values}}, and the load index."""
    text = open(lib_path).read()
    arcs = {}
    indices = set()
    pin_re = re.compile(r'pin\("([^"]+)"\) \{\s*direction : output;')
    starts = [(m.start(), m.group(1)) for m in pin_re.finditer(text)]
    next_pin = re.compile(r'\n    pin\(|\n  \}')
    for start, name in starts:
        end_match = next_pin.search(text, start + 1)
        body = text[start:end_match.start() if end_match else len(text)]
        timing = re.findall(
            r'related_pin : "[^"]+";\s*when : "(!?clk)";\s*timing_type : rising_edge;\s*'
            r'cell_rise\([^)]*\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);\s*\}.*?'
            r'cell_fall\([^)]*\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);',
            body, re.S)
        if not timing:
            if "timing_type : rising_edge" in body:
                raise Failure(f"{lib_path}: {name} has a rising_edge arc that cannot be read")
            continue
        arcs[name] = {}
        for when, rise_index, rise, fall_index, fall in timing:
            indices.add(rise_index)
            indices.add(fall_index)
            arcs[name][when] = {"rise": parse_floats(rise), "fall": parse_floats(fall)}
        if set(arcs[name]) != {"clk", "!clk"}:
            raise Failure(f"{lib_path}: {name} has the arcs {sorted(arcs[name])}, expected clk and !clk")
    if len(indices) != 1:
        raise Failure(f"{lib_path}: {len(indices)} load indices on the output arcs")
    return arcs, parse_floats(indices.pop())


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
    """input -> {'setup.rise'|...: values over the view's check slews}."""
    text = open(lib_path).read()
    result = {}
    pin_re = re.compile(r'pin\("([^"]+)"\) \{\s*direction : input;')
    next_pin = re.compile(r'\n    pin\(|\n  \}')
    for match in pin_re.finditer(text):
        end_match = next_pin.search(text, match.start() + 1)
        body = text[match.start():end_match.start() if end_match else len(text)]
        for kind, rise, fall in re.findall(
                r'timing_type : (setup|hold)_rising;\s*rise_constraint\(view_check_slew\) \{\s*'
                r'values\("([^"]+)"\);\s*\}\s*fall_constraint\(view_check_slew\) \{\s*values\("([^"]+)"\);',
                body):
            result.setdefault(match.group(1), {})[f"{kind}.rise"] = parse_floats(rise)
            result.setdefault(match.group(1), {})[f"{kind}.fall"] = parse_floats(fall)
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
        for kind, values in kinds.items():
            if kind not in measured[name]:
                raise Failure(f"{checks_path}: no {kind} of {name}")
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


def interpolate(xs, ys, x):
    if x < xs[0] or x > xs[-1]:
        raise Failure(f"load {x} fF lies outside the table {xs[0]} to {xs[-1]} fF")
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
        if load < loads[0]:
            # Below the first load the view is read at the first entry
            load = loads[0]
        for edge in ("rise", "fall"):
            for side in ("max", "min"):
                if (name, side, edge) not in measured:
                    raise Failure(f"{arrivals_path}: no {side} {edge} arrival of {name}")
            late_meas = interpolate(loads, measured[(name, "max", edge)], load)
            early_meas = interpolate(loads, measured[(name, "min", edge)], load)
            view_max = late * max(interpolate(loads, arcs[name]["clk"][edge], load),
                                  interpolate(loads, arcs[name]["!clk"][edge], load))
            view_min = early * interpolate(loads, arcs[name]["!clk"][edge], load)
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
