# ------------------------------------------------------------------
# dir_slice_views.sdc  functional constraints for the timing views
# ------------------------------------------------------------------

# The functional file is read with its set_driving_cell lines skipped.
# A timing model counts the clock port's driving cell into every arc,
# and the cell named there is a slow-corner buffer, so the integrator's
# own drive must take its place.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}

try {
    source [file join [file dirname [info script]] dir_slice_func.sdc]
} finally {
    rename set_driving_cell {}
    rename views_set_driving_cell set_driving_cell
}
