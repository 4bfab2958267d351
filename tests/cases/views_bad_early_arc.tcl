# early rising clock-to-output of dm_valid 10 ps later
set start [string first "    pin(\"dm_valid\") \{" $min_view]
set rise [string first "cell_rise(" $min_view $start]
regexp -start $rise -indices {values\("([^"]+)"\)} $min_view -> range
set later {}
foreach value [split [string range $min_view {*}$range] ,] {
    lappend later [format %.5f [expr {$value + 10.0}]]
}
set min_view [string replace $min_view {*}$range [join $later ,]]
