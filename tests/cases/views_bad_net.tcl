# the first net of the SPEF renamed in the name map
regexp {\n\*D_NET \*([0-9]+) } $view -> index
set count [regsub -line "^(\\*$index \\S+)$" $view {\1_renamed} view]
if {$count != 1} {
    error "name map entry $index found $count times"
}
