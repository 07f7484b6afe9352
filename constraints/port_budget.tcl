# Port budgets

# Give inputs and outputs their outside delay against the words of at_mean_arrival, with no minimum delay
proc port_budget {outside budget inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $budget [get_ports $inputs]
        set_input_delay {*}$outside -min 0 [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget [get_ports $outputs]
        set_output_delay {*}$outside -min 0 [get_ports $outputs]
    }
}
