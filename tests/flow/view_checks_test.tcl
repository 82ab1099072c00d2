# Tests of the block views' check-arc and output-arc patches
# (flow/scripts/view_checks.tcl)
#
# Runs in any Tcl shell (make test-view-checks runs it in OpenROAD's). Each
# case patches a small view; the good one must come out with tables and a
# slew limit, and each bad one must stop with its error.
source flow/scripts/view_checks.tcl
# Three clock slews keep the tables of the cases small
set view_checks::clock_slews {5 30 60}

set failures 0
proc expect {name ok message} {
  global failures
  if {$ok} {
    puts "view_checks_test: PASS $name"
  } else {
    puts "view_checks_test: FAIL $name: $message"
    incr failures
  }
}

# A view as write_timing_model writes it: a clock, one input with scalar
# setup and hold, one input without checks and one output
proc view {{extra ""}} {
  return "library (b_SS) {
  time_unit : \"1ps\";
  nom_voltage : 0.63;

  cell (\"b\") {
    pin(\"clk\") {
      direction : input;
      capacitance : 1.0;
    }
    pin(\"d\") {
      direction : input;
      capacitance : 1.7695;
      timing() {
        related_pin : \"clk\";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values(\"169.40166\");
        }
        fall_constraint(scalar) {
          values(\"169.76656\");
        }
      }
      timing() {
        related_pin : \"clk\";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values(\"-122.22829\");
        }
        fall_constraint(scalar) {
          values(\"-116.47073\");
        }
      }
    }
    pin(\"en\") {
      direction : input;
      capacitance : 3.0;$extra
    }
    pin(\"q\") {
      direction : output;
      capacitance : 2.0;
    }
  }
}
"
}

# One row per clock slew, one value per input slew
set five {{1 2 3 4 5} {2 3 4 5 6} {3 4 5 6 7}}
set measured [dict create d [dict create setup.rise $five setup.fall $five hold.rise $five hold.fall $five]]

