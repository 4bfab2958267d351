# hold margin at the macro inputs
# The macro's 50 ps hold comes from a typical-only view, and the estimate
# before routing read about 12 ps better than extraction at these pins in run
# r06. Every macro input whose fast-corner hold slack is under 25 ps (the flow's
# 10 ps, 5 ps for a 10% error of the view's hold, 10 ps for the estimate) gets
# a delay buffer on its own pin, for at most three rounds.
set macro_hold_margin 25.0
set hold_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set inserted 0
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set pins {}
    foreach end [find_timing_paths -path_delay min -scenes fast -slack_max $macro_hold_margin \
                     -group_path_count 100000 -endpoint_path_count 1] {
        set pin [$end pin]
        if {[$pin is_top_level_port]} continue
        if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        dict set pins [get_full_name $pin] $pin
    }
    utl::info FLW 977 "macro hold round $round: [dict size $pins] macro inputs under [format %.0f $macro_hold_margin] ps"
    if {![dict size $pins]} break
    dict for {name pin} $pins {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]]
        insert_buffer -buffer_cell [$hold_buffer getName] -load_pins $pin -location $location \
            -buffer_name macro_hold -net_name macro_hold_net
        incr inserted
    }
}
utl::info FLW 978 "$inserted delay buffers on macro inputs"
