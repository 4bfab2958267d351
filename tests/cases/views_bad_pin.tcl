# eq_valid moved 1.44 um north along the west edge
set start [string first "  PIN eq_valid\n" $view]
set end [string first "  END eq_valid\n" $view $start]
set pin [string range $view $start $end]
regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $pin rectangle x0 y0 x1 y1
set moved [format "RECT  %s %.3f %s %.3f ;" $x0 [expr {$y0 + 1.44}] $x1 [expr {$y1 + 1.44}]]
set view [string replace $view $start $end [string map [list $rectangle $moved] $pin]]