# The good case
set status [catch {view_checks::patch [view] $measured [dict create d clk] {} 320} result]
if {$status} {
  expect good 0 $result
} else {
  lassign $result text patched
  expect good/count [expr {$patched == 1}] "patched $patched inputs"
  expect good/template [regexp {lu_table_template\(view_check_slew\) \{\s*variable_1 : related_pin_transition;\s*variable_2 : constrained_pin_transition;\s*index_1\("5.00000, 30.00000, 60.00000"\);\s*index_2\("5.00000, 40.00000, 80.00000, 160.00000, 320.00000"\);} $text] "no template"
  expect good/limit_d [regexp {pin\("d"\) \{\s*direction : input;\s*capacitance : 1.7695;\s*max_transition : 320;} $text] "no limit on d"
  expect good/table [regexp {setup_rising;\s*rise_constraint\(view_check_slew\) \{\s*values\("1.00000, 2.00000, 3.00000, 4.00000, 5.00000", "2.00000, 3.00000, 4.00000, 5.00000, 6.00000", "3.00000, 4.00000, 5.00000, 6.00000, 7.00000"\)} $text] "no table on d"
  expect good/scalar_gone [expr {[string first "-122.22829" $text] < 0}] "the old arc stands"
  expect good/limit_en [regexp {pin\("en"\) \{\s*direction : input;\s*capacitance : 3.0;\s*max_transition : 320;} $text] "no limit on en"
  expect good/clock_free [regexp {pin\("clk"\) \{\s*direction : input;\s*capacitance : 1.0;\s*\}} $text] "the clock pin changed"
  expect good/output_free [regexp {pin\("q"\) \{\s*direction : output;\s*capacitance : 2.0;\s*\}} $text] "the output changed"
}

# Bad cases: each must stop with its own error
proc expect_error {name pattern args} {
  set status [catch {view_checks::patch {*}$args} result]
  expect $name [expr {$status == 1 && [regexp $pattern $result]}] "status $status: $result"
}
expect_error bad/measured_without_arcs {measured but its view has arcs \{\}} [view] \
  [dict set measured en [dict get $measured d]] [dict create d clk en clk] {} 320
set measured [dict create d [dict create setup.rise $five setup.fall $five hold.rise $five hold.fall $five]]
expect_error bad/arcs_not_measured {has arcs \{hold setup\} in the view but none measured} [view] {} [dict create d clk] {} 320
expect_error bad/short_table {lacks setup.fall at some slew} [view] \
  [dict create d [dict create setup.rise $five setup.fall {{1 2 3 4 5} {1 2} {1 2 3 4 5}} hold.rise $five hold.fall $five]] [dict create d clk] {} 320
expect_error bad/one_clock_slew {lacks hold.rise at some slew} [view] \
  [dict create d [dict create setup.rise $five setup.fall $five hold.rise {{1 2 3 4 5}} hold.fall $five]] [dict create d clk] {} 320
expect_error bad/unknown_input {measured inputs missing from the view} [view] \
  [dict set measured x [dict get $measured d]] [dict create d clk x clk] {} 320
set measured [dict create d [dict create setup.rise $five setup.fall $five hold.rise $five hold.fall $five]]
expect_error bad/no_header {no nom_voltage} [string map {nom_voltage nominal} [view]] $measured [dict create d clk] {} 320
expect_error bad/dropped_attribute {attributes that the patch would drop} \
  [string map {{capacitance : 1.7695;} {capacitance : 1.7695;
      fanout_load : 1;}} [view]] $measured [dict create d clk] {} 320
expect_error bad/other_related_pin {related to another pin} [string map {{related_pin : "clk";
        timing_type : setup_rising;} {related_pin : "clk2";
        timing_type : setup_rising;}} [view]] $measured [dict create d clk] {} 320

# An input whose arcs the model wrote in another shape stands, with a limit
set status [catch {view_checks::patch [view] {} {} {d} 320} result]
expect kept [expr {$status == 0 && [string first "-122.22829" [lindex $result 0]] >= 0 &&
  [regexp {capacitance : 1.7695;\s*max_transition : 320;} [lindex $result 0]]}] "status $status: $result"
lassign [view_checks::related_ports [view]] related kept
expect related [expr {$related eq {d clk} && $kept eq {}}] "related {$related} kept {$kept}"
lassign [view_checks::related_ports [string map {hold_rising setup_rising} [view]]] related kept
expect related/setup_only [expr {$related eq {} && $kept eq {d}}] "related {$related} kept {$kept}"

# Outputs: a view with a clock-to-output arc on q over three loads
proc output_view {} {
  return [string map {{pin("q") {
      direction : output;
      capacitance : 2.0;
    }} {pin("q") {
      direction : output;
      capacitance : 2.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("2.88000,  5.76000,  11.52000");
          values("110.66703,113.35481,117.86652");
        }
        rise_transition(template_1) {
          index_1("2.88000,  5.76000,  11.52000");
          values("9.89047,14.12418,22.50635");
        }
        cell_fall(template_1) {
          index_1("2.88000,  5.76000,  11.52000");
          values("109.69135,112.29768,116.57106");
        }
        fall_transition(template_1) {
          index_1("2.88000,  5.76000,  11.52000");
          values("9.39720,12.97782,19.91740");
        }
      }
    }}} [view]]
}
# Late and early delays, one row per clock slew, one value per load
set timed [dict create q [dict create \
  late.rise {{111 114 118} {113 116 120} {115 118 122}} late.fall {{110 113 117} {112 115 119} {114 117 121}} \
  early.rise {{98 101 106} {100 103 108} {102 105 110}} early.fall {{97 100 105} {99 102 107} {101 104 109}}]]
set arcs [view_checks::output_arcs [output_view]]
expect outputs/arcs [expr {$arcs eq {q {clk {2.88000 5.76000 11.52000}}}}] "arcs {$arcs}"
set status [catch {view_checks::patch_outputs [output_view] $timed} result]
if {$status} {
  expect outputs/good 0 $result
} else {
  lassign $result text patched
  expect outputs/count [expr {$patched == 1}] "patched $patched outputs"
  expect outputs/template [regexp {lu_table_template\(view_clock_load\) \{\s*variable_1 : input_net_transition;\s*variable_2 : total_output_net_capacitance;\s*index_1\("5.00000, 30.00000, 60.00000"\);\s*index_2\("2.88000, 5.76000, 11.52000"\);} $text] "no output template"
  expect outputs/late [regexp {related_pin : "clk";\s*when : "clk";\s*timing_type : rising_edge;\s*cell_rise\(view_clock_load\) \{\s*index_1\("5.00000, 30.00000, 60.00000"\);\s*index_2\("2.88000, 5.76000, 11.52000"\);\s*values\("111.00000, 114.00000, 118.00000", "113.00000, 116.00000, 120.00000", "115.00000, 118.00000, 122.00000"\)} $text] "no late arc"
  expect outputs/early [regexp {related_pin : "clk";\s*when : "!clk";\s*timing_type : rising_edge;\s*cell_rise\(view_clock_load\) \{\s*index_1\([^)]*\);\s*index_2\([^)]*\);\s*values\("98.00000, 101.00000, 106.00000", "100.00000, 103.00000, 108.00000", "102.00000, 105.00000, 110.00000"\)} $text] "no early arc"
  expect outputs/early_fall [regexp {when : "!clk";(?:[^\}]*\}){2}\s*cell_fall\(view_clock_load\) \{\s*index_1\([^)]*\);\s*index_2\([^)]*\);\s*values\("97.00000, 100.00000, 105.00000", "99.00000} $text] "no early fall table"
  expect outputs/transition [expr {[regexp -all {"9.89047, 14.12418, 22.50635"} $text] == 6}] "the arcs lack the model's transition at every clock slew"
  expect outputs/two_arcs [expr {[regexp -all {timing_type : rising_edge;} $text] == 2}] "not two arcs"
  expect outputs/no_pin_capacitance [regexp {pin\("q"\) \{\s*direction : output;\s*capacitance : 0;} $text] "q keeps its capacitance"
  expect outputs/input_capacitance [regexp {pin\("d"\) \{\s*direction : input;\s*capacitance : 1.7695;} $text] "d lost its capacitance"
  expect outputs/model_gone [expr {[string first {110.66703} $text] < 0}] "the model's delays stand"
  expect outputs/inputs_unchanged [expr {[string first {-122.22829} $text] >= 0}] "the input arcs changed"
}
proc expect_output_error {name pattern args} {
  set status [catch {view_checks::patch_outputs {*}$args} result]
  expect $name [expr {$status == 1 && [regexp $pattern $result]}] "status $status: $result"
}
expect_output_error outputs/bad/not_measured {no path measured} [output_view] {}
expect_output_error outputs/bad/no_arc {measured but its view has no rising_edge arc} [view] $timed
expect_output_error outputs/bad/count {3 loads and 3 clock slews in its tables, but its early rise delays} [output_view] \
  [dict set timed q early.rise {{98 101} {100 103} {102 105}}]
set timed [dict create q [dict create \
  late.rise {{111 114 118} {113 116 120} {115 118 122}} late.fall {{110 113 117} {112 115 119} {114 117 121}} \
  early.rise {{98 101 106} {100 103 108} {102 105 110}} early.fall {{97 100 105} {99 102 107} {101 104 109}}]]
expect_output_error outputs/bad/unknown {x is measured but its view has no rising_edge arc} [output_view] \
  [dict set timed x [dict get $timed q]]
set timed [dict remove $timed x]
expect_output_error outputs/bad/no_header {no nom_voltage} [string map {nom_voltage nominal} [output_view]] $timed
set two [regsub -all {\n\s*when : "!?clk";} [lindex [view_checks::patch_outputs [output_view] $timed] 0] {}]
set status [catch {view_checks::output_arcs $two} result]
expect outputs/bad/two_arcs [expr {$status == 1 && [regexp {2 rising_edge arcs} $result]}] "status $status: $result"

# Two outputs with different load indices, each patched over its own
set q2 {    pin("q2") {
      direction : output;
      capacitance : 2.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
          index_1("5.76000,  11.52000,  23.04000");
          values("120.1,122.2,126.3");
        }
        rise_transition(template_2) {
          index_1("5.76000,  11.52000,  23.04000");
          values("14.1,22.5,39.6");
        }
        cell_fall(template_2) {
          index_1("5.76000,  11.52000,  23.04000");
          values("119.1,121.2,125.3");
        }
        fall_transition(template_2) {
          index_1("5.76000,  11.52000,  23.04000");
          values("13.0,19.9,33.8");
        }
      }
    }
}
set two_view [string map [list "    pin(\"q\") \{" "$q2    pin(\"q\") \{"] [output_view]]
set two_timed [dict set timed q2 [dict get $timed q]]
set status [catch {view_checks::patch_outputs $two_view $two_timed} result]
set text [lindex $result 0]
expect outputs/two_indices [expr {$status == 0 && [lindex $result 1] == 2 &&
  [regexp {pin\("q2"\) \{\s*direction : output;\s*capacitance : 0;\s*timing\(\) \{\s*related_pin : "clk";\s*when : "clk";\s*timing_type : rising_edge;\s*cell_rise\(view_clock_load\) \{\s*index_1\([^)]*\);\s*index_2\("5.76000, 11.52000, 23.04000"\);} $text] &&
  [regexp {pin\("q"\) \{\s*direction : output;\s*capacitance : 0;\s*timing\(\) \{\s*related_pin : "clk";\s*when : "clk";\s*timing_type : rising_edge;\s*cell_rise\(view_clock_load\) \{\s*index_1\([^)]*\);\s*index_2\("2.88000, 5.76000, 11.52000"\);} $text]}] \
  "status $status: [string range $result 0 300]"

if {$failures} {
  puts "view_checks_test: FAILED, $failures case(s)"
  exit 1
}
puts "view_checks_test: all cases passed"
exit 0
