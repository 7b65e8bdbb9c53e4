# ECO PICTURE
# The changed top with the ECO's nets highlighted, for make array-eco-image.
# The picture is drawn inside the GUI, which the first pass opens headless
# on this same script.
if {![info exists ::eco_image_drawing]} {
  foreach name {ECO_IMAGE_ODB ECO_IMAGE_NETS ECO_IMAGE_OUT} {
    if {![info exists ::env($name)]} {
      puts "eco_image: $name is not set"
      exit 1
    }
  }
  foreach path [list $::env(ECO_IMAGE_ODB) $::env(ECO_IMAGE_NETS) [file dirname $::env(ECO_IMAGE_OUT)]] {
    if {![file exists $path]} {
      puts "eco_image: no $path"
      exit 1
    }
  }
  read_db $::env(ECO_IMAGE_ODB)
  set ::eco_image_drawing 1
  gui::show "source [info script]" false
  exit
}
set block [ord::get_db_block]

gui::clear_highlights -1
gui::clear_selections
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Highlight selected" visible true

# NETS OF THE CHANGE
set file [open $::env(ECO_IMAGE_NETS)]
set names [split [string trim [read $file]] \n]
close $file
foreach name $names {
  if {[$block findNet $name] eq "NULL"} {
    puts "eco_image: no net $name"
    exit 1
  }
  gui::highlight_net $name 0
}
puts "eco_image: [llength $names] nets highlighted"

set height [ord::dbu_to_microns [[$block getBBox] getDY]]
save_image -resolution [expr {$height / 1000.0}] $::env(ECO_IMAGE_OUT)
if {![file exists $::env(ECO_IMAGE_OUT)]} {
  puts "eco_image: $::env(ECO_IMAGE_OUT) was not written"
  exit 1
}
