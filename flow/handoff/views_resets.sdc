# resets
# The views time no path from the asynchronous resets. With test_mode at 0 these ports reach only the first stages
# of their synchronizers, whose bounds are handed over in a constraints file of their own.
set_false_path -from [get_ports {rst_n cfg_rst_n}]
