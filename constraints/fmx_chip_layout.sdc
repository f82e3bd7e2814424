# Chip, additions for layout

# The router times a change of a pad's output enable through the pad to the port,
# against the clock of the port's pins; sign-off does not, and the enables are static
# while a port runs. Cut those paths so that repair does not chase them
set_false_path -through [get_pins {u_pad_*/c2p_en}] -to [get_ports {pix_data[*] pix_hs pix_vs pix_de fiber_data[*] ret_data[*]}]
