# Top constraints with the PLL's exceptions but no paths under them
# The delays that make LOCK a startpoint and FBDIV and EN endpoints are dropped as the SDC is read. The timer then
# drops the exceptions on these pins too, and the PLL timing check must fail on each although it is named.
foreach command {set_input_delay set_output_delay} {
    rename $command ::kept_$command
    proc $command {args} [string map [list COMMAND $command] {
        foreach arg $args {
            foreach item $arg {
                if {[sta::is_object $item] && [sta::object_type $item] eq "Pin" && [string match u_pll/* [get_full_name $item]]} {
                    puts "case: dropped COMMAND on [get_full_name $item]"
                    return
                }
            }
        }
        eval [linsert $args 0 ::kept_COMMAND]
    }]
}
