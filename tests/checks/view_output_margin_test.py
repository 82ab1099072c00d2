#!/usr/bin/env python3
"""scripts/view_output_margin.py on a small good case and on bad ones.

Each case writes a view with one output and one input, the slice's measured
arrivals and checks, and the top's loads and clock slews, runs the script,
and expects its exit status: 0 for the good case, 1 for each bad one.
Run from the project root: python3 tests/checks/view_output_margin_test.py
"""
import os
import subprocess
import sys
import tempfile

LOADS = [2.0, 10.0, 50.0]
SLEWS = [5, 40, 80, 160, 320]


def view(late, early, setup, hold):
    index = ", ".join(f"{load:.5f}" for load in LOADS)

    def arc(when, values):
        row = ", ".join(f"{value:.5f}" for value in values)
        return f'''      timing() {{
        related_pin : "clk";
        when : "{when}";
        timing_type : rising_edge;
        cell_rise(template_1) {{
          index_1("{index}");
          values("{row}");
        }}
        rise_transition(template_1) {{
          index_1("{index}");
          values("{row}");
        }}
        cell_fall(template_1) {{
          index_1("{index}");
          values("{row}");
        }}
        fall_transition(template_1) {{
          index_1("{index}");
          values("{row}");
        }}
      }}
'''

    def check(kind, values):
        row = ", ".join(f"{value:.5f}" for value in values)
        return f'''      timing() {{
        related_pin : "clk";
        timing_type : {kind}_rising;
        rise_constraint(view_check_slew) {{
          values("{row}");
        }}
        fall_constraint(view_check_slew) {{
          values("{row}");
        }}
      }}
'''

    return (f'''library (sfs_slice_SS) {{
  cell ("sfs_slice") {{
    pin("in_data[0]") {{
      direction : input;
      capacitance : 1.0;
{check("setup", setup)}{check("hold", hold)}    }}
    pin("out_valid") {{
      direction : output;
      capacitance : 1.0;
{arc("clk", late)}{arc("!clk", early)}    }}
  }}
}}
''')


def arrivals(clock_slew, late, early, bad_line=False):
    lines = [f"clock_slew {clock_slew}"]
    for load, max_value, min_value in zip(LOADS, late, early):
        for edge in ("rise", "fall"):
            lines.append(f"out_valid max {edge} {load} {max_value}")
            lines.append(f"out_valid min {edge} {load} {min_value}")
    if bad_line:
        lines.append("out_valid max rise")
    return "\n".join(lines) + "\n"


def checks(clock_slew, setup, hold):
    lines = [f"clock_slew {clock_slew} slews {' '.join(str(slew) for slew in SLEWS)}"]
    for edge in ("rise", "fall"):
        lines.append(f"in_data[0] setup.{edge} " + " ".join(str(value) for value in setup))
        lines.append(f"in_data[0] hold.{edge} " + " ".join(str(value) for value in hold))
    return "\n".join(lines) + "\n"


def loads(load, slew):
    lines = [f"u_slice{number}/out_valid {load}" for number in range(4)]
    lines += [f"u_slice{number}/clk slew {slew:.2f}" for number in range(4)]
    return "\n".join(lines) + "\n"


SDC = "set_timing_derate -early -cell_delay 0.95\nset_timing_derate -late -cell_delay 1.05\n"
# The view: late arc 100/110/150 ps, early 90/100/140 ps (both before the
# top's derates), setup -50 ps and hold 40 ps at every slew
VIEW_LATE = [100.0, 110.0, 150.0]
VIEW_EARLY = [90.0, 100.0, 140.0]
GOOD = {
    "view": (VIEW_LATE, VIEW_EARLY, [-50.0] * 5, [40.0] * 5),
    # measured late 104 ps and less, early exactly the derated early arc
    "arrivals": (30.0, [104.0, 114.0, 156.0], [value * 0.95 for value in VIEW_EARLY]),
    "checks": (30.0, [-50.0] * 5, [40.0] * 5),
    "loads": (10.0, 30.0),
    "sdc": SDC,
}


def case(name, expected, **changes):
    settings = dict(GOOD)
    settings.update(changes)
    with tempfile.TemporaryDirectory() as folder:
        for corner in ("SS",):
            with open(os.path.join(folder, f"sfs_slice_{corner}.lib"), "w") as handle:
                handle.write(view(*settings["view"]))
            with open(os.path.join(folder, f"view_output_arrivals_{corner}.txt"), "w") as handle:
                handle.write(arrivals(*settings["arrivals"]))
            with open(os.path.join(folder, f"view_input_checks_{corner}.txt"), "w") as handle:
                handle.write(checks(*settings["checks"]))
            with open(os.path.join(folder, f"slice_output_loads_{corner}.txt"), "w") as handle:
                handle.write(loads(*settings["loads"]))
        sdc = os.path.join(folder, "top.sdc")
        with open(sdc, "w") as handle:
            handle.write(settings["sdc"])
        result = subprocess.run(
            [sys.executable, "scripts/view_output_margin.py", "--view-dir", folder, "--arrivals-dir", folder,
             "--loads-dir", folder, "--top-sdc", sdc, "--corners", "SS"],
            capture_output=True, text=True)
    passed = result.returncode == expected
    print(f"view_output_margin_test: {'PASS' if passed else 'FAIL'} {name}: exit {result.returncode}, "
          f"expected {expected}")
    if not passed:
        print(result.stdout + result.stderr)
    return passed


def main():
    results = [
        case("good view", 0),
        # measured late 120 ps at 10 fF against 115.5 ps from the view
        case("late arrival above the view", 1, arrivals=(30.0, [104.0, 120.0, 156.0],
                                                         [value * 0.95 for value in VIEW_EARLY])),
        # measured early 90 ps at 10 fF against 95 ps from the view
        case("early arrival below the view", 1, arrivals=(30.0, [104.0, 114.0, 156.0], [85.5, 90.0, 133.0])),
        case("hold above the view", 1, checks=(30.0, [-50.0] * 5, [40.0, 40.0, 46.0, 40.0, 40.0])),
        case("setup above the view", 1, checks=(30.0, [-50.0, -40.0, -50.0, -50.0, -50.0], [40.0] * 5)),
        case("arrivals at another clock slew", 1, arrivals=(0.0, [104.0, 114.0, 156.0],
                                                            [value * 0.95 for value in VIEW_EARLY])),
        case("load outside the table", 1, loads=(60.0, 30.0)),
        case("no late derate in the SDC", 1, sdc="set_timing_derate -early -cell_delay 0.95\n"),
    ]
    # An unreadable arrival line
    global arrivals
    good_arrivals = arrivals
    arrivals = lambda *values: good_arrivals(*values, bad_line=True)
    results.append(case("unreadable arrival line", 1))
    arrivals = good_arrivals
    failed = results.count(False)
    print(f"view_output_margin_test: {len(results) - failed} of {len(results)} cases as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
