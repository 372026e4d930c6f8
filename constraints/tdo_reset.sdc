# Release of the TAP reset into tdo, read after a mode's file by the files of
# release 2.2
#
# The TAP's reset holds tdo low through a gate behind the output latch. tdo
# leaves that latch, which opens on the falling edge of tck, so from a rising
# edge only the release of the reset reaches tdo. The release comes on a
# rising edge after tck was low with the reset high, which left 0 in the
# latch, so it never moves tdo. An RTL assertion in tre_tap checks this in
# every simulation. Paths from the rising edge into the latch keep their
# check at its input.
set_false_path -rise_from [get_clocks tck] -to [get_ports tdo]
