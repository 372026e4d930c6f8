# Release 2.2's func mode: the mode's constraints and the path from trst_n to
# tdo that its TAP reset makes
source [file join [file dirname [info script]] func.sdc]
source [file join [file dirname [info script]] tdo_reset.sdc]
