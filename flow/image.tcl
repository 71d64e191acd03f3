# Layout picture from the final DEF
set platform_dir $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] settings.tcl]

set def_file $::env(IMAGE_DEF)
set image_file $::env(IMAGE_FILE)
if {[info exists ::env(IMAGE_WIDTH)]} {
  set image_width $::env(IMAGE_WIDTH)
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
read_def $def_file

# Fill cells would hide the others, so they are left out
save_image -width $image_width -display_option {{Instances/Physical/Fill cell} false} $image_file
