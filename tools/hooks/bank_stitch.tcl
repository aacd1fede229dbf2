# bank scan stitching: the layout tool repairs nets of ports under case analysis only when asked
set case_port_options {-case_ports}
