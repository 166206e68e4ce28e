# Router settings that the flow's scripts leave to the tool, read after each stage's constraints

# Every port keeps a buffer of its own, which sign-off asks for at each port that switches
set_opt_config -keep_port_buffers 1
