# Bad case of the flat timing check: a heavy load on one load data bit into slice 2

# Load the top's net into u_slice2/ld_data[5] with 400 fF, over 200 times its wire as estimated at placement, so that
# the path from the top's load data register into the slice takes more than a core period.
set case_through [get_pins {u_slice2/ld_data[5]}]

proc apply_case {} {
    set_load 400 [get_nets -of_objects $::case_through]
}
