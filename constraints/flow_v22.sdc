# Release 2.2's layout constraints: every mode at once, as flow.sdc, and the
# path from trst_n to tdo that its TAP reset makes. The layout flow reads a
# copy of this file from its results folder, so the files are then found
# beside the flow configuration.
set release_constraints [file dirname [info script]]
if {![file exists [file join $release_constraints flow.sdc]]} {
    set release_constraints [file join [file dirname $::env(DESIGN_CONFIG)] .. constraints]
}
source [file join $release_constraints flow.sdc]
source [file join $release_constraints tdo_reset.sdc]
