# every port keeps a buffer of its own: at 909 ps a rebuilt cone of logic took over the buffer of an input, which the
# sign-off's port-buffer rule fails; the setting is kept in the design for the later steps
set_opt_config -keep_port_buffers 1
