# ------------------------------------------------------------------
# dir_slice_850_func.sdc  functional mode constraints of the 850 MHz grade
# ------------------------------------------------------------------

# Release 1.4 is the 850 MHz grade. Its sign-off configuration reads
# this file, which names the grade and then reads the constraints that
# both grades share.
set ::dir_slice_grade 850
source [file join [file dirname [info script]] dir_slice_func.sdc]
