# Router settings that the flow's scripts leave to the tool, read after each stage's constraints

# Every port keeps a buffer of its own, which sign-off asks for at each port that switches
set_opt_config -keep_port_buffers 1

# Extra options of the clock tree step. The tree builder spends skew on timing unless its own bound stops
# it; 0.15 ns keeps every register near the mean arrival that the port budgets count from.
set ::clock_tree_options {-max_skew 0.15}
