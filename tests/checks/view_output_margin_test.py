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
CLOCK_SLEWS = [5, 35, 65]
# Each value of the view rises by this much per ps of clock slew
CLOCK_STEP = 0.1


def view(late, early, setup, hold, capacitance=0.0):
    """A view as flow/scripts/view_checks.tcl writes it: tables over the
    clock's slew and the load or the input's slew; each row is the given
    values plus CLOCK_STEP per ps of clock slew."""
    index = ", ".join(f"{load:.5f}" for load in LOADS)
    clock_index = ", ".join(f"{slew:.5f}" for slew in CLOCK_SLEWS)

    def rows(values):
        return ", ".join('"' + ", ".join(f"{value + CLOCK_STEP * slew:.5f}" for value in values) + '"'
                         for slew in CLOCK_SLEWS)

    def arc(when, values):
        tables = ""
        for group in ("cell_rise", "rise_transition", "cell_fall", "fall_transition"):
            tables += f'''        {group}(view_clock_load) {{
          index_1("{clock_index}");
          index_2("{index}");
          values({rows(values)});
        }}
'''
        return f'''      timing() {{
        related_pin : "clk";
        when : "{when}";
        timing_type : rising_edge;
{tables}      }}
'''

    def check(kind, values):
        return f'''      timing() {{
        related_pin : "clk";
        timing_type : {kind}_rising;
        rise_constraint(view_check_slew) {{
          values({rows(values)});
        }}
        fall_constraint(view_check_slew) {{
          values({rows(values)});
        }}
      }}
'''

    return (f'''library (sfs_slice_SS) {{
  nom_voltage : 0.7;
  lu_table_template(view_check_slew) {{
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("{clock_index}");
    index_2("{", ".join(str(slew) for slew in SLEWS)}");
  }}
  lu_table_template(view_clock_load) {{
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("{clock_index}");
    index_2("{index}");
  }}
  cell ("sfs_slice") {{
    pin("in_data[0]") {{
      direction : input;
      capacitance : 1.0;
{check("setup", setup)}{check("hold", hold)}    }}
    pin("out_valid") {{
      direction : output;
      capacitance : {capacitance};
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
# The view at a clock slew of 0: late arc 100/110/150 ps, early 90/100/140
# ps (both before the top's derates), setup -50 ps and hold 40 ps at every
# slew; at the top's clock slew of 35 ps each is 3.5 ps more
VIEW_LATE = [100.0, 110.0, 150.0]
VIEW_EARLY = [90.0, 100.0, 140.0]
SHIFT = CLOCK_STEP * 35
GOOD = {
    "view": (VIEW_LATE, VIEW_EARLY, [-50.0] * 5, [40.0] * 5),
    # measured at 35 ps of clock slew: late below the derated late arc,
    # early exactly the derated early arc
    "arrivals": (35.0, [(value + SHIFT) * 1.05 - 1 for value in VIEW_LATE],
                 [(value + SHIFT) * 0.95 for value in VIEW_EARLY]),
    "checks": (35.0, [-50.0 + SHIFT] * 5, [40.0 + SHIFT] * 5),
    "loads": (10.0, 35.0),
    "sdc": SDC,
}
GOOD_EARLY = [(value + SHIFT) * 0.95 for value in VIEW_EARLY]
GOOD_LATE = [(value + SHIFT) * 1.05 - 1 for value in VIEW_LATE]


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
        # measured late 1 ps above the derated view at 10 fF
        case("late arrival above the view", 1, arrivals=(35.0, [GOOD_LATE[0], GOOD_LATE[1] + 2, GOOD_LATE[2]],
                                                         GOOD_EARLY)),
        # measured early 1 ps below the derated view at 10 fF
        case("early arrival below the view", 1, arrivals=(35.0, GOOD_LATE,
                                                          [GOOD_EARLY[0], GOOD_EARLY[1] - 1, GOOD_EARLY[2]])),
        # the view read at the net's 10 fF with a pin capacitance of 5 fF
        # in it, the slice's early arrival at the 5 fF outside
        case("pin capacitance counted twice", 1,
             view=(VIEW_LATE, VIEW_EARLY, [-50.0] * 5, [40.0] * 5, 5.0)),
        case("hold above the view", 1, checks=(35.0, [-50.0 + SHIFT] * 5,
                                               [40.0 + SHIFT, 40.0 + SHIFT, 41.0 + SHIFT, 40.0 + SHIFT, 40.0 + SHIFT])),
        case("setup above the view", 1, checks=(35.0, [-50.0 + SHIFT, -49.0 + SHIFT] + [-50.0 + SHIFT] * 3,
                                                [40.0 + SHIFT] * 5)),
        case("hold above the view by 0.6 ps at every slew", 1, checks=(35.0, [-50.0 + SHIFT] * 5, [40.0 + SHIFT + 0.6] * 5)),
        case("arrivals at another clock slew", 1, arrivals=(0.0, GOOD_LATE, GOOD_EARLY)),
        case("net load below the pin capacitance", 1, loads=(0.5, 35.0),
             view=(VIEW_LATE, VIEW_EARLY, [-50.0] * 5, [40.0] * 5, 1.0)),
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
