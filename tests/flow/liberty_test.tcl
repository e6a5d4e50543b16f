# The input slew limit of the written timing models: added to each input pin and no other,
# and refused on a library in another time unit, one already limited, or one without inputs.
# The measured input checks: read from the model's scalars, compared with a measurement, and
# written as tables in their place; refused on checks of another kind, on a measurement that
# differs from the model, and on tables that do not fit.
# tclsh tests/flow/liberty_test.tcl
namespace eval utl {
    proc error {tool id message} {
        return -code error "$tool-$id $message"
    }
}
source flow/liberty.tcl

set work_dir build/tests/liberty
file mkdir $work_dir

proc write_lib {name text} {
    set file $::work_dir/$name.lib
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
    return $file
}

set model {library (m) {
  time_unit                      : "1ps";
  cell ("m") {
    pin("clk_core") {
      direction : input;
      clock : true;
    }
    pin("in_hdr[0]") {
      direction : input;
      capacitance : 0.7;
    }
    pin("out_hdr[0]") {
      direction : output;
    }
  }
}
}

set failures 0
proc expect {label condition} {
    if {![uplevel 1 [list expr $condition]]} {
        puts "FAIL: $label"
        incr ::failures
    }
}

# A model of two inputs and one output
set file [write_lib good $model]
set count [add_input_slew_limit $file 320]
set channel [open $file]
set text [read $channel]
close $channel
expect "two input pins limited (got $count)" {$count == 2}
expect "each input pin carries the limit" {[regexp {pin\("in_hdr\[0\]"\) \{\s+direction : input;\s+max_transition : 320.0;} $text]}
expect "the clock pin carries the limit" {[regexp {pin\("clk_core"\) \{\s+direction : input;\s+max_transition : 320.0;} $text]}
expect "the output pin has no limit" {![regexp {direction : output;\s+max_transition} $text]}

# Libraries that the helper must refuse, with the message it must give
set cases [list \
    nanoseconds [string map {"\"1ps\"" "\"1ns\""} $model] FLW-620 \
    limited $text FLW-621 \
    outputs_only [string map {"direction : input;" "direction : output;"} $model] FLW-622]
foreach {name text expected} $cases {
    set file [write_lib $name $text]
    if {![catch {add_input_slew_limit $file 320} message]} {
        puts "FAIL: $name is accepted"
        incr failures
    } elseif {![string match "$expected *" $message]} {
        puts "FAIL: $name gives '$message', not $expected"
        incr failures
    }
}


# Measured input checks
set checked_model {library (m) {
  time_unit                      : "1ps";
  cell ("m") {
    pin("clk_core") {
      direction : input;
      clock : true;
    }
    pin("in_hdr[0]") {
      direction : input;
      capacitance : 0.7;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("137.31493");
        }
        fall_constraint(scalar) {
          values("161.86540");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("10.81877");
        }
        fall_constraint(scalar) {
          values("-15.79620");
        }
      }
    }
    pin("out_hdr[0]") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("250.0");
        }
      }
    }
  }
}
}
set checks [model_input_checks $checked_model]
expect "one pin with checks (got [dict size $checks])" {[dict size $checks] == 1}
expect "setup rise read" {[dict get $checks in_hdr\[0\] "setup_rising clk_core rise"] == 10.81877}
expect "hold fall read" {[dict get $checks in_hdr\[0\] "hold_rising clk_core fall"] == 161.86540}

# A measurement that repeats the model passes; one that differs by more than the tolerance fails
set repeated {}
dict for {key value} [dict get $checks in_hdr\[0\]] {
    dict set repeated in_hdr\[0\] $key [expr {$value + 0.01}]
}
expect "a repeating measurement compares 4 checks" {[compare_input_checks $checks {} $repeated 0.05] == 4}
set differing $repeated
dict set differing in_hdr\[0\] "setup_rising clk_core rise" 25.28
if {![catch {compare_input_checks $checks {} $differing 0.05} message]} {
    puts "FAIL: a measurement 14 ps off the model is accepted"
    incr failures
} elseif {![string match "FLW-628 *" $message]} {
    puts "FAIL: a differing measurement gives '$message', not FLW-628"
    incr failures
}

