# zander_hist global placement, scan chains 8 and 9 stitched by location

source flow/zander_hist/libraries.tcl
set_thread_count 4

read_db $top_build/stages/4_scan.odb
read_corner SS
read_sdc flow/zander_hist/flow.sdc
source $platform_dir/setRC.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# Density 0.45
# At 0.60 the register file packed into the north band's west end, and the clock tree, repair and
# hold buffers took it to 85 to 94% of a 10 by 4 um window just above channel 0's north-west
# corner (run 22's hold stage), where the 581 settings lines turn into the west column: four of
# them detoured there to 146 ps of transition at SS (review case S16). At 0.45 the same windows
# stay under 67% after the clock tree, and global route's repair leaves one settings net over
# 100 ps instead of five, with setup at +21.4 ps instead of +7.7 (scratch trial on run 22's
# synthesis). 0.40 and 0.35, with a site of padding at legalization, left four and two pins over
# 100 ps but setup at +4.5 and -13.2 ps.
global_placement -timing_driven -skip_io -density 0.45 -pad_left 1 -pad_right 1
source flow/zander_hist/scan_stitch.tcl

write_db $top_build/stages/5_global_place.odb
