# tdo under the TAP reset, read after a mode's file by the files of release 2.2
#
# The TAP's reset holds tdo low through a gate behind the output latch, so
# trst_n reaches tdo through that reset. No tck edge strobes tdo while
# trst_n is low, so the budget of tdo, counted from the falling edge of tck,
# is void on this path. The testbench's tdo_trst run checks tdo low within
# 1 ns of trst_n falling.
set_false_path -from [get_ports trst_n] -to [get_ports tdo]

# tdo leaves its latch, which opens on the falling edge of tck. From a rising
# edge only the release of the TAP's reset reaches tdo, through that gate,
# and it comes on a rising edge after tck was low with the reset high, which
# left 0 in the latch, so it never moves tdo. An RTL assertion in tre_tap
# checks this in every simulation. Paths from the rising edge into the latch
# keep their check at its input.
set_false_path -rise_from [get_clocks tck] -to [get_ports tdo]
