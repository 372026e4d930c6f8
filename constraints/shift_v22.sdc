# Release 2.2's shift mode: the mode's constraints and the path from trst_n to
# tdo that its TAP reset makes
source [file join [file dirname [info script]] shift.sdc]
source [file join [file dirname [info script]] tdo_reset.sdc]
