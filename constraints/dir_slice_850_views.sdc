# ------------------------------------------------------------------
# dir_slice_850_views.sdc  hand-off timing model constraints, 850 MHz grade
# ------------------------------------------------------------------

# Names the grade, then reads the model constraints that both grades
# share
set ::dir_slice_grade 850
source [file join [file dirname [info script]] dir_slice_views.sdc]
