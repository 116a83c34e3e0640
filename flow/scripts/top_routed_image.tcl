source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

# PICTURE
# Cells, macros and signal wiring, without the supply mesh, which would cover all of it on M8 and M9. The picture is
# drawn REPORT_OVERSAMPLE times larger and averaged down by shrink_png.py, as for the placed picture.
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
save_image -resolution [expr {$width / 1000.0 / $::env(REPORT_OVERSAMPLE)}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} -display_option {Misc/Instances/Pins false} \
  -display_option {Misc/Instances/Blockages false} $::env(REPORT_IMAGE)