# A pin checked against two clocks, and a pin named, keep their written values and are not
# compared
set two_clocks $checks
dict set two_clocks scan_en "setup_rising clk_core rise" 1.0
dict set two_clocks scan_en "setup_rising clk_ring rise" 2.0
dict set two_clocks rst_n "setup_rising clk_core rise" -694.8
set kept [kept_input_pins $two_clocks rst_n]
expect "scan_en and rst_n are kept (got $kept)" {[lsort $kept] eq {rst_n scan_en}}
expect "the kept pins are not compared" {[compare_input_checks $two_clocks $kept $repeated 0.05] == 4}
if {![catch {compare_input_checks $two_clocks scan_en $repeated 0.05}]} {
    puts "FAIL: an unmeasured pin that is not kept is accepted"
    incr failures
}

# Tables of 2 data slews by 3 clock slews replace the scalars
set measured {}
set n 0
foreach key [dict keys [dict get $checks in_hdr\[0\]]] {
    dict set measured in_hdr\[0\] $key [lmap i {0 1 2 3 4 5} {expr {$n * 10 + $i}}]
    incr n
}
set file [write_lib checked $checked_model]
set count [write_input_check_tables $file $measured {5 40} {5 40 80}]
set channel [open $file]
set text [read $channel]
close $channel
expect "four constraints written (got $count)" {$count == 4}
expect "the template precedes the cell" {[regexp {lu_table_template\(input_check_slews\) \{\s+variable_1 : constrained_pin_transition;\s+variable_2 : related_pin_transition;\s+index_1\("5.0, 40.0"\);\s+index_2\("5.0, 40.0, 80.0"\);\s+\}\s+cell \("m"\)} $text]}
expect "no scalar check is left" {![regexp {_constraint\(scalar\)} $text]}
expect "the output arc is kept" {[regexp {cell_rise\(scalar\) \{\s+values\("250.0"\);} $text]}
set hold_rise [lsearch -exact [dict keys [dict get $measured in_hdr\[0\]]] "hold_rising clk_core rise"]
set first [expr {$hold_rise * 10}]
set rows "values(\"$first, [expr {$first + 1}], [expr {$first + 2}]\", \\\n                 \"[expr {$first + 3}], [expr {$first + 4}], [expr {$first + 5}]\");"
expect "the hold rise table holds its rows" {[string first "timing_type : hold_rising;\n        rise_constraint(input_check_slews) \{\n          $rows" $text] > 0}

# Models and tables that the helpers must refuse, with the message they must give
set short $measured
dict set short in_hdr\[0\] "setup_rising clk_core rise" {1 2 3}
set elsewhere [dict create in_hdr\[1\] [dict get $measured in_hdr\[0\]]]
set cases [list \
    falling [string map {"hold_rising" "hold_falling"} $checked_model] {} FLW-624 \
    table [string map {"rise_constraint(scalar)" "rise_constraint(template_1)"} $checked_model] {} FLW-625 \
    measured_twice $text $measured FLW-629 \
    no_such_pin $checked_model $elsewhere FLW-631 \
    short_table $checked_model $short FLW-632]
foreach {name text table expected} $cases {
    set file [write_lib $name $text]
    set failed [catch {
        if {$table eq {}} {
            model_input_checks $text
        } else {
            write_input_check_tables $file $table {5 40} {5 40 80}
        }
    } message]
    if {!$failed} {
        puts "FAIL: $name is accepted"
        incr failures
    } elseif {![string match "$expected *" $message]} {
        puts "FAIL: $name gives '$message', not $expected"
        incr failures
    }
}

if {$failures} {
    puts "liberty_test: $failures failures"
    exit 1
}
puts "liberty_test: PASS"
