# Layout pictures

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(LAYOUT_DEF)

# Draw the views inside the viewer, which alone can change what is shown
proc save_views {folder} {
    set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
    set pixels 1000
    if {[info exists ::env(PICTURE_PIXELS)]} {
        set pixels $::env(PICTURE_PIXELS)
    }
    set resolution [expr {$height / double($pixels)}]
    gui::fit

    # Show the signal routing on Metal2 to Metal4, without fill
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Layers/Metal1" visible false
    gui::set_display_controls "Layers/Metal5" visible false
    gui::set_display_controls "Layers/TopMetal1" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
    save_image -resolution $resolution $folder/routing.png

    # Show the clock nets alone
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Clock" visible true
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    save_image -resolution $resolution $folder/clock.png

    # Show cells, macros, blockages and the grid's upper layers
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Layers/Metal1" visible false
    gui::set_display_controls "Layers/Metal2" visible false
    gui::set_display_controls "Layers/Metal3" visible false
    gui::set_display_controls "Layers/Metal4" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Nets/*" visible true
    save_image -resolution $resolution $folder/placed.png

    # Show the placement density
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    save_image -resolution $resolution $folder/density.png

    # Show the routing demand that the pins' spread estimates
    gui::set_display_controls "Heat Maps/Placement Density" visible false
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    save_image -resolution $resolution $folder/congestion.png
}

gui::show "save_views $::env(PICTURE_DIR)" false
