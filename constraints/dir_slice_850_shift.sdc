# ------------------------------------------------------------------
# dir_slice_850_shift.sdc  scan shift mode constraints of the 850 MHz grade
# ------------------------------------------------------------------

# The 850 MHz grade's build and sign-off configuration read this file,
# which names the grade and then reads the constraints that both grades
# share.
set ::dir_slice_grade 850
source [file join [file dirname [info script]] dir_slice_shift.sdc]
