# ----------------------------------------------------------------------
# layout_picture.tcl  PNG of a layout from its DEF
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]

set def_file   [file normalize [flow_env PICTURE_DEF [file join $build_dir final.def]]]
set png_file   [file normalize [flow_env PICTURE_PNG [file join $build_dir layout.png]]]
set png_width  [flow_env PICTURE_WIDTH 1600]

read_technology
read_def $def_file

file delete -force $png_file
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set resolution [expr {double([$die dx]) / $dbu / $png_width}]
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $png_file
if {![file exists $png_file] || [file size $png_file] == 0} {
  puts "ERROR: no picture written to $png_file"
  exit 1
}
puts "Picture written to $png_file"
exit
