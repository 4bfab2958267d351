# setup of eq_valid to clk 30 ps longer on a rising input
set start [string first "    pin(\"eq_valid\") \{" $view]
set setup [string first "timing_type : setup_rising;" $view $start]
regexp -start $setup -indices {rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\)} $view -> value
set longer [format %.5f [expr {[string range $view {*}$value] + 30.0}]]
set view [string replace $view {*}$value $longer]
