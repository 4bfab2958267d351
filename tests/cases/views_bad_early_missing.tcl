# min view without the clock-to-output arc of dm_frame
set start [string first "    pin(\"dm_frame\") \{" $min_view]
set first [string first "      timing() \{" $min_view $start]
set last [string first "\n      \}\n" $min_view $first]
set min_view [string replace $min_view $first [expr {$last + 8}] ""]
