# Functional mode, square part

source constraints/func.sdc

# Ring inputs from the abutted neighbour
# Engine k's ring outputs drive engine k+1's inputs with no wire, on two fab_clk trees that share nothing below the
# top's pins. Each input may therefore change 30 ps before the clock, and hold repair adds that delay at the ring
# input registers.
set_input_delay {*}$fab -min -30 [get_ports {ring_in_data[*] ring_in_hdr[*]}]
