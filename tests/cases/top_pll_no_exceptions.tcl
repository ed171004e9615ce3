# Top constraints without the PLL's constraints
# Every delay and exception that names a PLL pin is dropped as the SDC is read, so FBDIV, EN and LOCK are left with
# neither a check nor an exception, and the PLL timing check must fail on each.
foreach command {set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path} {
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
