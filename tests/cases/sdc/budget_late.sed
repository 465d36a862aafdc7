# fails at enq_valid
/^set_input_delay -clock core_clk -max [0-9.]* \[get_ports {enq_valid /s/-max \([0-9.]*\)/-max [expr {\1 + 50}]/
